#!/bin/sh
# Stage refresh by content
#
# Usage: stage_inputs.sh RESULTS_DIR STAGE FILE...
# Prints STAGE when the content of its input files differs from the last
# run's, and records the new digest. The caller cleans from that stage on.

set -eu
results=$1
stage=$2
shift 2

mkdir -p "$results"
record="$results/.inputs_$stage"
digest=$(cat "$@" | md5sum | cut -d' ' -f1)

# A stage that has not run yet only takes the digest
if [ -f "$record" ] && [ "$(cat "$record")" != "$digest" ]; then
  echo "$stage"
fi
echo "$digest" > "$record"

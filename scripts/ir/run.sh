#!/usr/bin/env bash
# Top drop sessions

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${IR_OUT:?IR_OUT is not set}
threads=${IR_THREADS:-2}
time_limit=${IR_TIMEOUT:-3600}
export IR_POWER_DIR=${IR_POWER_DIR:-$out/power}
export TOP_RESULTS SLICE_RESULTS SEQ_RESULTS PLATFORM_DIR

fail() {
  echo "FAIL: $*"
  exit 1
}

# Run one OpenROAD session, log it, and turn a crash or a time-out into a FAIL line
session() {
  local name=$1 script=$2 log=$out/$1.log
  shift 2
  echo "ir: $name started, log $log"
  env "$@" timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit "$here/$script" \
    > "$log" 2>&1
  local status=$?
  grep -E '^(FAIL|PASS):' "$log"
  if [ $status -ne 0 ]; then
    grep -q '^FAIL:' "$log" || echo "FAIL: $name stopped with exit $status, see $log"
    return 1
  fi
  if grep -q '^FAIL:' "$log"; then
    return 1
  fi
  echo "ir: $name finished"
}

command -v openroad > /dev/null || fail "openroad not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ $threads =~ ^[12]$ ]] || fail "IR_THREADS must be 1 or 2, not $threads"
mkdir -p "$out" "$IR_POWER_DIR"
started=$(date +%s)

# Partition power and its map along the pins, redone when the layout, the
# script or the settings change. A partition without a given own drop also
# solves its own grid, for when its sign-off report is missing or stale.
for level in cqe_slice cqe_seq; do
  case $level in
    cqe_slice) results=${SLICE_RESULTS:?SLICE_RESULTS is not set}; own=${SLICE_OWN_DROP_PCT:-} ;;
    cqe_seq) results=${SEQ_RESULTS:?SEQ_RESULTS is not set}; own=${SEQ_OWN_DROP_PCT:-} ;;
  esac
  solve_own=$([ -z "$own" ] && echo 1 || echo 0)
  if [ "${IR_PARTITION_POWER:-layout}" != layout ] && [ "${IR_SPREAD:-uniform}" != layout ] \
     && [ $solve_own = 0 ]; then
    continue
  fi
  power=$IR_POWER_DIR/$level.power
  map=$IR_POWER_DIR/$level.map
  stamp="database $results/6_final.odb bin ${IR_MAP_BIN_UM:-0.27} own $solve_own supply ${IR_SUPPLY_V:-0.7}"
  if [ -r "$power" ] && [ -r "$map" ] && [ "$(cat "$power.stamp" 2> /dev/null)" = "$stamp" ] \
     && [ "$power" -nt "$results/6_final.odb" ] && [ "$power" -nt "$results/6_final.spef" ] \
     && [ "$power" -nt "$here/partition_power.tcl" ]; then
    echo "ir: $level power is up to date, $power"
    continue
  fi
  rm -f "$power" "$map" "$power.stamp"
  session "power_$level" partition_power.tcl LEVEL=$level RESULTS="$results" POWER_FILE="$power" \
    MAP_FILE="$map" MAP_BIN_UM="${IR_MAP_BIN_UM:-0.27}" OWN_DROP=$solve_own \
    SUPPLY_V="${IR_SUPPLY_V:-0.7}" || exit 1
  echo "$stamp" > "$power.stamp"
done

# Top drop
session spread_drop spread_drop.tcl
status=$?
echo "ir: $(( $(date +%s) - started )) s"
[ $status -eq 0 ] || exit 1
grep -q '^PASS:' "$out/spread_drop.log" || fail "spread_drop.tcl ended without a verdict, see $out/spread_drop.log"

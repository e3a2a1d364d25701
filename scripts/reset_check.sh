#!/usr/bin/env bash
# Four-state reset check with Icarus

set -uo pipefail

usage() {
  cat <<'TEXT'
Usage: scripts/reset_check.sh [--rtl DIR] [--out DIR] [LEVEL ...]
LEVEL is cqe_top, cqe_slice or cqe_seq. Without one, all three are run.
--rtl takes the RTL from DIR instead of rtl/, and --out puts the logs in DIR
instead of build/checks/reset. Both are relative to the repository root.
RESET_CHECK_SECONDS sets the limit on each simulation (30 s).
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

rtl_dir=rtl
out_dir=build/checks/reset
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=${2:?}; shift 2 ;;
    --out) out_dir=${2:?}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    cqe_top|cqe_slice|cqe_seq) levels+=("$1"); shift ;;
    *) echo "reset_check: unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(cqe_top cqe_slice cqe_seq)

fail() {
  echo "reset_check: $*" >&2
  echo "RESET CHECK FAIL"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
bench=tb/reset/cqe_reset_tb.sv
models=(sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v)
for file in "$bench" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
echo "reset_check: $(iverilog -V 2>/dev/null | head -1), RTL from $rtl_dir, logs in $out_dir"

# Limit on each simulation, far above the few seconds that the top needs
sim_seconds=${RESET_CHECK_SECONDS:-30}
runs=0
failed=0

for level in "${levels[@]}"; do
  case "$level" in
    cqe_top) list=design.json; define=LEVEL_TOP ;;
    cqe_slice) list=designs/cqe_slice.json; define=LEVEL_SLICE ;;
    cqe_seq) list=designs/cqe_seq.json; define=LEVEL_SEQ ;;
  esac

  # Take the level's file list and point it at the RTL folder
  list_text=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$list" "$rtl_dir") || fail "$level: cannot read the file list of $list"
  mapfile -t files <<< "$list_text"
  [ ${#files[@]} -gt 0 ] || fail "$level: empty file list in $list"
  for file in "${files[@]}"; do
    [ -f "$file" ] || fail "$level: missing $file"
  done

  # Compile
  image=$out_dir/$level.vvp
  compile_log=$out_dir/$level.compile.log
  rm -f "$image"
  start=$(date +%s)
  if ! iverilog -g2012 -D"$define" -s cqe_reset_tb -o "$image" "${files[@]}" "${models[@]}" "$bench" \
      > "$compile_log" 2>&1 || [ ! -s "$image" ]; then
    tail -20 "$compile_log"
    echo "reset_check: $level: compile failed, see $compile_log"
    runs=$((runs + 1))
    failed=$((failed + 1))
    continue
  fi
  notes=$(grep -c -i 'sorry\|warning' "$compile_log")
  echo "reset_check: $level: compiled in $(( $(date +%s) - start )) s with $notes warnings, see $compile_log"

  # Simulate with the output sinks ready, then stalled, relaying the progress lines
  for sink_ready in 1 0; do
    runs=$((runs + 1))
    sim_log=$out_dir/$level.ready$sink_ready.log
    timeout "$sim_seconds" vvp -n "$image" +sink_ready=$sink_ready 2>&1 | tee "$sim_log"
    status=${PIPESTATUS[0]}
    last=$(grep -v '^[[:space:]]*$' "$sim_log" | tail -1)
    if [ "$status" -eq 124 ]; then
      verdict="time-out after $sim_seconds s"
    elif [ "$status" -ne 0 ]; then
      verdict="simulator exit status $status"
    elif grep -q '^ERROR\|^FATAL' "$sim_log"; then
      verdict="assertion message in the log"
    elif [ "$last" = "RESET CHECK FAIL" ] || grep -q '^FAIL ' "$sim_log"; then
      verdict="failed"
    elif [ "$last" != "RESET CHECK PASS" ]; then
      verdict="no verdict line at the end of the log"
    else
      verdict=passed
    fi
    echo "reset_check: $level, sink ready $sink_ready: $verdict"
    [ "$verdict" = passed ] || failed=$((failed + 1))
  done
done

echo "reset_check: $runs runs on ${#levels[@]} levels, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "RESET CHECK PASS"
else
  echo "RESET CHECK FAIL"
  exit 1
fi

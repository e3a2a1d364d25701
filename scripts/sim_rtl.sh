#!/usr/bin/env bash
# Testbench build and runs with Verilator

set -euo pipefail

usage() {
  cat <<'TEXT'
Usage: scripts/sim_rtl.sh [--rtl DIR] [--out DIR] [--no-build] [PLUSARGS ...]
Each PLUSARGS argument is one run, for example "+test=workload +seed=3".
Without one, all twelve runs are made. Logs go to build/sim/ unless --out is given.
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
out_dir=build/sim
build=1
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    -h|--help) usage; exit 0 ;;
    +*) runs+=("$1"); shift ;;
    *) echo "sim_rtl: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=latency" "+test=multipacket" "+test=backpressure" "+test=lookup"
        "+test=design_review" "+test=core_reset" "+test=ring_reset" "+test=both_resets" "+test=ring"
        "+test=errors" "+test=cases")
fi

command -v verilator > /dev/null || { echo "sim_rtl: verilator not found" >&2; exit 1; }
shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
[ ${#rtl_files[@]} -gt 0 ] || { echo "sim_rtl: no RTL in $rtl_dir" >&2; exit 1; }
mkdir -p "$out_dir"

# Build
binary=$out_dir/obj/Vcqe_tb
if [ $build -eq 1 ]; then
  echo "sim_rtl: building the bench on $rtl_dir"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cqe_tb \
    -Itb -j 4 --Mdir "$out_dir/obj" -o Vcqe_tb \
    sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
    tb/cqe_ref_pkg.sv "${rtl_files[@]}" tb/cqe_tb.sv > "$out_dir/build.log" 2>&1 || {
      tail -30 "$out_dir/build.log"; echo "sim_rtl: build failed, see $out_dir/build.log" >&2; exit 1; }
  echo "sim_rtl: built in $(( $(date +%s) - start )) s"
fi
[ -x "$binary" ] || { echo "sim_rtl: no bench binary at $binary" >&2; exit 1; }

# Runs, each with the core clock period appended last as the sign-off does
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out_dir/$name.log
  run_start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  timeout 300 "$binary" $plusargs +period_ns=1.176 > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'sim_rtl: %-26s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'sim_rtl: total run time %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" \
  "$failed" "${#runs[@]}"
[ $failed -eq 0 ]

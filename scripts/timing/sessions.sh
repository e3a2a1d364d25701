#!/usr/bin/env bash
# Measurement sessions and their summary

set -uo pipefail

usage() {
  echo "Usage: scripts/timing/sessions.sh flat|clock|levels" >&2
  echo "Variables: MEASURE_OUT, TOP_RESULTS, SLICE_RESULTS, SEQ_RESULTS, STAGE, PLATFORM_DIR, CONSTRAINTS_DIR," >&2
  echo "MEASURE_JOBS (1 to 4), MEASURE_MEMORY_GB, MEASURE_TIMEOUT, CLOCK_SCOPES and the limits of each kind." >&2
}

[ $# -eq 1 ] || { usage; exit 2; }
kind=$1
here=$(cd "$(dirname "$0")" && pwd)
out=${MEASURE_OUT:?MEASURE_OUT is not set}
jobs=${MEASURE_JOBS:-2}
memory_gb=${MEASURE_MEMORY_GB:-16}
time_limit=${MEASURE_TIMEOUT:-3600}
export STAGE=${STAGE:-6_final}
export TOP_RESULTS SLICE_RESULTS SEQ_RESULTS PLATFORM_DIR CONSTRAINTS_DIR

if ! [[ $jobs =~ ^[1-4]$ ]]; then
  echo "sessions: MEASURE_JOBS must be 1 to 4, not $jobs" >&2
  exit 2
fi

# Sessions of each kind: name, tool, script, then VARIABLE=value words
sessions=()
case $kind in
  flat)
    tool=sta
    sections=(setup hold unconstrained parasitics "setup paths" "hold paths" "partition ports" "unannotated drivers" result)
    for mode in func shift; do
      for corner in slow fast; do
        sessions+=("${mode}_${corner} flat_timing.tcl MODE=$mode CORNER=$corner")
      done
    done
    ;;
  clock)
    tool=sta
    sections=("clock slew" clk ring_clk "unmeasured sinks" result)
    export INSERTION_LIMIT_PS=${INSERTION_LIMIT_PS:-595} SPREAD_LIMIT_PS=${SPREAD_LIMIT_PS:-100}
    for scope in ${CLOCK_SCOPES:-flat cqe_slice cqe_seq}; do
      case $scope in
        flat | cqe_slice | cqe_seq) ;;
        *) echo "sessions: unknown clock scope $scope" >&2; exit 2 ;;
      esac
      for mode in func shift; do
        for corner in slow fast; do
          sessions+=("${scope}_${mode}_${corner} clock_tree.tcl SCOPE=$scope MODE=$mode CORNER=$corner")
        done
      done
    done
    ;;
  levels)
    tool=openroad
    sections=(result)
    export SLVT_LIMIT_PCT=${SLVT_LIMIT_PCT:-35} CHANNEL_LIMIT_UM=${CHANNEL_LIMIT_UM:-12}
    sessions+=("figures level_figures.tcl")
    ;;
  *)
    usage
    exit 2
    ;;
esac

command -v $tool > /dev/null || { echo "sessions: $tool not found" >&2; exit 1; }
folder=$out/$kind
mkdir -p "$folder"
rm -f "$folder/summary.rpt"

# Partition SPEFs for the flat hierarchy
# Copy each with the coupling at its ports grounded, since the reader drops that coupling under -path.
# The copies are shared by all sessions and removed at the end.
flat_spef=""
trap '[ -z "$flat_spef" ] || rm -rf "$flat_spef"' EXIT
if [ $kind = flat ] || { [ $kind = clock ] && [[ " ${CLOCK_SCOPES:-flat} " == *" flat "* ]]; }; then
  flat_spef=$folder/spef
  mkdir -p "$flat_spef"
  for level in cqe_slice cqe_seq; do
    case $level in
      cqe_slice) source_spef=${SLICE_RESULTS:?SLICE_RESULTS is not set}/$STAGE.spef ;;
      cqe_seq) source_spef=${SEQ_RESULTS:?SEQ_RESULTS is not set}/$STAGE.spef ;;
    esac
    if [ ! -r "$source_spef" ]; then
      echo "sessions: $source_spef is missing" >&2
      exit 1
    fi
    if ! counts=$(awk -f "$here/ground_port_coupling.awk" "$source_spef" 2>&1 > "$flat_spef/$level.spef"); then
      echo "sessions: grounding the port coupling of $source_spef failed: $counts" >&2
      exit 1
    fi
    echo "$kind: $level SPEF for the flat sessions, $counts"
  done
  export FLAT_SPEF_DIR=$flat_spef
fi

# Run one session under the memory and time limits
run_session() {
  local name=$1 script=$2
  shift 2
  rm -f "$folder/$name.rpt" "$folder/$name.rc"
  (
    ulimit -v $((memory_gb * 1024 * 1024))
    env "$@" REPORT="$folder/$name.rpt" \
      timeout "$time_limit" $tool -no_init -no_splash -threads 1 -exit "$here/$script"
  ) > "$folder/$name.log" 2>&1
  local status=$?
  echo $status > "$folder/$name.rc"
  echo "$kind: $name finished, exit $status"
}

echo "$kind: ${#sessions[@]} sessions, $jobs at a time, ${memory_gb} GB and ${time_limit} s each, results in $folder"
running=0
for entry in "${sessions[@]}"; do
  read -r -a words <<< "$entry"
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "$kind: ${words[0]} started"
  run_session "${words[@]}" &
  running=$((running + 1))
done
wait

# Value of a key in one section of a report
figure() {
  awk -v section="== $2" -v key="$3" '
    /^== / { inside = ($0 == section) }
    inside && $1 == key { print $2; exit }' "$1"
}

# Summary
summary=$folder/summary.rpt
failed=0
case $kind in
  flat) printf "%-14s %10s %12s %10s %12s %14s %11s  %s\n" session setup_wns setup_tns hold_wns hold_tns unconstrained parasitics result ;;
  clock) printf "%-22s %14s %11s %19s  %s\n" session clk_insertion clk_spread ring_clk_insertion result ;;
  levels) printf "%-14s  %s\n" session result ;;
esac > "$summary"
for entry in "${sessions[@]}"; do
  read -r -a words <<< "$entry"
  name=${words[0]}
  report=$folder/$name.rpt
  status=$(cat "$folder/$name.rc" 2> /dev/null || echo none)
  missing=()
  for section in "${sections[@]}"; do
    grep -qxF "== $section" "$report" 2> /dev/null || missing+=("$section")
  done
  result=$(awk '/^== result$/ { getline; print $1; exit }' "$report" 2> /dev/null)
  error=$(grep -m1 '^Error' "$folder/$name.log" 2> /dev/null)
  if [ ${#missing[@]} -gt 0 ]; then
    verdict="ERROR exit $status, ${error:-no section $(IFS=,; echo "${missing[*]}")}"
  elif [ "$result" = PASS ] && [ "$status" = 0 ]; then
    verdict=PASS
  elif [ "$result" = FAIL ] && [ "$status" = 1 ]; then
    verdict="FAIL $(awk '/^== result$/ { getline; sub(/^FAIL +/, ""); print; exit }' "$report")"
  else
    verdict="ERROR exit $status with result '$result'"
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  case $kind in
    flat)
      printf "%-14s %10s %12s %10s %12s %14s %11s  %s\n" "$name" \
        "$(figure "$report" setup wns_ps)" "$(figure "$report" setup tns_ps)" \
        "$(figure "$report" hold wns_ps)" "$(figure "$report" hold tns_ps)" \
        "$(figure "$report" unconstrained endpoints)" "$(figure "$report" parasitics faults)" "$verdict" ;;
    clock)
      printf "%-22s %14s %11s %19s  %s\n" "$name" \
        "$(figure "$report" clk insertion_ps)" "$(figure "$report" clk spread_ps)" \
        "$(figure "$report" ring_clk insertion_ps)" "$verdict" ;;
    levels)
      printf "%-14s  %s\n" "$name" "$verdict" ;;
  esac >> "$summary"
done
echo >> "$summary"
echo "$kind: $((${#sessions[@]} - failed)) passed, $failed failed or incomplete" >> "$summary"

cat "$summary"
if [ $kind = levels ] && [ -f "$folder/figures.rpt" ]; then
  echo
  cat "$folder/figures.rpt"
fi
[ $failed -eq 0 ]

#!/bin/sh
# Run one model configuration
# usage: run_model.sh pass|fail:MESSAGE NAME MODEL [SED-EXPRESSION...]
set -u

expect=$1
name=$2
model=$3
shift 3

: "${RUMUR:=rumur}"
: "${CC:=cc}"
: "${THREADS:=4}"
: "${TIME_LIMIT:=300}"
: "${BUILD:=build/model}"

die() {
  echo "model: $name: $*" >&2
  exit 1
}

mkdir -p "$BUILD" || die "cannot create $BUILD"
source_file=$BUILD/$name.m
log=$BUILD/$name.log

# Edit constants
cp "$model" "$source_file" || die "cannot read $model"
for expression in "$@"; do
  before=$(cksum < "$source_file")
  sed -i "$expression" "$source_file" || die "bad edit $expression"
  after=$(cksum < "$source_file")
  [ "$before" != "$after" ] || die "edit $expression changed nothing"
done

# Build verifier
echo "model: $name: generating verifier"
"$RUMUR" --threads "$THREADS" --output "$BUILD/$name.c" "$source_file" \
  > "$BUILD/$name.rumur.log" 2>&1 || { cat "$BUILD/$name.rumur.log" >&2; die "rumur failed"; }
echo "model: $name: compiling"
"$CC" -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread \
  > "$BUILD/$name.cc.log" 2>&1 || { cat "$BUILD/$name.cc.log" >&2; die "compile failed"; }

# Run verifier
echo "model: $name: checking (limit ${TIME_LIMIT} s, $THREADS threads)"
start=$(date +%s)
timeout "$TIME_LIMIT" "$BUILD/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] || die "time limit of ${TIME_LIMIT} s reached, see $log"
[ "$status" -lt 128 ] || die "verifier crashed (status $status), see $log"

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || die "no state count in $log"

if grep -q "No error found" "$log" && [ "$status" -eq 0 ]; then
  found=no
else
  found=yes
fi

case $expect in
  pass)
    [ "$found" = no ] || { grep -A3 "^The following is the error trace" "$log" >&2; \
      grep -i "error" "$log" | head -n 5 >&2; die "error found, trace in $log"; }
    echo "model: $name: passed, $states states in $seconds s"
    ;;
  fail:?*)
    [ "$found" = yes ] || die "seeded fault not found, see $log"
    message=${expect#fail:}
    reason=$(grep -m 1 "failed\|deadlock" "$log" | sed 's/^[[:space:]]*//')
    case $reason in
      *"$message"*) ;;
      *) die "expected \"$message\" but found \"$reason\", see $log" ;;
    esac
    echo "model: $name: found as expected ($message) after $seconds s"
    ;;
  *)
    die "first argument must be pass or fail:MESSAGE"
    ;;
esac

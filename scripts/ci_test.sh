#!/usr/bin/env bash
# the landing test: functional sign-off groups at both levels, the slice
# through global placement, early constraint checks and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# a signoff run passes only with PARTIAL, OPEN or PASS as its verdict
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.txt" 2>&1
  local status=$?
  cat "$out.txt"
  [ "$status" -eq 0 ] && tail -n 1 "$out.txt" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo passed > "build/ci/$name.status"
  else
    echo failed > "build/ci/$name.status"
  fi
}

# the three groups share the machine: two sign-off runs of four jobs, a flow of six threads
function_group() {
  local level=$1
  step "$level-function" signoff_step "build/ci/$level-function" "signoff/$level.toml" -j 4 \
    --only lock,design,bench,coverage,mutants
}

# in folders of its own, so that a local run leaves the main build alone
flow_group() {
  local builds="SLICE_BUILD=build/ci/dir_slice TOP_BUILD=build/ci/sifaka_dir"
  step slice-global-place make slice-gp FLOW_CORES=6 $builds
  step slice-early signoff_step build/ci/slice-early signoff/dir_slice.toml -j 6 \
    --early build/ci/dir_slice/7_global_place.odb
  step floorplan make check-floorplan FLOW_CORES=6 $builds
  step top-synth make top-synth $builds
  step top-early signoff_step build/ci/top-early signoff/sifaka_dir.toml -j 6 \
    --early build/ci/sifaka_dir/1_synth.v
}

function_group sifaka_dir &
function_group dir_slice &
flow_group &
wait

passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  echo "== $name: $(cat "$status") (log build/ci/$name.log)"
  tail -n 25 "build/ci/$name.log"
  if [ "$(cat "$status")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# every step must have reported
expected=7
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

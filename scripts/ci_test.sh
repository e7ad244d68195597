#!/usr/bin/env bash
# the landing test: functional sign-off groups at both levels, the slice
# through global placement, early constraint checks and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

# a signoff run passes only with PARTIAL, OPEN or PASS as its verdict
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$jobs" --out "$out" 2>&1 | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$out.txt" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step top-function signoff_step build/ci/sifaka_dir_function signoff/sifaka_dir.toml --only lock,design,bench,mutants
step slice-function signoff_step build/ci/dir_slice_function signoff/dir_slice.toml --only lock,design,bench,mutants
step slice-global-place make slice-gp
step slice-early signoff_step build/ci/dir_slice_early signoff/dir_slice.toml --early build/dir_slice/7_global_place.odb
step top-synth make top-synth
step top-early signoff_step build/ci/sifaka_dir_early signoff/sifaka_dir.toml --early build/sifaka_dir/1_synth.v
step floorplan make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

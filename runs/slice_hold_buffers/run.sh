#!/bin/bash
# run.sh SCRIPT [LOG]: one analysis script on the slice's build, two threads
# REPO is the repository checkout (its flow scripts are sourced), BUILD_DIR the slice's build folder.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(git -C "$here" rev-parse --show-toplevel)}
cd "$repo"
export BUILD_DIR=$(realpath "${BUILD_DIR:-build/dir_slice}") ASAP7_USE_VT="LVT RVT" \
  FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' HOLD_DIR=$here
openroad -no_init -no_splash -exit -threads 2 "$here/$1" > "$here/${2:-${1%.tcl}.log}" 2>&1

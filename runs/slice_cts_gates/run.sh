#!/bin/bash
# usage: runs/slice_cts_gates/run.sh EXP_DIR CHECKOUT THREADS STAGES...
# The slice's stages (cts global_route route eco) straight from a checkout into EXP_DIR, which holds
# the stage database that the first of them reads.
set -euo pipefail
exp=$(realpath "$1"); repo=$(realpath "$2"); threads=$3; shift 3
cd "$repo"
export BUILD_DIR=$exp ASAP7_USE_VT="LVT RVT" FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_CORES=$threads
mkdir -p "$exp/reports" "$exp/logs"
for stage in "$@"; do
  echo "$(date +%T) $stage start"
  openroad -no_init -no_splash -exit -threads $threads flow/dir_slice/$stage.tcl > "$exp/logs/$stage.log" 2>&1
  echo "$(date +%T) $stage done"
done

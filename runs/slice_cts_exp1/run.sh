#!/bin/bash
# usage: runs/slice_cts_exp1/run.sh EXP_DIR
# EXP_DIR holds the slice's 9_detail_place.odb. The tree stage runs from a copy of
# flow/dir_slice/cts.tcl with cts.diff applied, writing into EXP_DIR.
set -euo pipefail
cd "$(dirname "$0")/../.."
# the figures of the seventh pass's record came from the flow and constraints of 9fff7d0
git diff --quiet 9fff7d0 -- flow constraints || { echo "run.sh: flow or constraints differ from 9fff7d0"; exit 1; }
exp=$(realpath "$1")
mkdir -p "$exp/reports"
patch -o "$exp/cts_exp.tcl" flow/dir_slice/cts.tcl runs/slice_cts_exp1/cts.diff

# as run: four threads, it was stopped in the repair after the tree, whose figures are in reports/cts_tree*.txt
export BUILD_DIR=$exp ASAP7_USE_VT="LVT RVT" FLOW_CORES=4 FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
openroad -no_init -no_splash -exit -threads 4 "$exp/cts_exp.tcl" >"$exp/cts.log" 2>&1

#!/bin/bash
# usage: runs/top_cts_exp1/run.sh EXP_DIR SLICE_VIEWS
# EXP_DIR holds the top's 6_place.odb; SLICE_VIEWS the slice's clock tree views (cts_views).
# The tree stage runs from a copy of flow/sifaka_dir/cts.tcl with cts.diff applied, then the
# flow's own global route and route stages, all writing into EXP_DIR.
set -euo pipefail
cd "$(dirname "$0")/../.."
# the figures of README.rst came from the flow and constraints of 9fff7d0
git diff --quiet 9fff7d0 -- flow constraints || { echo "run.sh: flow or constraints differ from 9fff7d0"; exit 1; }
exp=$(realpath "$1")
views=$(realpath "$2")
mkdir -p "$exp/reports"
patch -o "$exp/cts_exp.tcl" flow/sifaka_dir/cts.tcl runs/top_cts_exp1/cts.diff

export BUILD_DIR=$exp ASAP7_USE_VT="LVT RVT" FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
export EXTRA_LEFS=$views/dir_slice.lef EXTRA_LIBS=$views/dir_slice_SS.lib TOP_SLICE_DIR=$views

# as run: the tree and global route at three threads, the route at eight
FLOW_CORES=3 openroad -no_init -no_splash -exit -threads 3 "$exp/cts_exp.tcl" >"$exp/cts.log" 2>&1
FLOW_CORES=3 openroad -no_init -no_splash -exit -threads 3 flow/sifaka_dir/global_route.tcl >"$exp/grt.log" 2>&1
FLOW_CORES=8 openroad -no_init -no_splash -exit -threads 8 flow/sifaka_dir/route.tcl >"$exp/route.log" 2>&1

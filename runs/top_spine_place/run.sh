#!/bin/bash
# usage: runs/top_spine_place/run.sh BUILD VIEWS
# The top through placement and its bus segments in BUILD, on the slice views in VIEWS (an absolute
# path), then the changed paths (paths.tcl) into BUILD/reports/spine_paths.txt.
set -euo pipefail
build=$1 views=$2
make top-place top-segments TOP_BUILD="$build" TOP_SLICE="$views" TOP_CORES=4
env BUILD_DIR="$build" ASAP7_USE_VT="LVT RVT" FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  EXTRA_LEFS="$views/dir_slice.lef" EXTRA_LIBS="$views/dir_slice_SS.lib" PATHS_OUT="$build/reports/spine_paths.txt" \
  openroad -no_init -no_splash -exit -threads 4 runs/top_spine_place/paths.tcl > "$build/logs/spine_paths.log" 2>&1

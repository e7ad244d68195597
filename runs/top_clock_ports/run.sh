#!/bin/bash
# usage: runs/top_clock_ports/run.sh EXP_DIR CHECKOUT STAGES...
# The top's stages (cts global_route route eco) straight from a checkout into EXP_DIR, which holds
# 6_place.odb, with the slice's views of a full build in SLICE_BUILD (an absolute path).
set -euo pipefail
exp=$(realpath "$1"); repo=$(realpath "$2"); shift 2
cd "$repo"
cts_views=$(realpath "${SLICE_BUILD:-build/dir_slice}")/cts_views
final_views=$(realpath "${SLICE_BUILD:-build/dir_slice}")/views
export BUILD_DIR=$exp ASAP7_USE_VT="LVT RVT" FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_CORES=6
mkdir -p "$exp/reports" "$exp/logs"
for stage in "$@"; do
  case $stage in
    cts) script=cts ;; global_route) script=global_route ;; route) script=route ;; eco) script=eco ;;
  esac
  if [ "$stage" = eco ]; then
    export EXTRA_LEFS=$cts_views/dir_slice.lef EXTRA_LIBS=$final_views/dir_slice_SS.lib TOP_SLICE_DIR=$final_views
  else
    export EXTRA_LEFS=$cts_views/dir_slice.lef EXTRA_LIBS=$cts_views/dir_slice_SS.lib TOP_SLICE_DIR=$cts_views
  fi
  echo "$(date +%T) $stage start"
  openroad -no_init -no_splash -exit -threads 6 flow/sifaka_dir/$script.tcl > "$exp/logs/$stage.log" 2>&1
  echo "$(date +%T) $stage done"
done

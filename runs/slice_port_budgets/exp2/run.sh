#!/bin/bash
# usage: runs/slice_port_budgets/exp2/run.sh TOP_BUILD SLICE_BUILD
# The spine's parts on a top build folder with its own extraction (9_eco.odb, 9_eco.spef), against
# the slice frame of runs/slice_port_budgets (port_frame.*.txt); the tables are written beside this.
set -euo pipefail
cd "$(dirname "$0")/../../.."
top=$(realpath "$1")
slice=$(realpath "$2")
out=runs/slice_port_budgets/exp2
export BUILD_DIR=/tmp ASAP7_USE_VT="LVT RVT" PORT_RUN="top_cts_exp2 (experiment) on slice_eco_7"
for case in func.FF func.SS shift.FF; do
  mode=${case%.*}
  corner=${case#*.}
  env FLOW_CORNER=$corner PORT_MODE=$mode PORT_ODB=$top/9_eco.odb PORT_SPEF=$top/9_eco.spef \
    PORT_FRAME=runs/slice_port_budgets/port_frame.$case.txt PORT_OUT=$out/port_paths.$case.txt \
    EXTRA_LIBS=$slice/views/dir_slice_$corner.lib \
    openroad -no_init -no_splash -exit -threads 2 flow/sifaka_dir/port_paths.tcl
done

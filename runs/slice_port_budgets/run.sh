#!/bin/bash
# usage: runs/slice_port_budgets/run.sh SLICE_BUILD TOP_SLICE_SIGNOFF TOP_SIGNOFF
# SLICE_BUILD holds the slice's 12_eco.odb and views/, the two sign-off folders the extractions
# (parasitics/SS.spef and FF.spef). The tables are written beside this script.
set -euo pipefail
cd "$(dirname "$0")/../.."
slice=$(realpath "$1")
slice_signoff=$(realpath "$2")
top_signoff=$(realpath "$3")
top=$(realpath "$slice/../sifaka_dir")
out=runs/slice_port_budgets
export BUILD_DIR=/tmp ASAP7_USE_VT="LVT RVT" PORT_RUN="slice_eco_7 and top_eco_7, commit 9fff7d0"

for case in func.FF func.SS shift.FF; do
  mode=${case%.*}
  corner=${case#*.}
  env FLOW_CORNER=$corner PORT_MODE=$mode PORT_ODB=$slice/12_eco.odb PORT_SPEF=$slice_signoff/parasitics/$corner.spef \
    PORT_OUT=$out/port_frame.$case.txt openroad -no_init -no_splash -exit -threads 2 flow/dir_slice/port_frame.tcl
  env FLOW_CORNER=$corner PORT_MODE=$mode PORT_ODB=$top/10_final.odb PORT_SPEF=$top_signoff/parasitics/$corner.spef \
    PORT_FRAME=$out/port_frame.$case.txt PORT_OUT=$out/port_paths.$case.txt EXTRA_LIBS=$slice/views/dir_slice_$corner.lib \
    openroad -no_init -no_splash -exit -threads 2 flow/sifaka_dir/port_paths.tcl
done

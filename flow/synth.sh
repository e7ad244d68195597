#!/bin/bash
# synth.sh DESIGN BUILD_DIR RTL...
# Synthesis with OpenROAD-flow-scripts, leaving BUILD_DIR/1_synth.v.
set -euo pipefail
design=$1 build=$(realpath -m "$2")
shift 2
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
root=$(pwd)
work=$build/orfs
rm -rf "$work"
# -j1: the two targets run in order; under a parallel make (make signoff) the jobserver otherwise
# starts do-yosys before the canonical RTLIL that it reads is written.
make -j1 -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$design/config.mk" \
  WORK_HOME="$work" \
  PROJECT_ROOT="$root" \
  SYNTH_RTL="${rtl[*]}" \
  FLOW_VT="$FLOW_VT" \
  CORNER=WC \
  DONT_USE_CELLS="$FLOW_DONT_USE" \
  NUM_CORES="$FLOW_CORES" \
  do-yosys-canonicalize do-yosys
results=$work/results/asap7/$design/base
# Black boxes keep the parameters that Yosys saw on them, which a hardened block does not take.
python3 - "$results/1_2_yosys.v" "$build/1_synth.v.tmp" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\b(dir_slice)\s*#\((?:[^()]|\([^()]*\))*\)\s*", r"\1 ", text)
open(sys.argv[2], "w").write(text)
PYTHON
cp "$work/reports/asap7/$design/base/synth_stat.txt" "$build/reports/synth_stat.txt"
mv "$build/1_synth.v.tmp" "$build/1_synth.v"

#!/bin/bash
# usage: scripts/xcheck.sh [NETLIST.v ...]
# With no argument the RTL is simulated. Netlists (the top's, the slice's, or both) stand in for the
# RTL modules that they define, with the kit's cell models.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${CHECKS_BUILD:-build/checks}/xcheck
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seconds=${XCHECK_SECONDS:-1200}
mkdir -p "$build"

fail() {
  echo "xcheck $label FAIL: $*"
  exit 1
}

netlists=("$@")
label=rtl
[ ${#netlists[@]} -gt 0 ] && label="netlist ${netlists[0]#build/}"

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in rtl/dir_pkg.sv tb/models/fakeram_256x128.v tests/cases/xcheck_tb.sv "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
sequential_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$sequential_model" "$cells"/empty.v)
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "missing cell model $file"
done

# flop delay
# The kit's cells have no delay, so a flop on a longer clock branch can take data launched by the same
# edge. A copy of the sequential models gives flop and latch outputs 10 ps.
sequential=$build/seq_delayed.v
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$sequential_model" >"$sequential"
grep -q 'buf #0.01' "$sequential" || fail "no flop delay in $sequential"
models=("${models[@]/"$sequential_model"/"$sequential"}")
[ "$(printf '%s\n' "${models[@]}" | grep -cxF "$sequential")" -eq 1 ] || fail "the delayed copy did not replace $sequential_model"

# sources
# dir_pkg goes first. An RTL file is left out when a netlist defines one of its modules.
rtl=${XCHECK_RTL:-rtl}
netlist_modules=$(cat /dev/null "${netlists[@]}" | sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' | sort -u)
sources=("$rtl/dir_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/dir_pkg.sv" ] && continue
  defined=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$file")
  if [ -n "$netlist_modules" ] && grep -qxF -f <(echo "$defined") <<<"$netlist_modules"; then
    continue
  fi
  sources+=("$file")
done
sources+=("${netlists[@]}" tb/models/fakeram_256x128.v)

# cell models
# The kit models only the R flavour. L and SL cells get wrappers around their R twins.
if [ ${#netlists[@]} -gt 0 ]; then
  python3 - "$build/flavours.v" "${models[@]}" -- "${netlists[@]}" <<'EOF' || fail "no cell wrappers"
import re, sys
out, rest = sys.argv[1], sys.argv[2:]
split = rest.index("--")
models, netlists = rest[:split], rest[split + 1:]
ports = {}
for path in models:
    for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", open(path).read(), re.M | re.S):
        ports[name] = re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M)
used = set()
for path in netlists:
    used |= set(re.findall(r"\b(\w+)_ASAP7_75t_(L|SL)\b", open(path).read()))
with open(out, "w") as handle:
    for name, flavour in sorted(used):
        if name not in ports:
            sys.exit(f"no model for {name}_ASAP7_75t_{flavour}")
        pins = [pin.strip() for _, group in ports[name] for pin in group.split(",")]
        if not pins:
            handle.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
            continue
        handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(pins)});\n")
        for direction, group in ports[name]:
            handle.write(f"  {direction} {group.strip()};\n")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        handle.write(f"  {name}_ASAP7_75t_R twin ({connections});\nendmodule\n")
EOF
  sources+=("${models[@]}" "$build/flavours.v")
else
  sources+=("$sequential")
fi
sources+=(tests/cases/xcheck_tb.sv)

# compile
# -gno-assertions drops the RTL's concurrent assertions, which Icarus cannot elaborate.
iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb "${sources[@]}" >"$build/compile.log" 2>&1 \
  || fail "iverilog stopped, $(grep -c -i 'error' "$build/compile.log") errors, first: $(grep -m1 -i 'error' "$build/compile.log")"

# simulate
timeout "$seconds" vvp -n "$build/xcheck.vvp" >"$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $build/sim.log"

grep -m5 '^xcheck:' "$build/sim.log" | sed 's/^/  /'
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$build/sim.log" | tail -1)
case "$verdict" in
  "XCHECK PASS "*) echo "xcheck $label PASS: ${verdict#XCHECK PASS }" ;;
  "XCHECK FAIL "*) fail "${verdict#XCHECK FAIL }" ;;
  *) fail "no verdict in $build/sim.log" ;;
esac

#!/bin/bash
# usage: scripts/scan_shift.sh TOP.v [BLOCK.v ...] [CHAIN_REPORT]
# The first netlist holds the top. Netlists of hardened blocks that it instantiates follow it, and the
# flow's chain report of the top, if given, must agree with the traced lengths.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${CHECKS_BUILD:-build/checks}/scan_shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seconds=${SCAN_SECONDS:-900}
mkdir -p "$build"

netlists=()
report=""
for argument in "$@"; do
  case "$argument" in
    *.v) netlists+=("$argument") ;;
    *) report=$argument ;;
  esac
done
label=${netlists[0]:-none}
label=${label#build/}

fail() {
  echo "scan_shift $label FAIL: $*"
  exit 1
}

[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" ${report:+"$report"} tests/cases/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "missing $file"
done
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "missing cell model $file"
done

# trace the chains
# From each scan_in the trace follows buffers and inverters to the SI pin of a scan flop, then from
# its QN to the next SI, until it reaches a scan_out. A chain that enters a block is traced inside
# it from that scan_in pin to its scan_out pin. The chain table, the wrapper that ties the
# functional inputs, and the L and SL twins of the kit's R models are written for the bench.
python3 - "$build" "$report" "${#models[@]}" "${models[@]}" "${netlists[@]}" >"$build/trace.log" 2>&1 <<'EOF'
import re, sys

build, report_path, model_count = sys.argv[1], sys.argv[2], int(sys.argv[3])
models = sys.argv[4:4 + model_count]
netlist_paths = sys.argv[4 + model_count:]
problems = []
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char in "({"
        depth -= char in ")}"
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    return parts + [text[start:]]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.ports = {}
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for item in names.split(","):
                item = item.strip()
                if msb:
                    self.widths[item] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[item] = kind
        self.cells, self.pins = {}, {}
        for cell, instance, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.cells[instance] = cell
            self.pins[instance] = {pin: self.expand(value) for pin, value in
                                   re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections)}
        self.assigns = [(self.expand(target), self.expand(source)) for target, source in
                        re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.expand(part)]
        if expression.startswith("\\"):
            return [expression.split()[0]]
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
            width = int(expression.split("'")[0] or 1)
            return ["constant"] * width
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if re.fullmatch(r"[A-Za-z_][\w$]*\s*\[\d+\]", expression):
            return [expression.replace(" ", "")]
        return self.bits(expression)

    def index(self, blocks):
        """Loads and driver counts of each bit, with block pins named bit by bit."""
        self.loads, self.drivers = {}, {}
        for instance, cell in self.cells.items():
            for pin, nets in self.pins[instance].items():
                if cell in blocks:
                    names = blocks[cell].bits(pin)
                    output = blocks[cell].ports.get(pin) == "output"
                else:
                    names = [pin] * len(nets)
                    output = pin in OUTPUT_PINS
                for name, net in zip(names, nets):
                    if output:
                        self.drivers[net] = self.drivers.get(net, 0) + 1
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        for targets, sources in self.assigns:
            for target, source in zip(targets, sources):
                self.loads.setdefault(source, []).append(("assign", target))
                self.drivers[target] = self.drivers.get(target, 0) + 1
        self.flops = {name for name, cell in self.cells.items() if cell.startswith("SDFH")}
        self.on_chain = set()


modules = {}
tops = []
for path in netlist_paths:
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    found = re.findall(r"^\s*module\s+([\w$]+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"no module in {path}")
    for name, _, body in found:
        modules[name] = Module(name, body)
    tops.append(found[-1][0])
top = modules[tops[0]]
for module in modules.values():
    module.index(modules)
for name in ("scan_in", "scan_out"):
    if name not in top.ports:
        sys.exit(f"{top.name} has no port {name}")


def forward(module, start):
    """Every SI pin, block scan pin and scan_out bit that a net reaches through buffers and inverters."""
    found, queue, seen = [], [(start, 0)], {start}
    while queue:
        current, inversions = queue.pop()
        if re.fullmatch(r"scan_out(\[\d+\])?", current):
            found.append(("port", current, inversions))
        for instance, pin in module.loads.get(current, []):
            cell = module.cells.get(instance)
            if instance == "assign":
                following, step = pin, 0
            elif cell in modules and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), inversions))
                continue
            elif instance in module.flops and pin == "SI":
                found.append(("flop", instance, inversions))
                continue
            elif cell and re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                following, step = module.pins[instance].get("Y", [None])[0], int(cell.startswith("INV"))
            else:
                continue
            if following and following not in seen:
                seen.add(following)
                queue.append((following, inversions + step))
    return found


traced = {}


def chain(module, start, label):
    """Length, parity and end of the chain from an input bit, and the flops on it in order."""
    key = (module.name, start)
    if key in traced:
        return traced[key]
    length, inversions, current, order, end = 0, 0, start, [], None
    while True:
        found = forward(module, current)
        if len(found) != 1:
            where = f"after {length} flops" if length else "at its input"
            names = ", ".join(str(item[1]) for item in found[:3])
            problems.append(f"{label} in {module.name}: {len(found)} successors {where} ({names})")
            break
        kind, name, step = found[0]
        inversions += step
        if kind == "port":
            end = name
            if module.drivers.get(name, 0) != 1:
                problems.append(f"{label}: {name} of {module.name} has {module.drivers.get(name, 0)} drivers")
            break
        if kind == "block":
            instance, pin = name
            block = modules[module.cells[instance]]
            inner_length, inner_parity, inner_end, inner_order = chain(block, pin, f"{label} through {instance}")
            if inner_end is None:
                break
            length += inner_length
            inversions += inner_parity
            order.append(f"{instance}({pin}..{inner_end}, {inner_length})")
            names = block.bits(inner_end.split("[")[0])
            current = module.pins[instance][inner_end.split("[")[0]][names.index(inner_end)]
            continue
        if name in module.on_chain:
            problems.append(f"{label}: {name} of {module.name} is reached twice")
            break
        module.on_chain.add(name)
        order.append(name)
        length += 1
        inversions += 1
        current = module.pins[name].get("QN", [None])[0]
        if current is None:
            problems.append(f"{label}: {name} has no QN net")
            break
    traced[key] = (length, inversions % 2, end, order)
    return traced[key]


# chains of the top
chains = []
inputs = sorted(top.bits("scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
for index, start in enumerate(inputs):
    length, parity, end, order = chain(top, start, f"chain {index}")
    if end is not None and end != start.replace("scan_in", "scan_out"):
        problems.append(f"chain {index} ends at {end}")
    chains.append((index, length, parity, order))
    print(f"chain {index} length {length} parity {parity}")

# every scan flop of every module on a chain
for module in modules.values():
    missing = module.flops - module.on_chain
    if missing:
        problems.append(f"{len(missing)} of {len(module.flops)} scan flops of {module.name} are on no chain, e.g. {sorted(missing)[0]}")

# chain report of the flow: scan_in[N] clock flops last_flop first_stage_last first_stages paired
if report_path:
    for line in open(report_path):
        fields = line.split()
        if not fields:
            continue
        match = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
        if not match or len(fields) < 3 or not fields[2].isdigit():
            problems.append(f"unread line in {report_path}: {line.strip()}")
            continue
        index, count = int(match.group(1)), int(fields[2])
        length = chains[index][1] if index < len(chains) else None
        if length != count:
            problems.append(f"chain {index}: the report gives {count} flops, the netlist {length}")

with open(f"{build}/chains.hex", "w") as handle:
    for index, length, parity, _ in chains:
        handle.write(f"{length:x}\n{parity:x}\n")
with open(f"{build}/chains.txt", "w") as handle:
    for index, _, _, order in chains:
        handle.write(f"scan_in[{index}] " + " ".join(order) + "\n")
with open(f"{build}/max_length", "w") as handle:
    handle.write(str(max(length for _, length, _, _ in chains)))

# wrapper: every clock on the shift clock, scan_en, test_mode and resets high, other inputs low
width = len(inputs)
connections = []
for name, direction in top.ports.items():
    if name in ("scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif direction == "output":
        connections.append(f".{name}()")
    elif name.endswith("clk"):
        connections.append(f".{name}(shift_clk)")
    elif name in ("scan_en", "test_mode") or name.endswith("rst_n") or name.endswith("resetn"):
        connections.append(f".{name}(1'b1)")
    else:
        connections.append(f".{name}('0)")
with open(f"{build}/scan_dut.v", "w") as handle:
    handle.write(f"module scan_dut (input shift_clk, input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);\n")
    handle.write(f"  {top.name} netlist (" + ", ".join(connections) + ");\nendmodule\n")

# L and SL twins of the kit's R models
model_ports = {}
for path in models:
    for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", open(path).read(), re.M | re.S):
        model_ports[name] = re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M)
used = {match for module in modules.values() for cell in module.cells.values()
        for match in re.findall(r"^(\w+)_ASAP7_75t_(L|SL)$", cell)}
with open(f"{build}/flavours.v", "w") as handle:
    for name, flavour in sorted(used):
        if name not in model_ports:
            problems.append(f"no model for {name}_ASAP7_75t_{flavour}")
            continue
        pins = [pin.strip() for _, group in model_ports[name] for pin in group.split(",")]
        if not pins:
            handle.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
            continue
        handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(pins)});\n")
        for direction, group in model_ports[name]:
            handle.write(f"  {direction} {group.strip()};\n")
        twin = ", ".join(f".{pin}({pin})" for pin in pins)
        handle.write(f"  {name}_ASAP7_75t_R twin ({twin});\nendmodule\n")

# scan flops with a clock-to-output delay
# With zero-delay cells, a flop whose clock passes more buffers than its predecessor's samples the
# predecessor's new output in the same edge, and the chain loses a stage; on the top, clock gates
# and delay buffers of the tree differ by up to 13 cells between neighbours. Every scan flop is
# instantiated through a wrapper that delays its QN by 50 ps, so that every clock pin sees the edge
# before any output changes. Hold on the scan paths is sign-off's.
delayed = sorted({cell for module in modules.values() for cell in module.cells.values()
                  if re.match(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$", cell)})
with open(f"{build}/flavours.v", "a") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for cell in delayed:
        name = cell.rsplit("_ASAP7_75t_", 1)[0]
        if name not in model_ports:
            problems.append(f"no model for {cell}")
            continue
        pins = [pin.strip() for _, group in model_ports[name] for pin in group.split(",")]
        outputs = [pin.strip() for direction, group in model_ports[name] if direction == "output" for pin in group.split(",")]
        handle.write(f"module {cell}_shift ({', '.join(pins)});\n")
        for direction, group in model_ports[name]:
            handle.write(f"  {direction} {group.strip()};\n")
        for pin in outputs:
            handle.write(f"  wire {pin}_state;\n  assign #0.05 {pin} = {pin}_state;\n")
        core = ", ".join(f".{pin}({pin}_state)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        handle.write(f"  {name}_ASAP7_75t_R core ({core});\nendmodule\n")
with open(f"{build}/delayed_cells", "w") as handle:
    handle.write("\n".join(delayed) + "\n")
if not delayed:
    problems.append("no scan flop in the netlists")

for problem in problems:
    print(f"problem: {problem}")
sys.exit(1 if problems else 0)
EOF
status=$?
grep '^problem' "$build/trace.log" | head -6 | sed 's/^/  /'
[ $status -eq 0 ] || fail "tracing stopped with $(grep -c '^problem' "$build/trace.log") problems, first: $(grep -v '^chain' "$build/trace.log" | head -1 | sed 's/^problem: //')"
chains=$(grep -c '^chain' "$build/trace.log")
longest=$(cat "$build/max_length")

# netlists with the delayed scan flops
# The copies are numbered, since make passes both levels' sign-off netlists, which share the name
# final.v.
delayed_netlists=()
pattern=$(paste -sd'|' "$build/delayed_cells")
for netlist in "${netlists[@]}"; do
  copy=$build/netlist_${#delayed_netlists[@]}.v
  sed -E "s/(^|[^A-Za-z0-9_])($pattern)([^A-Za-z0-9_]|$)/\1\2_shift\3/g" "$netlist" >"$copy"
  delayed_netlists+=("$copy")
done

# compile
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.MAX_LENGTH="$longest" \
  tests/cases/scan_shift_tb.sv "$build/scan_dut.v" "${delayed_netlists[@]}" "${models[@]}" "$build/flavours.v" \
  $(grep -q fakeram "${netlists[@]}" && echo tb/models/fakeram_256x128.v) >"$build/compile.log" 2>&1 \
  || fail "iverilog stopped, first error: $(grep -m1 -i 'error' "$build/compile.log")"

# shift
timeout "$seconds" vvp -n "$build/scan_shift.vvp" +chains="$build/chains.hex" >"$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $build/sim.log"

grep '^scan:' "$build/sim.log" | grep -v ' wrong 0$' | head -6 | sed 's/^/  /'
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build/sim.log" | tail -1)
case "$verdict" in
  "SCAN PASS "*) echo "scan_shift $label PASS: $chains chains, longest $longest flops" ;;
  "SCAN FAIL "*) fail "${verdict#SCAN FAIL }" ;;
  *) fail "no verdict in $build/sim.log" ;;
esac

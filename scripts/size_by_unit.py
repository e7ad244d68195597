#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# placed databases, latest stage first
STAGES = {
    "dir_slice": [
        ("9_detail_place.odb", "detail placement"),
        ("8_resize.odb", "repair after global placement"),
        ("7_global_place.odb", "global placement"),
    ],
    "sifaka_dir": [
        ("6_place.odb", "detail placement"),
        ("5_global_place.odb", "global placement"),
    ],
}

# Units are the instances below the root, and cells right in the root are the root module's own.
# At the top, cells outside dir_spine belong to sifaka_dir itself, and the slices are hardened blocks.
LEVELS = {
    "dir_slice": {"root": None, "own": "dir_slice", "outer": None, "blocks": set()},
    "sifaka_dir": {"root": "u_spine", "own": "dir_spine", "outer": "sifaka_dir", "blocks": {"dir_slice"}},
}

ANONYMOUS = re.compile(r"_\d+_(_\d+)?")
PORT_BUFFER = re.compile(r"(input|output)\d+")
CLOCK_PINS = {"CLK", "clk"}
FLOP = re.compile(r"(DFF|SDF)")

FLOW_ROWS = ["port buffers", "repeaters and repair buffers", "tie cells"]
OTHER = "other"
TAPS = "taps and fill"


def fail(message):
    print(f"size_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file():
        fail(f"missing {what}: {path}")
    return Path(path)


# library cells

def read_lefs():
    home = os.environ.get("FLOW_HOME")
    vts = os.environ.get("FLOW_VT")
    if not home or not vts:
        fail("FLOW_HOME and FLOW_VT must be set (make exports FLOW_VT)")
    lef_dir = Path(home) / "platforms/asap7/lef"
    files = [lef_dir / f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef" for vt in vts.split()]
    files.append(lef_dir / "fakeram_256x128.lef")
    masters = {}
    for file in files:
        name = pin = None
        for line in need(file, "LEF").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        fail("no cells in the LEF files")
    return masters


def kind_of_class(text):
    text = text.upper().replace(" ", "_")
    if text.startswith("BLOCK"):
        return "block"
    if "WELLTAP" in text or text.startswith("ENDCAP") or "SPACER" in text or text.startswith("FILL"):
        return "tap"
    if "TIEHIGH" in text or "TIELOW" in text:
        return "tie"
    return "std"


# structural Verilog as Yosys writes it

TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<word>[A-Za-z_$][A-Za-z0-9_$]*) |
    (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "parameter", "localparam"}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "word", value[1:]
        yield kind, value


def bits_of(expression):
    # the references of an expression, or None if it holds a constant
    if not expression:
        return []
    if expression[0] == ("other", "{"):
        bits, item, depth = [], [], 0
        for token in expression[1:-1]:
            if token == ("other", ",") and depth == 0:
                bits.append(item)
                item = []
                continue
            depth += token == ("other", "[")
            depth -= token == ("other", "]")
            item.append(token)
        bits.append(item)
        result = []
        for item in bits:
            inner = bits_of(item)
            if inner is None:
                return None
            result.extend(inner)
        return result
    if expression[0][0] != "word":
        return None
    return ["".join(value for _, value in expression)]


def read_verilog(path):
    try:
        return parse_verilog(list(tokens_of(need(path, "netlist").read_text(errors="replace"))))
    except (ValueError, IndexError):
        fail(f"{path}: not a netlist that can be read")


def parse_verilog(tokens):
    modules = {}
    index = 0

    def until(stop):
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ("other", stop):
            index += 1
        index += 1
        return tokens[start:index - 1]

    def balanced():
        # tokens inside the parentheses that start here
        nonlocal index
        depth, start = 0, index
        while index < len(tokens):
            if tokens[index] == ("other", "("):
                depth += 1
            elif tokens[index] == ("other", ")"):
                depth -= 1
                if depth == 0:
                    index += 1
                    return tokens[start + 1:index - 1]
            index += 1
        raise ValueError("unbalanced parentheses")

    while index < len(tokens):
        if tokens[index] != ("word", "module"):
            index += 1
            continue
        name = tokens[index + 1][1]
        index += 2
        until(";")
        module = modules[name] = {"cells": [], "assigns": []}
        while index < len(tokens) and tokens[index] != ("word", "endmodule"):
            kind, value = tokens[index]
            if kind == "word" and value in DECLARATIONS:
                until(";")
            elif kind == "word" and value == "assign":
                index += 1
                statement = until(";")
                equal = statement.index(("other", "="))
                module["assigns"].append((statement[:equal], statement[equal + 1:]))
            elif kind == "word":
                cell_type = value
                index += 1
                if tokens[index] == ("other", "#"):
                    index += 1
                    balanced()
                cell_name = tokens[index][1]
                index += 1
                body = balanced()
                until(";")
                pins = {}
                position = 0
                while position < len(body):
                    if body[position] == ("other", "."):
                        pin = body[position + 1][1]
                        depth, start = 0, position + 2
                        position = start
                        while True:
                            if body[position] == ("other", "("):
                                depth += 1
                            elif body[position] == ("other", ")"):
                                depth -= 1
                                if depth == 0:
                                    break
                            position += 1
                        pins[pin] = body[start + 1:position]
                    position += 1
                module["cells"].append((cell_type, cell_name, pins))
            else:
                index += 1
        index += 1
    return modules


# instance names and units

def split_path(name):
    return name.replace("\\", "").split(".")


def strip_index(part):
    return re.sub(r"\[\d+\]$", "", part)


def unit_of(parts, level):
    config = LEVELS[level]
    if config["root"]:
        if parts[0] != config["root"]:
            return config["outer"] if len(parts) == 1 else None
        parts = parts[1:]
    if len(parts) == 1:
        return config["own"]
    return strip_index(parts[0])


# one netlist as cells with their signal pins

class Cells:
    def __init__(self):
        self.names, self.masters, self.kinds, self.areas = [], [], [], []
        self.inputs, self.outputs = [], []

    def add(self, name, master, kind, area):
        self.names.append(name.replace("\\", ""))
        self.masters.append(master)
        self.kinds.append(kind)
        self.areas.append(area)
        self.inputs.append([])
        self.outputs.append([])
        return len(self.names) - 1


def flat_cells(path, level, masters):
    modules = read_verilog(path)
    if level not in modules:
        fail(f"{path}: no module {level}")
    module = modules[level]
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module["assigns"]:
        left, right = bits_of(left), bits_of(right)
        if left and right and len(left) == len(right):
            for a, b in zip(left, right):
                parent[find(a)] = find(b)
    cells = Cells()
    for cell_type, cell_name, pins in module["cells"]:
        if cell_type in LEVELS[level]["blocks"]:
            cells.add(cell_name, cell_type, "block", 0.0)
            continue
        if cell_type not in masters:
            fail(f"{path}: cell {cell_name} of unknown type {cell_type}")
        master = masters[cell_type]
        index = cells.add(cell_name, cell_type, kind_of_class(master["class"]), master["area"])
        for pin, expression in pins.items():
            bits = bits_of(expression)
            if not bits or len(bits) != 1:
                continue
            net = find(bits[0])
            if master["pins"].get(pin) == "OUTPUT":
                cells.outputs[index].append(net)
            else:
                cells.inputs[index].append((pin, net))
    return cells


def placed_cells(odb, work):
    dump = work / (odb.stem + ".cells")
    environment = dict(os.environ, SIZE_ODB=str(odb), SIZE_OUT=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/size_by_unit.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not dump.is_file():
        fail(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    cells = Cells()
    index = None
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "I" and len(fields) == 5:
            index = cells.add(fields[1], fields[2], kind_of_class(fields[3]), float(fields[4]))
        elif fields[0] == "P" and len(fields) == 4 and index is not None:
            if fields[2] == "OUTPUT":
                cells.outputs[index].append(fields[3])
            else:
                cells.inputs[index].append((fields[1], fields[3]))
    return cells


def hierarchical_rows(path, level, masters):
    # every leaf cell under its instance path, so units are exact
    modules = read_verilog(path)
    if level not in modules:
        fail(f"{path}: no module {level}")
    rows = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.Counter()
    parts_of = collections.defaultdict(lambda: [0, 0.0])
    instances = collections.defaultdict(set)
    stack = [(level, [])]
    while stack:
        module, path_parts = stack.pop()
        for cell_type, cell_name, _ in modules[module]["cells"]:
            parts = path_parts + split_path(cell_name)
            if cell_type in modules:
                stack.append((cell_type, parts))
                continue
            if cell_type in LEVELS[level]["blocks"]:
                continue
            if cell_type not in masters:
                fail(f"{path}: cell {cell_name} of unknown type {cell_type}")
            kind = kind_of_class(masters[cell_type]["class"])
            if kind == "block":
                continue
            unit = unit_of(parts, level) or OTHER
            rows[unit][0] += 1
            rows[unit][1] += masters[cell_type]["area"]
            if FLOP.match(cell_type):
                flops[unit] += 1
            part = ".".join(strip_index(p) for p in path_parts)
            parts_of[part][0] += 1
            parts_of[part][1] += masters[cell_type]["area"]
            instances[part].add(".".join(path_parts))
    parts = {part: (len(instances[part]), count, area) for part, (count, area) in parts_of.items()}
    return rows, flops, parts


def attribute(cells, level, synthesized=None):
    # Named cells (registers, clock gates, macros) go by their path. Anonymous cells take the unit of
    # the nearest registers that drive them, or failing that of the nearest cells that they drive, so
    # the combinational outputs of a unit stay with it. Cells that the flow added (names missing from
    # the synthesized netlist) are passed through and counted in rows of their own. The read path
    # belongs to its reader, so macro outputs start no sweep.
    fixed, candidates, row = {}, set(), {}
    for index, name in enumerate(cells.names):
        kind = cells.kinds[index]
        if kind == "tap":
            row[index] = TAPS
            continue
        if synthesized is not None and name not in synthesized and kind != "block":
            row[index] = ("tie cells" if kind == "tie" else
                          "port buffers" if PORT_BUFFER.fullmatch(name) else "repeaters and repair buffers")
            candidates.add(index)
            continue
        if ANONYMOUS.fullmatch(name):
            candidates.add(index)
            continue
        unit = unit_of(split_path(name), level)
        if kind == "block":
            if unit and cells.masters[index] not in LEVELS[level]["blocks"]:
                fixed[index] = unit
            continue
        if unit is None:
            row[index] = OTHER
            continue
        fixed[index] = unit
        row[index] = unit

    driver, loads = {}, collections.defaultdict(list)
    for index in range(len(cells.names)):
        for net in cells.outputs[index]:
            driver[net] = index
        for pin, net in cells.inputs[index]:
            loads[net].append(index)

    def backward(index):
        for pin, net in cells.inputs[index]:
            if pin not in CLOCK_PINS and net in driver:
                yield driver[net]

    def forward(index):
        for net in cells.outputs[index]:
            yield from loads[net]

    label = {}

    def sweep(sources, neighbours):
        current = list(sources.items())
        while current:
            votes = collections.defaultdict(collections.Counter)
            for index, unit in current:
                for other in neighbours(index):
                    if other in candidates and other not in label:
                        votes[other][unit] += 1
            current = []
            for other, counter in votes.items():
                unit = min(counter, key=lambda name: (-counter[name], name))
                label[other] = unit
                current.append((other, unit))

    sweep({index: unit for index, unit in fixed.items() if cells.kinds[index] != "block"}, forward)
    sweep({**fixed, **label}, backward)

    rows = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.Counter()
    for index in range(len(cells.names)):
        if cells.kinds[index] == "block":
            continue
        name = row.get(index) or label.get(index) or OTHER
        rows[name][0] += 1
        rows[name][1] += cells.areas[index]
        if name not in FLOW_ROWS and FLOP.match(cells.masters[index]):
            flops[name] += 1
    return rows, flops


# hierarchical synthesis with the flow's own script and settings

def synthesize(level, rtl_root, work):
    design = json.loads(need(ROOT / f"designs/{level}.json", "design file").read_text())
    rtl = [str(need(Path(rtl_root) / f, "RTL file").resolve()) for f in design["files"] if "model" not in f]
    for variable in ("FLOW_VT", "FLOW_DONT_USE", "FLOW_CORES", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set (run through make size)")
    inputs = rtl + [f"flow/{level}/config.mk", "flow/synth.sh", f"constraints/{level}.func.sdc"]
    command = (["flow/stage.sh", "size_synth", str(work), str(work / "1_synth.v")] + inputs + ["--"] +
               ["env", "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0", "flow/synth.sh", level, str(work)] + rtl)
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        fail(f"hierarchical synthesis of {level} failed, log in {work}/logs/size_synth.log")
    return work / "1_synth.v"


def placed_database(level, build, placed):
    if placed:
        path = need(placed, "placed database")
        stage = dict(STAGES[level]).get(path.name, path.stem)
        return path, stage
    for file, stage in STAGES[level]:
        if (build / file).is_file():
            return build / file, stage
    fail(f"no placed database in {build} (looked for {', '.join(f for f, _ in STAGES[level])})")


def measure(level, build, rtl_root, database, work, masters):
    build = Path(build)
    if not build.is_dir():
        fail(f"missing build folder: {build}")
    netlist = need(build / "1_synth.v", "synthesized netlist")
    odb, stage = placed_database(level, build, database)
    work.mkdir(parents=True, exist_ok=True)

    alone, alone_flops, parts = hierarchical_rows(synthesize(level, rtl_root, work / "hierarchy"), level, masters)
    flat = flat_cells(netlist, level, masters)
    synthesized, synthesized_flops = attribute(flat, level)
    placed = placed_cells(odb, work)
    placed_rows, _ = attribute(placed, level, set(flat.names))

    # the flow renames and removes no register, so a missing one means another design or netlist
    registers = {name for name, kind, master in zip(flat.names, flat.kinds, flat.masters)
                 if kind == "std" and FLOP.match(master)}
    missing = sorted(registers - set(placed.names))
    if missing:
        fail(f"{odb} lacks {len(missing)} of the {len(registers)} registers of {netlist}, first {missing[0]}")

    units = [row for row in alone if row != OTHER]
    for rows, path in ((synthesized, netlist), (placed_rows, odb)):
        if not any(rows[row][0] for row in rows if row in units):
            fail(f"no cell of {path} could be attributed to a unit")

    # Flops keep their names through flattening, so a unit's count differs between the two netlists
    # only by the flops that flat synthesis merges or drops, unless the RTL is not the build's.
    print(f"{level}: {netlist}, {odb.name} ({stage}); flops by unit, alone and synthesized:")
    for unit in sorted(set(alone_flops) | set(synthesized_flops)):
        print(f"  {unit} {alone_flops[unit]} {synthesized_flops[unit]}")
    return {"alone": alone, "synthesized": synthesized, "placed": placed_rows, "stage": stage, "parts": parts}


# tables

def number(value, decimals=0):
    return f"{value:,.{decimals}f}"


def table(level, run, figures):
    alone, synthesized, placed = figures["alone"], figures["synthesized"], figures["placed"]
    config = LEVELS[level]
    own = [name for name in (config["own"], config["outer"]) if name]
    units = sorted((name for name in alone if name not in own + [OTHER]),
                   key=lambda name: -alone[name][1])
    order = units + [name for name in own if name in alone or name in placed]
    order += [name for name in FLOW_ROWS + [OTHER] if name in placed or name in synthesized or name in alone]

    def label(name):
        if name in own:
            return f"own logic of ``{name}``"
        if name in FLOW_ROWS or name == OTHER:
            return name
        return f"``{name}``"

    def cells(rows, name):
        if name not in rows:
            return ["", ""]
        return [number(rows[name][0]), number(rows[name][1], 1)]

    def total(rows):
        count = sum(rows[name][0] for name in rows if name != TAPS)
        area = sum(rows[name][1] for name in rows if name != TAPS)
        return [number(count), number(area, 1)]

    lines = [f".. list-table:: ``{level}`` by unit (run {run}, synthesis and {figures['stage']})",
             "   :header-rows: 1", ""]
    header = ["Unit", "Cells alone", "Area alone (um2)", "Cells synthesized", "Area synthesized (um2)",
              "Cells placed", "Area placed (um2)"]
    body = [[label(name)] + cells(alone, name) + cells(synthesized, name) + cells(placed, name) for name in order]
    body.append(["total without taps"] + total(alone) + total(synthesized) + total(placed))
    body.append([TAPS, "", "", "", ""] + cells(placed, TAPS))
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines) + "\n"


def parts_table(level, run, parts, share=0.02):
    # module instances alone, each without its sub-instances, the smallest summed at the end
    config = LEVELS[level]
    total = sum(area for _, _, area in parts.values())
    large = sorted((part for part in parts if parts[part][2] >= share * total), key=lambda part: -parts[part][2])

    def label(part):
        names = part.split(".") if part else []
        if config["root"] and names[:1] == [config["root"]]:
            names = names[1:]
            if not names:
                return f"own logic of ``{config['own']}``"
        if not names:
            return f"own logic of ``{level}``"
        return f"``{'.'.join(names)}``, own cells"

    lines = [f".. list-table:: Largest parts of ``{level}`` synthesized alone (run {run})", "   :header-rows: 1", ""]
    rows = [["Part", "Instances", "Cells", "Area (um2)"]]
    for part in large:
        count_instances, count, area = parts[part]
        rows.append([label(part), str(count_instances), number(count), number(area, 1)])
    rest = [part for part in parts if part not in large]
    rows.append([f"{len(rest)} smaller parts", str(sum(parts[part][0] for part in rest)),
                 number(sum(parts[part][1] for part in rest)), number(sum(parts[part][2] for part in rest), 1)])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Standard cells of the slice and of the spine by RTL unit, "
                                     "synthesized and placed, as reStructuredText tables.")
    parser.add_argument("--slice", required=True, help="slice build folder")
    parser.add_argument("--top", required=True, help="top build folder")
    parser.add_argument("--slice-rtl", default=str(ROOT), help="checkout whose rtl/ the slice was synthesized from")
    parser.add_argument("--top-rtl", default=str(ROOT), help="checkout whose rtl/ the top was synthesized from")
    parser.add_argument("--slice-placed", help="slice database instead of its latest placed stage")
    parser.add_argument("--top-placed", help="top database instead of its latest placed stage")
    parser.add_argument("--slice-run", help="run name of the slice build (default: the folder's name)")
    parser.add_argument("--top-run", help="run name of the top build (default: the folder's name)")
    parser.add_argument("--work", default=str(ROOT / "build/size"), help="folder for the hierarchical runs")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    masters = read_lefs()
    work = Path(arguments.work).resolve()
    text = [".. generated by scripts/size_by_unit.py (make size), not to be edited", ""]
    for level, build, rtl, placed, run in (
            ("dir_slice", arguments.slice, arguments.slice_rtl, arguments.slice_placed, arguments.slice_run),
            ("sifaka_dir", arguments.top, arguments.top_rtl, arguments.top_placed, arguments.top_run)):
        figures = measure(level, build, rtl, placed, work / level, masters)
        run = run or Path(build).resolve().name
        text.append(table(level, run, figures))
        text.append(parts_table(level, run, figures["parts"]))
        for column in ("synthesized", "placed"):
            count = figures[column].get(OTHER, [0])[0]
            print(f"{level}: {count} {column} cells not attributed")
    Path(arguments.output).write_text("\n".join(text))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold buffers of the slice's tree stage by endpoint class, from hold_trace.tcl and clocks.tcl output."""
import collections
import json
import math
import re
import statistics
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "."
HOLD = re.compile(r"^hold\d+$")
MARGIN = 15.0


def read_checks(name):
    records = {}
    with open(f"{folder}/{name}") as handle:
        checks = json.load(handle)["checks"]
    for check in checks:
        path = check["source_path"]
        buffers = 0
        buffer_delay = 0.0
        for before, point in zip(path, path[1:]):
            if HOLD.match(point.get("instance", "")) and point["pin"].endswith("/Y"):
                buffers += 1
                buffer_delay += point["arrival"] - before["arrival"]
        target = check.get("target_clock_path") or []
        length = sum(abs(a.get("x", 0) - b.get("x", 0)) + abs(a.get("y", 0) - b.get("y", 0)) for a, b in zip(path, path[1:])) * 1e6
        records[check["endpoint"]] = {
            "start": check["startpoint"],
            "start_cell": path[0].get("cell", ""),
            "end_cell": path[-1].get("cell", ""),
            "slack": check["slack"] * 1e12,
            "crpr": check.get("crpr", 0.0) * 1e12,
            "hold_time": check.get("margin", 0.0) * 1e12,
            "capture": target[-1]["arrival"] * 1e12 if target else None,
            "capture_leaf": target[-2]["instance"] if len(target) > 1 else "",
            "path_buffers": buffers,
            "length": length,
            "buffer_delay": buffer_delay * 1e12,
            "start_xy": (path[0].get("x", 0) * 1e6, path[0].get("y", 0) * 1e6),
            "end_xy": (path[-1].get("x", 0) * 1e6, path[-1].get("y", 0) * 1e6),
        }
    del checks
    return records


with_paths = {corner: read_checks(f"with_{corner}.json") for corner in ("FF", "SS")}
without_paths = {corner: read_checks(f"without_{corner}.json") for corner in ("FF", "SS")}
for corner in ("FF", "SS"):
    for endpoint, record in read_checks(f"without_all_{corner}.json").items():
        without_paths[corner].setdefault(endpoint, record)

# clock pins: latency early and late per corner, leaf driver, place
clock = {}
for line in open(f"{folder}/clock_pins.tsv"):
    pin, corner, early, late, leaf, x, y, branch = line.rstrip("\n").split("\t")
    clock[(pin, corner)] = (float(early) * 1e12, float(late) * 1e12, leaf, float(x), float(y), branch.split(","))

# buffers and their traced endpoints
buffers = []
for line in open(f"{folder}/buffers.tsv"):
    name, master, x, y, input_net, output_net, logic, nets, found = line.rstrip("\n").split("\t")
    buffers.append({"name": name, "x": float(x), "y": float(y), "in": input_net, "out": output_net,
                    "traced": [pin for pin in found.split(",") if pin]})


def worst_without(endpoint):
    slacks = [without_paths[c][endpoint]["slack"] for c in ("FF", "SS") if endpoint in without_paths[c]]
    return min(slacks) if slacks else None


violating = {e for c in ("FF", "SS") for e, r in without_paths[c].items() if r["slack"] < MARGIN}
for buffer in buffers:
    served = [pin for pin in buffer["traced"] if pin in violating]
    buffer["fallback"] = not served
    buffer["served"] = served or buffer["traced"]


def whole_buffers(endpoint, margin, shift=0.0):
    """BUFx2 count that an endpoint needs at a margin, at the step its own repaired path shows."""
    w = worst_without(endpoint)
    if w is None:
        return 0
    corner = "FF" if without_paths["FF"].get(endpoint, {}).get("slack", 1e9) <= without_paths["SS"].get(endpoint, {}).get("slack", 1e9) else "SS"
    record = with_paths[corner].get(endpoint, {})
    step = record.get("buffer_delay", 0) / record["path_buffers"] if record.get("path_buffers") else (13.0 if corner == "FF" else 24.0)
    return math.ceil(max(0.0, margin - w - shift) / step)


def classify(endpoint):
    record = None
    for source in (without_paths, with_paths):
        candidates = [source[c][endpoint] for c in ("FF", "SS") if endpoint in source[c]]
        if candidates:
            record = min(candidates, key=lambda r: r["slack"])
            break
    if "/" not in endpoint:
        return "output port", record
    pin = endpoint.rsplit("/", 1)[1]
    instance = endpoint.rsplit("/", 1)[0]
    end_cell = record["end_cell"] if record else ""
    if end_cell.startswith("fakeram") or "u_sram.u_ram" in instance:
        return "SRAM input", record
    if pin == "SI":
        return "scan path (SI)", record
    if record is None:
        return "other", record
    if pin == "SE" or record["start"] in ("scan_en", "test_mode"):
        return "scan enable", record
    if end_cell.startswith("ICG"):
        return "clock gate enable", record
    start_cell = record["start_cell"]
    if start_cell == "dir_slice" or "/" not in record["start"]:
        return "input port to register", record
    if start_cell.startswith("fakeram"):
        return "SRAM read to register", record
    return "register to register", record


endpoints = {}
for buffer in buffers:
    for endpoint in buffer["served"]:
        endpoints.setdefault(endpoint, {"buffers": []})["buffers"].append(buffer["name"])
for endpoint, data in endpoints.items():
    data["class"], data["record"] = classify(endpoint)

buffer_class = {}
mixed = 0
for buffer in buffers:
    classes = collections.Counter(endpoints[e]["class"] for e in buffer["served"])
    if len(classes) > 1:
        mixed += 1
    buffer["class"] = classes.most_common(1)[0][0] if classes else "unknown"
    buffer_class[buffer["name"]] = buffer["class"]

ORDER = ["SRAM input", "input port to register", "scan path (SI)", "scan enable", "register to register",
         "SRAM read to register", "clock gate enable", "output port", "other"]


def fmt(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def median(values):
    return statistics.median(values) if values else None


print(f"hold buffers {len(buffers)}, served endpoints {len(endpoints)}, buffers with mixed classes {mixed}, "
      f"buffers whose traced endpoints all met {MARGIN:.0f} ps before repair {sum(b['fallback'] for b in buffers)}")
print(f"endpoints below {MARGIN:.0f} ps before repair (either corner) {len(violating)}, "
      f"below 0 ps {len({e for c in ('FF', 'SS') for e, r in without_paths[c].items() if r['slack'] < 0})}")
print()

# table 1: classes
print("| class | buffers | endpoints | buffers per endpoint | worst FF hold with buffers (ps) | FF below 0 / below 15 after repair "
      "| worst before repair FF / SS (ps) | median before repair, worst corner (ps) | mean buffer delay per endpoint FF (ps) |")
print("|---|---|---|---|---|---|---|---|---|")
summary = {}
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name]
    count = sum(1 for b in buffers if b["class"] == name)
    if not members and not count:
        continue
    ff_with = [with_paths["FF"][e]["slack"] for e in members if e in with_paths["FF"]]
    ff_before = [without_paths["FF"][e]["slack"] for e in members if e in without_paths["FF"]]
    ss_before = [without_paths["SS"][e]["slack"] for e in members if e in without_paths["SS"]]
    worst = [worst_without(e) for e in members if worst_without(e) is not None]
    delay = [with_paths["FF"][e]["buffer_delay"] for e in members if e in with_paths["FF"]]
    below0 = sum(1 for s in ff_with if s < 0)
    below15 = sum(1 for s in ff_with if s < MARGIN)
    summary[name] = (count, len(members))
    print(f"| {name} | {count} | {len(members)} | {count / max(1, len(members)):.2f} | {fmt(min(ff_with) if ff_with else None)} "
          f"| {below0} / {below15} | {fmt(min(ff_before) if ff_before else None)} / {fmt(min(ss_before) if ss_before else None)} "
          f"| {fmt(median(worst))} | {fmt(statistics.mean(delay) if delay else None)} |")
print()

# limiting corner per class
print("| class | endpoints limited at FF | at SS |")
print("|---|---|---|")
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name]
    if not members:
        continue
    ff = ss = 0
    for e in members:
        a = without_paths["FF"].get(e, {}).get("slack", 1e9)
        b = without_paths["SS"].get(e, {}).get("slack", 1e9)
        if a <= b:
            ff += 1
        else:
            ss += 1
    print(f"| {name} | {ff} | {ss} |")
print()

# SRAM pins by kind and macro
print("SRAM input endpoints by pin and macro (buffers, endpoints):")
kinds = collections.defaultdict(lambda: [0, 0])
macros = collections.defaultdict(lambda: [0, 0])
for e, d in endpoints.items():
    if d["class"] != "SRAM input":
        continue
    instance, pin = e.rsplit("/", 1)
    kind = re.sub(r"\[\d+\]", "", pin)
    share = len(d["buffers"])
    kinds[kind][1] += 1
    macros[instance][1] += 1
for b in buffers:
    if b["class"] != "SRAM input":
        continue
    e = b["served"][0]
    instance, pin = e.rsplit("/", 1)
    kinds[re.sub(r"\[\d+\]", "", pin)][0] += 1
    macros[instance][0] += 1
for kind, (count, members) in sorted(kinds.items()):
    print(f"  {kind}: {count} buffers, {members} pins")
for instance, (count, members) in sorted(macros.items()):
    offsets = []
    for corner in ("FF", "SS"):
        key = (instance + "/clk", corner)
        if key in clock:
            offsets.append(f"{corner} {(clock[key][0] + clock[key][1]) / 2:.1f}")
    worst = [worst_without(e) for e, d in endpoints.items() if d["class"] == "SRAM input" and e.startswith(instance + "/")]
    worst = [w for w in worst if w is not None]
    print(f"  {instance}: {count} buffers, {members} pins, clk mid latency {', '.join(offsets)} ps, "
          f"worst before repair {fmt(min(worst) if worst else None)}, median {fmt(median(worst))}")
print()

# register means for offsets
means = {}
for corner in ("FF", "SS"):
    values = [(v[0] + v[1]) / 2 for (p, c), v in clock.items() if c == corner and "u_sram.u_ram" not in p]
    means[corner] = statistics.mean(values)
print(f"register mean clock latency FF {means['FF']:.1f} ps, SS {means['SS']:.1f} ps")
print()


# skew samples at FF: launch early, capture late, less CRPR
def skew(endpoint, corner="FF"):
    record = with_paths[corner].get(endpoint)
    if not record or "/" not in record["start"]:
        return None
    launch_pin = record["start"].rsplit("/", 1)[0] + "/CLK"
    if (launch_pin, corner) not in clock:
        launch_pin = record["start"].rsplit("/", 1)[0] + "/clk"
    capture_pin = endpoint.rsplit("/", 1)[0] + ("/clk" if "u_sram.u_ram" in endpoint else "/CLK")
    if (launch_pin, corner) not in clock or (capture_pin, corner) not in clock:
        return None
    launch = clock[(launch_pin, corner)]
    capture = clock[(capture_pin, corner)]
    nominal = (capture[0] + capture[1]) / 2 - (launch[0] + launch[1]) / 2
    # OpenSTA gives the hold check's CRPR as a negative number, a credit to the required time
    seen = capture[1] - launch[0] + record["crpr"]
    distance = abs(launch[3] - capture[3]) + abs(launch[4] - capture[4])
    common = 0
    for a, b in zip(reversed(launch[5]), reversed(capture[5])):
        if a != b:
            break
        common += 1
    return nominal, seen, record["crpr"], launch[2], capture[2], distance, common, domain(launch[5]), domain(capture[5])


def domain(branch):
    for cell in branch:
        if cell.endswith("u_icg") or "icg" in cell.lower():
            return cell
    return "free"


print("| class | sampled endpoints | median nominal skew FF (ps) | median skew seen by hold FF, after CRPR (ps) | median CRPR FF (ps) "
      "| launch and capture on the same leaf | median launch to capture distance (um) | trees split at the clk port |")
print("|---|---|---|---|---|---|---|---|")
for name in ORDER:
    members = sorted(e for e, d in endpoints.items() if d["class"] == name)
    values = [v for v in (skew(e) for e in members) if v]
    if not values:
        continue
    same = sum(1 for v in values if v[3] == v[4])
    print(f"| {name} | {len(values)} | {median([v[0] for v in values]):.1f} | {median([v[1] for v in values]):.1f} "
          f"| {median([v[2] for v in values]):.1f} | {same} of {len(values)} | {median([v[5] for v in values]):.1f} "
          f"| {sum(1 for v in values if v[6] == 0)} |")
print()

# scan and register paths by how the two clock pins share the tree
print("| class | pair kind | endpoints | buffers (shared ones split) | median slack before repair, worst corner (ps) | median skew seen FF (ps) | median CRPR FF (ps) | estimate at 15 / 5 / 0 ps |")
print("|---|---|---|---|---|---|---|---|")
share_of = collections.Counter()
for buffer in buffers:
    for endpoint in buffer["served"]:
        share_of[endpoint] += 1.0 / len(buffer["served"])
for name in ("scan path (SI)", "register to register", "SRAM input"):
    groups = collections.defaultdict(list)
    for e, d in endpoints.items():
        if d["class"] != name:
            continue
        record = with_paths["FF"].get(e)
        if record and "/" not in record["start"]:
            groups["from a scan_in port" if name.startswith("scan") else "from a port"].append((e, None))
            continue
        v = skew(e)
        if not v:
            groups["unknown"].append((e, None))
            continue
        if v[3] == v[4]:
            kind = "same leaf"
        elif v[6] == 0:
            kind = "trees split at the clk port (no CRPR)"
        elif v[7] == v[8]:
            kind = "same gate or both free, other leaf"
        else:
            kind = "different gates, shared trunk"
        groups[kind].append((e, v))
    for kind, items in sorted(groups.items()):
        worst = [worst_without(e) for e, v in items if worst_without(e) is not None]
        seen = [v[1] for e, v in items if v]
        crpr = [v[2] for e, v in items if v]
        print(f"| {name} | {kind} | {len(items)} | {sum(share_of[e] for e, v in items):.0f} | {fmt(median(worst))} "
              f"| {fmt(median(seen))} | {fmt(median(crpr))} "
              f"| {' / '.join(str(sum(whole_buffers(e, m) for e, v in items)) for m in (15, 5, 0))} |")
print()

print("sample endpoints at FF (first three of each class, by worst slack before repair):")
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name and worst_without(e) is not None]
    members.sort(key=worst_without)
    for e in members[:3]:
        w = with_paths["FF"].get(e, {})
        s = skew(e)
        text = (f"  {name}: {e} from {w.get('start', '?')}: before {fmt(without_paths['FF'].get(e, {}).get('slack'))} FF / "
                f"{fmt(without_paths['SS'].get(e, {}).get('slack'))} SS, with {fmt(w.get('slack'))} FF / "
                f"{fmt(with_paths['SS'].get(e, {}).get('slack'))} SS, {len(endpoints[e]['buffers'])} buffers, "
                f"{w.get('path_buffers', 0)} on the path adding {fmt(w.get('buffer_delay'))} ps")
        if s:
            text += f", skew nominal {s[0]:.1f} seen {s[1]:.1f} crpr {s[2]:.1f} ps, leaves {s[3]} -> {s[4]}, {s[5]:.1f} um"
        print(text)
print()

# input ports: capture latency against the reference
print("input port endpoints: capture late latency at FF minus the port's input arrival (median) and data delay:")
members = [e for e, d in endpoints.items() if d["class"] == "input port to register" and e in with_paths["FF"]]
if members:
    capture = [with_paths["FF"][e]["capture"] for e in members if with_paths["FF"][e]["capture"] is not None]
    print(f"  {len(members)} endpoints, capture late latency FF median {median(capture):.1f} ps (min {min(capture):.1f}, max {max(capture):.1f})")
    starts = collections.Counter(re.sub(r"\[\d+\]", "", with_paths["FF"][e]["start"]) for e in members)
    print("  by port: " + ", ".join(f"{k} {v}" for k, v in starts.most_common()))
print()

# margin: what a 0 ps margin would have needed
share = collections.Counter()
for buffer in buffers:
    for endpoint in buffer["served"]:
        share[endpoint] += 1.0 / len(buffer["served"])
print("| class | endpoints 0 to 15 ps before repair | their buffers | estimated buffers at 0 ps margin | saved |")
print("|---|---|---|---|---|")
total_saved = 0.0
total_band = 0
total_band_buffers = 0.0
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name]
    if not members:
        continue
    band = [e for e in members if worst_without(e) is not None and 0 <= worst_without(e) < MARGIN]
    band_buffers = sum(share[e] for e in band)
    estimate = 0.0
    for e in members:
        w = worst_without(e)
        if w is None:
            estimate += share[e]
            continue
        need15 = max(0.0, MARGIN - w)
        need0 = max(0.0, -w)
        if need15 <= 0:
            estimate += 0.0
        else:
            estimate += share[e] * need0 / need15
    count = sum(share[e] for e in members)
    total_saved += count - estimate
    total_band += len(band)
    total_band_buffers += band_buffers
    print(f"| {name} | {len(band)} | {band_buffers:.0f} | {estimate:.0f} | {count - estimate:.0f} |")
print(f"| all | {total_band} | {total_band_buffers:.0f} | {len(buffers) - total_saved:.0f} | {total_saved:.0f} |")
print()

# the same, counting whole buffers: each endpoint needs ceil(need / step) at its own step
print("| class | buffers (shared split) | estimated at 15 ps, whole buffers | at 0 ps, whole buffers | ratio 0/15 |")
print("|---|---|---|---|---|")
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name]
    if not members:
        continue
    whole15 = whole0 = 0
    for e in members:
        w = worst_without(e)
        if w is None:
            continue
        corner = "FF" if without_paths["FF"].get(e, {}).get("slack", 1e9) <= without_paths["SS"].get(e, {}).get("slack", 1e9) else "SS"
        record = with_paths[corner].get(e, {})
        step = record.get("buffer_delay", 0) / record["path_buffers"] if record.get("path_buffers") else (13.0 if corner == "FF" else 24.0)
        whole15 += math.ceil(max(0.0, MARGIN - w) / step)
        whole0 += math.ceil(max(0.0, -w) / step)
    count = sum(share[e] for e in members)
    print(f"| {name} | {count:.0f} | {whole15} | {whole0} | {whole0 / max(1, whole15):.2f} |")
print()

# whole-buffer estimate for several margins
print("| margin (ps) | " + " | ".join(n for n in ORDER if any(d["class"] == n for d in endpoints.values())) + " | all |")
print("|---|" + "---|" * (1 + sum(1 for n in ORDER if any(d["class"] == n for d in endpoints.values()))))
reference = None
for margin in (15, 10, 5, 0):
    row = []
    total = 0
    for name in ORDER:
        members = [e for e, d in endpoints.items() if d["class"] == name]
        if not members:
            continue
        whole = 0
        for e in members:
            w = worst_without(e)
            if w is None:
                continue
            corner = "FF" if without_paths["FF"].get(e, {}).get("slack", 1e9) <= without_paths["SS"].get(e, {}).get("slack", 1e9) else "SS"
            record = with_paths[corner].get(e, {})
            step = record.get("buffer_delay", 0) / record["path_buffers"] if record.get("path_buffers") else (13.0 if corner == "FF" else 24.0)
            whole += math.ceil(max(0.0, margin - w) / step)
        row.append(whole)
        total += whole
    print(f"| {margin} | " + " | ".join(str(r) for r in row) + f" | {total} |")
print()

# distribution of the slack before repair
bins = [(-1e9, -30), (-30, -20), (-20, -10), (-10, 0), (0, 5), (5, 10), (10, 15), (15, 1e9)]
print("| class | " + " | ".join(f"{a if a > -1e8 else ''}..{b if b < 1e8 else ''}" for a, b in bins) + " |")
print("|---|" + "---|" * len(bins))
for name in ORDER:
    members = [e for e, d in endpoints.items() if d["class"] == name]
    if not members:
        continue
    counts = [sum(1 for e in members if worst_without(e) is not None and a <= worst_without(e) < b) for a, b in bins]
    print(f"| {name} | " + " | ".join(str(c) for c in counts) + " |")
print()

# input ports with a minimum input delay in the budget
print("| minimum input delay (ps) | port class buffers at 15 ps margin | at 5 ps |")
print("|---|---|---|")
members = [e for e, d in endpoints.items() if d["class"] in ("input port to register", "scan enable")
           or (d["class"] == "scan path (SI)" and "/" not in (with_paths["FF"].get(e, {}).get("start", "x/")))]
for shift in (0, 10, 20, 30, 40):
    print(f"| {shift} | {sum(whole_buffers(e, 15, shift) for e in members)} | {sum(whole_buffers(e, 5, shift) for e in members)} |")
print()

# places: distance to the macros' pin edges
edges = []
for line in open(f"{folder}/macros.tsv"):
    name, *numbers = line.rstrip("\n").split("\t")
    xl, yl, xh, yh, mxl, myl, mxh, myh = [float(n) / 1000 for n in numbers]
    edges.append((name, xl, yl, xh, yh, mxl, myl, mxh, myh))


def edge_distance(x, y):
    best = (1e9, "")
    for name, xl, yl, xh, yh, *_ in edges:
        dx = max(xl - x, 0, x - xh)
        dy = max(yl - y, 0, y - yh)
        best = min(best, (math.hypot(dx, dy), name))
    return best


near = collections.Counter()
near_foot = collections.Counter()
below = collections.Counter()
for buffer in buffers:
    distance, macro = edge_distance(buffer["x"], buffer["y"])
    buffer["edge_distance"] = distance
    if distance <= 10:
        near[buffer["class"]] += 1
        if buffer["y"] < 110:
            near_foot[buffer["class"]] += 1
    if 80 <= buffer["y"] < 95 and 0 <= buffer["x"] <= 190:
        below[buffer["class"]] += 1
print("| class | buffers | within 10 um of a macro pin edge | of them below y 110 um (the feet) | in the 15 um band under the macros (y 80 to 95 um) |")
print("|---|---|---|---|---|")
for name in ORDER:
    count = sum(1 for b in buffers if b["class"] == name)
    if not count:
        continue
    print(f"| {name} | {count} | {near[name]} | {near_foot[name]} | {below[name]} |")
print(f"| all | {len(buffers)} | {sum(near.values())} | {sum(near_foot.values())} | {sum(below.values())} |")
print()

# SRAM data paths: wire along the path with and without the buffers
lengths = [(with_paths["FF"][e]["length"], without_paths["FF"][e]["length"]) for e, d in endpoints.items()
           if d["class"] == "SRAM input" and e in with_paths["FF"] and e in without_paths["FF"]]
if lengths:
    print(f"SRAM input paths at FF: median point to point length {median([a for a, b in lengths]):.1f} um with the buffers, "
          f"{median([b for a, b in lengths]):.1f} um without, {sum(a - b for a, b in lengths):.0f} um added over {len(lengths)} pins")
inside = sum(1 for b in buffers if b["class"] == "SRAM input" and b["y"] >= 94.992)
print(f"SRAM input buffers at or above the macros' lower edge (y 94.992 um, in the channels) {inside}, below it "
      f"{sum(1 for b in buffers if b['class'] == 'SRAM input') - inside}")
print()

# buffers at each macro's foot: within 10 um of the lower end of its pin edge
print("| macro | pin edge x (um) | hold buffers within 10 um of the foot of the pin edge | of them SRAM input class |")
print("|---|---|---|---|")
for name, xl, yl, xh, yh, *_ in edges:
    near_buffers = [b for b in buffers if math.hypot(b["x"] - xl, max(yl - b["y"], 0, b["y"] - yl - 10)) <= 10]
    print(f"| {name} | {xl:.2f} | {len(near_buffers)} | {sum(1 for b in near_buffers if b['class'] == 'SRAM input')} |")
print()

# buffers in x bins under the macros
print("hold buffers with y from 80 to 110 um, by 10 um of x:")
histogram = collections.Counter(int(b["x"] // 10) * 10 for b in buffers if 80 <= b["y"] < 110)
print("  " + ", ".join(f"{x}: {histogram[x]}" for x in sorted(histogram)))

with open(f"{folder}/buffer_classes.tsv", "w") as handle:
    for buffer in buffers:
        handle.write("\t".join([buffer["name"], buffer["class"], f"{buffer['x']:.3f}", f"{buffer['y']:.3f}",
                                f"{buffer['edge_distance']:.2f}", buffer["in"], buffer["out"], ",".join(buffer["served"])]) + "\n")
with open(f"{folder}/endpoint_classes.tsv", "w") as handle:
    for endpoint, data in sorted(endpoints.items()):
        handle.write("\t".join([endpoint, data["class"], str(len(data["buffers"])),
                                fmt(without_paths["FF"].get(endpoint, {}).get("slack")),
                                fmt(without_paths["SS"].get(endpoint, {}).get("slack")),
                                fmt(with_paths["FF"].get(endpoint, {}).get("slack")),
                                fmt(with_paths["SS"].get(endpoint, {}).get("slack")),
                                (data["record"] or {}).get("start", "")]) + "\n")

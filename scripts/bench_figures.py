#!/usr/bin/env python3

import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FIGURES = {
    "latency": ["req_latency_cycles", "ack_latency_cycles"],
    "workload": ["req_per_kcycle", "evict_per_kcycle"],
}
PACKAGE = os.path.join(ROOT, "rtl", "dir_pkg.sv")


def fail(message):
    print(f"bench_figures FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def recall_entries():
    for line in read_lines(PACKAGE):
        match = re.match(r"\s*localparam\s+int\s+RECALL_ENTRIES\s*=\s*(\d+)\s*;", line)
        if match:
            return int(match.group(1))
    fail(f"no RECALL_ENTRIES in {PACKAGE}")


def figures_of(path):
    figures = {}
    for line in read_lines(path):
        if not line.startswith("FIGURE"):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line.strip()}")
        name, value = match.group(1), float(match.group(2))
        if name in figures:
            fail(f"{name} is printed twice in {path}")
        figures[name] = value
    return figures


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "signoff", "sifaka_dir")
    bench = os.path.join(folder, "bench")
    if not os.path.isdir(bench):
        fail(f"no bench logs in {folder}")
    logs = sorted(path for path in glob.glob(os.path.join(bench, "run.*.log")))
    if not logs:
        fail(f"no run logs in {bench}")

    # the two runs, each passed, and no other run printing their figures
    found = {}
    for path in logs:
        run = os.path.basename(path)[len("run."):-len(".log")]
        figures = figures_of(path)
        test = next((name for name in FIGURES if run == f"test={name}" or run.startswith(f"test={name},")), None)
        if test is None:
            stray = sorted(set(figures) & {name for names in FIGURES.values() for name in names})
            if stray:
                fail(f"run {run} prints {', '.join(stray)}")
            continue
        if test in found:
            fail(f"two runs of test={test} in {bench}")
        lines = read_lines(path)
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            fail(f"run {run} did not pass")
        found[test] = figures

    values = {}
    for test, names in FIGURES.items():
        if test not in found:
            fail(f"no log of test={test} in {bench}")
        for name in names:
            if name not in found[test]:
                fail(f"test={test} printed no {name}")
            values[name] = found[test][name]

    # eviction rate, the one figure that the locked goals leave out
    entries = recall_entries()
    required = min(1000.0, 1000.0 * entries / 16)
    verdict = "PASS" if values["evict_per_kcycle"] >= required else "FAIL"
    listed = " ".join(f"{name}={value:g}" for name, value in values.items())
    print(f"bench_figures {verdict}: {listed}; evict_per_kcycle at least {required:g} (RECALL_ENTRIES={entries})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

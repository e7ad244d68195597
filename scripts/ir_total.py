#!/usr/bin/env python3

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LIMIT_PCT = 3.0
LEVELS = ["dir_slice", "sifaka_dir"]


def fail(message):
    print(f"ir_total FAIL: {message}")
    sys.exit(1)


def drop_pct(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"{level}: cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{level}: {path} is not JSON ({error.msg}, line {error.lineno})")

    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        fail(f"{level}: the ir check did not run in {path}")

    # the run's figures, else the ir check's own
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(value, (int, float)):
        fail(f"{level}: no ir_drop_pct in {path}")
    return float(value), check.get("status", "unknown")


def main():
    paths = sys.argv[1:] or [os.path.join(ROOT, "build", "signoff", level, "report.json") for level in LEVELS]
    if len(paths) != len(LEVELS):
        fail("give the slice's and the top's report.json, or none")

    total = 0.0
    parts = []
    for level, path in zip(LEVELS, paths):
        value, status = drop_pct(level, path)
        total += value
        parts.append(f"{level}={value:.3f} ({status})")

    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"ir_total {verdict}: {' + '.join(parts)} = {total:.3f}% of the supply, limit {LIMIT_PCT:.1f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py
# Static IR drop of partition and top added
# ============================================================================

import argparse
import json
import sys

NAME = "check_ir_sum"
FIGURE = "ir_drop_pct"


def cannot_run(message):
    print(f"{NAME}: FAIL (cannot run) {message}")
    sys.exit(2)


def ir_drop(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        cannot_run(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    if not isinstance(report, dict):
        cannot_run(f"{path}: not a sign-off report")

    # The ir check must have run and judged, else its figure is stale or absent
    checks = dict(report.get("checks") or [])
    ir = checks.get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        status = ir.get("status") if isinstance(ir, dict) else "missing"
        cannot_run(f"{path}: ir check {status}")

    for figures in (ir.get("figures") or {}, report.get("figures") or {}):
        value = figures.get(FIGURE)
        # A check's own figures carry the value with its record settings
        if isinstance(value, dict) and "value" in value:
            value = value["value"]
        if value is not None:
            try:
                return report.get("name", path), float(value)
            except (TypeError, ValueError):
                cannot_run(f"{path}: {FIGURE} is {value!r}")
    cannot_run(f"{path}: no figure {FIGURE}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=3.0, help="summed drop, percent of the supply")
    parser.add_argument("reports", nargs=2, metavar="REPORT", help="report.json of the partition, then of the top")
    options = parser.parse_args()

    parts = [ir_drop(path) for path in options.reports]
    total = sum(value for _, value in parts)
    terms = " + ".join(f"{name} {value:.2f}%" for name, value in parts)
    verdict = "PASS" if total <= options.limit else "FAIL"
    print(f"{NAME}: {verdict} static IR drop {terms} = {total:.2f}% (limit {options.limit:g}%)")
    return 0 if total <= options.limit else 1


if __name__ == "__main__":
    sys.exit(main())

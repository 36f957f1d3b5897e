#!/usr/bin/env python3
"""Static IR drop of the partition and the top, added.

python3 scripts/ir_sum.py PARTITION_REPORT TOP_REPORT
"""
import json
import sys


def fail(line):
    print(line)
    sys.exit(1)


# 2% at 1.25 times full-load power; drops add across the levels
LIMIT_PCT = 1.6


def drop(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"FAIL ir_sum: {path} can't be read ({error})")
    if report.get("early") or "ir" in report.get("not_run", []):
        fail(f"FAIL ir_sum: {path} is from a run that left out the ir check")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"FAIL ir_sum: {path} has no figure ir_drop_pct")
    print(f"FIGURE ir_drop_pct_{report.get('name', path)} {value:.3f}")
    return value


if len(sys.argv) != 3:
    fail("FAIL ir_sum: give the partition's and the top's report.json")
total = drop(sys.argv[1]) + drop(sys.argv[2])
print(f"FIGURE ir_drop_pct_sum {total:.3f}")
if total <= LIMIT_PCT:
    print(f"PASS ir_sum: {total:.3f}% of the supply, at most {LIMIT_PCT}%")
else:
    print(f"FAIL ir_sum: {total:.3f}% of the supply, above {LIMIT_PCT}%")
    sys.exit(1)

"""Passes when the bench check of a sign-off report failed exactly the runs
named: python3 eco/bench_failures.py REPORT RUN..."""

import json
import sys

report, expected = sys.argv[1], set(sys.argv[2:])
with open(report) as handle:
    bench = json.load(handle)["checks"].get("bench")
if bench is None:
    sys.exit(f"FAIL bench_failures: {report} has no bench check")

runs = {item["name"][len("run/"):]: item for item in bench["items"] if item["name"].startswith("run/")}
failed = {name for name, item in runs.items() if item["status"] != "pass"}
for name in sorted(runs):
    print(f"{name:20} {runs[name]['status']:6} {runs[name]['text'].splitlines()[0] if runs[name]['text'] else ''}")
if not runs or failed != expected:
    sys.exit(f"FAIL bench_failures: runs failed {sorted(failed)}, expected {sorted(expected)}")
print(f"PASS bench_failures: runs failed {sorted(failed)}, as expected")

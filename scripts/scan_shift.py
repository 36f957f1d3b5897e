#!/usr/bin/env python3
"""Scan shift simulation of one level against the flow's chain reports.

python3 scripts/scan_shift.py LEVEL SIMULATOR PARTITION_CHAINS [TOP_CHAINS]
"""
import re
import subprocess
import sys
from pathlib import Path

TIMEOUT_S = 300


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def chains(path):
    """{scan_in bit: flops} from a report line such as 'scan_in[0]  clk  scan_out[0]  3119 flops'."""
    found = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    for line in lines:
        match = re.fullmatch(r"scan_in\[(\d+)\]\s+\S+\s+scan_out\[(\d+)\]\s+(\d+) flops", line.strip())
        if not match or match.group(1) != match.group(2):
            fail(f"{path}: line '{line}' is not understood")
        found[int(match.group(1))] = int(match.group(3))
    if not found:
        fail(f"{path} lists no chain")
    return found


level, simulator, partition_report = sys.argv[1:4]
lengths = chains(partition_report)
if level == "mcdp_top":
    # The top's own chains come first; scan_in[2] upward feed the partitions,
    # two chains each, u_chan0 first.
    own = chains(sys.argv[4])
    lengths = own | {len(own) + 2 * copy + chain: flops for copy in range(4) for chain, flops in lengths.items()}

folder = Path(simulator).parent
table = folder / "lengths.hex"
table.write_text("".join(f"{lengths.get(port, 0):x}\n" for port in range(10)))
try:
    run = subprocess.run([simulator, f"+lengths={table}"], capture_output=True, text=True, timeout=TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"{level}: the simulation did not finish ({error})")
(folder / "run.log").write_text(run.stdout + run.stderr)
if "SCAN DONE" not in run.stdout:
    fail(f"{level}: the simulation stopped early, see {folder / 'run.log'}")

results = {}
for line in run.stdout.splitlines():
    match = re.fullmatch(r"CHAIN (\d+) length (\d+) mismatches (\d+) first (-?\d+)", line.strip())
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
failures = 0
for port, flops in sorted(lengths.items()):
    if port not in results:
        fail(f"{level}: no result for scan_in[{port}]")
    _, mismatches, first = results[port]
    print(f"FIGURE scan_shift_{level}_chain{port}_flops {flops}")
    if mismatches:
        failures += 1
        print(f"FAIL scan_shift: {level} scan_in[{port}] to scan_out[{port}]: {mismatches} of 64 bits wrong "
              f"after {flops} shifts, first at shift {first}")
    else:
        print(f"PASS scan_shift: {level} scan_in[{port}] to scan_out[{port}]: 64 bits out after {flops} shifts")
sys.exit(1 if failures else 0)

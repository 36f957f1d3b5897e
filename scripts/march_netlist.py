#!/usr/bin/env python3
"""March C- on the final netlist: the bench's mbist run, with BIST accesses at every macro.

python3 scripts/march_netlist.py MACROS RUN.log
"""
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL march_netlist: {text}")
    sys.exit(1)


macros, path = int(sys.argv[1]), sys.argv[2]
try:
    lines = Path(path).read_text().splitlines()
except OSError as error:
    fail(f"{path} can't be read ({error})")
verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
if not verdicts:
    fail(f"the run gave no verdict, it stopped or timed out, see {path}")
bist = [int(match.group(1)) for match in
        (re.search(r"^SRAM \S+ enables \d+ bist (\d+) idle \d+$", line.strip()) for line in lines) if match]
ending = next((match.group(1) for match in (re.search(r"run mbist ends at cycle (\d+)", line) for line in lines) if match), None)
if ending:
    print(f"FIGURE march_netlist_cycles {ending}")
print(f"FIGURE march_netlist_bist_enables {sum(bist)}")
if verdicts[-1] != "BENCH PASS":
    fail(f"{verdicts[-1]}, see {path}")
if len(bist) != macros or not all(bist):
    fail(f"{sum(1 for count in bist if count)} of {macros} macros saw a BIST access")
print(f"PASS march_netlist: the mbist run passed, with BIST accesses at all {macros} macros")

#!/usr/bin/env python3
"""SRAM enables without an access, from the enable monitor's lines in each run's log.

python3 scripts/sram_enables.py MACROS SOURCE RUN.log...
"""
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL sram_enables: {text}")
    sys.exit(1)


macros, source, logs = int(sys.argv[1]), sys.argv[2], sys.argv[3:]
if not logs:
    fail("no run given")
failures = 0
for path in logs:
    run = Path(path).stem
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        failures += 1
        print(f"FAIL sram_enables: {run} on the {source} did not pass "
              f"({verdicts[-1].strip() if verdicts else 'no verdict, the run stopped or timed out'}), see {path}")
        continue
    counts = [tuple(map(int, match.groups())) for match in
              (re.search(r"^SRAM \S+ enables (\d+) bist (\d+) idle (\d+)$", line.strip()) for line in lines) if match]
    if len(counts) != macros:
        failures += 1
        print(f"FAIL sram_enables: {run}: {len(counts)} macros reported, {macros} expected")
        continue
    enables = sum(count[0] for count in counts)
    idle = sum(count[2] for count in counts)
    print(f"FIGURE sram_enables_{run}_cycles {enables}")
    print(f"FIGURE sram_enables_{run}_idle {idle}")
    if idle:
        failures += 1
        first = next(line.strip() for line in lines if line.startswith("SRAM IDLE ENABLE"))
        print(f"FAIL sram_enables: {run} on the {source}: {idle} of {enables} enables without an access, first {first[17:]}")
    else:
        print(f"PASS sram_enables: {run} on the {source}: {enables} enables, each with a read or a write")
sys.exit(1 if failures else 0)

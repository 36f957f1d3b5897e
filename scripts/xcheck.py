#!/usr/bin/env python3
"""No control output unknown after reset, in a four-state simulation of the netlist.

python3 scripts/xcheck.py LEVEL FOLDER NETLIST... -- MODEL...
"""
import re
import subprocess
import sys
from pathlib import Path

TIMEOUT_S = 600
RESET_CYCLES = 8
CHECKED_CYCLES = 200
CLOCKS = {"clk", "cfg_clk"}
RESETS = {"rst_n", "cfg_rst_n"}


def fail(text):
    print(f"FAIL xcheck: {text}")
    sys.exit(1)


def ports(netlist, level):
    """[(direction, width, name)] of LEVEL in a netlist written by Yosys or OpenROAD."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"{netlist} can't be read ({error})")
    match = re.search(rf"^\s*module\s+{level}\b.*?^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} holds no module {level}")
    found = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 match.group(0), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        found += [(direction, width, name.strip()) for name in names.split(",")]
    if not found:
        fail(f"no ports found for {level} in {netlist}")
    return found


# Every scalar output is a control output (valid, ready, enable, command pin,
# flag); buses carry data and may be unknown until written. The uncorrectable
# flags and RLAST travel with their word and are judged only while its valid
# is high.
def control(direction, width, name):
    return direction == "output" and width == 1 and not payload(name)


def payload(name):
    return re.search(r"(_uncorr|_rlast)$", name) is not None


def qualifier(name):
    return re.sub(r"(uncorr|last)$", "valid", name)


def harness(level, found):
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;", "  reg clk = 1'b0;", "  reg cfg_clk = 1'b0;",
             "  reg rst_n = 1'b0;", "  reg cfg_rst_n = 1'b0;", "  integer cycle;"]
    connections = []
    for direction, width, name in found:
        if name in CLOCKS | RESETS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            lines.append(f"  wire [{width - 1}:0] out_{name};")
            connections.append(f".{name}(out_{name})")
    lines += [f"  {level} dut (", "    " + ",\n    ".join(connections), "  );", "",
              "  always #3.75 clk = ~clk;", "",
              "  // cfg_clk rises with every other clk edge",
              "  always @(posedge clk) cfg_clk = ~cfg_clk;", "",
              "  initial begin",
              f"    repeat ({RESET_CYCLES}) @(posedge clk);",
              "    @(negedge clk);", "    rst_n = 1'b1;", "    cfg_rst_n = 1'b1;",
              f"    for (cycle = 0; cycle < {CHECKED_CYCLES}; cycle = cycle + 1) begin",
              "      @(negedge clk);"]
    for direction, width, name in found:
        known = f"(out_{name} === 1'b0 || out_{name} === 1'b1)"
        if control(direction, width, name):
            lines.append(f"      if (!{known}) $display(\"UNKNOWN {name} %0d %b\", cycle, out_{name});")
        elif direction == "output" and payload(name):
            lines.append(f"      if (out_{qualifier(name)} === 1'b1 && !{known}) $display(\"UNKNOWN {name} %0d %b\", cycle, out_{name});")
    lines += ["    end", '    $display("XCHECK DONE");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


level, folder = sys.argv[1], Path(sys.argv[2])
split = sys.argv.index("--")
netlists, models = sys.argv[3:split], sys.argv[split + 1:]
for path in netlists + models:
    if not Path(path).is_file():
        fail(f"{path} is missing")
found = ports(netlists[-1], level)
outputs = [name for direction, width, name in found if control(direction, width, name)]
if not outputs:
    fail(f"{level} has no control output")
names = {name for _, _, name in found}
unqualified = [name for name in names if payload(name) and qualifier(name) not in outputs]
if unqualified:
    fail(f"{level}: no valid output qualifies {', '.join(sorted(unqualified))}")
folder.mkdir(parents=True, exist_ok=True)
bench = folder / f"{level}_tb.v"
bench.write_text(harness(level, found))
program = folder / f"{level}.vvp"

try:
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", "xcheck_tb", str(bench), *netlists, *models],
                           capture_output=True, text=True, timeout=TIMEOUT_S)
    (folder / f"{level}.build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"{level}: iverilog stopped, see {folder / (level + '.build.log')}")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"{level}: the simulation did not finish ({error})")
(folder / f"{level}.log").write_text(run.stdout + run.stderr)
if "XCHECK DONE" not in run.stdout:
    fail(f"{level}: the simulation stopped early, see {folder / (level + '.log')}")

unknown = {}
for line in run.stdout.splitlines():
    match = re.fullmatch(r"UNKNOWN (\S+) (\d+) \S+", line.strip())
    if match:
        unknown.setdefault(match.group(1), int(match.group(2)))
print(f"FIGURE xcheck_{level}_control_outputs {len(outputs)}")
print(f"FIGURE xcheck_{level}_unknown_outputs {len(unknown)}")
if unknown:
    shown = ", ".join(f"{name} (from cycle {cycle})" for name, cycle in sorted(unknown.items())[:8])
    fail(f"{level}: {len(unknown)} of {len(outputs)} control outputs unknown after reset: {shown}")
print(f"PASS xcheck: {level}: all {len(outputs)} control outputs known for {CHECKED_CYCLES} cycles after reset")

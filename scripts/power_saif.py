#!/usr/bin/env python3
"""Window activity as the difference of two SAIF files of one run.

python3 scripts/power_saif.py OPEN.saif CLOSE.saif WINDOW.saif SCOPE TOP NETLIST...
"""
import re
import sys
from collections import defaultdict

FIELD = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(text):
    print(f"FAIL power: {text}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def netlist_modules(paths):
    """{module: ({net: [(instance, pin)]}, {instance: cell})} of every module in the netlists."""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} can't be read ({error})")
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
            nets, cells = defaultdict(list), {}
            for cell, instance, connections in INSTANCE.findall(match.group(2)):
                if cell in ("input", "output", "inout", "wire", "assign"):
                    continue
                instance = plain(instance)
                cells[instance] = cell
                for pin, expression in PIN.findall(connections):
                    if expression.startswith("{"):
                        bits = [bit for bit in expression[1:-1].split(",")]
                        for index, bit in enumerate(bits):
                            nets[plain(bit)].append((instance, f"{pin}[{len(bits) - 1 - index}]"))
                    elif expression:
                        nets[plain(expression)].append((instance, pin))
            modules[match.group(1)] = (nets, cells)
    return modules


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Verilator keeps a scope only for cells with state of their own, so the pins
# of the other cells get the activity of the net they are on.
def cell_scopes(module, values, indent):
    nets, _ = module
    pins = defaultdict(list)
    for net, fields in values.items():
        for instance, pin in nets.get(net, []):
            pins[instance].append((pin, fields))
    lines = []
    for instance, entries in pins.items():
        lines.append(f"{indent}(INSTANCE {instance}\n{indent} (NET\n")
        lines += [f"{indent}  ({escaped(pin)} {fields})\n" for pin, fields in entries]
        lines.append(f"{indent} )\n{indent})\n")
    return lines, sum(len(entries) for entries in pins.values())


opened_path, closed_path, window_path, scope, top = sys.argv[1:6]
modules = netlist_modules(sys.argv[6:])
if top not in modules:
    fail(f"no module {top} in {', '.join(sys.argv[6:])}")

bench, design = scope.split("/", 1)
duration = None
depth = 0
keep = True
path = []
values = None
annotated = 0
try:
    with open(opened_path) as opened, open(closed_path) as closed, open(window_path, "w") as window:
        for number, (early, late) in enumerate(zip(opened, closed), 1):
            if FIELD.sub("", early) != FIELD.sub("", late):
                fail(f"{opened_path} and {closed_path} part at line {number}: the runs differ")
            before = [int(value) for _, value in FIELD.findall(early)]
            fields = iter(int(value) - early_value for (_, value), early_value in zip(FIELD.findall(late), before))
            line = FIELD.sub(lambda match: f"({match.group(1)} {next(fields)})", late)
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))

            # Only the bench's tree is kept: OpenSTA reads one top instance,
            # and Verilator writes the packages beside it.
            if depth == 1 and stripped.startswith("(INSTANCE "):
                keep = stripped.split()[1] == bench
            opening = depth
            depth += line.count("(") - line.count(")")
            if stripped.startswith("(INSTANCE "):
                path.append((stripped.split()[1], opening))
            if not keep and depth >= 1:
                while path and depth <= path[-1][1]:
                    path.pop()
                continue

            # the nets of the design's own levels, by scope
            where = "/".join(name for name, _ in path[1:])
            module = None
            if where == design:
                module = modules[top]
            elif where.startswith(design + "/") and where.count("/") == design.count("/") + 1:
                module = modules.get(modules[top][1].get(where.rsplit("/", 1)[1]))
            if module and stripped == "(NET":
                values = {}
            elif module and values is not None and stripped == ")":
                lines, count = cell_scopes(module, values, " " * (len(path) + 1))
                window.write(line)
                window.writelines(lines)
                annotated += count
                values = None
                continue
            elif module and values is not None:
                name, _, rest = stripped[1:].partition(" ")
                values[plain(name)] = rest.rsplit(")", 1)[0]
            window.write(line)
            while path and depth <= path[-1][1]:
                path.pop()
            if depth <= 1:
                keep = True
        if opened.readline() or closed.readline():
            fail(f"{opened_path} and {closed_path} differ in length")
except OSError as error:
    fail(f"can't read the activity ({error})")
if not duration or duration <= 0:
    fail(f"{closed_path} does not close after {opened_path} opens")
if not annotated:
    fail(f"no net of {scope} reached a cell pin")
print(f"window of {duration} time units, {annotated} cell pins from their nets")

"""Fan-in cones of a functional change, between a start netlist (the released
synthesis, or the routed top's own netlist) and the patched RTL's synthesis.

  eco_cones.py compare START PATCHED --top T --liberty LIB... [--expect R...]
  eco_cones.py plan START PATCHED --top T --liberty LIB... --register R...

A cone runs back from a register's D pin and ends at register outputs,
ports, black boxes and ties, or earlier at a start net that computes exactly
the same function, proved over every value of its inputs. A buffered copy of
an end is that end. The plan has one record a line:
  register NAME MASTER      a register of the list, as named in PATCHED
  like NAME REGISTER        a new register's clock, reset and scan neighbour
  output NAME PIN NET       the name of a new register's output net
  cell INDEX MASTER         a gate to create
  pin NAME PIN END          a pin of a register or gate and what it connects to
An END is cone:INDEX (a new gate's output), net:NAME (a start net, or the
output of a register that synthesis left unnamed), output:INSTANCE:PIN,
port:NAME, or tie:0 and tie:1.
"""

import argparse
import random
import re
import sys

# random patterns for matching; a match is then proved exhaustively over the
# inputs of both nets, up to this many
PATTERNS = 1 << 16
EXHAUSTIVE_INPUTS = 22
COMPARE_INPUTS = 16


def read_liberty(paths):
    """pin directions and output functions of each cell, and the cells that
    hold state"""
    cells = {}
    sequential = set()
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"pins": {}, "functions": {}}
                    continue
                if name is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(name)
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    cells[name]["pins"][pin] = match.group(1)
                    for bit in cells[name]["pins"]:
                        if bit.startswith(pin + "["):
                            cells[name]["pins"][bit] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    cells[name]["functions"][pin] = match.group(1)
    return cells, sequential


def net_name(text):
    """one spelling for a net: no escape, no space before a bit select"""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).replace(" ", "")


class Netlist:
    def __init__(self, path, top, cells, sequential):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
        if start is None:
            sys.exit(f"no module {top} in {path}")
        body = text[start.end():text.index("\nendmodule", start.end())]
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        self.cells = cells
        self.sequential = sequential
        # registers of this netlist that the other one names otherwise
        self.aliases_of_registers = {}

        self.ports = set()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            name = net_name(match.group(4))
            if match.group(2) is None:
                self.ports.add(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")

        self.aliases = {}
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))

        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(body):
            master = match.group(1)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
                text = pin.group(2)
                if text.startswith("{"):
                    bits = [bit for bit in text.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = self.resolve(net_name(bit))
                elif text:
                    pins[pin.group(1)] = self.resolve(net_name(text))
            self.instances[net_name(match.group(2))] = (master, pins)

        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = cells.get(master, {}).get("pins")
            if directions is None:
                sys.exit(f"no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if directions.get(pin, directions.get(pin.split("[")[0])) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def gate(self, net):
        """the combinational gate that drives a net, or None"""
        if net not in self.drivers:
            return None
        name, pin = self.drivers[net]
        master = self.instances[name][0]
        if master in self.sequential or not self.cells[master]["functions"].get(pin):
            return None
        if master.startswith("sg13g2_tie"):
            return None
        return name, pin

    def end(self, net):
        """the name of a cone's end, the same in both netlists"""
        if net in ("1'b0", "1'h0"):
            return "tie:0"
        if net in ("1'b1", "1'h1"):
            return "tie:1"
        if net in self.ports and net not in self.drivers:
            return f"port:{net}"
        if net not in self.drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = self.drivers[net]
        master = self.instances[name][0]
        if master.startswith("sg13g2_tiehi"):
            return "tie:1"
        if master.startswith("sg13g2_tielo"):
            return "tie:0"
        # a register goes by the start's name for it, and one that synthesis
        # left unnamed by its output net
        name = self.aliases_of_registers.get(name, name)
        if re.fullmatch(r"_\d+_", name):
            return f"net:{net}"
        return f"output:{name}:{pin}"

    def register(self, name):
        matches = [instance for instance in self.instances if instance == name or instance.startswith(name + "$")]
        if len(matches) != 1:
            sys.exit(f"register {name} matches {len(matches)} instances")
        if self.instances[matches[0]][0] not in self.sequential:
            sys.exit(f"{matches[0]} is not a register")
        return matches[0]

    def registers(self):
        """registers by name, or by output net where synthesis left them unnamed"""
        found = {}
        for name, (master, pins) in self.instances.items():
            if master in self.sequential and "D" in pins:
                known = self.aliases_of_registers.get(name, name)
                key = pins.get("Q", known) if re.fullmatch(r"_\d+_", known) else known
                found[key] = name
        return found


def align(start, patched):
    """Synthesis may name a register in one netlist and leave it unnamed in
    the other, or name it otherwise. A register of the patched netlist whose
    name the start lacks is the start's register with the same named output
    net, and the patched netlist then calls it by the start's name."""
    def output_nets(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            net = pins.get("Q")
            if master in netlist.sequential and net is not None and not re.fullmatch(r"_\d+_", net):
                found[net] = name
        return found
    start_by_net = output_nets(start)
    aligned = 0
    for net, name in output_nets(patched).items():
        other = start_by_net.get(net)
        if other is not None and other != name and name not in start.instances and other not in patched.instances:
            patched.aliases_of_registers[name] = other
            aligned += 1
    return aligned


def python_function(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


class Simulator:
    """bit-parallel values of nets: each value is an int of width bits"""

    def __init__(self, netlist, width, variables, cuts=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.variables = variables
        self.values = {}
        self.supports = {}
        self.cuts = cuts or {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            gate = self.netlist.gate(current)
            if current in self.cuts:
                self.values[current], self.supports[current] = self.variables(self.cuts[current]), frozenset([self.cuts[current]])
                stack.pop()
                continue
            if gate is None:
                end = self.netlist.end(current)
                if end == "tie:0":
                    self.values[current], self.supports[current] = 0, frozenset()
                elif end == "tie:1":
                    self.values[current], self.supports[current] = self.mask, frozenset()
                else:
                    self.values[current], self.supports[current] = self.variables(end), frozenset([end])
                stack.pop()
                continue
            name, pin = gate
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.netlist.cells[master]["pins"].get(input_pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            function = python_function(self.netlist.cells[master]["functions"][pin])
            self.values[current] = eval(function, {}, scope) & self.mask
            self.supports[current] = frozenset().union(*[self.supports[input_net] for input_net in inputs.values()])
            stack.pop()
        return self.values[net]


def random_variables(width, seed=1):
    generator = random.Random(seed)
    values = {}

    def variable(end):
        if end not in values:
            values[end] = generator.getrandbits(width)
        return values[end]
    return variable


def exhaustive_variables(ends):
    """every combination of the ends, one pattern a bit"""
    count = len(ends)
    width = 1 << count
    values = {}
    for index, end in enumerate(sorted(ends)):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < width:
            pattern |= pattern << length
            length *= 2
        values[end] = pattern
    return width, lambda end: values[end]


def proved_equal(start, start_net, patched, patched_net, ends, found=None):
    """equal for every value of the ends; with found, nets already proved
    equal stand in for their cones, which keeps the inputs few"""
    if found:
        patched_cuts = {net: f"proved:{match}" for net, match in found.items()}
        start_cuts = {match: f"proved:{match}" for match in found.values()}
        probe = random_variables(1)
        start_side = Simulator(start, 1, probe, start_cuts)
        patched_side = Simulator(patched, 1, probe, patched_cuts)
        start_side.value(start_net)
        patched_side.value(patched_net)
        cut_ends = start_side.supports[start_net] | patched_side.supports[patched_net]
        if len(cut_ends) < len(ends):
            width, variables = exhaustive_variables(cut_ends) if len(cut_ends) <= EXHAUSTIVE_INPUTS else (0, None)
            if variables is not None and Simulator(start, width, variables, start_cuts).value(start_net) == \
                    Simulator(patched, width, variables, patched_cuts).value(patched_net):
                return True
    if len(ends) > EXHAUSTIVE_INPUTS:
        return False
    width, variables = exhaustive_variables(ends)
    return Simulator(start, width, variables).value(start_net) == Simulator(patched, width, variables).value(patched_net)


def cone_nets(netlist, roots):
    """the gate-driven nets of the cones of roots"""
    nets = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        gate = netlist.gate(net)
        if gate is None:
            continue
        nets.append(net)
        master, pins = netlist.instances[gate[0]]
        for pin, input_net in pins.items():
            if netlist.cells[master]["pins"].get(pin) == "input":
                stack.append(input_net)
    return nets


def reachable_start_nets(start, ends):
    """the start netlist's gate-driven nets whose every input traces back to
    the given ends, in an order that evaluates inputs first"""
    known = set()
    for net in start.drivers:
        if start.gate(net) is None and start.end(net) in ends:
            known.add(net)
    for port in start.ports:
        if f"port:{port}" in ends:
            known.add(port)
    order = []
    frontier = list(known)
    while frontier:
        following = []
        for net in frontier:
            for name, _ in start.loads.get(net, []):
                master, pins = start.instances[name]
                if master in start.sequential:
                    continue
                functions = start.cells[master]["functions"]
                inputs = [input_net for pin, input_net in pins.items() if start.cells[master]["pins"].get(pin) == "input"]
                if not all(input_net in known for input_net in inputs):
                    continue
                for pin, output_net in pins.items():
                    if functions.get(pin) and output_net not in known and start.gate(output_net) is not None:
                        known.add(output_net)
                        order.append(output_net)
                        following.append(output_net)
        frontier = following
    return order


def matches(start, patched, nets):
    """for each patched net, a start net of exactly its function"""
    variables = random_variables(PATTERNS)
    patched_values = Simulator(patched, PATTERNS, variables)
    ends = set()
    for net in nets:
        patched_values.value(net)
        ends |= patched_values.supports[net]
    start_values = Simulator(start, PATTERNS, variables)
    by_value = {}
    for net in reachable_start_nets(start, ends):
        value = start_values.value(net)
        by_value.setdefault(value, []).append(net)

    # inputs first, so that a proof can stand on the nets below it
    found = {}
    identities = {}
    for net in sorted(nets, key=lambda name: len(patched_values.supports[name])):
        support = patched_values.supports[net]
        if len(support) == 1 and patched_values.values[net] == variables(next(iter(support))):
            identities[net] = next(iter(support))
            continue
        candidates = by_value.get(patched_values.values[net], [])
        # a gate's own output ahead of a buffer's
        candidates = sorted(candidates, key=lambda name: (
            start.instances[start.drivers[name][0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate")), name))
        for candidate in candidates:
            support = patched_values.supports[net] | start_values.supports[candidate]
            if proved_equal(start, candidate, patched, net, support, found):
                found[net] = candidate
                break
    return found, identities


def plan(arguments):
    cells, sequential = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, arguments.top, cells, sequential)
    patched = Netlist(arguments.patched, arguments.top, cells, sequential)
    aligned = align(start, patched)
    print(f"registers named otherwise in the two netlists, matched by output net: {aligned}", file=sys.stderr)

    registers = [patched.register(name) for name in arguments.register]
    roots = [patched.instances[name][1]["D"] for name in registers]
    found, identities = matches(start, patched, cone_nets(patched, roots))

    lines = []
    index_of = {}

    def end_of(net):
        if net in identities:
            return identities[net]
        if net in found:
            return f"net:{found[net]}"
        if net in index_of:
            return f"cone:{index_of[net]}"
        gate = patched.gate(net)
        if gate is None:
            return patched.end(net)
        name, pin = gate
        master, pins = patched.instances[name]
        index = len(index_of)
        index_of[net] = index
        lines.append(f"cell {index} {master}")
        for input_pin, input_net in sorted(pins.items()):
            if cells[master]["pins"].get(input_pin) == "input":
                lines.append(f"pin {index} {input_pin} {end_of(input_net)}")
        lines.append(f"pin {index} {pin} cone:{index}")
        return f"cone:{index}"

    # A new register takes its clock, reset and scan enable from a register
    # of the start that shares its clock and reset nets, one of the list if
    # it can, and follows it in its scan chain.
    for name, root in zip(registers, roots):
        lines.append(f"register {name} {patched.instances[name][0]}")
        if name not in start.instances:
            pins = patched.instances[name][1]
            shared = [other for other in registers + sorted(patched.instances)
                      if other in start.instances and patched.instances[other][0] in sequential
                      and all(patched.instances[other][1].get(pin) == pins.get(pin) for pin in ("CLK", "RESET_B"))]
            if not shared:
                sys.exit(f"no register of the start shares the clock and reset of {name}")
            lines.append(f"like {name} {shared[0]}")
            lines.append(f"output {name} Q {pins['Q']}")
        lines.append(f"pin {name} D {end_of(root)}")
    print("\n".join(lines))
    print(f"{len(registers)} registers, {len(index_of)} gates, {sum(1 for line in lines if ' net:' in line)} pins on start nets",
          file=sys.stderr)


def compare(arguments):
    cells, sequential = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, arguments.top, cells, sequential)
    patched = Netlist(arguments.patched, arguments.top, cells, sequential)
    aligned = align(start, patched)

    start_registers = start.registers()
    patched_registers = patched.registers()
    added = sorted(patched_registers[key] for key in patched_registers.keys() - start_registers.keys())
    removed = sorted(start_registers[key] for key in start_registers.keys() - patched_registers.keys())

    # next states by random patterns, then a proof where the inputs are few
    variables = random_variables(PATTERNS)
    start_values = Simulator(start, PATTERNS, variables)
    patched_values = Simulator(patched, PATTERNS, variables)
    changed = []
    unproved = 0
    for key in sorted(start_registers.keys() & patched_registers.keys()):
        start_net = start.instances[start_registers[key]][1]["D"]
        patched_net = patched.instances[patched_registers[key]][1]["D"]
        if start_values.value(start_net) != patched_values.value(patched_net):
            changed.append((start_registers[key], patched_registers[key]))
            continue
        support = start_values.supports[start_net] | patched_values.supports[patched_net]
        if len(support) > COMPARE_INPUTS:
            unproved += 1
        elif not proved_equal(start, start_net, patched, patched_net, support):
            changed.append((start_registers[key], patched_registers[key]))

    # gates: new in the patched cones, and left without loads in the start
    roots = [patched.instances[name][1]["D"] for _, name in changed] + [patched.instances[name][1]["D"] for name in added]
    new_nets = cone_nets(patched, roots)
    found, identities = matches(start, patched, new_nets)
    kept = set(found.values())
    new_gates = []
    used = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in found:
            used[net] = found[net]
        if net in seen or net in found or net in identities or patched.gate(net) is None:
            continue
        seen.add(net)
        name, _ = patched.gate(net)
        new_gates.append(name)
        master, pins = patched.instances[name]
        stack.extend(input_net for pin, input_net in pins.items() if cells[master]["pins"].get(pin) == "input")
    users = {net: {name for name, _ in loads} for net, loads in start.loads.items()}
    candidates = [start.gate(net)[0] for net in cone_nets(start, [start.instances[name][1]["D"] for name, _ in changed])]
    gone = {name for name, _ in changed}
    dead = []
    growing = True
    while growing:
        growing = False
        for name in candidates:
            if name in gone:
                continue
            master, pins = start.instances[name]
            outputs = [net for pin, net in pins.items() if cells[master]["pins"].get(pin) == "output"]
            if all(net not in kept and users.get(net, set()) <= gone for net in outputs):
                gone.add(name)
                dead.append(name)
                growing = True

    def master(netlist, name):
        return netlist.instances[name][0]

    print(f"registers: {len(start_registers)} in the start, {len(patched_registers)} patched")
    print(f"registers named otherwise in the two netlists, matched by output net: {aligned}")
    print(f"registers whose next state is proved equal: {len(start_registers.keys() & patched_registers.keys()) - len(changed) - unproved}")
    print(f"registers whose next state is equal on {PATTERNS} random patterns, with more than {COMPARE_INPUTS} inputs: {unproved}")
    for _, name in changed:
        print(f"changed register {name} {master(patched, name)}")
    for name in added:
        print(f"added register {name} {master(patched, name)}")
    for name in removed:
        print(f"removed register {name} {master(start, name)}")
    for name in sorted(new_gates):
        print(f"added gate {name} {master(patched, name)}")
    for net, start_net in sorted(used.items()):
        print(f"reused net {start_net} for {net}")
    for name in sorted(dead):
        print(f"dead gate {name} {master(start, name)}")
    print(f"figures: changed {len(changed)} added {len(added)} removed {len(removed)} "
          f"new_gates {len(new_gates)} reused_nets {len(used)} dead_gates {len(dead)}")

    if arguments.expect is not None:
        expected = set()
        for name in arguments.expect:
            known = patched if any(instance == name or instance.startswith(name + "$") for instance in patched.instances) else start
            expected.add(known.register(name))
        differing = {name for _, name in changed} | set(added) | set(removed)
        unexpected = sorted(differing - expected)
        missing = sorted(expected - differing)
        for name in unexpected:
            print(f"FAIL compare: {name} differs, and is not among the ECO's registers")
        for name in missing:
            print(f"FAIL compare: {name} is among the ECO's registers, and does not differ")
        if unexpected or missing:
            sys.exit(1)
        print(f"PASS compare: only the ECO's {len(expected)} registers differ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["compare", "plan"])
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--expect", nargs="*")
    arguments = parser.parse_args()
    if arguments.mode == "plan":
        if not arguments.register:
            sys.exit("plan needs --register")
        plan(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# register_activity.py
# Clock edges against value changes of every register
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

# Clock gate cell and its pins
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_INPUT = "CLK"
GATE_OUTPUT = "GCLK"

# The bench prints its window to 0.1 ns, so the edge that opens the window
# lies within 0.05 ns of the start figure. Edges are counted from half a
# step after each figure, which leaves out the opening edge and keeps the
# closing one.
ROUNDING_NS = 0.05

LIST_COLUMNS = ("register", "module", "bits", "lsb", "clock")
CLOCK_COLUMNS = ("clock", "driver", "source")


class ActivityError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ActivityError(f"missing {path}")
    return path.read_text(errors="replace")


def split_path(name):
    """Hierarchical name into its levels, keeping dots inside brackets."""
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def wildcard(name):
    name = re.sub(r"\bu_port\d+\b", "u_port*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# =============================================================================
# Register list
# =============================================================================

class Aliases:
    """Bits joined by buffers, as a union-find."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def module_lines(sources):
    """Module declared at each line of each source, by file name."""
    modules = {}
    for source in sources:
        path = Path(source)
        found = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                found.append((number, match.group(1)))
        if path.name in modules:
            raise ActivityError(f"two sources are named {path.name}")
        modules[path.name] = found
    return modules


def module_of(cell_name, attributes, modules):
    match = re.match(r"(?:.*/)?([^/:|]+):(\d+)", attributes.get("src", ""))
    if not match or match.group(1) not in modules:
        raise ActivityError(f"register {cell_name} has no source line in the design files")
    line = int(match.group(2))
    found = [name for start, name in modules[match.group(1)] if start <= line]
    if not found:
        raise ActivityError(f"register {cell_name} lies outside every module of {match.group(1)}")
    return found[-1]


def clock_names(netlist, top):
    """Name of the net that each clock bit resolves to."""
    module = netlist["modules"][top]
    aliases = Aliases()
    for cell in module["cells"].values():
        if cell["type"] == "$buf":
            for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                if isinstance(source, int) and isinstance(target, int):
                    aliases.join(source, target)

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[aliases.find(bit)].append(name)

    # A gated clock is named in the module that places its gate, and an
    # input clock by its port.
    drivers = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input" and len(info["bits"]) == 1:
            drivers[aliases.find(info["bits"][0])] = (port, "input", "")
    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        root = aliases.find(cell["connections"][GATE_OUTPUT][0])
        scope = split_path(cell_name)[:-2]
        local = [name for name in names[root] if split_path(name)[:-1] == scope]
        wrapper = [name for name in names[root] if split_path(name)[:-1] == split_path(cell_name)[:-1]]
        if not local and not wrapper:
            raise ActivityError(f"the output of clock gate {cell_name} has no name")
        gates[root] = (sorted(local or wrapper, key=len)[0], cell_name, aliases.find(cell["connections"][GATE_INPUT][0]))

    # Each gate names the clock that feeds it.
    for root, (name, cell_name, source) in gates.items():
        feed = drivers.get(source) or gates.get(source)
        if feed is None:
            raise ActivityError(f"clock gate {cell_name} takes a clock that neither a gate nor an input drives")
        drivers[root] = (name, cell_name, feed[0])
    return aliases, drivers


def list_registers(args):
    netlist = json.loads(read_text(args.netlist))
    if args.top not in netlist["modules"]:
        raise ActivityError(f"{args.netlist} has no module {args.top}")
    module = netlist["modules"][args.top]
    modules = module_lines(args.sources)
    aliases, drivers = clock_names(netlist, args.top)

    # Each flop cell's output is a whole net or a slice of one.
    nets = defaultdict(list)
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for position, bit in enumerate(net["bits"]):
                nets[bit].append((name, position, net))

    rows = []
    used = set()
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] in LATCH_TYPES:
            raise ActivityError(f"{cell_name} is a latch, which the count does not cover")
        if cell["type"] not in FLOP_TYPES:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise ActivityError(f"register {cell_name} takes the falling edge")

        output = cell["connections"]["Q"]
        if any(len(nets[bit]) != 1 for bit in output):
            raise ActivityError(f"register {cell_name} drives bits with no name or with two names")
        places = [nets[bit][0] for bit in output]
        if len({place[0] for place in places}) != 1:
            raise ActivityError(f"register {cell_name} drives more than one net")
        name, lsb, net = places[0]
        positions = [place[1] for place in places]
        if positions != list(range(lsb, lsb + len(output))):
            raise ActivityError(f"register {cell_name} drives scattered bits of {name}")
        if len(output) != len(net["bits"]):
            index = net.get("offset", 0)
            if net.get("upto", 0):
                raise ActivityError(f"register {cell_name} is a slice of {name}, which counts upwards")
            name = f"{name}[{index + lsb + len(output) - 1}:{index + lsb}]"

        clock = drivers.get(aliases.find(cell["connections"]["CLK"][0]))
        if clock is None:
            raise ActivityError(f"register {cell_name} takes a clock that neither a gate nor an input drives")
        rows.append((name, module_of(cell_name, cell["attributes"], modules), len(output), lsb, clock[0]))
        used.add(clock)

    if not rows:
        raise ActivityError(f"{args.netlist} holds no registers")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise ActivityError("two registers share one name")

    with open(args.out, "w") as out:
        out.write("\t".join(LIST_COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    with open(args.clocks, "w") as out:
        out.write("\t".join(CLOCK_COLUMNS) + "\n")
        for clock in sorted(used):
            out.write("\t".join(clock) + "\n")
    print(f"{len(rows)} registers, {sum(row[2] for row in rows)} bits, {len(used)} clocks in {args.out}")


# =============================================================================
# Dump
# =============================================================================

class Register:
    def __init__(self, name, module, bits, lsb, clock):
        self.name = name
        self.module = module
        self.bits = bits
        self.lsb = lsb
        self.clock = clock
        self.net = re.sub(r"\[\d+:\d+\]$", "", name)
        self.edges = 0
        self.changes = 0
        self.toggles = 0
        self.stray = 0


def read_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines or tuple(lines[0].split("\t")) != columns:
        raise ActivityError(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ActivityError(f"{path}:{number}: cannot read {line!r}")
        rows.append(fields)
    return rows


def read_registers(path):
    registers = []
    for name, module, bits, lsb, clock in read_table(path, LIST_COLUMNS):
        if not bits.isdigit() or not lsb.isdigit():
            raise ActivityError(f"{path}: cannot read the bits of {name}")
        registers.append(Register(name, module, int(bits), int(lsb), clock))
    return registers


def read_window(path):
    fields = read_text(path).split()
    try:
        start, end = (float(field) for field in fields)
    except ValueError:
        raise ActivityError(f"{path} gives no window of two figures")
    if end <= start:
        raise ActivityError(f"{path} gives an empty window, {start} ns to {end} ns")
    return start, end


def read_header(stream, path):
    """Variables of the dump by hierarchical name, and the time step in ps."""
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    variables = {}
    scopes = []
    step_ps = None
    text = ""
    for line in stream:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        keyword = words[0]
        shape = {"$scope": 4, "$upscope": 2, "$var": 6, "$enddefinitions": 2}
        if keyword in shape and len(words) < shape[keyword] or keyword == "$var" and not words[2].isdigit():
            raise ActivityError(f"{path}: cannot read the header line {' '.join(words)!r}")
        if keyword == "$enddefinitions":
            if step_ps is None:
                raise ActivityError(f"{path} gives no timescale")
            return variables, step_ps
        if keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            variables[".".join(scopes + [name])] = (code, width)
        elif keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            if not match:
                raise ActivityError(f"cannot read the timescale of {path}")
            step_ps = int(match.group(1)) * units[match.group(2)]
        elif keyword not in ("$date", "$version", "$comment"):
            raise ActivityError(f"{path}: cannot read the header line {' '.join(words)!r}")
    raise ActivityError(f"{path} ends inside its header")


def bit_changes(old, new, width, register):
    """Bits of the register's slice that differ between two dump values."""
    if old == new:
        return 0
    if set(old) <= {"0", "1"} and set(new) <= {"0", "1"}:
        difference = (int(old, 2) ^ int(new, 2)) >> register.lsb
        return (difference & ((1 << register.bits) - 1)).bit_count()
    old, new = pad(old, width), pad(new, width)
    high = width - register.lsb
    return sum(a != b for a, b in zip(old[high - register.bits:high], new[high - register.bits:high]))


def pad(value, width):
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)


class Dump:
    """Rising clock edges and register changes of one dump over a window."""

    def __init__(self, path, scope, registers, clocks):
        self.path = path
        self.scope = scope
        self.registers = registers
        self.clocks = clocks
        self.clock_codes = {}
        self.watchers = defaultdict(list)
        self.widths = {}
        self.edges = defaultdict(int)
        self.group_changes = defaultdict(int)
        self.values = {}
        self.pending = {}
        self.time = None

    def code_of(self, variables, name, bits):
        path = f"{self.scope}.{name}"
        if path not in variables:
            raise ActivityError(f"{name} is not in {self.path}")
        code, width = variables[path]
        if width < bits:
            raise ActivityError(f"{name} has {width} bits in {self.path} but at least {bits} in the register list")
        return code, width

    def read(self, start_ns, end_ns):
        with open(self.path) as stream:
            variables, step_ps = read_header(stream, self.path)
            self.first = round((start_ns + ROUNDING_NS) * 1000 / step_ps)
            self.last = round((end_ns + ROUNDING_NS) * 1000 / step_ps)

            for clock in self.clocks:
                code, width = self.code_of(variables, clock, 1)
                if width != 1:
                    raise ActivityError(f"clock {clock} has {width} bits in {self.path}")
                self.clock_codes[clock] = code
            for register in self.registers:
                code, self.widths[code] = self.code_of(variables, register.net, register.lsb + register.bits)
                self.watchers[code].append(register)
            watched = set(self.clock_codes.values()) | set(self.watchers)

            for line in stream:
                first_char = line[:1]
                if first_char in ("0", "1", "x", "z", "X", "Z"):
                    code = line[1:].strip()
                    if code in watched:
                        self.pending[code] = first_char.lower()
                elif first_char in ("b", "B"):
                    parts = line[1:].split()
                    if len(parts) != 2:
                        raise ActivityError(f"{self.path}: unparsed line {line.strip()!r}")
                    if parts[1] in watched:
                        self.pending[parts[1]] = parts[0].lower()
                elif first_char == "#":
                    self.close_step()
                    try:
                        self.time = int(line[1:])
                    except ValueError:
                        raise ActivityError(f"{self.path}: unparsed line {line.strip()!r}")
                elif first_char in ("r", "R"):
                    if len(line.split()) != 2:
                        raise ActivityError(f"{self.path}: unparsed line {line.strip()!r}")
                elif line.strip() not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", ""):
                    raise ActivityError(f"{self.path}: unparsed line {line.strip()!r}")
            self.close_step()

        if self.time is None or self.time < round((end_ns - ROUNDING_NS) * 1000 / step_ps):
            stop = 0.0 if self.time is None else self.time * step_ps / 1000
            raise ActivityError(f"{self.path} stops at {stop:.1f} ns, before the window closes at {end_ns:.1f} ns")
        for register in self.registers:
            register.edges = self.edges[self.clock_codes[register.clock]]
        return {clock: self.edges[code] for clock, code in self.clock_codes.items()}

    def close_step(self):
        if self.time is None or not self.pending:
            return
        pending, values = self.pending, self.values
        counted = self.first < self.time <= self.last
        rising = {code for code in self.clock_codes.values()
                  if code in pending and values.get(code) == "0" and pending[code] == "1"}
        changed = set()
        for code, new in pending.items():
            old = values.get(code)
            values[code] = new
            if not counted or old is None or code not in self.watchers:
                continue
            for register in self.watchers[code]:
                toggles = bit_changes(old, new, self.widths[code], register)
                if not toggles:
                    continue
                register.toggles += toggles
                if self.clock_codes[register.clock] in rising:
                    register.changes += 1
                    changed.add((register.net, register.clock))
                else:
                    register.stray += 1
        if counted:
            for code in rising:
                self.edges[code] += 1
            for key in changed:
                self.group_changes[key] += 1
        pending.clear()


def measure(args):
    registers = read_registers(args.registers)
    clocks = {clock: (driver, source) for clock, driver, source in read_table(args.clocks, CLOCK_COLUMNS)}
    unknown = sorted({register.clock for register in registers} - clocks.keys())
    if unknown:
        raise ActivityError(f"{args.clocks} lacks the clocks {' '.join(unknown)}")
    start_ns, end_ns = read_window(args.window)

    dump = Dump(args.vcd, args.scope, registers, sorted(clocks))
    edges = dump.read(start_ns, end_ns)

    # An input clock that never rises means a dead bench or a broken dump.
    # A gate may stay closed for the whole window, but then none of its
    # registers may change.
    dead = [clock for clock, (driver, source) in clocks.items() if driver == "input" and edges[clock] == 0]
    if dead:
        raise ActivityError(f"the input clocks {' '.join(dead)} never rise in the window of {args.vcd}")
    stray = [register for register in registers if register.stray]
    if stray:
        names = " ".join(register.name for register in stray[:5])
        raise ActivityError(f"{len(stray)} registers change away from a rising edge of their clock: {names}")

    write_results(args, registers, dump.group_changes, clocks, edges, start_ns, end_ns)


# =============================================================================
# Tables
# =============================================================================

def instance_of(net):
    """Instance path and the register's name inside its module."""
    levels = split_path(net)
    local = [levels.pop()]
    while len(levels) > 1 and re.fullmatch(r"\w+\[\d+\]", levels[-1]):
        local.insert(0, levels.pop())
    return ".".join(levels), ".".join(local)


class Group:
    def __init__(self, name, module):
        self.name = name
        self.module = module
        self.instances = set()
        self.bits = 0
        self.clocks = set()
        self.edges = 0
        self.changes = 0
        self.toggles = 0
        self.bit_edges = 0
        self.idle_bit_edges = 0

    def add(self, other):
        self.instances |= other.instances
        self.bits += other.bits
        self.clocks |= {wildcard(clock) for clock in other.clocks}
        self.edges += other.edges
        self.changes += other.changes
        self.toggles += other.toggles
        self.bit_edges += other.bit_edges
        self.idle_bit_edges += other.idle_bit_edges

    def row(self):
        share = 100.0 * self.changes / self.edges if self.edges else 0.0
        rate = self.toggles / self.bit_edges if self.bit_edges else 0.0
        return (self.name, self.module, len(self.instances), self.bits, " ".join(sorted(self.clocks)),
                self.edges, self.changes, f"{share:.1f}", f"{rate:.4f}", self.idle_bit_edges)


GROUP_COLUMNS = ("group", "module", "instances", "bits", "clock", "clock_edges", "change_edges",
                 "change_pct", "toggles_per_bit_edge", "idle_bit_edges")


def write_groups(path, groups):
    ordered = sorted(groups, key=lambda group: (-group.idle_bit_edges, group.name))
    with open(path, "w") as out:
        out.write("\t".join(GROUP_COLUMNS) + "\n")
        for group in ordered:
            out.write("\t".join(str(value) for value in group.row()) + "\n")


def write_results(args, registers, group_changes, clocks, edges, start_ns, end_ns):
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "registers.tsv", "w") as out:
        out.write("register\tmodule\tbits\tclock\tclock_edges\tchange_edges\tchange_pct\tbit_toggles\n")
        for register in registers:
            share = 100.0 * register.changes / register.edges if register.edges else 0.0
            out.write(f"{register.name}\t{register.module}\t{register.bits}\t{register.clock}\t{register.edges}\t"
                      f"{register.changes}\t{share:.1f}\t{register.toggles}\n")

    # A group is one register of one instance on one clock, with its slices
    # together, so that every port and slot keeps rows of its own. It changes
    # at an edge when any of its slices does. Slices of one register behind
    # gates of their own form a group for each gate.
    groups = {}
    for register in registers:
        key = (register.net, register.clock)
        group = groups.get(key)
        if group is None:
            group = groups[key] = Group(register.net, register.module)
            group.instances.add(instance_of(register.net)[0])
            group.clocks.add(register.clock)
            group.edges = register.edges
            group.changes = group_changes[key]
        group.bits += register.bits
        group.toggles += register.toggles
        group.bit_edges += register.bits * register.edges
    for group in groups.values():
        group.idle_bit_edges = group.bits * (group.edges - group.changes)

    # The module table sums the groups over ports, slots and every other
    # instance of the module.
    modules = {}
    for (net, clock), group in groups.items():
        name = f"{group.module}.{wildcard(instance_of(net)[1])}"
        modules.setdefault(name, Group(name, group.module)).add(group)

    write_groups(args.out / "instance_groups.tsv", groups.values())
    write_groups(args.out / "groups.tsv", modules.values())

    bits = sum(group.bits for group in groups.values())
    bit_edges = sum(group.bit_edges for group in groups.values())
    idle = sum(group.idle_bit_edges for group in groups.values())
    toggles = sum(group.toggles for group in groups.values())
    in_port = [register for register in registers if register.net.startswith("u_port0.")]
    at_top = [register for register in registers if not re.match(r"u_port\d+\.", register.net)]
    stopped = sorted(clock for clock, count in edges.items() if count == 0)

    lines = [
        f"Register activity of {args.revision.upper()}, bench run {args.run}",
        "",
        f"Window                        {start_ns:.1f} ns to {end_ns:.1f} ns",
        f"Registers                     {len(registers):>10}",
        f"  in u_port0                  {len(in_port):>10}  {sum(r.bits for r in in_port):>8} bits",
        f"  outside the ports           {len(at_top):>10}  {sum(r.bits for r in at_top):>8} bits",
        f"Register groups               {len(groups):>10}",
        f"Register bits                 {bits:>10}",
        f"Bit-clock-edges               {bit_edges:>10}",
        f"Bit-edges, group unchanged    {idle:>10}  {100.0 * idle / bit_edges:7.1f} %",
        f"Bit toggles                   {toggles:>10}  {toggles / bit_edges:7.4f} a bit-edge",
        f"Clocks                        {len(edges):>10}",
        f"  stopped for the window      {len(stopped):>10}",
        "",
        f"{'Clock':<42} {'Source':<26} {'Edges':>6} {'Registers':>9} {'Bits':>5}",
    ]
    for clock, count in sorted(edges.items(), key=lambda item: (-item[1], item[0])):
        own = [register for register in registers if register.clock == clock]
        source = clocks[clock][1] or "input"
        lines.append(f"{clock:<42} {source:<26} {count:>6} {len(own):>9} {sum(r.bits for r in own):>5}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")


# =============================================================================
# Commands
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="register activity of a bench run")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("list", help="list the registers of a flat netlist")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--sources", nargs="+", required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--clocks", type=Path, required=True)
    command.set_defaults(action=list_registers)

    command = commands.add_parser("measure", help="count clock edges and changes in a dump")
    command.add_argument("--registers", type=Path, required=True)
    command.add_argument("--clocks", type=Path, required=True)
    command.add_argument("--vcd", type=Path, required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--window", type=Path, required=True)
    command.add_argument("--revision", required=True)
    command.add_argument("--run", default="workload")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(action=measure)

    args = parser.parse_args()
    try:
        args.action(args)
    except ActivityError as error:
        print(f"register activity: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Power of one level by unit, kind and register group
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = ("tree buffers", "clock gates", "register clock pins", "register data",
         "logic", "hold buffers", "macros")


class BreakdownError(Exception):
    pass


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()}")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise BreakdownError(f"{path} lists no instance")
    return power


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # The annotation loop closes the list
            if line.startswith("foreach {objects setter}"):
                break
            found = pattern.match(line.strip())
            if not found:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()}")
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    return rates


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:] if ");" in text else text
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for found in statement.finditer(body):
        master, name = found.group(1), found.group(2)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(found.group(3))}
        cells[name] = (master, pins)
    if not cells:
        raise BreakdownError(f"{path}: no cell instances found")
    return cells


def output_rate(rates, name):
    for pin in ("QN", "Q"):
        if f"{name}.{pin}" in rates:
            return rates[f"{name}.{pin}"]
    return None


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_front" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# =============================================================================
# Breakdown
# =============================================================================

def breakdown(args):
    power = read_instances(args.instances)
    rates = read_activity(args.activity)
    cells = read_netlist(args.netlist)
    window_s = (args.to_ns - args.from_ns) * 1e-9
    if window_s <= 0:
        raise BreakdownError("the window is empty")

    missing = [name for name in power if name not in cells and not FILL_CELL.match(power[name][0])]
    if len(missing) > args.max_missing:
        raise BreakdownError(f"{len(missing)} powered instances are not in the netlist, e.g. {missing[:3]}")

    # Drivers and loads of each net
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    registers = {name for name, (master, _) in cells.items() if REGISTER_CELL.match(master)}
    clock_gates = {name for name, (master, _) in cells.items() if CLOCK_GATE_CELL.match(master)}

    # Tree cells drive register and gate clock pins, directly or through
    # other tree cells.
    tree = set()
    frontier = [pins.get("CLK") for name, (_, pins) in cells.items() if name in registers | clock_gates]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if not net or net in seen_nets:
            continue
        seen_nets.add(net)
        source = driver.get(net)
        if not source:
            continue
        name = source[0]
        master, pins = cells[name]
        if name in clock_gates:
            frontier.append(pins.get("CLK"))
        elif name not in registers:
            tree.add(name)
            frontier.extend(net for pin, net in pins.items() if pin == "A")

    # Logic takes the unit of the first register that it feeds
    unit = {}
    for name in sorted(registers | clock_gates):
        unit[name] = unit_of(name)
    for name in sorted(registers):
        stack = [net for pin, net in cells[name][1].items() if pin in ("D",)]
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if not source or source[0] in unit:
                continue
            unit[source[0]] = unit[name]
            stack.extend(net for pin, net in cells[source[0]][1].items() if pin not in OUTPUT_PINS)

    # Register clock-pin power, fitted per register cell from the clock and
    # output rates of all registers of that cell
    clock_pin_w = {}
    by_master = defaultdict(list)
    for name in registers:
        if name not in power:
            raise BreakdownError(f"register {name} has no power")
        master, pins = cells[name]
        clock_rate = rates.get(f"{name}.CLK")
        out_rate = output_rate(rates, name)
        if clock_rate is None or out_rate is None:
            raise BreakdownError(f"register {name} has no activity on its clock or output")
        by_master[master].append((name, clock_rate, out_rate))
    fits = {}
    for master, rows in by_master.items():
        matrix = numpy.array([[row[1], row[2]] for row in rows])
        internal = numpy.array([power[row[0]][1] for row in rows])
        if len(rows) < 10 or numpy.linalg.matrix_rank(matrix) < 2:
            energy = numpy.array([internal.sum() / max(matrix[:, 0].sum(), 1.0), 0.0])
        else:
            energy = numpy.linalg.lstsq(matrix, internal, rcond=None)[0]
        energy = numpy.clip(energy, 0.0, None)
        fits[master] = energy
        for name, clock_rate, out_rate in rows:
            clock_pin_w[name] = min(power[name][1], energy[0] * clock_rate)

    # Sums
    kind_w = defaultdict(float)
    unit_kind_w = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, (master, internal, switching, leakage, total) in power.items():
        if FILL_CELL.match(master):
            continue
        if master.startswith("fakeram") or master.startswith("acs_port"):
            kind = "macros"
        elif name in clock_gates:
            kind = "clock gates"
        elif name in tree:
            kind = "tree buffers"
        elif name in registers:
            kind = None
        elif re.match(r"^hold\d+$", name):
            kind = "hold buffers"
        else:
            kind = "logic"
        where = unit.get(name, "unattributed")
        if kind is None:
            clock = clock_pin_w[name]
            kind_w["register clock pins"] += clock
            kind_w["register data"] += total - clock
            unit_kind_w[where]["register clock pins"] += clock
            unit_kind_w[where]["register data"] += total - clock
            counts["register clock pins"] += 1
            counts["register data"] += 1
        else:
            kind_w[kind] += total
            unit_kind_w[where][kind] += total
            counts[kind] += 1

    # Register groups
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    for name in registers:
        master, pins = cells[name]
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += rates[f"{name}.CLK"] / 2.0 * window_s
        group[2] += output_rate(rates, name) * window_s
        group[3] += power[name][4] * 1e3
        group[4].add(pins["CLK"])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total_cells = sum(kind_w[kind] for kind in KINDS if kind != "macros")
    with open(out / "kinds.tsv", "w") as table:
        table.write("kind\tinstances\tpower_mw\tshare_of_cells_pct\n")
        for kind in KINDS:
            share = 100.0 * kind_w[kind] / total_cells if kind != "macros" else float("nan")
            table.write(f"{kind}\t{counts[kind]}\t{kind_w[kind] * 1e3:.3f}\t{share:.1f}\n")
        table.write(f"cells\t-\t{total_cells * 1e3:.3f}\t100.0\n")
    with open(out / "units.tsv", "w") as table:
        table.write("unit\t" + "\t".join(kind.replace(" ", "_") + "_mw" for kind in KINDS) + "\tcells_mw\n")
        for where in sorted(unit_kind_w, key=lambda key: -sum(unit_kind_w[key][kind] for kind in KINDS if kind != "macros")):
            row = unit_kind_w[where]
            table.write(where + "\t" + "\t".join(f"{row[kind] * 1e3:.3f}" for kind in KINDS)
                        + f"\t{sum(row[kind] for kind in KINDS if kind != 'macros') * 1e3:.3f}\n")
    with open(out / "register_groups.tsv", "w") as table:
        table.write("group\tbits\tclock_nets\tbit_clock_edges\tbit_changes\tchange_pct\tunchanged_bit_edges\tpower_mw\n")
        rows = []
        for name, (bits, edges, changes, milliwatts, nets) in groups.items():
            unchanged = max(edges - changes, 0.0)
            rows.append((unchanged, name, bits, len(nets), edges, changes, milliwatts))
        for unchanged, name, bits, nets, edges, changes, milliwatts in sorted(rows, reverse=True):
            share = 100.0 * changes / edges if edges else 0.0
            table.write(f"{name}\t{bits}\t{nets}\t{edges:.0f}\t{changes:.0f}\t{share:.1f}\t{unchanged:.0f}\t{milliwatts:.3f}\n")
    with open(out / "register_fit.tsv", "w") as table:
        table.write("cell\tregisters\tclock_pin_fj_per_toggle\toutput_fj_per_toggle\n")
        for master, energy in sorted(fits.items()):
            table.write(f"{master}\t{len(by_master[master])}\t{energy[0] * 1e15:.3f}\t{energy[1] * 1e15:.3f}\n")
    print(f"cells {total_cells * 1e3:.3f} mW, {len(registers)} registers, {len(tree)} tree cells, "
          f"{len(clock_gates)} clock gates, {counts['hold buffers']} hold buffers; tables in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--max-missing", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        breakdown(args)
    except (BreakdownError, OSError) as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# idle_power.py
# Windows, sources and verdict of the idle-power check
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Window bounds printed by the bench
WINDOWS = {
    "idle":     ("idle_start_ns", "idle_end_ns"),
    "workload": ("traffic_start_ns", "traffic_end_ns"),
}

# Power groups of standard cells
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")

# Least share of pins annotated from the dump
MIN_ANNOTATED_PCT = 95.0


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path.read_text(errors="replace")


def figures(text):
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
        try:
            found[name] = float(value)
        except ValueError:
            raise CheckError(f"cannot read the figure {name} {value}")
    return found


# =============================================================================
# Sources
# =============================================================================

def prepare(args):
    netlist = read_text(args.netlist)
    station = read_text(args.station)

    # The partition netlist takes a module name of its own, and only u_port0
    # of a copy of the top is bound to it. The other ports stay RTL.
    header = re.compile(rf"^module {re.escape(args.module)} \(", re.M)
    if len(header.findall(netlist)) != 1:
        raise CheckError(f"{args.netlist} does not define module {args.module} exactly once")
    netlist = header.sub(f"module {args.module}_netlist (", netlist)

    instance = re.compile(rf"^(\s*){re.escape(args.module)}(\s+{re.escape(args.instance)}\s*\()", re.M)
    if len(instance.findall(station)) != 1:
        raise CheckError(f"{args.station} does not instantiate {args.module} {args.instance} exactly once")
    station = instance.sub(rf"\g<1>{args.module}_netlist\g<2>", station)

    args.out_netlist.write_text(netlist)
    args.out_station.write_text(station)
    print(f"{args.instance} of {args.station} bound to the netlist {args.netlist}")


# =============================================================================
# Windows
# =============================================================================

def window(args):
    text = read_text(args.log)
    start_name, end_name = WINDOWS[args.run]
    found = figures(text)
    if start_name not in found or end_name not in found:
        raise CheckError(f"{args.log} gives no {start_name} and {end_name}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"the bench did not pass in {args.log}")
    start, end = found[start_name], found[end_name]
    if end <= start:
        raise CheckError(f"{args.log} gives an empty window, {start} ns to {end} ns")
    print(f"{start:.1f} {end:.1f}")


def check_dump(args):
    reference = figures(read_text(args.reference))
    text = read_text(args.log)
    seen = figures(text)
    start_name, end_name = WINDOWS[args.run]
    for name in (start_name, end_name):
        if name not in seen:
            raise CheckError(f"{args.log} gives no {name}, so the run stopped before its window closed")
        if seen[name] != reference.get(name):
            raise CheckError(f"{name} is {seen[name]} in {args.log} but {reference.get(name)} in {args.reference}")
    if not re.search(r"^DUMP window ", text, re.M):
        raise CheckError(f"{args.log} has no closed dump")
    if re.search(r"^(MISMATCH|BENCH FAIL)", text, re.M):
        raise CheckError(f"the bench reports mismatches in {args.log}")
    print(f"{args.run} window {seen[start_name]:.1f} ns to {seen[end_name]:.1f} ns, as in the RTL run")


# =============================================================================
# Verdict
# =============================================================================

def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_power(case):
    report = case / "power.json"
    groups = read_json(report)
    for group in CELL_GROUPS + OTHER_GROUPS + ("Total",):
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{report} has no {group} group")
    cells = sum(float(groups[group]["total"]) for group in CELL_GROUPS)
    total = float(groups["Total"]["total"])
    others = sum(float(groups[group]["total"]) for group in OTHER_GROUPS)
    if abs(cells + others - total) > 0.01 * total:
        raise CheckError(f"the groups of {report} do not add up to its total")

    # The macro group must hold the blocks and nothing else, so that no
    # standard cell is left out with them and no block is counted as one.
    blocks = read_json(case / "blocks.json")
    if not blocks:
        raise CheckError(f"{case / 'blocks.json'} lists no block")
    block_total = sum(float(block["total"]) for block in blocks)
    macro = float(groups["Macro"]["total"])
    if abs(block_total - macro) > 0.01 * max(macro, 1e-9):
        raise CheckError(f"the macro group of {report} is {1000 * macro:.3f} mW, "
                         f"but its {len(blocks)} blocks take {1000 * block_total:.3f} mW")

    log = case / "power.log"
    text = read_text(log)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{log} has no activity annotation counts")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < MIN_ANNOTATED_PCT:
        raise CheckError(f"only {share:.1f} % of the pins take their activity from the dump in {log}, "
                         f"below {MIN_ANNOTATED_PCT:.0f} %")
    return 1000.0 * cells, 1000.0 * macro, share


def verdict(args):
    name = f"idle-power {args.level}"

    # Parts of the level: its own cells, then any partitions counted in
    parts = [(f"{args.level} own" if args.partition else args.level, args.idle, args.full, 1)]
    if args.partition:
        label, idle_case, full_case, count = args.partition
        parts.append((f"{label} x {count}", Path(idle_case), Path(full_case), int(count)))

    rows = []
    try:
        for label, idle_case, full_case, count in parts:
            idle, idle_blocks, idle_share = read_power(idle_case)
            full, full_blocks, full_share = read_power(full_case)
            if full <= 0.0:
                raise CheckError(f"full-load power in {full_case} is not positive")
            rows.append((label, count * idle, count * full, min(idle_share, full_share),
                         count * idle_blocks, count * full_blocks))
    except (CheckError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    idle = sum(row[1] for row in rows)
    full = sum(row[2] for row in rows)
    ratio = 100.0 * idle / full

    print(f"Standard-cell power of {args.level} at the typical corner, blocks left out.")
    for note in args.note:
        print(note)
    print()
    print(f"{'part':<18}{'idle mW':>10}{'full mW':>10}{'ratio %':>10}{'blocks idle mW':>16}"
          f"{'blocks full mW':>16}{'annotated %':>13}")
    for label, part_idle, part_full, share, blocks_idle, blocks_full in rows:
        print(f"{label:<18}{part_idle:>10.3f}{part_full:>10.3f}{100.0 * part_idle / part_full:>10.2f}"
              f"{blocks_idle:>16.3f}{blocks_full:>16.3f}{share:>13.1f}")
    if len(rows) > 1:
        print(f"{'total':<18}{idle:>10.3f}{full:>10.3f}{ratio:>10.2f}")
    print()
    result = "PASS" if ratio <= args.limit else "FAIL"
    print(f"{result} {name}: idle {idle:.3f} mW is {ratio:.2f} % of full load {full:.3f} mW "
          f"(limit {args.limit:g} %)")
    return 0 if result == "PASS" else 1


# =============================================================================
# Commands
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle-power check of one level.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="bind one instance of the top to a netlist")
    command.add_argument("--netlist", required=True, type=Path)
    command.add_argument("--station", required=True, type=Path)
    command.add_argument("--module", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--out-netlist", required=True, type=Path)
    command.add_argument("--out-station", required=True, type=Path)
    command.set_defaults(action=prepare)

    command = commands.add_parser("window", help="print the window of a passing RTL run")
    command.add_argument("--run", required=True, choices=sorted(WINDOWS))
    command.add_argument("--log", required=True, type=Path)
    command.set_defaults(action=window)

    command = commands.add_parser("check-dump", help="hold a netlist run to the window of the RTL run")
    command.add_argument("--run", required=True, choices=sorted(WINDOWS))
    command.add_argument("--log", required=True, type=Path)
    command.add_argument("--reference", required=True, type=Path)
    command.set_defaults(action=check_dump)

    command = commands.add_parser("verdict", help="compare idle and full-load power")
    command.add_argument("--level", required=True)
    command.add_argument("--idle", required=True, type=Path, help="folder of the idle case")
    command.add_argument("--full", required=True, type=Path, help="folder of the full-load case")
    command.add_argument("--limit", required=True, type=float)
    command.add_argument("--partition", nargs=4, metavar=("LABEL", "IDLE", "FULL", "COUNT"),
                         help="partition cases counted into the level")
    command.add_argument("--note", action="append", default=[])
    command.set_defaults(action=verdict)

    args = parser.parse_args()
    try:
        status = args.action(args)
    except CheckError as error:
        sys.exit(f"idle_power {args.command}: {error}")
    sys.exit(status or 0)


if __name__ == "__main__":
    main()

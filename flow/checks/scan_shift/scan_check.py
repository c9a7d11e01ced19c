#!/usr/bin/env python3
# =============================================================================
# scan_check.py
# Chain lengths and patterns of a scan shift trace
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4
MIN_BITS = 256
MARGIN = 512
ROW = re.compile(r"^(\d+)\s+(\S+ (?:rise|fall))\s+(\d+)(?:\s+\S+)?$")
HEADER = re.compile(r"^chain\s+domain\s+flops(\s+first)?$")


class CheckError(Exception):
    pass


def read_chain_report(path):
    if not path.is_file():
        raise CheckError(f"missing chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or HEADER.match(line):
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain = int(match.group(1))
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = int(match.group(3))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def expected_lengths(port_report, station_report):
    port = read_chain_report(port_report)
    if sorted(port) != list(range(len(port))):
        raise CheckError(f"{port_report}: chains are not numbered 0 to {len(port) - 1}")
    if station_report is None:
        return port

    # The first chains of the top run through the partitions in order
    expected = {}
    for partition in range(PARTITIONS):
        for chain, flops in port.items():
            expected[partition * len(port) + chain] = flops
    station = read_chain_report(station_report)
    for chain, flops in station.items():
        if chain in expected:
            raise CheckError(f"{station_report}: chain {chain} is a partition chain")
        expected[chain] = flops
    if sorted(expected) != list(range(len(expected))):
        raise CheckError(f"{station_report}: chains are not numbered 0 to {len(expected) - 1}")
    return expected


def read_trace(path):
    if not path.is_file():
        raise CheckError(f"missing trace {path}")
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"^chains \d+$", lines[0]):
        raise CheckError(f"{path}: no chain count on the first line")
    chains = int(lines[0].split()[1])
    if len(lines) < 2 or not re.match(r"^end \d+$", lines[-1]):
        raise CheckError(f"{path}: the trace has no end line, so the run did not finish")
    cycles = int(lines[-1].split()[1])
    rows = lines[1:-1]
    if len(rows) != cycles:
        raise CheckError(f"{path}: {len(rows)} cycles written, {cycles} announced")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, row in enumerate(rows, 2):
        fields = row.split()
        if len(fields) != 2 or any(len(field) != chains for field in fields):
            raise CheckError(f"{path}:{number}: unparsed line '{row}'")
        if not re.fullmatch(r"[01]+", fields[0]):
            raise CheckError(f"{path}:{number}: scan inputs not 0 or 1")
        for chain in range(chains):
            inputs[chain].append(fields[0][chains - 1 - chain])
            outputs[chain].append(fields[1][chains - 1 - chain].lower())
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(shifted_in, shifted_out):
    """Smallest delay at which the output repeats the input to the end."""
    cycles = len(shifted_in)
    inverted = invert(shifted_in)
    for delay in range(1, cycles - MIN_BITS + 1):
        tail = shifted_out[delay:]
        if tail == shifted_in[:cycles - delay]:
            return delay, False
        if tail == inverted[:cycles - delay]:
            return delay, True
    return None, None


def diagnose(shifted_in, shifted_out):
    cycles = len(shifted_out)
    last = shifted_out[-1]
    run = len(shifted_out) - len(shifted_out.rstrip(last))
    if last in "xz" and run > 0:
        return f"scan_out is {last.upper()} in the last {run} cycles"
    if run >= 64:
        return f"scan_out stays at {last} over the last {run} of {cycles} cycles"

    # Delay that repeats the input over the longest final stretch
    best = (0, 0, False)
    inverted = invert(shifted_in)
    for delay in range(1, cycles):
        for polarity, source in ((False, shifted_in), (True, inverted)):
            length = 0
            while length < cycles - delay and shifted_out[cycles - 1 - length] == source[cycles - 1 - length - delay]:
                length += 1
            if length > best[1]:
                best = (delay, length, polarity)
    delay, length, polarity = best
    kind = "inverted" if polarity else "as shifted in"
    return f"the input comes out {kind} after {delay} cycles over only the last {length} cycles"


def check(args):
    expected = expected_lengths(args.port_report, args.station_report)
    inputs, outputs = read_trace(args.trace)
    if len(inputs) != len(expected):
        raise CheckError(f"{args.trace}: {len(inputs)} chains, the chain reports give {len(expected)}")

    lines = []
    failures = 0
    for chain in range(len(expected)):
        flops = expected[chain]
        delay, inverting = measure(inputs[chain], outputs[chain])
        label = f"scan-shift {args.level} chain {chain}"
        if delay is None:
            failures += 1
            lines.append(f"FAIL {label}: no shift delay reproduces the input "
                         f"(report {flops} flops), {diagnose(inputs[chain], outputs[chain])}")
            continue
        intact = len(inputs[chain]) - delay
        parity = "inverting" if inverting else "non-inverting"
        detail = f"{delay} flops (report {flops}), {parity}, {intact} bits out intact"
        faults = []
        if delay != flops:
            faults.append(f"length {delay} is not the reported {flops}")
        if inverting != (flops % 2 == 1):
            faults.append(f"{parity} where {flops} inverting stages must be "
                          f"{'inverting' if flops % 2 else 'non-inverting'}")
        if intact < MIN_BITS:
            faults.append(f"fewer than {MIN_BITS} pattern bits came out")
        if faults:
            failures += 1
            lines.append(f"FAIL {label}: {detail}, {', '.join(faults)}")
        else:
            lines.append(f"PASS {label}: {detail}")

    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append(f"scan-shift {args.level}: {verdict}, {len(expected) - failures} of {len(expected)} chains "
                 f"shift intact over {len(inputs[0])} cycles")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="Check a scan shift trace against the chain reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    cycles = commands.add_parser("cycles", help="print the shift cycles that the reports need")
    run = commands.add_parser("check", help="check a trace")
    for command in (cycles, run):
        command.add_argument("--port-report", required=True, type=Path)
        command.add_argument("--station-report", type=Path)
    run.add_argument("--trace", required=True, type=Path)
    run.add_argument("--level", required=True)
    run.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        if args.command == "cycles":
            print(max(expected_lengths(args.port_report, args.station_report).values()) + MARGIN)
            return 0
        failures, lines = check(args)
    except CheckError as error:
        if args.command == "cycles":
            print(error, file=sys.stderr)
            return 1
        failures, lines = 1, [f"FAIL scan-shift {args.level}: {error}"]

    print("\n".join(lines))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

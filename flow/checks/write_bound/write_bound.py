#!/usr/bin/env python3
# =============================================================================
# write_bound.py
# Slowest core period that keeps the table-write bound
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

SUMMARY = re.compile(r"^table commits, (.+): \d+, longest (\d+) APB cycles \(bound \d+\)$")
HELD_ACCESSES = re.compile(r"^core accesses with an egress held: longest (\d+) APB cycles")
OVER_BOUND = re.compile(r"^MISMATCH cycle \d+: commit to \w+ took (\d+) APB cycles, above the bound of \d+ \((.+)\)$")
FAILURE = re.compile(r"^(MISMATCH cycle \d+: .*|too many mismatches, run stopped|watchdog: .*)$")
MISMATCH_TOTAL = re.compile(r"^(\d+) mismatches$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


class CheckError(Exception):
    pass


def clock_periods(design):
    if not design.is_file():
        raise CheckError(f"missing design file {design}")
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in json.loads(design.read_text())["clocks"]}
    for port in ("clk", "apb_pclk"):
        if port not in clocks:
            raise CheckError(f"{design} gives no period for {port}")
    return clocks["clk"], clocks["apb_pclk"]


# =============================================================================
# Runs
# =============================================================================

class Run:
    def __init__(self, period_ps, order):
        self.period_ps = period_ps
        self.order = order
        self.status = None
        self.seconds = 0.0
        self.longest = {}
        self.over = {}
        self.held_accesses = None
        self.failures = []
        self.mismatches = 0
        self.verdict = None
        self.outcome = None

    @property
    def period(self):
        return f"{self.period_ps / 1000:.3f}"


def simulate(command, plusargs, run, logs):
    log = logs / f"period_{run.period}.log"
    start = time.monotonic()
    with log.open("w") as output:
        result = subprocess.run(command + plusargs + [f"+period_ns={run.period}"],
                                stdout=output, stderr=subprocess.STDOUT)
    run.seconds = time.monotonic() - start
    run.status = result.returncode
    return log.read_text(errors="replace")


def parse(text, run):
    for line in text.splitlines():
        line = line.strip()
        match = SUMMARY.match(line)
        if match:
            run.longest[match.group(1)] = int(match.group(2))
        match = HELD_ACCESSES.match(line)
        if match:
            run.held_accesses = int(match.group(1))
        match = OVER_BOUND.match(line)
        if match:
            scenario = match.group(2)
            run.over[scenario] = max(run.over.get(scenario, 0), int(match.group(1)))
        match = MISMATCH_TOTAL.match(line)
        if match:
            run.mismatches = int(match.group(1))
        match = VERDICT.match(line)
        if match:
            run.verdict = match.group(1)
        if FAILURE.match(line):
            run.failures.append(line)


# A run keeps the bound when every named scenario printed its figure within
# it. One printed span above the bound breaks it, even when the bench then
# stopped on its error limit before the scenario's figure line.
def judge(run, scenarios, bound):
    if run.status != 0 or run.verdict is None:
        run.outcome = "crash"
        return
    spans = {}
    for scenario in scenarios:
        values = [value for value in (run.longest.get(scenario), run.over.get(scenario)) if value is not None]
        if values:
            spans[scenario] = max(values)
    if any(span > bound for span in spans.values()):
        run.outcome = "broken"
    elif all(scenario in run.longest for scenario in scenarios):
        run.outcome = "kept"
    else:
        run.outcome = "no figure"


def longest(run, scenario):
    values = [value for value in (run.longest.get(scenario), run.over.get(scenario)) if value is not None]
    if not values:
        return "-"
    text = str(max(values))
    if scenario not in run.longest:
        text += "*"
    return text


# =============================================================================
# Search
# =============================================================================

def search(args, command, logs):
    nominal_ps = round(args.nominal_ns * 1000)
    slow_ps = round(args.slow_ns * 1000)
    runs = []

    def measure(period_ps):
        run = Run(period_ps, len(runs) + 1)
        text = simulate(command, args.plusarg, run, logs)
        parse(text, run)
        judge(run, args.scenario, args.bound)
        runs.append(run)
        print(f"  {run.order:2d}  {run.period} ns  {run.outcome:9s}  {run.seconds:5.1f} s", flush=True)
        return run

    # Both ends first, the nominal one building the bench
    low = measure(nominal_ps)
    if low.outcome == "broken":
        return runs, None, None, f"the bound is not kept at the nominal period of {low.period} ns"
    if low.outcome != "kept":
        return runs, None, None, f"the run at the nominal period of {low.period} ns ended as {low.outcome}"
    high = measure(slow_ps)
    if high.outcome != "broken":
        return runs, None, None, f"the slow end of {high.period} ns does not break the bound ({high.outcome})"

    while high.period_ps - low.period_ps > args.step_ps:
        run = measure((low.period_ps + high.period_ps) // 2)
        if run.outcome == "kept":
            low = run
        elif run.outcome == "broken":
            high = run
        else:
            return runs, low, high, f"the run at {run.period} ns ended as {run.outcome}"
    return runs, low, high, None


# =============================================================================
# Report
# =============================================================================

def derivation(args, apb_period_ns):
    core_cycles = args.bound - args.access_cycles - args.crossing_cycles
    acknowledge = args.request_edges + args.acknowledge_edges
    window_ns = core_cycles * apb_period_ns
    derived_ns = window_ns / acknowledge
    nominal_ns = acknowledge * args.nominal_ns
    text = (
        f"The bound of {args.bound} APB cycles of {apb_period_ns:g} ns holds the setup cycle and the first access "
        f"cycle ({args.access_cycles}), the cycles of the core domain, and the crossing of the acknowledge with the "
        f"ready register ({args.crossing_cycles}). The core domain therefore has {args.bound} - {args.access_cycles} - "
        f"{args.crossing_cycles} = {core_cycles} APB cycles, {window_ns:g} ns, from the APB edge that sets the request "
        f"at the end of the first access cycle. In the worst case of the Station Specification, Section 16.2 (a port "
        f"with every slot full), the synchronized request is high at most {args.request_edges} core edges after that "
        f"edge and the bridge acknowledge is set {args.acknowledge_edges} edges later, {acknowledge} core cycles in "
        f"all. The acknowledge must be set within the {window_ns:g} ns, so the core period may be at most "
        f"{window_ns:g} ns / {acknowledge} = {derived_ns:.3f} ns. At the nominal {args.nominal_ns:.3f} ns the "
        f"acknowledge is set after {nominal_ns:.1f} ns, {abs(window_ns - nominal_ns):.1f} ns "
        f"{'inside' if nominal_ns <= window_ns else 'beyond'} the window."
    )
    return derived_ns, textwrap.wrap(text, 78)


def report(args, command, runs, low, high, problem, apb_period_ns, seconds):
    derived_ns, derivation_lines = derivation(args, apb_period_ns)
    measured_ns = low.period_ps / 1000 if problem is None else None
    passed = measured_ns is not None and measured_ns >= derived_ns - 1e-9

    out = [f"Table-write bound of {args.label} ({args.source}), {args.bound} APB cycles", ""]
    out += ["Scenarios: " + ", ".join(f"'{scenario}'" for scenario in args.scenario)]
    out += [f"Search: bisection between {args.nominal_ns:.3f} ns and {args.slow_ns:.3f} ns to {args.step_ps} ps", ""]

    # Result
    out += ["1 Result", "", "The measured and derived slowest core periods are as follows.", ""]
    out += [f"{'Figure':36s}{'Period':>10s}"]
    out += [f"{'Derived from Section 16.2':36s}{derived_ns:7.3f} ns"]
    if measured_ns is not None:
        out += [f"{'Measured, slowest that keeps it':36s}{measured_ns:7.3f} ns"]
        out += [f"{'Measured, fastest that breaks it':36s}{high.period_ps / 1000:7.3f} ns"]
        out += [f"{'Measured over derived':36s}{(measured_ns - derived_ns) * 1000:+7.0f} ps"]
    else:
        out += [f"{'Measured, slowest that keeps it':36s}{'none':>10s}"]
    out += ["", "2 Derivation", ""] + derivation_lines + [""]

    # Runs, by period
    codes = {scenario: f"S{index + 1}" for index, scenario in enumerate(args.scenario)}
    out += ["3 Runs", ""]
    legend = ", ".join(f"{code} is '{scenario}'" for scenario, code in codes.items())
    out += textwrap.wrap(
        f"The following table gives the longest write of each scenario in APB cycles, by core period. {legend}, "
        "and A is the longest core access behind a held egress. A span marked * was read from a failure line, "
        "because the bench stopped at its error limit before the scenario's figure line.", 78)
    out += [""]
    header = f"{'Period ns':>9s}  {'Run':>3s}  " + "  ".join(f"{code:>4s}" for code in codes.values())
    header += f"  {'A':>3s}  {'Bound':9s}  {'Bench':5s}  {'Mismatches':>10s}  {'Seconds':>7s}"
    out += [header, "-" * len(header)]
    for run in sorted(runs, key=lambda item: item.period_ps):
        row = f"{run.period:>9s}  {run.order:3d}  " + "  ".join(f"{longest(run, scenario):>4s}" for scenario in args.scenario)
        accesses = "-" if run.held_accesses is None else str(run.held_accesses)
        row += f"  {accesses:>3s}  {run.outcome:9s}  {run.verdict or '-':5s}  {run.mismatches:10d}  {run.seconds:7.1f}"
        out += [row]
    out += ["", f"{len(runs)} run{'' if len(runs) == 1 else 's'} of one build took {seconds:.0f} s, "
            "the first of them with the build.", ""]

    # Failure lines, one example of each kind
    out += ["4 Failure Lines", ""]
    for run in sorted(runs, key=lambda item: item.period_ps):
        notes = []
        if run.status != 0:
            notes.append(f"the simulator exited with status {run.status}")
        if run.verdict is None:
            notes.append("no BENCH line")
        kinds = {}
        for line in run.failures:
            kinds.setdefault(re.sub(r"\b[0-9a-f]*[0-9][0-9a-f]*\b", "N", line), []).append(line)
        if not kinds and not notes:
            out += [f"{run.period} ns: none"]
            continue
        out += [f"{run.period} ns: " + ", ".join(notes + [f"{len(run.failures)} line{'' if len(run.failures) == 1 else 's'}"])]
        for examples in kinds.values():
            out += [f"  {len(examples):3d} x  {examples[0]}"]
    out += ["", "Simulator: " + " ".join(command)]
    out += ["Plusargs: " + " ".join(args.plusarg) + " +period_ns=PERIOD", ""]

    # Verdict
    if problem is not None:
        out += [f"FAIL write-bound-margin {args.label}: {problem}"]
    elif passed:
        out += [f"PASS write-bound-margin {args.label}: every named write keeps {args.bound} APB cycles up to "
                f"{measured_ns:.3f} ns, at or above the derived {derived_ns:.3f} ns"]
    else:
        out += [f"FAIL write-bound-margin {args.label}: the bound breaks at {high.period_ps / 1000:.3f} ns, "
                f"below the derived {derived_ns:.3f} ns"]
    return "\n".join(out) + "\n", passed


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scenario", action="append", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--bound", type=int, required=True)
    parser.add_argument("--access-cycles", type=int, required=True)
    parser.add_argument("--crossing-cycles", type=int, required=True)
    parser.add_argument("--request-edges", type=int, required=True)
    parser.add_argument("--acknowledge-edges", type=int, required=True)
    parser.add_argument("--slow-ns", type=float, required=True)
    parser.add_argument("--step-ps", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    try:
        args.nominal_ns, apb_period_ns = clock_periods(args.design)
    except CheckError as error:
        print(f"FAIL write-bound-margin {args.label}: {error}")
        return 1
    logs = args.out / "runs"
    logs.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    runs, low, high, problem = search(args, command, logs)
    text, passed = report(args, command, runs, low, high, problem, apb_period_ns, time.monotonic() - start)
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

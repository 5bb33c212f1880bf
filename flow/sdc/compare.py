#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="LEVEL/MODE/CORNER")
parser.add_argument("--reference", required=True, help="port slacks of the session through the installation")
parser.add_argument("--standalone", required=True, help="port slacks of the plain sta session")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--pins", help="reference pins of the standalone SDC, for the sign-off comparison")
parser.add_argument("--signoff", help="sign-off's timing folder of this mode and corner")
args = parser.parse_args()

COLUMNS = ["setup_ps", "hold_ps", "endpoint_setup_ps", "endpoint_hold_ps"]
WORDS = ("clock", "constant", "-")
failures = []


def stop(message):
    print(f"FAIL sdc/{args.label}: {message}")
    sys.exit(1)


def value(text):
    if text in WORDS:
        return text
    return math.inf if text == "INF" else float(text)


def read(path):
    try:
        with open(path) as file:
            reader = csv.reader(file, delimiter="\t")
            if next(reader, None) != ["port", "direction"] + COLUMNS:
                raise ValueError("no header")
            rows = {}
            for number, row in enumerate(reader, 2):
                if len(row) != 2 + len(COLUMNS):
                    raise ValueError(f"line {number} unparsed")
                rows[row[0]] = dict(zip(COLUMNS, map(value, row[2:])))
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if not rows:
        stop(f"{path} holds no port")
    return rows


def apart(got, expected):
    if isinstance(got, str) or isinstance(expected, str) or math.isinf(got) or math.isinf(expected):
        return 0.0 if got == expected else math.inf
    return abs(got - expected)


# the plain sta session against the session through the installation
reference = read(args.reference)
standalone = read(args.standalone)
for port in sorted(set(reference) ^ set(standalone)):
    failures.append(f"{port} is in one session only")
worst = 0.0
timed = {"setup_ps": 0, "hold_ps": 0}
for port in sorted(set(reference) & set(standalone)):
    for column in COLUMNS:
        expected, got = reference[port][column], standalone[port][column]
        difference = apart(got, expected)
        if difference > args.tolerance:
            failures.append(f"{column.removesuffix('_ps')}/{port} standalone {got} reference {expected} ps")
        elif math.isfinite(difference):
            worst = max(worst, difference)
        if column in timed and isinstance(got, float) and math.isfinite(got):
            timed[column] += 1
for column, count in timed.items():
    if not count:
        failures.append(f"no port is timed for {column.removesuffix('_ps')}")
summary = (f"{len(standalone)} ports, {timed['setup_ps']} timed for setup and {timed['hold_ps']} for hold, at most "
           f"{worst:.3f} ps from the reference session (tolerance {args.tolerance} ps)")

# sign-off's own figures: the slack of each endpoint's worst path, the port as its end or start,
# and the register that at_mean_arrival took for each clock
if args.signoff:
    facts = Path(args.signoff) / "sta.tsv"
    try:
        lines = [line.split("\t") for line in facts.read_text().splitlines()]
    except OSError as error:
        stop(f"cannot read sign-off's {facts}: {error}")
    if not lines or lines[-1] != ["end"]:
        stop(f"sign-off's {facts} is not complete")
    signed = {}
    nearest = {}
    for fields in lines:
        if fields[0] == "slack":
            if len(fields) != 7:
                stop(f"unparsed line in {facts}: {' '.join(fields)}")
            side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
            column = "endpoint_setup_ps" if side == "max" else "endpoint_hold_ps"
            for pin in {end, start} & set(standalone):
                signed[pin, column] = min(slack, signed.get((pin, column), math.inf))
        elif fields[0] == "nearest":
            clock, _, pin = fields[1].partition(",")
            nearest[clock] = pin
    if not signed:
        stop(f"sign-off's {facts} times no port")
    matched = 0
    farthest = 0.0
    for (port, column), slack in sorted(signed.items()):
        got = standalone[port][column]
        difference = apart(got, slack)
        if difference > args.tolerance:
            failures.append(f"signoff/{column.removeprefix('endpoint_').removesuffix('_ps')}/{port} standalone {got} "
                            f"sign-off {slack:.3f} ps")
        else:
            matched += 1
            farthest = max(farthest, difference)
    for port in standalone:
        for column in ("endpoint_setup_ps", "endpoint_hold_ps"):
            if isinstance(standalone[port][column], float) and (port, column) not in signed:
                failures.append(f"signoff/{column.removeprefix('endpoint_').removesuffix('_ps')}/{port} is timed "
                                "here and not in sign-off")
    if args.pins:
        with open(args.pins) as file:
            resolved = {row["clock"]: row["pin"] for row in csv.DictReader(file, delimiter="\t")}
        if resolved != nearest:
            failures.append(f"signoff/pins: the SDC counts from {resolved}, sign-off from {nearest}")
    summary += (f"; {matched} port figures of sign-off's {args.signoff} within {args.tolerance} ps, at most "
                f"{farthest:.3f} ps apart, reference pins {'as' if args.pins else 'not compared with'} sign-off's")

for failure in failures:
    print(f"FAIL sdc/{args.label}/{failure}")
if failures:
    sys.exit(1)
print(f"PASS sdc/{args.label}: {summary}")

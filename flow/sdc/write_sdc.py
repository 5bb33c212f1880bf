#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--committed", required=True)
parser.add_argument("--pins", required=True, help="reference pins from flow/sdc/reference.tcl")
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
parser.add_argument("--target", required=True, help="make target, for the first line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL sdc: {message}")
    sys.exit(1)


with open(args.pins) as file:
    pins = {row["variable"]: row for row in csv.DictReader(file, delimiter="\t")}
if not pins:
    fail(f"{args.pins} names no reference pin")

lines = Path(args.committed).read_text().splitlines()
resolved = []
propagated_at = None
skip_blank = False
for line in lines:
    if skip_blank and not line.strip():
        skip_blank = False
        continue
    skip_blank = False
    if re.match(r"\s*source\s+/opt/signoff/sdc\.tcl\s*$", line):
        skip_blank = True
        continue
    if re.match(r"\s*source\b", line):
        fail(f"{args.committed} sources another file: {line.strip()}")
    found = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
    if found:
        variable, clock = found.groups()
        if variable not in pins or pins[variable]["clock"] != clock:
            fail(f"{args.pins} has no reference pin for {variable} ({clock})")
        pin = pins[variable]
        resolved.append(f"# the register clock pin nearest the mean arrival of {clock}, {float(pin['mean_ps']):.1f} ps "
                        f"at {args.corner}")
        resolved.append(f"set {variable} [get_pins {{{pin['pin']}}}]")
        continue
    if re.match(r"\s*create_(generated_)?clock\b", line):
        propagated_at = len(resolved) + 1
    resolved.append(line)

if propagated_at is None:
    fail(f"{args.committed} creates no clock")
# sign-off times the built tree, and at_mean_arrival propagates every clock once it is built
resolved.insert(propagated_at, "set_propagated_clock [all_clocks]")

text = "\n".join(resolved) + "\n"
for variable, pin in pins.items():
    text = text.replace("{*}$" + variable, f"-clock {pin['clock']} -reference_pin ${variable}")
left = re.search(r"\{\*\}\$\w+|at_mean_arrival|mean_clock_arrival|clock_arrival::", text)
if left:
    fail(f"{args.committed} keeps {left.group(0)} after resolution")

header = (f"# written by flow/sdc/write_sdc.py ({args.target}) from {args.committed}, with the reference pins that "
          f"flow/sdc/reference.tcl read on {args.database} and {args.spef} at {args.corner}\n")
Path(args.out).write_text(header + text)
print(f"wrote {args.out}")

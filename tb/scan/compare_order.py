#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_order(path):
    if not Path(path).is_file():
        raise SystemExit(f"{path} does not exist")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"{path}:{number}: not a line of port, position and flop: {line!r}")
        port, position, name = int(fields[0]), int(fields[1]), fields[2]
        chain = chains.setdefault(port, [])
        if position != len(chain) + 1:
            raise SystemExit(f"{path}:{number}: position {position} of chain {port} follows {len(chain)}")
        chain.append(name)
    if not chains:
        raise SystemExit(f"{path}: no flop")
    return chains


# the trace spells flops as the netlist does (\u_tags/victim_root$_DFF_P_), the view without escapes
def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="traced scan chain order against the order view of the stitching stage")
    parser.add_argument("--order", required=True, help="chain_order.txt of the trace")
    parser.add_argument("--view", required=True)
    arguments = parser.parse_args()

    traced = read_order(arguments.order)
    view = read_order(arguments.view)
    differing = 0
    print(f"{'port':>4}  {'traced':>6}  {'view':>6}  {'differing':>9}  first difference")
    for port in sorted(set(traced) | set(view)):
        left = [plain(name) for name in traced.get(port, [])]
        right = [plain(name) for name in view.get(port, [])]
        positions = [position for position in range(1, max(len(left), len(right)) + 1)
                     if left[position - 1:position] != right[position - 1:position]]
        first = ""
        if positions:
            differing += 1
            position = positions[0]
            first = (f"position {position}: traced {left[position - 1] if position <= len(left) else '-'}, "
                     f"view {right[position - 1] if position <= len(right) else '-'}")
        print(f"{port:>4}  {len(left):>6}  {len(right):>6}  {len(positions):>9}  {first}")
    flops = sum(len(chain) for chain in traced.values())
    if differing:
        print(f"chain order: {differing} of {len(set(traced) | set(view))} chains differ from the view")
        return 1
    print(f"chain order: {len(traced)} chains, {flops} flops, the same as the view")
    return 0


if __name__ == "__main__":
    sys.exit(main())

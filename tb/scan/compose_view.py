#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_order import read_order


def main():
    parser = argparse.ArgumentParser(description="chain order view of the whole tile from the views of the top and the slice")
    parser.add_argument("--top", required=True, help="the top's own chains")
    parser.add_argument("--slice", required=True, help="the slice's chains")
    parser.add_argument("--instances", nargs="+", required=True, help="slice instances in the order of their scan ports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = read_order(arguments.top)
    block = read_order(arguments.slice)
    if sorted(block) != list(range(len(block))):
        raise SystemExit(f"{arguments.slice}: chains {sorted(block)} are not numbered from 0")

    # slice instance k drives tile ports k * n to k * n + n - 1, its own chains in order
    chains = {}
    for number, instance in enumerate(arguments.instances):
        for index, flops in block.items():
            chains[number * len(block) + index] = [f"{instance}/{name}" for name in flops]
    for port, flops in top.items():
        if port in chains:
            raise SystemExit(f"{arguments.top}: port {port} is also a slice chain")
        chains[port] = flops
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"ports {sorted(chains)} leave a gap")

    lines = [f"{port} {position} {name}" for port in sorted(chains) for position, name in enumerate(chains[port], 1)]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(chains)} chains, {len(lines)} flops written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

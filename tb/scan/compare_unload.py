#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path


def unloaded(path):
    samples = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"unload (\d+) ([01xz]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)
    return samples


def main():
    parser = argparse.ArgumentParser(description="captured bits of two scan runs from different random starts")
    parser.add_argument("--order", required=True, help="chain_order.txt of the trace")
    parser.add_argument("--allow", action="append", default=[], help="flop name pattern whose capture may differ")
    parser.add_argument("--allow-list", help="file of flops whose capture may differ, one a line")
    parser.add_argument("logs", nargs=2)
    arguments = parser.parse_args()

    names = {}
    lengths = collections.Counter()
    for line in Path(arguments.order).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        names[(int(chain), int(position))] = name
        lengths[int(chain)] += 1
    first, second = (unloaded(path) for path in arguments.logs)
    if not first or first.keys() != second.keys():
        print("unload samples missing: run the bench with +show_unload", file=sys.stderr)
        return 1

    # sample k after the capture edge shows the flop k places before scan_out
    differing = []
    for sample in sorted(first):
        width = len(first[sample])
        for chain, length in lengths.items():
            if sample < length and first[sample][width - 1 - chain] != second[sample][width - 1 - chain]:
                differing.append(names[(chain, length - sample)])
    listed = set()
    if arguments.allow_list:
        listed = {line.strip() for line in Path(arguments.allow_list).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        if not listed:
            print(f"{arguments.allow_list} names no flop", file=sys.stderr)
            return 1
    allowed = [name for name in differing
               if name in listed or any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow)]
    others = [name for name in differing if name not in allowed]
    groups = collections.Counter(re.sub(r"\d+", "*", name) for name in differing)
    print(f"{len(differing)} captured bits depend on the random start, {len(allowed)} of them allowed")
    for group, count in groups.most_common():
        print(f"  {count:5d}  {group}")
    if others:
        print(f"not allowed: {', '.join(others[:10])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

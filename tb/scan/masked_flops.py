#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import kit_liberty_files, read_liberty, read_verilog
from trace_chains import SCAN_FLOP, model_directions

SRAM = re.compile(r"^fakeram_")


class Flat:
    def __init__(self, modules):
        self.modules = modules
        self.parent = {}
        self.cells = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # every leaf cell under its full instance name, nets named from the top down
    def walk(self, module, prefix, ports):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return ports.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for instance in module.instances:
            pins = {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}
            block = self.modules.get(instance.cell)
            if block is None:
                self.cells.append((prefix + instance.name, instance.cell, pins))
                continue
            inner = {}
            for pin, nets in pins.items():
                inner.update(zip(block.bits(pin), nets))
            self.walk(block, f"{prefix}{instance.name}/", inner)


def main():
    parser = argparse.ArgumentParser(description="scan flops that capture an unknown value while the SRAMs are held off")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros, for their pin directions")
    parser.add_argument("--pattern", help="name pattern that the list is compared with")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        for name, module in read_verilog(path).items():
            modules.setdefault(name, module)
    if arguments.top not in modules:
        print(f"module {arguments.top} is not in {arguments.netlist}", file=sys.stderr)
        return 1
    library = read_liberty(kit_liberty_files())
    models = model_directions(arguments.models)

    flat = Flat(modules)
    flat.walk(modules[arguments.top], "", {})

    # loads of each net through combinational cells, and the SRAM outputs
    loads = {}
    sources = set()
    flops = []
    gates = []
    problems = set()
    for index, (name, cell, pins) in enumerate(flat.cells):
        if SRAM.match(cell):
            directions = models.get(cell)
            if not directions:
                problems.add(f"{cell}: no model gives its pin directions")
                continue
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    sources.update(flat.find(net) for net in nets if not net.startswith("1'b"))
            continue
        entry = library.get(cell)
        if entry is None:
            problems.add(f"{cell}: neither a kit cell nor a macro with a model")
            continue
        if entry.sequential:
            if SCAN_FLOP.match(cell):
                flops.append((name, flat.find(pins["D"][0]), flat.find(pins["CLK"][0])))
            elif "GCLK" in pins:
                gates.append((name, flat.find(pins["ENA"][0]), flat.find(pins["CLK"][0]), flat.find(pins["GCLK"][0])))
            continue
        for pin in entry.inputs:
            for net in pins.get(pin, []):
                if not net.startswith("1'b"):
                    loads.setdefault(flat.find(net), []).append(index)
    if problems:
        print("\n".join(sorted(problems)), file=sys.stderr)
        return 1
    if not sources:
        print("no SRAM output found in the netlists", file=sys.stderr)
        return 1

    def spread(start, through_gates=False):
        reached = set(start)
        queue = deque(start)
        while queue:
            net = queue.popleft()
            found = [gated for gate, enable, clock, gated in gates if through_gates and clock == net]
            for index in loads.get(net, []):
                name, cell, pins = flat.cells[index]
                found += [output for pin in library[cell].outputs for output in pins.get(pin, [])
                          if not output.startswith("1'b")]
            for net in map(flat.find, found):
                if net not in reached and not net.startswith("1'b"):
                    reached.add(net)
                    queue.append(net)
        return reached

    # a gate whose enable the SRAM reaches leaves every flop behind it capturing or holding at random
    reached = spread(sources)
    unknown_gates = [name for name, enable, clock, gated in gates if enable in reached]
    clocks = spread({gated for name, enable, clock, gated in gates if enable in reached}, through_gates=True)
    by_data = {name for name, data, clock in flops if data in reached}
    by_clock = {name for name, data, clock in flops if clock in clocks} - by_data
    masked = sorted(by_data | by_clock)
    header = f"# written by tb/scan/masked_flops.py from {' '.join(arguments.netlist)}"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join([header] + masked) + "\n")

    print(f"{len(masked)} of {len(flops)} scan flops capture an unknown value, from {len(sources)} SRAM output bits")
    print(f"{len(by_data)} through their D input, {len(by_clock)} behind {len(unknown_gates)} of {len(gates)} "
          f"clock gates whose enable the SRAM output reaches")
    for title, names in (("D input", by_data), ("clock gate", by_clock)):
        for group, count in Counter(re.sub(r"\d+", "*", name) for name in names).most_common():
            print(f"  {title:10}  {count:5d}  {group}")
    for group, count in Counter(re.sub(r"\d+", "*", name) for name in unknown_gates).most_common():
        print(f"  {'gate':10}  {count:5d}  {group}")

    if arguments.pattern:
        matched = {name for name, data, clock in flops if fnmatch.fnmatch(name, arguments.pattern)}
        only_list = sorted(set(masked) - matched)
        only_pattern = sorted(matched - set(masked))
        print(f"{len(matched)} scan flops match {arguments.pattern}; "
              f"{len(only_list)} in the list only, {len(only_pattern)} under the pattern only")
        for title, names in (("list only", only_list), ("pattern only", only_pattern)):
            for group, count in Counter(re.sub(r"\d+", "*", name) for name in names).most_common():
                print(f"  {title:12}  {count:5d}  {group}")
    print(f"list written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

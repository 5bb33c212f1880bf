import argparse
import copy
import csv
import math
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

INTERFACES = {
    "nae_tile": [
        ("edge", ["edge_*"]),
        ("m_axi", ["m_axi_*"]),
        ("res", ["res_*"]),
        ("pt", ["pt_*"]),
        ("s_axil", ["s_axil_*"]),
        ("lite_phase", ["lite_phase"]),
        ("resets", ["rst_n", "lite_rst_n"]),
        ("scan", ["scan_*"]),
    ],
    "nae_slice": [
        ("operation", ["op_*", "fill_data*"]),
        ("drain", ["close_*", "drain_*"]),
        ("lookup", ["hit", "hit_way*"]),
        ("reset", ["rst_n"]),
        ("scan", ["scan_*"]),
    ],
}
SUPPLIES = {"VDD", "VSS"}
CHECKS = ("setup", "hold", "recovery", "removal")
LOAD = 10.0


def interface(level, port):
    base = port.split("[")[0]
    for name, patterns in INTERFACES[level]:
        if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_rows(path):
    rows = {}
    if not os.path.exists(path):
        raise SystemExit(f"FAIL views: {path} is missing")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            for key in ("value", "data", "clock", "slew"):
                row[key] = float(row[key])
            if row["kind"] in CHECKS:
                key = (row["port"], row["kind"], row["rf"], row["clock_edge"])
            elif row["kind"].startswith("through") or row["kind"] == "drive":
                key = (row["port"], row["kind"], row["rf"], row["detail"])
            else:
                key = (row["port"], row["kind"], row["rf"], "")
            if key in rows:
                raise SystemExit(f"FAIL views: {path} holds {key} twice")
            rows[key] = row
    if not rows:
        raise SystemExit(f"FAIL views: {path} holds no port timing")
    return rows


# wrapper

def command_wrapper(arguments):
    library = liberty.read(arguments.lib)
    cell = liberty.cell(library, arguments.cell)
    ports = liberty.ports(library, cell)
    with open(arguments.out, "w") as file:
        file.write(f"// written by flow/views/views.py wrapper from {arguments.lib}\n")
        file.write("module view_wrapper (" + ", ".join(name for name, _, _ in ports) + ");\n")
        for name, direction, bits in ports:
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            file.write(f"  {direction}{width} {name};\n")
        connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
        file.write(f"  {arguments.cell} u_view ({connections});\n")
        file.write("endmodule\n")


# merge of measured groups into a written model

def timing_group(related, timing_type, tables):
    group = liberty.Group("timing", "")
    group.items.append(liberty.Attribute("related_pin", f'"{related}"', True))
    group.items.append(liberty.Attribute("timing_type", timing_type, True))
    for name, template, axis, values in tables:
        table = liberty.Group(name, template)
        if axis is not None:
            table.items.append(liberty.Attribute("index_1", '"' + ", ".join(f"{value:.5f}" for value in axis) + '"', False))
        table.items.append(liberty.Attribute("values", '"' + ", ".join(f"{value:.5f}" for value in values) + '"', False))
        group.items.append(table)
    return group


def command_merge(arguments):
    library = liberty.read(arguments.raw)
    cell = liberty.cell(library, arguments.cell)
    pins = liberty.pins(cell)
    with open(arguments.arcs) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))

    checks = {}
    tables = {}
    for row in rows:
        port = row["port"]
        if port not in pins:
            raise SystemExit(f"FAIL views: {port} of {arguments.arcs} is no pin of {arguments.cell}")
        if row["kind"] in CHECKS:
            key = (row["kind"], row["clock_edge"])
            checks.setdefault(port, {}).setdefault(key, {})[row["rf"]] = float(row["value"])
        elif row["kind"] == "clock_late":
            tables.setdefault(port, {}).setdefault(row["rf"], []).append((float(row["detail"]), float(row["value"]), float(row["slew"])))
        else:
            raise SystemExit(f"FAIL views: {arguments.arcs} row {row['port']} {row['kind']} is not a check or a load sweep")

    template = "view_load"
    axis = None
    for port, by_rf in tables.items():
        for rf, points in by_rf.items():
            loads = sorted(load for load, _, _ in points)
            if axis is None:
                axis = loads
            if loads != axis:
                raise SystemExit(f"FAIL views: the load sweep of {port} {rf} differs from the others")
    if axis is not None and not any(group.label() == template for group in library.groups("lu_table_template")):
        group = liberty.Group("lu_table_template", template)
        group.items.append(liberty.Attribute("variable_1", "total_output_net_capacitance", True))
        group.items.append(liberty.Attribute("index_1", '"' + ", ".join(f"{value:.5f}" for value in axis) + '"', False))
        index = max(position for position, item in enumerate(library.items) if isinstance(item, liberty.Group) and item.name == "lu_table_template")
        library.items.insert(index + 1, group)

    # the model's own checks are replaced by the measured ones, which carry the derates
    kinds = tuple(f"{kind}_{edge}" for kind in CHECKS for edge in ("rising", "falling"))
    for pin, _ in pins.values():
        pin.items = [item for item in pin.items if not (isinstance(item, liberty.Group) and item.name == "timing"
                                                          and item.attribute("timing_type") in kinds)]
    for port in sorted(set(checks) | set(tables)):
        pin, _ = pins[port]
        if port in tables:
            pin.items = [item for item in pin.items if not (isinstance(item, liberty.Group) and item.name == "timing")]
        for (kind, edge), values in sorted(checks.get(port, {}).items()):
            suffix = "rising" if edge == "rise" else "falling"
            constraint = []
            for rf in ("rise", "fall"):
                if rf in values:
                    constraint.append((f"{rf}_constraint", "scalar", None, [values[rf]]))
            pin.items.append(timing_group(arguments.related, f"{kind}_{suffix}", constraint))
        if port in tables:
            table = []
            for rf in ("rise", "fall"):
                points = sorted(tables[port].get(rf, []))
                if not points:
                    continue
                table.append((f"cell_{rf}", template, axis, [delay for _, delay, _ in points]))
                table.append((f"{rf}_transition", template, axis, [slew for _, _, slew in points]))
            pin.items.append(timing_group(arguments.related, "rising_edge", table))

    if arguments.ideal:
        clock, _ = pins[arguments.related]
        clock.items = [item for item in clock.items if not (isinstance(item, liberty.Group) and item.name == "timing"
                                                             and item.attribute("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"))]

    library.items = [item for item in library.items if not (isinstance(item, liberty.Attribute) and item.key == "comment")]
    library.items.insert(0, liberty.Attribute("comment", f'"{arguments.comment}"', True))
    with open(arguments.out, "w") as file:
        liberty.write(library, file)
    print(f"{arguments.out}: {len(checks)} pins with measured checks, {len(tables)} with measured clock-to-output tables")
    if arguments.early:
        write_early(library, arguments)


def write_early(library, arguments):
    """The same model with the earliest clock-to-output of each pin, for the fast side of the analysis."""
    spread = {}
    through = {}
    with open(arguments.spread) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["kind"].startswith("through"):
                through.setdefault((row["port"], row["detail"]), {}).setdefault(row["rf"], {})[row["kind"]] = float(row["value"])
            else:
                spread.setdefault((row["port"], row["rf"]), {})[row["kind"]] = float(row["value"])
    early = copy.deepcopy(library)
    early.args = early.args.strip().strip('"') + "_early"
    shifted = 0
    for port, (pin, _) in liberty.pins(liberty.cell(early, arguments.cell)).items():
        for timing in pin.groups("timing"):
            timing_type = timing.attribute("timing_type")
            if timing_type not in ("rising_edge", "falling_edge", None, "combinational"):
                continue
            for table in timing.groups():
                if table.name not in ("cell_rise", "cell_fall"):
                    continue
                if timing_type in ("rising_edge", "falling_edge"):
                    times = spread.get((port, table.name[5:]), {})
                    if "clock_late" not in times or "clock_early" not in times:
                        raise SystemExit(f"FAIL views: {arguments.spread} has no early and late arrival of {port} {table.name[5:]}")
                    offset = times["clock_early"] - times["clock_late"]
                else:
                    # measured per input transition: a unate arc takes the one that gives this output
                    # transition, any other the earlier of the two
                    related = timing.attribute("related_pin").strip('"')
                    times = through.get((related, port), {})
                    if not times or any("through_late" not in item or "through_early" not in item for item in times.values()):
                        raise SystemExit(f"FAIL views: {arguments.spread} has no early and late delay from {related} to {port}")
                    sense = timing.attribute("timing_sense")
                    output_rf = table.name[5:]
                    input_rf = {"positive_unate": output_rf,
                                "negative_unate": "fall" if output_rf == "rise" else "rise"}.get(sense)
                    if input_rf in times:
                        offset = times[input_rf]["through_early"] - times[input_rf]["through_late"]
                    else:
                        offset = min(item["through_early"] - item["through_late"] for item in times.values())
                values = [value + offset for value in liberty.numbers(table.attribute("values"))]
                for item in table.items:
                    if isinstance(item, liberty.Attribute) and item.key == "values":
                        item.value = '"' + ", ".join(f"{value:.5f}" for value in values) + '"'
                shifted += 1
    with open(arguments.early, "w") as file:
        liberty.write(early, file)
    print(f"{arguments.early}: {shifted} clock-to-output tables at the earliest arrival")


# comparison with the netlist

def slew_slope(paths):
    """The steepest rise of a buffer's or inverter's delay with input slew, at its lightest load, in ps per ps."""
    slope = 0.0
    for path in paths:
        library = liberty.read(path)
        for cell in library.groups("cell"):
            if not cell.label().startswith(("BUF", "INV")):
                continue
            for pin in cell.groups("pin"):
                for timing in pin.groups("timing"):
                    for table in timing.groups():
                        if table.name not in ("cell_rise", "cell_fall"):
                            continue
                        slews = liberty.numbers(table.attribute("index_1"))
                        rows = [liberty.numbers(row) for row in re.findall(r'"([^"]*)"', table.attribute("values"))]
                        slope = max(slope, (rows[1][0] - rows[0][0]) / (slews[1] - slews[0]))
    return slope


def drive_term(netlist, view, port="clk"):
    """Largest difference of a port's arrival at the pins that it drives, driver included: the
    netlist's driver sees the extracted net and its first cells (for clk, its tree's), the view's
    the pin's lumped capacitance."""
    term = 0.0
    for rf in ("rise", "fall"):
        ours = [row for key, row in view.items() if key[0] == port and key[1] == "drive" and key[2] == rf]
        theirs = [row for key, row in netlist.items() if key[0] == port and key[1] == "drive" and key[2] == rf]
        if len(ours) != 1 or not theirs:
            raise SystemExit(f"FAIL views: the arrival of {port} at its pins is missing")
        for row in [ours[0]] + theirs:
            if math.isnan(row["value"]) or math.isnan(row["data"]):
                raise SystemExit(f"FAIL views: {port} {rf} has no arrival at {row['detail']}")
        for row in theirs:
            term = max(term, abs(ours[0]["value"] - row["value"]), abs(ours[0]["data"] - row["data"]))
    return term


def output_tables(path, cell_name):
    library = liberty.read(path)
    cell = liberty.cell(library, cell_name)
    found = {}
    for port, (pin, _) in liberty.pins(cell).items():
        for timing in pin.groups("timing"):
            timing_type = timing.attribute("timing_type")
            if timing_type in ("rising_edge", "falling_edge"):
                key = (port,)
            elif timing_type in (None, "combinational"):
                # a path through the block, by its input pin
                key = (port, timing.attribute("related_pin").strip('"'))
            else:
                continue
            for table in timing.groups():
                if table.name in ("cell_rise", "cell_fall") and table.attribute("index_1"):
                    found[key + (table.name[5:],)] = (liberty.numbers(table.attribute("index_1")), liberty.numbers(table.attribute("values")))
    return found


def interpolation_bound(table, load):
    """Bound of linear interpolation at the load, from the table's second divided difference."""
    axis, values = table
    for index in range(1, len(axis)):
        if axis[index] >= load:
            break
    low = max(0, min(index - 1, len(axis) - 3))
    x0, x1, x2 = axis[low:low + 3]
    f0, f1, f2 = values[low:low + 3]
    second = ((f2 - f1) / (x2 - x1) - (f1 - f0) / (x1 - x0)) / (x2 - x0)
    left, right = axis[index - 1], axis[index]
    return abs(second) * (load - left) * (right - load)


def read_slews(path):
    slews = {}
    if path and os.path.exists(path):
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                slews[(row["port"], row["rf"])] = float(row["slew"])
    return slews


def command_compare(arguments):
    level = arguments.level
    derate = arguments.derate
    results = []
    table_rows = []
    failures = []
    quiet_ports = None
    for item in arguments.run:
        mode, corner, netlist_path, view_path, lib_path, written_path, derated = item.split(",")
        derate_term = 0.0 if derated == "1" else derate
        netlist = read_rows(netlist_path)
        view = read_rows(view_path)
        written = read_slews(written_path)
        slope = slew_slope(arguments.kit_lib[corner].split(":"))
        outputs = output_tables(lib_path, level)

        clock_slew = {}
        for key, row in netlist.items():
            if row["kind"] == "slew" and row["port"] == "clk":
                clock_slew[row["rf"]] = row["value"]
        if len(clock_slew) != 2:
            raise SystemExit(f"FAIL views: {netlist_path} has no slew of clk")
        clock_written = {rf: written.get(("clk", rf), 0.0) for rf in ("rise", "fall")}
        clock_term = slope * max(abs(clock_slew[rf] - clock_written[rf]) for rf in clock_slew)
        clock_term += drive_term(netlist, view)

        keys = sorted(key for key in set(netlist) | set(view) if netlist.get(key, view.get(key))["kind"] not in ("slew", "drive"))
        timed = {key[0] for key in keys}
        for key in keys:
            port, kind, rf, detail = key
            if port in SUPPLIES:
                continue
            name = interface(level, port)
            if name is None:
                failures.append(f"FAIL views: {level} {mode} {corner} {port} belongs to no interface")
                continue
            expected = netlist.get(key)
            found = view.get(key)
            if expected is None:
                failures.append(f"FAIL views: {level} {mode} {corner} {port} {kind} {rf} {detail}: arc in the view that the netlist does not have ({found['value']:.1f} ps)")
                results.append((mode, corner, name, port, kind, rf, None, found["value"], 0.0, "extra"))
                continue
            if found is None:
                failures.append(f"FAIL views: {level} {mode} {corner} {port} {kind} {rf} {detail}: missing in the view (netlist {expected['value']:.1f} ps)")
                results.append((mode, corner, name, port, kind, rf, expected["value"], None, 0.0, "missing"))
                continue
            # a data pin's driver, like the clock's, sees the extracted net in the netlist and the
            # pin's lumped capacitance in the view
            through = kind.startswith("through")
            data_term = 0.0
            if kind in CHECKS or through:
                data_term = slope * abs(expected["slew"] - written.get((port, rf), 0.0)) + drive_term(netlist, view, port)
            if kind in CHECKS:
                tolerance = derate_term * (abs(expected["data"]) + abs(expected["clock"])) + data_term + clock_term
            elif through:
                # no clock on the path; the output's table at the load, either output edge
                tables = [outputs[key] for key in ((detail, port, "rise"), (detail, port, "fall")) if key in outputs]
                if not tables:
                    failures.append(f"FAIL views: {level} {mode} {corner} {port} {kind} {rf} {detail}: the view has no table from {port} to {detail}")
                tolerance = data_term + max([interpolation_bound(table, LOAD) for table in tables], default=0.0)
            else:
                tolerance = clock_term
                if kind.startswith("clock") and (port, rf) in outputs:
                    tolerance += interpolation_bound(outputs[(port, rf)], LOAD)
            tolerance += arguments.floor
            difference = found["value"] - expected["value"]
            verdict = "pass" if abs(difference) <= tolerance else "differs"
            if verdict != "pass":
                failures.append(f"FAIL views: {level} {mode} {corner} {port} {kind} {rf} {detail}: view {found['value']:.1f} ps, netlist {expected['value']:.1f} ps, difference {difference:+.1f} ps past the tolerance of {tolerance:.1f} ps")
            results.append((mode, corner, name, port, kind, rf, expected["value"], found["value"], tolerance, verdict))

        lib = liberty.read(lib_path)
        all_ports = set(liberty.pins(liberty.cell(lib, level)))
        quiet = sorted(port for port in all_ports - timed - SUPPLIES - {"clk"})
        quiet_ports = quiet if quiet_ports is None else sorted(set(quiet_ports) & set(quiet))
        print(f"{level} {mode} {corner}: {len(keys)} arcs, slew slope {slope:.3f} ps/ps, clk slew {clock_slew['rise']:.1f} ps rising at the pin against {clock_written['rise']:.1f} ps in the view, clock term {clock_term:.1f} ps; without arcs: {compress(quiet)}")

    # one line an interface, mode and corner
    header = ["mode", "corner", "interface", "arcs", "setup view", "setup STA", "hold view", "hold STA",
              "out late view", "out late STA", "out early view", "out early STA", "worst diff", "its tol", "result"]
    groups = {}
    for result in results:
        groups.setdefault(result[:3], []).append(result)
    for (mode, corner, name), items in groups.items():
        line = [mode, corner, name, str(len(items))]
        for kinds, pick in ((("setup", "recovery"), max), (("hold", "removal"), max), (("clock_late",), max), (("clock_early",), min)):
            for column in (7, 6):
                values = [item[column] for item in items if item[4] in kinds and item[column] is not None]
                line.append(f"{pick(values):.1f}" if values else "-")
        compared = [item for item in items if item[6] is not None and item[7] is not None]
        if compared:
            worst = max(compared, key=lambda item: abs(item[7] - item[6]) - item[8])
            line += [f"{worst[7] - worst[6]:+.1f}", f"{worst[8]:.1f}"]
        else:
            line += ["-", "-"]
        line.append("FAIL" if any(item[9] != "pass" for item in items) else "pass")
        table_rows.append(line)
    widths = [max(len(header[index]), *(len(row[index]) for row in table_rows)) for index in range(len(header))]
    print()
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    for row in table_rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print()
    if arguments.results:
        with open(arguments.results, "w") as file:
            file.write("mode\tcorner\tinterface\tport\tkind\trf\tnetlist\tview\ttolerance\tresult\n")
            for result in results:
                file.write("\t".join("" if value is None else (f"{value:.3f}" if isinstance(value, float) else str(value)) for value in result) + "\n")
    print(f"ports without an arc in the netlist or the view at every run: {compress(quiet_ports or [])}")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"PASS views {level}: {len(results)} arcs within their tolerance")


def compress(ports):
    buses = {}
    singles = []
    for port in ports:
        if "[" in port:
            base, index = port[:-1].split("[")
            buses.setdefault(base, []).append(int(index))
        else:
            singles.append(port)
    parts = singles
    for base, indices in sorted(buses.items()):
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        parts.append(f"{base}[{','.join(reversed(runs))}]")
    return ", ".join(parts) if parts else "none"


# faults

def command_fault(arguments):
    library = liberty.read(arguments.lib)
    cell = liberty.cell(library, arguments.cell)
    pins = liberty.pins(cell)
    pin, _ = pins[arguments.port]
    timings = [item for item in pin.groups("timing") if item.attribute("timing_type") == arguments.timing_type]
    if not timings:
        raise SystemExit(f"FAIL views: {arguments.port} has no {arguments.timing_type} group in {arguments.lib}")
    if arguments.shift is None:
        pin.items.remove(timings[0])
    else:
        for table in timings[0].groups():
            if table.name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values = [value + arguments.shift for value in liberty.numbers(table.attribute("values"))]
                for item in table.items:
                    if isinstance(item, liberty.Attribute) and item.key == "values":
                        item.value = '"' + ", ".join(f"{value:.5f}" for value in values) + '"'
    with open(arguments.out, "w") as file:
        liberty.write(library, file)


def main():
    parser = argparse.ArgumentParser(prog="views.py")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("lib")
    wrapper.add_argument("cell")
    wrapper.add_argument("out")

    merge = commands.add_parser("merge")
    merge.add_argument("raw")
    merge.add_argument("arcs")
    merge.add_argument("out")
    merge.add_argument("--cell", required=True)
    merge.add_argument("--related", default="clk")
    merge.add_argument("--comment", required=True)
    merge.add_argument("--ideal", action="store_true", help="drop the clock tree paths of a model written with ideal clocks")
    merge.add_argument("--spread", help="earliest and latest clock-to-output of every output")
    merge.add_argument("--early", help="the early view to write")

    compare = commands.add_parser("compare")
    compare.add_argument("--level", required=True, choices=sorted(INTERFACES))
    compare.add_argument("--run", action="append", required=True, help="MODE,CORNER,NETLIST_TSV,VIEW_TSV,LIB,WRITTEN_SLEWS,DERATED (1 where the checks carry the derates)")
    compare.add_argument("--kit-lib", action="append", required=True, help="CORNER=LIB[:LIB...]")
    compare.add_argument("--derate", type=float, default=0.05)
    compare.add_argument("--floor", type=float, required=True)
    compare.add_argument("--results")

    fault = commands.add_parser("fault")
    fault.add_argument("lib")
    fault.add_argument("out")
    fault.add_argument("--cell", required=True)
    fault.add_argument("--port", required=True)
    fault.add_argument("--timing-type", required=True)
    fault.add_argument("--shift", type=float)

    arguments = parser.parse_args()
    if arguments.command == "compare":
        arguments.kit_lib = dict(item.split("=", 1) for item in arguments.kit_lib)
    {"wrapper": command_wrapper, "merge": command_merge, "compare": command_compare, "fault": command_fault}[arguments.command](arguments)


if __name__ == "__main__":
    main()

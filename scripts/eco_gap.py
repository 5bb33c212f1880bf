#!/usr/bin/env python3
import argparse
import json
import re
import sys


class Failure(Exception):
    pass


def canonical(name):
    return name.replace("\\", "")


def spef_sections(path):
    """For each *D_NET: the name map, the delimiter, the net's token, its total capacitance and its lines."""
    names = {}
    delimiter = ":"
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                raise Failure(f"{path} has capacitance unit {' '.join(line.split()[1:3])}, not 1 PF")
            if line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                break
            elif line.startswith("*D_NET"):
                raise Failure(f"{path} has no name map")
        for line in lines:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif fields:
                raise Failure(f"{path} name map line unparsed: {line.strip()}")
        section = None
        net = None
        total = None
        while True:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path} net header unparsed: {line.strip()}")
                net = fields[1]
                total = float(fields[2])
                section = [line]
            elif section is not None:
                section.append(line)
                if line.startswith("*END"):
                    yield names, delimiter, net, total, section
                    section = None
            line = next(lines, None)
            if line is None:
                break
    if section is not None:
        raise Failure(f"{path} ends inside net {net}")


def resolve(token, names, delimiter):
    """A SPEF node (*12:A, *12:7, port) as (name, suffix), names from the map, unescaped."""
    head, mark, tail = token.partition(delimiter)
    if head.startswith("*"):
        if head not in names:
            raise Failure(f"name {head} is not in the name map")
        head = names[head]
    return canonical(head), tail if mark else None


def conn_pins(section, names, delimiter):
    pins = []
    reading = False
    for line in section:
        if line.startswith("*CONN"):
            reading = True
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
            reading = False
        elif reading and (line.startswith("*I ") or line.startswith("*P ")):
            token = line.split()[1]
            name, pin = resolve(token, names, delimiter)
            pins.append((token, f"{name}/{pin}" if pin is not None else name))
    return pins


def read_connectivity(path):
    """Pin to net, from the pins list of a database (pin, net, cell)."""
    nets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path} line {number} unparsed: {line.strip()}")
            pin = canonical(fields[0])
            nets[pin] = canonical(fields[1])
    return nets


def round_view(args):
    """The round's session drops the capacitance of a pin that an edit moves off a net, and keeps its
    resistors. Each such pin becomes an inner node of its old net without capacitance; the other nets'
    coupling to it stays as written."""
    pins = read_connectivity(args.pins)
    moved = {}
    for names, delimiter, net, total, section in spef_sections(args.spef):
        net_name, _ = resolve(net, names, delimiter)
        serial = 0
        for token, pin in conn_pins(section, names, delimiter):
            if pins.get(pin) != net_name:
                serial += 1
                moved.setdefault(net, {})[token] = f"{net}{delimiter}{900000 + serial}"
    dropped = 0
    with open(args.out, "w") as out, open(args.spef) as file:
        own = {}
        part = None
        for line in file:
            if line.startswith("*D_NET"):
                own = moved.get(line.split()[1], {})
            for key in ("*CONN", "*CAP", "*RES", "*END"):
                if line.startswith(key):
                    part = key
            if own and part != "*END":
                fields = line.split()
                if part == "*CONN" and fields[1:2] and fields[1] in own:
                    continue
                if part == "*CAP" and any(field in own for field in fields[1:3]):
                    dropped += 1
                    continue
                if part == "*RES" and any(field in own for field in fields[1:3]):
                    line = " ".join(own.get(field, field) for field in fields) + "\n"
            out.write(line)
    count = sum(len(tokens) for tokens in moved.values())
    print(f"round view: {count} pins moved off {len(moved)} nets of {args.spef}, {dropped} capacitances dropped")


def read_view(path):
    with open(path) as file:
        data = json.load(file)
    for key in ("view", "worst_hold_ps", "tns_hold_ps", "unannotated_drivers", "inputs", "paths"):
        if key not in data:
            raise Failure(f"{path} has no {key}")
    for record in data["paths"]:
        if record.get("missing"):
            continue
        checks = record["report"].get("checks", [])
        if len(checks) != 1:
            raise Failure(f"{path} path {record['index']} holds {len(checks)} reports")
        record["check"] = checks[0]
    return data


def split(record):
    """Launch clock, data path, capture clock and check (hold time, uncertainty, pessimism removal) in ps."""
    check = record["check"]
    clock = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    launch = (clock[-1] if clock else check["source_path"][0])["arrival"] * 1e12
    capture = target[-1]["arrival"] * 1e12 if target else 0.0
    return {
        "launch": launch,
        "data": record["arrival_ps"] - launch,
        "capture": capture,
        "check": record["required_ps"] - capture,
    }


# sign of each part in the slack of a hold check
PART_SIGN = {"launch": 1, "data": 1, "capture": -1}

# The report's JSON gives each arrival to four significant digits (0.1 ps under 1 ns), so a stage
# delay can move by 0.2 ps between two views from rounding alone. Nets under this share are left out.
NET_FLOOR = 0.25


def net_delays(record):
    """Delay on each net of the path, its driver's cell delay included, by part."""
    check = record["check"]
    clock = check.get("source_clock_path") or []
    parts = (
        ("launch", clock),
        ("data", clock[-1:] + check["source_path"]),
        ("capture", check.get("target_clock_path") or []),
    )
    delays = {}
    for part, points in parts:
        for before, after in zip(points, points[1:]):
            if "net" not in after:
                continue
            key = (part, canonical(after["net"]))
            delays[key] = delays.get(key, 0.0) + (after["arrival"] - before["arrival"]) * 1e12
    return delays


def spef_nets(path, wanted):
    """Total capacitance (fF), pins and driving cells of the wanted nets."""
    found = {}
    for names, delimiter, net, total, section in spef_sections(path):
        name, _ = resolve(net, names, delimiter)
        if name not in wanted:
            continue
        pins = set()
        drivers = set()
        for line in section:
            fields = line.split()
            if line.startswith("*I ") or line.startswith("*P "):
                token_name, pin = resolve(fields[1], names, delimiter)
                pins.add(f"{token_name}/{pin}" if pin is not None else token_name)
                if len(fields) > 2 and fields[2] == "O" and "*D" in fields:
                    drivers.add(fields[fields.index("*D") + 1])
        found[name] = {"cap_ff": total * 1e3, "pins": pins, "drivers": drivers}
    return found


def read_wires(path):
    wires = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 2 and fields[1] in ("absent", "unrouted"):
                wires[fields[0]] = None
            elif len(fields) == 4 and fields[1] == "routed":
                wires[fields[0]] = (int(fields[2]), int(fields[3]))
            else:
                raise Failure(f"{path} line {number} unparsed: {line.strip()}")
    return wires


def path_nets(args):
    names = set()
    for path in args.json:
        for record in read_view(path)["paths"]:
            if not record.get("missing"):
                names.update(net for part, net in net_delays(record))
    with open(args.out, "w") as out:
        for name in sorted(names):
            out.write(name + "\n")
    print(f"eco gap: {len(names)} nets on the paths")


ROUND_CLOCK = re.compile(
    r"^ECO: clock (\S+) at (SS|TT|FF): top mean (-?[\d.]+) ps over (\d+) registers, "
    r"flat mean (-?[\d.]+) ps over (\d+), offset (-?[\d.]+) ps$")
FLAT_CLOCK = re.compile(r"^clock (\S+) ([\d.]+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
FLAT_PATH = re.compile(r"^path (setup|hold) (\d+)\s+(-?[\d.]+) ns (\S+) -> (\S+)$")
WORST_MIN = re.compile(r"^worst slack min (-?[\d.]+)$")
AFTER_HOLD = "fast corner, after the hold buffers (their own nets without parasitics)"


def round_offsets(path, mode):
    found = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not line.startswith("ECO: clock ") or " at " not in line or "mean" not in line:
                continue
            match = ROUND_CLOCK.match(line)
            if not match:
                raise Failure(f"{path} line unparsed: {line}")
            clock, corner, top, _, flat, _, offset = match.groups()
            found[(mode, corner, clock)] = (float(top), float(flat), float(offset))
    if not found:
        raise Failure(f"{path} holds no line 'ECO: clock ... offset'")
    return found


def round_hold_after(path):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    for number, line in enumerate(lines):
        if line == "ECO " + AFTER_HOLD:
            for other in lines[number + 1:]:
                if other.startswith("worst slack min"):
                    match = WORST_MIN.match(other)
                    if not match:
                        raise Failure(f"{path} line unparsed: {other}")
                    return float(match.group(1))
                if other.startswith("ECO "):
                    break
            raise Failure(f"{path} has no worst hold slack after '{AFTER_HOLD}'")
    raise Failure(f"{path} has no line 'ECO {AFTER_HOLD}'")


def flat_log(path):
    means = {}
    paths = []
    finished = False
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("clock "):
                match = FLAT_CLOCK.match(line)
                if not match:
                    raise Failure(f"{path} line unparsed: {line}")
                clock, _, group, _, _, _, mean = match.groups()
                means[(clock, group)] = float(mean) * 1e3
            elif line.startswith("path "):
                match = FLAT_PATH.match(line)
                if not match:
                    raise Failure(f"{path} line unparsed: {line}")
                check, _, slack, start, end = match.groups()
                if check == "hold":
                    paths.append((start, end, float(slack) * 1e3))
            elif line.startswith("flat timing ") and " finished " in line:
                finished = True
    if not finished:
        raise Failure(f"{path} did not finish")
    clocks = {clock for clock, group in means}
    for clock in clocks:
        if (clock, "top") not in means or (clock, "all") not in means:
            raise Failure(f"{path} lacks the top's or the whole tile's mean of {clock}")
    if not clocks:
        raise Failure(f"{path} holds no clock means")
    return means, paths


def columns(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def figure(value, digits=2):
    if value is None:
        return "-"
    text = f"{value:+.{digits}f}"
    return "+" + text[1:] if float(text) == 0 else text


def table(args):
    views = {}
    for item in args.view:
        mode, kind, path = item.split(":", 2)
        views[(mode, kind)] = read_view(path)
    modes = sorted({mode for mode, kind in views}, key=lambda mode: (mode != "func", mode))
    for mode in modes:
        for kind in ("signoff", "eco"):
            if (mode, kind) not in views:
                raise Failure(f"no {kind} view of mode {mode}")
        if len(views[(mode, "signoff")]["paths"]) != len(views[(mode, "eco")]["paths"]):
            raise Failure(f"the views of mode {mode} hold different paths")

    with open(args.view_log) as file:
        view_note = file.readline().strip()
    if not view_note.startswith("round view: "):
        raise Failure(f"{args.view_log} line unparsed: {view_note}")
    lines = [
        f"# written by scripts/eco_gap.py (make eco-gap) from {args.build}",
        f"# Hold at {args.corner} on {args.build}/final.odb, one openroad session for each mode and view, with",
        "# clocks propagated and the committed SDC read after the parasitics with clock_tree_built set.",
        f"# The eco view reads {views[(modes[0], 'eco')]['spef']}, made from the file that the round's session",
        "# read (eco_round.spef, or eco_before.spef where the slow corner's edits changed no net). Nets that",
        "# the round created without an estimate have no parasitics, and a pin that it moved off a net loses",
        "# its capacitance there and keeps its resistors, as in the round's own session.",
        f"# The signoff view reads {views[(modes[0], 'signoff')]['spef']}. Sign-off extracts afresh, and",
        "# final.spef is the flow's own extraction of the final layout.",
        f"# {view_note}",
        "",
    ]

    after = round_hold_after(args.round_log)
    eco_func = views.get(("func", "eco"))
    lines.append(f"The round's session read a worst hold of {after:+.1f} ps at FF in functional mode after the hold buffers")
    lines.append("(logs/11_eco.log).")
    if eco_func:
        lines.append(f"The eco view of the final database reads {eco_func['worst_hold_ps']:+.1f} ps.")
    lines.append("")

    rows = [("mode", "view", "worst_hold_ps", "hold_tns_ps", "unannotated_drivers")]
    for mode in modes:
        for kind in ("signoff", "eco"):
            view = views[(mode, kind)]
            rows.append((mode, kind, f"{view['worst_hold_ps']:+.2f}", f"{view['tns_hold_ps']:+.2f}", view["unannotated_drivers"]))
    lines += columns(rows) + [""]

    all_nets = set()
    effects = {}
    for mode in modes:
        signoff = views[(mode, "signoff")]["paths"]
        eco = views[(mode, "eco")]["paths"]
        lines.append(f"{mode} mode, worst {len(signoff)} hold endpoints of the signoff view (ps). The gap is the eco view's")
        lines.append("slack less the signoff view's on the same path, split into the shares of launch clock, data")
        lines.append("path, capture clock and check (hold time, uncertainty, pessimism removal). Launch and capture")
        lines.append("are read to 0.1 ps.")
        rows = [("rank", "endpoint", "signoff", "eco_path", "eco_endpoint", "gap", "launch", "data", "capture", "check")]
        gaps = []
        for rank, (first, second) in enumerate(zip(signoff, eco), 1):
            endpoint = canonical(first["check"]["endpoint"])
            if second.get("missing"):
                rows.append((rank, endpoint, f"{first['slack_ps']:+.2f}", "not found", "-", "-", "-", "-", "-", "-"))
                continue
            one = split(first)
            two = split(second)
            gap = second["slack_ps"] - first["slack_ps"]
            gaps.append(gap)
            shares = (two["launch"] - one["launch"], two["data"] - one["data"],
                      -(two["capture"] - one["capture"]), -(two["check"] - one["check"]))
            rows.append((rank, endpoint, figure(first["slack_ps"]), figure(second["slack_ps"]),
                         figure(second["endpoint_slack_ps"]), figure(gap), *(figure(share) for share in shares)))
            before = net_delays(first)
            later = net_delays(second)
            for key in set(before) | set(later):
                part, net = key
                effect = PART_SIGN[part] * (later.get(key, 0.0) - before.get(key, 0.0))
                entry = effects.setdefault(net, {"effect": 0.0, "paths": set(), "parts": set()})
                if abs(effect) >= NET_FLOOR:
                    entry["paths"].add((mode, rank))
                    entry["parts"].add(part)
                if abs(effect) > abs(entry["effect"]):
                    entry["effect"] = effect
                all_nets.add(net)
        lines += columns(rows)
        if gaps:
            lines.append(f"gap over {len(gaps)} paths: mean {sum(gaps) / len(gaps):+.2f} ps, "
                         f"least {min(gaps):+.2f} ps, most {max(gaps):+.2f} ps")
        lines.append("")

    moved = sorted((net for net in effects if effects[net]["paths"]), key=lambda net: -abs(effects[net]["effect"]))
    moved = moved[:args.nets]
    lines.append("Nets whose delay moved most on these paths (ps). A net's delay holds its driver's cell delay and")
    lines.append("its wire. The share is the eco view's less the signoff view's as it enters hold slack, listed at")
    lines.append(f"{NET_FLOOR} ps or more on some path, from arrivals read to 0.1 ps. A net was created by the round,")
    lines.append("split by it (pins moved), rerouted only, or rerouted with its driver swapped.")
    if not moved:
        lines.append(f"No net moved by {NET_FLOOR} ps or more.")
    else:
        before = spef_nets(args.before_spef, set(moved))
        after = spef_nets(args.after_spef, set(moved))
        connectivity = read_connectivity(args.pins)
        pins_after = {}
        for pin, net in connectivity.items():
            pins_after.setdefault(net, set()).add(pin)
        wires_before = read_wires(args.wires_before)
        wires_after = read_wires(args.wires_after)
        rows = [("net", "kind", "share_ps", "paths", "part", "cap_before_fF", "cap_after_fF",
                 "segments_before", "segments_after", "vias_before", "vias_after")]
        for net in moved:
            entry = effects[net]
            if net not in before:
                kind = "created"
            elif before[net]["pins"] != pins_after.get(net, set()):
                kind = "split"
            elif net in after and before[net]["drivers"] != after[net]["drivers"]:
                kind = "rerouted, driver swapped"
            else:
                kind = "rerouted only"
            cap_before = before.get(net, {}).get("cap_ff")
            cap_after = after.get(net, {}).get("cap_ff")
            wire_before = wires_before.get(net)
            wire_after = wires_after.get(net)
            rows.append((net, kind, figure(entry["effect"]), len(entry["paths"]), "/".join(sorted(entry["parts"])),
                         "-" if cap_before is None else f"{cap_before:.3f}",
                         "-" if cap_after is None else f"{cap_after:.3f}",
                         "-" if wire_before is None else wire_before[0], "-" if wire_after is None else wire_after[0],
                         "-" if wire_before is None else wire_before[1], "-" if wire_after is None else wire_after[1]))
        lines += columns(rows)
    lines.append("")

    offsets = {}
    for item in args.round_offsets:
        mode, path = item.split(":", 1)
        offsets.update(round_offsets(path, mode))
    flats = {}
    for item in args.flat_log:
        mode, corner, path = item.split(":", 2)
        flats[(mode, corner)] = flat_log(path)
    lines.append("Flat mean clock arrival less the top's mean (ps), as the round estimated it (logs/11_eco*.log)")
    lines.append("and as the flat timing check (make check-flat) measured it.")
    rows = [("mode", "corner", "clock", "round_top", "round_flat", "estimate", "check_top", "check_flat", "measured",
             "estimate_less_measured")]
    keys = set(offsets) | {(mode, corner, clock) for (mode, corner), (means, _) in flats.items() for clock, group in means}
    for mode, corner, clock in sorted(keys, key=lambda key: (key[0] != "func", key)):
        estimate = offsets.get((mode, corner, clock))
        flat = flats.get((mode, corner))
        measured = None
        if flat and (clock, "top") in flat[0]:
            measured = (flat[0][(clock, "top")], flat[0][(clock, "all")])
        rows.append((mode, corner, clock,
                     f"{estimate[0]:.1f}" if estimate else "-", f"{estimate[1]:.1f}" if estimate else "-",
                     f"{estimate[2]:+.1f}" if estimate else "-",
                     f"{measured[0]:.1f}" if measured else "-", f"{measured[1]:.1f}" if measured else "-",
                     f"{measured[1] - measured[0]:+.1f}" if measured else "-",
                     f"{estimate[2] - (measured[1] - measured[0]):+.1f}" if estimate and measured else "-"))
    lines += columns(rows) + [""]

    lines.append(f"Worst input-port hold paths at {args.corner} in the signoff view (ps). Read flat, the estimate is the")
    lines.append("top's slack plus the round's offset for the path's clock where that is negative. The flat check's")
    lines.append("own slack is given where it lists the path among its five worst.")
    rows = [("mode", "from", "to", "clock", "top_slack", "estimate_flat", "measured_flat")]
    for mode in modes:
        flat = flats.get((mode, args.corner))
        listed = {(canonical(start), canonical(end)): slack for start, end, slack in (flat[1] if flat else [])}
        offset = {clock: value[2] for (m, c, clock), value in offsets.items() if m == mode and c == args.corner}
        for path in views[(mode, "signoff")]["inputs"]:
            key = (canonical(path["from"]), canonical(path["to"]))
            shift = offset.get(path["clock"])
            estimate = path["slack_ps"] + min(0.0, shift) if shift is not None else None
            rows.append((mode, key[0], key[1], path["clock"] or "-", f"{path['slack_ps']:+.2f}", figure(estimate, 2),
                         figure(listed.get(key), 2)))
    lines += columns(rows)
    lines.append("")
    lines.append("Hold paths from input ports among the flat check's five worst of each session (ps).")
    rows = [("mode", "corner", "from", "to", "flat_slack")]
    for (mode, corner), (means, paths) in sorted(flats.items()):
        for start, end, slack in paths:
            if "/" not in start:
                rows.append((mode, corner, canonical(start), canonical(end), f"{slack:+.2f}"))
    lines += columns(rows) if len(rows) > 1 else ["None is among the five worst of any session."]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco gap: {args.out} written")


def check_logs(args):
    after = round_hold_after(args.round_log)
    offsets = {}
    for item in args.round_offsets:
        mode, path = item.split(":", 1)
        offsets.update(round_offsets(path, mode))
    for item in args.flat_log:
        mode, corner, path = item.split(":", 2)
        flat_log(path)
    print(f"eco gap: logs read, round hold after its buffers {after:+.1f} ps, {len(offsets)} offsets, "
          f"{len(args.flat_log)} flat sessions")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    view = commands.add_parser("view")
    view.add_argument("--spef", required=True)
    view.add_argument("--pins", required=True)
    view.add_argument("--out", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--json", nargs="+", required=True)
    nets.add_argument("--out", required=True)
    logs = commands.add_parser("logs")
    for command in (logs,):
        command.add_argument("--round-log", required=True)
        command.add_argument("--round-offsets", nargs="+", required=True, help="MODE:LOG")
        command.add_argument("--flat-log", nargs="+", required=True, help="MODE:CORNER:LOG")
    report = commands.add_parser("table")
    report.add_argument("--build", required=True)
    report.add_argument("--corner", required=True)
    report.add_argument("--view", nargs="+", required=True, help="MODE:signoff|eco:JSON")
    report.add_argument("--view-log", required=True)
    report.add_argument("--round-log", required=True)
    report.add_argument("--round-offsets", nargs="+", required=True, help="MODE:LOG")
    report.add_argument("--flat-log", nargs="+", required=True, help="MODE:CORNER:LOG")
    report.add_argument("--before-spef", required=True)
    report.add_argument("--after-spef", required=True)
    report.add_argument("--pins", required=True)
    report.add_argument("--wires-before", required=True)
    report.add_argument("--wires-after", required=True)
    report.add_argument("--nets", type=int, default=15)
    report.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"view": round_view, "nets": path_nets, "logs": check_logs, "table": table}[options.command](options)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL eco gap: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
TOKEN = re.compile(r"\*(\d+)")
SCALE = {"F": 1e-15, "P": 1e-12, "N": 1e-9, "U": 1e-6, "M": 1e-3, "K": 1e3}


class Failure(Exception):
    pass


def canonical(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """Header lines, name map {index: name}, and the *D_NET sections in order as (net name, lines).

    With wanted, only the sections of those nets (canonical names) are kept."""
    header = []
    names = {}
    sections = []
    units = {}
    state = "header"
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    state = "body"
                else:
                    header.append(line)
                    fields = line.split()
                    if fields and fields[0] in UNITS:
                        units[fields[0]] = " ".join(fields[1:3])
                    continue
            if state == "map":
                fields = line.split()
                if not fields:
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    state = "body"
                elif len(fields) == 2 and TOKEN.fullmatch(fields[0]):
                    names[int(fields[0][1:])] = fields[1]
                    continue
                else:
                    raise Failure(f"{path} name map line unparsed: {line.strip()}")
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path} net header unparsed: {line.strip()}")
                token = fields[1]
                match = TOKEN.fullmatch(token)
                if match:
                    if int(match.group(1)) not in names:
                        raise Failure(f"{path}: net {token} is not in the name map")
                    net = canonical(names[int(match.group(1))])
                else:
                    net = canonical(token)
                section = [line]
            elif section is not None:
                section.append(line)
                if line.startswith("*END"):
                    if wanted is None or net in wanted:
                        sections.append((net, section))
                    section = None
            elif line.startswith("*PORTS") or not line.strip():
                continue
            elif state == "body" and line.strip() and not line.startswith("*"):
                continue
    if section is not None:
        raise Failure(f"{path} ends inside net {net}")
    for unit in UNITS:
        if unit not in units:
            raise Failure(f"{path} has no {unit}")
    return header, names, sections, units


def unit_value(unit, path):
    """A SPEF unit such as '1 PF' or '1 KOHM' in farads or ohms."""
    number, name = unit.split()
    for suffix in ("F", "OHM"):
        if name.endswith(suffix):
            prefix = name[: -len(suffix)]
            if prefix and prefix not in SCALE:
                break
            return float(number) * (SCALE[prefix] if prefix else 1.0)
    raise Failure(f"{path}: unit {unit} unparsed")


def converted(lines, capacitance, resistance, path):
    """A *D_NET section with its capacitances and resistances scaled into another file's units."""
    out = []
    part = None
    for line in lines:
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        if fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * capacitance:.6g}"
            out.append(" ".join(fields) + "\n")
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            out.append(line)
            continue
        if part == "*CONN" and "*L" in fields:
            index = fields.index("*L") + 1
            fields[index] = f"{float(fields[index]) * capacitance:.6g}"
            out.append(" ".join(fields) + "\n")
        elif part in ("*CAP", "*RES") and fields[0].isdigit() and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * (capacitance if part == '*CAP' else resistance):.6g}"
            out.append(" ".join(fields) + "\n")
        elif part == "*CONN":
            out.append(line)
        else:
            raise Failure(f"{path}: section line unparsed: {line.strip()}")
    return out


def main():
    parser = argparse.ArgumentParser(
        description="replace the parasitics of some nets in a SPEF by those of another SPEF of the same design")
    parser.add_argument("--base", required=True, help="SPEF that keeps every other net")
    parser.add_argument("--update", required=True, help="SPEF whose sections replace the listed nets'")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.nets) as file:
            wanted = {canonical(line.strip()) for line in file if line.strip()}
        if not wanted:
            raise Failure(f"{args.nets} lists no net")
        _, update_names, update_sections, update_units = read_spef(args.update, wanted)
        found = {net for net, _ in update_sections}
        missing = sorted(wanted - found)
        if missing:
            raise Failure(f"{args.update} lacks {len(missing)} listed nets, the first {missing[0]}")

        # the base is streamed: header and map copied, the listed nets' sections dropped, the update's
        # sections appended with their name-map indices moved past the base's
        base_header, base_names, _, base_units = read_spef(args.base, set())
        capacitance = unit_value(update_units["*C_UNIT"], args.update) / unit_value(base_units["*C_UNIT"], args.base)
        resistance = unit_value(update_units["*R_UNIT"], args.update) / unit_value(base_units["*R_UNIT"], args.base)
        update_sections = [(net, converted(lines, capacitance, resistance, args.update))
                           for net, lines in update_sections]
        offset = max(base_names) if base_names else 0
        used = set()
        for _, lines in update_sections:
            for line in lines:
                used.update(int(index) for index in TOKEN.findall(line))
        unknown = sorted(index for index in used if index not in update_names)
        if unknown:
            raise Failure(f"{args.update}: index *{unknown[0]} is not in the name map")

        replaced = 0
        with open(args.base) as source, open(args.out, "w") as out:
            state = "header"
            skipping = False
            if used and not base_names:
                raise Failure(f"{args.base} has no name map for the indices of {args.update}")
            for line in source:
                if state == "header":
                    if line.startswith("*PORTS") or line.startswith("*D_NET"):
                        state = "body"
                    else:
                        out.write(line)
                        if line.startswith("*NAME_MAP"):
                            state = "map"
                        continue
                if state == "map":
                    if line.startswith("*PORTS") or line.startswith("*D_NET"):
                        for index in sorted(used):
                            out.write(f"*{index + offset} {update_names[index]}\n")
                        state = "body"
                    else:
                        out.write(line)
                        continue
                if line.startswith("*D_NET"):
                    token = line.split()[1]
                    match = TOKEN.fullmatch(token)
                    net = canonical(base_names[int(match.group(1))] if match else token)
                    skipping = net in wanted
                    if skipping:
                        replaced += 1
                if not skipping:
                    out.write(line)
                elif line.startswith("*END"):
                    skipping = False
            for _, lines in update_sections:
                out.write("\n")
                for line in lines:
                    out.write(TOKEN.sub(lambda match: f"*{int(match.group(1)) + offset}", line))
        print(f"spef_merge: {replaced} nets replaced and {len(wanted) - replaced} added from {args.update}")
    except (Failure, OSError) as error:
        print(f"spef_merge: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

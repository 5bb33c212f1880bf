#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
SLICES = [f"u_slice{index}" for index in range(8)]
RAILS = ["VDD", "VSS"]

failures = 0


def verdict(ok, name, figure, limit):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {name} {figure} {limit}")


def load_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.pop("include", [])
    for other in [included] if isinstance(included, str) else included:
        merge(config, load_config(other))
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into.setdefault(key, value)


def supply_volts():
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    with gzip.open(library, "rt") as file:
        for line in file:
            found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if found:
                return float(found.group(1))
    raise RuntimeError(f"no nom_voltage in {library}")


def report_power_mw(run):
    return json.loads((Path(run) / "report.json").read_text())["figures"]["power_mw"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def instance_watts(run, config, hardened=None):
    added = config.get("power", {}).get("macro_mw", {})
    watts = {}
    with open(Path(run) / "power/instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"]) + added.get(row["cell"], 0.0) / 1000.0
    for name, value in (hardened or {}).items():
        watts[name] = value
    return watts


def check_power(level, watts, run):
    table_mw = 1000.0 * sum(watts.values())
    reported_mw = report_power_mw(run)
    verdict(abs(table_mw - reported_mw) <= 0.01 * reported_mw, f"ir/{level}/power_mw", f"{table_mw:.3f}",
            f"{reported_mw:.3f}")


def rail_drop(rail, volts, voltage):
    return volts - voltage if rail == "VDD" else voltage


def solve(level, database, watts, volts, out, sources=None):
    out.mkdir(parents=True, exist_ok=True)
    power_file = out / "power.tsv"
    with open(power_file, "w") as file:
        for name, value in watts.items():
            file.write(f"{name}\t{value * SCALE:.6e}\n")
    environment = dict(os.environ, IR_DB=str(database), IR_POWER=str(power_file), IR_VOLTS=str(volts), IR_OUT=str(out))
    if sources:
        layers = {point[0] for rail in RAILS for point in sources[rail]}
        if len(layers) != 1:
            raise RuntimeError(f"the sources lie on several layers: {sorted(layers)}")
        for rail in RAILS:
            rail_volts = volts if rail == "VDD" else 0.0
            # a point feed: psm takes the grid node nearest to each source
            lines = [f"{x}, {y}, 0.1, {rail_volts}\n" for _, x, y in sources[rail]]
            (out / f"{rail}.vsrc").write_text("".join(lines))
        environment.update(IR_SOURCES=str(out), IR_SOURCE_LAYER=layers.pop())
    log = out / "session.log"
    with open(log, "w") as file:
        result = subprocess.run(args.openroad + ["-exit", "-no_init", "-threads", str(args.threads), "scripts/ir_instances.tcl"],
                                env=environment, stdout=file, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "ir session finished" not in text:
        raise RuntimeError(f"the {level} session failed, see {log}")

    drops = {}
    for rail in RAILS:
        worst = {}
        with open(out / f"{rail}.voltage.csv") as file:
            for row in csv.DictReader(file):
                drop = rail_drop(rail, volts, float(row["Voltage"]))
                name = row["Instance"].replace("\\", "")
                if drop >= worst.get(name, (0.0,))[0]:
                    worst[name] = (drop, float(row["X location"]), float(row["Y location"]), row["Layer"])
        if not worst:
            raise RuntimeError(f"no instance voltages in {out / rail}.voltage.csv")

        # psm leaves out, without a message, the power of a cell whose supply pin reaches no grid node
        unfed = [name for name, value in watts.items() if value > 0 and name not in worst]
        verdict(not unfed, f"ir/{level}/{rail}/unfed_instances", len(unfed), 0)
        if unfed:
            print(f"unfed on {rail}: {' '.join(unfed[:10])}")
        drops[rail] = worst
    return drops


def read_blocks(out):
    blocks = {}
    with open(out / "blocks.tsv") as file:
        for line in file:
            name, master, orient, *box = line.rstrip("\n").split("\t")
            blocks[name] = (master, orient, *map(float, box))
    if "die" not in blocks:
        raise RuntimeError(f"no die area in {out / 'blocks.tsv'}")
    return blocks


def to_tile(place, slice_die, x, y):
    _, orient, x0, y0, x1, y1 = place
    x -= slice_die[2]
    y -= slice_die[3]
    if orient == "R0":
        return x0 + x, y0 + y
    if orient == "MX":
        return x0 + x, y1 - y
    if orient == "MY":
        return x1 - x, y0 + y
    if orient == "R180":
        return x1 - x, y1 - y
    raise RuntimeError(f"slice instance placed {orient}, which the report does not map")


def worst_of(drops, names):
    name = max(names, key=lambda item: drops[item][0])
    return name, drops[name]


def percent(drop, volts):
    return 100.0 * drop / volts


def feed_lines(points, box=None):
    columns = {}
    for layer, x, y in points:
        columns.setdefault((layer, x), []).append(y)
    lines = []
    for (layer, x), ys in sorted(columns.items(), key=lambda item: item[0][1]):
        lines.append(f"  {layer} x {x:7.1f}  y " + " ".join(f"{y:.1f}" for y in sorted(ys)))
    if box:
        inside = [point for point in points if box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]]
        lines.append(f"  {len(inside)} of the {len(points)} feed points lie over the instance")
    return lines


# drop map: one palette entry a step from 0 to the limit, then the fixed colours
STEPS = 200
RAMP = [(0.0, (48, 18, 160)), (0.25, (40, 120, 230)), (0.5, (40, 200, 120)), (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
WHITE, BLACK, GREY, MARK, OVER = range(STEPS + 1, STEPS + 6)
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000110111111101", "V": "101101101101010",
}


def ramp(fraction):
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(start, end))
    return RAMP[-1][1]


def palette():
    colours = [ramp(step / STEPS) for step in range(STEPS + 1)]
    colours += [(255, 255, 255), (0, 0, 0), (170, 170, 170), (255, 0, 255), (110, 0, 0)]
    return b"".join(bytes(colour) for colour in colours)


def write_png(path, pixels, comment):
    height, width = len(pixels), len(pixels[0])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\0" + bytes(row) for row in pixels)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", palette()) + chunk(b"tEXt", b"Comment\0" + comment.encode())
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size=2):
    for glyph in text:
        bits = FONT[glyph]
        for index, bit in enumerate(bits):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        pixels[top + (index // 3) * size + dy][left + (index % 3) * size + dx] = BLACK
        left += 4 * size


def drop_map(path, name, rail, volts, limit_v, tile_blocks, slice_blocks, tile_csv, slice_csv, top_share, sources,
             worst_point, comment):
    # four cell rows a square, so that every square holds two supply rails of the rows
    bin_um, zoom, margin_um = 1.08, 4, 25.0
    die = tile_blocks["die"]
    _, _, x0, y0, x1, y1 = tile_blocks[name]
    left, bottom = max(die[2], x0 - margin_um), max(die[3], y0 - margin_um)
    right, top = min(die[4], x1 + margin_um), min(die[5], y1 + margin_um)
    columns, rows = int((right - left) / bin_um) + 1, int((top - bottom) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]

    def put(x, y, drop):
        column, row = int((x - left) / bin_um + 1e-6), int((y - bottom) / bin_um + 1e-6)
        if 0 <= column < columns and 0 <= row < rows and (grid[row][column] is None or drop > grid[row][column]):
            grid[row][column] = drop

    # top cells
    with open(tile_csv) as file:
        for row in csv.DictReader(file):
            if row["Instance"] not in SLICES:
                put(float(row["X location"]), float(row["Y location"]), rail_drop(rail, volts, float(row["Voltage"])))

    # every slice in view: its own drop on top of the top's at its pins
    shown = [other for other in SLICES if tile_blocks[other][2] < right and tile_blocks[other][4] > left
             and tile_blocks[other][3] < top and tile_blocks[other][5] > bottom]
    with open(slice_csv) as file:
        cells = [(float(row["X location"]), float(row["Y location"]), rail_drop(rail, volts, float(row["Voltage"])))
                 for row in csv.DictReader(file)]
    for other in shown:
        for x, y, drop in cells:
            put(*to_tile(tile_blocks[other], slice_blocks["die"], x, y), drop + top_share[other])

    width, height = columns * zoom + 110, rows * zoom
    pixels = [bytearray([WHITE]) * width for _ in range(height)]
    for row in range(rows):
        line = pixels[height - 1 - row * zoom]
        for column, drop in enumerate(grid[row]):
            if drop is not None:
                step = min(STEPS, max(0, round(STEPS * drop / limit_v))) if drop <= limit_v else OVER
                for dx in range(zoom):
                    line[column * zoom + dx] = step
        for dy in range(1, zoom):
            pixels[height - 1 - row * zoom - dy][:] = line

    def pixel(x, y):
        return int((x - left) / bin_um * zoom), height - 1 - int((y - bottom) / bin_um * zoom)

    def frame(box, colour):
        (a, b), (c, d) = pixel(box[0], box[1]), pixel(box[2], box[3])
        a, c, b, d = min(a, c), max(a, c), min(b, d), max(b, d)
        for x in range(max(0, a), min(columns * zoom, c + 1)):
            for y in (b, d):
                if 0 <= y < height:
                    pixels[y][x] = colour
        for y in range(max(0, b), min(height, d + 1)):
            for x in (a, c):
                if 0 <= x < columns * zoom:
                    pixels[y][x] = colour

    def square(x, y, half, colour):
        px, py = pixel(x, y)
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                if 0 <= py + dy < height and 0 <= px + dx < columns * zoom:
                    pixels[py + dy][px + dx] = colour

    for other in shown:
        for macro, place in slice_blocks.items():
            if macro != "die":
                corners = [to_tile(tile_blocks[other], slice_blocks["die"], x, y)
                           for x, y in ((place[2], place[3]), (place[4], place[5]))]
                frame((*map(min, zip(*corners)), *map(max, zip(*corners))), GREY)
        frame(tile_blocks[other][2:], BLACK if other == name else GREY)
    for _, x, y in sources:
        if left <= x <= right and bottom <= y <= top:
            square(x, y, 2, BLACK)
    square(*worst_point[:2], 4, MARK)
    square(*worst_point[:2], 2, WHITE)

    # colour bar, from 0 at the bottom to the limit at the top, with the worst drop marked
    bar_left, bar_top, bar_bottom = columns * zoom + 12, 20, height - 20
    for y in range(bar_top, bar_bottom + 1):
        step = round(STEPS * (bar_bottom - y) / (bar_bottom - bar_top))
        for x in range(bar_left, bar_left + 16):
            pixels[y][x] = step
    worst_y = bar_bottom - round((bar_bottom - bar_top) * min(1.0, worst_point[2] / limit_v))
    for x in range(bar_left - 4, bar_left + 20):
        pixels[worst_y][x] = BLACK
    draw_text(pixels, f"{1000 * limit_v:.1f} mV", bar_left + 22, bar_top - 4)
    draw_text(pixels, f"{1000 * worst_point[2]:.1f}", bar_left + 22, max(worst_y - 4, bar_top + 12))
    draw_text(pixels, "0", bar_left + 22, bar_bottom - 4)
    write_png(path, pixels, comment)


parser = argparse.ArgumentParser()
parser.add_argument("--slice-run", required=True)
parser.add_argument("--tile-run", required=True)
parser.add_argument("--slice-config", default="signoff/nae_slice.toml")
parser.add_argument("--tile-config", default="signoff/nae_tile.toml")
parser.add_argument("--run-name", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
args.openroad = args.openroad.split()
out = Path(args.out)

try:
    volts = supply_volts()
    slice_config = load_config(args.slice_config)
    tile_config = load_config(args.tile_config)
    slice_limit = SCALE * slice_config["limits"]["ir_drop_pct"]
    tile_limit = SCALE * tile_config["limits"]["ir_drop_pct"]
    sources = tile_config["power"]["sources"]
    print(f"supply {volts} V, power scaled by {SCALE}, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")

    # slice alone, fed at its pins
    slice_watts = instance_watts(args.slice_run, slice_config)
    check_power("nae_slice", slice_watts, args.slice_run)
    slice_db = Path(args.slice_run) / "layout/final.odb"
    slice_drops = solve("nae_slice", slice_db, slice_watts, volts, out / "nae_slice")
    slice_blocks = read_blocks(out / "nae_slice")
    slice_worst = {rail: worst_of(slice_drops[rail], slice_drops[rail]) for rail in RAILS}
    slice_part = {rail: slice_worst[rail][1][0] for rail in RAILS}
    for rail in RAILS:
        verdict(percent(slice_part[rail], volts) <= slice_limit, f"ir/nae_slice/{rail}_pct",
                f"{percent(slice_part[rail], volts):.3f}", f"{slice_limit:.3f}")

    # top, each slice instance drawing the slice's power, fed at the bumps
    slice_power = report_power_mw(args.slice_run) / 1000.0
    tile_watts = instance_watts(args.tile_run, tile_config, {name: slice_power for name in SLICES})
    check_power("nae_tile", tile_watts, args.tile_run)
    tile_db = Path(args.tile_run) / "layout/final.odb"
    tile_drops = solve("nae_tile", tile_db, tile_watts, volts, out / "nae_tile", sources)
    tile_blocks = read_blocks(out / "nae_tile")
    masters = {name: tile_blocks.get(name, ("none",))[0] for name in SLICES}
    if set(masters.values()) != {slice_blocks["die"][0]}:
        raise RuntimeError(f"the slice instances are not all of {slice_blocks['die'][0]}: {masters}")
    own = {}
    for rail in RAILS:
        missing = [name for name in SLICES if name not in tile_drops[rail]]
        if missing:
            raise RuntimeError(f"no {rail} pin voltage for {' '.join(missing)}")
        own[rail] = worst_of(tile_drops[rail], [name for name in tile_drops[rail] if name not in SLICES])
        figure = percent(own[rail][1][0], volts)
        verdict(figure <= tile_limit, f"ir/nae_tile/{rail}_pct", f"{figure:.3f}", f"{tile_limit:.3f}")

    # per instance
    rows = []
    for name in SLICES:
        for rail in RAILS:
            top = percent(tile_drops[rail][name][0], volts)
            total = top + percent(slice_part[rail], volts)
            verdict(top <= tile_limit, f"ir/{name}/{rail}/top_pct", f"{top:.3f}", f"{tile_limit:.3f}")
            verdict(total <= TOTAL_LIMIT_PCT, f"ir/{name}/{rail}/total_pct", f"{total:.3f}", f"{TOTAL_LIMIT_PCT:.3f}")
            ok = top <= tile_limit and percent(slice_part[rail], volts) <= slice_limit and total <= TOTAL_LIMIT_PCT
            rows.append((name, rail, tile_drops[rail][name], slice_worst[rail], ok))
    for rail in RAILS:
        top = percent(own[rail][1][0], volts)
        rows.append(("nae_tile", rail, own[rail][1], None, top <= tile_limit))

    run_name = args.run_name or "a run not named"
    source_line = (f"# from the databases of {run_name}: {tile_db} (SHA-256 {sha256(tile_db)[:16]}) and "
                   f"{slice_db} (SHA-256 {sha256(slice_db)[:16]})\n")
    condition_line = (f"# static IR drop at {SCALE} times the workload's power, supply {volts} V, slice power "
                      f"{1000.0 * slice_power:.3f} mW at 1x, feed points of [power] in {args.tile_config}\n")

    # one report an instance and rail
    reports = out / "reports"
    reports.mkdir(exist_ok=True)
    for name, rail, top_worst, slice_entry, ok in rows:
        top_drop, x, y, layer = top_worst
        lines = [f"# written by scripts/ir_instances.py (make check-ir)\n", source_line, condition_line, "\n"]
        if slice_entry:
            master, orient, x0, y0, x1, y1 = tile_blocks[name]
            cell, (own_drop, cell_x, cell_y, cell_layer) = slice_entry
            tile_x, tile_y = to_tile(tile_blocks[name], slice_blocks["die"], cell_x, cell_y)
            lines += [f"{name} {rail}, one {master} instance placed {orient} at {x0:.3f}, {y0:.3f} um "
                      f"(outline {x0:.3f}, {y0:.3f} to {x1:.3f}, {y1:.3f} um)\n\n"]
            parts = [("top", top_drop, tile_limit, f"pin {rail}, psm node at {x:.3f}, {y:.3f} um"),
                     ("slice", own_drop, slice_limit, f"{cell} {rail} on {cell_layer} at {cell_x:.3f}, {cell_y:.3f} um "
                      f"in the slice, {tile_x:.3f}, {tile_y:.3f} um in the tile"),
                     ("total", top_drop + own_drop, TOTAL_LIMIT_PCT, "the two above added")]
            box = (x0, y0, x1, y1)
        else:
            lines += [f"nae_tile {rail}, the top's own cells with every slice instance drawing the slice's power\n\n"]
            parts = [("top", top_drop, tile_limit, f"{own[rail][0]} {rail} on {layer} at {x:.3f}, {y:.3f} um"),
                     ("total", top_drop, TOTAL_LIMIT_PCT, "the top's own cells see no slice share")]
            box = None
        lines.append(f"{'part':6} {'mV':>6} {'%':>6} {'limit %':>8}  worst at\n")
        for part, drop, limit, place in parts:
            lines.append(f"{part:6} {1000 * drop:6.2f} {percent(drop, volts):6.3f} {limit:8.3f}  {place}\n")
        lines.append(f"\nresult: {'pass' if ok else 'FAIL'}\n\n")
        lines.append(f"{rail} feed points ({len(sources[rail])}), by column:\n")
        lines += [line + "\n" for line in feed_lines(sources[rail], box)]
        (reports / f"{name}_{rail}.txt").write_text("".join(lines))

    # summary table
    name, rail, top_worst, slice_entry, _ = max(rows[:-2], key=lambda row: row[2][0] + row[3][1][0])
    picture = out / "ir_drop_map.png"
    report = out / "ir_instances.txt"
    with open(report, "w") as file:
        file.write("# written by scripts/ir_instances.py (make check-ir)\n")
        file.write(source_line)
        file.write(condition_line)
        file.write(f"# limits per rail: top {tile_limit:.2f}%, slice {slice_limit:.2f}%, total {TOTAL_LIMIT_PCT:.2f}%\n")
        file.write("# psm joins every stripe of a slice pin in one node, so the top's share is one figure a pin\n")
        file.write("# the total adds the drop of the slice's worst cell, with the slice fed at ideal pins\n")
        file.write(f"# one report a row in {reports}\n\n")
        file.write(f"{'instance':10} {'rail':4} {'top mV':>7} {'top %':>6} {'slice mV':>8} {'slice %':>7} "
                   f"{'total mV':>8} {'total %':>7} {'limit %':>7}  {'result':6}  worst at (um)\n")
        for row_name, row_rail, (top_drop, x, y, layer), row_slice, ok in rows:
            own_drop = row_slice[1][0] if row_slice else 0.0
            slice_columns = f"{1000 * own_drop:8.2f} {percent(own_drop, volts):7.3f}" if row_slice else f"{'-':>8} {'-':>7}"
            where = f"pin {x:.3f}, {y:.3f}" if row_slice else f"{own[row_rail][0]} on {layer} {x:.3f}, {y:.3f}"
            file.write(f"{row_name:10} {row_rail:4} {1000 * top_drop:7.2f} {percent(top_drop, volts):6.3f} {slice_columns} "
                       f"{1000 * (top_drop + own_drop):8.2f} {percent(top_drop + own_drop, volts):7.3f} "
                       f"{TOTAL_LIMIT_PCT:7.3f}  {'pass' if ok else 'FAIL':6}  {where}\n")
        file.write("\n")
        for row_rail in RAILS:
            cell, (drop, x, y, layer) = slice_worst[row_rail]
            file.write(f"slice alone {row_rail}: worst {1000 * drop:.2f} mV ({percent(drop, volts):.3f}%) at {cell} on {layer}, "
                       f"{x:.3f}, {y:.3f} um in the slice\n")
        file.write(f"\n{picture.name}: {name} {rail}, the worst instance and rail. Each square of 1.08 um shows the worst "
                   f"drop of the top's cells in it or, inside a slice, the slice's own drop plus the top's at that "
                   f"instance's pin, from 0 (blue) to the limit of {10 * volts * TOTAL_LIMIT_PCT:.1f} mV (red), and dark red above it. "
                   f"The {rail} feed points are black, the worst point is marked in magenta and the SRAM outlines are grey.\n")
    print(f"per-instance report in {report}")

    cell, (own_drop, cell_x, cell_y, _) = slice_entry
    worst_x, worst_y = to_tile(tile_blocks[name], slice_blocks["die"], cell_x, cell_y)
    drop_map(picture, name, rail, volts, volts * TOTAL_LIMIT_PCT / 100.0, tile_blocks, slice_blocks,
             out / "nae_tile" / f"{rail}.voltage.csv", out / "nae_slice" / f"{rail}.voltage.csv",
             {other: tile_drops[rail][other][0] for other in SLICES}, sources[rail],
             (worst_x, worst_y, top_worst[0] + own_drop),
             f"written by scripts/ir_instances.py (make check-ir) from {run_name}: {name} {rail}")
    print(f"drop map of {name} {rail} in {picture}")

except Exception as error:
    verdict(False, "ir/session", 0, 1)
    print(f"error: {error!r}")

sys.exit(1 if failures else 0)

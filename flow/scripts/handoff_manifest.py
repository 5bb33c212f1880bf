#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--signoff", action="append", default=[])
parser.add_argument("files", nargs="+", help="LEVEL/NAME=SOURCE")
args = parser.parse_args()
folder = Path(args.folder)


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def view(level, name):
    if name == "final.odb":
        return "database"
    if name == "final.gds":
        return "GDS"
    if name == f"{level}.lef":
        return "abstract"
    if name == f"{level}.v":
        return "netlist"
    if name == f"{level}_scan_chains.txt":
        return "scan order"
    if name == f"{level}_masked_flops.txt":
        return "scan mask"
    found = re.fullmatch(rf"{level}_(SS|TT|FF)\.(lib|spef)", name)
    if found:
        return f"{'Liberty' if found.group(2) == 'lib' else 'SPEF'} {found.group(1)}"
    found = re.fullmatch(rf"{level}(_func|_shift)?_(SS|TT|FF)(_early)?\.lib", name)
    if found:
        mode = found.group(1).replace("_", " ") if found.group(1) else ""
        return f"Liberty{mode} {found.group(2)}{' early' if found.group(3) else ''}"
    found = re.fullmatch(rf"{level}_(func|shift)_(SS|TT|FF)\.sdc", name)
    if found:
        return f"SDC {found.group(1)} {found.group(2)}"
    fail(f"{level}/{name} is no known view")


if not args.run.strip():
    fail("the run is not named")

# sign-off records
recorded = {}
verdicts = []
for report in args.signoff:
    try:
        content = json.loads(Path(report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report}: {error}")
    kind = "release run" if content.get("release") else "sign-off run"
    verdicts.append(f"{content['name']} {content['verdict']}, {kind} ({report})")
    recorded.update(content["inputs"])

# standalone SDC, derived from a committed SDC on the level's database
def derived(target, path, sources):
    text = path.read_text()
    found = re.match(r"# written by flow/sdc/write_sdc\.py \(.*\) from (\S+), with the reference pins that "
                     r"flow/sdc/reference\.tcl read on (\S+) and (\S+) at (SS|TT|FF)\n", text)
    if not found or re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.MULTILINE):
        fail(f"{target} is not a standalone SDC from flow/sdc/write_sdc.py")
    committed, database, spef, corner = found.groups()
    level = target.partition("/")[0]
    if not target.endswith(f"_{corner}.sdc"):
        fail(f"{target} is resolved at {corner}")
    if committed in recorded and recorded[committed] != sha256(committed):
        fail(f"{target} is derived from {committed}, which differs from the file as signed off")
    if Path(database).resolve() != Path(sources.get(f"{level}/final.odb", "")).resolve():
        fail(f"{target} is resolved on {database}, not on the database of {level} in the set")
    return committed, database, spef


sources = {entry.partition("=")[0]: entry.partition("=")[2] for entry in args.files}
rows = []
resolved = {}
for entry in args.files:
    target, _, source = entry.partition("=")
    level, _, name = target.partition("/")
    path = folder / target
    if not source or not name or not path.is_file():
        fail(f"{path} is missing")
    digest = sha256(path)
    if source in recorded and recorded[source] != digest:
        fail(f"{target} differs from {source} as signed off")
    if view(level, name) in ("database", "GDS") and source not in recorded:
        fail(f"{source} is not among the inputs of the sign-off runs")
    signed = "same" if source in recorded else "-"
    if view(level, name).startswith("SDC"):
        committed, database, spef = derived(target, path, sources)
        resolved.setdefault((level, database, spef), set()).add(committed)
        if committed in recorded:
            signed = "derived"
    rows.append((level, name, view(level, name), path.stat().st_size, digest, signed, source))

# checkout, after the files are judged
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"no git commit: {error}")

notes = []
for level in dict.fromkeys(row[0] for row in rows):
    spef = {row[1]: row[4] for row in rows if row[0] == level and row[2].startswith("SPEF")}
    if len(spef) > 1 and len(set(spef.values())) == 1:
        notes.append(f"The SPEF files of {level} ({', '.join(spef)}) are one extraction with the same SHA-256. "
                     "The ASAP7 kit has one RC rule set, so the corners differ only in their Liberty views.")
    elif len(spef) > 1:
        notes.append(f"The SPEF files of {level} ({', '.join(spef)}) are separate extractions.")

manifest = folder / "manifest.txt"
with open(manifest, "w") as file:
    file.write("# written by flow/scripts/handoff_manifest.py (make handoff)\n")
    file.write(f"run       {args.run}\n")
    file.write(f"commit    {commit}{' with local changes to tracked files' if changes else ''}\n")
    for verdict in verdicts:
        file.write(f"sign-off  {verdict}\n")
    file.write(f"\n{'level':10} {'file':29} {'view':24} {'bytes':>11}  {'sha256':64}  {'signed off':10}  source\n")
    for level, name, kind, size, digest, signed, source in rows:
        file.write(f"{level:10} {name:29} {kind:24} {size:11d}  {digest}  {signed:10}  {source}\n")
    file.write("\n")
    file.write("A file marked same has the SHA-256 that a sign-off run recorded for its source.\n")
    if resolved:
        file.write("A file marked derived is a standalone SDC derived from a committed SDC that a sign-off run read "
                   "with the same SHA-256.\n")
    for (level, database, spef), committed in resolved.items():
        file.write(f"The SDC files of {level} are derived from {' and '.join(sorted(committed))} on the final database "
                   f"{database} with {spef} by flow/sdc/write_sdc.py, one for each mode and corner. Each gives the "
                   "register clock pin that the sign-off installation takes for the mean clock arrival at its corner "
                   "as the reference of the port delays, so it reads without the installation.\n")
    for note in notes:
        file.write(note + "\n")
    if any(row[2].endswith("early") for row in rows):
        file.write("A Liberty view marked early holds the earliest clock-to-output of every pin and is read for the "
                   "fast side of the analysis (read_liberty -min) beside the view of the same mode and corner.\n")
    if any(row[1].startswith("nae_slice_func_") for row in rows):
        file.write("The slice's views nae_slice_SS.lib, nae_slice_TT.lib and nae_slice_FF.lib are the ones that the top "
                   "was built and signed off with. The slice's views of flow/views are handed off beside them as "
                   "nae_slice_func_*.lib and nae_slice_shift_*.lib.\n")
print(f"manifest of {len(rows)} files in {manifest}")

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
    if name == f"{level}.sdc":
        return "SDC func"
    if name == f"{level}_shift.sdc":
        return "SDC shift"
    if name == f"{level}_scan_chains.txt":
        return "scan order"
    if name == f"{level}_masked_flops.txt":
        return "scan mask"
    found = re.fullmatch(rf"{level}_(SS|TT|FF)\.(lib|spef)", name)
    if found:
        return f"{'Liberty' if found.group(2) == 'lib' else 'SPEF'} {found.group(1)}"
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

rows = []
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
    rows.append((level, name, view(level, name), path.stat().st_size, digest,
                 "same" if source in recorded else "-", source))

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
    file.write(f"\n{'level':10} {'file':22} {'view':11} {'bytes':>11}  {'sha256':64}  {'signed off':10}  source\n")
    for level, name, kind, size, digest, signed, source in rows:
        file.write(f"{level:10} {name:22} {kind:11} {size:11d}  {digest}  {signed:10}  {source}\n")
    file.write("\n")
    file.write("A file marked same has the SHA-256 that a sign-off run recorded for its source.\n")
    for note in notes:
        file.write(note + "\n")
print(f"manifest of {len(rows)} files in {manifest}")

#!/usr/bin/env python3
"""Writes the manifest of the hand-over views: one line a file with its path,
level, corner or mode, commit and SHA-256. Files that sign-off judged must be
the very files that it recorded."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVELS = ("spc_top", "spc_chain")
CORNERS = ("slow", "typical", "fast")

# hand-over file of each level, and the build file whose digest sign-off
# recorded for it, by the report of the level that read it
JUDGED = {
    "spc_top/spc_top.gds": ("spc_top", "build/spc_top/final/final.gds"),
    "spc_chain/spc_chain.gds": ("spc_top", "build/spc_chain/views/spc_chain.gds"),
    "spc_chain/spc_chain.lef": ("spc_top", "build/spc_chain/views/spc_chain.lef"),
    "spc_chain/spc_chain_slow.lib": ("spc_top", "build/spc_chain/views/spc_chain_slow.lib"),
    "spc_chain/spc_chain_typical.lib": ("spc_top", "build/spc_chain/views/spc_chain_typical.lib"),
    "spc_chain/spc_chain_fast.lib": ("spc_top", "build/spc_chain/views/spc_chain_fast.lib"),
}

# sources that the views are written from, which sign-off must have read too
SOURCES = {"flow/constraints/spc_top.sdc": "spc_top"}

# every file that a level hands over, by its name
EXPECTED = {
    level: [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    + [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    + ([f"{level}_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
       if level == "spc_top" else [])
    for level in LEVELS
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def scope(name):
    match = re.search(r"_(func|shift)_(slow|typical|fast)\.sdc$", name)
    if match:
        return f"{match.group(1)}/{match.group(2)}"
    match = re.search(r"_(slow|typical|fast)\.(lib|spef)$", name)
    if match:
        return match.group(1)
    return "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="folder of the hand-over views")
    parser.add_argument("--build", required=True, type=Path, help="build folder that sign-off judged")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--sources", required=True, type=Path, help="the sources of the commit")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    recorded = {}
    for level in LEVELS:
        report = args.build / "signoff" / level / "report.json"
        try:
            recorded[level] = json.loads(report.read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{report} can't be read: {error}")

    for source, reader in SOURCES.items():
        judged = recorded.get(reader, {}).get(source)
        if judged is None:
            failures.append(f"sign-off of {reader} recorded no digest of {source}")
        elif not (args.sources / source).is_file():
            failures.append(f"{args.sources / source} is missing")
        elif digest(args.sources / source) != judged:
            failures.append(f"{source} of commit {args.commit} is not the one that sign-off of {reader} read")

    lines = []
    for level in LEVELS:
        folder = args.handoff / level
        present = sorted(path.name for path in folder.glob("*") if path.is_file()) if folder.is_dir() else []
        for name in EXPECTED[level]:
            if name not in present:
                failures.append(f"{folder / name} is missing")
        for name in present:
            if name not in EXPECTED[level]:
                failures.append(f"{folder / name} is not a hand-over view")
                continue
            relative = f"{level}/{name}"
            sha = digest(folder / name)
            if relative in JUDGED:
                reader, source = JUDGED[relative]
                judged = recorded.get(reader, {}).get(source)
                if judged is None:
                    failures.append(f"sign-off of {reader} recorded no digest of {source}")
                elif judged != sha:
                    failures.append(f"{relative} is not the {source} that sign-off of {reader} judged")
            lines.append(f"{relative} {level} {scope(name)} {args.commit} {sha}")

    for failure in failures:
        print(f"HANDOFF-FAIL: {failure}")
    if failures:
        return 1
    args.out.write_text("".join(line + "\n" for line in lines))
    print(f"manifest: {args.out}, {len(lines)} files at commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the manifest of the hand-over views of release 1.2: the manifest of
release 1.0 (scripts/handoff_manifest.py), with the 1.2 top's GDS as the file
that sign-off of spc_top_eco12 judged, and the spare list. The build folder
is the hand-over tree of eco12/checks.mk, in which signoff/spc_top is that
sign-off's folder."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import handoff_manifest  # noqa: E402

handoff_manifest.JUDGED["spc_top/spc_top.gds"] = ("spc_top", "build/eco12/spc_top/final/final.gds")
handoff_manifest.EXPECTED["spc_top"].append("spc_top_spares.txt")

if __name__ == "__main__":
    sys.exit(handoff_manifest.main())

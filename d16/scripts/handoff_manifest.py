#!/usr/bin/env python3
"""Writes the manifest of the hand-over views of release 2.0: the manifest of
release 1.0 (scripts/handoff_manifest.py), with the derivative's files as
sign-off of spc_chain16 and spc_top16 judged them, the constraints of the
16-tap copy, and the spare lists of both levels. The build folder is the
hand-over tree of d16/checks.mk, in which signoff/spc_chain and
signoff/spc_top are those sign-offs' folders. HANDOFF_RELEASE names the
copy of another release built the same way (d21 for release 2.1)."""

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import handoff_manifest  # noqa: E402

RELEASE = os.environ.get("HANDOFF_RELEASE", "d16")
BUILD = f"build/{RELEASE}/build"
handoff_manifest.JUDGED = {
    "spc_top/spc_top.gds": ("spc_top", f"{BUILD}/spc_top/final/final.gds"),
    "spc_chain/spc_chain.gds": ("spc_top", f"{BUILD}/spc_chain/views/spc_chain.gds"),
    "spc_chain/spc_chain.lef": ("spc_top", f"{BUILD}/spc_chain/views/spc_chain.lef"),
    "spc_chain/spc_chain_slow.lib": ("spc_top", f"{BUILD}/spc_chain/views/spc_chain_slow.lib"),
    "spc_chain/spc_chain_typical.lib": ("spc_top", f"{BUILD}/spc_chain/views/spc_chain_typical.lib"),
    "spc_chain/spc_chain_fast.lib": ("spc_top", f"{BUILD}/spc_chain/views/spc_chain_fast.lib"),
}
handoff_manifest.SOURCES = {f"build/{RELEASE}/src/flow/constraints/spc_top.sdc": "spc_top"}
handoff_manifest.EXPECTED["spc_top"].append("spc_top_spares.txt")
handoff_manifest.EXPECTED["spc_chain"].append("spc_chain_spares.txt")

if __name__ == "__main__":
    sys.exit(handoff_manifest.main())

#!/usr/bin/env python3
"""Logic power of a top: four chains from the chain's own run plus the top's own cells."""

import argparse
import glob
import os
import sys

from power_report import PowerError, read_liberty, read_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain", required=True, help="sign-off folder of the chain")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--chain-cell", default="spc_chain", help="cell name of the hardened chain at the top")
    parser.add_argument("--chains", type=int, default=4, help="chain instances the top must hold")
    parser.add_argument("--limit-mw", type=float, required=True, help="highest logic power that passes")
    arguments = parser.parse_args()

    try:
        chain = read_table(os.path.join(arguments.chain, "power", "instances.tsv"))
        top = read_table(os.path.join(arguments.top, "power", "instances.tsv"))
        libraries = sorted(glob.glob(os.path.join(arguments.top, "power", "macro*.lib")))
        if not libraries:
            raise PowerError(f"{arguments.top}/power: no macro Liberty")
        macros = set()
        for path in libraries:
            macros.update(read_liberty(path))
        if arguments.chain_cell not in macros:
            raise PowerError(f"{arguments.top}: no Liberty for the chain cell {arguments.chain_cell}")
        chains = [row for row in top if row[1] == arguments.chain_cell]
        if len(chains) != arguments.chains:
            raise PowerError(f"{arguments.top}: {len(chains)} chain instances, {arguments.chains} expected")
    except PowerError as error:
        print(f"POWER-FAIL: {error}", file=sys.stderr)
        return 2

    chain_mw = sum(row[5] for row in chain) * 1e3
    own = [row for row in top if row[1] not in macros]
    own_mw = sum(row[5] for row in own) * 1e3
    logic_mw = chain_mw * len(chains) + own_mw

    print(f"chain            {chain_mw:8.3f} mW  ({len(chain)} instances)")
    print(f"{len(chains)} chains         {chain_mw * len(chains):8.3f} mW")
    print(f"top's own cells  {own_mw:8.3f} mW  ({len(own)} instances, {len(top) - len(own)} macros left out)")
    print(f"logic            {logic_mw:8.3f} mW")
    print(f"limit            {arguments.limit_mw:8.3f} mW")
    if logic_mw > arguments.limit_mw:
        print(f"POWER-FAIL: logic power {logic_mw:.3f} mW is above {arguments.limit_mw:.3f} mW "
              f"by {logic_mw - arguments.limit_mw:.3f} mW")
        return 1
    print(f"POWER-PASS: logic power {logic_mw:.3f} mW, {arguments.limit_mw - logic_mw:.3f} mW under the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

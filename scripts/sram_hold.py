#!/usr/bin/env python3
"""SRAM pin hold slack from a sign-off run"""

import argparse
import glob
import os
import sys

GROUPS = ("A_DIN", "A_ADDR", "A_BM", "A_MEN", "A_WEN", "A_REN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder (holds timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # Read the hold slack rows that sign-off wrote for each corner
    facts = sorted(glob.glob(os.path.join(args.run, "timing", args.mode, "*", "sta.tsv")))
    facts = [path for path in facts if not os.path.basename(os.path.dirname(path)).startswith("typ")]
    if not facts:
        print(f"sram hold: FAIL no sta.tsv under {args.run}/timing/{args.mode}")
        return 1
    status = 0
    for path in facts:
        corner = os.path.basename(os.path.dirname(path))
        worst = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"] or len(fields) < 7:
                    continue
                pin = fields[5]
                if ".u_macro/" not in pin:
                    continue
                group = pin.split("/")[-1].split("[")[0]
                slack = float(fields[4])
                count, best = worst.get(group, (0, None))
                if best is None or slack < best[0]:
                    best = (slack, pin, fields[6])
                worst[group] = (count + 1, best)
        print(f"sram hold: {args.mode} {corner}")
        for group in GROUPS:
            if group not in worst:
                print(f"sram hold: FAIL no hold slack rows for {group} pins")
                status = 1
                continue
            count, (slack, pin, start) = worst[group]
            print(f"  {group:6s} {count:4d} pins, worst hold slack {slack:7.3f} ns at {pin} from {start}")
            if slack < 0:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

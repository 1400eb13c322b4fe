import argparse
import os
import re
import sys

from openroad import Design, Tech

SLVT_LIMIT = 0.28
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("BLOCK", "CORE_SPACER", "CORE_WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed, clock tree or final database")
    parser.add_argument("--damage", help="Tcl script that edits the database in this session first")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="name prefix of spare cells, which are counted apart and left out of the share judged")
    args = parser.parse_args()

    for path in filter(None, (args.odb, args.damage)):
        if not os.path.isfile(path):
            print(f"FAIL vt: {path} does not exist")
            sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    if args.damage:
        design.evalTclString(f"source {args.damage}")
    block = design.getBlock()
    print(f"check_vt.py: {args.odb}, no timing corner; standard cells by master suffix, without macros, "
          "taps and fillers")

    counts = dict.fromkeys(FLAVOURS, 0)
    spares = dict.fromkeys(FLAVOURS, 0)
    unknown = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in PHYSICAL:
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match is None:
            unknown.add(master.getName())
            continue
        if args.spares and instance.getName().startswith(args.spares):
            spares[match.group(1)] += 1
        else:
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL vt: {total} standard cells, masters without a threshold suffix: {', '.join(sorted(unknown)) or 'none'}")
        sys.exit(1)
    for suffix, flavour in FLAVOURS.items():
        print(f"{flavour:5} {counts[suffix]:7d} cells  {100 * counts[suffix] / total:5.1f}%")
    share = counts["SL"] / total
    if args.spares:
        spare_total = sum(spares.values())
        if spare_total == 0:
            print(f"FAIL vt: no cell's name begins with {args.spares}, the spare cells' prefix")
            sys.exit(1)
        with_spares = (counts["SL"] + spares["SL"]) / (total + spare_total)
        print(f"spare cells {args.spares}*: {spare_total} cells, " +
              ", ".join(f"{spares[suffix]} {flavour}" for suffix, flavour in FLAVOURS.items()) +
              f"; with them SLVT would be {100 * with_spares:.1f}% of {total + spare_total} cells; "
              f"the share judged leaves them out")
    if share > SLVT_LIMIT:
        print(f"FAIL vt: SLVT is {100 * share:.1f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%")
        sys.exit(1)
    print(f"PASS vt: SLVT is {100 * share:.1f}% of {total} cells, at most {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()

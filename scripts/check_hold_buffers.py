import argparse
import os
import re
import sys

from openroad import Design, Tech

LIMIT = 0.10

# The resizer names every buffer of its hold repair hold<N>, in the clock tree step and after routing,
# and the closing repair names its own <round>_hold_<N> and <round>_port_hold_<N>.
HOLD_NAME = re.compile(r"^(hold\d+|[A-Za-z0-9]+_(port_)?hold_\d+)$")
PHYSICAL = ("BLOCK", "CORE_SPACER", "CORE_WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database after the clock tree, or the final one")
    parser.add_argument("--damage", help="Tcl script that edits the database in this session first")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="name prefix of spare cells, whose area is counted apart and left out of the share judged")
    args = parser.parse_args()

    for path in filter(None, (args.odb, args.damage)):
        if not os.path.isfile(path):
            print(f"FAIL hold buffers: {path} does not exist")
            sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    if args.damage:
        design.evalTclString(f"source {args.damage}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_hold_buffers.py: {args.odb}, areas from the LEF views, no timing corner; hold buffers are "
          "the instances named hold<N>, <round>_hold_<N> and <round>_port_hold_<N>, standard cells leave out macros, taps and fillers")

    cells = 0.0
    spare_area = 0.0
    spare_count = 0
    hold = 0.0
    count = 0
    masters = {}
    tree = False
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in PHYSICAL:
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = instance.getName()
        if args.spares and name.startswith(args.spares):
            spare_area += area
            spare_count += 1
            continue
        cells += area
        tree = tree or name.startswith(("clkbuf_", "clk_root_buffer"))
        if HOLD_NAME.match(name):
            hold += area
            count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1

    if not tree:
        print("FAIL hold buffers: the database has no clock tree, so hold repair has not run on it")
        sys.exit(1)
    others = [name for name in masters if not name.startswith(("BUF", "HB"))]
    share = hold / cells
    summary = ", ".join(f"{number} {name}" for name, number in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"hold buffers {count}, {hold:.1f} um2 of {cells:.1f} um2 of standard cells ({100 * share:.2f}%)")
    if summary:
        print(f"masters: {summary}")
    if args.spares:
        if spare_count == 0:
            print(f"FAIL hold buffers: no cell's name begins with {args.spares}, the spare cells' prefix")
            sys.exit(1)
        print(f"spare cells {args.spares}*: {spare_count} cells, {spare_area:.1f} um2; with them the hold buffers "
              f"would be {100 * hold / (cells + spare_area):.2f}% of {cells + spare_area:.1f} um2; the share judged "
              "leaves them out")
    if others:
        print(f"FAIL hold buffers: hold repair instances that are not buffers: {', '.join(others)}")
        sys.exit(1)
    if share >= LIMIT:
        print(f"FAIL hold buffers: {100 * share:.2f}% of standard-cell area, limit under {100 * LIMIT:.0f}%")
        sys.exit(1)
    print(f"PASS hold buffers: {100 * share:.2f}% of standard-cell area, under {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main()

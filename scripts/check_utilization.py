import argparse
import os
import sys

from openroad import Design, Tech

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
RATIO = 1.6
RATIO_TOLERANCE = 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="floorplan database")
    parser.add_argument("--damage", help="Tcl script that edits the database in this session first")
    args = parser.parse_args()

    for path in filter(None, (args.odb, args.damage)):
        if not os.path.isfile(path):
            print(f"FAIL utilization: {path} does not exist")
            sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    if args.damage:
        design.evalTclString(f"source {args.damage}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_utilization.py: {args.odb}, areas from the LEF views, no timing corner; standard cells "
          "with taps, and macros, over the core")

    cells = 0.0
    macros = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK":
            macros += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    if width <= 0 or height <= 0:
        print("FAIL utilization: the database has no core area")
        sys.exit(1)
    utilization = (cells + macros) / (width * height)
    ratio = width / height
    print(f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f}; cells {cells:.0f} um2, macros {macros:.0f} um2")

    failures = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}%, planned {100 * UTILIZATION:.0f}% "
                        f"within {100 * UTILIZATION_TOLERANCE:.0f} point")
    if abs(ratio - RATIO) > RATIO_TOLERANCE:
        failures.append(f"core ratio {ratio:.3f}, planned {RATIO} within {RATIO_TOLERANCE}")
    for failure in failures:
        print(f"FAIL utilization: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS utilization: {100 * utilization:.1f}% (planned {100 * UTILIZATION:.0f}%), "
          f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")


if __name__ == "__main__":
    main()

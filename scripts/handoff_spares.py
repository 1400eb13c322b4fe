"""Writes the hand-off list of spare cells from the final database.

    openroad -python -exit scripts/handoff_spares.py DB PREFIX CSV

One line for each cell whose name begins with PREFIX: instance, cell, lower-left corner in um,
orientation, and the group, which is the name's part between the prefix and the cell's kind.
"""

import csv
import sys

from openroad import Design, Tech


def main():
    database, prefix, out = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for instance in block.getInsts():
        name = instance.getName()
        if not name.startswith(prefix):
            continue
        x, y = instance.getLocation()
        group = name[len(prefix):].split("_")
        rows.append([name, instance.getMaster().getName(), f"{x / dbu:.3f}", f"{y / dbu:.3f}",
                     instance.getOrient(), "_".join(group[:2])])
    if not rows:
        sys.exit(f"handoff_spares.py: no cell of {database} begins with {prefix}")
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "group"])
        writer.writerows(sorted(rows))
    print(f"handoff_spares.py: {len(rows)} spare cells in {len({row[5] for row in rows})} groups to {out}")


if __name__ == "__main__":
    main()

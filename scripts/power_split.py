import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = {"macro": "macros", "clock": "clock tree", "sequential": "registers", "combinational": "combinational"}
FIGURES = {"macro": "macro_power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw"}
TOLERANCE_MW = 0.01


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run, with report.json and power/")
    parser.add_argument("--limits", type=Path, default=Path("signoff/langkawi_pdcch.limits.toml"))
    args = parser.parse_args()

    # INPUTS
    try:
        stated = tomllib.loads(read(args.limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits} gives no [power] macro_mw ({error})")
    try:
        figures = json.loads(read(args.run / "report.json"))["checks"]["power"]["figures"]
        measured = {name: figure["value"] for name, figure in figures.items()}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{args.run / 'report.json'} holds no power figures ({error})")
    missing = [name for name in ("power_mw", *FIGURES.values()) if name not in measured]
    if missing:
        fail(f"{args.run / 'report.json'} lacks {', '.join(missing)}")

    # The timer's clock and register groups, as the power check formed them.
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read(args.run / "power/clocks.log"), re.M)}
    if not group_of:
        fail(f"{args.run / 'power/clocks.log'} has no GROUP lines")

    lines = read(args.run / "power/instances.tsv").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.run / 'power/instances.tsv'} does not begin with the expected header")

    # SUM BY GROUP
    columns = ("internal", "switching", "leakage", "stated")
    split = {group: dict.fromkeys(columns, 0.0) for group in GROUPS}
    macros = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{args.run / 'power/instances.tsv'} line {number} has {len(fields)} fields, not 6")
        name, cell = fields[:2]
        try:
            internal, switching, leakage = (1e3 * float(value) for value in fields[2:5])
        except ValueError:
            fail(f"{args.run / 'power/instances.tsv'} line {number} holds a power that is not a number")
        group = "macro" if cell in stated else group_of.get(name, "combinational")
        split[group]["internal"] += internal
        split[group]["switching"] += switching
        split[group]["leakage"] += leakage
        if cell in stated:
            split[group]["stated"] += stated[cell]
            macros[cell] = macros.get(cell, 0) + 1
    if macros.keys() != stated.keys():
        fail(f"the layout has macros {sorted(macros)}, but [power] macro_mw states {sorted(stated)}")

    # AGREEMENT WITH THE RUN
    total = sum(sum(row.values()) for row in split.values())
    checks = [("power_mw", total)] + [(FIGURES[group], sum(split[group].values())) for group in GROUPS]
    for name, value in checks:
        if abs(value - measured[name]) > TOLERANCE_MW:
            fail(f"{name} sums to {value:.3f} mW here, but the run gives {measured[name]:.3f} mW")

    # TABLE
    print(f"power_split.py: {args.run}, macros {', '.join(f'{count} x {cell} at {stated[cell]} mW' for cell, count in macros.items())}")
    print(f"{'group':15} {'internal':>9} {'switching':>9} {'leakage':>9} {'stated':>9} {'total':>9}  mW")
    for group, label in GROUPS.items():
        row = split[group]
        print(f"{label:15} " + " ".join(f"{row[column]:9.2f}" for column in columns) + f" {sum(row.values()):9.2f}")
    sums = [sum(split[group][column] for group in GROUPS) for column in columns]
    print(f"{'total':15} " + " ".join(f"{value:9.2f}" for value in sums) + f" {total:9.2f}")
    print(f"PASS power split: the groups add up to the run's {measured['power_mw']:.2f} mW within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power breakdown of a sign-off run by class, unit and SRAM macro."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MACRO = re.compile(r"^fakeram")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkinv_|clkload|sram_clock_buffer_|cts_)")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def cell_class(name, cell):
    if MACRO.match(cell):
        return "macro"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(name.split(".")[-1]):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level (tree, ports, repair)"
    if parts[0] == "u_engine" and len(parts) > 2:
        return "u_engine." + parts[1]
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder holding report.json and power/instances.tsv")
    parser.add_argument("--macro-mw", type=float, default=1.8, help="power that the limits add to each SRAM macro")
    parser.add_argument("--out", help="write the tables to this TSV file")
    args = parser.parse_args()

    # Read the run's figures
    run = Path(args.run)
    report = run / "report.json"
    table = run / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report} has no {', '.join(missing)}")

    # Sum the instance table
    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_macro = {}
    rows = 0
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} has an unexpected header {header}")
        for line, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{table} line {line} has {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                fail(f"{table} line {line} does not parse: {row}")
            kind = cell_class(name, cell)
            by_class[kind] += total
            by_class["internal"] += internal
            by_class["switching"] += switching
            by_class["leakage"] += leakage
            by_unit[unit_of(name)][kind] += total
            if kind == "macro":
                by_macro[name.rsplit(".u_macro", 1)[0]] = (cell, internal, switching, leakage, total)
            rows += 1
    if not by_macro:
        fail(f"{table} holds no SRAM macro")
    print(f"power breakdown: {rows} instances read from {table}")

    # Report
    out = []
    total = by_class["macro"] + by_class["clock"] + by_class["sequential"] + by_class["combinational"]
    added = args.macro_mw * len(by_macro)
    out.append(("figure", "sign-off", "", f"{figures['power_mw']:.2f}", "power_mw"))
    for name in FIGURES[1:]:
        out.append(("figure", name, "", f"{figures[name]:.2f}", ""))
    out.append(("table", "instances", "", f"{total:.2f}", f"plus {added:.1f} added by the limits = {total + added:.2f}"))
    for kind in ("macro", "clock", "sequential", "combinational", "internal", "switching", "leakage"):
        out.append(("class", kind, "", f"{by_class[kind]:.2f}", ""))
    for unit, sums in sorted(by_unit.items(), key=lambda item: -sum(item[1][k] for k in ("macro", "clock", "sequential", "combinational"))):
        logic = sums["clock"] + sums["sequential"] + sums["combinational"]
        out.append(("unit", unit, "", f"{logic + sums['macro']:.2f}",
                    f"macro {sums['macro']:.2f} clock {sums['clock']:.2f} sequential {sums['sequential']:.2f} "
                    f"combinational {sums['combinational']:.2f}"))
    for name, (cell, internal, switching, leakage, power) in sorted(by_macro.items()):
        out.append(("macro", name, cell, f"{power:.3f}",
                    f"internal {internal:.3f} switching {switching:.3f} leakage {leakage:.3f}"))
    for row in out:
        print("  ".join(field for field in row if field))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("kind\tname\tcell\tmw\tdetail\n")
            for row in out:
                handle.write("\t".join(row) + "\n")
        print(f"power breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()

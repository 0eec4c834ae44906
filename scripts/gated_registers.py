#!/usr/bin/env python3
"""Count the cells, clock gates and gated registers of a synthesized netlist."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    if len(sys.argv) != 2:
        print("usage: gated_registers.py NETLIST")
        sys.exit(2)
    text = open(sys.argv[1]).read()

    # Collect the gated clock nets and each register's clock net
    cells = 0
    gated_nets = set()
    register_clocks = []
    for match in INSTANCE.finditer(text):
        cell, _, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells += 1
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("ICG"):
            gated_nets.add(pins.get("GCLK"))
        elif cell.startswith(("DFF", "SDF")):
            register_clocks.append(pins.get("CLK"))
    if not register_clocks:
        print(f"FAIL gated registers: no register found in {sys.argv[1]}")
        sys.exit(1)

    # Report
    gated = sum(1 for net in register_clocks if net in gated_nets)
    print(f"gated registers: {sys.argv[1]}: {cells} cells, {len(gated_nets)} clock gates, "
          f"{gated} of {len(register_clocks)} registers gated ({100.0 * gated / len(register_clocks):.1f}%)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Functional ECO cones

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^([A-Z0-9_]+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL|SRAM)$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
CONSTANT = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def progress(text):
    print(f"eco_cones: {text}", flush=True)


# Read pin directions and macro classes from the LEF files
def read_lef(paths):
    outputs, blocks = {}, set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, blocks


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.read(path, outputs)

    def read(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words or words[0] in ("endmodule",):
                continue
            if words[0] in ("input", "output"):
                for name in self.declared(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).append(name)
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                left, right = [side.strip() for side in words[1].split("=", 1)]
                self.alias[left] = right
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"eco_cones: FAIL unread statement in {path}: {statement[:120]}")
            master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master not in outputs:
                sys.exit(f"eco_cones: FAIL cell {master} of {name} has no LEF")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = net.strip().lstrip("\\")
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            self.loads.setdefault(port, []).append((None, port))
        progress(f"{path}: {len(self.cells)} cells, {len(self.inputs)} inputs, {len(self.outputs)} outputs")

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(;)", body):
            if token == ";":
                yield " ".join("".join(statement).split())
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def declared(text):
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text.strip())
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for base in match.group(3).split(","):
                base = base.strip().lstrip("\\")
                step = 1 if high >= low else -1
                names += [f"{base}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names = [name.strip().lstrip("\\") for name in text.split(",")]
        return names


class Hasher:
    """Structural hash of every net, shared by all netlists read in one run"""

    def __init__(self, outputs, blocks):
        self.outputs = outputs
        self.blocks = blocks
        self.table = {}
        self.inverse = {}

    def node(self, key):
        return self.table.setdefault(key, len(self.table))

    def boundary(self, master, connections):
        return master in self.blocks or "CLK" in connections or master.startswith(("TIEHI", "TIELO"))

    def kind(self, master):
        match = CELL_NAME.match(master)
        return match.group(1) if match else master

    def hashes(self, netlist):
        found = {}
        for net in list(netlist.driver) + netlist.inputs + list(netlist.alias):
            self.net(netlist, net, found)
        return found

    def net(self, netlist, net, found):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            key, waiting = self.key(netlist, current, found)
            if waiting:
                stack.extend(waiting)
                continue
            found[current] = key
            stack.pop()
        return found[net]

    def key(self, netlist, net, found):
        if net in CONSTANT:
            return self.node(("const", CONSTANT[net])), []
        if net in netlist.alias:
            source = netlist.alias[net]
            if source not in found:
                return None, [source]
            return found[source], []
        if net not in netlist.driver:
            if net in netlist.inputs:
                return self.node(("port", net)), []
            return self.node(("undriven", netlist.path, net)), []
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        if self.boundary(master, connections):
            if master.startswith("TIEHI"):
                return self.node(("const", "1")), []
            if master.startswith("TIELO"):
                return self.node(("const", "0")), []
            return self.node(("register", name, pin)), []
        inputs = sorted((p, n) for p, n in connections.items() if p not in self.outputs[master])
        waiting = [n for _, n in inputs if n not in found]
        if waiting:
            return None, waiting
        kind = self.kind(master)
        values = [found[n] for _, n in inputs]
        if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(values) == 1:
            return values[0], []
        if kind == "INV" and len(values) == 1:
            if values[0] in self.inverse:
                return self.inverse[values[0]], []
            key = self.node(("INV", values[0]))
            self.inverse[key] = values[0]
            return key, []
        if SYMMETRIC.match(kind):
            values.sort()
        return self.node((kind, pin, tuple(values))), []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="netlist that the start layout was synthesized to")
    parser.add_argument("--new-synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-cells", type=int, default=200)
    parser.add_argument("--points", required=True, help="file of the register inputs that the RTL change reaches")
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        lefs += glob.glob(pattern)
    outputs, blocks = read_lef(sorted(lefs))
    hasher = Hasher(outputs, blocks)

    # Hash the three netlists
    start = Netlist(args.start_synth, outputs)
    new = Netlist(args.new_synth, outputs)
    layout = Netlist(args.layout, outputs)
    start_hash = hasher.hashes(start)
    new_hash = hasher.hashes(new)
    layout_hash = hasher.hashes(layout)
    progress(f"{len(hasher.table)} structural nodes")

    # Read the register inputs that the change reaches
    points = set()
    for line in open(args.points):
        line = line.split("#", 1)[0].split()
        if line:
            points.add(tuple(line))

    # Find the register, macro and port inputs whose logic differs in structure
    changed = []
    for name, (master, connections) in sorted(new.cells.items()):
        if not hasher.boundary(master, connections) or master.startswith("TIE"):
            continue
        if name not in start.cells:
            sys.exit(f"eco_cones: FAIL {name} is new; the ECO brings in changed logic, not new registers")
        for pin, net in sorted(connections.items()):
            if pin in outputs[master] or pin == "CLK":
                continue
            old_net = start.cells[name][1].get(pin)
            if old_net is None or hasher.net(start, old_net, start_hash) != hasher.net(new, net, new_hash):
                changed.append((name, pin, net))
    for name in start.cells:
        master, connections = start.cells[name]
        if hasher.boundary(master, connections) and not master.startswith("TIE") and name not in new.cells:
            sys.exit(f"eco_cones: FAIL {name} is gone from the new netlist")
    for port in new.outputs:
        if hasher.net(new, port, new_hash) != hasher.net(start, port, start_hash):
            changed.append((None, port, port))
    progress(f"{len(changed)} register, macro and port inputs differ in structure between the two syntheses")
    differing = {(name or "port", pin) for name, pin, _ in changed}
    missing = sorted(points - differing)
    if missing:
        sys.exit(f"eco_cones: FAIL the change points {missing} do not differ in structure")
    changed = [item for item in changed if (item[0] or "port", item[1]) in points]
    for name, pin, net in changed:
        progress(f"change point {name or 'port'} {pin}")

    # Take the first layout net of each structural node, a port last, since a port's
    # net runs to the edge of the block
    layout_net = {}
    ports = set(layout.inputs) | set(layout.outputs)
    for net in sorted(layout.driver, key=lambda net: (net in ports, net)) + layout.inputs:
        layout_net.setdefault(layout_hash.get(net), net)

    # Copy each changed cone back to logic that the layout already has
    new_cells, new_nets, mapped = {}, {}, {}

    def bring(net):
        value = hasher.net(new, net, new_hash)
        if value in layout_net:
            mapped[net] = layout_net[value]
            return layout_net[value]
        if net in CONSTANT or net in new.inputs or net not in new.driver:
            sys.exit(f"eco_cones: FAIL {net} has no counterpart in the layout")
        if net in new_nets:
            return new_nets[net]
        name, pin = new.driver[net]
        master, connections = new.cells[name]
        if hasher.boundary(master, connections):
            sys.exit(f"eco_cones: FAIL register output {name}/{pin} has no counterpart in the layout")
        new_nets[net] = f"eco_net_{len(new_nets)}"
        cell = f"eco_cell_{len(new_cells)}"
        new_cells[cell] = None
        pins = {}
        for cell_pin, cell_net in sorted(connections.items()):
            if cell_pin in outputs[master]:
                pins[cell_pin] = new_nets[net] if cell_net == net else None
            else:
                pins[cell_pin] = bring(cell_net)
        new_cells[cell] = (master, name, pins)
        if len(new_cells) > args.max_cells:
            sys.exit(f"eco_cones: FAIL more than {args.max_cells} new cells")
        return new_nets[net]

    sinks = []
    for name, pin, net in changed:
        if name is None:
            sys.exit(f"eco_cones: FAIL output port {pin} changed; this script moves register and macro inputs only")
        if name not in layout.cells:
            sys.exit(f"eco_cones: FAIL {name} is not in the layout")
        sinks.append((name, pin, bring(net), layout.cells[name][1].get(pin)))

    # Write the edit list
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("# Functional ECO edit list, written by scripts/eco_cones.py\n")
        out.write(f"# start synthesis {args.start_synth}, new synthesis {args.new_synth}, layout {args.layout}\n")
        for cell, (master, source, pins) in sorted(new_cells.items(), key=lambda item: int(item[0].split("_")[-1])):
            out.write(f"cell\t{cell}\t{master}\t{source}\n")
        for net in sorted(new_nets.values(), key=lambda item: int(item.split("_")[-1])):
            out.write(f"net\t{net}\n")
        for cell, (master, source, pins) in sorted(new_cells.items(), key=lambda item: int(item[0].split("_")[-1])):
            for pin, net in sorted(pins.items()):
                if net is not None:
                    out.write(f"connect\t{cell}\t{pin}\t{net}\n")
        for name, pin, net, old_net in sinks:
            out.write(f"move\t{name}\t{pin}\t{net}\t{old_net}\n")
    progress(f"{len(changed)} changed inputs, {len(new_cells)} new cells, {len(new_nets)} new nets, "
             f"{len(set(mapped.values()))} layout nets reused")
    for cell, (master, source, pins) in sorted(new_cells.items()):
        progress(f"new {cell} {master} from {source}")
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# SRAM and clock gate activity of a traced run

import argparse
import glob
import os
import re
import sys
import time

GATE_MODULE = "ciip_clock_gate"
SRAM_MODULES = ("ciip_sram_256x128", "ciip_sram_64x256", "ciip_sram_256x64")

IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PORT = re.compile(r"\b(?:input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)")
BLOCK_WORD = re.compile(r"\b(begin|end)\b(?:\s*:\s*(\w+))?")
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)[^)]*\)")
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\()?")
LOOP = re.compile(r"\bfor\s*\(")
LOOP_HEADER = re.compile(r"\bfor\s*\(\s*genvar\b[^;]*;[^;]*;[^)]*\)\s*\Z")
TARGET = re.compile(r"(?:[;:)]|\bbegin\b|\belse\b|\bend\b|\bendcase\b|\A)\s*(\{[^{}]*\}|[A-Za-z_]\w*(?:\s*\[[^\]]*\]|\s*\.\s*\w+)*)\s*<=(?!=)")


class Failure(Exception):
    pass


def progress(text):
    print(f"activity: {text}", flush=True)


# Read the RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Failure(f"unbalanced parentheses at offset {start}")


def split_top_level(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.body = ""
        self.instances = []
        self.flops = []


# Labelled begin blocks open at each offset of a module body. Only generate blocks
# carry labels in this RTL, and a label after a for header is a loop.
def generate_scopes(body):
    stack, spans = [], []
    for match in BLOCK_WORD.finditer(body):
        if match.group(1) == "begin":
            label = match.group(2)
            loop = False
            if label:
                loop = LOOP_HEADER.search(body, 0, match.start()) is not None
            stack.append((label, loop))
        elif stack:
            stack.pop()
        spans.append((match.end(), [entry for entry in stack if entry[0]]))
    return spans


def scopes_at(spans, offset):
    current = []
    for end, labels in spans:
        if end > offset:
            break
        current = labels
    return list(current)


def block_extent(body, start):
    first = re.match(r"\s*begin\b", body[start:])
    if first is None:
        return start, body.index(";", start) + 1
    depth = 0
    for match in BLOCK_WORD.finditer(body, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start, match.end()
    raise Failure(f"unmatched begin at offset {start}")


def target_names(statement_text):
    names = []

    # Drop loop headers, whose bound tests read like assignments
    loop = LOOP.search(statement_text)
    while loop:
        close = closing_paren(statement_text, loop.end() - 1)
        statement_text = statement_text[:loop.end()] + ")" + statement_text[close + 1:]
        loop = LOOP.search(statement_text, loop.end())

    for match in TARGET.finditer(statement_text):
        target = match.group(1)
        if target.startswith("{"):
            pieces = split_top_level(target[1:-1])
        else:
            pieces = [target]
        for piece in pieces:
            name = IDENTIFIER.match(piece)
            if name is None:
                raise Failure(f"unparsed assignment target '{piece}'")
            names.append(name.group(0))
    return names


def parse_rtl(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not paths:
        raise Failure(f"no RTL files in {folder}")
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in MODULE.finditer(text):
            module = Module(match.group(1), path)
            body = match.group(2)
            header_end = closing_paren(body, body.index("(")) if "(" in body else 0
            if body.lstrip().startswith("#"):
                header_end = closing_paren(body, body.index("(", header_end + 1))
            module.ports = PORT.findall(body[:header_end + 1])
            module.body = body[header_end + 1:]
            modules[module.name] = module
    for module in modules.values():
        body = module.body
        spans = generate_scopes(body)

        # Collect the flops of each always_ff block
        for match in ALWAYS_FF.finditer(body):
            start, end = block_extent(body, match.end())
            names = target_names(body[start:end])
            if not names:
                raise Failure(f"{module.name}: no register found in the always_ff block at offset {match.start()}")
            module.flops.append((match.group(1), scopes_at(spans, match.start()), sorted(set(names))))

        # Collect the instances of modules defined in the RTL
        for match in INSTANCE.finditer(body):
            if match.group(1) not in modules:
                continue
            position = match.end()
            if body[match.start():position].rstrip().endswith("("):
                position = closing_paren(body, position - 1) + 1
            name = re.match(r"\s*(\w+)\s*\(", body[position:])
            if name is None:
                continue
            open_paren = position + name.end() - 1
            close = closing_paren(body, open_paren)
            connections = {}
            for item in split_top_level(body[open_paren + 1:close]):
                connection = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
                if connection is None:
                    raise Failure(f"{module.name}.{name.group(1)}: unparsed connection '{item}'")
                connections[connection.group(1)] = " ".join(connection.group(2).split())
            module.instances.append((match.group(1), name.group(1), scopes_at(spans, match.start()), connections))
    return modules


# Read the trace

class Trace:
    def __init__(self, path):
        self.path = path
        self.vars = {}
        self.scopes = set()
        self.children = {}
        self.timescale = ""

    def read_header(self):
        scope = []
        with open(self.path) as vcd:
            tokens = []
            for line in vcd:
                tokens.extend(line.split())
                if "$enddefinitions" in line:
                    break
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "$scope":
                scope.append(tokens[index + 2])
                path = ".".join(scope)
                self.scopes.add(path)
                if len(scope) > 1:
                    self.children.setdefault(".".join(scope[:-1]), set()).add(scope[-1])
                index += 4
            elif word == "$upscope":
                scope.pop()
                index += 2
            elif word == "$var":
                end = tokens.index("$end", index)
                size, code, name = int(tokens[index + 2]), tokens[index + 3], tokens[index + 4]
                self.vars.setdefault(".".join(scope), {})[name] = (code, size)
                index = end + 1
            elif word == "$timescale":
                end = tokens.index("$end", index)
                self.timescale = " ".join(tokens[index + 1:end])
                index = end + 1
            else:
                index += 1

    def signal(self, scope, name):
        entry = self.vars.get(scope, {}).get(name)
        if entry is None:
            raise Failure(f"signal {scope}.{name} is missing from the trace {self.path}")
        return entry

    def register(self, scopes, name):
        for scope in scopes:
            names = self.vars.get(scope, {})
            found = [entry for key, entry in names.items() if key == name or key.startswith(name + "[")]
            if found:
                return scope, found
        raise Failure(f"register {scopes[0]}.{name} is missing from the trace {self.path}")


# Elaborate the instance tree against the scopes of the trace

class Instance:
    def __init__(self, path, module, parent, connections):
        self.path = path
        self.module = module
        self.parent = parent
        self.connections = connections


def expand(trace, base, labels):
    paths = [base]
    for label, loop in labels:
        found = []
        for path in paths:
            children = trace.children.get(path, set())
            if loop:
                pattern = re.compile(re.escape(label) + r"\[(\d+)\]")
                members = sorted((int(m.group(1)), child) for child in children
                                 for m in [pattern.fullmatch(child)] if m)
                found.extend(f"{path}.{child}" for _, child in members)
            elif label in children:
                found.append(f"{path}.{label}")
        paths = found
    return paths


def elaborate(modules, trace, top_module, top_scope):
    if top_scope not in trace.scopes:
        raise Failure(f"scope {top_scope} is missing from the trace {trace.path}")
    instances = [Instance(top_scope, modules[top_module], None, {})]
    skipped = []
    queue = list(instances)
    while queue:
        instance = queue.pop(0)
        for module_name, name, labels, connections in instance.module.instances:
            bases = expand(trace, instance.path, labels)
            if labels and not bases:
                skipped.append(f"{instance.path}.{'.'.join(label for label, _ in labels)}.{name}")
                continue
            for base in bases:
                path = f"{base}.{name}"
                if path not in trace.scopes:
                    raise Failure(f"instance {path} is missing from the trace {trace.path}")
                child = Instance(path, modules[module_name], instance, connections)
                instances.append(child)
                queue.append(child)
    return instances, skipped


# Follow a clock net up through ports to a top clock or to a clock gate output
def clock_source(instance, net):
    for module_name, name, labels, connections in instance.module.instances:
        if module_name == GATE_MODULE and connections.get("gated_clk") == net and not labels:
            return ("gate", f"{instance.path}.{name}")
    if net in instance.module.ports:
        if instance.parent is None:
            return ("root", net)
        expression = instance.connections.get(net, "")
        if not IDENTIFIER.fullmatch(expression):
            raise Failure(f"clock port {instance.path}.{net} is driven by '{expression}', not by a net")
        return clock_source(instance.parent, expression)
    raise Failure(f"clock {instance.path}.{net} is neither a port nor a clock gate output")


def short(path, top_scope):
    return path[len(top_scope) + 1:] if path.startswith(top_scope + ".") else path


# Count edges, sampled levels and register changes

# A value before a timestep's changes is the value that the clock edge of that step
# samples, because the bench drives its inputs a little after the edges.
def scan(trace, sampled, registers, clock_codes):
    watched = set(sampled) | set(registers) | set(clock_codes.values())
    value = dict.fromkeys(watched, None)
    before = {}
    edges = {clock: [] for clock in clock_codes}

    def close_step():
        for clock, code in clock_codes.items():
            if before.get(code) != "0" or value[code] != "1":
                continue
            levels = {code_sampled: before.get(code_sampled, value[code_sampled]) == "1" for code_sampled in sampled}
            rises = {code_sampled for code_sampled in sampled
                     if before.get(code_sampled) == "0" and value[code_sampled] == "1"}
            changes = {code_changed for code_changed, old in before.items()
                       if code_changed in registers and old is not None and old != value[code_changed]}
            edges[clock].append((levels, rises, changes))
        before.clear()

    with open(trace.path) as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            head = line[0]
            if head == "#":
                close_step()
                continue
            if head == "b":
                bits, code = line[1:].split()
                new = bits.lstrip("0") or "0"
            elif head in "01xzXZ":
                code = line[1:].strip()
                new = head
            else:
                continue
            if code in watched:
                old = value[code]
                if new != old:
                    if code not in before:
                        before[code] = old
                    value[code] = new
        close_step()
    return edges


def count_edges(edges, test):
    hits = [index for index, edge in enumerate(edges, 1) if test(*edge)]
    return len(hits), (hits[0] if hits else None), (hits[-1] if hits else None)


def read_log(path):
    figures, verdict = {}, None
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
            if line.strip() in ("BENCH PASS",) or line.startswith("BENCH FAIL"):
                verdict = line.strip()
    return figures, verdict


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def per(part, whole):
    return f"{part / whole:.2f}" if whole else "n/a"


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        print("  " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses and clock gate activity from a trace of a bench run")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the RTL that the trace was made from")
    parser.add_argument("--log", help="log of the traced run, for its verdict and cycle figure")
    parser.add_argument("--top-module", default="ciip_top")
    parser.add_argument("--top-scope", default="ciip_tb.dut")
    parser.add_argument("--out", required=True, help="TSV file to write")
    parser.add_argument("--registers", help="TSV file to write the registers of each clock group to")
    args = parser.parse_args()
    started = time.time()

    try:
        # Check the run
        figures = {}
        if args.log:
            figures, verdict = read_log(args.log)
            if verdict != "BENCH PASS":
                raise Failure(f"the traced run did not pass ({verdict or 'no verdict'} in {args.log})")
            progress(f"run log {args.log}: BENCH PASS")

        modules = parse_rtl(args.rtl)
        if args.top_module not in modules:
            raise Failure(f"top module {args.top_module} not found in {args.rtl}")
        progress(f"read {len(modules)} modules from {args.rtl}")

        trace = Trace(args.trace)
        trace.read_header()
        progress(f"trace {args.trace}: {len(trace.scopes)} scopes, timescale {trace.timescale}")
        instances, skipped = elaborate(modules, trace, args.top_module, args.top_scope)
        for path in skipped:
            progress(f"generate block not elaborated, skipped: {short(path, args.top_scope)}")
        top = args.top_scope

        # Port and wrapper signals sampled at the edges
        sampled = {}

        def sample(scope, name):
            code, size = trace.signal(scope, name)
            if size != 1:
                raise Failure(f"signal {scope}.{name} is {size} bits wide, expected 1")
            sampled[code] = f"{scope}.{name}"
            return code

        clk = trace.signal(top, "clk")[0]
        hclk = trace.signal(top, "hclk")[0]
        cu_done = sample(top, "cu_done")
        cmd_valid, cmd_ready = sample(top, "cmd_valid"), sample(top, "cmd_ready")
        pred_valid, pred_ready = sample(top, "pred_valid"), sample(top, "pred_ready")

        srams = [instance for instance in instances if instance.module.name in SRAM_MODULES]
        gates = [instance for instance in instances if instance.module.name == GATE_MODULE]
        if not srams or not gates:
            raise Failure(f"found {len(srams)} SRAM wrappers and {len(gates)} clock gates in {args.rtl}")
        sram_codes = {}
        for sram in srams:
            sram_codes[sram.path] = {name: sample(sram.path, name) for name in ("read", "write", "read_issued")}
            sram_codes[sram.path]["read_data"] = trace.signal(sram.path, "read_data")[0]
        gate_codes = {gate.path: {"enable": sample(gate.path, "enable"),
                                  "gated_clk": sample(gate.path, "gated_clk")} for gate in gates}

        # Registers of each always_ff block, grouped by clock source
        domains = {}
        for instance in instances:
            for net, labels, names in instance.module.flops:
                scopes = expand(trace, instance.path, labels)
                if labels and not scopes:
                    progress(f"always_ff on {net} in a generate block of {short(instance.path, top)} "
                             "that is not elaborated, skipped")
                    continue
                kind, source = clock_source(instance, net)
                key = (kind, source) if kind == "gate" else (kind, source, instance.path)
                domain = domains.setdefault(key, {})
                for scope in scopes or [instance.path]:
                    lookup = [scope]
                    while lookup[-1] != instance.path:
                        lookup.append(lookup[-1].rsplit(".", 1)[0])
                    for name in names:
                        owner, entries = trace.register(lookup, name)
                        domain[(owner, name)] = entries
        for key in domains:
            if key[0] == "root" and key[1] not in ("clk", "hclk"):
                raise Failure(f"registers of {short(key[2], top)} run on the unknown top clock {key[1]}")
        register_codes = set()
        for domain in domains.values():
            for entries in domain.values():
                register_codes.update(code for code, _ in entries)
        progress(f"{len(srams)} SRAM wrappers, {len(gates)} clock gates, "
                 f"{sum(len(d) for d in domains.values())} registers in {len(domains)} clock groups")

        # Scan the value changes
        progress(f"scanning the value changes of {len(sampled)} sampled signals and {len(register_codes)} register traces")
        edges = scan(trace, sampled, register_codes, {"clk": clk, "hclk": hclk})
        clk_edges = edges["clk"]
        cycles = len(clk_edges)
        if cycles == 0:
            raise Failure(f"no rising edge of {top}.clk in the trace")
        cus, first_done, last_done = count_edges(clk_edges, lambda levels, rises, changes: levels[cu_done])
        if cus == 0:
            raise Failure(f"no CU completed in the trace ({top}.cu_done is never high at an edge)")
        command_beats, first_command, _ = count_edges(
            clk_edges, lambda levels, rises, changes: levels[cmd_valid] and levels[cmd_ready])
        prediction_beats, _, _ = count_edges(
            clk_edges, lambda levels, rises, changes: levels[pred_valid] and levels[pred_ready])
        rows = []

        # Run
        run_rows = [("cycles", cycles), ("bench cycle figure", figures.get("cycles", "n/a")),
                    ("CUs completed", cus), ("cycles per CU", per(cycles, cus)),
                    ("command beats accepted", command_beats), ("prediction beats accepted", prediction_beats),
                    ("first command accepted at cycle", first_command), ("first CU done at cycle", first_done),
                    ("last CU done at cycle", last_done),
                    ("cycles per CU from first to last CU done", per(last_done - first_done, cus - 1) if cus > 1 else "n/a"),
                    ("block period figure", figures.get("block_period_cycles", "n/a"))]
        print_table("Run (window: the whole trace, reset included)", ("quantity", "value"), run_rows)
        rows += [("run", "", quantity, value) for quantity, value in run_rows]

        # SRAM macro accesses
        table = []
        for sram in sorted(srams, key=lambda item: item.path):
            codes = sram_codes[sram.path]
            reads, _, _ = count_edges(clk_edges, lambda levels, rises, changes: levels[codes["read"]])
            both, _, _ = count_edges(
                clk_edges, lambda levels, rises, changes: levels[codes["read"]] and levels[codes["write"]])
            requests, _, _ = count_edges(clk_edges, lambda levels, rises, changes: levels[codes["write"]])

            # The wrapper gives a read priority over a write in the same cycle
            writes = requests - both
            accesses = reads + writes
            name = short(sram.path, top)
            table.append((name, sram.module.name, reads, writes, both, accesses, per(reads, cus), per(writes, cus),
                          per(accesses, cus), share(accesses, cycles)))
            rows += [("sram", name, "module", sram.module.name), ("sram", name, "reads", reads),
                     ("sram", name, "writes", writes), ("sram", name, "write requests under a read", both),
                     ("sram", name, "access cycles", accesses), ("sram", name, "reads per CU", per(reads, cus)),
                     ("sram", name, "writes per CU", per(writes, cus)),
                     ("sram", name, "access cycles per CU", per(accesses, cus)),
                     ("sram", name, "share of cycles", share(accesses, cycles))]
        print_table(f"SRAM macro accesses over {cycles} cycles and {cus} CUs (write: write and not read)",
                    ("instance", "wrapper", "reads", "writes", "write under read", "access cycles", "reads/CU",
                     "writes/CU", "accesses/CU", "share"), table)

        # Read data register banks
        table = []
        for sram in sorted(srams, key=lambda item: item.path):
            codes = sram_codes[sram.path]
            loads, _, _ = count_edges(clk_edges, lambda levels, rises, changes: levels[codes["read_issued"]])
            new_words, _, _ = count_edges(
                clk_edges, lambda levels, rises, changes: levels[codes["read_issued"]] and codes["read_data"] in changes)
            name = short(sram.path, top)
            table.append((name, loads, cycles, share(loads, cycles), new_words))
            rows += [("bank", name, "load cycles", loads), ("bank", name, "cycles", cycles),
                     ("bank", name, "share of cycles", share(loads, cycles)),
                     ("bank", name, "loads that change the word", new_words)]
        print_table("Read data register banks (read_issued high at the edge)",
                    ("wrapper", "load cycles", "cycles", "share", "loads changing the word"), table)

        # Unit clock gates
        table = []
        for gate in sorted(gates, key=lambda item: item.path):
            codes = gate_codes[gate.path]
            registers = domains.get(("gate", gate.path), {})
            members = {code for entries in registers.values() for code, _ in entries}
            bits = sum(size for entries in registers.values() for _, size in entries)
            opened, _, _ = count_edges(clk_edges, lambda levels, rises, changes: levels[codes["enable"]])
            pulses, _, _ = count_edges(clk_edges, lambda levels, rises, changes: codes["gated_clk"] in rises)
            worked, _, _ = count_edges(clk_edges, lambda levels, rises, changes: not members.isdisjoint(changes))
            closed_changes, _, _ = count_edges(
                clk_edges, lambda levels, rises, changes: codes["gated_clk"] not in rises and not members.isdisjoint(changes))
            if closed_changes:
                raise Failure(f"registers under {short(gate.path, top)} change in {closed_changes} cycles "
                              "without a gated clock edge, so the RTL was read wrongly")
            if pulses != opened:
                progress(f"{short(gate.path, top)}: {opened} cycles with the enable high but {pulses} gated edges")
            name = short(gate.path, top)
            table.append((name, len(registers), bits, opened, share(opened, cycles), worked, share(worked, cycles),
                          share(worked, opened), opened - worked))
            rows += [("gate", name, "registers", len(registers)), ("gate", name, "register bits", bits),
                     ("gate", name, "open cycles", opened), ("gate", name, "gated clock edges", pulses),
                     ("gate", name, "work cycles", worked), ("gate", name, "open share", share(opened, cycles)),
                     ("gate", name, "work share", share(worked, cycles)),
                     ("gate", name, "work share of open cycles", share(worked, opened)),
                     ("gate", name, "open cycles without work", opened - worked)]
        print_table(f"Unit clock gates over {cycles} cycles",
                    ("gate", "registers", "bits", "open", "open share", "work", "work share", "work/open",
                     "open idle"), table)

        # Registers on the top clocks
        table = []
        for key in sorted((key for key in domains if key[0] == "root"), key=lambda item: (item[1], item[2])):
            _, clock, path = key
            registers = domains[key]
            members = {code for entries in registers.values() for code, _ in entries}
            bits = sum(size for entries in registers.values() for _, size in entries)
            clock_edges = edges[clock]
            worked, _, _ = count_edges(clock_edges, lambda levels, rises, changes: not members.isdisjoint(changes))
            name = short(path, top)
            table.append((name, clock, len(registers), bits, len(clock_edges), worked, share(worked, len(clock_edges))))
            rows += [("root", name, "clock", clock), ("root", name, "registers", len(registers)),
                     ("root", name, "register bits", bits), ("root", name, "clock edges", len(clock_edges)),
                     ("root", name, "change cycles", worked),
                     ("root", name, "change share", share(worked, len(clock_edges)))]
        print_table("Registers clocked by a top clock directly, per instance",
                    ("instance", "clock", "registers", "bits", "edges", "change cycles", "share"), table)

        # Write the table
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("section\tinstance\tquantity\tvalue\n")
            for row in rows:
                out.write("\t".join(str(cell) for cell in row) + "\n")
        if args.registers:
            with open(args.registers, "w") as out:
                out.write("clock\tregister\tbits\n")
                for key in sorted(domains):
                    clock = short(key[1], top) if key[0] == "gate" else key[1]
                    for (owner, name), entries in sorted(domains[key].items()):
                        out.write(f"{clock}\t{short(owner, top)}.{name}\t{sum(size for _, size in entries)}\n")
            progress(f"wrote {args.registers}")
        print()
        progress(f"wrote {args.out} in {time.time() - started:.1f} s")
    except Failure as error:
        print(f"FAIL activity: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares two synthesized netlists of one design and writes the functional patch between them.

Every cone end (a register, clock gate or macro input, or an output port) whose driving logic differs in
structure between the old and the new netlist is listed, and the combinational cells of its cone in the new
netlist are written as a Tcl patch for a routed database of the old one. Register, macro and port names are
the same in both netlists and in the database; the patch finds its sources there by name. A plain register of
the new netlist that the old lacks is listed for the patch to make, with a register of both netlists on the
same clock net, from whose clock tree the patch clocks it.

An end that differs in structure is copied when random patterns find a difference in value, and also when
its next-state function, with every register, macro and port output a free input, is not proved equal by a
SAT sweep in yosys-abc: so the patched database's next states equal the new netlist's at every register.

usage: cone_patch.py OLD.v NEW.v LEF... --keep PATTERN --report FILE --tcl FILE
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def lef_pins(paths):
    """pin directions of every macro: {master: {pin: direction}}"""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if module is None:
            sys.exit(f"{path}: no module found")
        body = module.group(1)
        for statement in self.statements(body):
            self.parse_statement(statement, directions, path)
        for port in self.inputs:
            for bit in self.bits(port):
                self.set_driver(bit, ("port", bit), path)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^\s;]+|;", body):
            word = token.group(0)
            if word == ";":
                yield " ".join(statement)
                statement = []
            else:
                statement.append(word.strip())
        if statement:
            sys.exit("netlist ends inside a statement")

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression_bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            inner = text[1:-1]
            bits = []
            for part in self.split_concatenation(inner):
                bits.extend(self.expression_bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxzXZ_]+)", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", text)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits(text)

    @staticmethod
    def split_concatenation(text):
        parts = []
        depth = 0
        current = ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [part.strip() for part in parts if part.strip()]

    def set_driver(self, bit, source, path):
        if bit in self.driver and self.driver[bit] != source:
            sys.exit(f"{path}: net {bit} has two drivers")
        self.driver[bit] = source

    def parse_statement(self, statement, directions, path):
        declaration = re.match(r"^(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, msb, lsb, name = declaration.groups()
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            elif kind == "inout":
                sys.exit(f"{path}: inout port {name}")
            return
        if statement.startswith("assign "):
            sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            sys.exit(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        if master not in directions:
            sys.exit(f"{path}: no LEF for master {master}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            width = [key for key in directions[master] if key == pin or key.startswith(pin + "[")]
            if not width:
                sys.exit(f"{path}: {master} has no pin {pin}")
            bits = self.expression_bits(expression) if expression else []
            if width == [pin]:
                names = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in width), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
            if bits and len(bits) != len(names):
                sys.exit(f"{path}: {name}.{pin} has {len(bits)} bits for {len(names)} pins")
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if directions[master][pin_bit] == "OUTPUT":
                    self.set_driver(net, ("cell", name, pin_bit), path)
                else:
                    self.loads.setdefault(net, []).append((name, pin_bit))
        self.cells[name] = (master, pins)

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_L", "_R", "_SL"))


def signatures(netlist, directions, interned):
    """a structural key of each net bit, built from the cone's cell masters and its sources' names; both
    netlists share the table of keys, so that equal cones get equal numbers"""
    keys = {}

    def source_key(bit):
        if bit.startswith("1'b"):
            return ("constant", bit)
        source = netlist.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", bit)
        name, pin = source[1], source[2]
        if netlist.is_boundary(name):
            return ("register", name, pin)
        return None

    for start in netlist.driver:
        if start in keys:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in keys:
                stack.pop()
                continue
            boundary = source_key(bit)
            if boundary is not None:
                keys[bit] = interned.setdefault(boundary, len(interned))
                stack.pop()
                continue
            _, name, out_pin = netlist.driver[bit]
            master, pins = netlist.cells[name]
            inputs = sorted(pin for pin in pins if directions[master][pin] != "OUTPUT")
            missing = [pins[pin] for pin in inputs if pins[pin] not in keys and not pins[pin].startswith("1'b")]
            if missing:
                for net in missing:
                    if net in stack:
                        sys.exit(f"combinational loop through {net}")
                stack.extend(missing)
                continue
            key = (master, out_pin, tuple(
                (pin, keys[pins[pin]] if not pins[pin].startswith("1'b") else pins[pin]) for pin in inputs))
            keys[bit] = interned.setdefault(key, len(interned))
            stack.pop()
    return keys


def cone_ends(netlist, directions):
    """{end name: net bit} for every boundary cell input and output port bit"""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT":
                ends[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        for bit in netlist.bits(port):
            ends[bit] = bit
    return ends


def liberty_functions(paths):
    """{master: {output pin: Python expression over the input pins}} from the Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                cell = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if cell:
                    master = cell.group(1)
                    functions.setdefault(master, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                function = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if function and master and pin:
                    text = function.group(1)
                    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[master][pin] = text
    for master in functions:
        if master.startswith("TIEHI"):
            functions[master] = {"H": "ONES"}
        elif master.startswith("TIELO"):
            functions[master] = {"L": "0"}
    return functions


def simulate(netlist, directions, functions, width, source_value):
    """values of every net bit over width patterns; sources take source_value(key)"""
    mask = (1 << width) - 1
    values = {}

    def boundary_value(bit):
        if bit == "1'b0":
            return 0
        if bit == "1'b1":
            return mask
        source = netlist.driver.get(bit)
        if source is None:
            return source_value(f"undriven {bit}")
        if source[0] == "port":
            return source_value(f"port {bit}")
        if netlist.is_boundary(source[1]):
            return source_value(f"pin {source[1]}/{source[2]}")
        return None

    def value(bit):
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            known = boundary_value(current)
            if known is not None:
                values[current] = known
                stack.pop()
                continue
            _, name, out_pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = {pin: net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"}
            missing = [net for net in inputs.values() if net not in values]
            if missing:
                stack.extend(missing)
                continue
            expression = functions.get(master, {}).get(out_pin)
            if expression is None:
                sys.exit(f"no Liberty function for {master} {out_pin}")
            scope = {pin: values[net] for pin, net in inputs.items()}
            scope["ONES"] = mask
            values[current] = eval(expression, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return values[bit]

    return value


def functional_differences(old, new, directions, functions, ends, rounds=8, width=4096, seed=1):
    """cone ends whose values differ between the netlists over random patterns: uniform, and biased to 0
    and to 1, so that decoders of small constants are met"""
    generator = random.Random(seed)
    differs = set()
    for round_index in range(rounds):
        bias = round_index % 3
        table = {}

        def source_value(key):
            if key not in table:
                words = [generator.getrandbits(width) for _ in range(3)]
                if bias == 0:
                    table[key] = words[0]
                elif bias == 1:
                    table[key] = words[0] & words[1] & words[2]
                else:
                    table[key] = words[0] | words[1] | words[2]
            return table[key]

        old_value = simulate(old, directions, functions, width, source_value)
        new_value = simulate(new, directions, functions, width, source_value)
        for end, (old_bit, new_bit) in ends.items():
            if end not in differs and old_value(old_bit) != new_value(new_bit):
                differs.add(end)
    return sorted(differs), rounds * width


def truth_rows(expression, inputs):
    """the on-set of a cell output over its inputs, as BLIF cover rows"""
    rows = []
    for index in range(1 << len(inputs)):
        scope = {pin: (index >> position) & 1 for position, pin in enumerate(inputs)}
        scope["ONES"] = 1
        if eval(expression, {"__builtins__": {}}, scope) & 1:
            rows.append("".join(str(scope[pin]) for pin in inputs) + " 1")
    return rows


def combinational_proof(old, new, directions, functions, ends, conflicts=20000):
    """ends whose old and new next-state functions are proved equal, with every register, macro and port
    output a free input: ABC's SAT sweep (fraig) of a miter with one output for each end. An end that is not
    proved equal is returned with the rest, whatever the reason (a difference, or an undecided proof).
    returns (proved, not proved)"""
    abc = shutil.which("yosys-abc")
    if abc is None:
        sys.exit("yosys-abc not found: the cone ends that differ in structure cannot be proved")
    names = {}

    def node(key):
        if key not in names:
            names[key] = f"w{len(names)}"
        return names[key]

    lines = []
    inputs = []
    done = set()

    def source_key(netlist, bit):
        if bit in ("1'b0", "1'b1"):
            return ("constant", bit)
        source = netlist.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", bit)
        if netlist.is_boundary(source[1]):
            return ("pin", source[1], source[2])
        return None

    def emit(netlist, side, start):
        stack = [start]
        while stack:
            bit = stack.pop()
            if (side, bit) in done:
                continue
            done.add((side, bit))
            boundary = source_key(netlist, bit)
            if boundary is not None:
                if boundary[0] == "constant":
                    lines.append(f".names {node((side, bit))}" + ("\n1" if boundary[1] == "1'b1" else ""))
                else:
                    if boundary not in names:
                        inputs.append(node(boundary))
                    lines.append(f".names {node(boundary)} {node((side, bit))}\n1 1")
                continue
            _, name, out_pin = netlist.driver[bit]
            master, pins = netlist.cells[name]
            cell_inputs = sorted(pin for pin in pins if directions[master][pin] != "OUTPUT")
            expression = functions.get(master, {}).get(out_pin)
            if expression is None:
                sys.exit(f"no Liberty function for {master} {out_pin}")
            rows = truth_rows(expression, cell_inputs)
            wires = " ".join(node((side, pins[pin])) for pin in cell_inputs)
            lines.append(f".names {wires} {node((side, bit))}" + "".join("\n" + row for row in rows))
            stack.extend(pins[pin] for pin in cell_inputs)

    order = sorted(ends)
    outputs = []
    for index, end in enumerate(order):
        old_bit, new_bit = ends[end]
        emit(old, "old", old_bit)
        emit(new, "new", new_bit)
        outputs.append(f"d{index}")
        lines.append(f".names {node(('old', old_bit))} {node(('new', new_bit))} d{index}\n10 1\n01 1")
    with tempfile.TemporaryDirectory() as folder:
        blif = os.path.join(folder, "miter.blif")
        aig = os.path.join(folder, "swept.aig")
        with open(blif, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        script = f"read_blif {blif}; strash; dc2; fraig -C {conflicts}; write_aiger {aig}"
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(aig):
            sys.exit(f"yosys-abc failed ({result.returncode}): {result.stdout[-2000:]} {result.stderr[-2000:]}")
        with open(aig, "rb") as swept:
            header = swept.readline().split()
            if header[0] != b"aig" or int(header[4]) != len(outputs) or int(header[3]) != 0:
                sys.exit(f"unexpected AIGER header from yosys-abc: {header}")
            literals = [int(swept.readline()) for _ in range(len(outputs))]
    proved = [end for end, literal in zip(order, literals) if literal == 0]
    unproved = [end for end, literal in zip(order, literals) if literal != 0]
    return proved, unproved


def database_name(name):
    """the database writes an escaped identifier's brackets with backslashes"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--keep", action="append", default=[],
                        help="new cells copied whatever their loads (glob on the netlist name)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    directions = lef_pins(options.lefs)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    interned = {}
    old_keys = signatures(old, directions, interned)
    new_keys = signatures(new, directions, interned)

    def key(keys, bit):
        return bit if bit.startswith("1'b") else keys[bit]

    old_ends = cone_ends(old, directions)
    new_ends = cone_ends(new, directions)
    structural = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            structural.append((end, "new"))
        elif key(old_keys, old_ends[end]) != key(new_keys, net):
            structural.append((end, "changed"))
    functions = liberty_functions(options.liberty)
    both = {end: (old_ends[end], new_ends[end]) for end, kind in structural if kind == "changed"}
    functional, patterns = functional_differences(old, new, directions, functions, both)
    changed = [(end, kind) for end, kind in structural if kind == "new"]
    changed += [(end, "differs") for end in functional]
    # an end with no difference found is copied too unless its next state is proved equal: a difference that
    # random patterns miss (a rare decode, or one that needs a register at 1) still changes the function
    candidates = {end: pair for end, pair in both.items() if end not in set(functional)}
    proved, unproved = combinational_proof(old, new, directions, functions, candidates)
    # The sweep of one miter over thousands of ends leaves some undecided that a miter of those ends alone
    # decides (with release 1.3's copy of GT_SELECT, 112 ends of the input units were left undecided in the
    # miter of 3,710 ends, and a miter of those 112 alone proved all of them), so the ends left are swept again
    # by themselves while that proves more of them.
    while unproved:
        again, unproved_again = combinational_proof(old, new, directions, functions,
                                                    {end: candidates[end] for end in unproved})
        if not again:
            break
        proved += again
        unproved = unproved_again
    changed += [(end, "not proved equal") for end in unproved]
    removed = sorted(end for end in old_ends if end not in new_ends)
    if removed:
        sys.exit(f"cone ends of the old netlist missing from the new one: {removed[:10]}")

    # Registers of the new netlist that the old lacks are made by the patch under their synthesized names,
    # before its cells, since the patch reads their outputs. Their data ends are new ends like any other. A
    # clock pin is not copied as a cone: the register must share its clock net with a register of both
    # netlists, whose clock tree in the database is the one that the patch connects it to.
    registers = []
    clock_ends = set()
    for name in sorted(set(new.cells) - set(old.cells)):
        if not new.is_boundary(name):
            continue
        master, pins = new.cells[name]
        if not re.match(r"^DFF", master):
            sys.exit(f"new boundary cell {name} ({master}): only plain flip-flops can be added by the patch")
        inputs = sorted(pin for pin in pins if directions[master][pin] != "OUTPUT")
        if inputs != ["CLK", "D"]:
            sys.exit(f"new register {name} ({master}) has inputs {inputs}; only D and CLK are handled")
        clock = pins["CLK"]
        like = sorted(other for other, (other_master, other_pins) in new.cells.items()
                      if other in old.cells and SEQUENTIAL.match(other_master) and other_pins.get("CLK") == clock
                      and old.cells[other][1].get("CLK") == clock)
        if not like:
            sys.exit(f"new register {name} is clocked by {clock}, which clocks no register of both netlists")
        registers.append((name, master, like[0]))
        clock_ends.add(f"{name}/CLK")
    changed = [(end, kind) for end, kind in changed if end not in clock_ends]

    # The new cones' combinational cells, less what the database already has: buffers are passed through,
    # and a net whose structure equals a net of the old netlist that a gate (not a buffer) drives is taken
    # from that gate in the database, whose cells keep the synthesized names.
    def is_buffer(master):
        return master.startswith("BUF")

    kept = {name for name in new.cells if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern)
                                              for pattern in options.keep)}
    missing_kept = [pattern for pattern in options.keep
                    if not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for name in new.cells)]
    if missing_kept:
        sys.exit(f"--keep patterns match no cell: {missing_kept}")

    reusable = {}
    for bit, (kind, *rest) in old.driver.items():
        if kind == "cell" and not old.is_boundary(rest[0]) and not old.cells[rest[0]][0].startswith(("BUF", "TIE")):
            reusable.setdefault(old_keys[bit], (rest[0], rest[1]))

    references = {}
    cone_cells = set()
    internal = {}

    def resolve(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in references:
                stack.pop()
                continue
            if bit.startswith("1'b"):
                sys.exit(f"the patch reads the constant {bit}; the netlist is expected to hold tie cells")
            source = new.driver.get(bit)
            if source is None:
                sys.exit(f"patch input {bit} has no driver")
            if source[0] == "port":
                references[bit] = f"port {tcl_word(bit.lstrip(chr(92)))}"
                stack.pop()
                continue
            name, pin = source[1], source[2]
            master, pins = new.cells[name]
            if new.is_boundary(name):
                references[bit] = f"pin {tcl_word(database_name(name))} {pin}"
                stack.pop()
                continue
            if is_buffer(master):
                if pins["A"] not in references:
                    stack.append(pins["A"])
                    continue
                references[bit] = references[pins["A"]]
                stack.pop()
                continue
            if bit != start and name not in kept and new_keys[bit] in reusable:
                old_name, old_pin = reusable[new_keys[bit]]
                references[bit] = f"pin {tcl_word(database_name(old_name))} {old_pin}"
                stack.pop()
                continue
            inputs = [net for net_pin, net in pins.items() if directions[master][net_pin] != "OUTPUT"]
            missing = [net for net in inputs if net not in references]
            if missing:
                stack.extend(missing)
                continue
            cone_cells.add(name)
            internal[bit] = f"eco_net_{len(internal) + 1}"
            references[bit] = f"net {tcl_word(internal[bit])}"
            stack.pop()

    for end, _ in changed:
        resolve(new_ends[end])
    cone_cells |= kept
    reused = {reference for net, reference in references.items()
              if reference.startswith("pin") and not new.driver[net][0] == "port"
              and not new.is_boundary(new.driver[net][1])}

    cell_names = {}
    for name in sorted(cone_cells):
        if name in kept:
            cell_names[name] = database_name(name)
        else:
            cell_names[name] = f"eco_{len(cell_names) + 1}"

    def source_reference(net):
        return references[net]

    with open(options.tcl, "w") as out:
        out.write(f"# generated by eco/cone_patch.py from {options.old} and {options.new}; do not edit\n")
        out.write("set eco_patch_nets {\n")
        for net, name in sorted(internal.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset eco_patch_registers {\n")
        for name, master, like in registers:
            out.write(f"  {{{tcl_word(database_name(name))} {master} {tcl_word(database_name(like))}}}\n")
        out.write("}\nset eco_patch_cells {\n")
        for name in sorted(cone_cells, key=lambda item: cell_names[item]):
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    if net in internal:
                        connections.append(f"{pin} {{net {tcl_word(internal[net])}}}")
                else:
                    connections.append(f"{pin} {{{source_reference(net)}}}")
            out.write(f"  {{{tcl_word(cell_names[name])} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\nset eco_patch_ends {\n")
        for end, _ in changed:
            net = new_ends[end]
            if "/" in end:
                instance, pin = end.rsplit("/", 1)
                out.write(f"  {{pin {tcl_word(database_name(instance))} {pin} {{{source_reference(net)}}}}}\n")
            else:
                out.write(f"  {{port {tcl_word(end)} {{{source_reference(net)}}}}}\n")
        out.write("}\n")

    with open(options.report, "w") as out:
        out.write(f"old netlist {options.old}: {len(old.cells)} cells\n")
        out.write(f"new netlist {options.new}: {len(new.cells)} cells\n")
        out.write(f"cone ends {len(new_ends)}: {len(structural)} differ in structure, of which "
                  f"{len(functional)} differ in value over {patterns} random patterns, "
                  f"{len(changed) - len(functional) - len(unproved)} are new, {len(proved)} are proved equal "
                  f"(registers, macro and port outputs free; SAT sweep) and {len(unproved)} are not proved "
                  f"equal and are copied\n")
        out.write(f"patch cells {len(cone_cells)} ({len(kept)} kept by name), patch nets {len(internal)}, "
                  f"gate outputs of the base read by the patch {len(reused)}\n")
        out.write(f"new registers {len(registers)}, each clocked from the tree of a register of both netlists\n")
        for name, master, like in registers:
            out.write(f"  {name} {master} clocked like {like}\n")
        out.write("changed cone ends:\n")
        for end, kind in changed:
            out.write(f"  {end} {kind}\n")
        masters = {}
        for name in cone_cells:
            masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
        out.write("patch cells by master:\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
    print(open(options.report).read().split("changed cone ends:")[0], end="")


if __name__ == "__main__":
    main()

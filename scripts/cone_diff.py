#!/usr/bin/env python3
"""Compare the register fan-in cones of two flat netlists of one design.

Registers, macros and clock gates are matched by name. Each one's inputs are
compared two ways:

* by function: both netlists are simulated on the same random values of the
  registers, macros and ports, and a register whose inputs differ in any
  pattern has a changed function. Random values miss conditions that are
  rarely true, so this count is a lower bound. The registers that the added
  registers reach through logic are an upper bound, since only they can
  change once the added registers are all that differs in function;
* by structure: each net is named by the cell types and connections of its
  fan-in, back to registers, macros and ports, and the cells of a changed
  register's cone that the other netlist does not hold anywhere are listed.
  A cell whose own type is kept still differs when anything in its fan-in
  does, so the cells between a change and its registers count too.

--tie fixes a register output in the patched netlist, for example the new mode
bit at its reset value, to see which registers still change.
"""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import sys


class NetlistError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")


# Liberty
CELL_RE = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN_RE = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
DIRECTION_RE = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION_RE = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL_RE = re.compile(r"\b(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(|clock_gating_integrated_cell")
EXPRESSION_RE = re.compile(r"^[\w\s()!*+^&|01]*$")


def compile_function(cell, pin, text):
    """A Liberty function as Python over integers of patterns."""
    if not EXPRESSION_RE.match(text):
        raise NetlistError(f"function of {cell}/{pin} not read: {text}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "-1", expression)
    try:
        return compile(expression, f"{cell}/{pin}", "eval")
    except SyntaxError:
        raise NetlistError(f"function of {cell}/{pin} not read: {text}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_RE.finditer(text))
        if not starts:
            raise NetlistError(f"no cell in the library {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            sequential = bool(SEQUENTIAL_RE.search(body))
            pins = {}
            functions = {}
            pin_matches = list(PIN_RE.finditer(body))
            for pin_index, pin in enumerate(pin_matches):
                pin_end = pin_matches[pin_index + 1].start() if pin_index + 1 < len(pin_matches) else len(body)
                group = body[pin.end():pin_end]
                direction = DIRECTION_RE.search(group)
                if direction is None:
                    raise NetlistError(f"{path}: pin {pin.group(2)} of {name} has no direction")
                pins[pin.group(2)] = direction.group(1)
                function = FUNCTION_RE.search(group)
                if direction.group(1) == "output" and not sequential:
                    if function is None:
                        raise NetlistError(f"{path}: output {pin.group(2)} of {name} has no function")
                    functions[pin.group(2)] = compile_function(name, pin.group(2), function.group(1))
            cells[name] = {"pins": pins, "sequential": sequential, "functions": functions}
    return cells


# Netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION_RE = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+?);\s*$")
INSTANCE_RE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(\s*$")
CONNECTION_RE = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
CONSTANT_RE = re.compile(r"^(\d+)'([bhd])([0-9a-fA-F_]+)$")


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unbalanced concatenation: {text[:60]}")
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.instances = {}
        self.parse(read_text(path), library)

    def expand(self, item):
        if item == "":
            return []
        constant = CONSTANT_RE.match(item)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = clean_name(item)
        msb, lsb = self.widths.get(name, (None, None))
        if re.search(r"\[\d+\]$", name) or msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse(self, text, library):
        lines = text.splitlines()
        if not any(line.startswith("module ") for line in lines):
            raise NetlistError(f"{self.path}: no module")
        in_header = False
        current = None
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if current is not None:
                if stripped == ");":
                    current = None
                    continue
                connection = CONNECTION_RE.match(line)
                if not connection:
                    raise NetlistError(f"{self.path}:{number}: unread connection: {stripped[:80]}")
                pin = connection.group(1)
                if pin not in library[current["type"]]["pins"]:
                    raise NetlistError(f"{self.path}:{number}: {current['type']} has no pin {pin}")
                bits = []
                for item in split_items(connection.group(2)):
                    bits.extend(self.expand(item))
                current["pins"][pin] = bits
                continue
            if in_header or stripped.startswith("module "):
                in_header = not stripped.endswith(");")
                continue
            if stripped == "" or stripped == "endmodule" or stripped.startswith(("//", "/*")):
                continue
            declaration = DECLARATION_RE.match(line)
            if declaration:
                msb = int(declaration.group(3)) if declaration.group(2) else None
                lsb = int(declaration.group(4)) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    name = clean_name(name)
                    self.widths[name] = (msb, lsb)
                    if declaration.group(1) == "input":
                        self.inputs.append(name)
                continue
            instance = INSTANCE_RE.match(line)
            if instance:
                cell_type = clean_name(instance.group(1))
                name = clean_name(instance.group(2))
                if cell_type not in library:
                    raise NetlistError(f"{self.path}:{number}: cell type {cell_type} is in no library")
                if name in self.instances:
                    raise NetlistError(f"{self.path}:{number}: instance {name} twice")
                current = {"type": cell_type, "pins": {}}
                self.instances[name] = current
                continue
            raise NetlistError(f"{self.path}:{number}: unread line: {stripped[:80]}")
        if current is not None:
            raise NetlistError(f"{self.path}: unterminated instance at the end")
        if not self.instances:
            raise NetlistError(f"{self.path}: no instance")


KIND_RE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_\w+$")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


def register_key(name):
    return name.split("$")[0]


class Structure:
    """Names, values and cones of the nets of one netlist."""

    def __init__(self, netlist, library, function_only=False):
        self.netlist = netlist
        self.library = library
        self.function_only = function_only
        self.drivers = {}
        for port in netlist.inputs:
            for bit in netlist.expand(port):
                self.drivers[bit] = ("port", bit)
        for name, instance in netlist.instances.items():
            pins = library[instance["type"]]["pins"]
            for pin, bits in instance["pins"].items():
                if pins[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit in self.drivers:
                        raise NetlistError(f"{netlist.path}: net {bit} has two drivers")
                    self.drivers[bit] = ("cell", name, pin, len(bits) - 1 - index)
        self.net_names = {}
        self.cell_names = {}
        self.values = {}

    def leaf(self, name):
        return self.library[self.netlist.instances[name]["type"]]["sequential"]

    def kind(self, name):
        cell_type = self.netlist.instances[name]["type"]
        return KIND_RE.sub("", cell_type) if self.function_only else cell_type

    def buffer(self, name):
        return self.function_only and self.kind(name) in BUFFERS

    def inputs_of(self, name):
        instance = self.netlist.instances[name]
        pins = self.library[instance["type"]]["pins"]
        return [(pin, bits) for pin, bits in sorted(instance["pins"].items()) if pins[pin] != "output"]

    def driver(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {bit} has no driver")
        return driver

    def leaf_name(self, bit):
        """Name of a net driven by a port, a constant or a register, else None."""
        if bit.startswith("const:"):
            return bit
        driver = self.driver(bit)
        if driver[0] == "port":
            return "port:" + driver[1]
        if self.leaf(driver[1]):
            return f"leaf:{register_key(driver[1])}.{driver[2]}[{driver[3]}]"
        return None

    # structure
    def cell_name(self, name):
        if name in self.cell_names:
            return self.cell_names[name]
        parts = [self.kind(name)]
        for pin, bits in self.inputs_of(name):
            parts.append(pin + "=" + ",".join(self.net_name(bit) for bit in bits))
        digest = hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]
        self.cell_names[name] = digest
        return digest

    def net_name(self, bit):
        if bit in self.net_names:
            return self.net_names[bit]
        result = self.leaf_name(bit)
        if result is None:
            driver = self.driver(bit)
            if self.buffer(driver[1]):
                result = self.net_name(self.inputs_of(driver[1])[0][1][0])
            else:
                result = f"cell:{self.cell_name(driver[1])}.{driver[2]}[{driver[3]}]"
        self.net_names[bit] = result
        return result

    def endpoint_structure(self, name):
        return tuple((pin, tuple(self.net_name(bit) for bit in bits)) for pin, bits in self.inputs_of(name))

    def cone(self, name):
        """Combinational cells in the fan-in of an endpoint, by structure, with their kinds."""
        cells = {}
        stack = [bit for _, bits in self.inputs_of(name) for bit in bits]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or self.leaf_name(bit) is not None:
                continue
            seen.add(bit)
            cell = self.driver(bit)[1]
            if not self.buffer(cell):
                cells[self.cell_name(cell)] = self.kind(cell)
            for _, bits in self.inputs_of(cell):
                stack.extend(bits)
        return cells

    # function
    def value(self, bit, leaf_value):
        if bit in self.values:
            return self.values[bit]
        name = self.leaf_name(bit)
        if name is not None:
            result = leaf_value(name)
        else:
            _, cell, pin, _ = self.driver(bit)
            inputs = {}
            for input_pin, bits in self.inputs_of(cell):
                if len(bits) != 1:
                    raise NetlistError(f"{self.netlist.path}: bus input {input_pin} on logic cell {cell}")
                inputs[input_pin] = self.value(bits[0], leaf_value)
            function = self.library[self.netlist.instances[cell]["type"]]["functions"][pin]
            try:
                result = eval(function, {}, {"v": inputs})
            except KeyError as error:
                raise NetlistError(f"{self.netlist.path}: {cell} has no connection on {error}")
        self.values[bit] = result
        return result

    def reached_from(self, sources):
        """Registers whose inputs the outputs of the named instances reach through logic."""
        loads = collections.defaultdict(list)
        for name, instance in self.netlist.instances.items():
            for pin, bits in self.inputs_of(name):
                for bit in bits:
                    loads[bit].append(name)
        reached = set()
        stack = []
        for source in sources:
            instance = self.netlist.instances[source]
            pins = self.library[instance["type"]]["pins"]
            stack.extend(bit for pin, bits in instance["pins"].items() if pins[pin] == "output" for bit in bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name in loads[bit]:
                if self.leaf(name):
                    reached.add(name)
                    continue
                instance = self.netlist.instances[name]
                pins = self.library[instance["type"]]["pins"]
                stack.extend(out for pin, bits in instance["pins"].items() if pins[pin] == "output" for out in bits)
        return reached

    def endpoint_values(self, name, leaf_value, mask):
        return tuple((pin, tuple(self.value(bit, leaf_value) & mask for bit in bits))
                     for pin, bits in self.inputs_of(name))


def endpoints(structure):
    result = {}
    for name in structure.netlist.instances:
        if structure.leaf(name):
            key = register_key(name)
            if key in result:
                key = name
            result[key] = name
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file; default: $SS_LIBS and $SRAM_LIBS")
    parser.add_argument("--function", action="store_true",
                        help="structure without drive strength and threshold voltage, through buffers")
    parser.add_argument("--tie", action="append", default=[], metavar="REGISTER.PIN=0|1",
                        help="a register output held in the patched netlist")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--list", action="store_true",
                        help="list the registers changed in function, and the differing cells of each")
    args = parser.parse_args()

    libraries = args.lib or (os.environ.get("SS_LIBS", "").split() + os.environ.get("SRAM_LIBS", "").split())
    if not libraries:
        sys.exit("cone_diff: no Liberty files (--lib, or SS_LIBS and SRAM_LIBS)")
    ties = {}
    for tie in args.tie:
        match = re.match(r"^(.+)\.(\w+)=([01])$", tie)
        if not match:
            sys.exit(f"cone_diff: --tie {tie} is not REGISTER.PIN=0|1")
        ties[f"leaf:{match.group(1)}.{match.group(2)}[0]"] = -1 if match.group(3) == "1" else 0

    try:
        sys.setrecursionlimit(200000)
        library = read_liberty(libraries)
        base = Structure(Netlist(args.base, library), library, args.function)
        patched = Structure(Netlist(args.patched, library), library, args.function)
        base_ends = endpoints(base)
        patched_ends = endpoints(patched)
        for tie in ties:
            if tie[5:].rsplit(".", 1)[0] not in patched_ends:
                raise NetlistError(f"no register {tie[5:]} to tie in {args.patched}")
        added = sorted(set(patched_ends) - set(base_ends))
        removed = sorted(set(base_ends) - set(patched_ends))
        common = sorted(set(base_ends) & set(patched_ends))

        # function
        mask = (1 << args.patterns) - 1
        seed = random.Random(1)
        leaf_values = {}

        def shared_value(name):
            if name.startswith("const:"):
                return -1 if name == "const:1" else 0
            if name not in leaf_values:
                leaf_values[name] = seed.getrandbits(args.patterns)
            return leaf_values[name]

        def patched_value(name):
            return ties[name] if name in ties else shared_value(name)

        reached = patched.reached_from([patched_ends[key] for key in added])
        reached_common = sorted(key for key in common if patched_ends[key] in reached)
        function_changed = [key for key in common
                            if base.endpoint_values(base_ends[key], shared_value, mask)
                            != patched.endpoint_values(patched_ends[key], patched_value, mask)]

        # structure
        structure_changed = [key for key in common
                             if base.endpoint_structure(base_ends[key])
                             != patched.endpoint_structure(patched_ends[key])]
        base_cells = {base.cell_name(name) for name in base.netlist.instances
                      if not base.leaf(name) and not base.buffer(name)}
        patched_cells = {patched.cell_name(name) for name in patched.netlist.instances
                         if not patched.leaf(name) and not patched.buffer(name)}
        rows = {}
        for key in added + structure_changed:
            new = patched.cone(patched_ends[key])
            old = base.cone(base_ends[key]) if key in base_ends else {}
            only_new = {cell: kind for cell, kind in new.items() if cell not in base_cells}
            only_old = {cell: kind for cell, kind in old.items() if cell not in patched_cells}
            rows[key] = (only_new, only_old)

        def differing(keys):
            new_cells = {}
            old_cells = {}
            for key in keys:
                if key in rows:
                    new_cells.update(rows[key][0])
                    old_cells.update(rows[key][1])
            return new_cells, old_cells

        all_new, all_old = differing(added + structure_changed)
        reach_new, reach_old = differing(added + reached_common)
    except NetlistError as error:
        sys.exit(f"cone_diff: {error}")

    print(f"base {args.base}: {len(base.netlist.instances)} cells, {len(base_ends)} registers, macros and clock gates")
    print(f"patched {args.patched}: {len(patched.netlist.instances)} cells, {len(patched_ends)} registers, "
          f"macros and clock gates")
    print(f"registers added: {len(added)}")
    for key in added:
        print(f"  {key} {patched.netlist.instances[patched_ends[key]]['type']}")
    print(f"registers removed: {len(removed)}")
    for key in removed:
        print(f"  {key}")
    print(f"registers that the added registers reach through logic: {len(reached_common)}")
    tied = ", ".join(args.tie) if args.tie else "nothing tied"
    print(f"registers whose inputs differ in function ({args.patterns} random patterns, {tied}): "
          f"{len(function_changed)}")
    if args.list:
        for key in function_changed:
            print(f"    {key}")
    mode = "cell functions" if args.function else "cell types"
    print(f"registers whose fan-in differs in structure ({mode}): {len(structure_changed)}")
    print(f"cells in those cones found only in the patched netlist: {len(all_new)}")
    for kind, count in sorted(collections.Counter(all_new.values()).items()):
        print(f"  + {count} {kind}")
    print(f"cells in those cones found only in the base netlist: {len(all_old)}")
    for kind, count in sorted(collections.Counter(all_old.values()).items()):
        print(f"  - {count} {kind}")
    print(f"cells that differ in the cones of the added registers and of those they reach: "
          f"{len(reach_new)} only in the patched netlist, {len(reach_old)} only in the base netlist")
    for label, cells in (("+", reach_new), ("-", reach_old)):
        for kind, count in sorted(collections.Counter(cells.values()).items()):
            print(f"  {label} {count} {kind}")
    if args.list:
        print("register cells_only_patched cells_only_base")
        for key, (only_new, only_old) in rows.items():
            print(f"    {key} {len(only_new)} {len(only_old)}")


if __name__ == "__main__":
    main()

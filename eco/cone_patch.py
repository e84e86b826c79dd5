#!/usr/bin/env python3
"""Functional patch of the top from two synthesized netlists

Compares the fan-in cones of every register input, macro input and output port of the 1.0 and
1.1 synthesized netlists, and writes, for the cones that differ, the cells of the 1.1 netlist to
add to the routed 1.0 database and the 1.0 cells that only the replaced cones use, as a Tcl file
that the ECO stage sources.
"""

import argparse
import gzip
import random
import hashlib
import re
import sys


# Read pin directions of every master from LEF files
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


# Read the output functions of every cell from Liberty files
def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Python expression of a Liberty function over big integers, one bit a vector
def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\bVDD\b", "MASK", expression)
    expression = re.sub(r"\bVSS\b", "0", expression)
    expression = re.sub(r"(?<![\w])1(?![\w])", "MASK", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def expand_bits(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", text)
    names = []
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        step = 1 if high >= low else -1
        for item in rest.split(","):
            for index in range(low, high + step, step):
                names.append(f"{clean(item)}[{index}]")
    else:
        names = [clean(item) for item in text.split(",")]
    return names


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.widths = {}
        instances = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire"):
                rest = statement.split(None, 1)[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest.strip())
                if match:
                    for item in match.group(3).split(","):
                        self.widths[clean(item)] = (int(match.group(1)), int(match.group(2)))
                if keyword != "wire":
                    names = expand_bits(rest)
                    (self.inputs if keyword == "input" else self.outputs).update(names)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for bit_left, bit_right in zip(self.bits(left), self.bits(right)):
                    self.alias[bit_left] = bit_right
            else:
                instances.append(statement)
        for statement in instances:
            self.add_instance(statement, directions)
        self.directions = directions
        self.index()

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                if character.isspace():
                    escaped = False
                current.append(character)
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                yield "".join(current)
                current = []
            else:
                current.append(character)

    def bits(self, text):
        """Bit nets of an expression, most significant first"""
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ValueError(f"unsupported expression '{text[:80]}'")
            result = []
            for item in self.split_concat(text[1:-1]):
                result.extend(self.bits(item))
            return result
        match = re.fullmatch(r"(\d+)'b([01]+)", text)
        if match:
            return ["CONST" + bit for bit in match.group(2).zfill(int(match.group(1)))[-int(match.group(1)):]]
        if text.startswith("\\"):
            return [clean(text)]
        match = re.fullmatch(r"([\w$.]+)\s*\[(\d+):(\d+)\]", text)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        if re.fullmatch(r"[\w$.]+\s*\[\d+\]", text):
            return [text.replace(" ", "")]
        if re.fullmatch(r"[\w$.]+", text):
            if text in self.widths:
                high, low = self.widths[text]
                step = -1 if high >= low else 1
                return [f"{text}[{index}]" for index in range(high, low + step, step)]
            return [text]
        raise ValueError(f"unsupported expression '{text[:80]}'")

    @staticmethod
    def split_concat(text):
        items = []
        depth = 0
        current = []
        escaped = False
        for character in text:
            if escaped:
                escaped = not character.isspace()
                current.append(character)
                continue
            if character == "\\":
                escaped = True
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                items.append("".join(current))
                current = []
            else:
                current.append(character)
        items.append("".join(current))
        return [item for item in items if item.strip()]

    def add_instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement in {self.path}: {statement[:120]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        known = directions.get(master, {})
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            if expression.strip() == "":
                continue
            bits = self.bits(expression)
            if pin in known:
                if len(bits) != 1:
                    raise ValueError(f"{name}: {len(bits)} bits on pin {pin}")
                pins[pin] = bits[0]
                continue
            indexes = sorted((int(p[len(pin) + 1:-1]) for p in known if re.fullmatch(re.escape(pin) + r"\[\d+\]", p)),
                             reverse=True)
            if len(indexes) != len(bits):
                raise ValueError(f"{name}: pin {pin} of {master} has {len(indexes)} bits, connection {len(bits)}")
            for index, bit in zip(indexes, bits):
                pins[f"{pin}[{index}]"] = bit
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.directions:
                raise ValueError(f"no LEF gives the pins of {master} ({name})")
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = self.directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)

    def boundary(self, name):
        master = self.cells[name][0]
        pins = self.directions[master]
        return "CLK" in pins or not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")))

    def output_net(self, port):
        return self.resolve(port)


# Values of nets over random vectors, one bit a vector, with the leaves shared by name
VECTORS = 1 << 14


def leaf_value(key):
    generator = random.Random(key)
    words = [generator.getrandbits(VECTORS) for _ in range(4)]
    mask = (1 << VECTORS) - 1
    # Four biases, so that wide compares and decodes see their rare cases too
    quarter = VECTORS // 4
    value = 0
    parts = [words[0], words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3],
             words[0] & words[1]]
    for index, part in enumerate(parts):
        value |= (part >> (index * quarter) & ((1 << quarter) - 1)) << (index * quarter)
    return value & mask


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = (1 << VECTORS) - 1
        self.compiled = {}

    def signature(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("CONST"):
                self.memo[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.memo[current] = leaf_value("P:" + pin)
                stack.pop()
                continue
            if self.netlist.boundary(name):
                self.memo[current] = leaf_value(f"R:{name}:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            inputs = {p: self.netlist.resolve(n) for p, n in pins.items()
                      if self.netlist.directions[master][p] != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                text = self.functions.get(master, {}).get(pin)
                if text is None:
                    sys.exit(f"patch: no Liberty function for {master}/{pin}")
                self.compiled[key] = python_function(text)
            scope = {p: self.memo[n] for p, n in inputs.items()}
            scope["MASK"] = self.mask
            self.memo[current] = eval(self.compiled[key], {}, scope)
            stack.pop()
        return self.memo[net]

    def cells_of(self, net, stop):
        """Combinational cells in the cone of a net, up to boundary cells, ports and stop(net)"""
        found = []
        seen = set()
        stack = [self.netlist.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("CONST") or stop(current):
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "PORT" or self.netlist.boundary(driver[0]):
                continue
            name = driver[0]
            if name not in found:
                found.append(name)
            master, pins = self.netlist.cells[name]
            for p, n in pins.items():
                if self.netlist.directions[master][p] != "OUTPUT":
                    stack.append(self.netlist.resolve(n))
        return found


def endpoints(netlist):
    """Every boundary input pin and output port, with the net that feeds it"""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.boundary(name):
            continue
        for pin, net in pins.items():
            if netlist.directions[master][pin] != "OUTPUT":
                result[f"{name}/{pin}"] = netlist.resolve(net)
    for port in netlist.outputs:
        result[f"PORT/{port}"] = netlist.output_net(port)
    return result


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of 1.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of 1.1")
    parser.add_argument("--layout", required=True, help="netlist of the routed 1.0 database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    print(f"patch: read {len(old.cells)}, {len(new.cells)} and {len(layout.cells)} cells")

    # Compare the function of every endpoint of 1.1 with 1.0's over the same random vectors
    old_cones = Cones(old, functions)
    new_cones = Cones(new, functions)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    clocks = []
    for key in sorted(new_ends):
        owner, pin = key.split("/", 1)
        if owner in new.cells and pin == "CLK" and owner not in old.cells:
            clocks.append(key)
            continue
        if key not in old_ends or old_cones.signature(old_ends[key]) != new_cones.signature(new_ends[key]):
            changed.append(key)
    removed_ends = sorted(set(old_ends) - set(new_ends))
    new_registers = sorted(name for name in new.cells if new.boundary(name) and name not in old.cells)
    gone_registers = sorted(name for name in old.cells if old.boundary(name) and name not in new.cells)
    print(f"patch: {len(changed)} endpoints changed, {len(new_registers)} registers added, "
          f"{len(gone_registers)} removed")
    if gone_registers or any(not key.startswith(tuple(f"{r}/" for r in new_registers)) and key in removed_ends
                             for key in removed_ends):
        sys.exit(f"patch: registers or endpoints of 1.0 are gone ({gone_registers} {removed_ends}); not supported")

    # Cells of 1.1 that feed the changed endpoints
    new_cells = []
    for key in changed:
        for name in new_cones.cells_of(new_ends[key], lambda net: False):
            if name not in new_cells:
                new_cells.append(name)

    # Layout side: where each changed endpoint sits, and the nets that stand for 1.1's leaves
    layout_port_buffer = {}
    for port in layout.inputs:
        for name, pin in layout.loads.get(port, []):
            master = layout.cells[name][0]
            if master.startswith("BUF") and not layout.boundary(name):
                layout_port_buffer[port] = layout.cells[name][1]["Y"]
    # An output's buffer is the first of the single-load buffers in front of the port
    layout_output_buffer = {}
    for port in layout.outputs:
        net = layout.output_net(port)
        while True:
            driver = layout.driver.get(net)
            if not driver or driver[0] == "PORT" or not layout.cells[driver[0]][0].startswith("BUF"):
                break
            if net != layout.output_net(port) and len(layout.loads.get(net, [])) != 1:
                break
            layout_output_buffer[port] = driver[0]
            net = layout.resolve(layout.cells[driver[0]][1]["A"])

    def layout_leaf(net):
        """Net of the layout for a leaf net of 1.1, or None for a net that the patch builds"""
        driver = new.driver.get(net)
        if net.startswith("CONST"):
            return None
        if driver is None:
            sys.exit(f"patch: leaf net {net} of 1.1 has no driver")
        name, pin = driver
        if name == "PORT":
            return ("PORT", pin)
        if new.boundary(name):
            return ("PIN", name, pin)
        return None

    # Endpoint pins of the layout to move onto the patch, and the old nets that fed them
    moves = []
    old_feeds = []
    for key in changed:
        owner, pin = key.split("/", 1)
        if owner == "PORT":
            buffer = layout_output_buffer.get(pin)
            if buffer is None:
                sys.exit(f"patch: output {pin} has no buffer in the layout")
            moves.append((buffer, "A", new_ends[key]))
            old_feeds.append(layout.resolve(layout.cells[buffer][1]["A"]))
        elif owner in new_registers:
            moves.append((owner, pin, new_ends[key]))
        else:
            if owner not in layout.cells:
                sys.exit(f"patch: register {owner} is not in the layout")
            moves.append((owner, pin, new_ends[key]))
            old_feeds.append(layout.resolve(layout.cells[owner][1][pin]))

    # Layout cells that only the replaced cones use
    layout_cones = Cones(layout, functions)
    port_nets = {layout.resolve(net) for net in layout_port_buffer.values()}
    candidates = []
    for net in old_feeds:
        for name in layout_cones.cells_of(net, lambda n: n in port_nets):
            if name not in candidates:
                candidates.append(name)
    moved_pins = {(owner, pin) for owner, pin, _ in moves}
    dead = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for name in candidates:
            if name in dead:
                continue
            master, pins = layout.cells[name]
            outputs = [layout.resolve(n) for p, n in pins.items() if layout.directions[master][p] == "OUTPUT"]
            alive = False
            for net in outputs:
                if net in layout.outputs:
                    alive = True
                for load, load_pin in layout.loads.get(net, []):
                    if load not in dead and (load, load_pin) not in moved_pins:
                        alive = True
            if not alive:
                dead.add(name)
                changed_any = True
    removed = [name for name in candidates if name in dead]

    # Write the patch
    with open(args.out, "w") as handle:
        handle.write("# Functional patch of the top, generated by eco/cone_patch.py from the synthesized\n")
        handle.write(f"# netlists {args.old} and {args.new} and the layout's {args.layout}\n")
        handle.write(f"set patch_changed {{{' '.join(tcl_quote(k) for k in changed)}}}\n")
        handle.write(f"set patch_registers {{{' '.join(tcl_quote(r) for r in new_registers)}}}\n")
        handle.write("set patch_register_cells {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            handle.write(f"  {{{tcl_quote(name)} {master}}}\n")
        handle.write("}\n")
        handle.write(f"set patch_clocks {{{' '.join(tcl_quote(k) for k in clocks)}}}\n")
        handle.write(f"set patch_removed {{{' '.join(tcl_quote(r) for r in removed)}}}\n")
        handle.write("# Added cells: name, master, and each pin with its net; a net is new, a port's buffered\n")
        handle.write("# input, a register's pin, or a constant\n")
        handle.write("set patch_cells {\n")
        for name in new_cells:
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                net = new.resolve(net)
                if directions[master][pin] == "OUTPUT":
                    connections.append(f"{{{pin} new {tcl_quote(net)}}}")
                    continue
                leaf = layout_leaf(net)
                if net.startswith("CONST"):
                    connections.append(f"{{{pin} const {net[-1]}}}")
                elif leaf is None:
                    connections.append(f"{{{pin} new {tcl_quote(net)}}}")
                elif leaf[0] == "PORT":
                    connections.append(f"{{{pin} port {tcl_quote(leaf[1])}}}")
                else:
                    connections.append(f"{{{pin} register {tcl_quote(leaf[1])} {leaf[2]}}}")
            handle.write(f"  {{{tcl_quote('eco_' + name.strip('_'))} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("# Endpoint pins moved onto the patch: instance, pin, net of 1.1 that drives it\n")
        handle.write("set patch_moves {\n")
        for owner, pin, net in moves:
            leaf = layout_leaf(net)
            if leaf is None:
                source = f"new {tcl_quote(net)}"
            elif leaf[0] == "PORT":
                source = f"port {tcl_quote(leaf[1])}"
            else:
                source = f"register {tcl_quote(leaf[1])} {leaf[2]}"
            handle.write(f"  {{{tcl_quote(owner)} {pin} {source}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write(f"registers added {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name} {new.cells[name][0]}\n")
        handle.write(f"cells added {len(new_cells)}\n")
        for name in new_cells:
            handle.write(f"  {name} {new.cells[name][0]}\n")
        handle.write(f"cells removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name} {layout.cells[name][0]}\n")
    print(f"patch: {len(new_cells)} cells and {len(new_registers)} registers to add, {len(removed)} cells to remove")


if __name__ == "__main__":
    main()

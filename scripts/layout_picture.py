# Layout pictures of the final databases

import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# LEF views: sizes of every macro, and the signal pin boxes of blocks
def read_lef(files):
    sizes = {}
    pins = collections.defaultdict(list)
    outputs = collections.defaultdict(set)
    for path in files:
        macro = pin = None
        signal = True
        layer_seen = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, signal, layer_seen = words[1], True, False
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "LAYER" and pin:
                    layer_seen = True
                elif words[0] == "RECT" and pin and signal and layer_seen:
                    pins[macro].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins, outputs


# DEF: die, components, ports, regions, connections and the routes of chosen nets
class Design:
    def __init__(self, path, route_filter=None, nets=True):
        print(f"picture: reading {path}")
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.components = {}
        for name, master, rest in self.statements(text, "COMPONENTS"):
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*(\w+)", rest)
            if placed:
                x, y, orient = placed.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.ports = {}
        for name, _, rest in self.statements(text, "PINS"):
            if re.search(r"USE (POWER|GROUND)", rest):
                continue
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+) (-?\d+)\s*\)", rest)
            if placed:
                self.ports[name] = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu)
        self.regions = {}
        for name, first, rest in self.statements(text, "REGIONS"):
            points = [int(value) / self.dbu for value in re.findall(r"-?\d+", first + " " + rest)]
            self.regions[name] = points[:4]
        self.connections = {}
        self.clock_nets = set()
        self.routes = {}
        self.wiring = {}
        for name, first, rest in self.statements(text, "NETS") if nets else []:
            body = first + " " + rest
            head = body.split(" + ", 1)[0]
            self.connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            wired = WIRING.search(body)
            if wired:
                self.wiring[name] = " ".join(body[wired.start():].split())
            if "USE CLOCK" in body:
                self.clock_nets.add(name)
            if route_filter and route_filter(name, self.connections[name]) and "ROUTED" in body:
                self.routes[name] = self.segments(body)

    # Split a section into its statements: name, first word after it, the rest
    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        found = []
        for statement in re.finditer(r"^\s*-\s+(\S+)\s*(\S*)(.*?);\s*$", match.group(1), re.M | re.S):
            found.append(statement.groups())
        return found

    # Wire segments of a routed net as (layer, x1, y1, x2, y2) in um
    def segments(self, body):
        tokens = body.split("ROUTED", 1)[1].replace("(", " ( ").replace(")", " ) ").split()
        found = []
        layer = None
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                layer, point = tokens[index + 1], None
                index += 2
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in ("RECT", "VIRTUAL"):
                index += 1
                while tokens[index] != ")":
                    index += 1
                index += 1
            elif token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = point[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = point[1] if values[1] == "*" else int(values[1]) / self.dbu
                if point is not None and (x, y) != point:
                    found.append((layer, point[0], point[1], x, y))
                point = (x, y)
            elif token == "+":
                break
            else:
                if layer is None:
                    layer = token
                index += 1
        return found

    # Box of a placed component in um
    def box(self, name, sizes):
        master, x, y, orient = self.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


# Picture built as a layout, one layer for each style, and drawn by a layout view
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []

    # Add a style; layers of a higher order are drawn over lower ones
    def style(self, fill, frame=None, dither=0, width=1, order=0):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((order, layer, fill, fill if frame is None else frame, dither, width))
        return layer

    def box(self, layer, x1, y1, x2, y2):
        self.cell.shapes(layer).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def polygon(self, layer, points):
        self.cell.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def path(self, layer, points, width):
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, size, halign="left", valign="bottom", vertical=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        text.size = size
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}[valign]
        self.cell.shapes(layer).insert(text)

    def marker(self, layer, x, y, size, shape):
        half = size / 2.0
        if shape == "diamond":
            self.polygon(layer, [(x - half, y), (x, y + half), (x + half, y), (x, y - half)])
        elif shape == "circle":
            self.polygon(layer, [(x + half * math.cos(step * math.pi / 8), y + half * math.sin(step * math.pi / 8)) for step in range(16)])
        else:
            self.box(layer, x - half, y - half, x + half, y + half)

    def save(self, path, frame, width):
        left, bottom, right, top = frame
        height = int(round(width * (top - bottom) / (right - left)))
        view = lay.LayoutView()
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "PICTURE"
        view.clear_layers()
        for _order, layer, fill, frame_color, dither, line in sorted(self.styles, key=lambda style: style[0]):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = fill
            node.frame_color = frame_color
            node.dither_pattern = dither
            node.width = line
            view.insert_layer(view.end_layers(), node)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-lazy-rendering", "false"), ("text-font", "2"), ("text-color", "auto"),
                           ("apply-text-trans", "true")):
            view.set_config(key, value)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 1, 0, db.DBox(left, bottom, right, top), False)
        print(f"picture: {path}, {width} x {height} pixels")


# Legend, title and scale bar beside a drawing
class Frame:
    def __init__(self, canvas, area, width_px, height_px, legend_px, title):
        self.canvas = canvas
        self.area = area
        left, bottom, right, top = area
        self.scale = min((width_px - legend_px - 90) / (right - left), (height_px - 114) / (top - bottom))
        self.width = int(round(self.scale * (right - left) + legend_px + 90))
        legend_um = (legend_px + 50) / self.scale
        self.text_size = 14.0 / self.scale
        self.small_size = 12.0 / self.scale
        self.pad = 20.0 / self.scale
        self.ink = canvas.style(0x202020, order=10)
        self.grey_ink = canvas.style(0x404040, order=10)
        self.swatch_frame = canvas.style(0x000000, 0x909090, 1, 1, order=9)
        self.backing = canvas.style(0xffffff, 0xffffff, 0, 1, order=9)
        self.legend_x = right + 2.5 * self.pad
        self.legend_y = top
        self.outline = [left - self.pad, bottom - 3.5 * self.pad, right + legend_um + self.pad, top + 2.2 * self.pad]
        canvas.text(self.ink, title, left, top + 0.9 * self.pad, 16.0 / self.scale)
        self.scale_bar(left, bottom - 2.2 * self.pad)

    # Scale bar of a round length near a fifth of the drawing's width
    def scale_bar(self, x, y):
        target = (self.area[2] - self.area[0]) / 5.0
        length = max(step for step in (1, 2, 5, 10, 20, 25, 50, 100, 200) if step <= max(target, 1))
        thick = 4.0 / self.scale
        self.canvas.box(self.ink, x, y, x + length, y + thick)
        for end in (x, x + length):
            self.canvas.box(self.ink, end - thick / 3, y - thick, end + thick / 3, y + 2 * thick)
        self.canvas.text(self.ink, f"{length} um", x + length + 0.4 * self.pad, y + thick / 2, self.text_size, valign="center")

    # Outline of the picture, grown where the legend runs below the drawing
    @property
    def frame(self):
        left, bottom, right, top = self.outline
        return [left, min(bottom, self.legend_y - self.pad), right, top]

    # Write a centred label on a white ground
    def label(self, layer, string, x, y, size):
        half = 0.4 * size * len(string) + 0.3 * size
        self.canvas.box(self.backing, x - half, y - 0.8 * size, x + half, y + 0.8 * size)
        self.canvas.text(layer, string, x, y, size, "center", "center")

    def heading(self, string):
        self.legend_y -= 1.4 * self.text_size
        self.canvas.text(self.ink, string, self.legend_x, self.legend_y, self.text_size, valign="bottom")
        self.legend_y -= 0.5 * self.text_size

    def entry(self, layer, string, shape="box"):
        self.legend_y -= 1.6 * self.small_size
        size = 0.95 * self.small_size
        x = self.legend_x + size / 2.0
        y = self.legend_y + 0.45 * self.small_size
        if shape == "box":
            self.canvas.box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)
            self.canvas.box(self.swatch_frame, x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        elif shape == "line":
            self.canvas.box(layer, x - size / 2, y - size / 6, x + size / 2, y + size / 6)
        else:
            self.canvas.marker(layer, x, y, size, shape)
        self.canvas.text(self.grey_ink, string, self.legend_x + 1.6 * size, y, self.small_size, valign="center")

    def note(self, string):
        self.legend_y -= 1.6 * self.small_size
        self.canvas.text(self.grey_ink, string, self.legend_x, self.legend_y, self.small_size)

    def gap(self):
        self.legend_y -= 0.6 * self.small_size


def nearest_edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# Top level: partitions, strips, channel, ports, H-tree and pass-through repeaters
PORT_GROUPS = [
    ("index ports (idxN)", r"^idx\d", 0x1f5fbf),
    ("tile ports (tileN)", r"^tile\d", 0x17a3a3),
    ("L1 fill port (l1_*)", r"^l1_", 0x2e9e3e),
    ("texture input (tex_in)", r"^tex_in", 0xe07b00),
    ("texture output (tex_out)", r"^tex_out", 0x9c5b1e),
    ("AHB-Lite, hclk and resets", r"^(ahb_|hclk$|rst_n$)", 0x7b3fb5),
    ("core clock, scan and test", r"^(clk$|scan_|test_mode$)", 0xd0103a),
]


def floorplan(arguments):
    sizes, _, _ = read_lef(arguments.lef)
    tree_pattern = re.compile(r"^(clk|clk_htree_(entry|root_\w+|pair_\w+|tap_(north|south))_out)$")

    def tree_net(name, connections):
        return bool(tree_pattern.match(name)) or any(pin == "GCLK" and inst.startswith("u_gate") for inst, pin in connections)

    design = Design(arguments.def_file, tree_net)
    die = design.die
    canvas = Canvas()

    # Find partitions, the column and SMEM
    blocks = {name: design.box(name, sizes) for name, (master, *_rest) in design.components.items()
              if master in ("glu_loader", "glu_smem")}
    loaders = sorted((name for name in blocks if design.components[name][0] == "glu_loader"), key=lambda name: -blocks[name][1])
    smem = [name for name in blocks if design.components[name][0] == "glu_smem"]
    if len(loaders) != 4 or len(smem) != 1:
        sys.exit(f"picture: expected four LOADERs and one SMEM in {arguments.def_file}, found {sorted(blocks)}")
    smem = smem[0]
    column = [min(blocks[name][0] for name in loaders), min(blocks[name][1] for name in loaders),
              max(blocks[name][2] for name in loaders), max(blocks[name][3] for name in loaders)]
    smem_box = blocks[smem]

    frame = Frame(canvas, die, arguments.width, arguments.height, 340,
                  f"Top level (glu) floorplan, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Draw the die and the strips of the top
    die_style = canvas.style(0xf4f4f4, 0x202020, 0, 2)
    north_style = canvas.style(0xfff3cc, 0xd9b84a, 0, 1)
    south_style = canvas.style(0xfbe0d0, 0xd99a7a, 0, 1)
    west_style = canvas.style(0xd6e6f7, 0x6d93bf, 0, 1)
    channel_style = canvas.style(0xebe3f5, 0x9a86b8, 0, 1)
    fence_style = canvas.style(0xb58900, 0xb58900, 5, 1)
    canvas.box(die_style, *die)
    north = (die[0], column[3], smem_box[0], die[3])
    south = (die[0], die[1], smem_box[0], column[1])
    west = (die[0], column[1], column[0], column[3])
    channel = (column[2], column[1], smem_box[0], column[3])
    canvas.box(north_style, *north)
    canvas.box(south_style, *south)
    canvas.box(west_style, *west)
    canvas.box(channel_style, *channel)
    for region in design.regions.values():
        canvas.box(fence_style, *region)

    # Draw the top's own cells, then the partitions
    cell_style = canvas.style(0xb4b4b4)
    loader_style = canvas.style(0xdce3f2, 0x27408b, 0, 2)
    smem_style = canvas.style(0xdff0e4, 0x1e6b3a, 0, 2)
    repeaters = {"drive": [], "upper": [], "lower": []}
    tree_cells = []
    gates = []
    taps = []
    for name, (master, *_rest) in design.components.items():
        if name in blocks or PHYSICAL_CELLS.match(master):
            continue
        stage = re.match(r"^tex_(drive|upper|lower)_\d+$", name)
        if stage:
            repeaters[stage.group(1)].append(name)
        elif re.match(r"^clk_htree_(entry|root_[a-z0-9]+|pair_[a-z0-9]+|feed_[a-z0-9]+)$", name):
            tree_cells.append(name)
        elif re.match(r"^clk_htree_tap_[a-z0-9]+$", name):
            taps.append(name)
        elif master.startswith("ICG") and name.startswith("u_gate"):
            gates.append(name)
        else:
            canvas.box(cell_style, *design.box(name, sizes))
    for name in loaders:
        canvas.box(loader_style, *blocks[name])
    canvas.box(smem_style, *smem_box)

    # Draw the macros inside a partition from its own layout
    macro_style = canvas.style(0xc4dcc9, 0x5f8f6b, 0, 1)
    for item in arguments.inner:
        master, path = item.split("=", 1)
        inner = Design(path, nets=False)
        for instance, (instance_master, x, y, orient) in design.components.items():
            if instance_master != master:
                continue
            if orient != "N":
                sys.exit(f"picture: {instance} is placed {orient}; only R0 partitions are drawn with their macros")
            for name, (inner_master, *_rest) in inner.components.items():
                if inner_master in sizes and sizes[inner_master][1] > 1.0:
                    x1, y1, x2, y2 = inner.box(name, sizes)
                    canvas.box(macro_style, x + x1, y + y1, x + x2, y + y2)
    for name in loaders + [smem]:
        x1, y1, x2, y2 = blocks[name]
        frame.label(frame.ink, name, (x1 + x2) / 2, (y1 + y2) / 2 + 0.8 * frame.small_size, frame.small_size)
        frame.label(frame.grey_ink, f"{x2 - x1:.1f} x {y2 - y1:.1f} um", (x1 + x2) / 2, (y1 + y2) / 2 - 0.8 * frame.small_size,
                    frame.small_size)

    # Draw the pass-through repeaters at their size
    stage_styles = {"drive": canvas.style(0xe07b00), "upper": canvas.style(0xc2185b), "lower": canvas.style(0x5e35b1)}
    for stage, names in repeaters.items():
        for name in names:
            canvas.box(stage_styles[stage], *design.box(name, sizes))

    # Draw the H-tree's wires, buffers, taps and root clock gates
    wire_style = canvas.style(0xd0103a)
    gated_style = canvas.style(0x7a0a22)
    buffer_style = canvas.style(0xd0103a, 0x600000, 0, 1)
    gate_style = canvas.style(0x7a0a22, 0x300000, 0, 1)
    tap_style = canvas.style(0xffffff, 0xff4da6, 1, 3)
    wire_width = max(1.2, 2.5 / frame.scale)
    for net, segments in design.routes.items():
        style = gated_style if not tree_pattern.match(net) else wire_style
        for _layer, x1, y1, x2, y2 in segments:
            canvas.path(style, [(x1, y1), (x2, y2)], wire_width)
    marker = 9.0 / frame.scale
    for name in tree_cells:
        x1, y1, x2, y2 = design.box(name, sizes)
        canvas.marker(buffer_style, (x1 + x2) / 2, (y1 + y2) / 2, marker, "box")
    for name in gates:
        x1, y1, x2, y2 = design.box(name, sizes)
        canvas.marker(gate_style, (x1 + x2) / 2, (y1 + y2) / 2, 1.6 * marker, "diamond")
    for name in taps:
        x1, y1, x2, y2 = design.box(name, sizes)
        canvas.marker(tap_style, (x1 + x2) / 2, (y1 + y2) / 2, 1.2 * marker, "circle")

    # Draw each port as a tick outside its edge, coloured by group
    tick = 7.0 / frame.scale
    port_styles = [canvas.style(colour) for _label, _pattern, colour in PORT_GROUPS]
    counts = collections.Counter()
    unmatched = []
    for name, (x, y) in design.ports.items():
        group = next((index for index, (_label, pattern, _colour) in enumerate(PORT_GROUPS) if re.match(pattern, name)), None)
        if group is None:
            unmatched.append(name)
            continue
        counts[group] += 1
        edge = nearest_edge(die, x, y)
        half = 0.35
        if edge == "west":
            canvas.box(port_styles[group], die[0] - tick, y - half, die[0], y + half)
        elif edge == "east":
            canvas.box(port_styles[group], die[2], y - half, die[2] + tick, y + half)
        elif edge == "south":
            canvas.box(port_styles[group], x - half, die[1] - tick, x + half, die[1])
        else:
            canvas.box(port_styles[group], x - half, die[3], x + half, die[3] + tick)
    if unmatched:
        sys.exit(f"picture: {len(unmatched)} ports in no group, such as {unmatched[:5]}")

    # Write the legend
    frame.heading("Areas")
    frame.entry(loader_style, "LOADER partition (glu_loader)")
    frame.entry(smem_style, "SMEM partition (glu_smem)")
    if arguments.inner:
        frame.entry(macro_style, "SRAMs inside SMEM")
    frame.entry(north_style, "north strip: station 1, fill register")
    frame.entry(south_style, "south strip: station 2, AHB, CSRs")
    frame.entry(fence_style, "fences of the stations' registers")
    frame.entry(west_style, "west port strip")
    frame.entry(channel_style, "channel")
    frame.entry(cell_style, "top-level cells")
    frame.gap()
    frame.heading("Clock")
    frame.entry(wire_style, "H-tree wires (clk to the taps)", "line")
    frame.entry(gated_style, "gated clocks to the partitions", "line")
    frame.entry(buffer_style, f"H-tree buffers ({len(tree_cells)})", "box")
    frame.entry(gate_style, f"root clock gates at the taps ({len(gates)})", "diamond")
    frame.entry(tap_style, f"tap buffers of the top's flops ({len(taps)})", "circle")
    frame.gap()
    frame.heading("Pass-through bus")
    for stage, label in (("drive", "station 1 drivers, BUFx12f"), ("upper", "upper gap repeaters, BUFx8"),
                         ("lower", "lower gap repeaters, BUFx4f")):
        frame.entry(stage_styles[stage], f"{label} ({len(repeaters[stage])})")
    frame.gap()
    frame.heading("Ports")
    for index, (label, _pattern, _colour) in enumerate(PORT_GROUPS):
        frame.entry(port_styles[index], f"{label} ({counts[index]})")
    canvas.save(arguments.output, frame.frame, frame.width)


# Partition: cells coloured by unit, macros with their orientation
UNITS = {
    "loader": [
        ("u_dedup", r"^u_dedup\.", 0x1f77b4),
        ("u_request", r"^u_request\.", 0xff7f0e),
        ("u_accept", r"^u_accept\.", 0xd62728),
        ("u_buffer, tile 0", r"^u_buffer\.g_tile\\?\[0", 0x2ca02c),
        ("u_buffer, tile 1", r"^u_buffer\.g_tile\\?\[1", 0x98df8a),
        ("u_buffer, return and flags", r"^u_buffer\.", 0x17becf),
        ("u_output", r"^u_output\.", 0x9467bd),
    ],
    "smem": [
        ("u_fill", r"^u_fill\.", 0x9467bd),
        ("g_queue[n].u_queue", r"^g_queue\\?\[(\d)", [0x08306b, 0x2171b5, 0x4292c6, 0x6baed6]),
        ("g_bank[n].u_bank", r"^g_bank\\?\[(\d+)", [0x2ca02c, 0x74c476]),
        ("g_lane[n].u_lane", r"^g_lane\\?\[(\d)", [0x7f2704, 0xd94801, 0xf16913, 0xfdae6b]),
    ],
}
SCAN_PINS = {"SI", "SE"}


# Give every unnamed cell the unit of the registers that it feeds
# The netlist is flat and only registers keep their module path. Wave by wave, a cell takes the
# most common unit among the labelled cells that it drives, so that logic joins the registers whose
# input cone it lies in. Cells that drive only ports then take the unit of their drivers. Clock
# nets and the scan pins are left out.
def assign_units(design, cells, labels, outputs):
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, connections in design.connections.items():
        if net in design.clock_nets:
            continue
        sources = [inst for inst, pin in connections if inst in cells and pin in outputs[design.components[inst][0]]]
        sinks = [inst for inst, pin in connections if inst in cells and pin not in SCAN_PINS
                 and pin not in outputs[design.components[inst][0]]]
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)
    waves = 0
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for inst in cells:
                if inst in labels:
                    continue
                votes = collections.Counter(labels[other] for other in neighbours[inst] if other in labels)
                if votes:
                    best = max(votes.values())
                    found[inst] = min(label for label, count in votes.items() if count == best)
            if not found:
                break
            labels.update(found)
            waves += 1
    return waves


def placement(arguments):
    sizes, pins, outputs = read_lef(arguments.lef)
    design = Design(arguments.def_file)
    die = design.die
    level = arguments.level
    units = UNITS[level]

    # Sort the cells into macros, clock tree cells and logic
    macros = []
    cells = set()
    clock_cells = []
    for name, (master, *_rest) in design.components.items():
        if PHYSICAL_CELLS.match(master):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF view of {master}")
        if sizes[master][1] > 1.0:
            macros.append(name)
        elif re.match(r"^clk(buf|load|inv)", name):
            clock_cells.append(name)
        else:
            cells.add(name)

    # Label the named cells by their module path
    labels = {}
    for name in cells:
        for index, (_label, pattern, colours) in enumerate(units):
            match = re.match(pattern, name)
            if match:
                shade = int(match.group(1)) % len(colours) if isinstance(colours, list) else 0
                labels[name] = (index, shade)
                break
    named = len(labels)
    waves = assign_units(design, cells, labels, outputs)
    print(f"picture: {named} named cells, {len(labels) - named} more labelled in {waves} waves, "
          f"{len(cells) - len(labels)} left unlabelled")

    # Draw the outline, then the cells of each unit
    canvas = Canvas()
    frame = Frame(canvas, die, arguments.width, arguments.height, 330,
                  f"{level.upper()} placement by unit, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    die_style = canvas.style(0xffffff, 0x202020, 1, 2, order=5)
    canvas.box(die_style, *die)
    styles = {}
    for index, (_label, _pattern, colours) in enumerate(units):
        for shade, colour in enumerate(colours if isinstance(colours, list) else [colours]):
            styles[(index, shade)] = canvas.style(colour)
    other_style = canvas.style(0xbdbdbd)
    clock_style = canvas.style(0x000000)
    counts = collections.Counter()
    for name in cells:
        label = labels.get(name)
        counts[label[0] if label else None] += 1
        canvas.box(styles[label] if label else other_style, *design.box(name, sizes))
    for name in clock_cells:
        canvas.box(clock_style, *design.box(name, sizes))

    # Draw each macro with its pin edge and orientation
    macro_style = canvas.style(0xeeeeee, 0x202020, 0, 2)
    pin_style = canvas.style(0xd0103a)
    for name in macros:
        master, x, y, orient = design.components[name]
        x1, y1, x2, y2 = design.box(name, sizes)
        canvas.box(macro_style, x1, y1, x2, y2)
        width, height = sizes[master]
        rects = pins.get(master, [])
        if rects:
            centre_x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
            pin_west = centre_x < width / 2
            if orient in ("FN", "S"):
                pin_west = not pin_west
            band = 0.09 * (x2 - x1)
            edge_x = x1 if pin_west else x2
            canvas.box(pin_style, edge_x, y1, edge_x + (band if pin_west else -band), y2)
            direction = -1 if pin_west else 1
            middle_x = (x1 + x2) / 2
            middle_y = (y1 + y2) / 2
            shaft = 0.28 * (x2 - x1)
            head = 0.22 * (x2 - x1)
            canvas.polygon(pin_style, [
                (middle_x - direction * shaft, middle_y - 0.08 * (x2 - x1)),
                (middle_x + direction * 0.05 * (x2 - x1), middle_y - 0.08 * (x2 - x1)),
                (middle_x + direction * 0.05 * (x2 - x1), middle_y - head),
                (middle_x + direction * (0.05 * (x2 - x1) + head), middle_y),
                (middle_x + direction * 0.05 * (x2 - x1), middle_y + head),
                (middle_x + direction * 0.05 * (x2 - x1), middle_y + 0.08 * (x2 - x1)),
                (middle_x - direction * shaft, middle_y + 0.08 * (x2 - x1)),
            ])
        bank = re.search(r"\[(\d+)\\?\]", name)
        canvas.text(frame.ink, bank.group(1) if bank else name, (x1 + x2) / 2, y2 - 1.2 * frame.text_size,
                    frame.text_size, "center", "center")
        canvas.text(frame.ink, ORIENTATIONS.get(orient, orient), (x1 + x2) / 2, y1 + 1.2 * frame.text_size,
                    frame.text_size, "center", "center")

    # Write the legend, with a swatch for each instance of a repeated unit
    frame.heading("Units")
    for index, (label, _pattern, colours) in enumerate(units):
        frame.entry(styles[(index, 0)], f"{label} ({counts[index]})")
        if isinstance(colours, list):
            size = 0.95 * frame.small_size
            frame.legend_y -= 1.7 * frame.small_size
            x = frame.legend_x + 1.6 * size
            canvas.text(frame.grey_ink, "n =", x, frame.legend_y + size / 2, frame.small_size, "left", "center")
            x += 3.6 * size
            for shade in range(len(colours)):
                canvas.box(styles[(index, shade)], x, frame.legend_y, x + size, frame.legend_y + size)
                x += 1.3 * size
            names = "even, odd" if len(colours) == 2 else " ".join(str(shade) for shade in range(len(colours)))
            canvas.text(frame.grey_ink, names, x + 0.3 * size, frame.legend_y + size / 2, frame.small_size, "left", "center")
    frame.entry(other_style, f"reached by no unit ({counts[None]})")
    frame.entry(clock_style, f"clock tree buffers ({len(clock_cells)})")
    if macros:
        frame.gap()
        frame.heading("SRAMs")
        frame.entry(macro_style, f"{len(macros)} x {design.components[macros[0]][0]}")
        frame.entry(pin_style, "pin edge, with an arrow to it")
        frame.gap()
        frame.note("Bank number at the top of each,")
        frame.note("orientation (R0 or MY) at the foot.")
    frame.gap()
    frame.heading("How units are found")
    for line in ("Registers keep their module path.",
                 "Every other cell takes the unit most",
                 "common among the cells it drives,",
                 "so logic joins the registers whose",
                 "input cone it lies in. Cells driving",
                 "only ports take their drivers' unit."):
        frame.note(line)
    canvas.save(arguments.output, frame.frame, frame.width)


# Global-route congestion: worst layer of each gcell
BINS = [(0.3, 0xffffff), (0.5, 0xfff5c0), (0.6, 0xffe08a), (0.7, 0xfec25c), (0.8, 0xfd9040), (0.9, 0xf0502a),
        (1.0, 0xc01020), (math.inf, 0x3a0010)]


def read_congestion(path):
    data = {"layers": []}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] in ("level", "stage"):
            data[words[0]] = words[1]
        elif words[0] == "adjust":
            data["adjust"] = words[1:]
        elif words[0] == "dbu":
            data["dbu"] = float(words[1])
        elif words[0] == "die":
            data["die"] = [int(value) for value in words[1:]]
        elif words[0] in ("x", "y"):
            data[words[0]] = [int(value) for value in words[1:]]
        elif words[0] == "layer":
            layer = {"name": words[1], "direction": words[2]}
            for _ in range(3):
                kind = lines[index].strip()
                index += 1
                layer[kind] = [[float(value) for value in lines[index + row].split()] for row in range(len(data["y"]))]
                index += len(data["y"])
            data["layers"].append(layer)
    return data


def congestion(arguments):
    data = read_congestion(arguments.data)
    dbu = data["dbu"]
    die = [value / dbu for value in data["die"]]
    xs = [value / dbu for value in data["x"]] + [die[2]]
    ys = [value / dbu for value in data["y"]] + [die[3]]
    columns, rows = len(data["x"]), len(data["y"])
    if not data["layers"]:
        sys.exit(f"picture: no layers in {arguments.data}")

    # Take the worst share of each gcell over the layers with free tracks
    worst = [[None] * columns for _ in range(rows)]
    stats = {}
    for layer in data["layers"]:
        used_total = 0.0
        free_total = 0.0
        over = 0
        for y in range(rows):
            for x in range(columns):
                capacity = layer["capacity"][y][x]
                blocked = layer["blocked"][y][x]
                used = layer["usage"][y][x] - blocked
                free = capacity - blocked
                used_total += used
                free_total += max(free, 0.0)
                if free > 0:
                    share = used / free
                elif used > 0:
                    share = math.inf
                else:
                    continue
                over += share > 0.9
                if worst[y][x] is None or share > worst[y][x]:
                    worst[y][x] = share
        stats[layer["name"]] = (used_total / free_total if free_total else 0.0, over)

    # Draw the gcells by bin, then the outlines of the partitions or macros
    canvas = Canvas()
    frame = Frame(canvas, die, arguments.width, arguments.height, 380,
                  f"{'Top level (glu)' if data['level'] == 'glu' else data['level'].upper()} global-route congestion")
    bin_styles = [canvas.style(colour) for _limit, colour in BINS]
    none_style = canvas.style(0xd8d8d8)
    counts = collections.Counter()
    for y in range(rows):
        for x in range(columns):
            share = worst[y][x]
            if share is None:
                canvas.box(none_style, xs[x], ys[y], xs[x + 1], ys[y + 1])
                counts[None] += 1
                continue
            index = next(index for index, (limit, _colour) in enumerate(BINS) if share <= limit)
            counts[index] += 1
            if index > 0:
                canvas.box(bin_styles[index], xs[x], ys[y], xs[x + 1], ys[y + 1])
    outline_style = canvas.style(0x000000, 0x1e3a8a, 1, 2)
    die_style = canvas.style(0x000000, 0x202020, 1, 2)
    canvas.box(die_style, *die)
    outlines = collections.Counter()
    if arguments.def_file:
        sizes, _, _ = read_lef(arguments.lef)
        design = Design(arguments.def_file, nets=False)
        for name, (master, *_rest) in design.components.items():
            if master in sizes and sizes[master][1] > 1.0:
                canvas.box(outline_style, *design.box(name, sizes))
                outlines["partition" if master.startswith("glu_") else "SRAM"] += 1

    # Write the legend
    frame.heading("Worst layer of each gcell")
    low = 0.0
    for index, (limit, _colour) in enumerate(BINS):
        label = f"{low * 100:.0f} to {limit * 100:.0f}%" if limit != math.inf else "over 100% (overflow)"
        frame.entry(bin_styles[index], f"{label} ({counts[index]})")
        low = limit
    frame.entry(none_style, f"no free track on any layer ({counts[None]})")
    for kind, count in sorted(outlines.items()):
        frame.entry(outline_style, f"{kind} outline ({count})")
    frame.gap()
    frame.heading("Each layer")
    for layer in data["layers"]:
        share, over = stats[layer["name"]]
        frame.note(f"{layer['name']} {layer['direction'].lower()}: {share * 100:.0f}% used, {over} over 90%")
    frame.gap()
    frame.heading("What is shown")
    adjust = data.get("adjust", []) or ["none"]
    for line in ("Wires over free tracks on the worst",
                 f"layer of each of {rows * columns} gcells of",
                 f"{xs[1] - xs[0]:.2f} um, from a global route with",
                 "the flow's settings on the final",
                 f"placement ({data['stage']}, detailed wires",
                 "dropped). Blockages and the layer",
                 "adjustment take tracks, so 100% is",
                 "the most that the router may use.",
                 "Adjustment: " + " ".join(adjust[:3]),
                 " ".join(adjust[3:])):
        if line.strip():
            frame.note(line)
    canvas.save(arguments.output, frame.frame, frame.width)


# ECO of the top: its new and removed cells and the nets routed again, around the change
def eco(arguments):
    sizes, _pins, _outputs = read_lef(arguments.lef)
    wired = lambda name, connections: True
    before = Design(arguments.before, route_filter=wired)
    after = Design(arguments.def_file, route_filter=wired)
    logic = lambda design: {name for name, (master, *_rest) in design.components.items() if not PHYSICAL_CELLS.match(master)}
    added = sorted(logic(after) - logic(before))
    removed = sorted(logic(before) - logic(after))

    # Changed nets: new or gone, or with other wiring, vias and patches included
    nets = set(before.connections) | set(after.connections)
    changed = sorted(name for name in nets if before.wiring.get(name) != after.wiring.get(name)
                     or (name in before.connections) != (name in after.connections))
    rerouted = [name for name in changed if name in after.wiring]
    unwired = [name for name in changed if name not in after.wiring]

    # Frame the new and removed cells with a margin
    boxes = [after.box(name, sizes) for name in added] + [before.box(name, sizes) for name in removed]
    margin = arguments.margin
    area = [max(after.die[0], min(box[0] for box in boxes) - margin), max(after.die[1], min(box[1] for box in boxes) - margin),
            min(after.die[2], max(box[2] for box in boxes) + margin), min(after.die[3], max(box[3] for box in boxes) + margin)]
    inside = lambda box: box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]

    canvas = Canvas()
    frame = Frame(canvas, area, arguments.width, arguments.height, 330,
                  f"Release 1.1 ECO of the top, {area[2] - area[0]:.0f} x {area[3] - area[1]:.0f} um at ({area[0]:.0f}, {area[1]:.0f})")
    kept = canvas.style(0xd8d8d8, 0xb0b0b0, 0, 1, order=1)
    fill = canvas.style(0xf2f2f2, 0xe0e0e0, 0, 1, order=0)
    new = canvas.style(0xd0103a, 0x800010, 0, 1, order=4)
    gone = canvas.style(0x1f5fbf, 0x1f5fbf, 1, 2, order=5)
    wire = canvas.style(0xe07b00, 0xe07b00, 0, 1, order=3)
    old_wire = canvas.style(0x1f5fbf, 0x1f5fbf, 0, 1, order=2)
    port = canvas.style(0x7b3fb5, order=6)
    canvas.box(frame.swatch_frame, *area)
    for name, (master, *_rest) in after.components.items():
        box = after.box(name, sizes) if master in sizes else None
        if box is None or not inside(box) or name in added or sizes[master][1] > 1.0:
            continue
        canvas.box(fill if PHYSICAL_CELLS.match(master) else kept, *box)
    for name in added:
        canvas.box(new, *after.box(name, sizes))
    for name in removed:
        canvas.box(gone, *before.box(name, sizes))
    half = 0.02
    for layer, design, names in ((wire, after, rerouted), (old_wire, before, unwired)):
        for name in names:
            for _layer, x1, y1, x2, y2 in design.routes.get(name, []):
                low_x, low_y = max(min(x1, x2), area[0]), max(min(y1, y2), area[1])
                high_x, high_y = min(max(x1, x2), area[2]), min(max(y1, y2), area[3])
                if low_x <= high_x and low_y <= high_y:
                    canvas.box(layer, low_x - half, low_y - half, high_x + half, high_y + half)
    for name, (x, y) in after.ports.items():
        if inside((x, y, x, y)):
            canvas.marker(port, x, y, 0.6, "diamond")

    frame.heading("Cells")
    frame.entry(new, f"added ({len(added)})")
    frame.entry(gone, f"removed ({len(removed)})")
    frame.entry(kept, "kept from release 1.0")
    frame.entry(fill, "fill and taps")
    frame.gap()
    frame.heading("Wires and pins")
    frame.entry(wire, f"nets routed again ({len(rerouted)})", "line")
    frame.entry(old_wire, f"wiring of 1.0 taken out ({len(unwired)})", "line")
    frame.entry(port, "ports", "diamond")
    canvas.save(arguments.output, frame.frame, frame.width)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("floorplan")
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--inner", nargs="*", default=[], metavar="MASTER=DEF")
command.add_argument("--width", type=int, default=1000)
command.add_argument("--height", type=int, default=1100)
command.set_defaults(run=floorplan)
command = commands.add_parser("placement")
command.add_argument("level", choices=sorted(UNITS))
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--width", type=int, default=1000)
command.add_argument("--height", type=int, default=1100)
command.set_defaults(run=placement)
command = commands.add_parser("congestion")
command.add_argument("data")
command.add_argument("output")
command.add_argument("--def", dest="def_file")
command.add_argument("--lef", nargs="*", default=[])
command.add_argument("--width", type=int, default=1000)
command.add_argument("--height", type=int, default=1100)
command.set_defaults(run=congestion)
command = commands.add_parser("eco")
command.add_argument("before")
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--margin", type=float, default=6.0)
command.add_argument("--width", type=int, default=1000)
command.add_argument("--height", type=int, default=1100)
command.set_defaults(run=eco)
arguments = parser.parse_args()
arguments.run(arguments)

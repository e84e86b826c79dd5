#!/usr/bin/env python3
# ECO windows and their DRC draws

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_coverage import Draw, read_draw, rst_table  # noqa: E402

FILL_PREFIXES = ("FILLER", "TAPCELL")
WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
SWAPPED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def is_fill(name, master):
    return name.startswith(FILL_PREFIXES) or master.startswith(FILL_PREFIXES)


# Read every cell's size from the cell LEFs
def read_lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path} can't be read ({error})")
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# Yield each statement of a DEF section as one string
def statements(handle, end):
    parts = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        if not parts and not stripped.startswith("-"):
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise Unreadable(f"no '{end}' line")


# Box of the points of one net's wiring, with the RECT patches
def wiring_box(wiring, scale):
    xs, ys = [], []
    last = None
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "NEW":
            last = None
        elif word == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            rect = at > 0 and tokens[at - 1] == "RECT"
            if rect and last and len(values) == 4:
                dx0, dy0, dx1, dy1 = map(float, values)
                xs += [last[0] + dx0, last[0] + dx1]
                ys += [last[1] + dy0, last[1] + dy1]
            elif len(values) >= 2:
                x = last[0] if values[0] == "*" and last else float(values[0])
                y = last[1] if values[1] == "*" and last else float(values[1])
                last = (x, y)
                xs.append(x)
                ys.append(y)
            at = close
        at += 1
    if not xs:
        return None
    return tuple(value / scale for value in (min(xs), min(ys), max(xs), max(ys)))


# Read the placed cells and the wiring of every net of one DEF
def read_def(path):
    cells, nets, scale = {}, {}, None
    print(f"eco: reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error})")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "END COMPONENTS"):
                    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", text)
                    if found:
                        name, master, x, y, orient = found.groups()
                        cells[name] = (master, float(x), float(y), orient)
                    else:
                        name, master = text.split()[1:3]
                        cells[name] = (master, None, None, None)
            elif words[0] == "NETS":
                for text in statements(handle, "END NETS"):
                    name = text.split()[1]
                    start = WIRING_START.search(text)
                    wiring = " ".join(text[start.start():].rstrip(";").split()) if start else ""
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text[:start.start()] if start else text)
                    nets[name] = (hashlib.sha1(wiring.encode()).hexdigest(), wiring, pins)
    if scale is None:
        raise Unreadable(f"{path} has no UNITS line")
    print(f"eco: {path}: {len(cells)} cells, {len(nets)} nets")
    return cells, nets, scale


def cell_box(cell, sizes, scale):
    master, x, y, orient = cell
    if x is None:
        return None
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


# Wiring elements, each path or via from its own first point
def elements(wiring):
    return set(re.split(r"\s+NEW\s+", WIRING_START.sub("", wiring, count=1).strip())) - {""}


def merge(boxes):
    boxes = [box for box in boxes if box]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# List added and removed cells and rerouted nets
def list_windows(args):
    sizes = read_lef_sizes(args.lef)
    old_cells, old_nets, old_scale = read_def(args.old)
    new_cells, new_nets, new_scale = read_def(args.new)
    windows = []

    # Count the fill apart
    fill = {"removed": 0, "added": 0, "moved": 0}
    for name in old_cells.keys() | new_cells.keys():
        old, new = old_cells.get(name), new_cells.get(name)
        if not is_fill(name, (old or new)[0]):
            continue
        if old and not new:
            fill["removed"] += 1
        elif new and not old:
            fill["added"] += 1
        elif old != new:
            fill["moved"] += 1

    # Cells in one layout only, or moved or resized
    for name in sorted(old_cells.keys() | new_cells.keys()):
        old, new = old_cells.get(name), new_cells.get(name)
        if is_fill(name, (old or new)[0]) or old == new:
            continue
        if old and not new:
            box = cell_box(old, sizes, old_scale)
            windows.append(("cell removed", name, old[0], box, box))
        elif new and not old:
            box = cell_box(new, sizes, new_scale)
            windows.append(("cell added", name, new[0], box, box))
        else:
            box = merge([cell_box(old, sizes, old_scale), cell_box(new, sizes, new_scale)])
            windows.append(("cell changed", name, f"{old[0]} to {new[0]}", box, box))

    # Nets whose wiring differs, by the box of the old and the new wiring together
    # A net left without wiring in both layouts takes the box of its cells.
    unwired = 0
    for name in sorted(old_nets.keys() | new_nets.keys()):
        old, new = old_nets.get(name), new_nets.get(name)
        if old and new and old[0] == new[0]:
            continue
        old_box = wiring_box(old[1], old_scale) if old else None
        new_box = wiring_box(new[1], new_scale) if new else None
        if not new:
            kind = "net removed"
        elif not old:
            kind = "net added"
        elif not new_box:
            kind = "net unrouted"
        elif not old_box:
            kind = "net routed"
        else:
            kind = "net rerouted"
        box = merge([old_box, new_box])
        scale = new_scale if new else old_scale
        changed = elements(old[1] if old else "") ^ elements(new[1] if new else "")
        part = merge([wiring_box(element, scale) for element in changed])
        note = ""
        if box is None:
            unwired += 1
            pins = (new or old)[2]
            box = merge([cell_box(new_cells[pin], sizes, new_scale) for pin in pins if pin in new_cells])
            note = "no wiring, box of its cells"
        if box is None:
            raise Unreadable(f"net {name} has neither wiring nor placed cells")
        windows.append((kind, name, note, box, part or box))

    counts = {}
    for kind, *_ in windows:
        counts[kind] = counts.get(kind, 0) + 1
    for kind in sorted(counts):
        print(f"eco: {counts[kind]} {kind}")
    print(f"eco: fill changed: {fill['removed']} removed, {fill['added']} added, {fill['moved']} moved or resized")
    if unwired:
        print(f"eco: {unwired} changed nets have no wiring and take the box of their cells")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# old {args.old} {sha256(args.old)}\n# new {args.new} {sha256(args.new)}\n")
        handle.write(f"# fill {fill['removed']} removed, {fill['added']} added, {fill['moved']} moved or resized\n")
        handle.write("window\tkind\tname\tdetail\tleft_um\tbottom_um\tright_um\ttop_um"
                     "\tchanged_left_um\tchanged_bottom_um\tchanged_right_um\tchanged_top_um\n")
        for number, (kind, name, note, box, part) in enumerate(windows, 1):
            handle.write(f"E{number}\t{kind}\t{name}\t{note}\t" + "\t".join(f"{value:.3f}" for value in box + part) + "\n")
    print(f"eco: {len(windows)} ECO windows written to {args.out}")
    return 0


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error})")
    return digest.hexdigest()


def read_windows(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error})")
    header = {}
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
    if not {"old", "new", "fill"} <= header.keys():
        raise Unreadable(f"{path} has no header of DEFs and fill")
    rows = [line.split("\t") for line in lines if line and not line.startswith(("#", "window\t"))]
    return header, [(row[0], row[1], row[2], row[3], tuple(map(float, row[4:8])), tuple(map(float, row[8:12]))) for row in rows]


# Grid squares that a box spans, on the draws' grid
def spanned(box, grid):
    left, bottom, width, height, columns, rows = grid

    def cover(low, high, origin, pitch, count):
        first = math.floor((low - origin) / pitch)
        last = math.ceil((high - origin) / pitch) - 1 if high > low else first
        return range(max(0, first), min(count - 1, max(first, last)) + 1)

    return [(i, j) for i in cover(box[0], box[2], left, width, columns) for j in cover(box[1], box[3], bottom, height, rows)]


def seed_label(seed):
    return f"seed {seed}" if seed else "seed 0 (whole run)"


# Hold every ECO window to the windows of the draws
def cover_windows(args):
    header, windows = read_windows(args.windows)
    fill = f"fill cells changed: {header['fill']}"
    folder = Path(args.folder)
    failed = False

    # Check that the list is of the DEF as it stands
    new_def, listed = header["new"].rsplit(" ", 1)
    print(f"eco: hashing {new_def}")
    if sha256(new_def) != listed:
        print(f"FAIL {new_def} changed after {args.windows} was written")
        print("ECO WINDOWS FAIL")
        return 1

    draws = []
    whole = Path(args.whole) / args.level if args.whole else None
    if whole and (whole / "report.json").is_file() and (whole / "drc").is_dir():
        draws.append(Draw(args.level, 0, whole, None))
    elif whole:
        print(f"eco: {args.level} has no whole run in {whole}, so its own draw is not counted")
    draws += [Draw(args.level, int(seed), folder / args.level / f"seed{seed}", folder / args.level / f"seed{seed}.status")
              for seed in args.seeds.split()]

    # Read the draws, as the coverage check does
    for draw in draws:
        print(f"eco: reading {draw.name} in {draw.folder}")
        read_draw(draw, args.jobs)

    # Count only draws of the layout named, made after it was last written
    # The report's digest of the layout is taken when the run ends, so a layout written again
    # while a draw ran would pass it. The window files show when the draw read the layout.
    layouts = [Path(new_def)] + ([Path(args.gds)] if args.gds else [])
    digest = sha256(args.gds) if args.gds else None
    for draw in draws:
        if not draw.squares:
            continue
        stale = []
        if digest and draw.layouts and digest not in [value.split(":")[-1] for value in draw.layouts.values()]:
            stale.append(f"its report names another {args.gds}")
        drawn_at = min(path.lstat().st_mtime for path in (draw.folder / "drc").glob("window*.gds"))
        stale += [f"{layout} was written after the draw read it" for layout in layouts if layout.stat().st_mtime > drawn_at]
        if stale and draw.seed:
            draw.faults += stale
            draw.squares, draw.places = [], []
        elif stale:
            print(f"eco: {draw.name} is not counted: {'; '.join(stale)}")
            draw.squares, draw.faults, draw.places = [], [], []

    for draw in draws:
        for fault in draw.faults:
            print(f"FAIL {draw.name}: {fault}")
            failed = True

    placed = [draw for draw in draws if draw.squares]
    grids = {(draw.outline, draw.columns, draw.rows) for draw in placed}
    if not placed:
        print(f"FAIL {args.level}: no draw could be read")
        return 1
    if len(grids) > 1:
        print(f"FAIL {args.level}: the draws disagree on the die's windows: {sorted(grids)}")
        return 1
    first = placed[0]
    left, bottom, right, top = first.outline
    grid = (left, bottom, (right - left) / first.columns, (top - bottom) / first.rows, first.columns, first.rows)
    drawn = {}
    for draw in placed:
        for square in draw.squares:
            drawn.setdefault(square, []).append(draw.seed)

    # Coverage of each ECO window, and of the part of a net's wiring that changed
    def coverage(box):
        squares = spanned(box, grid)
        checked = [square for square in squares if square in drawn]
        state = "wholly" if checked and len(checked) == len(squares) else "partly" if checked else "not checked"
        return squares, checked, state

    def box_text(box):
        return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)

    rows, results, tally, part_tally = [], [], {}, {}
    for number, kind, name, note, box, part in windows:
        squares, checked, state = coverage(box)
        part_squares, part_checked, part_state = coverage(part)
        tally[state] = tally.get(state, 0) + 1
        part_tally[part_state] = part_tally.get(part_state, 0) + 1
        seeds = sorted({seed for square in checked for seed in drawn[square]})
        by = ", ".join(map(str, seeds)) if seeds else "none"
        changed = "same" if part == box else f"{box_text(part)}, {part_state} ({len(part_checked)} of {len(part_squares)})"
        rows.append([number, kind, f"``{name}``", box_text(box), f"{state} ({len(checked)} of {len(squares)})", by, changed])
        results.append([number, kind, name] + [f"{value:.3f}" for value in box] + [state, " ".join(map(str, seeds)), part_state])

    # Name the ECO windows that hold a marker beyond the stock rules
    for draw in placed:
        for rule, x0, y0, x1, y1, _ in getattr(draw, "places", []):
            hits = [number for number, _, _, _, box, _ in windows
                    if x1 >= box[0] and x0 <= box[2] and y1 >= box[1] and y0 <= box[3]]
            where = ", ".join(hits) if hits else "no ECO window"
            print(f"FAIL {draw.name}: {rule} at ({x0}, {y0}) to ({x1}, {y1}) lies in {where}")

    draws_table = rst_table(["Draw", "Windows", "Markers", "Stock markers", "DRC time (s)"],
                            [[seed_label(draw.seed), f"{len(draw.squares)} of {draw.total}" if draw.squares else "-",
                              "-" if draw.markers is None else draw.markers, "-" if draw.stock is None else draw.stock,
                              "-" if draw.seconds is None else f"{draw.seconds:.0f}"] for draw in draws])
    columns = ["Window", "Kind", "Name", "Box (um)", "Checked (grid windows drawn)", "Seeds (0 is the whole run)", "Changed wiring (um), checked"]
    table = rst_table(columns, rows)
    total = len(windows)
    summary = rst_table(["Boxes", "ECO windows", "Wholly checked", "Partly checked", "Not checked"],
                        [["whole box", total] + [tally.get(state, 0) for state in ("wholly", "partly", "not checked")],
                         ["changed part", total] + [part_tally.get(state, 0) for state in ("wholly", "partly", "not checked")]])
    kinds = {}
    for _, kind, *_ in windows:
        kinds[kind] = kinds.get(kind, 0) + 1
    listing = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))

    print("\n".join(draws_table + [""] + summary))
    print(f"eco: {total} ECO windows ({listing}); {fill}")
    print(f"eco: from {header['old'].rsplit(' ', 1)[0]} to {new_def}")
    print(f"eco: {tally.get('wholly', 0)} wholly checked, {tally.get('partly', 0)} partly, "
          f"{tally.get('not checked', 0)} not checked, by {len(placed)} draws on a {first.columns} x {first.rows} grid")
    if args.table:
        text = [".. Generated by scripts/eco_windows.py", "", f"ECO windows: {listing}. Not windows, the {fill}.", ""]
        text += draws_table + [""] + summary + [""] + table
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(text) + "\n")
        print(f"eco: table written to {args.table}")
    if args.coverage:
        lines = ["window\tkind\tname\tleft_um\tbottom_um\tright_um\ttop_um\tchecked\tseeds\tchanged_checked"]
        lines += ["\t".join(map(str, row)) for row in results]
        Path(args.coverage).write_text("\n".join(lines) + "\n")

    print("ECO WINDOWS FAIL" if failed else "ECO WINDOWS PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="ECO windows of a layout and the DRC draws that reach them")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="list the ECO windows of two DEFs")
    listing.add_argument("--old", required=True, help="DEF before the ECO")
    listing.add_argument("--new", required=True, help="DEF after the ECO")
    listing.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    listing.add_argument("--out", required=True, help="windows file to write")

    cover = commands.add_parser("cover", help="hold the ECO windows to the draws")
    cover.add_argument("folder", help="folder of the draws, one LEVEL/seedN folder each")
    cover.add_argument("--windows", required=True, help="windows file of the list command")
    cover.add_argument("--level", required=True)
    cover.add_argument("--seeds", required=True)
    cover.add_argument("--whole", help="folder of the whole runs, one LEVEL folder each")
    cover.add_argument("--gds", help="layout that every counted draw must have read")
    cover.add_argument("--jobs", type=int, default=4)
    cover.add_argument("--table", help="reStructuredText table to write")
    cover.add_argument("--coverage", help="tab-separated coverage of each window to write")
    args = parser.parse_args()

    try:
        return list_windows(args) if args.command == "list" else cover_windows(args)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("ECO WINDOWS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

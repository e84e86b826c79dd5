#!/usr/bin/env python3
# DRC window coverage of several draws

import argparse
import array
import json
import math
import multiprocessing
import os
import re
import struct
import sys
from pathlib import Path

WINDOW_UM = 10.0
NEAR_UM = 1.0
XY, UNITS = 0x10, 0x03


class Unreadable(Exception):
    pass


# GDS real: sign, excess-64 hexadecimal exponent, 56-bit mantissa
def gds_real(data):
    value = int.from_bytes(data[1:8], "big") / (1 << 56) * 16.0 ** ((data[0] & 0x7F) - 64)
    return -value if data[0] & 0x80 else value


# Read the bounding box of every element of one window file
def read_window(path):
    data = Path(path).read_bytes()
    boxes = array.array("q")
    unit = None
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if record == XY:
            points = struct.unpack_from(f">{(length - 4) // 4}i", data, offset + 4)
            xs, ys = points[0::2], points[1::2]
            boxes.extend((min(xs), min(ys), max(xs), max(ys)))
        elif record == UNITS:
            unit = gds_real(data[offset + 4:offset + 12])
        offset += length
    return path, unit, boxes


# Find the grid square that every element touches, the nearest tap's few aside
# Each window file holds every shape within a small margin of its square, whole, so the square
# is the one that the fewest elements stay clear of.
def place_window(boxes, grid):
    left, bottom, width, height, columns, rows, near = grid
    touched = [[0] * (rows + 1) for _ in range(columns + 1)]
    for at in range(0, len(boxes), 4):
        x0, y0, x1, y1 = boxes[at:at + 4]
        i0 = max(0, math.floor((x0 - near - left) / width))
        i1 = min(columns - 1, math.floor((x1 + near - left) / width))
        j0 = max(0, math.floor((y0 - near - bottom) / height))
        j1 = min(rows - 1, math.floor((y1 + near - bottom) / height))
        if i0 > i1 or j0 > j1:
            continue
        touched[i0][j0] += 1
        touched[i1 + 1][j0] -= 1
        touched[i0][j1 + 1] -= 1
        touched[i1 + 1][j1 + 1] += 1
    for i in range(columns + 1):
        for j in range(1, rows + 1):
            touched[i][j] += touched[i][j - 1]
    for i in range(1, columns + 1):
        for j in range(rows + 1):
            touched[i][j] += touched[i - 1][j]
    elements = len(boxes) // 4
    clear = sorted((elements - touched[i][j], (i, j)) for i in range(columns) for j in range(rows))
    return clear[0][1], clear[0][0], clear[1][0] if len(clear) > 1 else elements


class Draw:
    def __init__(self, level, seed, folder, status_file):
        self.level, self.seed, self.folder, self.status_file = level, seed, Path(folder), status_file
        self.faults, self.notes = [], []
        self.squares, self.markers, self.stock, self.seconds = [], None, None, None
        self.total = self.checked = None
        self.outline = None
        self.layouts = {}
        self.beyond = []

    @property
    def name(self):
        return f"{self.level} seed {self.seed}" if self.seed else f"{self.level} whole run (seed 0)"

    # Read the exit status, the report and the marker list
    def read_report(self):
        if self.status_file is not None:
            try:
                status = Path(self.status_file).read_text().strip()
            except OSError:
                raise Unreadable(f"no exit status in {self.status_file}")
            if status != "0":
                self.faults.append(f"the run exited with {status} (log beside {self.folder})")
        path = self.folder / "report.json"
        try:
            report = json.loads(path.read_text())
            check = report["checks"]["drc"]
            figures = check["figures"]
            self.markers = figures["drc_violations"]["value"]
            self.stock = figures.get("drc_stock_markers", {}).get("value", 0)
            self.seconds = check.get("seconds")
            status = check["status"]
            notes = check.get("notes", [])
            items = check["items"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{path} can't be read ({type(error).__name__}: {error})")
        self.layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
        if status != "pass":
            self.faults.append(f"the drc check is {status}")
        if self.markers:
            self.faults.append(f"{self.markers} markers beyond the stock rules")
        for item in items:
            if item.get("status") != "pass":
                self.faults.append(f"{item.get('name')}: {item.get('text')}")
                if str(item.get("name", "")).startswith("rule/"):
                    self.beyond.append(item["name"][len("rule/"):])
        self.checked = self.total = None
        for note in notes:
            found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if found:
                self.checked, self.total = int(found.group(1)), int(found.group(2))

    # Identify each window file with its square of the die
    def read_windows(self, jobs):
        folder = self.folder / "drc"
        files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.name) or -1))
        if not files:
            raise Unreadable(f"no window files in {folder}")
        if [path.name for path in files] != [f"window{at}.gds" for at in range(len(files))]:
            raise Unreadable(f"the window files in {folder} are not numbered 0 to {len(files) - 1}")
        if self.checked is None:
            self.checked = self.total = len(files)
        if len(files) != self.checked:
            raise Unreadable(f"{len(files)} window files in {folder}, but the report says {self.checked}")
        with multiprocessing.Pool(jobs) as pool:
            windows = pool.map(read_window, [str(path) for path in files])
        units = {unit for _, unit, _ in windows}
        if len(units) != 1 or None in units:
            raise Unreadable(f"the window files in {folder} have no common database unit")
        unit = units.pop()
        left = min(min(boxes[0::4]) for _, _, boxes in windows if boxes)
        bottom = min(min(boxes[1::4]) for _, _, boxes in windows if boxes)
        right = max(max(boxes[2::4]) for _, _, boxes in windows if boxes)
        top = max(max(boxes[3::4]) for _, _, boxes in windows if boxes)
        self.outline = tuple(round(value * unit, 4) for value in (left, bottom, right, top))
        columns = math.ceil(round((right - left) * unit / WINDOW_UM, 6))
        rows = math.ceil(round((top - bottom) * unit / WINDOW_UM, 6))
        if columns * rows != self.total:
            raise Unreadable(f"a die of {self.outline} um holds {columns} x {rows} windows, but the report says {self.total}")
        self.columns, self.rows = columns, rows
        grid = (left, bottom, (right - left) / columns, (top - bottom) / rows, columns, rows, NEAR_UM / unit)
        for path, _, boxes in windows:
            square, clear, next_clear = place_window(boxes, grid)
            if clear * 2 >= next_clear:
                raise Unreadable(f"{path} lies in no single window ({clear} elements clear of the best, {next_clear} of the next)")
            self.squares.append(square)
        if len(set(self.squares)) != len(self.squares):
            raise Unreadable(f"two window files in {folder} lie in the same window")

    def box(self, square):
        left, bottom, right, top = self.outline
        width, height = (right - left) / self.columns, (top - bottom) / self.rows
        i, j = square
        return left + i * width, bottom + j * height, left + (i + 1) * width, bottom + (j + 1) * height

    # Hold every marker to the windows found, and list those beyond the stock rules
    def read_markers(self):
        path = self.folder / "drc" / "violations.txt"
        try:
            lines = path.read_text().splitlines()
        except OSError:
            raise Unreadable(f"{path} can't be read")
        boxes = [self.box(square) for square in self.squares]
        self.places = []
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                rule, (x0, y0, x1, y1) = words[0], map(float, words[1:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            inside = [at for at, (left, bottom, right, top) in enumerate(boxes)
                      if x1 >= left - 1e-6 and x0 <= right + 1e-6 and y1 >= bottom - 1e-6 and y0 <= top + 1e-6]
            if not inside:
                raise Unreadable(f"{path}:{number}: marker {rule} at ({x0}, {y0}) lies in no window found")
            if rule in self.beyond:
                self.places.append((rule, x0, y0, x1, y1, inside[0]))


def read_draw(draw, jobs):
    try:
        draw.read_report()
        draw.read_windows(jobs)
        draw.read_markers()
    except Unreadable as error:
        draw.faults.append(str(error))
        draw.squares = []


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%"


# Coverage map, one character a window: the number of draws that checked it
def coverage_map(counts, columns, rows):
    return ["".join(str(min(9, counts.get((i, j), 0))) if counts.get((i, j)) else "." for i in range(columns))
            for j in reversed(range(rows))]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description="Windows, markers and coverage of DRC draws")
    parser.add_argument("folder", help="folder of the draws, one LEVEL/seedN folder each")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--whole", help="folder of the whole runs, one LEVEL folder each")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()

    folder = Path(args.folder)
    failed = False
    header = ["Level", "Draw", "Windows", "New", "Markers", "Stock markers", "DRC time (s)"]
    rows, summaries = [], []
    for level in args.levels.split():
        draws = []
        whole = Path(args.whole) / level if args.whole else None
        if whole and (whole / "report.json").is_file() and (whole / "drc").is_dir():
            draws.append(Draw(level, 0, whole, None))
        elif whole:
            print(f"drc: {level} has no whole run in {whole}, so its own draw is not counted")
        draws += [Draw(level, seed, folder / level / f"seed{seed}", folder / level / f"seed{seed}.status")
                  for seed in args.seeds.split()]

        for draw in draws:
            print(f"drc: reading {draw.name} in {draw.folder}")
            read_draw(draw, args.jobs)

        # Count only draws made on the same layout as the seeds' first
        layout = next((draw.layouts for draw in draws if draw.seed and draw.layouts), {})
        for draw in draws:
            stale = [name for name in set(draw.layouts) & set(layout) if draw.layouts[name] != layout[name]]
            if stale and draw.seed:
                draw.faults.append(f"{', '.join(sorted(stale))} differs from that of the other draws")
            elif stale:
                print(f"drc: {draw.name} ran on another {', '.join(sorted(stale))}, so its draw is neither counted nor judged")
                for fault in draw.faults:
                    print(f"drc: {draw.name}, not judged: {fault}")
                draw.squares, draw.faults, draw.places = [], [], []
                draw.notes.append("other layout, not counted")

        shapes = {(draw.columns, draw.rows, draw.outline) for draw in draws if draw.squares}
        if len(shapes) > 1:
            print(f"FAIL {level}: the draws disagree on the die's windows: {sorted(shapes)}")
            failed = True

        counts, union = {}, set()
        for draw in draws:
            new = [square for square in draw.squares if square not in union]
            union.update(draw.squares)
            for square in draw.squares:
                counts[square] = counts.get(square, 0) + 1
            label = f"seed {draw.seed}" if draw.seed else "seed 0 (whole run)"
            markers = "-" if draw.markers is None else draw.markers
            stock = "-" if draw.stock is None else draw.stock
            seconds = "-" if draw.seconds is None else f"{draw.seconds:.0f}"
            windows = f"{len(draw.squares)} of {draw.total}" if draw.squares else "-"
            rows.append([level, label + "".join(f", {note}" for note in draw.notes), windows,
                         len(new) if draw.squares else "-", markers, stock, seconds])
            for fault in draw.faults:
                print(f"FAIL {draw.name}: {fault}")
                failed = True
            for rule, x0, y0, x1, y1, at in getattr(draw, "places", [])[:20]:
                i, j = draw.squares[at]
                print(f"FAIL {draw.name}: {rule} at ({x0}, {y0}) to ({x1}, {y1}), window{at}.gds, column {i}, row {j}")

        placed = [draw for draw in draws if draw.squares]
        if not placed:
            print(f"FAIL {level}: no draw could be read")
            failed = True
            continue
        draw = placed[0]
        left, bottom, right, top = draw.outline
        die = (right - left) * (top - bottom)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in map(draw.box, union))
        summaries.append([level, f"{draw.columns} x {draw.rows}", f"{len(union)} of {draw.total}",
                          percent(len(union), draw.total), f"{area:.0f} of {die:.0f}", percent(area, die)])
        print(f"drc: {level} union of {len(placed)} draws: {len(union)} of {draw.total} windows "
              f"({percent(len(union), draw.total)}), {area:.0f} of {die:.0f} um2 ({percent(area, die)})")
        for line in coverage_map(counts, draw.columns, draw.rows):
            print(f"  {line}")

        # Write where each draw's windows lie
        windows = folder / level / "windows.tsv"
        windows.parent.mkdir(parents=True, exist_ok=True)
        with open(windows, "w") as handle:
            handle.write("draw\tfile\tcolumn\trow\tleft_um\tbottom_um\tright_um\ttop_um\n")
            for each in placed:
                for at, square in enumerate(each.squares):
                    box = "\t".join(f"{value:.3f}" for value in each.box(square))
                    handle.write(f"{each.seed}\twindow{at}.gds\t{square[0]}\t{square[1]}\t{box}\n")

    table = rst_table(header, rows)
    union_table = rst_table(["Level", "Grid", "Windows checked", "Share", "Area checked (um2)", "Share of die"], summaries)
    print("\n".join(table + [""] + union_table))
    if args.table:
        text = [".. Generated by scripts/drc_coverage.py", ""] + table + [""] + union_table
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(text) + "\n")

    print("DRC COVERAGE FAIL" if failed else "DRC COVERAGE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Detailed-route markers by layer and kind, drawn over the floorplan, with a text summary."""
import argparse
import collections
import os
import re

import route_drawing

# One marker is three lines: its type, its sources and its box
TYPE_LINE = re.compile(r"\s*violation type: (.+?)\s*$")
SOURCE_LINE = re.compile(r"\s+srcs:")
COMMENT_LINE = re.compile(r"\s+comment:")
BOX_LINE = re.compile(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")

# The router's own table of the last iteration, in its log
TABLE_HEAD = re.compile(r"Viol/Layer((?:\s+\S+)+)\s*$")
TABLE_ROW = re.compile(r"(\S.*?)((?:\s+\d+)+)\s*$")

METALS = ["met1", "met2", "met3", "met4"]
# Kinds in painting order: shorts over spacing markers, the rare kinds over both
KINDS = [("spacing", 0x1f4fd0), ("short", 0xd62728), ("other", 0xff9900)]
WINDOW = 100.0
MARKER_SIZE = 12.0

# The router writes its report through OpenDB marker categories, which keep at most 10000 markers
# each, so a type at exactly that count has been cut short.
REPORT_CAP = 10000


def kind_of(marker_type):
    if "Short" in marker_type:
        return "short"
    if "Spacing" in marker_type:
        return "spacing"
    return "other"


def read_report(path):
    markers = []
    marker_type = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            where = f"{path}:{number}"
            match = TYPE_LINE.match(line)
            if match:
                if marker_type is not None:
                    raise SystemExit(f"{where}: marker without a box")
                marker_type = match.group(1)
                continue
            if SOURCE_LINE.match(line) or COMMENT_LINE.match(line):
                if marker_type is None:
                    raise SystemExit(f"{where}: line outside a marker: {line.rstrip()}")
                continue
            match = BOX_LINE.match(line)
            if match and marker_type is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((marker_type, match.group(5), x1, y1, x2, y2))
                marker_type = None
                continue
            raise SystemExit(f"{where}: can't read: {line.rstrip()}")
    if marker_type is not None:
        raise SystemExit(f"{path}: last marker has no box")
    return markers


def read_log_table(path):
    """Counts by type and layer from the last table of violations in a detailed-route log."""
    table = None
    layers = None
    with open(path) as log:
        for line in log:
            match = TABLE_HEAD.match(line)
            if match:
                layers = match.group(1).split()
                table = {}
                continue
            if layers is None:
                continue
            match = TABLE_ROW.match(line)
            counts = match.group(2).split() if match else []
            if len(counts) == len(layers):
                table[match.group(1).strip()] = dict(zip(layers, map(int, counts)))
            else:
                layers = None
    if not table:
        raise SystemExit(f"{path}: no table of violations")
    return table


def summary(markers, report_path, log_table):
    by_type = collections.Counter(marker[0] for marker in markers)
    by_layer = collections.Counter(marker[1] for marker in markers)
    lines = [f"{report_path}: {len(markers)} markers"]
    for layer, count in sorted(by_layer.items(), key=lambda item: -item[1]):
        types = collections.Counter(marker[0] for marker in markers if marker[1] == layer)
        detail = ", ".join(f"{name} {value}" for name, value in types.most_common())
        lines.append(f"  {layer:6} {count:6}  ({detail})")
    lines.append("  by type: " + (", ".join(f"{name} {value}" for name, value in by_type.most_common()) or "none"))
    capped = [name for name, value in by_type.items() if value == REPORT_CAP]
    if capped:
        lines.append(f"  note: {', '.join(capped)} stops at {REPORT_CAP}, the most the report holds "
                     "of one type, so more markers of that type may exist")
    if log_table is not None:
        total = sum(sum(row.values()) for row in log_table.values())
        rows = ", ".join(f"{name} {sum(row.values())}" for name, row in log_table.items())
        lines.append(f"  router log, last iteration: {total} violations ({rows})")
    return lines


def hot_windows(markers, count):
    windows = collections.defaultdict(list)
    for marker in markers:
        x = (marker[2] + marker[4]) / 2
        y = (marker[3] + marker[5]) / 2
        windows[(int(x // WINDOW), int(y // WINDOW))].append(marker)
    lines = [f"  top {count} windows of {WINDOW:.0f} x {WINDOW:.0f} um by marker count:"]
    ranked = sorted(windows.items(), key=lambda item: (-len(item[1]), item[0]))
    for (column, row), inside in ranked[:count]:
        layers = collections.Counter(marker[1] for marker in inside)
        types = collections.Counter(marker[0] for marker in inside)
        lines.append(f"    {route_drawing.window_name(column, row, WINDOW)}  {len(inside):4} markers  ("
                     + ", ".join(f"{name} {value}" for name, value in layers.most_common()) + "; "
                     + ", ".join(f"{name} {value}" for name, value in types.most_common()) + ")")
    return lines


def draw(markers, grid, picture_path, width, label, notes):
    sheet = route_drawing.Sheet(grid.dbu)
    for name, colour, stipple in [("text", 0x000000, 0), ("die", 0x000000, 1), ("core", 0x909090, 1),
                                  ("macro", 0x505050, 1)]:
        sheet.style(name, colour, stipple)
    for kind, colour in KINDS:
        sheet.style(kind, colour)

    # Panels: met1 to met4, then every other layer together, then the notes
    others = sorted({marker[1] for marker in markers} - set(METALS))
    panels = [(layer, [layer]) for layer in METALS] + [("other layers", others)]
    size = grid.dbu * 90
    title = 3 * size
    origins = route_drawing.panel_origins(grid, len(panels) + 1, 2, title)
    half = grid.dbu * MARKER_SIZE / 2
    for (name, layers), (x, y) in zip(panels, origins):
        sheet.outline(grid, x, y)
        inside = [marker for marker in markers if marker[1] in layers]
        kinds = collections.Counter(kind_of(marker[0]) for marker in inside)
        heading = f"{name}: {len(inside)} markers"
        if name == "other layers" and layers:
            per_layer = collections.Counter(marker[1] for marker in inside)
            heading += " (" + ", ".join(f"{layer} {per_layer[layer]}" for layer in layers) + ")"
        top = grid.die[3] + y
        sheet.text("text", heading, grid.die[0] + x, top + 1.6 * size, size)
        left = grid.die[0] + x
        for kind, _ in KINDS:
            left += sheet.text(kind, f"{kind} {kinds[kind]}", left, top + 0.35 * size, size) + size

        for marker_type, _, x1, y1, x2, y2 in inside:
            cx = round((x1 + x2) / 2 * grid.dbu) + x
            cy = round((y1 + y2) / 2 * grid.dbu) + y
            hx = max(half, round((x2 - x1) / 2 * grid.dbu))
            hy = max(half, round((y2 - y1) / 2 * grid.dbu))
            sheet.box(kind_of(marker_type), cx - hx, cy - hy, cx + hx, cy + hy)

    # Notes in the last slot
    x, y = origins[len(panels)]
    line_y = grid.die[3] + y
    for line in [label] + notes:
        sheet.text("text", line, grid.die[0] + x, line_y, 0.8 * size)
        line_y -= 1.3 * size
    sheet.save(picture_path, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="marker report of detailed_route -output_drc")
    parser.add_argument("grid", help="file written by route_grid.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--label", default="", help="run name for the picture")
    parser.add_argument("--log", help="detailed-route log, for the router's own counts")
    arguments = parser.parse_args()

    markers = read_report(arguments.report)
    grid = route_drawing.Grid(arguments.grid)
    log_table = read_log_table(arguments.log) if arguments.log else None

    lines = summary(markers, arguments.report, log_table)
    lines += hot_windows(markers, 5)
    print("\n".join(lines))

    label = f"{arguments.label} {os.path.basename(arguments.report)}".strip()
    by_type = collections.Counter(marker[0] for marker in markers)
    notes = [f"{len(markers)} markers in the report"]
    notes += [f"{name}: {value}" for name, value in by_type.most_common()]
    if any(value == REPORT_CAP for value in by_type.values()):
        notes.append(f"(the report stops at {REPORT_CAP} of one type)")
    if log_table is not None:
        notes.append(f"router log: {sum(sum(row.values()) for row in log_table.values())} violations")
    draw(markers, grid, arguments.picture, arguments.width, label, notes)


if __name__ == "__main__":
    main()

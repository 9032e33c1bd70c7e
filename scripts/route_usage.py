"""Global-route usage per layer as a heat map over the floorplan, with a text summary."""
import argparse
import collections

import klayout.db as db

import route_drawing

# Usage over capacity: upper bound of each band, label, colour. The last two hold full and overflowing gcells.
BANDS = [
    (0.5, "under 50%", 0xffffcc),
    (0.7, "50-70%", 0xfed976),
    (0.8, "70-80%", 0xfeb24c),
    (0.9, "80-90%", 0xfd8d3c),
    (1.0, "90-99%", 0xf03b20),
    (None, "full", 0xb10026),
    (None, "over", 0x6a00a8),
]
BLOCKED = ("macro, full", 0xc8c8c8)
WINDOW = 100.0


def band_of(capacity, usage):
    if usage > capacity:
        return len(BANDS) - 1
    if usage == capacity:
        return len(BANDS) - 2 if capacity else None
    for number, (limit, _, _) in enumerate(BANDS[:-2]):
        if usage < limit * capacity:
            return number


def cells(grid, layer):
    """Each gcell of a layer: its box, capacity, usage and whether its centre is in a macro."""
    for row in range(len(grid.rows)):
        capacities = grid.capacity[layer][row]
        usages = grid.usage[layer][row]
        for column in range(len(grid.columns)):
            yield grid.cell_box(column, row), capacities[column], usages[column], grid.cell_in_macro(column, row)


def layer_summary(grid, layer):
    """Totals over the gcells outside the macros."""
    total = collections.Counter()
    for _, capacity, usage, in_macro in cells(grid, layer):
        if in_macro:
            continue
        total["capacity"] += capacity
        total["usage"] += usage
        total["gcells"] += 1
        total["high"] += usage > 0 and usage >= 0.9 * capacity
        total["full"] += usage > 0 and usage == capacity
        total["over"] += usage > capacity
        total["overflow"] += max(0, usage - capacity)
    return total


def hot_windows(grid, layers, count):
    windows = collections.defaultdict(collections.Counter)
    for layer in layers:
        for (x1, y1, x2, y2), capacity, usage, in_macro in cells(grid, layer):
            if in_macro:
                continue
            key = (int(grid.microns((x1 + x2) / 2) // WINDOW), int(grid.microns((y1 + y2) / 2) // WINDOW))
            window = windows[key]
            window["overflow"] += max(0, usage - capacity)
            window["full"] += usage > 0 and usage >= capacity
            window[layer + " capacity"] += capacity
            window[layer + " usage"] += usage

    def mean(window):
        capacity = sum(window[layer + " capacity"] for layer in layers)
        return sum(window[layer + " usage"] for layer in layers) / capacity if capacity else 0.0

    ranked = sorted(windows.items(), key=lambda item: (-item[1]["overflow"], -item[1]["full"], -mean(item[1]), item[0]))
    lines = [f"  top {count} windows of {WINDOW:.0f} x {WINDOW:.0f} um outside the macros"
             " (overflow tracks, then full gcells over all layers):"]
    for (column, row), window in ranked[:count]:
        usage = ", ".join(
            f"{layer} {100 * window[layer + ' usage'] / window[layer + ' capacity']:.0f}%"
            for layer in layers if window[layer + " capacity"])
        lines.append(f"    {route_drawing.window_name(column, row, WINDOW)}  overflow {window['overflow']},"
                     f" full {window['full']}  ({usage})")
    return lines


def draw(grid, totals, picture_path, width, label, notes):
    sheet = route_drawing.Sheet(grid.dbu)
    for number, (_, _, colour) in enumerate(BANDS):
        sheet.style(f"band {number}", colour)
    sheet.style("blocked", BLOCKED[1])
    for name, colour, stipple in [("die", 0x000000, 1), ("core", 0x909090, 1), ("macro", 0x000000, 1),
                                  ("text", 0x000000, 0)]:
        sheet.style(name, colour, stipple)

    size = grid.dbu * 90
    origins = route_drawing.panel_origins(grid, len(totals), 2, 2 * size)
    for (layer, total), (x, y) in zip(totals.items(), origins):
        regions = collections.defaultdict(db.Region)
        for (x1, y1, x2, y2), capacity, usage, in_macro in cells(grid, layer):
            band = band_of(capacity, usage)
            if band is None:
                continue
            name = "blocked" if in_macro and usage == capacity else f"band {band}"
            regions[name].insert(db.Box(x1 + x, y1 + y, x2 + x, y2 + y))
        for name, region in regions.items():
            sheet.region(name, region.merged())
        sheet.outline(grid, x, y)
        heading = (f"{layer} ({grid.directions[layer].lower()}): {100 * total['usage'] / total['capacity']:.0f}% used,"
                   f" {total['full']} full, {total['over']} over")
        sheet.text("text", heading, grid.die[0] + x, grid.die[3] + y + 0.5 * size, size)

    # Legend and notes under the panels
    left = grid.die[0] + origins[0][0]
    line_y = min(y for _, y in origins) + grid.die[1] - 2 * size
    swatch = size
    legend = [(f"band {number}", text) for number, (_, text, _) in enumerate(BANDS)] + [("blocked", BLOCKED[0])]
    for name, text in legend:
        sheet.box(name, left, line_y, left + swatch, line_y + swatch)
        left += swatch + 0.4 * size
        left += sheet.text("text", text, left, line_y, 0.8 * size) + size
    for line in [label] + notes:
        line_y -= 1.4 * size
        sheet.text("text", line, grid.die[0] + origins[0][0], line_y, 0.8 * size)
    sheet.save(picture_path, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", help="file written by route_grid.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--label", default="", help="run name for the picture")
    arguments = parser.parse_args()

    grid = route_drawing.Grid(arguments.grid)
    layers = [layer for layer in grid.directions
              if any(any(row) for row in grid.capacity[layer].values())]
    unused = [layer for layer in grid.directions if layer not in layers]
    if not layers:
        raise SystemExit(f"{arguments.grid}: no layer has routing capacity")

    totals = {layer: layer_summary(grid, layer) for layer in layers}
    lines = [f"{arguments.grid}: gcell usage over capacity, outside the macros"]
    for layer, total in totals.items():
        lines.append(
            f"  {layer:5} {grid.directions[layer].lower():10} used {100 * total['usage'] / total['capacity']:5.1f}%"
            f"  gcells {total['gcells']}, at 90% or more {total['high']}, full {total['full']},"
            f" over {total['over']}, overflow tracks {total['overflow']}")
    if unused:
        lines.append(f"  no capacity on {', '.join(unused)}")
    lines += hot_windows(grid, layers, 5)
    print("\n".join(lines))

    notes = ["usage counts tracks taken by blockages and pins, as the global router stores it",
             f"gcell {grid.microns(grid.columns[1] - grid.columns[0]):.1f} um; no capacity on {', '.join(unused) or 'none'}"]
    draw(grid, totals, arguments.picture, arguments.width, f"{arguments.label} global route usage".strip(), notes)


if __name__ == "__main__":
    main()

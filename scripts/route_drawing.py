"""Grid file reader and panel drawing shared by route_markers.py and route_usage.py."""
import klayout.db as db
import klayout.lay as lay


class Grid:
    """What route_grid.tcl wrote: outline, macros and the gcell capacity and usage per layer."""

    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.core = None
        self.macros = []
        self.columns = None
        self.rows = None
        self.directions = {}
        self.capacity = {}
        self.usage = {}
        self.macro_cells = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                self._read(line.split(), f"{path}:{number}")
        for item, value in (("dbu", self.dbu), ("die", self.die), ("core", self.core),
                            ("columns", self.columns), ("rows", self.rows)):
            if value is None:
                raise SystemExit(f"{path}: no {item} line")
        for layer in self.directions:
            for table in (self.capacity, self.usage):
                if len(table.get(layer, {})) != len(self.rows):
                    raise SystemExit(f"{path}: layer {layer} lacks gcell rows")

    def _read(self, words, where):
        if not words:
            raise SystemExit(f"{where}: empty line")
        keyword, values = words[0], words[1:]
        try:
            if keyword == "dbu" and len(values) == 1:
                self.dbu = int(values[0])
            elif keyword in ("die", "core", "macro") and len(values) == 4:
                box = tuple(int(value) for value in values)
                if keyword == "macro":
                    self.macros.append(box)
                else:
                    setattr(self, keyword, box)
            elif keyword == "columns" and values:
                self.columns = [int(value) for value in values]
            elif keyword == "rows" and values:
                self.rows = [int(value) for value in values]
            elif keyword == "layer" and len(values) == 2:
                self.directions[values[0]] = values[1]
            elif keyword in ("capacity", "usage") and len(values) >= 2:
                layer, row = values[0], int(values[1])
                if layer not in self.directions or self.columns is None or self.rows is None:
                    raise SystemExit(f"{where}: {keyword} of {layer} before its layer and grid lines")
                if not 0 <= row < len(self.rows):
                    raise SystemExit(f"{where}: no gcell row {row}")
                cells = [int(value) for value in values[2:]]
                if len(cells) != len(self.columns):
                    raise SystemExit(f"{where}: {len(cells)} gcells, expected {len(self.columns)}")
                table = self.capacity if keyword == "capacity" else self.usage
                table.setdefault(layer, {})[row] = cells
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f"{where}: can't read '{' '.join(words)[:80]}'")

    def microns(self, value):
        return value / self.dbu

    def cell_box(self, column, row):
        x1, y1 = self.columns[column], self.rows[row]
        x2 = self.columns[column + 1] if column + 1 < len(self.columns) else self.die[2]
        y2 = self.rows[row + 1] if row + 1 < len(self.rows) else self.die[3]
        return x1, y1, x2, y2

    def cell_in_macro(self, column, row):
        """Whether the centre of a gcell lies in a macro."""
        if self.macro_cells is None:
            self.macro_cells = set()
            for y in range(len(self.rows)):
                for x in range(len(self.columns)):
                    x1, y1, x2, y2 = self.cell_box(x, y)
                    centre_x, centre_y = (x1 + x2) // 2, (y1 + y2) // 2
                    if any(left <= centre_x < right and bottom <= centre_y < top
                           for left, bottom, right, top in self.macros):
                        self.macro_cells.add((x, y))
        return (column, row) in self.macro_cells


class Sheet:
    """A layout of styled boxes and text, rendered to PNG by KLayout."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("sheet")
        self.styles = []
        self.layers = {}
        self.font = db.TextGenerator.default_generator()

    def style(self, name, colour, stipple=0):
        """Declare a style. Styles declared later are drawn on top."""
        number = len(self.styles) + 1
        self.layers[name] = self.layout.layer(number, 0)
        self.styles.append((number, colour, stipple))

    def box(self, name, x1, y1, x2, y2):
        self.top.shapes(self.layers[name]).insert(db.Box(x1, y1, x2, y2))

    def region(self, name, region):
        self.top.shapes(self.layers[name]).insert(region)

    def text(self, name, string, x, y, size):
        """Text of the given size in database units, its lower left corner at (x, y)."""
        glyphs = self.font.text(string, self.layout.dbu, size / self.dbu)
        self.top.shapes(self.layers[name]).insert(glyphs.moved(x, y))
        return glyphs.bbox().width()

    def outline(self, grid, x, y):
        """Die, core and macros of a grid, moved by (x, y)."""
        for name, boxes in (("die", [grid.die]), ("core", [grid.core]), ("macro", grid.macros)):
            for x1, y1, x2, y2 in boxes:
                self.box(name, x1 + x, y1 + y, x2 + x, y2 + y)

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("sheet").cell_index(), index)

        for number, colour, stipple in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = stipple
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        frame = self.top.dbbox().enlarged(0.01 * self.top.dbbox().width())
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)


def panel_origins(grid, count, columns, title_height):
    """Lower left corners of a grid of die-sized panels, each with a title band above it."""
    width = grid.die[2] - grid.die[0]
    height = grid.die[3] - grid.die[1]
    gap = width // 25
    origins = []
    for number in range(count):
        row, column = divmod(number, columns)
        x = column * (width + gap) - grid.die[0]
        y = -row * (height + title_height + gap) - grid.die[1]
        origins.append((x, y))
    return origins


def window_name(column, row, size):
    """A window of the square tiling of the die, in microns."""
    return f"x {column * size:4.0f}-{(column + 1) * size:<4.0f} y {row * size:4.0f}-{(row + 1) * size:<4.0f} um"

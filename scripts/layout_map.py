# ============================================================================
# layout_map.py: PNG of a routed level by cell class
# ============================================================================
# Run as: klayout -zz -rd def=FILE -rd lefs="FILE FILE ..." -rd png=FILE
#         [-rd width=N] -r scripts/layout_map.py

import os
import re

import pya

# ----------------------------------------------------------------------------
# Classes and colours
# ----------------------------------------------------------------------------
# name          layer  fill       frame      pattern  line width
STYLES = {
    "die":        (1, "#000000", "#b0b0b0", 1, 3),
    "core":       (2, "#000000", "#606060", 1, 2),
    "logic":      (3, "#707070", "#707070", 0, 0),
    "flop":       (4, "#2f6fe0", "#2f6fe0", 0, 0),
    "clock_cell": (5, "#ff2020", "#ff2020", 0, 3),
    "sram":       (6, "#202838", "#e0e0e0", 0, 3),
    "block":      (7, "#000000", "#40d0d0", 1, 3),
    "clock_wire": (8, "#ffb000", "#ffb000", 0, 1),
}

# Later entries are drawn on top
DRAW_ORDER = ["sram", "logic", "flop", "clock_cell", "block", "core", "die", "clock_wire"]

SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
CLOCK_INSTANCES = ("clkbuf", "delaybuf", "clock_split")
CLOCK_MASTERS   = ("ICG",)
FLOP_MASTERS    = ("SDF", "DFF", "DLL")
SRAM_MASTERS    = ("fakeram",)
CLOCK_NETS      = ("clknet", "clk", "clock_split")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def_path  = globals().get("def", "")
lef_paths = globals().get("lefs", "").split()
png_path  = globals().get("png", "")
width     = int(globals().get("width", "2400"))

if not png_path:
    raise RuntimeError("no output given (-rd png=FILE)")
if not lef_paths:
    raise RuntimeError("no LEF files given (-rd lefs=\"FILE ...\")")
for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        raise RuntimeError(f"missing input file: '{path}'")

# ----------------------------------------------------------------------------
# LEF macro and site sizes
# ----------------------------------------------------------------------------
macros = {}
sites = {}
for path in lef_paths:
    kind = name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"size": None, "class": None}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif words[0] == "SIZE" and kind == "SITE":
                sites[name] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and kind == "MACRO":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and kind == "MACRO" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]

# ----------------------------------------------------------------------------
# DEF header, rows and components
# ----------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

units = None
die = None
core = pya.Box()
cells = []
unsized = set()


def section_statements(lines, end_word):
    statement = []
    for line in lines:
        if line.startswith(end_word):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


with open(def_path) as deffile:
    for line in deffile:
        words = line.split()
        if not words:
            continue

        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])

        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in POINT.findall(line)]
            if len(points) == 2:
                die = pya.Box(points[0][0], points[0][1], points[1][0], points[1][1])
            else:
                die = pya.Polygon([pya.Point(x, y) for x, y in points]).bbox()

        elif words[0] == "ROW":
            site = sites.get(words[2])
            if site is None:
                raise RuntimeError(f"row {words[1]} uses site {words[2]}, which no LEF defines")
            x, y = int(words[3]), int(words[4])
            across, down = int(words[7]), int(words[9])
            step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
            site_w, site_h = round(site[0] * units), round(site[1] * units)
            if words[5] in ("E", "W", "FE", "FW"):
                site_w, site_h = site_h, site_w
            core += pya.Box(x, y, x + (across - 1) * step_x + site_w, y + (down - 1) * step_y + site_h)

        elif words[0] == "COMPONENTS":
            for statement in section_statements(deffile, "END COMPONENTS"):
                text = " ".join(statement)
                match = COMPONENT.match(text)
                if not match:
                    continue
                instance, master, x, y, orient = match.groups()
                macro = macros.get(master)
                if macro is None or macro["size"] is None:
                    unsized.add(master)
                    continue
                cells.append((instance, master, int(x), int(y), orient))

        elif words[0] == "NETS":
            break

    if units is None or die is None:
        raise RuntimeError(f"{def_path}: no UNITS or DIEAREA in the DEF header")
    if unsized:
        raise RuntimeError(f"masters without a LEF size: {' '.join(sorted(unsized))}")
    if not cells:
        raise RuntimeError(f"{def_path}: no placed components")

    # ------------------------------------------------------------------------
    # Clock net wiring
    # ------------------------------------------------------------------------
    wires = []
    clock_nets = 0
    for statement in section_statements(deffile, "END NETS"):
        name = statement[0].split()[1]
        if not name.startswith(CLOCK_NETS) and not any("USE CLOCK" in line for line in statement):
            continue
        clock_nets += 1
        words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        layer = None
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if len(points) > 1:
                    wires.append(points)
                layer = words[index + 1]
                points = []
                index += 2
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) >= 2 and words[index - 1] != "RECT":
                    last = points[-1] if points else (0, 0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
                continue
            if word in ("+", ";"):
                if len(points) > 1:
                    wires.append(points)
                layer = None
                points = []
            index += 1

if not wires:
    raise RuntimeError(f"{def_path}: no routed clock wiring found in {clock_nets} clock nets")

# ----------------------------------------------------------------------------
# Map layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("MAP")
layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

top.shapes(layers["die"]).insert(die)
if not core.empty():
    top.shapes(layers["core"]).insert(core)

counts = dict.fromkeys(STYLES, 0)
for instance, master, x, y, orient in cells:
    if master.startswith(SKIPPED_MASTERS):
        continue
    size_x, size_y = macros[master]["size"]
    cell_w, cell_h = round(size_x * units), round(size_y * units)
    if orient in ("E", "W", "FE", "FW"):
        cell_w, cell_h = cell_h, cell_w
    if master.startswith(SRAM_MASTERS):
        kind = "sram"
    elif macros[master]["class"] == "BLOCK":
        kind = "block"
    elif instance.startswith(CLOCK_INSTANCES) or master.startswith(CLOCK_MASTERS):
        kind = "clock_cell"
    elif master.startswith(FLOP_MASTERS):
        kind = "flop"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + cell_w, y + cell_h))
    counts[kind] += 1

# Clock wires go in as zero-width paths, so they are drawn as thin lines at
# any scale rather than to their few tens of nanometres.
clock_shapes = top.shapes(layers["clock_wire"])
for points in wires:
    clock_shapes.insert(pya.Path([pya.Point(x, y) for x, y in points], 0))
counts["clock_wire"] = len(wires)

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.select_cell(view.cellview(view_index).layout().top_cell().cell_index(), view_index)
view.clear_layers()

for name in DRAW_ORDER:
    number, fill, frame, pattern, line_width = STYLES[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{view_index + 1}"
    node.name = name
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = die.to_dtype(layout.dbu)
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.005, box.width() * 0.005))

# Render at twice the size with line widths in the finer pixels, then scale
# down. The clock lines then blend with the cells under them, which they
# would otherwise hide on the top.
view.save_image_with_options(png_path, width, height, 0, 2, 1.0, pya.DBox(), False)

summary = ", ".join(f"{name} {counts[name]}" for name in DRAW_ORDER if counts[name])
print(f"{clock_nets} clock nets, {summary}")
print(f"wrote {png_path} ({width} x {height})")

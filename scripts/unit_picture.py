# ============================================================================
# unit_picture.py
# Layout picture with cells coloured by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1100
HEIGHT = 560
DBU = 0.001

# Unit colours, in legend order
UNITS = [
    ("input_fifo", "Input FIFO",            0xe69f00),
    ("sequencer",  "Decoder and sequencer", 0x56b4e9),
    ("ingest",     "Ingest",                0x009e73),
    ("row_dft",    "Row DFT",               0xf0e442),
    ("transpose",  "Transposer",            0x8c564b),
    ("col_dft",    "Column DFT",            0x0072b2),
    ("wiener",     "Wiener lane",           0xd55e00),
    ("sum_store",  "Sum store",             0xcc79a7),
    ("drain",      "Drain",                 0x2828a0),
    ("other",      "Clock tree, buffers",   0x9a9a9a),
]
MACRO_COLOUR = 0x303030
STRAP_COLOURS = {"M6": 0xc8dcf0, "M7": 0xd8ecd0}

if len(sys.argv) != 3:
    sys.exit("usage: unit_picture.py TSV PNG")

layout = db.Layout()
layout.dbu = DBU
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

die = None
macros = []
with open(sys.argv[1]) as handle:
    for line in handle:
        kind, name, *values = line.split("\t")
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "die":
            die = (x0, y0, x1, y1)
            top.shapes(layer("die")).insert(box(x0, y0, x1, y1))
        elif kind == "strap":
            top.shapes(layer("strap_" + name)).insert(box(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(layer("macro")).insert(box(x0, y0, x1, y1))
            macros.append((name, x0, y0, x1, y1))
        else:
            top.shapes(layer("unit_" + name)).insert(box(x0, y0, x1, y1))

if die is None:
    sys.exit("no die box in " + sys.argv[1])

# Legend to the east of the die
legend_x = die[2] + 8.0
step = (die[3] - die[1]) / (len(UNITS) + 3)
entries = [(f"unit_{key}", label) for key, label, _ in UNITS] + [("macro", "SRAM macro"), ("strap_M7", "M6 and M7 straps")]
for index, (name, label) in enumerate(entries):
    y = die[3] - (index + 1) * step
    top.shapes(layer(name)).insert(box(legend_x, y, legend_x + 8.0, y + 0.6 * step))
    top.shapes(layer("text")).insert(db.DText(label, db.DTrans(legend_x + 11.0, y + 0.15 * step)))

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.45 * step))
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.clear_layers()


def show(name, colour, hollow=False, frame=None):
    if name not in layers:
        return
    props = lay.LayerProperties()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = 1 if hollow else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)


# The straps are drawn first and the macros last, so the grid shows only
# between cells and never covers a macro.
show("strap_M6", STRAP_COLOURS["M6"])
show("strap_M7", STRAP_COLOURS["M7"])
for key, _, colour in UNITS:
    show("unit_" + key, colour)
show("macro", MACRO_COLOUR, frame=0xffffff)
show("die", 0x000000, hollow=True)
show("text", 0x000000)

view.zoom_box(db.DBox(die[0] - 2.0, die[1] - 2.0, legend_x + 75.0, die[3] + 2.0))
view.save_image(sys.argv[2], WIDTH, HEIGHT)
print(f"{sys.argv[2]}: {WIDTH} x {HEIGHT} pixels, {len(macros)} macros")

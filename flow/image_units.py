# ----------------------------------------------------------------------------
# image_units.py : placed cells coloured by unit
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
run_name = sys.argv[3] if len(sys.argv) > 3 else ""
width = 1400

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_256x32", "fakeregfile_32x46")]

# ============================================================================
# Units
# ============================================================================

# Each unit with the leading names of its instances. Synthesis flattens the
# hierarchy, so a register that drives a module port takes the name of the
# top-level signal, which is listed with the unit that holds it.
units = [
    ("capture",    0x1f77b4, ["u_capture", "window", "stream_valid"]),
    ("fir",        0xff7f0e, ["u_fir", "corrected", "offset"]),
    ("coef_store", 0x2ca02c, ["u_coef", "coef_rdata", "coef_done", "taps", "taps_live"]),
    ("lms",        0xd62728, ["u_lms", "lms_", "upd_"]),
    ("trigger",    0x9467bd, ["u_trigger", "trig_", "table_addr", "table_read"]),
    ("resampler",  0x8c564b, ["u_resampler", "delayed_", "switch_", "table_rdata", "table_done", "z", "z_valid"]),
    ("output",     0xe377c2, ["u_output", "acq_"]),
    ("ring",       0x17becf, ["u_ring", "ring_", "cfg_", "req_", "status_", "access_", "write_", "held_"]),
    ("clocking",   0xbcbd22, ["u_clocking", "tb_locked", "smp_rst", "tb_rst", "ring_sees", "smp_sees"]),
]
unassigned_color = 0xc8c8c8
macro_color = 0x505050


def leading_name(instance):
    return re.split(r"[.$\\\[]", instance, maxsplit=1)[0]


def unit_of(instance):
    lead = leading_name(instance)
    for index, (name, color, prefixes) in enumerate(units):
        for prefix in prefixes:
            if prefix.endswith("_") or prefix.startswith("u_"):
                if lead.startswith(prefix):
                    return index
            elif lead == prefix:
                return index
    return None


# ============================================================================
# Library sizes
# ============================================================================

sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# ============================================================================
# DEF
# ============================================================================

components = {}
nets = []
die = None
scale = 1000.0
section = None
statement = []
with open(definition) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / scale for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            name, master = statement[1], statement[2]
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("(")
                x, y = float(statement[at + 1]) / scale, float(statement[at + 2]) / scale
                orientation = statement[at + 4]
                components[name] = (master, x, y, orientation)
        elif section == "NETS" and statement[0] == "-":
            members = []
            for index, word in enumerate(statement):
                if word == "(" and statement[index + 1] != "PIN":
                    members.append(statement[index + 1])
            nets.append(members)
        statement = []

if die is None or not components:
    sys.exit(f"image_units: no die area or no placed components in {definition}")
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    sys.exit(f"image_units: no LEF size for {', '.join(missing[:5])}")

# ============================================================================
# Unit of every cell
# ============================================================================

# Named registers give their unit by name. Every other logic cell takes the
# unit of the nearest named cell through the netlist, by a breadth-first
# search over nets of at most 16 pins, so that resets, enables and clocks do
# not carry a unit across the block.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
logic = {name for name, (master, *_) in components.items()
         if not physical.match(master) and master in sizes}
label = {}
for name in logic:
    index = unit_of(name)
    if index is not None:
        label[name] = index

neighbours = collections.defaultdict(list)
for members in nets:
    cells = [member for member in members if member in logic]
    if 2 <= len(cells) <= 16:
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

frontier = collections.deque(sorted(label))
while frontier:
    cell = frontier.popleft()
    for other in neighbours[cell]:
        if other not in label:
            label[other] = label[cell]
            frontier.append(other)

named = sum(1 for name in logic if unit_of(name) is not None)
counts = collections.Counter(label.values())
print(f"image_units: {len(logic)} cells, {named} named, {len(label) - named} by netlist, "
      f"{len(logic) - len(label)} unassigned")

# ============================================================================
# Layout
# ============================================================================

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
unassigned_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
label_layer = layout.layer(24, 0)


macro_names = {"fakeregfile_64x64": "coef", "fakeram7_256x32": "snapshot", "fakeregfile_32x46": "table"}
for name, (master, x, y, orientation) in components.items():
    if name not in logic:
        continue
    w, h = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    shape = db.DBox(x, y, x + w, y + h)
    if master in macro_names:
        top.shapes(macro_layer).insert(shape)
        number = re.search(r"(\d+)", name.split(".u_mem")[0].split(".u_snapshot")[0])
        text = macro_names[master] + (f" {number.group(1)}" if number and master != "fakeregfile_32x46" else "")
        top.shapes(label_layer).insert(db.DText(text, db.DTrans(db.DTrans.R90, x + w / 2 + 1.0, y + 2.0), 2.6, -1))
    elif name in label:
        top.shapes(layers[label[name]]).insert(shape)
    else:
        top.shapes(unassigned_layer).insert(shape)

x0, y0, x1, y1 = die
top.shapes(outline_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                           db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))

# Legend below the die, one swatch per unit, in two rows
entries = [(name, layers[index], counts.get(index, 0)) for index, (name, color, prefixes) in enumerate(units)]
entries.append(("not assigned", unassigned_layer, len(logic) - len(label)))
entries.append(("macro", macro_layer, sum(1 for m, *_ in components.values() if m in macro_names)))
columns = 4
step = (x1 - x0) / columns
legend_top = y0 - 6.0
for index, (name, layer, count) in enumerate(entries):
    left = x0 + (index % columns) * step
    bottom = legend_top - 7.0 * (index // columns + 1)
    top.shapes(layer).insert(db.DBox(left, bottom, left + 5.0, bottom + 5.0))
    top.shapes(text_layer).insert(db.DText(f"{name} ({count})", db.DTrans(left + 7.0, bottom + 0.6), 3.4, -1))
legend_bottom = legend_top - 7.0 * ((len(entries) + columns - 1) // columns) - 10.0
title = f"{os.path.basename(definition)}" + (f", run {run_name}" if run_name else "") + ": cells by unit"
top.shapes(text_layer).insert(db.DText(title, db.DTrans(x0, legend_bottom + 2.0), 3.6, -1))

# ============================================================================
# Picture
# ============================================================================

# The layout goes through a scratch GDS file, which keeps the text sizes, so
# that the view holds only
# the layers given below, with their colours.
scratch = picture + ".gds"
layout.write(scratch)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.load_layout(scratch, False)
view.clear_layers()
os.remove(scratch)


def add_layer(layer_index, color, fill=True):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_index}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


for index, (name, color, prefixes) in enumerate(units):
    add_layer(index + 1, color)
add_layer(20, unassigned_color)
add_layer(21, macro_color)
add_layer(22, 0x000000, fill=False)
add_layer(23, 0x000000)
add_layer(24, 0xffffff)

frame = db.DBox(x0 - 4.0, legend_bottom - 4.0, x1 + 4.0, y1 + 4.0)
height = int(width * frame.height() / frame.width())
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 0, 0, frame, False)
print(f"image_units: {picture} {width} x {height}")

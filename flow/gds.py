# ----------------------------------------------------------------------------
# gds.py : stream the final DEF to GDS with the kit's cells
# ----------------------------------------------------------------------------

import os
import re
import sys
from collections import Counter

import klayout.db as db

definition, stream = sys.argv[1], sys.argv[2]
design = os.environ["DESIGN"]
build = os.path.abspath(os.environ["BUILD_DIR"])
platform = os.path.abspath(os.environ["PLATFORM_DIR"])

vt_tags = ("L", "R", "SL")
black_boxes = ("fakeregfile_64x64", "fakeram7_256x32", "fakeregfile_32x46")

lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in vt_tags]
lefs += [f"{platform}/lef/{macro}.lef" for macro in black_boxes]
cell_streams = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in vt_tags]

for path in lefs + cell_streams:
    if not os.path.isfile(path):
        sys.exit(f"[ERROR GDS] missing kit file {path}")

errors = []


def fail(message):
    errors.append(f"[ERROR GDS] {message}")


# ============================================================================
# Technology
# ============================================================================

# The kit's .lyt names its LEF relative to the folder of the DEF. Read from
# any other folder, the vias vanish with only a warning, so a run-time copy
# with absolute paths is written to the build folder.
with open(f"{platform}/KLayout/asap7.lyt") as template:
    text = template.read()
entries = "".join(f"<lef-files>{path}</lef-files>" for path in lefs)
text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text)
if count != 1:
    sys.exit(f"[ERROR GDS] expected one <lef-files> entry in the kit's .lyt, found {count}")
text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{platform}/KLayout</base-path>", text)

technology_file = f"{build}/klayout.lyt"
with open(technology_file, "w") as output:
    output.write(text)

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
if list(config.lef_files) != lefs:
    sys.exit(f"[ERROR GDS] {technology_file} does not give the LEF files as written")

# KLayout also reads every LEF beside the DEF, which would pick up the
# block's own abstract if one were written there.
config.read_lef_with_def = False

# Placement blockages and regions are no mask layers, and the kit's map
# gives them no number.
config.produce_placement_blockages = False
config.produce_regions = False

# ============================================================================
# Components and vias of the DEF
# ============================================================================

via_names = set()
for path in lefs:
    with open(path) as lef:
        via_names.update(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE))

components = None
via_references = Counter()
section = None
routing = False
with open(definition) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            if section == "COMPONENTS":
                components = int(words[1])
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        if section in ("NETS", "SPECIALNETS"):
            # A net's routing runs from ROUTED, FIXED or COVER to the ';'
            # that ends the net. rel23's DEF gave each segment a line that
            # starts with '+' or NEW; run21e's continues paths through vias
            # over lines that start with a point or a via.
            if words[0] == "-":
                routing = False
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    routing = True
                if not routing or word not in via_names:
                    continue
                copies = 1
                if words[position + 1:position + 2] == ["DO"]:
                    copies = int(words[position + 2]) * int(words[position + 4])
                via_references[word] += copies
            if words[-1] == ";":
                routing = False

if components is None:
    sys.exit(f"[ERROR GDS] {definition} has no COMPONENTS section")

# ============================================================================
# Layout from the DEF
# ============================================================================

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"[ERROR GDS] {definition} has no cell {design}")

# LEF masters are emptied and filled from the cells' GDS. KLayout makes a
# cell VIA_<name> of each via, which keeps its geometry.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    masters.add(cell.name)
    cell.clear()

for path in cell_streams:
    layout.read(path)

# Top cell alone, without the unused library cells
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# ============================================================================
# Checks
# ============================================================================

# Cells
for cell in result.each_cell():
    if cell.name != design and cell.is_empty() and cell.name not in black_boxes:
        fail(f"cell {cell.name} has no GDS")

# Instances and vias against the DEF
instances = Counter()
for instance in result_top.each_inst():
    instances[instance.cell.name] += instance.size()

placed = sum(number for name, number in instances.items() if name in masters)
if placed != components:
    fail(f"{placed} cell instances in the GDS for {components} components in the DEF")

for name, number in sorted(via_references.items()):
    if instances[f"VIA_{name}"] != number:
        fail(f"via {name}: {instances[f'VIA_{name}']} in the GDS for {number} in the DEF")

# Layers: shapes of the top and its vias, cells and macros left out
copies = {result_top.cell_index(): 1}
for index in result.each_cell_top_down():
    if result.cell(index).name in masters or index not in copies:
        continue
    for instance in result.cell(index).each_inst():
        child = instance.cell_index
        copies[child] = copies.get(child, 0) + copies[index] * instance.size()

counts = {}
for layer in result.layer_indexes():
    info = result.get_info(layer)
    number = sum(result.cell(index).shapes(layer).size() * copies[index]
                 for index in copies if result.cell(index).name not in masters)
    key = (info.layer, info.datatype)
    name, total = counts.get(key, (info.name, 0))
    counts[key] = (name or info.name, total + number)


def drawn(name):
    return sum(number for layer_name, number in counts.values() if layer_name == name)


# Every cut layer between M1 and the highest routed metal carries vias.
metal_top = max((level for level in range(1, 10) if drawn(f"M{level}")), default=0)
if metal_top < 2:
    fail("no routing above M1")
for level in range(1, metal_top):
    if drawn(f"V{level}") == 0:
        fail(f"via layer V{level} is empty below M{metal_top}")

# ============================================================================
# Output
# ============================================================================

for (layer, datatype), (name, number) in sorted(counts.items()):
    if number:
        print(f"[INFO GDS] {name or '-':10s} {layer:4d}/{datatype:<4d} {number:10d} shapes")
print(f"[INFO GDS] {placed} cell instances of {len(masters)} masters, "
      f"{sum(via_references.values())} vias of {len(via_references)} kinds")
print(f"[INFO GDS] black boxes: {' '.join(name for name in black_boxes if name in instances)}")

if errors:
    print("\n".join(errors))
    sys.exit(f"[ERROR GDS] {len(errors)} errors, {stream} not written")

result.write(stream)
print(f"[INFO GDS] wrote {stream}")

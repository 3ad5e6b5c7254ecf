# Afton-TBU layout picture

import sys

import pya


def say(text):
    print(f"layout picture: {text}", flush=True)


def fail(text):
    print(f"layout picture: FAIL {text}", flush=True)
    sys.exit(1)


# Read the settings given with -rd
def_file = globals().get("def_file")
lef_files = globals().get("lef_files", "").split()
picture_file = globals().get("picture_file")
height = int(globals().get("height", "720"))
marks_file = globals().get("marks_file", "")
if not def_file or not picture_file or not lef_files:
    fail("def_file, lef_files and picture_file must be given with -rd")

# Read the placement
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.instance_property_name = "name"
config.produce_regions = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1
options = pya.LoadLayoutOptions()
options.lefdef_config = config
placement = pya.Layout()
say(f"reading {def_file} with {len(lef_files)} LEF files")
placement.read(def_file, options)
top = placement.top_cell()
dbu = placement.dbu

# Read the names of the instances to mark
marked_names = set()
if marks_file:
    with open(marks_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "cell":
                marked_names.add(words[1].strip("{}").replace("\\", ""))
    if not marked_names:
        fail(f"{marks_file} names no cell")

# Sort the instances by their LEF outlines
outline_layer = next((index for index in placement.layer_indexes()
                      if placement.get_info(index).name == "OUTLINE"), None)
if outline_layer is None:
    fail("the LEF and DEF gave no OUTLINE layer")
classes = {"cells": [], "msaa": [], "taps": [], "macros": [], "marked": []}
found = set()
empty = []
fill = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    box = inst.cell.bbox(outline_layer).transformed(inst.trans)
    if box.empty():
        empty.append(inst.cell.name)
        continue
    plain = name.replace("\\", "")
    if plain in marked_names:
        found.add(plain)
        classes["marked"].append(box)
        continue
    # Leave out fill and decaps, which would cover the routed rows
    if inst.cell.name.startswith(("FILLER", "DECAP")):
        fill += 1
        continue
    # Treat a master wider and taller than 5 um as a macro
    if box.width() > 5000 and box.height() > 5000:
        classes["macros"].append(box)
    elif inst.cell.name.startswith("TAPCELL"):
        classes["taps"].append(box)
    elif name.startswith("u_msaa/") or name.startswith("u_msaa."):
        classes["msaa"].append(box)
    else:
        classes["cells"].append(box)
if empty:
    fail(f"{len(empty)} instance(s) without a LEF macro, first {empty[0]}")
if not classes["macros"] or not classes["msaa"] or not classes["cells"]:
    fail("no macros, no u_msaa cells or no other cells in the placement")
if marked_names - found:
    fail(f"{len(marked_names - found)} marked cell(s) not in the placement, "
         f"first {sorted(marked_names - found)[0]}")
say(f"{len(classes['cells'])} always-on cells, {len(classes['msaa'])} u_msaa cells, "
    f"{len(classes['taps'])} taps, {len(classes['macros'])} macros, {fill} fill and decap cells left out")

# Find the region, the outline and the signal pins
def shapes_on(name):
    boxes = []
    for index in placement.layer_indexes():
        info = placement.get_info(index)
        if info.name == name or (name.startswith("*") and info.name.endswith(name[1:])):
            for shape in top.shapes(index).each():
                boxes.append(shape.bbox())
    return boxes


regions = shapes_on("REGIONS")
outlines = shapes_on("OUTLINE")
outline = outlines[0] if outlines else top.bbox()

# Leave out the bump pins, which are groups of 2 um straps on M9
pins = [box for box in shapes_on("*.PIN") if box.width() < 2000 and box.height() < 2000]
if len(regions) != 1:
    fail(f"expected one region, found {len(regions)}")
say(f"die {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, "
    f"region {regions[0].width() * dbu:.2f} x {regions[0].height() * dbu:.2f} um, {len(pins)} signal pins")

# Draw each class on its own layer
picture = pya.Layout()
picture.dbu = dbu
sheet = picture.create_cell("picture")
styles = []


def layer(boxes, fill, frame, pattern, width):
    index = picture.layer(len(styles) + 1, 0)
    shapes = sheet.shapes(index)
    for box in boxes:
        shapes.insert(box)
    styles.append((len(styles) + 1, fill, frame, pattern, width))


layer(classes["taps"], 0xd0d0d0, 0xd0d0d0, 0, 0)
layer(classes["cells"], 0x4e79a7, 0x4e79a7, 0, 0)
layer(classes["msaa"], 0xf28e2b, 0xf28e2b, 0, 0)
layer(classes["macros"], 0x505050, 0x202020, 0, 1)
layer([outline], 0xffffff, 0x000000, 1, 1)

# Mark each marked cell with a square, since most are smaller than a pixel
mark = int(0.7 / dbu)
layer([pya.Box(box.center().x - mark, box.center().y - mark,
               box.center().x + mark, box.center().y + mark) for box in classes["marked"]],
      0xe00000, 0xe00000, 0, 0)
layer(regions, 0xffffff, 0xc00000, 1, 3)

# Mark each pin with a square, since a pin is far smaller than a pixel
marker = int(0.9 / dbu)
layer([pya.Box(box.center().x - marker, box.center().y - marker,
               box.center().x + marker, box.center().y + marker) for box in pins],
      0x000000, 0x000000, 0, 0)

# Add the legend below the die
entries = [
    ("always-on cells", 0x4e79a7, 0x4e79a7, 0),
    ("VDD_MSAA cells (u_msaa)", 0xf28e2b, 0xf28e2b, 0),
    ("SRAM macros", 0x505050, 0x202020, 0),
    ("region MSAA", 0xffffff, 0xc00000, 1),
    ("taps", 0xd0d0d0, 0xb0b0b0, 0),
    ("signal pins", 0x000000, 0x000000, 0),
]
if marked_names:
    entries.append((f"ECO 1's {len(found)} new cells", 0xe00000, 0xe00000, 0))
swatch = int(4 / dbu)
column = int(50 / dbu)
step = int(7 / dbu)
legend_top = outline.bottom - int(6 / dbu)
text_layer = picture.layer(100, 0)
for number, (label, fill, frame, pattern) in enumerate(entries):
    x = outline.left + (number % 2) * column
    y = legend_top - (number // 2) * step - swatch
    layer([pya.Box(x, y, x + swatch, y + swatch)], fill, frame, pattern, 2 if pattern else 1)
    sheet.shapes(text_layer).insert(pya.Text(label, pya.Trans(x + swatch + int(2 / dbu), y + swatch // 2)))
legend_bottom = legend_top - ((len(entries) + 1) // 2) * step

# Render the picture
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3.2")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for number, fill, frame, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
texts = pya.LayerPropertiesNode()
texts.source = "100/0@1"
texts.frame_color = 0x000000
view.insert_layer(view.end_layers(), texts)
view.max_hier()

margin = 3.0
window = pya.DBox(outline.left * dbu - margin, legend_bottom * dbu,
                  outline.right * dbu + margin, outline.top * dbu + margin)
width = int(round(height * window.width() / window.height()))
say(f"rendering {width} x {height} pixels")
view.save_image_with_options(picture_file, width, height, 0, 0, 0, window, False)
say(f"wrote {picture_file}")

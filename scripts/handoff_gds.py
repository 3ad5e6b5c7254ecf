# Hand-off GDS facts

import re
import sys

import pya


def fail(message):
    print(f"handoff_gds: FAIL {message}")
    sys.exit(1)


# Find the label layers in the kit's layer map
with open(tech) as handle:
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", handle.read())
label_layers = {}
for entry in " ".join(maps).split(";"):
    found = re.match(r"\s*'(\w+)\.LABEL : (\d+)/(\d+)'", entry)
    if found:
        label_layers[(int(found.group(2)), int(found.group(3)))] = found.group(1)
if not label_layers:
    fail(f"{tech} maps no label layer")

# Read the layout
print(f"handoff_gds: reading {gds}")
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if not tops:
    fail(f"{gds} has no top cell")
top = tops[0]
box = top.dbbox()

# Collect the labels of the top cell
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        point = shape.text.trans.disp
        labels.append((shape.text.string, layer, point.x * layout.dbu, point.y * layout.dbu))

# Write the facts as Tcl
def word(text):
    return "{" + text + "}"

with open(facts, "w") as handle:
    handle.write(f"set gds(tops) {word(' '.join(cell.name for cell in tops))}\n")
    handle.write(f"set gds(box) {word(f'{box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}')}\n")
    rows = " ".join(word(f"{word(text)} {layer} {x:.4f} {y:.4f}") for text, layer, x, y in labels)
    handle.write(f"set gds(labels) {word(rows)}\n")
print(f"handoff_gds: top cells {' '.join(cell.name for cell in tops)}, extent "
      f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {len(labels)} labels")

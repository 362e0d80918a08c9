# usage: picture.py BOXES IMAGE [X1 Y1 X2 Y2]
import sys
import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3:7]]
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#7f3f00"]
fixed = {"band": "#fff0a0", "other": "#b0b0b0", "macro": "#707070", "strap": "#505050", "pin": "#000000",
         "die": "#000000"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = []
units = []
for line in open(boxes):
    kind, *corners = line.split()
    if kind == "unit":
        units.append(corners[0])
        continue
    if kind not in kinds:
        kinds.append(kind)
        layout.layer(len(kinds), 0)
    x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in corners)
    top.shapes(layout.layer(kinds.index(kind) + 1, 0)).insert(db.Box(x1, y1, x2, y2))

# bands below the cells, straps, pins and outline above
units = [unit for unit in units if unit in kinds]
stacking = [kind for kind in ["band"] + units + ["other", "macro", "strap", "pin", "die"] if kind in kinds]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for kind in stacking:
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index(kind) + 1}/0"
    colour = fixed.get(kind) or palette[units.index(kind) % len(palette)]
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if kind == "die" else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
if window:
    view.zoom_box(db.DBox(*window))
view.max_hier()
view.save_image(image, 1600, 1000 if not window else round(1600 * (window[3] - window[1]) / (window[2] - window[0])))
print("colours:", ", ".join(f"{kind} {fixed.get(kind) or palette[units.index(kind) % len(palette)]}" for kind in stacking))

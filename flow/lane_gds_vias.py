# usage: lane_gds_vias.py GDS TOP
import sys
import klayout.db as db

# a GDS streamed with the wrong LEF paths keeps its wires and loses its vias, with a warning only
gds, top = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
missing = []
for name, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)]:
    layer = layout.find_layer(number, 0)
    cuts = 0
    if layer is not None:
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    print(f"{name} ({number}/0): {cuts} cuts")
    if not cuts:
        missing.append(name)
if missing:
    sys.exit(f"no cuts on {' '.join(missing)}")

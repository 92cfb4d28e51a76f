# Fill keep-out of the monitor corner

# Run as: klayout -zz -r fill_keep_out.py -rd input=IN.gds -rd corner=FILE -rd output=OUT.gds
# The kit's fill and the flow's own metal fill leave out every area drawn
# on the no-fill layers below, so the corner gets no fill on any layer.
import sys
import klayout.db as db

KEEP_OUT_LAYERS = [
    (160, 0),  # NoMetFiller: Metal1 to TopMetal2
    (1, 23),   # Activ nofill
    (5, 23),   # GatPoly nofill
]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

with open(corner) as stream:
    values = [line for line in stream if not line.startswith("#")][0].split()
x1, y1, x2, y2 = (float(value) for value in values)
print(f"Fill keep-out: ({x1}, {y1}) to ({x2}, {y2}) um in {top.name}")

box = db.DBox(x1, y1, x2, y2)
for layer, datatype in KEEP_OUT_LAYERS:
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(box)

layout.write(output)
print(f"Wrote {output}")

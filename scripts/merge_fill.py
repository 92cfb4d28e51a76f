# Fill merge

# Run as: klayout -zz -r merge_fill.py -rd input=IN.gds -rd fill='FILL.gds ...' -rd output=OUT.gds
# Reading the fill into the layout joins its top cell, which has the
# design's name, with the design's own.
import klayout.db as db

layout = db.Layout()
layout.read(input)
for fill_file in fill.split():
    layout.read(fill_file)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"Fill merge: {len(tops)} top cells after merging, not one")
layout.write(output)
print(f"Fill merge: wrote {output}")

# Activ and GatPoly fill

# Run as: klayout -b -r active_fill.drc -rd input=IN.gds -rd fill_output=FILL.gds
# Each fill cell is a 3.4 um Activ square with a 3.8 x 2.0 um GatPoly bar
# across it, which overhangs the square by 0.2 um at both ends (GFil.j asks
# for 0.18). One keep-out serves both layers, with the larger of the two
# rules' spacings: 1.1 um to Activ, GatPoly, Cont, pSD, nSD:block and
# SalBlock (AFil.c, GFil.d), to TRANS (GFil.f) and to NWell and nBuLay edges
# on either side (AFil.d, GFil.e), and 1.5 um to PWell:block edges (AFil.i).
# The no-fill layers of the monitor corner are kept out too. The fill alone
# is written, into a cell of the design's name, for merging with the layout.
source($input)
target($fill_output, source.cell_name)
deep

inside = input(39, 0).holes

# Join the keep-out with "+" and leave it unmerged, because in deep mode
# every "|" merges, and a merged keep-out over the core is slow to merge
# again. The boolean below merges as it goes.
drawn = input(1, 0) + input(5, 0) + input(6, 0) + input(14, 0) + input(7, 21) + input(28, 0)
wells = input(31, 0) + input(32, 0)
keep_out = drawn.sized(1.1, "square_limit") + input(26, 0).sized(1.1, "square_limit") +
  wells.edges.extended(1.1, 1.1, 1.1, 1.1) + input(46, 21).edges.extended(1.5, 1.5, 1.5, 1.5) +
  input(5, 22).sized(0.8, "square_limit") + input(1, 22).sized(0.42, "square_limit") +
  input(1, 23) + input(5, 23)
left = inside - keep_out
log("Activ fill: #{left.count} fill region polygons")

# Give each cell a footprint of half the fill spacing all round, so that
# neighbouring cells keep 1.6 um between squares and 1.2 um between bars
cell = fill_pattern("Activ_GatPoly_fill")
cell.shape(1, 22, box(0.0, 0.0, 3.4, 3.4))
cell.shape(5, 22, box(-0.2, 0.7, 3.6, 2.7))
cell.origin(-0.8, -0.8)
cell.dim(5.0, 5.0)
left.fill(cell, hstep(5.0), vstep(5.0))
log("Activ fill: done")

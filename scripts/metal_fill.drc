# Metal1 to Metal5 fill

# Run as: klayout -b -r metal_fill.drc -rd input=IN.gds -rd fill_output=FILL.gds [-rd layer=N]
# With a layer number, only that metal is filled, so that the five layers can
# run side by side.
# The kit's fill script places its Metal1 to Metal5 squares 1.5 to 2 um
# apart in batch mode, which left 800 um windows over the logic under the
# 25% of rule MFil.h. This fill keeps the rules' own spacings instead:
# 0.42 um to metal (MFil.c), 0.6 um between fill shapes (MFil.b) and 1 um
# to TRANS (MFil.d), with squares of 2 um where they fit and 1 um in the
# gaps left. It keeps out of NoMetFiller and the no-fill and slit layers,
# which mark the monitor corner. Over the SRAM macros it keeps the same
# spacings to their own metal. The fill alone is written, into a cell of the
# design's name, for merging with the layout.
source($input)
target($fill_output, source.cell_name)
deep

inside = input(39, 0).holes
common = input(26, 0).sized(1.0, "square_limit") + input(160, 0)

metals = [[8, "Metal1"], [10, "Metal2"], [30, "Metal3"], [50, "Metal4"], [67, "Metal5"]]
if $layer
  metals = metals.select { |layer, name| layer == $layer.to_i }
end
metals.each do |layer, name|
  # Join the keep-out with "+" and leave it unmerged, because the Metal2
  # keep-out merges into one polygon over the whole core, and merging that
  # again in deep mode took over half an hour. The boolean below merges as
  # it goes and gives the same fill region.
  metal = input(layer, 0) + input(layer, 2)
  keep_out = metal.sized(0.42, "square_limit") + input(layer, 22).sized(0.6, "square_limit") +
    input(layer, 23) + input(layer, 24) + common
  left = inside - keep_out
  # Give each square a footprint of half the fill spacing all round, so
  # that squares of either size keep that spacing wherever they meet
  large = fill_pattern("#{name}_fill_2").shape(layer, 22, box(0.0, 0.0, 2.0, 2.0))
  large.origin(-0.3, -0.3)
  large.dim(2.6, 2.6)
  small = fill_pattern("#{name}_fill_1").shape(layer, 22, box(0.0, 0.0, 1.0, 1.0))
  small.origin(-0.3, -0.3)
  small.dim(1.6, 1.6)
  left = left.fill_with_left(large, hstep(2.6), vstep(2.6))
  left = left.fill_with_left(small, hstep(1.6), vstep(1.6))

  # Fill the gaps once more on a grid shifted by half a step. With the gated
  # RTL a window over the logic east of the column had 24.8% Metal2 after
  # the two passes, under the 25% of M2Fil.h, and this pass took it to 25.6%.
  left.fill(small, hstep(1.6), vstep(1.6), origin(0.8, 0.8))
  log("Metal fill: #{name} done")
end

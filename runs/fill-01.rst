fill-01: Metal2 fill time
=========================

The finish stage fills Metal1 to Metal5 with ``scripts/metal_fill.drc``, one KLayout process per
layer in deep mode. In the current build the Metal2 process took about 33 minutes while the
other four took 2 minutes or less, so the finish stage lasted about 50 minutes. The input for
every run below is ``kit_filled.gds`` of that build, the layout as the finish rule hands it to
the fill.

Cause
-----

The fill region is the die inside the seal ring less a keep-out, which is each metal sized by
0.42 um joined with the no-fill layers. The script built the keep-out with ``|``, and in deep mode
every ``|`` merges its result. Sized by 0.42 um, the Metal2 wires of the core close up into a
single polygon that covers it:

::

    keep-out polygons 9784 total points 698352
      points 549650 holes 40982 bbox 1515 x 1521 um     (Metal2)
      points 87778 holes 7076 bbox 1598 x 526 um         (Metal3, largest)

A copy of the old script with ``verbose`` and timing lines (``prof_base.drc``) took 32 min 54 s
for Metal2 and reproduced the build's fill exactly. Nearly all of it went into the last ``|``, the one that adds the single
NoMetFiller polygon (160/0) and so merges the keep-out once more:

::

    "|" in: prof_base.drc:17
        Polygons (raw): 9784 (flat)  9028 (hierarchical)
        Elapsed: 1923.330s  Memory: 724.00M
      1958.4 s left 102515 flat 102515 hier
      1965.2 s large fill, left 43643
      1971.1 s small fill

The earlier ``|`` of the keep-out took 3.3 s, the fill region 10 s and the two fill passes 5 s
and 6 s. A stack taken during the slow step shows the time in the hierarchical merge's
interaction tests (``Connectivity::interacts`` under ``DeepRegion::ensure_merged_polygons_valid``
and ``Region::operator|``), which compare each polygon whose box meets the core's polygon with
it. The fill and the 1 um second pass were never the slow part.

Fix
---

The keep-out is now joined with ``+`` and left unmerged. The boolean ``inside - keep_out`` merges
its inputs as it goes, so the fill region and the fill are the same as before. The squares,
their 2.6 um and 1.6 um footprints, the origin and the 1 um second pass are unchanged. The
Makefile did not need a change.

KLayout's tiled mode (200 um tiles, two threads) was also tried. It ran Metal2 in 30 s, but with
a fixed pattern origin each tile fills its area enlarged by one step, so the squares along tile
edges were placed twice (349,254 shapes for 341,535 positions, 7,719 overlapping pairs). It was
dropped.

Results
-------

Times are wall clock, with the fix run three layers and then two side by side.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Squares before
     - Squares after
   * - Metal1
     - about 1 min
     - 46 s
     - 293,310
     - 293,310
   * - Metal2
     - 32 min 54 s
     - 35 s
     - 341,534
     - 341,535
   * - Metal3
     - about 2 min
     - 29 s
     - 217,701
     - 217,701
   * - Metal4
     - about 1 min
     - 21 s
     - 237,413
     - 237,413
   * - Metal5
     - under 1 min
     - 19 s
     - 263,628
     - 263,628

The earlier times are the file times of the current build, but for the rerun of Metal2. The
fixed script alone took 39 s and 1.0 GB for Metal2. An XOR of each layer's fill against that
build's is empty, but for one more 1 um Metal2 square at (1174.7, 973.1) um, which
lies 1.0 um from the nearest wire and clear of every other square.

The kit's DRC deck ran on the fill merged with ``scripts/merge_fill.py``, with
``--table=metalnfiller`` (rules MFil.c and MFil.a2 for each metal, 126 s) and with
``--density_only`` (337 s). Both passed with no violations, and the density table is the same
as for the current build's merged layout:

::

    Metal2     Area      = 2140324.66 µm²   (2140323.66 before)
    Metal2     Density % = 42.74%  [Min = 35.00%,  Max = 60.00%]
    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

Metal2 density over the deck's 800 um windows, stepped by 400 um from the die corner with its
edge windows (25 windows), is the same before and after to 0.01%. It ranges from 25.80% in the
window at (1200, 400) um to 47.46% at (0, 1437.76) um, within the 25% to 75% of rules MFil.h and
MFil.k. The lowest window is less than one percent above the limit.

Unchecked
---------

The kit's MFil.b and MFil.d (fill to fill and fill to TRANS) are only in its maximal deck, which
was not run. A flat check of the fill files found, on every layer, no square within 0.42 um of
its metal, within 0.6 um of another square or within 1 um of TRANS, and none on the no-fill
layers or outside the seal ring. The same check failed on a copy of the Metal2 fill with two
squares added near a wire and on the tiled fill. The whole finish rule was not rerun.

fill-02: Activ and GatPoly fill time
====================================

The finish stage filled Activ and GatPoly with the kit's ``filler.py`` (``-rd no_metal``) on
``kept_out.gds``, the sealed layout with the monitor corner's no-fill layers. In the current
build that step took about 16 minutes of the stage's 20 (``kept_out.gds`` written at 12:03,
``kit_filled.gds`` at 12:19). The kit's macro runs in flat mode and joins every keep-out with
``|``. It was not profiled further. Every run below reads ``kept_out.gds`` of that build.

Fix
---

``scripts/active_fill.drc`` replaces the kit's step. It runs in deep mode, joins its keep-out
with ``+`` as ``scripts/metal_fill.drc`` does, and fills in one pass without tiles, so no fill
cell is placed twice. Each fill cell is a 3.4 um Activ:filler square, the kit's size, with a
3.8 x 2.0 um GatPoly:filler bar across it that overhangs the square by 0.2 um at both ends. The
cells stand on a 5 um grid, which leaves 1.6 um between squares and 1.2 um between bars. The
kit places 5 x 1.4 um bars on a grid of their own, and every one of its 52,458 bars touches a
square, so the kit's fill also lays poly over fill Activ. The wider bar keeps the GatPoly
density at the kit's level with a single cell.

One keep-out serves both layers, with the larger spacing of each pair of rules:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Spacing (um)
     - Rules
   * - Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
     - 1.1
     - AFil.c, AFil.c1, GFil.d
   * - TRANS
     - 1.1
     - AFil.e, GFil.f
   * - NWell and nBuLay edges, both sides
     - 1.1
     - AFil.d, GFil.e
   * - PWell:block edges, both sides
     - 1.5
     - AFil.i
   * - Activ:filler and GatPoly:filler already drawn
     - 0.42, 0.8
     - AFil.b, GFil.c
   * - Activ and GatPoly nofill (1/23, 5/23), the seal ring and all outside it
     - 0
     -

In the finish steps the new script writes ``active_fill.gds``, the metal fill now reads
``kept_out.gds`` (its keep-out uses no Activ or GatPoly), and the final merge adds
``active_fill.gds`` to the metal fill files. ``kit_filled.gds`` is no longer written. A
Metal2 fill from ``kept_out.gds`` gave 341,535 squares, the count of fill-01.

Results
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Kit filler
     - ``active_fill.drc``
   * - Time
     - about 16 min
     - 83 s (one thread)
   * - Fill cells
     - 52,458
     - 51,121
   * - Activ:filler area (um2)
     - 606,414
     - 590,959
   * - GatPoly:filler area (um2)
     - 367,206
     - 388,520
   * - Activ density, chip
     - 44.45%
     - 44.15%
   * - Activ density, 800 um windows
     - 35.15% to 47.46%
     - 34.69% to 47.27%
   * - GatPoly density, chip
     - 17.68%
     - 18.10%

The fill was merged with ``scripts/merge_fill.py`` into ``kept_out.gds`` together with the
build's metal fill files. The kit's ``run_drc.py`` with ``--density_only`` (285 s, two threads)
passed on that layout. Its density lines for the front end read:

::

    Activ      Density % = 44.15%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.10%  [Min = 15.00%]
    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

With ``--table=activfiller --table=gatpolyfiller`` (111 s, three threads) it reported no
violation of AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e or GFil.i. The kit's
``sg13g2_maximal.drc``, run on the fill file alone, reported none for AFil.a, AFil.a1, AFil.b,
AFil.i, GFil.a, GFil.b, GFil.c, GFil.f or GFil.j. The kit's figures come from
``kit_filled.gds`` of the build. Its window densities and ours were counted with a script over
the deck's 25 windows of 800 um, stepped by 400 um from the die corner. The lowest Activ window
lies at (400, 400) um in both, well above the 25% of AFil.g2.

Both checks were seen to fail. A copy of the script with a 0.3 um keep-out around the drawn
layers and a 3.8 um grid gave 5,180 AFil.c and 646 GFil.d markers in the tables and 178,750
AFil.b markers in the maximal deck. A copy with the bar overhanging the square by 0.1 um gave
two GFil.j markers, one on each side of the fill cell.

Unchecked
---------

The whole finish rule was not rerun, so the stage's new time (about 6 minutes expected) is not
measured. The maximal deck was run on the fill alone, not on the merged layout. The design has
no TRANS, nBuLay or PWell:block, so AFil.e, AFil.i, AFil.j and GFil.f were met without a shape
to test them against. The density deck has no per-window GatPoly rule, and the lowest GatPoly
window (14.45% at the die corner, 13.89% with the kit's fill) was not judged.

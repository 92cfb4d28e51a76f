ir-01: static drop fed at one pad per supply
============================================

The static drop on ``VDD`` went from 0.18% in ``signoff-02`` to 0.39% in ``signoff-04``, with no
change to the grid in between. To find out why, the sign-off command's IR check was run alone on the
layout of ``final-03``:

::

    signoff run signoff/blesbok_tcs.toml --only ir -D layout=LAYOUT --out OUT -j 2

It gave the figures of ``signoff-04``:

::

    PASS  ir           2 of 2 items passed, 189 s
            note: static, with ideal supplies: VDD over its 1 pin shapes on TopMetal2, at pads; VSS over its 1 pin shapes on TopMetal2, at pads
    drop/VDD   0.39075 % (at most 3), 4.69 mV at clkbuf_leaf_412__00450_ (1341.1, 1636.25)
    drop/VSS   0.35967 % (at most 3), 4.32 mV at _23481_ (1233.49, 1632.71)

In ``signoff-02`` the same note read "VDD over its 4 pin shapes". The drop map below rises evenly
from the west edge, where the only pin of each supply lies, to the east half of the core. It shows
no stripe or spot of its own, which a missing strap or via stack would leave.

.. figure:: ../doc/ir_drop.png
   :width: 100%

   Drop on ``VDD`` and ground rise on ``VSS`` in run ``ir-01`` (the IR check alone on the layout
   of ``final-03``), drawn by ``scripts/ir_map.py`` from the check's voltage files. Each 25 um
   square shows its worst cell pin, and the white squares are the supply pins that the check feeds.

Cause
-----

The check feeds a supply only at its port's pins on pads. Since commit c64902a the pad ring step
gave each port one pin, so that the router's checker would not stop on a port with two (DRT-0302).
It kept the largest pin of every port, the supply ports included. The four pins of ``VDD`` and of ``VSS`` (and
the two of ``IOVDD`` and ``IOVSS``) are the same size, so each supply kept only its first, on the
west edge. The grid, the pad ring and the bond pads did not change, and the chip is bonded at every
supply pad as before. But the database, the GDS labels and the hand-off LEF named one pad per
supply, and the IR check fed the whole core from the west.

Fix
---

``flow/pad_ring.tcl`` now replaces the pins of the signal ports alone (see ``pins-01``), and every
supply port keeps a pin on each of its bond pads.

Two runs confirm it. First the missing supply pins were put back on the layout of ``final-03``, on
their bond pads in TopMetal2 as in ``final-02``, and the IR check was run on that database. Then the
flow of the frozen RTL (commit 4d5e823) was run with the new pad ring to a filled GDS in a private
build, at two threads, and the IR check was run on that layout:

::

    note: static, with ideal supplies: VDD over its 4 pin shapes on TopMetal2, at pads; VSS over its 4 pin shapes on TopMetal2, at pads
    drop/VDD   0.19167 % (at most 3), 2.3 mV at clkbuf_leaf_277__00450_ (941.26, 517.368)
    drop/VSS   0.18983 % (at most 3), 2.28 mV at _44515_ (636.96, 438.186)

.. list-table::
   :header-rows: 1

   * - Layout
     - Supply pins (VDD, VSS)
     - Drop, VDD
     - Rise, VSS
   * - ``final-02`` (``signoff-02``)
     - 4, 4
     - 0.18% (2.15 mV)
     - not recorded
   * - ``final-03`` (``ir-01``, as ``signoff-04``)
     - 1, 1
     - 0.39% (4.69 mV)
     - 0.36% (4.32 mV)
   * - ``final-03`` with the supply pins put back
     - 4, 4
     - 0.19% (2.26 mV)
     - 0.18% (2.22 mV)
   * - Flow of 4d5e823 with the new pad ring
     - 4, 4
     - 0.19% (2.30 mV)
     - 0.19% (2.28 mV)

With four feeds the worst ``VDD`` pins of both layouts lie in the dense logic south of the macro
rows, and not at a gap in the grid.

Not checked
-----------

The flow at the current commit stops in detailed placement (DPL-0036, 71 sites short) with or
without this change, so the confirming build used the frozen RTL's commit. The next whole sign-off
on a new layout confirms the fix at the current commit. The current-density check was not run
again.

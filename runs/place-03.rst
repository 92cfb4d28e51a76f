place-03: the multiply array's guides on the carry-save rows
=============================================================

The layout of the frozen RTL in ``final-03`` placed at -1.570 ns func setup at the slow corner,
against +0.312 ns for the same flow on the round-robin arbiter. Every one of the worst endpoints
was a carry-save row of taps 5 to 8 (A3), reached from the coefficient pins in channel 2:

::

    tns max -24.696
    wns max -1.570
    u_core/u_correction/s3_partial[1][4][15]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    6.90    8.47   -1.57 (VIOLATED)
    Startpoint: u_core/u_correction/g_static_pins[1].pins[35]$_DFF_PN0_

Cause
-----

The arbiter change touched neither the correction nor the synthesis script nor the guides, and
the correction came out of synthesis alike in both netlists: the fan-in of the 476 carry-save
row registers is 14.3 and 14.4 gates deep on average, 21 and 24 at most. The difference lay in
the placement guides. The fences of the multiply array still named the registers of the first
synthesis (``s4_product`` and ``s3_coefficient``), which the pipelined correction of
``synth-02`` replaced by the carry-save rows ``s3_partial[group][row]``. The fences
``taps_1_4`` and ``taps_5_8`` therefore held only the history copies, about 400 cells at 11%
of their boxes, while about 8,300 cells of Booth selects, alignment and carry-save rows were
placed freely. In both placements the row registers were spread over the whole core (x from 363
to 1,858 um), so the slack depended on where the placer happened to put them, and any change
elsewhere in the netlist could move them. No warning was given, because other terms of the same
pattern still matched.

Fix
---

In ``flow/place_guides.tcl`` the fence of taps 1 to 4 now takes ``s3_partial[0]`` and that of
taps 5 to 8 takes ``s3_partial[1]``, each with its fan-in. Each kind of register is matched on
its own, so a register that is renamed again gives warning FLW 741. This run saw the warning
while the pattern was written wrongly (``No register matches u_correction/s3_partial[0]``).

This netlist (29,228 cells at three synthesis threads) already overfilled the adder tree's box,
at 89%, and detailed placement failed with the old guides (DPL-0036, 71 sites short). The box is
now 192 um tall instead of 144 um (``adder_half`` 96 um), which gives 67% and still leaves it
clear of the tap fences, 104 um from the middle of channel 2 each way.

::

    Guide taps_1_4      4426 cells,  65554 um2, 59% of 310 x 360 at (888, 973)
    Guide adder_tree    2717 cells,  29190 um2, 67% of 228 x 192 at (970, 773)
    Guide taps_5_8      4649 cells,  68430 um2, 61% of 310 x 360 at (888, 404)

Results
-------

The control run places the same netlist on the same floorplan with the old patterns and the
wider adder tree box. The clock tree figures come from the repair summary of the CTS log:
``RSZ-0040 Inserted N buffers`` of the setup repair after the tree, ``RSZ-0059`` for the
buffers it removed and ``RSZ-0032`` for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-03``
     - Old patterns
     - New patterns
   * - Placed WNS, func slow (ns)
     - -1.570
     - -1.256
     - +0.454
   * - Placed TNS, func slow (ns)
     - -24.696
     - -22.379
     - 0
   * - Placed hold, ideal clocks (ns)
     - -0.679
     - -0.676
     - -0.682
   * - Cells without buffers and ties
     - 28,998
     - 29,228
     - 29,228
   * - Placed core cells
     - 37,329
     - 36,631
     - 36,249
   * - Setup after the tree, before repair (ns)
     - -1.700
     - not run
     - +0.410
   * - Repair buffers inserted (removed)
     - 2,207 (2,306)
     - not run
     - 922 (1,291)
   * - Hold buffers
     - 282
     - not run
     - 371
   * - Setup and hold after repair (ns)
     - +0.045, +0.100
     - not run
     - +0.909, +0.100

The worst placed endpoints are now spread over the coefficient pins, the carry-save rows and
the arbiter's grant:

::

    u_core/u_correction/g_static_pins[1].pins[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    6.75    6.30    0.45 (MET)
    u_core/u_correction/s3_partial[1][0][19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.91    6.38    0.53 (MET)

Notes
-----

An earlier run with the new patterns, before the pads' port pins moved to Metal5, placed at
+0.614 ns (TNS 0). The netlist has 29,228 cells where ``final-03`` had 28,998, with four more
registers for the receivers' lock state. Synthesis at two and at three threads wrote the same
netlist, and eight threads were not tried. Routing, the ECO and sign-off were not run on
this placement. The hold buffers after the tree rose from 282 to 371.

eco-03: the trigger mask on the layout of release 1.0.1
=======================================================

The trigger-mask ECO of the release run, built by the same clean ``make signoff`` as ``final-06``
(commit 5c807e4) on that run's final database. ``make mask`` patched a copy of the sources,
synthesized it with the frozen chip's script and compared the new netlist with the frozen
database's by simulating both. As in release 1.0, one input changed and the patch is one gate:

::

    mask_patch: frozen 39860 cells, revised 29738 cells
    mask_patch: 9 registers of the frozen netlist are not in the new one, such as scan_lockup_0_0
    mask_patch: 1 changed pins
    mask_patch: changed u_core/u_correction/s3_accumulate$_DFF_PN0_/D
    mask_patch: 1 pins, 1 cells added, 0 removed

The nine registers that the new netlist lacks are the scan lockup latches, which the layout adds.
The layout script placed the gate at the west end of the channel below ``u_cal``, at (523.20,
684.18) um in die coordinates, nearest to its three nets, with every other cell locked:

::

    mask: channel of u_core/u_correction/u_cal/u_macro: 518.40 638.00 1302.88 688.00 um
    mask: mask_route: 3 nets routed again, 0 router violations
    mask: repair: setup 3.054818, hold 0.322423, 1 touched nets over a limit
    mask: mask_repair: 4 nets routed again, 0 router violations
    mask: repaired, touched nets: setup 3.055 hold 0.334
    mask: repaired: 1 touched nets over a limit
    mask: added mask_eco_1 sg13g2_nor2b_1 at (523.20, 684.18) um
    mask: added load_slew20231 sg13g2_buf_2 at (523.68, 676.62) um
    mask: cells added 2, removed 0, nets rerouted 4

In this layout ``cal_accumulate`` and ``s3_accumulate`` sit in the west strip at about (473, 1620)
um, level with ``u_hist0``, while the mask bit's register is in the channel below ``u_cal``. Each
branch of the gate therefore runs about 1 mm. The repair buffered the gate's output, but the input
branch from ``cal_accumulate`` still ends at 1.02 ns of slew at the gate (``mask_eco_1/B_N``),
against the flow's own target of 1.0 ns. The kit's limit, which sign-off judges, is met
(``signoff-eco-03``: electrical 19 of 19), and the touched nets keep 3.05 ns of setup and 0.33 ns
of hold. A buffer halfway along that branch would meet the flow's target too; the layout script
repairs only the touched nets' own drivers and loads, and it was left so.

.. figure:: ../doc/eco_area.png

   The ECO's gate (``mask_eco_1``) and its buffer at the west end of the channel below ``u_cal``,
   and their nets, drawn by ``make mask-picture`` on this run's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (``signoff-07``)
     - ECO layout (``signoff-eco-03``)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Cells added, removed, resized, moved (the frozen check)
     -
     - 2, 0, 0, 0
   * - Nets rerouted (the frozen check)
     -
     - 14
   * - Instances touched
     -
     - 0.0050% (at most 2%)
   * - Setup slack, worst over modes and corners
     - +0.271 ns (func, slow)
     - +0.271 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.083 ns (fast)
     - +0.083 ns (fast)
   * - Static IR drop, VDD and VSS
     - 0.22%, 0.34%
     - 0.22%, 0.34%
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Cell area
     - 689,973 um2
     - 689,991 um2
   * - Wire length
     - 4.115 m
     - 4.117 m

The register proof (``rtl``) passes on the ECO as well: 5,750 of 5,750 registers' next states
proved equal to the patched RTL. The ECO's own checks passed, among them the four-state reset
check, which now simulates the patched copy, and the project's ``equivalence-final`` check proved
the ECO's final netlist equal to the patched RTL.

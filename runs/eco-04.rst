eco-04: the trigger mask on the layout of release 1.1
=====================================================

The trigger-mask ECO of the release run, built by the same clean ``make signoff`` as ``final-07``
(commit 319fdbe) on that run's final database. ``make mask`` patched a copy of the sources,
synthesized it with the frozen chip's script and compared the new netlist with the frozen
database's by simulating both. As in releases 1.0 and 1.0.1, one input changed and the patch is one
gate:

::

    mask_patch: frozen 39513 cells, revised 29441 cells
    mask_patch: 9 registers of the frozen netlist are not in the new one, such as scan_lockup_0_0
    mask_patch: 1 changed pins
    mask_patch: changed u_core/u_correction/s3_accumulate$_DFF_PN0_/D
    mask_patch: 1 pins, 1 cells added, 0 removed

The RTL's new clock gates leave the patch alone, since ``s3_accumulate``, ``cal_accumulate`` and the
``cal`` pin registers keep their clocks. The layout script placed the gate in the channel below
``u_cal``, nearest its three nets, with every other cell locked:

::

    mask: channel of u_core/u_correction/u_cal/u_macro: 518.40 638.00 1302.88 688.00 um
    mask: mask_route: 3 nets routed again, 0 router violations
    mask: repair: setup 0.703142, hold 0.200979, 2 touched nets over a limit
    mask: mask_repair: 5 nets routed again, 0 router violations
    mask: repaired, touched nets: setup 4.013 hold 0.201
    mask: repaired: 0 touched nets over a limit
    mask: added mask_eco_1 sg13g2_nor2b_1 at (1103.04, 684.18) um
    mask: added load_slew31145 sg13g2_buf_4 at (1224.96, 1750.14) um
    mask: added load_slew31146 sg13g2_buf_4 at (1250.88, 680.40) um
    mask: cells added 3, removed 0, nets rerouted 5

In this layout ``cal_accumulate`` and ``s3_accumulate`` sit side by side at about (1093, 1797) um,
1.1 mm north of the mask bit's register in the channel. Both of the gate's long nets broke the slew
limit once routed, and the repair gave each a ``sg13g2_buf_4``, after which no touched
net is over a limit and the touched nets keep 4.01 ns of setup and 0.20 ns of hold. In ``eco-03``
one branch had been left at 1.02 ns of slew, against the flow's 1.0 ns.

.. figure:: ../doc/eco_area.png

   The ECO's gate (``mask_eco_1``), its two buffers and their nets, from the channel below
   ``u_cal`` up the east side of the macro column, drawn by ``make mask-picture`` on this run's
   layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (``signoff-08``)
     - ECO layout (``signoff-eco-04``)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Cells added, removed, resized, moved (the frozen check)
     -
     - 3, 0, 0, 0
   * - Nets rerouted (the frozen check)
     -
     - 31
   * - Instances touched
     -
     - 0.0076% (at most 2%)
   * - Setup slack, worst over modes and corners
     - +0.637 ns (func, slow)
     - +0.635 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.096 ns (fast)
     - +0.096 ns (fast)
   * - Static IR drop, VDD and VSS
     - 0.12%, 0.09%
     - 0.12%, 0.09%
   * - Power on the workload run, typical corner
     - 18.99 mW
     - 18.99 mW
   * - Cell area
     - 688,242 um2
     - 688,280 um2
   * - Wire length
     - 3.643 m
     - 3.647 m

The frozen check counts 31 nets rerouted where the layout script rerouted five: detailed routing of
the five also moved wires of neighbouring nets. The register proof (``rtl``) and the frozen check
pass, and the ECO's own checks passed, among them the four-state reset check on the patched copy
and the project's ``equivalence-final`` check, which proved the ECO's final netlist equal to the
patched RTL.

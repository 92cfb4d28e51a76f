eco-07: revision A in metal only
================================

The trigger-mask ECO of release 1.3, made on the final database of ``final-10`` by the clean
``make signoff`` of commit 5d7cad0 (record ``release-1.3``). The patch is the same one gate as in
release 1.2:

::

    mask_eco_1 sg13g2_nor2b_1 A = u_core/u_correction/g_static_pins[2].pins[48], B_N = cal_accumulate
    pin u_core/u_correction/s3_accumulate$_DFF_PN0_/D: cal_accumulate -> mask_eco_net_1

The layout step builds it from spares and routes in metal only:

::

    mask: cluster spare_112, 85.56 um from its cone, gives spare_112_inv spare_112_nor2
    mask: mask_eco_1 sg13g2_nor2b_1 built from sg13g2_inv_1 sg13g2_nor2_1
    mask: mask_route: 5 nets routed, 0 router violations
    mask: routed, touched nets: setup 3.025 hold 0.137
    mask: net u_core/u_correction/g_static_pins[2].pins[48] over a limit: 1 loads moved behind the
          spare buffers of spare_106, spare_107, spare_030, spare_038, spare_117, spare_096,
          spare_055, spare_101, spare_112
    mask: mask_buffer_1: 23 nets routed, 0 router violations
    mask: buffered, touched nets: setup 2.304 hold 0.138
    mask: 0 touched nets over a limit
    mask: antenna violations after the ECO: 0
    mask: spares taken 11, cells added 0, removed 0, nets routed 23

Three development runs of the step came first:

- Taking a spare off its ties stopped at once (ODB-0370): the spares are do-not-touch. The step now
  clears the mark around each rewiring and sets it again.
- Chains of spare buffers every 300 um along the straight line from ``pins[48]`` to the NOR2 left
  the chain at 1.17 ns and 1.40 ns of slew against the layout's 1 ns limit: over the macro column
  the clusters stand only in the channels, 265 to 290 um apart, and the line's steps did not follow
  them. The chain is now the shortest way through clusters with a free buffer, each step at most
  220 um, which leads it up the strip east of the history macros.
- With ``layers`` listing Metal1 to Metal5 and Via1 to Via4, the layers that the revision may
  change, the sign-off command's frozen check failed on the revision's new wires (a run with its
  own ``--out``):

  ::

      FAIL  frozen       7 of 16 items passed, 44 s
              fail layer/Metal1: 19 changes: mask_eco_1_inner (Via1_YY new at 1114.56 1702.68), ...
              fail layer/Metal2: 35 changes: _05151_ (Via2_YX new at 1245.12 1620.36), ...

  The check holds the wires of the listed layers, so the configuration lists ``TopVia1``,
  ``TopMetal1``, ``TopVia2`` and ``TopMetal2`` instead (design review, row M1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (``signoff-11``)
     - Revision A (``signoff-eco-07``)
   * - Cells added, removed, resized, moved (the frozen check)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (the frozen check)
     -
     - 54
   * - Func setup, slow corner
     - +0.789 ns
     - +0.772 ns
   * - Hold, worst
     - +0.067 ns
     - +0.067 ns
   * - Power while samples flow, typical
     - 95.53 mW
     - 95.52 mW
   * - IR drop VDD, VSS
     - 0.71%, 0.64%
     - 0.71%, 0.64%
   * - Wire length
     - 3.4761 m
     - 3.4786 m

The frozen check counts 54 nets rerouted where the step routed 23: detailed routing also moved the
wires of 31 neighbouring nets on the signal layers. A comparison of the two DEFs' nets finds the
same 54 and no clock net among them. The project's ``base-layers`` check found every GDS layer but
the signal metals and vias, the grid with its vias and every placed cell unchanged:

::

    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 81 s

It was seen to fail on release 1.2's ECO (Activ, GatPoly, Cont and the placed cells changed) and
on a copy of a base with one shape added on TopMetal2, and to pass with one added on Metal3. The
spare check on the revision holds the 849 untaken spares to their ties and gives the distance rule
unjudged (133 cells farther than 150 um from a free spare of some kind).

.. figure:: ../doc/eco_area.png

   The spares that revision A takes and the touched nets, from channel 4 below ``u_cal`` up the
   east side of the macro column to the flops north of it, drawn by ``make mask-picture`` on this
   run's layout.

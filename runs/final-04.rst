final-04: the frozen chip rebuilt for release 1.0
=================================================

The frozen chip built by ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean clone
of fa9382d, with an empty build folder. The same command went on to build the trigger-mask ECO
(``eco-01``) and to run both sign-off configurations (``signoff-05``, ``signoff-eco-01``). Its first
start, on 78d6493, stopped in routing: under ``-j2`` the routing rule ran the stock flow's global and
detailed routing side by side. The stock flow now runs ``-j1`` (fa9382d), and the run was resumed in
the same clone, reusing the synthesis, floorplan, placement and clock tree that it had built, since
their inputs had not changed.

The layout takes every change of this closure: the carry-save rows in their fences (``place-03``),
the divider guided with its loads and fed from a near tree net (``clock-01``), OpenROAD's extraction
and a 1 ns slew target in the flow (``extraction-01``), signal pins on Metal5 and every supply pin
kept (``pins-01``, ``ir-01``), and the fill scripts of ``fill-01`` and ``fill-02``.

Synthesis gave 29,228 cells without buffers and ties (30,631 in all, 5,730 registers). After scan
insertion the cells fill 52.0% of the core less the monitor corner (619,443 um2 of cells, 536,534 um2
of macros), within the target of 52 +- 2%. The flow's own figures, with OpenROAD's extraction after
routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow (ns)
     - Hold, worst corner (ns)
     - Notes
   * - Placement (ideal clocks)
     - +0.425
     - -0.689
     - was -1.570 in ``final-03``
   * - Clock tree and repair (estimated wires)
     - +0.438
     - +0.100
     - 290 repair buffers inserted and 113 removed (``final-03``: 2,207 and 2,306), 474 hold buffers
   * - Routing
     - -0.239
     - +0.032
     - global route 31 gcell edges over the adjusted capacity, all with free tracks; router DRC 0
   * - ECO
     - +0.126
     - +0.097
     - 81 slew misses of the flow's 1 ns target and the setup miss repaired, margins 0.05 ns
   * - Finish
     - +0.126
     - +0.097
     - fill cells, GDS, seal ring, Activ, GatPoly and metal fill

Routed setup reads 0.68 ns worse than after the tree, where wires were estimated, because the
estimate misses the long wires of the correction. The ECO repairs it on extracted wires, and the
final figures equal sign-off's within 1 ps (``signoff-05``). Wire length is 4.19 m. The flow took
about 25 minutes from synthesis to the filled GDS, eight of them in the finish stage.

The scan chains hold 1,426, 1,426, 1,425 and 1,425 flops, and the flush shifted them in 1,426,
1,425, 1,425 and 1,425 cycles without a bad or unknown bit.

final-07: the frozen chip for release 1.1
=========================================

The frozen chip built by ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of 319fdbe, with an empty build folder. The same command went on to build the trigger-mask
ECO on it (``eco-04``) and to run both sign-off configurations (``signoff-08``,
``signoff-eco-04``).

The build differs from ``final-06`` in the RTL, which clock-gates 1,657 more registers of ``clk``
(333d41d), in the tree step, which estimates wires from the kit's extraction rules (ecd4b65), and in
the metal fill (319fdbe). Synthesis gave 29,487 cells without buffers and ties (30,956 in all,
5,656 registers, 383 clock gates and multiplexers kept), 777 more than ``final-05``: 230 new gates
and their enables, and the mapping of the changed logic. The die, core, pads and macro places are
those of release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow (ns)
     - Hold, worst corner (ns)
     - Notes
   * - Placement (ideal clocks)
     - -8.378
     - -0.673
     - the reset tree's recovery paths, through ``buf_2`` repair buffers driving up to 320 fF; the
       tree step's repair takes them to +0.377
   * - Clock tree and repair (estimated wires)
     - +1.045
     - +0.100
     - 1,227 tree buffers from the builder, 476 hold buffers
   * - Routing
     - +0.638
     - -0.025
     - 2 gcell edges over the adjusted capacity, all with free tracks; router DRC 0
   * - ECO
     - +0.636
     - +0.096
     - limits repaired (2 buffers), then 279 and 50 hold buffers; margins 0.05 ns
   * - Finish
     - +0.636
     - +0.096
     - fill cells, GDS, seal ring, Activ, GatPoly and metal fill

The tree step's figure is the worst over its four scenes, which is that of func at the slow
corner. Routed setup came out 0.407 ns below it, against 0.326 ns in ``final-06``. The worst
routed path starts at a pin register of the ``cal`` macro in channel 4, behind one of the three
``g_static_pins`` gates, whose clock arrives 2.621 ns after the edge once routed, 0.51 ns after the
``s3_tot_rows`` register that captures it, and runs through an ``sg13g2_inv_2`` that takes 0.745 ns
into 74 fF. The tree step's estimate put that clock earlier; the first path of its report, a
recovery path of the reset tree, came out within 0.014 ns of its routed value. Run ``clock-02``
gives what was tried against the gap.

The divider's branch leads the ``clk`` registers by 0.625 ns in shift mode, and the ``clk_div2``
registers come 0.703 ns after the ``clk`` registers in func mode at the tree stage (0.45 ns in
``final-06``). All paths between the two trees meet their timing (``signoff-08``).

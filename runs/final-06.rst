final-06: the frozen chip for release 1.0.1
===========================================

The frozen chip built by ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean clone
of 5c807e4, with an empty build folder, in 48 minutes. The same command went on to build the
trigger-mask ECO (``eco-03``) and to run both sign-off configurations (``signoff-07``,
``signoff-eco-03``).

The build differs from ``final-05`` in the ECO stage alone. Synthesis, floorplan, placement, clock
tree and routing gave the same databases byte for byte, so the size against the frozen outline is
that of ``final-05``: 28,710 cells without buffers and ties (29,877 in all, 5,656 registers), 51.6%
utilization after scan insertion (610,584 um2 of cells in the core less the monitor corner, target
52 +- 2%), and four scan chains of 1,414 flops, in the frozen die of 2,237.76 um and core of
1,512.00 um.

The ECO now counts its misses again after its limit repair (5c807e4), and that count sent it on to
setup and hold repair:

::

    ECO before: slow setup 0.162 hold 0.195, fast setup 2.359 hold 0.054, ..., limits 333, antennas 0
    ECO after the limits: slow setup -0.421 hold 0.195, fast setup 2.359 hold 0.022, ..., limits 7, antennas 16
    ECO: repaired and routed again

The setup miss after the limit repair is read on the repaired nets' estimated wires and was gone
once they were routed. The repairs resized 97 cells and added 153 buffers for the limits, resized 3
cells for setup, and added 91 and then 166 hold buffers (30 and 19 cells resized) in the two hold
rounds, which end on the write data into ``u_hist0`` at +0.090 ns on estimated wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow (ns)
     - Hold, worst corner (ns)
     - Notes
   * - Placement (ideal clocks)
     - +0.568
     - -0.682
     - as ``final-05``
   * - Clock tree and repair (estimated wires)
     - +0.488
     - +0.101
     - as ``final-05``: no setup repair buffers, 413 hold buffers
   * - Routing
     - +0.162
     - +0.054
     - as ``final-05``: 3 gcell edges over the adjusted capacity, all with free tracks; router DRC 0
   * - ECO
     - +0.270
     - +0.083
     - limits, setup and hold repaired, margins 0.05 ns (``final-05``: +0.256 and +0.028)
   * - Finish
     - +0.270
     - +0.083
     - fill cells, GDS, seal ring, Activ, GatPoly and metal fill

The final figures equal sign-off's within 1 ps (``signoff-07``: +0.271 and +0.083 ns). Cell area is
689,973 um2, 2,435 um2 more than in ``final-05``, and the wire length 4.11 m. The flow took about
six minutes from synthesis to the filled GDS.

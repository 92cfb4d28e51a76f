final-10: the frozen chip with spare cells
==========================================

The frozen chip of release 1.3, built by the clean ``make signoff`` of commit 5d7cad0 (record
``release-1.3``). The RTL, synthesis and floorplan are those of release 1.2; the spare clusters of
the floorplan notes (section Spare cells) are made after the first global placement and the scan
stitching, and fixed.

::

    Spares: 119 clusters (86 on the lattice, 22 in channels, 11 to cover the rest), 833 gates and
    buffers, 27 flops (10 added to the lattice's), 357 tie cells, 238 antenna diodes

Three builds in a development tree came first:

- The first (112 clusters) sampled the rows every 10 um on every third row. The spare check,
  written from the plan, found a placed cell (``remap8655``) 151.6 um from the nearest spare
  inverter, 142.1 um from its cluster's centre, where the cover had taken 135.9 um for met. The
  samples now lie every 5 um on every row, and the cover keeps half a sample step in hand (113
  clusters).
- The plan's review (design review, rows M2 and M9) then found the rows under the partial
  blockages at the macros' ends unsampled, and channel 4 below ``u_cal`` without its own row of
  clusters. Both were mended, which gives the 119 clusters above.
- The third, with 119 clusters, went through both sign-off runs and every check. Its frozen chip
  passed (30 checks), and its revision A failed only ``record``, on the figures of release 1.2 that
  ``runs/signoff.csv`` still held. This run repeats its layout.

The spare check on the final layout:

::

    PASS  mix: 119 clusters, 27 with a flop, 0 spares in use, each to hold 7 gates, 2 diodes and 3 tie cells
    PASS  ties: 2039 spare inputs on their own cluster's ties, at most 8 pins on a tie (limit 8)
    PASS  unloaded: 860 spare outputs checked
      inv   119 free, worst  133.9 um (limit 150) at _37003_ from spare_035_inv
      flop   27 free, worst  281.6 um (limit 300) at u_core\/u_correction\/u_hist3\/u_macro_1268 from spare_023_flop
    PASS  distance: 38956 core cells, 0 unplaced, 0 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS  spare_map: 1098 spares written to build/checks/spares.csv

The spare check was seen to fail on four bad copies of a placed layout: a spare input moved onto
a functional net, a spare output given a load, a cluster without its XOR, and a cluster removed
(477 cells out of reach).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-09`` (1.2)
     - ``final-10`` (1.3)
   * - Func setup, slow corner (sign-off)
     - +0.746 ns
     - +0.789 ns
   * - Hold, worst (sign-off)
     - +0.102 ns
     - +0.067 ns
   * - Power while samples flow, typical (fast)
     - 95.86 mW (116.76 mW)
     - 95.53 mW (116.37 mW)
   * - IR drop VDD, VSS; current density
     - 0.70%, 0.65%; 68.4%
     - 0.71%, 0.64%; 58.2%
   * - Placed cells without fill, and their area
     - 39,397, 673,576 um2
     - 40,411, 683,553 um2 (1,455 spare, tie and diode cells, 13,806 um2)
   * - Utilization over the whole core, with and without the spares
     - 52.9%
     - 53.4%, 52.8%
   * - ``clk`` tree cells, mean core insertion, core spread (slow)
     - 1,871, 2.345 ns, 0.382 ns
     - 1,708, 2.498 ns, 0.381 ns
   * - Divider lead on the core registers (aim 0.9 ns at most)
     - 0.885 ns
     - 0.915 ns
   * - Scan chains
     - 1352/1352/1352/1352
     - 1352/1352/1352/1352, 27 spare flops apart

The power breakdown puts the spare, tie and diode cells under fill, antenna and tie cells at
0.000 mW; the 27 spare flops are among the register rows with their clocks tied. The divider's
lead is over its aim by 0.015 ns; every path between ``clk`` and ``clk_div2`` meets its timing.
The clock report failed once in the trial build, on the spare flops' clock pins, which carry no
clock, and now leaves registers without a clock out of the sinks.

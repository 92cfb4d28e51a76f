eco-01: the trigger mask on the frozen layout
=============================================

The trigger-mask ECO of the release run, built by the same clean ``make signoff`` as ``final-04``
(commit fa9382d) on that run's final database. ``make mask`` applied the patches in ``eco/`` to a
copy of the sources, synthesized the copy with the frozen chip's script, and compared the new
netlist with the netlist of the frozen database by simulating both from the same random register
values. One input changed, the D pin of ``s3_accumulate``. Both inputs of its new cone already
exist in the layout, so the patch is one gate:

::

    changed pins 1
    cells added 1
    cells removed 0
    pin u_core/u_correction/s3_accumulate$_DFF_PN0_/D: u_core/u_correction/cal_accumulate -> mask_eco_net_1
    added mask_eco_1 sg13g2_nor2b_1 (revised _45470_)

The layout script took the fill cells out, placed the gate in the channel below ``u_cal`` at the
point nearest to its three nets, (1294.08, 684.18) um in die coordinates, with every other cell
locked, routed the three touched nets and repaired them. The gate's output broke its slew limit
after routing, and the repair sized the gate to ``sg13g2_nor2b_2`` without adding a cell:

::

    before: slow setup 0.126 hold 0.213, fast setup 2.395 hold 0.097, ...
    mask_route: 3 nets routed again, 0 router violations
    repair: setup 2.653629, hold 0.307392, 1 touched nets over a limit
    repair added 0 cells
    repaired: slow setup 0.126 hold 0.213, fast setup 2.394 hold 0.097, ...
    repaired: 0 touched nets over a limit

In this layout ``cal_accumulate`` and ``s3_accumulate`` sit east of the macro column at about
(1825, 735) um in die coordinates, so the two branches of the gate run about 0.55 mm along the
channel's row. The finish steps of the frozen chip then wrote the GDS. The stage took about four
minutes, three of them in the finish.

``make mask-picture`` drew the gate and its nets on this run's layout. The committed picture
(``doc/eco_area.png``) now shows the ECO of release 1.0.1 (``eco-03``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (``signoff-05``)
     - ECO layout (``signoff-eco-01``)
   * - Cells added, removed, resized, moved (the frozen check)
     -
     - 1, 0, 0, 0
   * - Nets rerouted (the frozen check)
     -
     - 5 (3 of the ECO and 2 neighbours)
   * - Instances touched
     -
     - 0.0025% (at most 2%)
   * - Setup slack, worst over modes and corners
     - +0.126 ns (func, slow)
     - +0.126 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.097 ns (fast)
     - +0.097 ns (fast)
   * - Static IR drop, VDD and VSS
     - 0.21%, 0.19%
     - 0.21%, 0.19%
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Cell area
     - 700,293 um2
     - 700,306 um2
   * - Wire length
     - 4.190 m
     - 4.191 m

``make mask-equivalence`` proved the ECO's final netlist equal to the patched RTL, and the
project's ``equivalence-final`` check did so again on the netlist that the checks wrote.

An earlier trial of the stage on the database of ``final-03`` stopped in the patch step with the
present RTL, as it must, because that database predates the receivers' registered lock state
(``u_core/u_rx0/phase[2] ... has no frozen counterpart``). With the older receiver file it added
the same one gate, moved nothing and rerouted 73 nets.

During the release run, a picture command given at two threads, while the sign-off command ran at
seven, found the stages' content stamps changed by the thread count and rebuilt the frozen chip's
stages and the ECO at two threads. The layouts exported from the databases before and after that
rebuild were compared and are byte for byte the same, for the frozen chip and for the ECO.

eco-01: the trigger mask on the frozen layout
=============================================

The trigger-mask ECO was run by ``make mask`` on the final database of ``final-03``, with the
patched RTL of ``eco/rtl.patch``, on the tree of e048ad4 with the ECO stage's scripts. That database
predates c90e322, so the patched copy took ``rtl/tcs_port_rx.sv`` from 4d5e823, the RTL that the
database was built from. With the file of c90e322 the patch step stops, as it must, because the
receivers' new lock flops are not in the database:

::

    mask_patch: changed u_core/u_locked_sync0/stage1$_DFF_PN0_/D
    mask_patch: u_core/u_rx0/phase[2] of u_core/u_rx0/phase[2]$_DFF_PN0_ has no frozen counterpart

The patch step simulated the resynthesized netlist and the netlist of the frozen database from the
same random register values. One input changed, the D pin of ``s3_accumulate``. Both inputs of its
new cone already exist in the layout, so the ECO adds one gate, removes nothing and leaves every
frozen cell where it was:

::

    pin u_core/u_correction/s3_accumulate$_DFF_PN0_/D: u_core/u_correction/cal_accumulate -> mask_eco_net_1
    added mask_eco_1 sg13g2_nor2b_1 (revised _45157_)

The gate sits at the west end of the channel below ``u_cal`` (523.20, 684.18 um in die
coordinates), the point of the channel nearest to its three nets. Note that the layout keeps
``cal_accumulate`` and ``s3_accumulate`` 860 um north of that channel, beside ``u_hist0``, so two of
the three nets run the height of the macro column. After routing, the gate's output broke its slew
limit (3.13 ns against 2.51 ns), and the repair of the touched nets resized the gate to
``sg13g2_nor2b_2``. The router rerouted 73 nets in all, the three of the ECO and 70 neighbours, and
left no violation.

.. figure:: ../doc/eco_area.png

   The ECO's gate (``mask_eco_1``) below ``u_cal``, the register that it feeds, and its three
   rerouted nets, from ``make mask-picture`` on this run.

Results
-------

The whole sign-off of ``signoff/blesbok_tcs_eco.toml`` on this layout took 43 minutes at three
threads. 28 checks passed, and three failed for reasons outside the ECO: ``crossings`` (the layout
predates c90e322, whose entry for ``u_core.u_rx*.locked`` it cannot match), ``routing`` (the 49 pad
connections on TopMetal2, as on the frozen layout) and ``record`` (``runs/signoff.csv`` has no row
for the ECO yet).

::

    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2274 s
    PASS  lvs          26 of 26 items passed, 924 s
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL blesbok_tcs_eco (not signed off): 28 passed; failed: crossings, routing, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (``signoff-04``)
     - ECO layout
   * - Cells added, removed, resized, moved
     -
     - 1, 0, 0, 0
   * - Instances touched, of 39,897
     -
     - 0.0025% (at most 2%)
   * - Nets rerouted
     -
     - 73
   * - Setup slack, worst over modes and corners
     - +0.176 ns (func, slow)
     - +0.177 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.099 ns (shift, fast)
     - +0.099 ns (shift, fast)
   * - Static IR drop on VDD
     - 0.39% (4.69 mV)
     - 0.39% (4.69 mV)
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Cell area
     - 683,396 um2
     - 683,408 um2
   * - Wire length
     - 4.11 m
     - 4.12 m

The stage took 17 minutes: 10 s for the patch, 25 s for the layout and 16 minutes for the finish,
most of it in the kit's fill script. A second run from the same database reproduced the final DEF
byte for byte.

Rerun on the current flow
-------------------------

The stage ran again on the tree of a6f5557, whose routed stages extract with OpenROAD and hold every
net to 1 ns of slew. Its slack before the change then agrees with sign-off's (+0.175 ns setup,
+0.099 ns hold). The repair of the touched nets added two buffers for the new limit, so that run
added three cells and rerouted five nets, 91 with the router's neighbours. The pin net of bit 48
stays 0.03 ns over the flow's 1 ns limit, which no sign-off limit asks for. The checks ``frozen``,
``placement``, ``equiv``, ``slack`` and ``electrical`` passed on that layout (+0.177 ns setup,
+0.099 ns hold). The finish and its GDS completed, but the parasitics of the hand-off views
stopped, because ``scripts/handoff_spef.tcl`` still writes the SPEF from an extraction in its own
session.

Not checked
-----------

``make mask-equivalence`` proved the ECO's final netlist equal to the patched RTL. Against the
unpatched RTL the same run ends without a proof (exit 2) and fails. The crossings check cannot pass
on a layout older than c90e322, and the ECO was not run on a frozen layout rebuilt from that RTL.

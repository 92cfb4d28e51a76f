place-04: reset trees by plan, and the estimates' wire model
============================================================

Placement is timed with ideal clocks. In release 1.1 it ended at -8.378 ns (TNS -9,123 ns), and
only the repair after the clock tree cleared it, so placed timing could not judge a change. The
goal of this run was a placed worst slack within 0.3 ns of the routed one, with the reset nets
buffered by plan.

Cause
-----

The worst placed paths were not the reset trees' recovery paths, which the records of release 1.1
gave as the cause, but paths of ``clk``:

::

    u_core/u_summer/g_bank[1].g_cell[11].accumulator[22]$_DFF_PN0_/D   6.88   15.25   -8.38 (VIOLATED)
    u_core/u_correction/g_static_pins[0].pins[62]$_DFF_PN0_/RESET_B    6.82    9.53   -2.71 (VIOLATED)

The first starts at ``u_regs/restart``. Both were made by the detailed placer, which keeps every
cell that belongs to no placement guide out of the guides' boxes. The stock legalization after
global placement moved about 1,400 such cells (repair buffers and the synthesized reset trees) by
100 to 847 um, and the second legalization, after the placement repair, moved cells that the
repair had just timed by up to 1,404 um.

Fix
---

- The guides are dropped at the start of the placement repair instead of at its end, so that the
  repair works on the final positions and its legalization moves nothing.
- ``flow/reset_tree.tcl`` finds the ten reset synchronizers by structure, removes the 628 buffers
  and inverters that synthesis put on their outputs, and builds a tree on each output by place:
  groups of at most eight loads, a ``buf_4`` at the middle of each group and ``buf_8`` above. The
  core reset has 3,881 sinks on 565 buffers in five levels, 650 buffers in all. Sinks in a guide
  are grouped within it, and the tree is kept from the placement repair, which had sized it down to
  ``buf_1`` and rebuilt its top into chains, and released after it.
- ``flow/wire_rc.tcl`` gives the estimates at placement and at the clock tree step the wire model
  of the routed extraction: each signal layer's resistance and capacitance from the kit's
  extraction rules, with each corner's capacitance scale (1.12 slow, 0.88 fast). The platform's
  single values had no scale, and the tree step's own reading of the rules applied none either, so
  the tree step read setup about 0.6 ns better than extraction and its repair sized cells down
  against it.

Results
-------

Func setup at the slow corner, one build each at seven threads. The first five rows are on the RTL
of release 1.1, the last two on that of release 1.2 (``power-04``).

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 14 12

   * - Variant
     - Placed (ns)
     - Tree step (ns)
     - Routed (ns)
     - Hold after ECO (ns)
     - Congested gcell edges
   * - Release 1.1
     - -8.378
     - +1.045
     - +0.638
     - +0.096
     - 2
   * - Reset trees alone
     - -1.839
     - +1.089
     - +0.495
     - not run
     - 1
   * - Reset trees, guides dropped before the first repair
     - +1.151
     - +0.944
     - -0.004
     - not run
     - 227
   * - Reset trees, guides dropped before the placement repair
     - +1.190
     - +1.121
     - +0.384
     - +0.103
     - 4
   * - As above, with the wire model at placement
     - +1.252
     - +1.318
     - +0.675
     - +0.103
     - not recorded
   * - Release 1.2 RTL on the flow of release 1.1.1
     - +0.273
     - not recorded
     - +0.232
     - +0.097
     - not recorded
   * - Release 1.2 RTL, reset trees and the wire model at placement and at the tree step
     - +1.250
     - +1.257
     - +0.746
     - +0.102
     - not recorded

With the wire model at placement alone, the core registers of ``clk`` spread by 0.403 ns at the
slow corner, over the clock report's 0.4 ns limit, so the tree step takes it too. On the RTL of
release 1.1 that gave routed setup of +1.324 ns with a tree of 1,399 cells against 837, and on the
RTL of release 1.2 the last row, with the core registers spread by 0.382 ns.

The gap that is left
--------------------

On the last row placement reads +1.250 ns and the routed layout +0.746 ns, a gap of 0.504 ns, so
the 0.3 ns goal is **missed**. The tree step reads +1.257 ns, within 0.01 ns of placement, so the
gap opens at routing. Placement's worst paths are the history macros' read data into their pin
registers (+1.25 ns), which the macros' own clock to output sets, and the A3 carry-save rows
(+1.30 ns); the routed worst path is an A5 sum bit, ``s5_difference[14]`` (+0.746 ns). Measured on
the RTL of release 1.1, about 0.15 ns is wire that the estimate does not foresee, since nets
estimated above 0.1 pF extract 14% higher on average, and about 0.12 to 0.18 ns is the real clock
against the ideal one. The reset trees' recovery paths no longer bind: +1.57 ns placed and
+1.34 ns routed in the fourth row.

What was not run
----------------

The variants on the RTL of release 1.1 went through routing and the ECO stage only, without
sign-off. Each variant was built once, so the differences between the routed figures of similar
variants are not shown to be systematic.

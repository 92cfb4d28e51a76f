clock-02: the clk tree by plan, its trials, and why the release keeps the builder's tree
========================================================================================

The clock and power plan in the floorplan notes asks for a ``clk`` tree of the project's own: a
trunk from the pad to the middle of the sinks, an H-tree of inverters on Metal4 and Metal5 down to
regional hubs, taps at the hubs, and the tree builder only below the taps. Its targets are a mean
core-register insertion of at most 1.8 ns, a core-register skew of at most 0.3 ns and at most 800
tree cells, in mode ``func`` at the slow corner. Release 1.0.1 (``signoff-07``) has 2.601 ns,
0.227 ns and 1,016 cells by the clock report's count (buffers, inverters and delay cells from the
pad to the registers; the tree builder's own log counts 1,500 for all its trees).

This run records six structures that were tried, each a step on from the one before, and the
independent review of the plan (design review, rows C1 to C12). The trials were built from the
placed database of release 1.0.1 or of the gated RTL (commit 333d41d) in a scratch tree, through
routing, with seven threads. The figures are the clock report's, on the flow's own extraction of
the routed wires (max RC, func, slow), except where the table says "tree stage", which is the
layout tool's estimate after the tree. The code of the last structure is commit 94841d9; the code
of the earlier ones was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 10 28

   * - Structure
     - RTL
     - Mean (ns)
     - Spread (ns)
     - Cells
     - Why it was left
   * - Trunk and 64 taps by halving the sinks, builder below each tap
     - 1.0.1
     - 2.54 (tree stage)
     - 1.63 (tree stage)
     - not counted
     - The builder balances each tap's tree alone, and gated registers came up to 1.3 ns late.
   * - As before, each kind of sink given as many levels as the stages behind it
     - 1.0.1
     - 2.14 (tree stage)
     - 2.10 (tree stage)
     - not counted
     - Stage counts are no measure of time: the builder put up to 15 delay buffers behind some taps.
   * - H-tree of inverters over the sinks' box, hubs with register and gate taps, gates copied to
       eight pins within 100 um, taps balanced to the 90th percentile
     - 1.0.1
     - 2.136
     - 0.329
     - 629 and 473 gates
     - Copies of clock gates fail equivalence and the trigger-mask patch (C2, C3), and X1 gates
       break the clock-pin slew limit (C1).
   * - As before on the gated RTL, gates copied within 150 um, taps balanced to the gate taps'
       median
     - 333d41d
     - 1.973
     - 0.565
     - 257 and 636 gates
     - As before.
   * - As before without copies, the builder behind every gate, macros on gate taps, test
       multiplexers on a tap at the root (commit 94841d9)
     - 333d41d
     - 2.230
     - 0.694
     - 1,168
     - Spread over the 0.4 ns budget, digitizer trees spread 0.62 to 0.67 ns, more cells than 1.0.1.
   * - Trunk, then the builder from the root over every net
     - 333d41d
     - 2.142
     - 0.994
     - 1,156
     - The builder does not balance the nets that it is given one against another.
   * - The builder's own tree as in 1.0.1, estimates from the extraction rules (release)
     - 333d41d
     - 2.522
     - 0.328
     - 900
     - Kept.

Cause
-----

Three properties of the kit and the tree builder decide the outcome.

- The kit has one clock gate, ``sg13g2_slgcp_1``, of the smallest drive. It reaches 163 ps of
  rising slew into 23 fF at the slow corner with no wire, so eight register clock pins and their
  wire need a buffer behind the gate to stay within the 150 ps clock-pin limit at the typical
  corner. A gate and that buffer then come a stage after a register tap's own level.
- The tree builder balances the trees that it builds from one net, and balances branches behind
  gates against the rest only inside such a tree. Trees on the nets that a plan hands it (its
  ``-clk_nets``) come out with their own latencies, 0.38 to 0.71 ns apart in the first trial.
- With the gated RTL, 367 gates clock most of the core registers (1,657 more than in 1.0.1). The
  gated registers therefore set the late end of the spread, and every structure that keeps gates
  at the leaves must either delay the other registers to them or build the gated branches earlier.

The H-tree itself worked as planned. At the slow corner its three levels took about 0.87 ns, the
trunk 0.44 ns and the pad 0.47 ns, so a register tap arrived at about 1.8 to 2.0 ns before any
balancing. The plan's own budget of about 1.9 ns was therefore missed by a little, the 1.8 ns
target by about 0.2 ns, before the gated branches were balanced in.

Release
-------

The release keeps the tree builder's tree, with the channel branches and the divider's branch of
release 1.0.1. The tree step now estimates wires from the kit's extraction rules, which changed the
builder's tree and the repair after it. In the trials on the gated RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree step's estimate
     - Routed setup (ns)
     - Spread (ns)
     - Cells
   * - One resistance and capacitance a layer, as 1.0.1
     - +0.032
     - 0.426
     - 1,399
   * - The kit's extraction rules
     - +0.638
     - 0.328
     - 900

The targets are therefore missed. The figures of the release are those of ``final-07`` and
``signoff-08``, and the README lists the three targets as open.

Correlation
-----------

The job also asks routed func setup at the slow corner to come within 0.2 ns of the tree step's
estimate. Release 1.0.1 had +0.488 ns at the tree step and +0.162 ns routed, a gap of 0.326 ns.
Three settings of the tree step were built on the gated RTL, each through routing:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree step
     - Tree step (ns)
     - Routed (ns)
     - Gap (ns)
   * - Estimates from one resistance and capacitance a layer, as 1.0.1
     - +0.101
     - +0.032
     - 0.069
   * - As before, and the stage timed on a global route of every net
     - +0.345
     - +0.032
     - 0.313
   * - Estimates from the kit's extraction rules (release)
     - +1.045
     - +0.638
     - 0.407

The first meets the correlation target but leaves final setup at +0.168 ns, below release 1.0.1's
+0.271 ns, and the core registers' spread at 0.426 ns, over the clock report's 0.4 ns budget. The
release takes the third, which routes with the most setup. Its gap lies in the clock of the worst
routed path's launching register, a gated pin register of ``u_cal`` in channel 4, which the tree
step placed earlier than the routed tree does (``final-07``).

What was not done
-----------------

- No structure put the gate taps one level above the hubs with a buffer of the plan's own behind
  each gate, which the review proposes (C5) and which would keep the builder out of the gated
  branches. It was not built for lack of time.
- The trials' sign-off was not run. Only the release's layout was signed off.

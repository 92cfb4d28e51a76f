power-04: the history kept in place
===================================

The plan of the floorplan notes (section Power while samples flow) keeps each history sample in
the place of its crossing, so that a sample writes one half of one history macro instead of all
four, and drops the stage copies of the history. Its target is the power while samples flow at
least 10% below release 1.1.1's 113.25 mW, so 101.93 mW or below, with func setup at the slow
corner at least +0.271 ns. Two layouts were built from it in a worktree, each through the flow to
the filled GDS at seven threads, and each judged with ``signoff run --only power,ir,slack`` (the
second with ``clocks`` too) in its own ``--out`` folder.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Build
     - Power, typical (mW)
     - Func setup, slow (ns)
     - Worst hold (ns)
     - Drop, VDD and VSS
   * - Release 1.1.1 (``signoff-09``)
     - 113.25
     - +0.637
     - +0.096
     - 0.844%, 0.788%
   * - Attempt 1: the RTL of 114cab8 on the flow of release 1.1.1
     - 96.35 (-14.9%)
     - +0.231, **below +0.271**
     - +0.097
     - 0.696%, 0.638%
   * - Attempt 2: the same RTL with the reset trees and wire model of 3a47146
     - 95.86 (-15.4%)
     - +0.746
     - +0.102
     - 0.699%, 0.646%

Attempt 1 met the power target but not the setup target. Its worst path ends at an A5 sum bit of
the correction unit, after the tree step's repair had sized cells down against an estimate that
read setup about 0.6 ns better than the routed extraction (``place-04``). Attempt 2 adds the reset
trees by plan and the extraction's wire model to the estimates at placement and at the tree step,
and meets both. It is the layout that release 1.2 built again from a clean clone: the final DEF of
``final-09`` is the same, byte for byte, so the figures below are those of the release.

Attempt 2 by group, over the window at the typical corner, beside release 1.1.1 (``power-03``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.1.1 (mW)
     - Attempt 2 (mW)
     - Change (mW)
   * - Clock tree buffers and inverters
     - 3.606
     - 3.100
     - -0.506
   * - Clock wire, wire and sink pin shares
     - 5.252
     - 5.677
     - +0.425
   * - Register clock pins
     - 12.036
     - 10.509
     - -1.527
   * - Clock gates, lockup latches and clock multiplexers
     - 1.174
     - 1.026
     - -0.148
   * - Registers, less clock pins
     - 9.865
     - 7.908
     - -1.957
   * - Logic
     - 14.801
     - 13.017
     - -1.784
   * - Macros
     - 45.664
     - 33.772
     - -11.892
   * - Pads
     - 20.854
     - 20.853
     - 0
   * - **Total**
     - **113.250**
     - **95.861**
     - **-17.389 (-15.4%)**

At the fast corner (1.32 V, -40 C) the project's script gives 116.76 mW, against 138.14 mW for
release 1.1.1.

By unit, the history falls from 37.94 to 20.31 mW: its macros from 30.37 to 18.46 mW and its
registers from 5.08 to 1.28 mW, as the stage copies of the history went and the write data loads
one half a sample. The correction unit rises from 14.55 to 15.74 mW, with the place selects
(``s2_select``, 64 flops, 0.32 mW of clock pins) and the zero masks. The coefficients, the
calibration and the pads are unchanged.

The macros' saving, 11.89 mW, is below the plan's 13.0 mW. Release 1.1.1's figure counted each
history port at the square of its rate, 95% of it, so its writes read about 0.8 mW under their
energy; the read ports are now counted at their rate, about 0.3 mW more; and the idle write ports
draw about 0.2 mW through their held ``WEN`` pins, as the kit's view gives. The registers saved
3.5 mW (1.53 mW of clock pins and 1.96 mW of data pins) against the 2.8 mW planned, and the logic
1.8 mW, which the plan did not count.

Current density on attempt 2 is 68.4% of the limit at worst (Metal1), and the project's clock
report passes with the core registers of ``clk`` spread by 0.382 ns at the slow corner, within
the 0.4 ns limit and over the plan's 0.3 ns target.

clock-01: the clk tree by group, its skew target and the divider's place
========================================================================

The clock report of ``signoff-03`` gave ``clk`` 1.162 to 2.690 ns of insertion over 4,021 sinks at
the slow corner, a spread of 1.328 ns. The report now breaks ``clk`` down by group in both modes at
both corners: the core registers, the clock pins of each macro, the divider, the registers at the
ports, the lockup latches and, in mode ``shift``, the registers behind each test clock mux. This run
reads that breakdown on the layout of ``final-03`` and on two builds of commit 50b2eef taken to the
ECO stage with three threads: the committed flow (before) and the flow with the changes below
(after). Both builds are timed on the flow's own extraction of the routed wires, ``final-03`` on the
sign-off parasitics.

Cause
-----

On ``final-03`` the core registers spread by 0.300 ns, within the 0.4 ns that the floorplan document
now sets for them. The 1.328 ns came from two other groups:

::

    core registers             4008      1.992      2.518      2.690    0.300
    divider                       1      1.162      1.363      1.363    0.000
    macro u_hist0                 2      1.756      2.102      2.102    0.001

The divider must lead the core registers by its clock to output, the ``clk_div2`` multiplexer and
the ``clk_div2`` tree, about 1.0 ns, so that the ``clk_div2`` registers meet them. Its branch was
the weak part. The search for a tree net with room for the branch walked through buffers only, and
the tree builder puts inverters on the upper levels, so the root was the only net that it found:

::

    Divider branch: clk registers at 2.542 ns, 1 tree nets with room for the branch
    Divider branch: 5 buffers in series, divider at 1.650 ns

The branch was then the pad's net and a chain of buffers in series, all set at the multiplexer,
whose delay does not follow the routed tree. The lead aimed at 0.9 ns and came out at 1.155 ns on
``final-03``. The divider itself was moved to the multiplexer after placement, 240 to 450 um on
average from its data loads and over 600 um from its scan neighbours. The history macros' clock pins
sat about 0.4 ns ahead of the core registers, which is skew that the tree builder spends on the read
path from the macros on purpose.

Fix
---

- The branch search follows buffers and inverters and keeps the nets of the root's polarity within
  300 um of the divider (``DIVIDER_TAP_REACH``). After: 33 nets with room, the branch from
  ``clknet_7_3_0__00450_`` with no buffer in series, the ``clk_div2`` registers 0.031 ns after the
  clk registers at the tree stage.
- The divider is no longer moved after placement. A guide of 40 x 40 um at the middle of the
  transmitter holds the divider, the ``clk_div2`` multiplexer and the gates that the divider drives
  during global placement, so scan stitching also finds it near neighbours.
- The skew target of the core registers, 0.4 ns at the slow corner, is derived in the floorplan
  document from the setup budget, and the clock report fails above it.

The tree builder's own settings are unchanged. Building the tree without timing and bounding its
skew at 0.3 ns (``-no_timing -max_skew 0.3``) brought the core registers to 0.252 ns and the macros
into their spread, but it took 222 more clock cells and 432 more hold buffers, and raised the mean
insertion by 0.06 ns over the committed flow. Other tries, judged at the tree stage on estimated
wires, were later or wider: no channel branches (macros up to 0.8 ns early),
``-distance_between_buffers`` of 160 and 400 um (insertion up to 4.8 ns), a larger cluster diameter
(22 levels), buffers without inverters (insertion 3.7 ns), and the divider's lead as pin latency
with ``-latency_as_skew`` (core registers 0.53 ns).

Results
-------

Mode ``func``, mean and spread of the late arrivals of ``clk`` (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18 18

   * - Group
     - final-03, slow
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - All sinks: min early to max late, spread
     - 1.162 to 2.690, 1.328
     - 1.268 to 2.783, 1.305
     - 1.165 to 2.615, 1.160
     - 0.521 to 1.245, 0.640
     - 0.554 to 1.234, 0.516
   * - Core registers
     - 2.518 / 0.300
     - 2.564 / 0.342
     - 2.428 / 0.325
     - 1.138 / 0.174
     - 1.124 / 0.191
   * - ``u_cal`` clock pins
     - 2.447 / 0.000
     - 2.431 / 0.000
     - 2.324 / 0.000
     - 1.092 / 0.000
     - 1.098 / 0.000
   * - ``u_coef0`` clock pins
     - 2.414 / 0.000
     - 2.180 / 0.000
     - 2.286 / 0.000
     - 0.970 / 0.000
     - 1.067 / 0.000
   * - ``u_coef1`` clock pins
     - 2.414 / 0.000
     - 2.180 / 0.000
     - 2.287 / 0.000
     - 0.970 / 0.000
     - 1.067 / 0.000
   * - ``u_hist0`` clock pins
     - 2.102 / 0.001
     - 2.165 / 0.000
     - 1.700 / 0.000
     - 0.971 / 0.000
     - 0.784 / 0.000
   * - ``u_hist1`` clock pins
     - 2.097 / 0.000
     - 2.169 / 0.001
     - 1.700 / 0.000
     - 0.972 / 0.000
     - 0.784 / 0.000
   * - ``u_hist2`` clock pins
     - 2.151 / 0.000
     - 2.105 / 0.000
     - 1.773 / 0.000
     - 0.928 / 0.000
     - 0.850 / 0.000
   * - ``u_hist3`` clock pins
     - 2.150 / 0.000
     - 2.105 / 0.000
     - 1.774 / 0.000
     - 0.928 / 0.000
     - 0.850 / 0.000
   * - Divider
     - 1.363 / 0.000
     - 1.477 / 0.000
     - 1.455 / 0.000
     - 0.606 / 0.000
     - 0.719 / 0.000
   * - Lockup latches
     - 2.405 / 0.066
     - 2.498 / 0.197
     - 2.325 / 0.034
     - 1.109 / 0.109
     - 1.080 / 0.069
   * - Port registers
     - 2.460 / 0.000
     - 2.475 / 0.000
     - 2.328 / 0.000
     - 1.109 / 0.000
     - 1.102 / 0.000

Mode ``shift``, the groups that differ from mode ``func`` (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Before, slow
     - After, slow
     - Before, fast
     - After, fast
   * - All sinks: min early to max late, spread
     - 1.268 to 2.783, 1.305
     - 1.165 to 2.615, 1.160
     - 0.521 to 1.245, 0.640
     - 0.554 to 1.234, 0.516
   * - Behind ``g_port[0].u_dig_mux``
     - 2.594 / 0.142
     - 2.448 / 0.206
     - 1.147 / 0.071
     - 1.102 / 0.087
   * - Behind ``g_port[1].u_dig_mux``
     - 2.568 / 0.207
     - 2.384 / 0.179
     - 1.168 / 0.089
     - 1.085 / 0.086
   * - Behind ``g_port[2].u_dig_mux``
     - 2.581 / 0.202
     - 2.441 / 0.208
     - 1.176 / 0.095
     - 1.150 / 0.076
   * - Behind ``g_port[3].u_dig_mux``
     - 2.587 / 0.168
     - 2.434 / 0.184
     - 1.189 / 0.089
     - 1.146 / 0.083
   * - Behind ``u_div2_mux``
     - 2.611 / 0.064
     - 2.485 / 0.066
     - 1.147 / 0.037
     - 1.161 / 0.032
   * - Behind ``u_spi_mux``
     - 2.585 / 0.131
     - 2.404 / 0.084
     - 1.156 / 0.056
     - 1.084 / 0.039
   * - Lockup latches
     - 2.483 / 0.197
     - 2.316 / 0.100
     - 1.114 / 0.109
     - 1.071 / 0.100
   * - Port registers
     - 2.562 / 0.171
     - 2.383 / 0.203
     - 1.148 / 0.076
     - 1.089 / 0.119


After the change the spread of all sinks is the divider's lead over the latest core register
(2.615 - 1.455 ns). The lead itself is what the ``clk_div2`` registers need, and in mode ``shift``
the divider stays 0.93 ns ahead of the mean of the registers at the ports, against the 1.2 ns that
sign-off allows. The mean insertion of the core registers fell by 0.136 ns at the slow corner and
their latest arrival by 0.168 ns with the same tree settings, now that the pad's net no longer
drives the divider's chain.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Core registers, spread at slow / fast (ns)
     - 0.342 / 0.174
     - 0.325 / 0.191
   * - Core registers, mean and latest insertion at slow (ns)
     - 2.564, 2.783
     - 2.428, 2.615
   * - Tree levels, clock buffers made by the tree builder
     - 18, 1,644
     - 18, 1,527
   * - Clock cells in the ECO layout (area)
     - 1,666 (21,571 um2)
     - 1,544 (20,026 um2)
   * - Hold buffers at the tree stage, at the ECO
     - 239, none
     - 270, none
   * - Tree stage: func setup WNS at slow, hold WNS (ns)
     - +0.981, +0.100
     - +0.688, +0.100
   * - ECO: func setup WNS at slow (ns)
     - +0.670
     - +0.327
   * - ECO: hold WNS at slow, fast, shift slow (ns)
     - +0.186, +0.053, +0.158
     - +0.226, +0.059, +0.080

Setup and hold are met in all four scenes after repair, and the ECO stage found nothing to mend in
either build. Between two placements of the same settings the slow setup WNS after the ECO moved by
0.4 ns, so the setup figures above do not rank the two builds.

The divider's distances, between cell centres along the rows and columns:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Data loads, mean and farthest (um)
     - Scan hop in, out (um)
     - To the ``clk_div2`` multiplexer (um)
   * - ``final-03``
     - 238, 557
     - 807, 827
     - 18
   * - Before, ECO
     - 448, 699
     - 674, 614
     - 11
   * - After, placement
     - 28, 47
     - 24, 29
     - 43
   * - After, ECO
     - 34, 57
     - 24, 29
     - 42

Unchecked and failed
--------------------

The sign-off command was not run on the new layout, so its clock, port skew and slack checks are
unchecked. The breakdowns of both builds use the flow's extraction, not the sign-off parasitics. The
insertion was not cut further: the core registers at the north pads lie about 2.8 mm from the
south-east clock pad, and a trunk of the project's own was not tried. At the earlier commit d2f9a80
detailed placement failed (DPL-0036, 71 sites short in the adder tree's guide), and the trials of
the tree settings ran there with that guide 12 um taller in a scratch copy. The figures above come
from 50b2eef, which needs no such change.

The clock report was seen to fail with a limit of 0.2 ns on the after layout and with an unknown
mode:

::

    FAIL clock_report: core registers of clk spread 0.325 ns in mode func at the slow corner, over 0.2 ns
    FAIL clock_report: MODE is capture, not func or shift

clock-03: four structures of the clk tree by plan, at the tree stage and on global routes
==========================================================================================

The targets for the ``clk`` tree of the frozen chip are at most 1,100 tree cells, a mean
core-register insertion of at most 2.2 ns and a core-register spread of at most 0.3 ns, in mode
``func`` at the slow corner. Release 1.4 has 1,708 cells, 2.498 ns and 0.381 ns (``signoff-12``).
The plan is in the floorplan notes, section Clocks, "Plan of the clk tree", and an independent
review of it is in the design review, rows D1 to D11.

Each structure was built by ``make clock-trial`` at commit 2284618 on the placed layout of release
1.4's clean build (commit 283d547), at four threads. A trial builds the
plan's tree and the tree builder's trees below the test multiplexers, balances the plan's cells by
measured arrival, reports, then routes globally and reports again. No timing repair runs, so the
setup and hold of a trial are not release figures. The figures below are those of
``build/clock_trial/NAME/clock_trial.rpt``: the 3,715 register clock pins that ``clk`` reaches in
mode ``func`` (the core registers and the divider; the macros apart), estimated from placement at
the tree stage and from the global routes after it.

.. list-table::
   :header-rows: 1
   :widths: 14 32 27 27

   * - Structure
     - Settings (``CLOCK_TRIAL_SETTINGS``)
     - Tree stage: cells, mean, 1% to 99%, spread (ns)
     - Global route: mean, 1% to 99%, spread (ns)
   * - 1, ``s1``
     - none: gate taps one level above the register taps for each level of buffers behind the
       gate (design review, C5)
     - 920, 2.213, 2.022 to 2.804, 0.814
     - 2.071, 1.784 to 2.845, 1.091
   * - 2, ``s2``
     - ``CLOCK_GATE_PLACE=hub``: every gate at the hubs, a second buffer stage for the free
       registers
     - 945, 2.447, 2.309 to 2.885, 0.649
     - 2.190, 2.035 to 2.571, 0.720
   * - 3, ``s3``
     - ``CLOCK_LEVELS=4 CLOCK_GATE_SPINE_SPAN=700``: four levels, and spine buffers behind the 29
       gates whose registers stretch over 700 um
     - 1,117, 2.281, 2.131 to 2.810, 0.797
     - 2.141, 1.931 to 2.869, 0.989

At the fast corner the spreads were 0.434, 0.383 and 0.383 ns at the tree stage and 0.738, 0.547
and 0.672 ns on the global routes. The worst clock-pin slew at the slow corner was 0.282, 0.330 and
0.438 ns at the tree stage, over the 150 ps limit in all three. Global routing ended with 1, 17 and
18 gcell edges over their adjusted capacity, all with free tracks.

Arrival by level, structure 1
-----------------------------

The arrival of the rising clock edge at the outputs of each level's cells, mean and range (ns), at
the tree stage. The plan's budget is for the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - Level
     - Plan, slow
     - Built, slow
     - Built, fast
   * - Pad
     - 0.47
     - 0.446
     - 0.181
   * - Trunk end (root)
     - 0.91
     - 0.971
     - 0.376
   * - Level 1
     - \-
     - 1.376 (1.294 to 1.453)
     - 0.583 (0.536 to 0.642)
   * - Level 2
     - \-
     - 1.646 (1.454 to 1.845)
     - 0.722 (0.601 to 0.828)
   * - Level 3
     - 1.5 to 1.8
     - 1.825 (1.607 to 1.959)
     - 0.803 (0.673 to 0.884)
   * - Register taps
     - \-
     - 1.920 (1.768 to 2.018)
     - 0.840 (0.734 to 0.908)
   * - Gate taps
     - \-
     - 1.715 (1.431 to 2.122)
     - 0.748 (0.593 to 0.937)
   * - Buffers behind the gates
     - \-
     - 2.103 (1.845 to 2.615)
     - 0.906 (0.758 to 1.173)
   * - Register leaves
     - 2.0 to 2.3
     - 2.098 (1.996 to 2.233)
     - 0.898 (0.822 to 0.992)
   * - Leaves behind the gates
     - 2.0 to 2.3
     - 2.227 (2.042 to 2.810)
     - 0.945 (0.833 to 1.256)

The trunk and the branches came in on the plan's budget, and the mean met the 2.2 ns target within
13 ps. The spread did not.

Why each structure was left
---------------------------

- Structure 1. The gates with two levels of buffers (150 of 303, since most gates' registers span
  more than 150 um) hang on level 1, whose four nodes cover a quadrant each. Their gate taps then
  drive gates spread over hundreds of micrometres, and a level 1 node drives eight loads over a
  quadrant: in a development build, up to 0.43 ns of slew at a gate tap's input and 0.36 ns at a
  gate's clock pin. The latest registers, 2.81 ns,
  are the channel registers ``g_static_pins`` and ``g_history_pins`` behind gates of 64 registers
  along a 780 um channel. Balancing brought the early registers from 1.77 to 2.00 ns, but it can
  only change a cell's drive or slow it, and it did not bring the latest branches in.
- Structure 2. With every gate at the hubs each tap is local, and the spread is the lowest of the
  three, but the extra stage of the free registers and the gates' own delay put the mean at
  2.447 ns, over the target, and ``corr_sample`` and the channel registers ``g_static_pins`` still
  come last (2.94 and 2.89 ns).
- Structure 3. The fourth level gives the upper nodes room for the gate taps, which fan-out
  stopped in a first build with spines at 400 um (88 gates at the root, FLW-0772), but it adds 197
  cells, and the spines behind the channel gates did not bring those registers in:
  ``g_history_pins`` came last at 2.84 ns.

None beats release 1.4's tree on spread, and none meets the clock-pin slew limit, so release 1.5
keeps release 1.4's tree. The cause common to all three is that 303 clock gates of one drive, X1,
clock registers that span 287 um on average, up to 780 um along a channel, and the layout may not
copy them. A gate then needs two or three levels of buffers behind it, and either its tap hangs
high in the tree, with long weak wires, or its registers come late.

Development builds
------------------

Before the three trials, the first form of structure 1 was built five times in a scratch folder from
the same placed layout, with figures from the same kind of report (all registers of ``clk``, the
macros included). Their code was not kept; each step is in the committed code.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Build
     - Cells
     - Mean (ns)
     - 1% to 99% (ns)
   * - Buffers throughout, one size each
     - 791
     - 2.487
     - 2.085 to 3.305
   * - Inverters on the trunk and branches, every cell sized by its load
     - 782
     - 2.220
     - 1.732 to 2.886
   * - Each gate set beside its buffers, at the middle of its registers
     - 782
     - 2.128
     - 1.732 to 2.539
   * - Balancing of the register taps and the buffers behind the gates
     - 782
     - 2.159
     - 1.801 to 2.539
   * - Two levels behind each gate whose registers span over 150 um, balancing at every level
     - 920
     - 2.213
     - 2.022 to 2.804

The third build had the narrowest range but left register clock pins at 0.247 ns of slew behind
single buffers driving eight widely spread registers, which the fifth build's rule of two levels
for a wide gate cures.

The review's sizing
-------------------

After the review, structures 1 and 2 were built again with its sizing of 12 fF a unit of drive
(row D2, ``CLOCK_DRIVE_LOAD=12``), the same commit and layout, as ``s1d12`` and ``s2d12``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Trial
     - Tree stage: cells, mean, 1% to 99%, spread (ns)
     - Global route: mean, 1% to 99%, spread (ns)
   * - ``s1d12``
     - 920, 2.185, 2.010 to 2.765, 0.825
     - 2.065, 1.826 to 2.817, 1.081
   * - ``s2d12``
     - 945, 2.216, 2.078 to 2.767, 0.718
     - 2.055, 1.881 to 2.525, 0.756

The larger drives took 0.23 ns off structure 2's mean but left the spread and the worst clock-pin
slew (0.282 and 0.330 ns at the tree stage) where they were: the worst pins lie behind cells that
the sizing does not change, and the trial's report does not name them. The review's other high rows (D1, D3, D5 to D7) were not built.

Structure 4: the review's drivers and sizing
--------------------------------------------

Structure 2 was built again at commit 718757f with three of the review's fixes: a driver of its own
beside the parent for each branch wire (row D1, ``CLOCK_BRANCH_DRIVERS=1``), so that every node
drives short wires and keeps the pad's polarity; the sizing of 12 fF a unit of drive (D2); and a
spine level for each gate with more leaves than one buffer drives (D3), which then hangs straight
on the level above the hubs. The balancing now keeps the slew at every cell's loads within 0.13 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 32 27 27

   * - Trial
     - Settings
     - Tree stage: cells, mean, 1% to 99%, spread (ns)
     - Global route: mean, 1% to 99%, spread (ns)
   * - ``t8``
     - ``CLOCK_GATE_PLACE=hub CLOCK_DRIVE_LOAD=12 CLOCK_BRANCH_DRIVERS=1``
     - 1,044, 2.033, 1.933 to 2.448, 0.554
     - 1.957, 1.827 to 2.411, 0.653
   * - ``t10``
     - as ``t8``, balanced to the 95th percentile (``CLOCK_BALANCE_QUANTILE=0.95``)
     - 1,044, 2.138, 2.006 to 2.448, 0.509
     - 2.050, 1.884 to 2.322, 0.609

The drivers took 0.41 ns off structure 2's mean and brought the fast corner's spread to 0.292 ns
(``t8``) and 0.279 ns (``t10``) at the tree stage, inside the target there. At the slow corner the
spread stayed over 0.5 ns, and the worst clock-pin slew stayed at 0.266 ns (0.376 to 0.407 ns on
the global routes). Balancing to the 85th percentile (``t11``) or with a band of 0.02 ns (``t12``)
gave the same spread as ``t10``. Global routing ended with 12 gcell edges over their adjusted
capacity, all with free tracks.

Cause, read from a build with ``t8``'s settings that also printed each branch cell's arrival
(``dh8``, with a diagnostic script that was not kept) and from a development build:

- The hubs arrive from 1.393 to 1.824 ns. The latest four hang on one level 2 node in the north
  channel region, at (1,008, 1,701) um die coordinates, whose output comes at 1.514 ns, 0.16 ns
  after the mean of the level, and whose drivers and hubs add 0.18 to 0.31 ns more. Balancing can slow the other 60 hubs,
  but not within the slew limit by that much, and it cannot speed a branch that already has the
  largest drive.
- The latest registers are ``g_history_pins[1]`` (2.476 ns), behind a gate of 32 registers along a
  channel, and ``corr_sample[15]`` (2.479 ns), whose leaf, an ``sg13g2_buf_16``, drives registers
  spread so far that their clock pins saw 0.24 ns of slew in the development build.
- Splitting leaves and buffers until each spans at most 150 to 250 um (``CLOCK_GROUP_SPAN``, trials
  ``t4``, ``t7`` and ``t9``, development builds) took the tree to 1,607 to 1,773 cells and left
  registers at 2.95 ns and later, behind gates whose buffers then drove too many leaves.

Structure 4 has fewer cells than release 1.4's tree (1,044 against 1,708) and a lower mean, but not a
smaller spread (0.554 ns at the tree stage, 0.653 ns on global routes, against 0.381 ns routed), and
it breaks the clock-pin slew limit. The release keeps release 1.4's tree.

What was not done
-----------------

- No structure was routed in detail, and none was signed off, since none met the tree targets at
  the tree stage. The routed gap between the placed, tree-stage and routed setup (targets of at
  most 0.3 ns each) was therefore not measured on the plan's tree.
- No trial ran the timing repair, the divider's branch or the clock report, so no setup, hold,
  power or divider figure of the plan's tree exists.
- Revisions A and B were not rebuilt, since the frozen chip's tree is unchanged, and release 1.5
  was not made. The chips are those of release 1.4.
- The spare flops' distance to a free leaf with room was not measured on any trial.
- The review's findings (design review, rows D1 to D11) came after structures 1 to 3. Structure 4
  builds D1 to D3; D5 to D7 and D9 to D11 were not built.

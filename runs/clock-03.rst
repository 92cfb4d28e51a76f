clock-03: four structures of the clk tree by plan, and the one that was routed
==============================================================================

The targets for the ``clk`` tree of the frozen chip are at most 1,100 tree cells, a mean
core-register insertion of at most 2.2 ns and a core-register spread of at most 0.3 ns, in mode
``func`` at the slow corner. Release 1.4 has 1,708 cells, 2.498 ns and 0.381 ns (``signoff-12``).
The plan is in the floorplan notes, section Clocks, "Plan of the clk tree", and an independent
review of it is in the design review, rows D1 to D11.

Structures 1 to 3 were built by ``make clock-trial`` at commit 2284618 on the placed layout of
release 1.4's clean build (commit 283d547), at four threads, and so were the later trials at the
commits that they name. A trial builds the plan's tree and the tree builder's trees below the test multiplexers, balances the plan's cells by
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

None of these three beats release 1.4's tree on spread, and none meets the clock-pin slew limit.
The cause common to all three is that 303 clock gates of one drive, X1,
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

Structure 4 then took four more steps, each built as a trial of ``make clock-trial`` at commit
4a57f1e (``t15`` to ``t21``) or 48ba5c3 (``t26`` to ``t28``), all with
``CLOCK_GATE_PLACE=hub CLOCK_DRIVE_LOAD=12 CLOCK_BRANCH_DRIVERS=1``:

.. list-table::
   :header-rows: 1
   :widths: 10 38 26 26

   * - Trial
     - Further settings
     - Tree stage: cells, mean, 1% to 99%, spread (ns); worst clock-pin slew
     - Global route: mean, spread (ns); worst clock-pin slew
   * - ``t15``
     - balancing may slow the tree's own cells to 0.25 ns of slew (``CLOCK_NODE_SLEW``), aim at
       the 95th percentile
     - 1,044, 2.254, 2.124 to 2.448, 0.383; 0.266
     - 2.155, 0.539; 0.388
   * - ``t16``
     - as ``t15``, and a branch driver 0.05 ns late hangs two inverters higher
       (``CLOCK_REHANG_LATE``)
     - 1,044, 2.245, 2.158 to 2.322, 0.305; 0.266
     - 2.128, 0.450; 0.385
   * - ``t21``
     - as ``t16``, macro taps of two pins (``CLOCK_MACRO_TAP_PINS``), gates' leaves split to 400 um
       (``CLOCK_GROUP_SPAN``), aim at the 80th percentile
     - 1,114, 2.209, 2.147 to 2.318, 0.389; 0.112
     - 2.089, 0.594; 0.125
   * - ``t26``
     - as ``t21``, and late gates and taps of the hubs hang two inverters higher
     - 1,114, 2.205, 2.146 to 2.300, 0.212; 0.116
     - 2.089, 0.518; 0.133
   * - ``t28``
     - as ``t26``, gates' leaves split to 600 um, aim at the 75th percentile
     - 1,091, 2.197, 2.138 to 2.300, 0.253; 0.114
     - 2.083, 0.485; 0.137

The worst clock pins of ``t15`` and ``t16`` were the history macros' (0.26 ns), on taps that drove
four macro pins along a channel, and ``corr_sample[15]`` (0.24 ns); the macro taps of two pins and
the split leaves cured both. ``t26`` had the smallest spread but 14 cells over the target; ``t28``
met all three tree targets at the tree stage (1,091 cells, 2.197 ns, 0.253 ns), the only trial to
do so, and was the one routed.

Routed
~~~~~~

Commit 04a8fb2 made ``t28`` the release flow's tree (its settings in the late-stage settings, the
balancing in the repair hook). Its first clean build, stopped after routing and measured by the
clock report on the layout tool's own extraction after the ECO step, had 1,092 cells, a mean of
2.274 ns and a spread of 0.420 ns: routing moved the branches 0.167 ns further apart than the tree
stage's estimate, and the spread was over release 1.4's 0.381 ns. Commit da3c81f balances the tree
again in the ECO step on the extracted wires, leaves included (236 cells swapped), and its clean
build (``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` in a clean clone) is run
``signoff-13`` for the frozen chip. Its final DEF up to the ECO step equalled the development
build's. In mode ``func``, on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.4 (``signoff-12``)
     - Structure 4 (``signoff-13``)
   * - Tree cells (clock report)
     - 1,100
     - 1,708
     - 1,092
   * - Core registers' mean insertion, slow / fast
     - 2.2 ns (slow)
     - 2.498 / 1.167 ns
     - 2.302 / 1.073 ns
   * - Core registers' spread, slow / fast
     - 0.3 ns
     - 0.381 / 0.166 ns
     - 0.364 / 0.296 ns
   * - Setup: placed, tree stage, routed (func, slow)
     - gaps of 0.3 ns at most
     - +1.244, +1.287, +0.789 ns
     - +1.244, +1.375, +0.959 ns (gaps 0.285 and 0.416)
   * - Worst hold
     - met
     - +0.067 ns
     - +0.100 ns
   * - Divider's lead on the core registers
     - inside their range
     - 0.915 ns
     - 0.829 ns
   * - Worst register clock-pin slew, typical (sign-off)
     - 150 ps
     - 63.7 ps
     - 171.1 ps, ``scan_lockup_1_1/GATE_N``
   * - Digitizer port registers from their clock's mean, slow (sign-off)
     - 0.5 ns
     - 0.021 to 0.069 ns
     - 0.401 to 0.553 ns (``dig3_clk``)
   * - Power while samples flow, typical
     - 95.53 mW
     - 95.53 mW
     - 99.02 mW
   * - IR drop, VDD
     - 3%
     - 0.71%
     - 0.76%
   * - Cell area
     - \-
     - 683,553 um2
     - 698,196 um2
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks
     - FAIL, 28 passed, ``clocks`` failed

The clock network's groups in the project's power breakdown (``make power-breakdown``, typical
corner, over the sustained window):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.4 (mW)
     - Structure 4 (mW)
     - Change (mW)
   * - Clock tree buffers and inverters
     - 2.956 (2,222 cells)
     - 5.366 (1,466 cells)
     - +2.410
   * - Clock wire, wire share
     - 2.710
     - 3.078
     - +0.368
   * - Clock wire, sink pin share
     - 2.809
     - 3.386
     - +0.577
   * - Register clock pins
     - 10.483
     - 10.513
     - +0.030
   * - Clock gates
     - 0.991
     - 0.996
     - +0.005
   * - Clock network, all
     - 19.988
     - 23.376
     - +3.388
   * - Total
     - 95.527
     - 99.019
     - +3.492

(The breakdown counts every clock tree of the chip, the digitizer and serial clocks' too, so its
cell counts exceed the clock report's count of the ``clk`` tree.)

Arrival by level of structure 4, routed (``make clock-levels`` on the layout and parasitics of
``signoff-13``; mean, and range), against the plan's budget for the slow corner. The level report
stops with FAIL on a layout without the plan's tree: on release 1.4's it found one level.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Plan, slow (ns)
     - Built, slow (ns)
     - Built, fast (ns)
   * - Pad
     - 0.47
     - 0.470
     - 0.191
   * - Trunk end (root)
     - 0.91
     - 0.904
     - 0.413
   * - Level 1
     - \-
     - 1.307 (1.250 to 1.346)
     - 0.634 (0.587 to 0.679)
   * - Level 2
     - \-
     - 1.538 (1.439 to 1.601)
     - 0.748 (0.691 to 0.818)
   * - Level 3, the hubs
     - 1.7 to 1.8
     - 1.718 (1.538 to 1.808)
     - 0.830 (0.751 to 0.931)
   * - Gate taps
     - \-
     - 1.917 (1.838 to 1.987)
     - 0.909 (0.855 to 0.982)
   * - Buffers behind the gates
     - \-
     - 2.194 (1.920 to 2.431)
     - 1.028 (0.884 to 1.180)
   * - Register leaves
     - 2.2 to 2.4
     - 2.297 (2.245 to 2.334)
     - 1.077 (0.998 to 1.138)
   * - Leaves behind the gates
     - 2.2 to 2.4
     - 2.303 (2.164 to 2.529)
     - 1.074 (1.005 to 1.301)
   * - Macro taps
     - \-
     - 1.755 (1.653 to 1.816)
     - 0.892 (0.805 to 0.943)

Why it was not released
~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``clocks`` check failed on two items. The digitizer clocks' trees below the test
  multiplexers are now built by the tree builder net by net (the multiplexers' outputs and the
  nets behind their clock gates, its ``-clk_nets``), so it no longer balances their gated
  branches against the rest, as it did when it built them within the ``clk`` tree in release 1.4:
  the port registers came 0.40 to 0.55 ns before their clock's mean at the slow corner, against 0.02
  to 0.07 ns in release 1.4. And the leaf ``clock_gate_leaf_257`` drives the lockup latch
  ``scan_lockup_1_1`` at (460, 1,357) um and a register at (1,476, 1,357) um, a wire of about
  1 mm, so that the latch's clock pin had 171 ps of slew at the typical corner. Why the leaf's
  split by span (``CLOCK_GROUP_SPAN``) did not part them was not found.
- Power rose by 3.49 mW, 3.39 mW of it in the clock network: the sizing of 12 fF a unit of drive
  (design review, D2) and the branch drivers took the tree's cells from 2.96 to 5.37 mW although
  there are fewer of them. The target is release 1.4's 95.53 mW or less.
- Its mean insertion (2.302 ns) and spread (0.364 ns) still miss the targets, and the tree stage's
  setup fell 0.416 ns at routing.

The release's flow therefore builds release 1.4's tree again (commit 80bc7e2), and structure 4
stays in ``flow/clock_plan.mk`` as the settings of ``make clock-trial``. Built from that commit on
the placed layout of release 1.4, the frozen chip's ``final.def`` is release 1.4's, byte for byte.

Revisions A and B on structure 4's base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` rebuilt both revisions on structure 4's final database with their own
scripts, unchanged:

- Revision A took the 11 spares of release 1.4 and routed 23 nets in its own step; sign-off counted
  100 nets rerouted (54 on release 1.4's base), ``touched_pct`` 0 and ``cells_changed`` 0, setup
  +0.959 ns and hold +0.100 ns, and the project's checks passed, ``base-layers`` against structure
  4's layout among them. Its sign-off failed ``clocks`` on the same items as the base (29 passed).
- Revision B took the seven spares of release 1.4, the free leaf ``clock_leaf_45_net`` 66 um from
  the flop (seven registers before, eight after, the fan-out limit) and the reset leaf
  ``reset_net_u_core_reset_1_128`` 80 um away, and routed 22 nets; its step measured setup +0.958 ns
  and hold +0.100 ns, and +1.318 and +0.173 ns on the nets it touched. Its sign-off was stopped
  by a termination signal after 22 checks had ended (exit 143, cause not found): ``clocks`` had failed as
  on the base, and ``frozen``, ``equiv``, ``slack``, ``electrical``, ``rtl``, ``gatesim`` and the
  others that had ended passed; DRC, LVS, the mutants and the project's checks did not run to the
  end, so the flop's clock-pin slew, latency and worst paths were not measured.

After ``signoff-13``
--------------------

One development build tried two fixes at commit aec6875 (on structure 4 of commit da3c81f), through
the flow on the placed layout of release 1.4, judged by ``signoff run --only clocks,power`` in a
folder of its own:

- A gate's leaves may need a second buffer (16 leaves before the span rule stops). The lockup
  latch then had a leaf of its own, and no register or latch clock pin was over 150 ps.
- The tree builder got only the test multiplexers' outputs (``-clk_nets``), so that it would build
  each digitizer tree through its gates as one tree, as in release 1.4. It did not: the nets behind
  those gates got no tree, the repair hook's split of nets over the fan-out limit buffered them
  unbalanced, and ``dig3_clk``'s port registers came 0.588 ns from its mean at the slow corner, and
  the port registers of mode ``shift`` up to 2.40 ns (limit 1.2 ns). The power check stopped on
  the netlist, where a split buffer took the name of a net.

The ``clk`` tree itself met the spread target in that build, on the layout tool's own extraction:
1,096 cells, a mean of 2.311 ns and a spread of 0.277 ns. The digitizer trees, the power and the
mean remain the open faults of the plan's tree.

Trial at the head, after the comment edit
-----------------------------------------

The comments of the trial's scripts were cut to titles and labels at commit cc0e8a7, with the code
unchanged (the files without comments and blank lines equal those of c24301c, line for line). One
``make clock-trial CLOCK_TRIAL=t29`` then ran at cc0e8a7 with the settings of ``flow/clock_plan.mk``
alone, on the placed layout of release 1.4, at four threads, and ``t29c`` ran the same at c24301c,
before the edit:

::

    Tree stage, before balancing: 1091 tree cells, worst clock-pin slew 0.112 ns
    Tree stage slow: 3715 registers, mean 2.206, min 2.114, 1% 2.156, 50% 2.200, 99% 2.315, max 2.353, spread 0.240 ns
    Tree stage: 1091 tree cells, worst clock-pin slew 0.130 ns
    Global route slow: 3715 registers, mean 2.096, min 1.969, 1% 1.990, 50% 2.083, 99% 2.264, max 2.473, spread 0.504 ns

.. list-table::
   :header-rows: 1
   :widths: 16 16 32 36

   * - Trial
     - Commit
     - Tree stage: cells, mean, spread (ns); worst clock-pin slew
     - Global route: mean, spread (ns); worst clock-pin slew
   * - ``t28``
     - 48ba5c3
     - 1,091, 2.197, 0.253; 0.114
     - 2.083, 0.485; 0.137
   * - ``t28i``
     - 04a8fb2, development tree
     - 1,091, 2.197, 0.253; 0.114
     - 2.083, 0.485; 0.137
   * - ``t28r``
     - 80bc7e2, development tree
     - 1,091, 2.206, 0.240; 0.130
     - 2.096, 0.504; 0.146
   * - ``t29c``
     - c24301c
     - 1,091, 2.206, 0.240; 0.130
     - 2.096, 0.504; 0.146
   * - ``t29``
     - cc0e8a7
     - 1,091, 2.206, 0.240; 0.130
     - 2.096, 0.504; 0.146

``t29`` and ``t29c`` wrote the same report lines at both corners, so the comment edit changed
nothing. Their tree cells equal ``t28``'s, but the mean and the spread do not: 2.206 ns and 0.240
ns where ``t28`` gave 2.197 ns and 0.253 ns. The cause is commit da3c81f, which added the leaves
to the levels that the balancing swaps (step ``Leaves`` of ``balance_plan``). ``t28i``, run in the
development tree just after 04a8fb2, before da3c81f, gave ``t28``'s figures in every digit, and
``t28r``, run a minute after 80bc7e2, after it, gave ``t29``'s. ``t28i`` and ``t28r`` were run with
the settings of ``flow/clock_plan.mk`` alone and were not recorded before this section.

At the head, structure 4 therefore misses the mean target at the tree stage by 0.006 ns (2.206
against 2.2 ns) and meets the cell and spread targets. ``t28`` met all three with the code of
48ba5c3, without the leaves' balancing. The trial's scripts were not changed back, since the
leaves' balancing is the code that ``signoff-13`` built.

Trial after the unused variables went
-------------------------------------

Commit 0366b67 removed two variables that were set and never read: ``direct`` of the tap balancing
(``flow/balance_taps.tcl``, with the loop that set it) and ``clock_order`` of the clock level
report (``scripts/clock_levels.tcl``). Without comments and blank lines the two files differ from
cc0e8a7, release 1.4.1's commit, in these lines alone, and the other trial scripts
(``flow/clock_plan.tcl``, ``scripts/clock_trial*.tcl``) not at all:

::

    == flow/balance_taps.tcl against cc0e8a7
    75,81c75
    <       set direct 0
    <       foreach iterm [[[balance_output $inst] getNet] getITerms] {
    <         if { [$iterm isInputSignal] && [regexp {^sg13g2_(s?df|dll)} [[[$iterm getInst] getMaster] getName]] } {
    <           set direct 1
    <         }
    <       }
    <       lappend taps [list $inst $sample $direct]
    ---
    >       lappend taps [list $inst $sample]
    104c98
    <     lassign $tap inst sample direct
    ---
    >     lassign $tap inst sample
    == scripts/clock_levels.tcl against cc0e8a7
    1d0
    < set clock_order {clk clk_div2 trig_clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}

One ``make clock-trial CLOCK_TRIAL=t30`` then ran at 0366b67 with the settings of
``flow/clock_plan.mk`` alone, on release 1.4.1's placed layout, at four threads. Its report lines
equal ``t29``'s at both corners, and the whole trial report equals ``t29``'s but for its settings
line:

::

    Tree stage, before balancing: 1091 tree cells, worst clock-pin slew 0.112 ns
    Tree stage slow: 3715 registers, mean 2.206, min 2.114, 1% 2.156, 50% 2.200, 99% 2.315, max 2.353, spread 0.240 ns
    Tree stage fast: 3715 registers, mean 0.943, min 0.895, 1% 0.905, 50% 0.936, 99% 1.020, max 1.095, spread 0.199 ns
    Tree stage: 1091 tree cells, worst clock-pin slew 0.130 ns
    Global route slow: 3715 registers, mean 2.096, min 1.969, 1% 1.990, 50% 2.083, 99% 2.264, max 2.473, spread 0.504 ns
    Global route fast: 3715 registers, mean 0.983, min 0.893, 1% 0.908, 50% 0.960, 99% 1.190, max 1.397, spread 0.503 ns
    Global route: 1091 tree cells, worst clock-pin slew 0.146 ns

.. list-table::
   :header-rows: 1
   :widths: 16 16 32 36

   * - Trial
     - Commit
     - Tree stage: cells, mean, spread (ns); worst clock-pin slew
     - Global route: mean, spread (ns); worst clock-pin slew
   * - ``t29``
     - cc0e8a7
     - 1,091, 2.206, 0.240; 0.130
     - 2.096, 0.504; 0.146
   * - ``t30``
     - 0366b67
     - 1,091, 2.206, 0.240; 0.130
     - 2.096, 0.504; 0.146

What was not done
-----------------

- Structures 1 to 3 and the trials of structure 4 other than ``t28`` were not routed, since none met
  the tree targets at the tree stage, and no trial ran the timing repair or the divider's branch.
- Release 1.5 was not made: no layout with the plan's tree passed sign-off, so the chips are those
  of release 1.4 and its release runs stand.
- The two faults of ``signoff-13`` were not mended: the trees below the test multiplexers need to
  be balanced with their gated branches again, and the lockup latch's leaf was not traced.
- The review's rows D5 to D7 and D9 to D11 were not built as it proposes (design review).
- The spare flops' distance to a free leaf with room was judged only by the spare check of
  ``signoff-13``'s project checks and by revision B's layout step, which found a leaf 66 um from its
  flop.

release-1.4.1: release 1.4 rebuilt and judged at the head
==========================================================

Release 1.4.1 hands off the same three chips as release 1.4, built and judged at commit cc0e8a7.
Since 283d547 the tree has gained the clock trials of run ``clock-03`` (``flow/clock_plan.tcl``,
``flow/balance_taps.tcl``, ``flow/clock_plan.mk``, the trial and level scripts, their targets in
the ``Makefile`` and ``scripts/checks.mk``), the clock report's new targets, a routing hook in
``tools/layout_settings.tcl`` that only the trials call, revision B's rows of ``runs/signoff.csv``
and the documents. The release flow builds release 1.4's tree.

The release comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit cc0e8a7 with an empty build folder (runs ``final-12``, ``signoff-14``, ``eco-09``,
``signoff-eco-09``, ``eco-b-03`` and ``signoff-eco-b-03``), in 74 minutes, followed by ``signoff
run --release`` on each of the three configurations in the same clone, on the same build, at
seven jobs each. The sign-off runs wrote ``runs/signoff.csv`` again with the values it held, so
the file is unchanged. The commits after cc0e8a7 change only the README and the run records, none
of which is an input of the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-14``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-09``, revision A
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff-eco-b-03``, revision B
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, revision A
     - SIGNOFF PASS
     - 31
     - none
   * - ``signoff run --release``, revision B
     - SIGNOFF PASS
     - 31
     - none

``make signoff`` ended with exit 0, after the three sets of project checks:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  utilization: 51.4% (cells 605672 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    PASS scan_shift: chains of 1352/1352/1352/1352 flops shift 1352/1351/1352/1352 cycles, 0 bad or unknown bits
      inv   119 free, worst  133.9 um (limit 150) at _37003_ from spare_035_inv
      flop   27 free, worst  281.6 um (limit 300) at u_core\/u_correction\/u_hist3\/u_macro_1268 from spare_023_flop
    PASS  distance: 38956 core cells, 0 unplaced, 0 farther than 150 um from a free gate of some kind or 300 um from a free flop, 1204 ms
    PASS em_check: 0 of 487781 segments and via arrays over their limit, worst 58.2% of the limit on Metal1
    core registers                 3714      1.873      2.498      2.692    0.381
    divider                           1      1.263      1.583      1.583    0.000
    Tree of clk: 1708 buffers, inverters and delay cells, 303 clock gates, at most 16 of the first on a way
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    (the project's equivalence of the final netlist with the RTL: PASS)
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 133 farther than 150 um from a free gate of some kind or 300 um from a free flop, 1166 ms
    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 71 s
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 772 farther than 150 um from a free gate of some kind or 300 um from a free flop, 65 ms
    spare_076_flop/CLK                                  0.111      2.106      2.540   (func, slow: slew, early, late)
    spare_076_flop/CLK                                  0.046      0.933      1.158   (func, fast)
    Checks: all passed
    PASS register_paths: 1 registers in mode func at the slow corner
    PASS  gatesim      8 of 8 items passed, 75 s   (revb-gatesim: the extra bench on both netlists)

The clock report's lines are those of the frozen chip, and both revisions give the same core
registers and divider rows at the slow corner. The divider's late arrival is 1.583 ns against the
core registers' mean of 2.498 ns, which is the lead of 0.915 ns.

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       21 of 21 items passed, 0 s   (revision A)
    PASS  record       21 of 21 items passed, 0 s   (revision B)
    PASS  goals        5 of 5 items passed, 0 s     (revision B: touched_pct and cells_changed among them)

The frozen chip's and revision A's release runs ran side by side and took 11 and 12 minutes.
Revision B's took 13 minutes, beside ``make revb-check``.

The three release runs were then repeated in the same clone at commit f6b79a3, which carries this
record and the README's corrections, on the same build. They gave the same verdicts, 30, 31 and 31
checks passed with ``record`` 19, 21 and 21 of 19, 21 and 21 items, and the clean clone's CI test
(``make ci``) passed at that commit.

``signoff/pending`` is empty. The frozen chip, revision A and revision B are **signed off** at
release 1.4.1.

Layouts against release 1.4
---------------------------

All three final DEFs are identical, byte for byte, to release 1.4's, and the GDS files are equal
to release 1.4's with their write times set aside (``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Layout
     - Release 1.4
     - Release 1.4.1
   * - Frozen chip, ``final.def``
     - sha256 ``555541e96e3bf030f0a3d33e93f8205c84dd4c8e9ef6f6f741d65697097dec35``
     - the same
   * - Frozen chip, ``final.gds``
     - without write times ``586e503166f07315508b9604ce3c9112208df782a8467175aef74eb87d7ae96c``
     - sha256 ``3c46e2a2fb5511e9fd5fa2eaab40721002c4a47c0a165c9ed3d599bc94b002f6``, without
       write times the same
   * - Revision A, ``final.def``
     - sha256 ``912a54fc95c6e4273b44278d55f3e467113a185170c905106e3cda615266aa7a``
     - the same
   * - Revision A, ``final.gds``
     - without write times ``f013c3e9c784b4896ba4e3ea3992cb5baba34a175eb5915460f6cab5304e5416``
     - sha256 ``bf8802f269388c7052050c4c9d37ede6583833c901acf413eb230b7bfec78151``, without
       write times the same
   * - Revision B, ``final.def``
     - sha256 ``cc3000d66ca844dd033994f1dcc611350d4e79381888995ac4ff447d4acdc6f0``
     - the same
   * - Revision B, ``final.gds``
     - without write times ``e457d44d7e91b5e03d5b5357efc4396517e8fa931cccdc14eb64cb714e7ec6f5``
     - sha256 ``a6b5a7eaeaa198e52cc669fb16e1fa7e23617f3bb2b6228aa83837b19aae4ccf``, without
       write times the same

No change since release 1.4 reached a layout, so no change had to be traced.

Figures of the README
---------------------

Every figure of the README's Targets table was read from this build. Those that ``make signoff``
does not make came from three runs on the same build after it, in the same clone:

- ``make power-breakdown POWER_CORNER=fast`` for the fast-corner power:

  ::

      PASS power_breakdown: 115472 instances in 12 groups add up to 116.367 mW at the fast corner (sign-off, typical: 95.527 mW)

- ``make revb-check`` for revision B's model tests, its function checks and the identity of its
  trigger words with revision A's:

  ::

      PASS  bench        20 of 20 items passed, 32 s          (revision A's bench on A's copy)
      PASS  lock         2 of 2 items passed, 0 s             (revision B's copy)
      PASS  design       14 of 14 items passed, 2 s
      PASS  coverage     3 of 3 items passed, 61 s
      PASS  bench        20 of 20 items passed, 68 s
      PASS  mutants      2 of 2 items passed, 206 s
        test=spi: 0 words identical, times included
        test=workload: 40 words identical, times included
      MASK IDENTITY PASS: 12 runs, 1065 words identical

  The model's 44 tests passed and its cases equal the copy's. The identity compares the trigger
  words of the 12 runs of revision A's bench on A's copy with the same runs on B's copy, times
  included. The run ``test=spi`` sends no trigger word, so it adds nothing to the comparison. Both
  partial sign-off runs ended SIGNOFF PARTIAL, as runs of a few checks do.

- synthesis's cell counts, ``build/synth/cell_count.txt`` and its copies for the two patched
  sources:

  .. list-table::
     :header-rows: 1

     * - Count
       - Frozen chip
       - Revision A's copy
       - Revision B's copy
     * - Registers
       - 5,408
       - 5,408
       - 5,409
     * - Logic
       - 23,368
       - 23,280
       - 24,819
     * - Buffers
       - 1,438
       - 1,551
       - 1,627
     * - Without buffers and ties
       - 28,844
       - 28,756
       - 30,296

The flow's reports give +1.244 ns of setup after placement (``place/timing.rpt``) and +1.287 ns
after the tree stage (``cts/timing.rpt``), against sign-off's +0.789 ns routed, so the gaps are
0.455 and 0.498 ns. The flow's own figure for the routed layout is +0.787 ns.

Corrections to the README
-------------------------

Each claim of the README was read against the record that it cites. These were corrected:

- Power 10% below release 1.0.1's 113.96 mW while samples flow (``power-03``) stood in the list
  of open targets at -16.2%. It is met, and is now a row of the Targets table: 95.53 mW in
  ``signoff-14``, -16.2%, and 95.52 and 95.53 mW for the revisions.
- Revision A's power read 95.5 mW. Sign-off gives 95.517 mW, so it now reads 95.52 mW.
- The figures were said to come from release 1.4's ``make signoff``, but that run left the frozen
  chip's and revision A's rows of ``runs/signoff.csv`` as release 1.3 wrote them, and the
  fast-corner power, the spare distances, the utilization, the setup after placement and after
  the tree stage and the divider's lead were recorded only for release 1.3 (``final-10``). Each is
  now read from this build, with the same values.
- The plan's count of utilization (51.4%) and the cell counts of the revisions' patched copies
  (28,756 and 30,296) were in no record. They are now quoted above from this build.
- The README gave the 1,540 more cells of revision B's copy as synthesis mapping unchanged logic
  differently, which no record shows. The patch itself is one register, its two-gate cone and a
  term of four gates (document Trigger-mask ECO, section Cone in gates), and the README now says
  that the rest was not traced.
- The weakness of revision A's ``pins[48]`` branch said that a ``buf_1`` drives about 220 um within
  the slew limit. The record (``eco-07``) gives 220 um as the longest step of the chain, chosen
  after steps of 300 um broke the 1 ns limit, and the floorplan notes give a ``buf_1`` about 300 um.
  The README now says so.
- The divider stood twice, as an open target (inside the core registers' range) and as a weakness
  over an aim of 0.9 ns that was release 1.3's. It is now one open item, with the lead from this
  build's clock report and the timing of its paths from ``signoff-14``. The old citation of
  ``signoff-11`` held neither figure.
- Revision B's trigger words were said to equal revision A's, but no run of release 1.4 compared
  them. ``make revb-check`` above now does.
- The paragraph on the plan's ``clk`` tree said that structure 4 met the tree targets at the tree
  stage. That holds for trial ``t28`` at commit 48ba5c3. At the head the trial gives a mean of
  2.206 ns (``t29`` in ``clock-03``), because the balancing now swaps the leaves too. The lockup
  latch's 171 ps of slew is now given at the typical corner, where it was measured, and the clock
  gates are given as of one drive, as the record says.
- The picture's caption named run ``final-10`` from the commit that added it, and no record. It
  now says that ``final-12``'s final DEF is the same.

These claims were read and left as they were, since their records hold them: the check counts,
setup, hold, latency, throughput, IR drop, current density, die area, the sign-off utilization,
the spare mix and count, scan, ``touched_pct``, ``cells_changed`` and ``nets_rerouted``, the
revisions' cases, the ``base-layers`` and ``[frozen]`` notes and ``place-04``'s placement paths.

What was not done
-----------------

- The layouts were not drawn again: the pictures in ``doc/`` come from release 1.3's and release
  1.4's builds, whose DEFs these equal.
- ``make signoff`` ran at cc0e8a7, not at the commit that carries this record. The commits between
  them change only ``README.rst`` and ``runs/``, and ``runs/signoff.csv`` among them not at all. The
  release runs were repeated at f6b79a3 (above), and the commit that adds that sentence was not run
  again.

release-1.4.2: check reports, register identity and release 1.4's chips at ed3ea68
===================================================================================

Release 1.4.2 hands off the same three chips as releases 1.4 and 1.4.1, built and judged at commit
ed3ea68. Since release 1.4.1 the tree has gained these changes, none of which is meant to reach a
layout:

- Every project check keeps its output and exit status as a report in its chip's build folder
  (``checks/reports/NAME.txt`` under ``build/``, ``build/mask/`` and ``build/revb/``), and
  ``scripts/check_reports.py`` holds each report to the result lines that its check must give.
  ``make signoff`` fails on a missing report or one without them. Revision B's register paths and
  its extra gate-level bench write reports of their own, and the equivalence hook in ``tools/``
  ends a proof with a result line in the project's format.
- The spare check also reports the placed cells' area and the utilization with and without the
  spares (``NOTE  area`` and ``NOTE  utilization``).
- The identity runs of both revisions compare every register access's answer as well as the
  trigger words, and a run with nothing to compare fails (below).
- The unused variables ``direct`` (the clock trials' tap balancing) and ``clock_order`` (the
  clock level report) went. Trial ``t30`` gave ``t29``'s report lines (``clock-03``).
- A comment of ``eco/layout.mk`` now gives ``eco-07``'s reason for the 220 um step, and the
  documents and the runs table were read against their records.

The release comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit ed3ea68 with an empty build folder (runs ``final-13``, ``signoff-15``, ``eco-10``,
``signoff-eco-10``, ``eco-b-04`` and ``signoff-eco-b-04``), in 90 minutes with exit 0, followed by
``signoff run --release`` on each of the three configurations in the same clone, on the same build,
at seven jobs each. The sign-off runs wrote ``runs/signoff.csv`` again with the values it held, so
the file is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-15``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-10``, revision A
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff-eco-b-04``, revision B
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

``make signoff`` ended with the three sign-off verdicts and the check of every report:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS blesbok_tcs_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS check_reports: 9 reports in /work/rel142/build/checks/reports, each with its result lines
    PASS check_reports: 10 reports in /work/rel142/build/mask/checks/reports, each with its result lines
    PASS check_reports: 12 reports in /work/rel142/build/revb/checks/reports, each with its result lines

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       21 of 21 items passed, 0 s   (revision A)
    PASS  record       21 of 21 items passed, 0 s   (revision B)
    PASS  goals        5 of 5 items passed, 0 s     (revision B: touched_pct and cells_changed among them)

The frozen chip's and revision A's release runs ran side by side and took 15 and 16 minutes.
Revision B's took 18 minutes, beside ``make power-breakdown POWER_CORNER=fast``.

The three release runs were then repeated in the same clone at commit 2f5c560, which carries this
record, the README and the floorplan notes, on the same build. They gave the same verdicts, 30, 31
and 31 checks passed with ``record`` 19, 21 and 21 of 19, 21 and 21 items, and the clean clone's CI
test (``make ci``) passed at that commit.

``signoff/pending`` is empty. The frozen chip, revision A and revision B are **signed off** at
release 1.4.2.

Check reports
-------------

The frozen chip's reports (``build/checks/reports``) give these result lines, one file a check:

::

    floorplan-final.txt    PASS  utilization: 51.4% (cells 605672 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    floorplan-final.txt    PASS  scan_chains: lengths 1352/1352/1352/1352 of 5408 scan flops, 27 spare flops apart
    scan-shift.txt         PASS scan_shift: chains of 1352/1352/1352/1352 flops shift 1352/1351/1352/1352 cycles, 0 bad or unknown bits
    reset-xcheck.txt       PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 96 registers
    spare-check.txt        NOTE  area: 40411 placed cells of 683553 um2, 1455 of them spares of 13806 um2, macros 536534 um2
    spare-check.txt        NOTE  utilization: 53.4% of the core with the spares, 52.8% without; 54.9% and 54.2% of the core less the monitor corner
    spare-check.txt          inv   119 free, worst  133.9 um (limit 150) at _37003_ from spare_035_inv
    spare-check.txt          flop   27 free, worst  281.6 um (limit 300) at u_core\/u_correction\/u_hist3\/u_macro_1268 from spare_023_flop
    spare-check.txt        PASS  distance: 38956 core cells, 0 unplaced, 0 farther than 150 um from a free gate of some kind or 300 um from a free flop, 1217 ms
    tm2-spacing.txt        PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    em-check.txt           PASS em_check: 0 of 487781 segments and via arrays over their limit, worst 58.2% of the limit on Metal1
    bench-targets.txt      PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    clock-report.txt       core registers                 3714      1.873      2.498      2.692    0.381
    clock-report.txt       divider                           1      1.263      1.583      1.583    0.000
    clock-report.txt       Tree of clk: 1708 buffers, inverters and delay cells, 303 clock gates, at most 16 of the first on a way
    clock-report.txt       PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    clock-report.txt       PASS clock_report: 8 clocks in mode func at the fast corner, largest skew 0.449 ns, core registers of clk 0.166 ns
    clock-report.txt       PASS clock_report: 1 clocks in mode shift at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    clock-report.txt       PASS clock_report: 1 clocks in mode shift at the fast corner, largest skew 0.466 ns, core registers of clk 0.166 ns
    equivalence-final.txt  PASS equivalence: final netlist equal to the RTL

Revision A's (``build/mask/checks/reports``) and revision B's (``build/revb/checks/reports``) give
the same lines for utilization, scan, reset, area, TopMetal2, current density and latency, and
these besides:

::

    mask  spare-check.txt    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 133 farther than 150 um from a free gate of some kind or 300 um from a free flop, 2288 ms
    mask  clock-report.txt   PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    mask  base-layers.txt    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 108 s
    revb  spare-check.txt    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 772 farther than 150 um from a free gate of some kind or 300 um from a free flop, 1233 ms
    revb  clock-report.txt   spare_076_flop/CLK                                  0.111      2.106      2.540
    revb  clock-report.txt   spare_076_flop/CLK                                  0.046      0.933      1.158
    revb  base-layers.txt    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 97 s
    revb  register-paths.txt PASS register_paths: 1 registers in mode func at the slow corner
    revb  register-paths.txt PASS register_paths: 1 registers in mode shift at the fast corner
    revb  revb-gatesim.txt   PASS  gatesim      8 of 8 items passed, 110 s

The two ``spare_076_flop/CLK`` lines are the slow and the fast corner of mode ``func`` (slew,
early and late arrival). In both revisions the core registers spread by 0.381 ns at the slow corner
and 0.168 ns at the fast one, and the divider's late arrival of 1.583 ns against the core
registers' mean of 2.498 ns is the lead of 0.915 ns. The area lines of the revisions count the
spares that the revisions took among the 1,455.

The report check was seen to fail on a bad input. The new check loop first ran on release 1.4.1's
build, before the spare check gained its area lines, and a copy of those reports was then spoilt:
``em-check.txt`` removed, the ``scan_shift`` line and the clock report's last line cut, and the
TopMetal2 report's exit status set to 2. The check found all five faults:

::

    FAIL check_reports: scan-shift: holds no result line matching 'PASS scan_shift: '
    FAIL check_reports: spare-check: holds no result line matching 'NOTE  area: '
    FAIL check_reports: spare-check: holds no result line matching 'NOTE  utilization: '
    FAIL check_reports: tm2-spacing: ends 'exit 2', not 'exit 0'
    FAIL check_reports: em-check: /tmp/crfail/em-check.txt is missing
    FAIL check_reports: clock-report: holds no result line matching 'PASS clock_report: .* in mode shift at the fast corner'
    FAIL check_reports: 5 of 9 reports in /tmp/crfail missing or incomplete

Identity of the revisions
-------------------------

The identity check reruns each of the 12 runs of the earlier configuration's bench and the same
run of the revision's bench with ``+dump +trace_access``. It compares every trigger word seen at
the pins with the time of its first beat, and every register access's time, kind, address and MISO
word, which holds a read's data. Write data may differ only in bit 48 of a ``cal`` word, the mask
bit, which the frozen bench's spare patterns may set and the patched bench clears. A run with
neither words nor accesses on either side fails. Before this release the check compared the words
alone, and ``test=spi``, which sends no word, compared nothing.

The new rule was seen to fail on a zero-word run: the ``test=spi`` run of both of revision A's
benches with the access lines filtered out of its output, which is what the old rule saw:

::

      test=spi: FAIL, nothing to compare (no trigger word and no register access on either side)
    MASK IDENTITY FAIL: 1 of 1 runs differ or failed, 0 words and 0 register answers (0 reads) compared

``make mask-check`` and ``make revb-check`` then ran at ed3ea68 in the development tree's build
folder, beside the release build, at four jobs. Both passed, with the model's tests (42 and 44),
the function checks (lock, design, bench, coverage, mutants) and the identity runs. Each run's
figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A against the frozen chip: words, answers (reads), cal writes apart in bit 48
     - Revision B against revision A: words, answers (reads)
   * - ``test=arith``
     - 50, 313 (20), 7
     - 50, 313 (20)
   * - ``test=control``
     - 97, 128 (18), 1
     - 97, 128 (18)
   * - ``test=frames``
     - 52, 136 (29), 1
     - 52, 136 (29)
   * - ``test=frames,seed=2,clock_spread``
     - 52, 136 (29), 0
     - 52, 136 (29)
   * - ``test=latency``
     - 108, 107 (0), 1
     - 108, 107 (0)
   * - ``test=ports``
     - 99, 143 (30), 2
     - 99, 143 (30)
   * - ``test=ports,seed=3,clock_spread``
     - 99, 143 (30), 2
     - 99, 143 (30)
   * - ``test=resets`` (seed 3, random reset values)
     - 369, 222 (43), 7
     - 369, 222 (43)
   * - ``test=spi``
     - 0, 399 (172), 0
     - 0, 399 (172)
   * - ``test=vectors``, ``workload`` and ``cell_sums``
     - 28, 584 (2), 0, up to the mask case
     - not in revision B's pairs
   * - ``test=vectors``, ``lost_frames`` to ``late_losses``
     - 57, 1,242 (3), 0
     - 57, 1,242 (3)
   * - ``test=vectors``, ``mask.vec`` and the cases before it
     - not in revision A's pairs
     - 42, 957 (3)
   * - ``test=workload``
     - 40, 319 (37), 10
     - 40, 319 (37)
   * - All 12 runs
     - 1,051 words, 3,872 answers (413 reads)
     - 1,065 words, 4,245 answers (414 reads)

::

    MASK IDENTITY PASS: 12 runs, 1051 words and 3872 register answers (413 reads) compared, all identical
    MASK IDENTITY PASS: 12 runs, 1065 words and 4245 register answers (414 reads) compared, all identical

The first line is revision A's, the second revision B's. Revision B's bench clears bit 48 as
revision A's does, so no write differs there. The ``vectors`` run whose cases end in ``mask.vec``
is revision A's first ``vectors`` run and revision B's own, so each revision pairs it differently.

Layouts against release 1.4.1
-----------------------------

All three final DEFs are identical, byte for byte, to release 1.4.1's (and so to release 1.4's),
and the GDS files are equal to them with their write times set aside (``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Layout
     - Release 1.4.1
     - Release 1.4.2
   * - Frozen chip, ``final.def``
     - sha256 ``555541e96e3bf030f0a3d33e93f8205c84dd4c8e9ef6f6f741d65697097dec35``
     - the same
   * - Frozen chip, ``final.gds``
     - without write times ``586e503166f07315508b9604ce3c9112208df782a8467175aef74eb87d7ae96c``
     - sha256 ``8de1fa7f0f61dd1e47e69ac17722acf0c8cbe66303c08ace15df35300b18c689``, without
       write times the same
   * - Revision A, ``final.def``
     - sha256 ``912a54fc95c6e4273b44278d55f3e467113a185170c905106e3cda615266aa7a``
     - the same
   * - Revision A, ``final.gds``
     - without write times ``f013c3e9c784b4896ba4e3ea3992cb5baba34a175eb5915460f6cab5304e5416``
     - sha256 ``69153a2a57430349d002ec13199aa7a90517643c3607b4c2d28d02c4c116ad09``, without
       write times the same
   * - Revision B, ``final.def``
     - sha256 ``cc3000d66ca844dd033994f1dcc611350d4e79381888995ac4ff447d4acdc6f0``
     - the same
   * - Revision B, ``final.gds``
     - without write times ``e457d44d7e91b5e03d5b5357efc4396517e8fa931cccdc14eb64cb714e7ec6f5``
     - sha256 ``ea9d82c459ba6399e73a8b802b6745ebba6c9c7a2d02626625db0ccf02d79c17``, without
       write times the same

No change since release 1.4.1 reached a layout, so no change had to be traced.

Figures of the README and the floorplan notes
---------------------------------------------

Every figure of the README's Targets table and every release 1.4.2 figure of the floorplan notes
was read from this build: the sign-off reports of ``signoff-15``, ``signoff-eco-10`` and
``signoff-eco-b-04``, the check reports above, the flow's timing reports and synthesis's cell
counts. The flow gives +1.244 ns of setup after placement (``place/timing.rpt``), +1.287 ns after
the tree stage (``cts/timing.rpt``) and +0.787 ns routed (``finish/timing.rpt``), against
sign-off's +0.789 ns, so the gaps are 0.455 and 0.498 ns. The revisions' layout steps
(``mask/layout/summary.txt``, ``revb/layout/summary.txt``) give +0.770 and +0.771 ns for the whole
chip after their routing and 23 and 22 nets routed, against sign-off's +0.772 and +0.773 ns and
``nets_rerouted`` of 54 and 22, with ``touched_pct`` 0 and ``cells_changed`` 0 in both. Global
routing of the frozen chip left 11 gcell edges over their capacity (7 on Metal3, 1 on Metal4 and 3
on Metal5), with no edge short of tracks, as release 1.4.1's build did, so the runs table's
overflow of 0 for ``final-12`` is corrected to that figure. Sign-off's static drop is 0.71% (8.48
mV) on VDD and 0.64% (7.69 mV) on VSS, its cell area 683,553 um² in 40,411 cells and its
utilization 53.4%. Synthesis's cell counts without buffers and ties are 28,844, 28,756 and 30,296
for the frozen chip and the revisions' patched copies, as in release 1.4.1.

``make power-breakdown POWER_CORNER=fast`` on the same build gave the fast-corner power, with the
pads' share of 25.615 mW, and its table equals release 1.4.1's line for line:

::

    PASS power_breakdown: 115472 instances in 12 groups add up to 116.367 mW at the fast corner (sign-off, typical: 95.527 mW)

Sign-off's typical power is 95.527 mW for the frozen chip (pads 20.84 mW), 95.517 mW for revision A
and 95.530 mW for revision B.

What was not done
-----------------

- The layouts were not drawn again: the pictures in ``doc/`` come from release 1.3's and release
  1.4's builds, whose DEFs these equal.
- The identity runs ran in the development tree's build folder at the same commit, not in the
  release clone's. They read no layout.
- ``make signoff`` ran at ed3ea68, not at the commit that carries this record. The commits between
  them change only ``README.rst``, ``doc/`` and ``runs/``, and ``runs/signoff.csv`` among them not
  at all. The release runs were repeated at 2f5c560 (above), and the commit that adds that sentence
  and two weaknesses of the README was not run again.

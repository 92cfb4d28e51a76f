release-1.5: the repaired receiver lock and port counting, laid out once
=========================================================================

Release 1.5 carries four changes of the frozen chip's RTL, so its three layouts are new: the
receiver keeps every byte it sees while unlocked and judges each start byte against every kept
one 47 to 49 byte times before it, a port that becomes eligible while a bank of a later crossing
is open is counted there, the arbiter loads its grant fields only on a grant, and the
transmitter's race assertion is off in test mode (``bench-04``). Revisions A and B are built again
on the new frozen layout by their own scripts, with revision B's RTL patch keeping the frozen
answer as a net and the layout step chaining each far load on its own (``eco-b-05``).

The release was built from one clean clone of commit 9ed83e1 with an empty build folder, by
``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record``, with one change of course. That make
built all three layouts, signed off the frozen chip and ran its checks, and started revision A's
sign-off. Revision B's sign-off was then started beside it, with the recipe's own command and
folder, and the make was stopped, leaving revision A's sign-off to end on its own, because the make
would have started revision B's sign-off again in the same folder. The revisions' checks and the
final check of the three verdicts and all reports then ran by their own targets, with the sign-off
targets given as made (``make -o``). The frozen chip's release run ran beside the revisions'
sign-offs, and the revisions' release runs after them.

Runs and verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-17``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-12``, revision A
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff-eco-b-08``, revision B's first layout
     - SIGNOFF FAIL
     - 28
     - ``equiv``, ``rtl`` (``eco-b-08``)
   * - ``signoff-eco-b-09``, revision B
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, revision A
     - SIGNOFF PASS (second run)
     - 31
     - none; the first run failed ``record`` (below)
   * - ``signoff run --release``, revision B
     - SIGNOFF PASS (second run)
     - 31
     - none; the first run did not end (below)

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS blesbok_tcs_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults   (release, second run)
    PASS  record       21 of 21 items passed, 0 s   (revision A, release)
    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release)
    PASS  record       19 of 19 items passed, 0 s   (frozen chip, release)
    SIGNOFF PASS blesbok_tcs_eco_b: 31 passed; not applicable: rebuilt, levels, faults   (release, second run)
    PASS  record       21 of 21 items passed, 0 s   (revision B, release)

Revision A's first release run started a minute after its sign-off ended and failed only
``record``: it held revision A's figures to the rows of release 1.4.2 (``setup_slack_ns`` 1.008,
recorded as 0.77249; ``cell_area_um2`` 8.0075e+05, recorded as 6.8355e+05), so the file it read did
not yet hold the rows that revision A's sign-off wrote. Why was not traced: revision B's first
sign-off, also recorded, ended in the same minutes. The file held revision A's new rows when it
was read again, and the repeated release run passed (above).

Revision B's first release run, started after its sign-off in the release clone, had reached the
kit's DRC deck when the session that ran it ended, and it left no verdict. Its second run used the
same build folder, read from a checkout of commit 430e42b, which differs from 5dc454a only in the
README, the documents and the run records (``runs/signoff.csv`` with the rows of the three
recorded sign-offs among them). It took 28 minutes at seven jobs and ended SIGNOFF PASS, with
``record`` at 21 of 21 items, ``setup_slack_ns`` 1.0093, ``hold_slack_ns`` 0.060779,
``power_mw`` 97.358 and ``synth_cells`` 34,085 in its figures line.

``runs/signoff.csv`` is rewritten by the three recorded sign-off runs. Its rows now hold release
1.5's figures, among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - Release 1.5, frozen chip
   * - ``setup_slack_ns``
     - 0.789
     - 1.008
   * - ``hold_slack_ns``
     - 0.067
     - 0.063
   * - ``cell_area_um2``
     - 683,553
     - 800,753
   * - ``synth_cells``
     - 30,265
     - 32,499
   * - ``power_mw``
     - 95.527
     - 97.352
   * - ``timed_endpoints``
     - 37,290
     - 45,196

Check reports
-------------

The frozen chip's reports (``build/checks/reports``), all 9 held to their result lines:

::

    floorplan-final.txt    OPEN  utilization: 56.6% (cells 722821 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2 (pending: ...)
    floorplan-final.txt    PASS  scan_chains: lengths 1742/1742/1741/1741 of 6966 scan flops, 27 spare flops apart
    scan-shift.txt         PASS scan_shift: chains of 1742/1742/1741/1741 flops shift 1742/1741/1741/1741 cycles, 0 bad or unknown bits
    reset-xcheck.txt       PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 96 registers
    spare-check.txt        NOTE  area: 43733 placed cells of 800753 um2, 1455 of them spares of 13806 um2, macros 536534 um2
    spare-check.txt        NOTE  utilization: 58.5% of the core with the spares, 57.9% without; 60.1% and 59.5% of the core less the monitor corner
    spare-check.txt          inv   119 free, worst  133.2 um (limit 150) at remap11823 from spare_035_inv
    spare-check.txt          flop   27 free, worst  281.6 um (limit 300) at u_core\/u_correction\/u_hist3\/u_macro_1268 from spare_023_flop
    tm2-spacing.txt        PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    em-check.txt           PASS em_check: 0 of 531628 segments and via arrays over their limit, worst 54.2% of the limit on Metal1
    bench-targets.txt      PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    clock-report.txt       core registers                 3716      1.913      2.442      2.583    0.267
    clock-report.txt       divider                           1      1.184      1.471      1.471    0.000
    clock-report.txt       Tree of clk: 1681 buffers, inverters and delay cells, 303 clock gates, at most 15 of the first on a way
    clock-report.txt       PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.111 ns, core registers of clk 0.267 ns
    clock-report.txt       PASS clock_report: 8 clocks in mode func at the fast corner, largest skew 0.483 ns, core registers of clk 0.138 ns
    equivalence-final.txt  PASS equivalence: final netlist equal to the RTL

The divider's late arrival of 1.471 ns against the core registers' mean of 2.442 ns is a lead of
0.971 ns. Revision A's 10 reports give the same lines for utilization, scan, reset, area, current
density and latency, and these besides:

::

    mask  spare-check.txt    NOTE  distance, reported and not judged after a metal-only change: 42278 core cells, 0 unplaced, 323 farther than 150 um from a free gate of some kind or 300 um from a free flop, 3414 ms
    mask  clock-report.txt   PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.111 ns, core registers of clk 0.267 ns
    mask  base-layers.txt    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 216 s
    revb  spare-check.txt    NOTE  distance, reported and not judged after a metal-only change: 42278 core cells, 0 unplaced, 978 farther than 150 um from a free gate of some kind or 300 um from a free flop, 3830 ms
    revb  clock-report.txt   spare_076_flop/CLK                                  0.085      1.980      2.378
    revb  clock-report.txt   spare_076_flop/CLK                                  0.038      0.874      1.079
    revb  em-check.txt       PASS em_check: 0 of 531628 segments and via arrays over their limit, worst 54.2% of the limit on Metal1

The two ``spare_076_flop/CLK`` lines are the slow and the fast corner of mode ``func`` (slew, early
and late arrival) of revision B's status flop. Revision B's reports also give ``register_paths`` for its flop in both modes at
both corners and the extra gate-level bench (``PASS  gatesim      8 of 8 items passed``).

The final check of the make target ``signoff`` (run with the sign-off and check targets given as
made) read the three sign-off logs and held every report to its lines:

::

    PASS check_reports: 9 reports in /work/rel15/build/checks/reports, each with its result lines
    PASS check_reports: 10 reports in /work/rel15/build/mask/checks/reports, each with its result lines
    PASS check_reports: 12 reports in /work/rel15/build/revb/checks/reports, each with its result lines

Power
-----

The sign-off figure at the typical corner is 97.352 mW, 1.6% over the 95.86 mW of the target's
base and within its 2%, against 95.527 mW in release 1.4.2. ``make power-breakdown`` splits it
(typical corner), against ``clock-03``'s table of release 1.4, whose layout release 1.4.2 repeats:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 (mW)
     - Release 1.5 (mW)
   * - Clock tree buffers and inverters
     - 2.956 (2,222 cells)
     - 3.233 (2,602 cells)
   * - Clock wire, wire and sink pin shares
     - 5.519
     - 6.094
   * - Register clock pins
     - 10.483
     - 10.738
   * - Clock gates
     - 0.991
     - 1.025 (359 gates)
   * - Clock network, all
     - 19.988
     - 21.128
   * - Total
     - 95.527
     - 97.352

At the fast corner the split adds up to 118.544 mW (release 1.4.2: 116.367 mW). The other groups
of release 1.4 were not kept in a record, so the remaining 0.69 mW of the rise is not split.

Identity of the revisions
-------------------------

``make mask-check`` and ``make revb-check`` ran at commit 9ed83e1 in the development tree's build
folder, beside the release build, at four jobs. They read no layout. Both passed: the models'
tests (47 and 49), the function checks (lock, design, bench, coverage, mutants) and the identity
runs, which compare every trigger word with its time and every register access's answer.

::

    MASK IDENTITY PASS: 12 runs, 1078 words and 3892 register answers (429 reads) compared, all identical
    MASK IDENTITY PASS: 12 runs, 1092 words and 4265 register answers (430 reads) compared, all identical

The first line is revision A against the frozen chip, the second revision B against revision A.
The new run ``test=frames,start_in_data`` compares 79 words and 150 answers in both.

What was not run
----------------

- The clock tree of the plan (``make clock-trial``) was not built on this layout.
- The GDS and DEF files were not compared with an earlier release, since every layout is new.
- The CI test (``make ci``) passed on a clean clone of commit 498b4d0, which differs from the
  release's commit only in documents and run records and from this record's commit only in the
  README, the run records and documents.

signoff-08: the recorded sign-off of final-07
=============================================

The sign-off command on the layout of ``final-07``, run by the same ``make signoff`` (commit
319fdbe, a clean clone) with ``--record`` at seven jobs, and the project's checks on that layout.
Verdict SIGNOFF PASS: 29 checks passed, none failed or open, and ``signoff/pending`` is empty. The
record check wrote its 17 figures to ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 85 s
    PASS  slack        39 of 39 items passed, 89 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  lvs          26 of 26 items passed, 570 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  rtl          6 of 6 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  drc          3 of 3 items passed, 1268 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-07`` (release 1.0.1)
     - ``signoff-08``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, worst over modes and corners
     - +0.271 ns (func, slow)
     - +0.637 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.083 ns (fast)
     - +0.096 ns (fast)
   * - Static IR drop
     - 0.22% on VDD (2.62 mV), 0.34% on VSS (4.04 mV)
     - 0.12% on VDD (1.44 mV), 0.09% on VSS (1.08 mV)
   * - Power on the workload run, typical corner
     - 30.0 mW
     - 19.0 mW (``power-02``)
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Coverage, lines and branches
     - 99.70%, 98.54%
     - 99.72%, 98.70%
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 29 of 30 (one more proved equivalent), 20 of 20
   * - Cell area
     - 689,973 um2
     - 688,242 um2
   * - Wire length
     - 4.11 m
     - 3.64 m

The drop fell with the clock power. The deck's density rule M2Fil.h passes after the third pass
of metal fill (319fdbe); a trial build before it read 24.82% in one window.

Worst paths
-----------

The worst setup and hold path of each mode and corner, printed by ``scripts/signoff_paths.py`` from
the run's reports. Setup binds on a pin register of the ``cal`` macro into the correction's TOT
rows, whose clock arrives late behind its gate (``final-07``), and hold on the history write data:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path group
     - Startpoint
     - Endpoint
   * - ``func``
     - ``slow_1p08V_125C``
     - setup
     - +0.637
     - clk
     - ``u_core/u_correction/g_static_pins[2].pins[24]$_DFF_PN0_``
     - ``u_core/u_correction/s3_tot_rows[1][10]$_DFF_PN0_``
   * - ``func``
     - ``slow_1p08V_125C``
     - hold
     - +0.211
     - clk
     - ``u_core/u_correction/write_data[51]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist1/u_macro``
   * - ``func``
     - ``typ_1p20V_25C``
     - setup
     - +1.988
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``typ_1p20V_25C``
     - hold
     - +0.180
     - clk
     - ``u_core/u_correction/g_last[2].entry[0]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[1].entry[6]$_DFF_PN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - setup
     - +2.355
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - hold
     - +0.096
     - clk
     - ``u_core/u_correction/write_data[51]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist1/u_macro``
   * - ``shift``
     - ``slow_1p08V_125C``
     - setup at output
     - +3.821
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``slow_1p08V_125C``
     - hold
     - +0.211
     - clk
     - ``u_core/u_correction/write_data[51]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist1/u_macro``
   * - ``shift``
     - ``typ_1p20V_25C``
     - setup at output
     - +6.810
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``typ_1p20V_25C``
     - hold
     - +0.180
     - clk
     - ``u_core/u_correction/g_last[2].entry[0]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[1].entry[6]$_DFF_PN0_``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - setup at output
     - +8.334
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - hold
     - +0.096
     - clk
     - ``u_core/u_correction/write_data[51]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist1/u_macro``

The project's checks
--------------------

All passed on the layout of ``final-07`` (``make checks``):

::

    PASS scan_shift: chains of 1414/1414/1414/1414 flops shift 1414/1413/1414/1414 cycles, 0 bad or unknown bits
    PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 96 registers
    PASS  utilization: 52.3% (cells 626984 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    PASS em_check: 0 of 486614 segments and via arrays over their limit, worst 15.7% of the limit on Metal1
    PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 0.865 ns, core registers of clk 0.328 ns
    PASS clock_report: 8 clocks in mode func at the fast corner, largest skew 0.446 ns, core registers of clk 0.268 ns
    PASS clock_report: 1 clocks in mode shift at the slow corner, largest skew 0.865 ns, core registers of clk 0.328 ns
    PASS clock_report: 1 clocks in mode shift at the fast corner, largest skew 0.446 ns, core registers of clk 0.268 ns
    equivalence-final: the final netlist proved equal to the RTL (EQUIVALENT)

The clock tree
--------------

The clock report with sign-off's parasitics, ``clk`` in both modes at both corners. The figures of
release 1.0.1 are from the same report on the layout and parasitics of ``signoff-07``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's target
     - ``signoff-07``
     - ``signoff-08``
   * - Mean insertion of the core registers, slow (fast)
     - 1.8 ns at slow
     - 2.601 ns (1.210 ns)
     - 2.522 ns (1.099 ns), missed
   * - Spread of the core registers, slow (fast)
     - 0.3 ns at slow
     - 0.227 ns (0.153 ns)
     - 0.328 ns (0.268 ns), missed
   * - Spread of the port registers in mode ``shift``, slow (fast)
     - within 1.2 ns of their mean
     - 0.153 ns (0.080 ns)
     - 0.227 ns (0.161 ns)
   * - Buffers, inverters and delay cells of the tree, and the most on one way
     - 800
     - 1,016, 18
     - 900, 12, missed
   * - Clock gates on ``clk``
     - \-
     - 105
     - 335

The tree's own log counts 1,227 buffers for ``clk`` (1,500 in ``final-06``). The macros' clock pins
arrive 0.01 to 0.38 ns ahead of the core registers' mean at the slow corner, the divider 0.70 ns
ahead. ``clock-02`` gives the trials of the tree by plan.

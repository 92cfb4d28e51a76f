signoff-07: the recorded sign-off of final-06
=============================================

The sign-off command on the layout of ``final-06``, run by the same ``make signoff`` (commit
5c807e4, a clean clone) with ``--record`` at seven jobs, and the project's checks on that layout.
Verdict SIGNOFF PASS: 29 checks passed, none failed or open, and ``signoff/pending`` is empty. The
record check wrote its 17 figures to ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        39 of 39 items passed, 81 s
    PASS  routing      6 of 6 items passed, 224 s
    PASS  rtl          6 of 6 items passed, 268 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  lvs          26 of 26 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 874 s
    PASS  drc          3 of 3 items passed, 1161 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``rtl`` check, open in release 1.0, passes: every register's next state of the final netlist is
proved equal to the RTL's, with the RTL read without optimisation (``rtl-01``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-05`` (release 1.0)
     - ``signoff-07``
   * - Verdict
     - SIGNOFF OPEN (``rtl``)
     - SIGNOFF PASS
   * - Setup slack, worst over modes and corners
     - +0.126 ns (func, slow)
     - +0.271 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.097 ns (fast)
     - +0.083 ns (fast)
   * - Static IR drop
     - 0.21% on VDD (2.54 mV), 0.19% on VSS (2.33 mV)
     - 0.22% on VDD (2.62 mV), 0.34% on VSS (4.04 mV)
   * - Power on the workload run, typical corner
     - 30.5 mW
     - 30.0 mW
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Coverage, lines and branches
     - 99.70%, 98.54%
     - 99.70%, 98.54%
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Cell area
     - 700,293 um2
     - 689,973 um2
   * - Wire length
     - 4.19 m
     - 4.11 m

The VSS drop sits at one clock buffer on the open end of a Metal1 rail beside ``u_hist0``, whose
first VSS via stack lies 64 um away (``final-05`` gives the analysis).

Worst paths
-----------

The worst setup and hold path of each mode and corner, printed by ``scripts/signoff_paths.py`` from
the run's reports. Setup binds on the correction's carry-save rows, and hold on the history write
data into ``u_hist0``:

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
     - +0.271
     - clk
     - ``u_core/u_correction/g_static_pins[0].pins[53]$_DFF_PN0_``
     - ``u_core/u_correction/s3_partial[0][4][13]$_DFF_PN0_``
   * - ``func``
     - ``slow_1p08V_125C``
     - hold
     - +0.236
     - clk
     - ``u_core/u_correction/write_data[2]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist0/u_macro``
   * - ``func``
     - ``typ_1p20V_25C``
     - setup
     - +1.995
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``typ_1p20V_25C``
     - hold
     - +0.197
     - clk
     - ``u_core/u_summer/g_bank[0].g_cell[4].accumulator[12]$_DFF_PN0_``
     - ``u_core/u_summer/g_bank[0].g_cell[5].accumulator[12]$_DFF_PN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - setup
     - +2.358
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - hold
     - +0.083
     - clk
     - ``u_core/u_correction/write_data[15]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist0/u_macro``
   * - ``shift``
     - ``slow_1p08V_125C``
     - setup at output
     - +3.454
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``slow_1p08V_125C``
     - hold
     - +0.236
     - clk
     - ``u_core/u_correction/write_data[2]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist0/u_macro``
   * - ``shift``
     - ``typ_1p20V_25C``
     - setup at output
     - +6.549
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``typ_1p20V_25C``
     - hold
     - +0.196
     - clk
     - ``u_core/u_summer/g_bank[0].g_cell[4].accumulator[12]$_DFF_PN0_``
     - ``u_core/u_summer/g_bank[0].g_cell[5].accumulator[12]$_DFF_PN0_``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - setup at output
     - +8.132
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - hold
     - +0.083
     - clk
     - ``u_core/u_correction/write_data[15]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist0/u_macro``

The project's checks
--------------------

All passed on the layout of ``final-06`` (``make checks``):

::

    PASS scan_shift: chains of 1414/1414/1414/1414 flops shift 1414/1413/1414/1414 cycles, 0 bad or unknown bits
    PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 96 registers
    PASS  utilization: 51.6% (cells 610584 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    PASS em_check: 0 of 494906 segments and via arrays over their limit, worst 20.8% of the limit on Metal1
    PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 0.900 ns, core registers of clk 0.227 ns
    PASS clock_report: 8 clocks in mode func at the fast corner, largest skew 0.440 ns, core registers of clk 0.153 ns
    equivalence-final: the final netlist proved equal to the RTL (PASS)

The clock report at the slow corner, func mode, with sign-off's parasitics:

::

    group                         sinks  min early  mean late   max late   spread
    core registers                 3962      2.052      2.601      2.723    0.227
    divider                           1      1.513      1.867      1.867    0.000
    lockup latches                    4      2.085      2.524      2.555    0.042
    macro u_cal                       1      2.078      2.506      2.506    0.000
    macro u_coef0                     1      1.952      2.369      2.369    0.000
    macro u_coef1                     1      2.068      2.498      2.498    0.000
    macro u_hist0                     2      1.480      1.823      1.824    0.000
    macro u_hist1                     2      1.480      1.823      1.823    0.000
    macro u_hist2                     2      1.495      1.847      1.847    0.000
    macro u_hist3                     2      1.495      1.847      1.847    0.001

The core registers spread by 0.227 ns (0.314 ns in ``signoff-05``), inside the 0.4 ns target of the
floorplan notes. The history macros' clock pins now arrive 0.75 to 0.78 ns before the core
registers' mean, against 0.12 to 0.23 ns in ``signoff-05``, on the same channel buffers as then
(``Clock channel 1: buffer at (869.8, 1516.0), 4 macro clock pins, 64 other sinks``). Why the tree
builder balanced the channels' sinks so differently was not analysed. Every path into and out of
those macros meets its timing, and the worst hold of the chip, +0.083 ns at the fast corner, is on
the write data into ``u_hist0``.

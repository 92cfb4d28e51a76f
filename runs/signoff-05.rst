signoff-05: the recorded sign-off of final-04
=============================================

The sign-off command on the layout of ``final-04``, run by the same ``make signoff`` (commit
fa9382d, a clean clone) with ``--record`` at seven threads, and the project's checks on that
layout. Verdict SIGNOFF OPEN: 28 checks passed, and the one open check, ``rtl``, stands under its
``tool:`` row. The record check wrote its 17 figures to ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 108 s
    PASS  slack        39 of 39 items passed, 109 s
    PASS  routing      6 of 6 items passed, 345 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  lvs          26 of 26 items passed, 967 s
    OPEN  rtl          5 of 6 items passed, 1136 s
            fail registers: 112 of 5824 registers' next states differ from the RTL:
            u_core.u_trigger_tx.waiting_word[0], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1617 s
    SIGNOFF OPEN blesbok_tcs (not signed off): 28 passed; open: rtl; not applicable: frozen,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-04``
     - ``signoff-05``
   * - Setup slack, worst over modes and corners
     - +0.176 ns
     - +0.126 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.099 ns
     - +0.097 ns (fast)
   * - Static IR drop
     - 0.39% on VDD, 0.36% on VSS
     - 0.21% on VDD (2.54 mV), 0.19% on VSS (2.33 mV)
   * - Load on ``spi_miso``
     - 10 pF, over the pad's range
     - 5 pF, passes
   * - Signal shapes above Metal5
     - 49 port pins
     - none
   * - Power on the workload run, typical corner
     - 30.5 mW
     - 30.5 mW
   * - Latency, throughput
     - 18.07 cycles, 100%
     - 18.07 cycles, 100%
   * - Mutants, all and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Cell area
     - 683,396 um2
     - 700,290 um2
   * - Wire length
     - 4.11 m
     - 4.19 m

The ``rtl`` check proves each register's next state against the RTL. It reads the 112 code bits of
the trigger word register ``u_trigger_tx.waiting_word`` as different, while the equivalence checker
proves the whole final netlist equal to the RTL from reset (the project's ``equivalence-final``
check, below). Listing the register under ``[[retimed]]`` left it to the command's random cycles,
which never clock the ``clk_div2`` registers behind it, and the check then stopped with an error. A
synthesis that leaves out the rewrites that are hard to prove changed the divider's netlist, and the
divider's placement guide no longer found it, so that attempt was not taken further. The row is
therefore a ``tool:`` row in ``signoff/pending``, and the proof of the final netlist stands in. Run
``signoff-04`` passed this check on the netlist of ``final-03``, so the reading depends on how
synthesis happens to build the compressor's logic.

Worst paths
-----------

The worst setup and hold path of each mode and corner, printed by ``scripts/signoff_paths.py`` from
the run's reports. Setup binds on the correction's carry-save rows, and hold on the history write
data into ``u_hist3``:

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
     - +0.126
     - clk
     - ``u_core/u_correction/g_static_pins[0].pins[59]$_DFF_PN0_``
     - ``u_core/u_correction/s3_partial[0][4][15]$_DFF_PN0_``
   * - ``func``
     - ``slow_1p08V_125C``
     - hold
     - +0.213
     - clk
     - ``u_core/u_correction/write_data[106]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist3/u_macro``
   * - ``func``
     - ``typ_1p20V_25C``
     - setup
     - +2.051
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``typ_1p20V_25C``
     - hold
     - +0.181
     - clk_div2
     - ``u_core/u_trigger_tx/waiting_word[90]$_DFF_PN0_``
     - ``u_core/u_trigger_tx/shift[90]$_DFF_PN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - setup
     - +2.394
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - hold
     - +0.097
     - clk
     - ``u_core/u_correction/write_data[108]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist3/u_macro``
   * - ``shift``
     - ``slow_1p08V_125C``
     - setup at output
     - +2.975
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``slow_1p08V_125C``
     - hold
     - +0.213
     - clk
     - ``u_core/u_correction/write_data[106]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist3/u_macro``
   * - ``shift``
     - ``typ_1p20V_25C``
     - setup at output
     - +6.281
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``typ_1p20V_25C``
     - hold
     - +0.193
     - clk
     - ``u_core/u_correction/g_last[58].entry[0]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[59].entry[0]$_DFF_PN0_``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - setup at output
     - +7.999
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - hold
     - +0.097
     - clk
     - ``u_core/u_correction/write_data[108]$_DFF_PN0_``
     - ``u_core/u_correction/u_hist3/u_macro``

The project's checks
--------------------

All passed on the layout of ``final-04`` (``make checks``):

::

    PASS scan_shift: chains of 1426/1426/1425/1425 flops shift 1426/1425/1425/1425 cycles, 0 bad or unknown bits
    PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 97 registers
    PASS  utilization: 52.0% (cells 619443 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    PASS em_check: 0 of 501155 segments and via arrays over their limit, worst 20.2% of the limit on Metal1
    PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.141 ns, core registers of clk 0.314 ns
    PASS clock_report: 8 clocks in mode func at the fast corner, largest skew 0.502 ns, core registers of clk 0.151 ns
    equivalence-final: the final netlist proved equal to the RTL (PASS)

The clock report at the slow corner, func mode, with sign-off's parasitics:

::

    group             sinks   min early  mean late  max late  spread (ns)
    core registers    4008    2.230    2.736    2.873    0.314
    divider              1    1.497    1.732    1.732    0.000
    lockup latches       4    2.211    2.645    2.701    0.163
    macro u_cal          1    2.213    2.539    2.539    0.000
    macros u_coef0/1     1    2.323    2.665    2.665    0.000
    macros u_hist0/1     2    2.288    2.616    2.616    0.000
    macros u_hist2/3     2    2.186    2.508    2.508    0.000

The spread of all 4,021 ``clk`` sinks (1.141 ns) is the divider's lead of about 1.0 ns, which
``clk_div2`` needs. The core registers spread by 0.314 ns, inside the 0.4 ns target of the
floorplan notes.

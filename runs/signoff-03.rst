signoff-03: whole sign-off on the layout of final-03
====================================================

``make signoff`` from the committed files: the flow of ``final-03``, the hand-off views, then
``signoff run signoff/blesbok_tcs.toml`` at eight threads (about 22 minutes, 21.5 of them in the
DRC deck) and the project's own checks. Verdict SIGNOFF FAIL: 27 checks passed, two are open
under their pending rows, and one failed:

::

    FAIL  record       16 of 19 items passed, 0 s
            fail bench_latency_cycles: 18.07, recorded as 24.1 (within 0.482)
            fail excepted_endpoints: 9604, recorded as 9540 (within 0.02)
            fail setup_slack_ns: 0.17594, recorded as -0.4117 (within 0.15)

The run record still held the figures of ``signoff-02``, and these three moved with the arbiter
change and the timing fixes. ``signoff-04`` is the same run with ``--record``.

Every other check passed, DRC with the density rules and the slack, clocks and crossings that
``signoff-02`` failed among them. The two open items are the ``spi_miso`` pad's 10.35 pF
(electrical, six items) and the 49 signal nets on TopMetal2 at the bond pads (routing,
``top_layer``).

The project's own checks on the same layout all passed:

::

    PASS scan_shift: chains of 1425/1425/1424/1424 flops shift 1425/1424/1424/1424 cycles, 0 bad or unknown bits
    PASS reset_xcheck: 0 unknown values in 10396 samples of the outputs and 97 registers
    PASS  utilization: 51.9% (cells 618484 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2
    PASS tm2_spacing: 0 places under 5.0 um beside 145 wide TopMetal2 parts, nearest such pair 5.000 um apart
    PASS em_check: 0 of 484607 segments and via arrays over their limit, worst 45.2% of the limit on Metal1
    PASS bench_targets: latency_cycles 18.07 from the latency run, throughput_pct 100 from the workload run
    PASS clock_report: 8 clocks at the fast corner, largest skew 0.630 ns

The clock report at the slow corner with the command's parasitics:

::

    clock        sinks   insertion min   insertion max     skew
    clk           4021           1.162           2.690    1.328
    clk_div2       129           2.139           2.625    0.061

The report's spread of ``clk`` counts every sink, the divider on its own early branch and the
macros' clock pins included, and was not broken down further. The command's clock checks, which
judge the registers at ports against their mean arrival, pass in both modes.

signoff-02: whole sign-off on the layout of final-02
====================================================

``signoff run signoff/blesbok_tcs.toml -D layout=build/final02`` on the netlist of ``synth-02``
and the layout of ``final-02``, with the GDS that carries the kit's fill alone, in 19 minutes 40
seconds at ten threads. Verdict SIGNOFF FAIL: 18 checks passed, nine failed and two are open.

::

    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.4117 ns (at least 0), u_core/u_correction/service_data[20]$_DFF_PN0_/Q to u_core/u_correction/write_data[20]$_DFF_PN0_/D; 4 of 11823 endpoints miss
    FAIL  drc          3 of 11 items passed
            fail rule/M2Fil.h: 23 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...: 25.00'

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - -0.412 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.060 ns
   * - Static IR drop
     - 0.18% (2.15 mV)
   * - Power on the workload run
     - 30.1 mW, 10.9 mW of it in the pads
   * - Cell area
     - 677,950 um2
   * - Clock slew, worst
     - 246.7 ps
   * - Wire length
     - 4.09 m

Against ``signoff-01`` the netlist-reading checks now run (gate simulation passes on the
synthesized and final netlists), the placement is legal, and setup went from -1.92 ns to -0.41 ns.
The remaining failures are listed in ``signoff/pending`` with their causes. The checks that needed
sign-off settings (the lockup latches under ``[[allow]]``, the crossings and the scan insertion)
were run again alone on the same layout after those settings were written: structure,
equivalence with the synthesized netlist and the comparison with the RTL then passed, and crossings failed only on the lockup latch at the first stage of
``u_enable_sync0``.

The project's own checks on the same layout: the scan flush passed through all four chains (1420,
1419, 1419 and 1419 shift cycles, no bad or unknown bit), the four-state reset check passed (0
unknown values in 10,396 samples), TopMetal2 spacing passed (0 places under 5 um beside 145 wide
parts, the nearest pair 5.000 um apart), the bench figures check passed, and the floorplan check
failed on utilization only (54.6% on the final layout). The current-density check could not run
on the command's current files.

The clock report on the same layout with the command's slow-corner parasitics:

::

    clock        sinks   insertion min   insertion max     skew
    clk           4001           0.526           3.033    2.391
    clk_div2       129           3.481           4.005    0.034
    dig0_clk       373           1.510           1.840    0.073
    spi_sclk        67           1.598           1.888    0.037

The 2.39 ns spread of ``clk`` comes from the clk_div2 divider flop, which hangs off the pad net
ahead of the tree, against the tree's leaves at about 3 ns; the same flop is the one clock pin over
the slew limit and the port register that misses the shift mode's skew bar.

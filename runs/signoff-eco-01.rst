signoff-eco-01: the recorded sign-off of the ECO
================================================

The sign-off command on the ECO's layout (``eco-01``) with ``signoff/blesbok_tcs_eco.toml``, run
by the same ``make signoff`` (commit fa9382d, a clean clone) with ``--record`` at seven threads,
after ``signoff-05``, and the project's checks on that layout. The configuration includes the
same locked limits, runs the patched copy's bench with the two mask runs beside it, keeps the
frozen layout's ports, pins, pin order, outline, placement and clock tree (``[frozen]``), and holds
the instances touched to 2% as a goal. Verdict SIGNOFF OPEN: 29 checks passed, and the one open
check, ``rtl``, stands under the same ``tool:`` row as the frozen chip's.

::

    PASS  frozen       6 of 6 items passed, 152 s
    PASS  slack        39 of 39 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  ir           2 of 2 items passed, 366 s
    PASS  lvs          26 of 26 items passed, 799 s
    OPEN  rtl          5 of 6 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN blesbok_tcs_eco (not signed off): 29 passed; open: rtl; not applicable: rebuilt,
    levels, faults, record

The frozen check counted 1 cell added, none removed, resized or moved, and 5 nets rerouted, and
the goal ``touched_pct`` came to 0.0025% against 2%. The bench ran the twelve frozen runs, one of
which now carries the mask case, and coverage and mutants ran on the patched copy: lines 99.70%,
branches 98.54%, mutants 28 of 30 and 19 of 20 in control logic. The register-by-register proof
reads the same 112 bits of ``u_trigger_tx.waiting_word`` as different from the patched RTL as from
the frozen one (``signoff-05``), and the final netlist is proved equal to the patched RTL by the
equivalence checker.

Worst paths
-----------

Printed by ``scripts/signoff_paths.py`` from the run's reports:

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

All passed on the ECO's layout. The scan flush, the floorplan and scan targets, the TopMetal2
spacing, the current density (20.2% of the limit at worst, on Metal1), the bench figures, the clock
report (core registers of ``clk`` 0.314 ns at the slow corner) and the equivalence of the final
netlist with the patched RTL were judged on the ECO's own files. The four-state reset check
simulates the frozen RTL, which the ECO does not change in its reset logic, so that check did not
read the patched copy.

signoff-eco-04: the recorded sign-off of the ECO of release 1.1
===============================================================

The sign-off command on the ECO's layout (``eco-04``) with ``signoff/blesbok_tcs_eco.toml``, run
by the same ``make signoff`` (commit 319fdbe, a clean clone) with ``--record`` at seven jobs,
after ``signoff-08``, and the project's checks on that layout. The configuration includes the same
locked limits, runs the patched copy's bench, keeps the frozen layout's ports, pins, pin order,
outline, placement and clock tree (``[frozen]``), and holds the instances touched to 2% as a goal.
Verdict SIGNOFF PASS: 30 checks passed, none failed or open.

::

    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        39 of 39 items passed, 110 s
    PASS  frozen       6 of 6 items passed, 130 s
    PASS  lvs          26 of 26 items passed, 630 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  rtl          6 of 6 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1276 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 3 cells added, none removed, resized or moved, and 31 nets rerouted, and
the goal ``touched_pct`` came to 0.0076% against 2%. Coverage and mutants ran on the patched copy:
lines 99.72%, branches 98.70%, mutants 29 of 30 (one more proved equivalent) and 20 of 20 in
control logic. The register proof passes on the patched RTL (5,750 of 5,750 registers, 5,552 of
5,552 clocks and resets). The worst setup path is the frozen chip's, 2 ps lower at +0.635 ns, and
hold is unchanged at +0.096 ns at the fast corner (``signoff-08``).

The project's checks all passed on the ECO's layout: scan flush of the four chains of 1,414
flops, the four-state reset check on the patched copy, the floorplan and scan targets, TopMetal2
spacing, current density (15.7% of the limit at worst, on Metal1), the bench figures, the clock
report (core registers of ``clk`` 0.327 ns slow, 0.268 ns fast) and equivalence of the final
netlist with the patched RTL.

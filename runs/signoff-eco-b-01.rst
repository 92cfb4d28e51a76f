signoff-eco-b-01: first sign-off of revision B
==============================================

The whole sign-off of revision B's first layout (``eco-b-01``) with
``signoff/blesbok_tcs_eco_b.toml``, in the development build at commit 7ae220b's scripts, without
``--record``:

::

    PASS  frozen       12 of 12 items passed, 143 s
    PASS  slack        39 of 39 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  goals        5 of 5 items passed, 0 s
            error run: runs/signoff.csv has no row for blesbok_tcs_eco_b: run once with --record, and commit it
    SIGNOFF FAIL blesbok_tcs_eco_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, which fails until a run with ``--record`` writes the
configuration's rows of ``runs/signoff.csv``; the release build writes them. The figures were
setup +0.773 ns and hold +0.067 ns, power 95.53 mW while samples flow, IR drop 0.71%, cells added,
removed, resized and moved 0, and ``nets_rerouted`` 22, exactly the nets that the layout step
routed, none moved by the router beyond them.

A run of the frozen check alone without ``except`` failed on the flop, as the plan expected (design
review, row B1):

::

    FAIL  frozen       10 of 11 items passed, 47 s
            fail clock_tree: 1 changes: spare_076_flop (was on spare_076_tielo1.L_LO, is on clkbuf_leaf_75__00485_.X)

The sign-off command's gate-level runs (``gatesim``) take only the twelve runs of ``design.json``,
so the masked-status runs were not among its 24 items. ``make revb-gatesim`` runs the four runs of
the extra bench (``mask`` and ``masked``, two seeds each) on the synthesized and final netlists
through a copy of the sources that lists them, and passed:

::

    PASS  gatesim      8 of 8 items passed, 131 s

The project's checks on this layout passed but one:

::

    PASS scan_shift: chains of 1352/1352/1352/1352 flops shift 1352/1351/1352/1352 cycles, 0 bad or unknown bits
    PASS  scan_chains: lengths 1352/1352/1352/1352 of 5408 scan flops, 27 spare flops apart
    PASS  mix: 119 clusters, 27 with a flop, 18 spares in use, each to hold 7 gates, 2 diodes and 3 tie cells
    PASS em_check: 0 of 487781 segments and via arrays over their limit, worst 58.2% of the limit on Metal1
    FAIL clock_report: core registers of clk spread 0.543 ns in mode func at the slow corner, over 0.4 ns
    (the project's equivalence of the final netlist with the RTL: PASS)
    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 84 s

The clock report failed because the flop's leaf drives only a clock gate (``eco-b-01``, section
Result). The paths of the flop on this layout, from ``make register-paths``, mode ``func``:

::

    check  way  startpoint                                      endpoint                                   slack  clk at start  clk at end
    slow:
    setup  into u_core/u_correction/g_static_pins[2].pins[48]/Q  spare_076_flop/D                           1.038  2.507  2.149
    hold   into u_core/u_correction/cal_accumulate/Q             spare_076_flop/D                           1.801  2.502  2.149
    setup  out  spare_076_flop/Q                                 u_core/u_regs/answer_data[3]/D             4.093  2.149  2.461
    fast:
    hold   into spare_076_flop/Q                                 spare_076_flop/D                           0.591  0.997  0.997
    hold   out  spare_076_flop/Q                                 u_core/u_regs/answer_data[3]/D             0.554  0.997  1.150

(register names shortened by their ``$_DFF_PN0_`` suffix.)

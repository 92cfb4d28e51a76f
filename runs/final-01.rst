final-01: first pass to a filled GDS, and signoff-01
====================================================

The netlist of ``synth-02`` went through the clock tree, routing, the ECO stage and the finish
stage (fill cells, GDS merge, seal ring and the kit's fill) in 16 minutes at eight threads. The
layout flow's own report on extracted wires, both modes at both corners:

::

    scene slow       setup WNS  -1.410 TNS   -28.074 hold WNS  -0.234      (after routing)
    scene slow       setup WNS  -1.174 TNS   -22.738 hold WNS   0.052      (after the ECO)
    scene fast       setup WNS   2.359 TNS     0.000 hold WNS   0.031

The first whole sign-off run on it (``signoff-01``) ended in FAIL. LVS, the grid, antennas, the
macros, the corners, the constraints and the bench passed. The failures that decided the next run:

- The written netlist was not legal Verilog, because each channel clock buffer and its net had the
  same name (``clock_channel_1``). Every check that reads the netlist (equivalence, structure,
  crossings, gate simulation, power, IR drop, parasitics) stopped on it.
- 36 pins of the test-mode clock and reset multiplexers had a slew of 6.18 ns at the slow corner,
  against 2.51 ns. Case analysis holds ``test_mode`` constant, so the flow's repair had left its
  net unbuffered.
- 73 cells lay outside the placement regions that the guides had made, after later repairs had
  legalized them elsewhere.
- Setup at the slow corner missed by 1.92 ns, from the history pin registers into the taps 5 to 8
  partial products, and hold at the fast corner by 0.068 ns in the trigger transmitter.
- DRC found only metal density: Metal2 to Metal5 fill below 25% in up to six 800 x 800 um
  windows.

The fixes went into ``final-02``: the nets took names of their own, the placement stage buffers
``test_mode`` with its case analysis lifted for one repair, the guides are dropped after
placement, and the finish stage gained a metal fill of its own for Metal1 to Metal5.

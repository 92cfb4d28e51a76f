final-03: the frozen RTL to a filled GDS
========================================

The first pass on the frozen RTL (arbiter serving the oldest crossing first), with the divider's
own clock branch, the paired synchronizer stages in the scan chains, one pin per port and the ECO
that repairs the test-mode select. It was built by ``make signoff`` from the committed files, at
eight threads, and the layout is the one that ``signoff-03`` and ``signoff-04`` judge.

Synthesis gave 28,998 cells without buffers and ties (30,502 in all, 5,726 registers). After scan
insertion the cells fill 51.9% of the core less the monitor corner at the frozen side of
1,512.00 um. The flow's own figures, with extracted wires after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow (ns)
     - Hold, worst corner (ns)
     - Notes
   * - Placement (ideal clocks)
     - -1.570
     - -0.679
     - the correction's carry-save rows (A3); repaired after the tree
   * - Clock tree and repair
     - +0.045
     - +0.100
     - 2,207 repair buffers, 282 hold buffers
   * - Routing
     - -0.147
     - +0.069
     - global route 10 gcell edges over the adjusted capacity, none short of tracks; router DRC 0
   * - ECO
     - +0.328
     - +0.117
     - setup repaired to 0.35 ns, hold to 0.10 ns, 3 slew misses of the test-mode select

The divider's branch found only the tree's root with room below the fan-out limit, so it gained
four buffers in series and the divider leads the clk registers by 0.95 ns in shift mode. Router DRC
and antenna violations were zero after the ECO. The finish stage took about 50 minutes, 36 of them
in the Metal2 fill, which four strips filled side by side did not shorten (33 minutes each), so
the split was dropped.

The placed slack of -1.570 ns is much worse than the +0.312 ns of the same flow on the round-robin
RTL. Synthesis reshaped the correction's carry-save rows after the arbiter change, and repair
after the tree closed them, so no change followed, but the placement margin is thin.

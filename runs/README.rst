Runs
====

Each row is one run that decided something, in the order in which the runs were made: by the commit
that each ran on, then by number within a series. The records beside this table give the reports'
lines, the cause and the fix. Timing is func setup at the slow corner (1.08 V, 125 C) with the
specification's uncertainty and 5% derates; hold is the worst over both corners where the run
reached the clock tree.

- WNS: setup at the stage that the run reached, the flow's own figure, for a run that stopped
  before routing. For a routed layout this column gives only the flow's placed and tree-stage
  figures where they are quoted, else "routed", and the next two columns give its routed setup.
- Routed setup, sign-off: the ``signoff`` command's slack check on the routed layout. A flow run
  (``final-NN``, ``eco-NN``, ``eco-b-NN``) and its sign-off run share a layout, so both rows give
  its figure; a figure taken in another run names that run in brackets.
- Routed setup, flow: the layout flow's own report on that layout after the ECO stage, named in
  the same way. "routed" marks a figure after routing, before the ECO; "as" names a build with the
  same final DEF.
- A row of several layouts gives a figure for each, in the order that the row names them; a
  release gives the frozen chip first. "n/a": the run has no such figure of its own; "not measured": its
  record says the figure was not taken; "no record": no record gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - Routed setup, sign-off (ns)
     - Routed setup, flow (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-01``
     - 6397330
     - synthesis
     - -1.15
     - n/a
     - n/a
     - -231.6
     - not timed
     - n/a
     - n/a
     - 472,071
   * - ``place-01``
     - 90d9e80
     - detailed placement
     - +0.62 (-10.40 before repair)
     - n/a
     - n/a
     - 0 (-1079)
     - -0.67 (ideal clocks)
     - 140 tracks (trial)
     - n/a
     - 601,855
   * - ``synth-02``
     - d9a575b
     - synthesis
     - +0.86
     - n/a
     - n/a
     - 0
     - not timed
     - n/a
     - n/a
     - 517,507
   * - ``place-02``
     - d9a575b, core 1512 um
     - detailed placement
     - +0.28
     - n/a
     - n/a
     - 0
     - -0.69 (ideal clocks)
     - not run
     - n/a
     - 654,770
   * - ``final-01``
     - d9a575b, flow of 07:00
     - filled GDS
     - routed
     - -1.92 (``signoff-01``)
     - -1.174
     - -22.7
     - +0.031
     - 0
     - density only (``signoff-01``)
     - 655,138 placed
   * - ``final-02``
     - d0b6f90
     - filled GDS
     - routed
     - -0.412 (``signoff-02``)
     - +0.302
     - 0
     - +0.079
     - 0
     - density only (``signoff-02``)
     - 677,950
   * - ``signoff-02``
     - d0b6f90 with the [vars] of 12917de, layout of ``final-02``
     - whole sign-off
     - routed
     - -0.412
     - +0.302 (``final-02``)
     - -0.761
     - +0.060
     - 0
     - density only
     - 677,950
   * - ``bench-02``
     - 0feb1c7
     - testbench on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``mutants-02``
     - 0feb1c7 and the testbench of 78ae8c7
     - mutants check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-03``
     - 86d444c, frozen RTL
     - filled GDS
     - routed
     - +0.176 (``signoff-04``)
     - +0.328
     - 0
     - +0.117
     - 10 edges, all with free tracks
     - 0 (``signoff-04``)
     - 683,396
   * - ``signoff-03``
     - 78ae8c7, layout of ``final-03``
     - whole sign-off
     - routed
     - +0.176
     - +0.328 (``final-03``)
     - 0
     - +0.099
     - 0
     - 0
     - 683,396
   * - ``signoff-04``
     - 78ae8c7, layout of ``final-03``
     - whole sign-off, recorded
     - routed
     - +0.176
     - +0.328 (``final-03``)
     - 0
     - +0.099
     - 0
     - 0
     - 683,396
   * - ``extraction-01``
     - efe15a8 on ``final-03``; e651eee
     - the flow's extraction against sign-off's, on two layouts
     - routed
     - +0.176 on ``final-03`` (``signoff-04``), +0.122 on e651eee
     - +0.328 on ``final-03``, +0.123 on e651eee
     - 0
     - +0.097 both
     - n/a
     - n/a
     - n/a
   * - ``place-03``
     - ab70c34
     - detailed placement
     - +0.454 (-1.570 before the fix)
     - n/a
     - n/a
     - 0
     - -0.682 (ideal clocks)
     - not run
     - n/a
     - placed, 36,249 core cells
   * - ``fill-01``
     - a9732d9, GDS of ``final-03``
     - metal fill
     - n/a
     - +0.176 on ``final-03`` (``signoff-04``)
     - +0.328 on ``final-03``
     - n/a
     - n/a
     - n/a
     - fill and density clean
     - n/a
   * - ``fill-02``
     - GDS of ``final-03``
     - Activ and GatPoly fill
     - n/a
     - +0.176 on ``final-03`` (``signoff-04``)
     - +0.328 on ``final-03``
     - n/a
     - n/a
     - n/a
     - fill and density clean
     - n/a
   * - ``clock-01``
     - e048ad4
     - ECO stage
     - routed
     - not measured
     - +0.327
     - 0
     - +0.059
     - 0
     - 0
     - 1,544 clock cells
   * - ``eco-bench-01``
     - 92f6f9c, patched copy
     - testbench, coverage and mutants of the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ir-01``
     - a0e840f, layout of ``final-03`` and a rebuild
     - IR check and LVS
     - n/a
     - +0.176 on ``final-03`` (``signoff-04``), rebuild not measured
     - +0.328 on ``final-03``, rebuild no record
     - n/a
     - n/a
     - n/a
     - LVS clean on the rebuild
     - n/a
   * - ``pins-01``
     - a0e840f
     - routing check and LVS
     - n/a
     - not measured
     - no record
     - n/a
     - n/a
     - n/a
     - routing 0, LVS clean
     - n/a
   * - ``bench-03``
     - a6f5557
     - testbench on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``mutants-03``
     - a6f5557
     - mutants check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-04``
     - fa9382d, clean clone, release 1.0
     - filled GDS
     - +0.425 placed
     - +0.126 (``signoff-05``)
     - +0.126
     - 0
     - +0.097
     - 31 edges, all with free tracks
     - 0 (``signoff-05``)
     - 700,293
   * - ``signoff-05``
     - fa9382d, layout of ``final-04``
     - whole sign-off, recorded
     - routed
     - +0.126
     - +0.126 (``final-04``)
     - 0
     - +0.097
     - 0
     - 0
     - 700,293
   * - ``eco-01``
     - fa9382d, database of ``final-04``
     - ECO to filled GDS
     - routed
     - +0.126 (``signoff-eco-01``)
     - +0.126
     - 0
     - +0.097
     - n/a (3 nets routed again)
     - 0 (``signoff-eco-01``)
     - 700,306
   * - ``signoff-eco-01``
     - fa9382d, layout of ``eco-01``
     - whole sign-off of the ECO, recorded
     - routed
     - +0.126
     - +0.126 (``eco-01``)
     - 0
     - +0.097
     - 0
     - 0
     - 700,306
   * - ``release-1.0``
     - fa9382d, layouts of ``final-04`` and ``eco-01``
     - release runs of both configurations
     - routed
     - +0.126 and +0.126
     - +0.126 and +0.126
     - 0
     - +0.097
     - 0
     - 0
     - 700,293 and 700,306
   * - ``rtl-01``
     - a65891b, synthesized netlists
     - register proof alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-05``
     - 543e209, clean clone
     - filled GDS
     - +0.568 placed
     - +0.257 (``signoff-06``)
     - +0.256
     - 0
     - +0.028
     - 3 edges, all with free tracks
     - 0 (``signoff-06``)
     - 687,538
   * - ``signoff-06``
     - 543e209, layout of ``final-05``
     - whole sign-off, SIGNOFF PASS
     - routed
     - +0.257
     - +0.256 (``final-05``)
     - 0
     - +0.028
     - 0
     - 0
     - 687,538
   * - ``eco-02``
     - 543e209, database of ``final-05``
     - ECO to filled GDS, SIGNOFF PASS (``signoff-eco-02``)
     - routed
     - +0.257 (``signoff-eco-02``)
     - no record
     - 0
     - +0.028
     - n/a (5 nets routed again)
     - 0
     - 687,565
   * - ``final-06``
     - 5c807e4, clean clone, release 1.0.1
     - filled GDS
     - +0.568 placed
     - +0.271 (``signoff-07``)
     - +0.270
     - 0
     - +0.083
     - 3 edges, all with free tracks
     - 0 (``signoff-07``)
     - 689,973
   * - ``signoff-07``
     - 5c807e4, layout of ``final-06``
     - whole sign-off, recorded, SIGNOFF PASS
     - routed
     - +0.271
     - +0.270 (``final-06``)
     - 0
     - +0.083
     - 0
     - 0
     - 689,973
   * - ``eco-03``
     - 5c807e4, database of ``final-06``
     - ECO to filled GDS
     - routed
     - +0.271 (``signoff-eco-03``)
     - no record
     - 0
     - +0.083
     - n/a (4 nets routed again)
     - 0 (``signoff-eco-03``)
     - 689,991
   * - ``signoff-eco-03``
     - 5c807e4, layout of ``eco-03``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - routed
     - +0.271
     - no record
     - 0
     - +0.083
     - 0
     - 0
     - 689,991
   * - ``release-1.0.1``
     - 5c807e4, layouts of ``final-06`` and ``eco-03``
     - release runs of both configurations, SIGNOFF PASS
     - routed
     - +0.271 and +0.271
     - +0.270 and no record
     - 0
     - +0.083
     - 0
     - 0
     - 689,973 and 689,991
   * - ``power-01``
     - 622d5fc, sign-off folder of ``signoff-07``
     - power by group, release 1.0.1: 30.0 mW, 18.3 mW of it in the clock network
     - n/a
     - +0.271 (``signoff-07``)
     - +0.270 (``final-06``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 689,973
   * - ``clock-02``
     - 94841d9 and ecd4b65, trial builds through routing
     - the clk tree by plan in six forms, none released
     - routed
     - not measured
     - +0.032 to +0.638 routed
     - 0
     - not recorded
     - 2 to 4 gcell edges, all with free tracks
     - 0 (router)
     - not recorded
   * - ``final-07``
     - 319fdbe, clean clone, empty build
     - frozen chip to filled GDS, release 1.1
     - +1.045 at the tree step
     - +0.637 (``signoff-08``)
     - +0.636
     - 0
     - +0.096
     - 2 gcell edges, all with free tracks
     - 0 (router)
     - 688,242
   * - ``signoff-08``
     - 319fdbe, layout of ``final-07``
     - whole sign-off, recorded, SIGNOFF PASS
     - routed
     - +0.637
     - +0.636 (``final-07``)
     - 0
     - +0.096
     - 0
     - 0
     - 688,242
   * - ``power-02``
     - 319fdbe, sign-off folder of ``signoff-08``
     - power by group, release 1.1: 19.0 mW, 7.3 mW of it in the clock network
     - n/a
     - +0.637 (``signoff-08``)
     - +0.636 (``final-07``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 688,242
   * - ``eco-04``
     - 319fdbe, database of ``final-07``
     - ECO to filled GDS
     - routed
     - +0.635 (``signoff-eco-04``)
     - no record
     - 0
     - +0.096
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-04``)
     - 688,280
   * - ``signoff-eco-04``
     - 319fdbe, layout of ``eco-04``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - routed
     - +0.635
     - no record
     - 0
     - +0.096
     - 0
     - 0
     - 688,280
   * - ``release-1.1``
     - 319fdbe, layouts of ``final-07`` and ``eco-04``
     - release runs of both configurations, SIGNOFF PASS
     - routed
     - +0.637 and +0.635
     - +0.636 and no record
     - 0
     - +0.096
     - 0
     - 0
     - 688,242 and 688,280
   * - ``power-03``
     - 5c807e4 rebuilt and 319fdbe, layouts of releases 1.0.1 and 1.1, scripts of 036651b
     - power, drop and current density while samples flow: 113.96 and 113.25 mW, 1.1's target missed
     - routed
     - +0.271 and +0.637
     - +0.270 and +0.636 (as ``final-06`` and ``final-07``)
     - 0
     - +0.083 and +0.096
     - n/a
     - n/a
     - 688,242 (1.1)
   * - ``final-08``
     - f8f0250, clean clone, empty build
     - frozen chip to filled GDS, release 1.1.1; final DEF identical to ``final-07``
     - routed
     - +0.637 (``signoff-09``)
     - +0.636 (as ``final-07``)
     - 0
     - +0.096
     - 2 gcell edges, all with free tracks
     - 0 (router)
     - 688,242
   * - ``signoff-09``
     - f8f0250, layout of ``final-08``
     - whole sign-off, recorded, SIGNOFF PASS; power 113.25 mW while samples flow
     - routed
     - +0.637
     - +0.636 (as ``final-07``)
     - 0
     - +0.096
     - 0
     - 0
     - 688,242
   * - ``eco-05``
     - f8f0250, database of ``final-08``
     - ECO to filled GDS; final DEF identical to ``eco-04``
     - routed
     - +0.635 (``signoff-eco-05``)
     - no record
     - 0
     - +0.096
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-05``)
     - 688,280
   * - ``signoff-eco-05``
     - f8f0250, layout of ``eco-05``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - routed
     - +0.635
     - no record
     - 0
     - +0.096
     - 0
     - 0
     - 688,280
   * - ``release-1.1.1``
     - f8f0250, layouts of ``final-08`` and ``eco-05``
     - release runs of both configurations, SIGNOFF PASS
     - routed
     - +0.637 and +0.635
     - +0.636 and no record
     - 0
     - +0.096
     - 0
     - 0
     - 688,242 and 688,280
   * - ``place-04``
     - worktrees of df45222 and 114cab8
     - reset trees by plan, guides dropped before the placement repair, extraction wire model; placed within 0.3 ns of routed missed (0.504 ns)
     - +1.250 placed
     - +0.231 and +0.746 on the two variants of ``power-04``, the others not measured
     - -0.004 to +0.746 routed, by variant
     - 0
     - +0.102
     - 1 to 227 gcell edges by variant
     - 0 (router)
     - not recorded
   * - ``power-04``
     - 114cab8 and 3a47146, worktree
     - two trial layouts of the history kept in place: 96.35 mW at +0.231 ns, 95.86 mW at +0.746 ns
     - routed
     - +0.231 and +0.746
     - +0.232 and +0.746 routed (``place-04``)
     - 0
     - +0.102
     - not recorded
     - 0 (router)
     - not recorded
   * - ``final-09``
     - bb7620b, clean clone, empty build
     - frozen chip to filled GDS, release 1.2
     - +1.250 placed, +1.257 at the tree step
     - +0.746 (``signoff-10``)
     - +0.746 routed (as ``power-04``, attempt 2)
     - 0
     - +0.102
     - not recorded
     - 0 (router)
     - 673,576
   * - ``signoff-10``
     - bb7620b, layout of ``final-09``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.86 mW while samples flow
     - routed
     - +0.746
     - +0.746 routed (as ``power-04``, attempt 2)
     - 0
     - +0.102
     - 0
     - 0
     - 673,576
   * - ``eco-06``
     - bb7620b, database of ``final-09``
     - ECO to filled GDS, 3 cells added, 5 nets routed again
     - routed
     - +0.751 (``signoff-eco-06``)
     - no record
     - 0
     - +0.102
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-06``)
     - 673,614
   * - ``signoff-eco-06``
     - bb7620b, layout of ``eco-06``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - routed
     - +0.751
     - no record
     - 0
     - +0.102
     - 0
     - 0
     - 673,614
   * - ``release-1.2``
     - bb7620b, layouts of ``final-09`` and ``eco-06``
     - release runs of both configurations, SIGNOFF PASS
     - routed
     - +0.746 and +0.751
     - +0.746 routed (as ``power-04``, attempt 2) and no record
     - 0
     - +0.102
     - 0
     - 0
     - 673,576
   * - ``final-10``
     - 5d7cad0, clean clone, empty build
     - frozen chip with 119 spare clusters to filled GDS, release 1.3
     - +1.244 placed, +1.287 at the tree step
     - +0.789 (``signoff-11``)
     - +0.787 (as ``final-12``)
     - 0
     - +0.067
     - not recorded
     - 0 (router)
     - 683,553
   * - ``signoff-11``
     - 5d7cad0, layout of ``final-10``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.53 mW while samples flow
     - routed
     - +0.789
     - +0.787 (as ``final-12``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-07``
     - 5d7cad0, database of ``final-10``
     - revision A in metal only to filled GDS, 11 spares taken, no cell added, 23 nets routed again
     - routed
     - +0.772 (``signoff-eco-07``)
     - no record
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-07``)
     - 683,553
   * - ``signoff-eco-07``
     - 5d7cad0, layout of ``eco-07``
     - whole sign-off of revision A, recorded, SIGNOFF PASS
     - routed
     - +0.772
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.3``
     - 5d7cad0, layouts of ``final-10`` and ``eco-07``
     - release runs of both configurations, SIGNOFF PASS
     - routed
     - +0.789 and +0.772
     - +0.787 (as ``final-12``) and no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-01``
     - 7ae220b, database of revision A (``eco-07``, rebuilt)
     - revision B in metal only to filled GDS, 7 spares taken (the flop of ``spare_076`` among them),
       no cell added, 22 nets routed again; clock leaf drives a clock gate
     - routed
     - +0.773 (``signoff-eco-b-01``)
     - no record
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-01``)
     - 683,553
   * - ``signoff-eco-b-01``
     - 7ae220b, layout of ``eco-b-01``
     - whole sign-off of revision B, not recorded: all passed but ``record``; the project's clock
       report failed on the core spread (0.543 ns)
     - routed
     - +0.773
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``final-11``
     - 283d547
     - frozen chip to filled GDS, release 1.4; final DEF identical to ``final-10``
     - routed
     - +0.789 (``signoff-12``)
     - +0.787 (as ``final-12``)
     - 0
     - +0.067
     - no record
     - 0 (``signoff-12``)
     - 683,553
   * - ``signoff-12``
     - 283d547, layout of ``final-11``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.53 mW while samples flow
     - routed
     - +0.789
     - +0.787 (as ``final-12``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-08``
     - 283d547, database of ``final-11``
     - revision A in metal only to filled GDS; final DEF identical to ``eco-07``
     - routed
     - +0.772 (``signoff-eco-08``)
     - no record
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-08``)
     - 683,553
   * - ``signoff-eco-08``
     - 283d547, layout of ``eco-08``
     - whole sign-off of revision A, recorded, SIGNOFF PASS
     - routed
     - +0.772
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-02``
     - 283d547, database of ``eco-08``
     - revision B in metal only to filled GDS, 7 spares taken, no cell added, 22 nets routed again; clock leaf ``clknet_leaf_162__00485_``
     - routed
     - +0.773 (``signoff-eco-b-02``)
     - no record
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-02``)
     - 683,553
   * - ``signoff-eco-b-02``
     - 283d547, layout of ``eco-b-02``
     - whole sign-off of revision B, recorded (its rows of ``signoff.csv`` first written), SIGNOFF PASS
     - routed
     - +0.773
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.4``
     - 283d547, layouts of ``final-11``, ``eco-08`` and ``eco-b-02``
     - release runs of all three configurations, SIGNOFF PASS
     - routed
     - +0.789, +0.772 and +0.773
     - +0.787 (as ``final-12``), no record and no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``clock-03``
     - 2284618 to 48ba5c3, and c24301c and cc0e8a7 (``t29c``, ``t29``), placed layout of release
       1.4, ``make clock-trial``
     - the plan's clk tree in four structures, tree stage and global route; structure 4 routed as
       ``signoff-13``
     - not repaired
     - n/a for the trials; on structure 4, revision A +0.959, revision B no record
     - n/a for the trials; on structure 4, revision A no record, revision B +0.958
     - not repaired
     - not repaired
     - 1 to 18 gcell edges, all with free tracks
     - n/a
     - n/a
   * - ``signoff-13``
     - da3c81f, clean clone, empty build, ``make -k -j2 signoff``
     - frozen chip with structure 4's clk tree to filled GDS, whole sign-off: SIGNOFF FAIL (28
       passed, ``clocks`` failed); not released
     - routed
     - +0.959
     - no record
     - 0
     - +0.100
     - 2 gcell edges, all with free tracks
     - 0
     - 698,196
   * - ``final-12``
     - cc0e8a7, clean clone, empty build
     - frozen chip to filled GDS, release 1.4.1; final DEF identical to ``final-11``
     - +1.244 placed, +1.287 at the tree step
     - +0.789 (``signoff-14``)
     - +0.787
     - 0
     - +0.067
     - 11 gcell edges at global routing, none short of tracks
     - 0 (``signoff-14``)
     - 683,553
   * - ``signoff-14``
     - cc0e8a7, layout of ``final-12``
     - whole sign-off, recorded (rows unchanged), SIGNOFF PASS; power 95.53 mW while samples flow
     - routed
     - +0.789
     - +0.787 (``final-12``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-09``
     - cc0e8a7, database of ``final-12``
     - revision A in metal only to filled GDS; final DEF identical to ``eco-08``
     - routed
     - +0.772 (``signoff-eco-09``)
     - no record
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-09``)
     - 683,553
   * - ``signoff-eco-09``
     - cc0e8a7, layout of ``eco-09``
     - whole sign-off of revision A, recorded (rows unchanged), SIGNOFF PASS
     - routed
     - +0.772
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-03``
     - cc0e8a7, database of ``eco-09``
     - revision B in metal only to filled GDS; final DEF identical to ``eco-b-02``
     - routed
     - +0.773 (``signoff-eco-b-03``)
     - no record
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-03``)
     - 683,553
   * - ``signoff-eco-b-03``
     - cc0e8a7, layout of ``eco-b-03``
     - whole sign-off of revision B, recorded (rows unchanged), SIGNOFF PASS
     - routed
     - +0.773
     - no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.4.1``
     - cc0e8a7, layouts of ``final-12``, ``eco-09`` and ``eco-b-03``
     - release runs of all three configurations, SIGNOFF PASS
     - routed
     - +0.789, +0.772 and +0.773
     - +0.787, no record and no record
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``final-13``
     - ed3ea68, clean clone, empty build
     - frozen chip to filled GDS, release 1.4.2; final DEF identical to ``final-12``
     - +1.244 placed, +1.287 at the tree step
     - +0.789 (``signoff-15``)
     - +0.787
     - 0
     - +0.067
     - 11 gcell edges at global routing, none short of tracks
     - 0 (``signoff-15``)
     - 683,553
   * - ``signoff-15``
     - ed3ea68, layout of ``final-13``
     - whole sign-off, recorded (rows unchanged), SIGNOFF PASS; power 95.53 mW while samples flow;
       every project check with its report
     - routed
     - +0.789
     - +0.787 (``final-13``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-10``
     - ed3ea68, database of ``final-13``
     - revision A in metal only to filled GDS; final DEF identical to ``eco-09``
     - routed
     - +0.772 (``signoff-eco-10``)
     - +0.770 (the layout step's summary)
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-10``)
     - 683,553
   * - ``signoff-eco-10``
     - ed3ea68, layout of ``eco-10``
     - whole sign-off of revision A, recorded (rows unchanged), SIGNOFF PASS
     - routed
     - +0.772
     - +0.770 (``eco-10``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-04``
     - ed3ea68, database of ``eco-10``
     - revision B in metal only to filled GDS; final DEF identical to ``eco-b-03``
     - routed
     - +0.773 (``signoff-eco-b-04``)
     - +0.771 (the layout step's summary)
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-04``)
     - 683,553
   * - ``signoff-eco-b-04``
     - ed3ea68, layout of ``eco-b-04``
     - whole sign-off of revision B, recorded (rows unchanged), SIGNOFF PASS
     - routed
     - +0.773
     - +0.771 (``eco-b-04``)
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.4.2``
     - ed3ea68, layouts of ``final-13``, ``eco-10`` and ``eco-b-04``
     - release runs of all three configurations, SIGNOFF PASS
     - routed
     - +0.789, +0.772 and +0.773
     - +0.787, +0.770 and +0.771
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``bench-04``
     - 10c0e70
     - testbench on the RTL, repaired lock and counting rules; fails on the RTL of d629679
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-14``
     - RTL of 10c0e70 before commit (unpacked history), development build
     - frozen chip to filled GDS; 56.6% at the floorplan, over the plan's 52% +- 2
     - +1.218 placed, +1.231 at the tree step
     - +0.889 (``signoff-16``)
     - +0.887
     - 0
     - +0.066
     - 1 gcell edge at global routing
     - 0 (``signoff-16``)
     - 794,397
   * - ``signoff-16``
     - layout of ``final-14``
     - sign-off of logic, layout, decks and timing, not recorded: 21 passed, ``rtl`` failed on the unpacked history
     - routed
     - +0.889
     - +0.887 (``final-14``)
     - 0
     - +0.066
     - n/a
     - 0
     - 794,397
   * - ``eco-11``
     - RTL of 10c0e70 with the ECO files of d629679, scratch build, database of ``final-14``
     - revision A in metal only to filled GDS, 2 spares taken, 5 nets routed, no chain
     - routed
     - not measured
     - +0.886 (the layout step's summary)
     - 0
     - +0.066
     - n/a (5 nets routed again)
     - not measured
     - n/a
   * - ``eco-b-05``
     - as ``eco-11``, database of ``eco-11``
     - revision B stopped: a 36-cell patch with cells that no spare form builds (FLW-0811)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco-b-06``
     - revision B's RTL patch of 14ee516, otherwise as ``eco-b-05``
     - revision B stopped: a 7-cell patch, one chain to two far loads left over the slew limit (FLW-0817)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco-b-07``
     - ECO files of 14ee516, otherwise as ``eco-b-05``
     - revision B in metal only to filled GDS, 16 spares taken, 40 nets routed, no touched net over a limit
     - routed
     - not measured
     - +0.886 (the layout step's summary)
     - 0
     - +0.069
     - n/a (40 nets routed again)
     - not measured
     - n/a
   * - ``mutants-04``
     - 10c0e70 and e6e8f6c
     - mutants check: two survivors, then the latency check that catches the arbiter's gate; 29 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-15``
     - 9ed83e1, clean clone, empty build
     - frozen chip to filled GDS, release 1.5
     - +1.241 placed, +1.295 at the tree step
     - +1.008 (``signoff-17``)
     - +1.008
     - 0
     - +0.063
     - 8 gcell edges at global routing, none short of tracks
     - 0 (``signoff-17``)
     - 800,753
   * - ``signoff-17``
     - 9ed83e1, layout of ``final-15``
     - whole sign-off of the frozen chip, recorded, SIGNOFF PASS
     - routed
     - +1.008
     - +1.008 (``final-15``)
     - 0
     - +0.063
     - 8 gcell edges (``final-15``)
     - 0
     - 800,753
   * - ``eco-12``
     - 9ed83e1, database of ``final-15``
     - revision A in metal only to filled GDS, 10 spares taken (8 buffers on ``pins[48]``), no cell added, 21 nets routed again
     - routed
     - +1.008 (``signoff-eco-12``)
     - +1.008 (the layout step's summary)
     - 0
     - +0.061
     - n/a (21 nets routed again)
     - 0 (``signoff-eco-12``)
     - 800,753
   * - ``signoff-eco-12``
     - 9ed83e1, layout of ``eco-12``
     - whole sign-off of revision A, recorded, SIGNOFF PASS
     - routed
     - +1.008
     - +1.008 (``eco-12``)
     - 0
     - +0.061
     - 0
     - 0
     - 800,753
   * - ``eco-b-08``
     - 9ed83e1, database of ``eco-12``
     - revision B in metal only to filled GDS, 15 spares taken (8 chain buffers), a net matched by random patterns alone; the project's equivalence proof undecided
     - routed
     - n/a
     - no record
     - 0
     - n/a
     - n/a
     - n/a
     - 800,753
   * - ``signoff-eco-b-08``
     - 9ed83e1, layout of ``eco-b-08``
     - whole sign-off of revision B, started by hand beside ``signoff-eco-12``: ``equiv`` and ``rtl`` failed on ``answer_data[3]``
     - routed
     - no record
     - no record
     - 0
     - no record
     - 0
     - 0
     - 800,753
   * - ``eco-b-09``
     - 5dc454a in the same build, database of ``eco-12``
     - revision B in metal only to filled GDS, 7 spares taken (the flop of ``spare_076`` among them), no cell added, 21 nets routed again; equivalence proved
     - routed
     - +1.009 (``signoff-eco-b-09``)
     - +1.009 (the layout step's summary)
     - 0
     - +0.061
     - n/a (21 nets routed again)
     - 0 (``signoff-eco-b-09``)
     - 800,753
   * - ``signoff-eco-b-09``
     - 5dc454a, layout of ``eco-b-09``
     - whole sign-off of revision B, recorded, SIGNOFF PASS
     - routed
     - +1.009
     - +1.009 (``eco-b-09``)
     - 0
     - +0.061
     - 0
     - 0
     - 800,753
   * - ``release-1.5``
     - 9ed83e1 (revision B 5dc454a), layouts of ``final-15``, ``eco-12`` and ``eco-b-09``
     - release runs: all three SIGNOFF PASS (revision A's second run; revision B's from a checkout of 430e42b)
     - routed
     - +1.008, +1.008 and +1.009
     - +1.008, +1.008 and +1.009
     - 0
     - +0.063, +0.061 and +0.061
     - 0
     - 0
     - 800,753

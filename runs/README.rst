Runs
====

Each row is one run that decided something. The records beside this table give the reports'
lines, the cause and the fix. Timing is func setup at the slow corner (1.08 V, 125 C) with the
specification's uncertainty and 5% derates; hold is the worst over both corners where the run
reached the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-01``
     - 6397330
     - synthesis
     - -1.15
     - -231.6
     - not timed
     - n/a
     - n/a
     - 472,071
   * - ``place-01``
     - 90d9e80
     - detailed placement
     - +0.62 (-10.40 before repair)
     - 0 (-1079)
     - -0.67 (ideal clocks)
     - 140 tracks (trial)
     - n/a
     - 601,855
   * - ``synth-02``
     - d9a575b
     - synthesis
     - +0.86
     - 0
     - not timed
     - n/a
     - n/a
     - 517,507
   * - ``place-02``
     - d9a575b, core 1512 um
     - detailed placement
     - +0.28
     - 0
     - -0.69 (ideal clocks)
     - not run
     - n/a
     - 654,770
   * - ``final-01``
     - d9a575b, flow of 07:00
     - filled GDS
     - -1.174 (after ECO)
     - -22.7
     - +0.031
     - 0
     - density only (``signoff-01``)
     - 655,138 placed
   * - ``final-02``
     - d0b6f90
     - filled GDS
     - +0.302 (after ECO)
     - 0
     - +0.079
     - 0
     - density only (``signoff-02``)
     - 677,950
   * - ``signoff-02``
     - d0b6f90 with the [vars] of 12917de, layout of ``final-02``
     - whole sign-off
     - -0.412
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
   * - ``mutants-02``
     - 0feb1c7 and the testbench of 78ae8c7
     - mutants check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-03``
     - 86d444c, frozen RTL
     - filled GDS
     - +0.328 (after ECO)
     - 0
     - +0.117
     - 0
     - 0 (``signoff-04``)
     - 683,400
   * - ``signoff-03``
     - 78ae8c7, layout of ``final-03``
     - whole sign-off
     - +0.176
     - 0
     - +0.099
     - 0
     - 0
     - 683,400
   * - ``signoff-04``
     - 78ae8c7, layout of ``final-03``
     - whole sign-off, recorded
     - +0.176
     - 0
     - +0.099
     - 0
     - 0
     - 683,400
   * - ``place-03``
     - ab70c34
     - detailed placement
     - +0.454 (-1.570 before the fix)
     - 0
     - not timed (ideal clocks)
     - not run
     - n/a
     - placed, 36,249 core cells
   * - ``extraction-01``
     - efe15a8 on ``final-03``; e651eee
     - the flow's extraction against sign-off's, on two layouts
     - +0.123 flow, +0.122 sign-off (e651eee)
     - 0
     - +0.097 both
     - n/a
     - n/a
     - n/a
   * - ``clock-01``
     - e048ad4
     - ECO stage
     - +0.327
     - 0
     - +0.059
     - 0
     - 0
     - 1,544 clock cells
   * - ``fill-01``
     - a9732d9, GDS of ``final-03``
     - metal fill
     - n/a
     - n/a
     - n/a
     - n/a
     - fill and density clean
     - n/a
   * - ``fill-02``
     - GDS of ``final-03``
     - Activ and GatPoly fill
     - n/a
     - n/a
     - n/a
     - n/a
     - fill and density clean
     - n/a
   * - ``ir-01``
     - a0e840f, layout of ``final-03`` and a rebuild
     - IR check and LVS
     - n/a
     - n/a
     - n/a
     - n/a
     - LVS clean on the rebuild
     - n/a
   * - ``pins-01``
     - a0e840f
     - routing check and LVS
     - n/a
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
   * - ``mutants-03``
     - a6f5557
     - mutants check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco-bench-01``
     - 92f6f9c, patched copy
     - testbench, coverage and mutants of the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``final-04``
     - fa9382d, clean clone, release 1.0
     - filled GDS
     - +0.126 (after ECO; +0.425 placed)
     - 0
     - +0.097
     - 31 edges, all with free tracks
     - 0 (``signoff-05``)
     - 700,290
   * - ``signoff-05``
     - fa9382d, layout of ``final-04``
     - whole sign-off, recorded
     - +0.126
     - 0
     - +0.097
     - 0
     - 0
     - 700,290
   * - ``eco-01``
     - fa9382d, database of ``final-04``
     - ECO to filled GDS
     - +0.126
     - 0
     - +0.097
     - n/a (3 nets routed again)
     - 0 (``signoff-eco-01``)
     - 700,306
   * - ``signoff-eco-01``
     - fa9382d, layout of ``eco-01``
     - whole sign-off of the ECO, recorded
     - +0.126
     - 0
     - +0.097
     - 0
     - 0
     - 700,306
   * - ``release-1.0``
     - fa9382d, layouts of ``final-04`` and ``eco-01``
     - release runs of both configurations
     - +0.126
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
   * - ``final-05``
     - 543e209, clean clone
     - filled GDS
     - +0.257 (after ECO; +0.568 placed)
     - 0
     - +0.028
     - 3 edges, all with free tracks
     - 0 (``signoff-06``)
     - 687,538
   * - ``signoff-06``
     - 543e209, layout of ``final-05``
     - whole sign-off, SIGNOFF PASS
     - +0.257
     - 0
     - +0.028
     - 0
     - 0
     - 687,538
   * - ``eco-02``
     - 543e209, database of ``final-05``
     - ECO to filled GDS, SIGNOFF PASS (``signoff-eco-02``)
     - +0.257
     - 0
     - +0.028
     - n/a (5 nets routed again)
     - 0
     - 687,565
   * - ``final-06``
     - 5c807e4, clean clone, release 1.0.1
     - filled GDS
     - +0.271 (after ECO; +0.568 placed)
     - 0
     - +0.083
     - 3 edges, all with free tracks
     - 0 (``signoff-07``)
     - 689,973
   * - ``signoff-07``
     - 5c807e4, layout of ``final-06``
     - whole sign-off, recorded, SIGNOFF PASS
     - +0.271
     - 0
     - +0.083
     - 0
     - 0
     - 689,973
   * - ``eco-03``
     - 5c807e4, database of ``final-06``
     - ECO to filled GDS
     - +0.271
     - 0
     - +0.083
     - n/a (4 nets routed again)
     - 0 (``signoff-eco-03``)
     - 689,991
   * - ``signoff-eco-03``
     - 5c807e4, layout of ``eco-03``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - +0.271
     - 0
     - +0.083
     - 0
     - 0
     - 689,991
   * - ``release-1.0.1``
     - 5c807e4, layouts of ``final-06`` and ``eco-03``
     - release runs of both configurations, SIGNOFF PASS
     - +0.271
     - 0
     - +0.083
     - 0
     - 0
     - 689,973 and 689,991
   * - ``power-01``
     - 622d5fc, sign-off folder of ``signoff-07``
     - power by group, release 1.0.1: 30.0 mW, 18.3 mW of it in the clock network
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 689,973
   * - ``clock-02``
     - 94841d9 and ecd4b65, trial builds through routing
     - the clk tree by plan in six forms, none released
     - +0.032 to +0.641
     - 0
     - not recorded
     - 2 to 4 gcell edges, all with free tracks
     - 0 (router)
     - not recorded
   * - ``clock-03``
     - 2284618 to 48ba5c3, and c24301c and cc0e8a7 (``t29c``, ``t29``), placed layout of release
       1.4, ``make clock-trial``
     - the plan's clk tree in four structures, tree stage and global route; structure 4 routed as
       ``signoff-13``
     - not repaired
     - not repaired
     - not repaired
     - 1 to 18 gcell edges, all with free tracks
     - n/a
     - n/a
   * - ``signoff-13``
     - da3c81f, clean clone, empty build, ``make -k -j2 signoff``
     - frozen chip with structure 4's clk tree to filled GDS, whole sign-off: SIGNOFF FAIL (28
       passed, ``clocks`` failed); not released
     - +0.959
     - 0
     - +0.100
     - 2 gcell edges, all with free tracks
     - 0
     - 698,196
   * - ``final-07``
     - 319fdbe, clean clone, empty build
     - frozen chip to filled GDS, release 1.1
     - +0.636 (+1.045 at the tree step, +0.638 routed)
     - 0
     - +0.096
     - 2 gcell edges, all with free tracks
     - 0 (router)
     - 688,242
   * - ``signoff-08``
     - 319fdbe, layout of ``final-07``
     - whole sign-off, recorded, SIGNOFF PASS
     - +0.637
     - 0
     - +0.096
     - 0
     - 0
     - 688,242
   * - ``power-02``
     - 319fdbe, sign-off folder of ``signoff-08``
     - power by group, release 1.1: 19.0 mW, 7.3 mW of it in the clock network
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 688,242
   * - ``power-03``
     - 5c807e4 rebuilt and 319fdbe, layouts of releases 1.0.1 and 1.1
     - power, drop and current density while samples flow: 113.96 and 113.25 mW, 1.1's target missed
     - +0.271 and +0.637
     - 0
     - +0.083 and +0.096
     - n/a
     - n/a
     - 688,242 (1.1)
   * - ``eco-04``
     - 319fdbe, database of ``final-07``
     - ECO to filled GDS
     - +0.635
     - 0
     - +0.096
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-04``)
     - 688,280
   * - ``signoff-eco-04``
     - 319fdbe, layout of ``eco-04``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - +0.635
     - 0
     - +0.096
     - 0
     - 0
     - 688,280
   * - ``release-1.1``
     - 319fdbe, layouts of ``final-07`` and ``eco-04``
     - release runs of both configurations, SIGNOFF PASS
     - +0.637
     - 0
     - +0.096
     - 0
     - 0
     - 688,242 and 688,280
   * - ``final-08``
     - f8f0250, clean clone, empty build
     - frozen chip to filled GDS, release 1.1.1; final DEF identical to ``final-07``
     - +0.636
     - 0
     - +0.096
     - 2 gcell edges, all with free tracks
     - 0 (router)
     - 688,242
   * - ``signoff-09``
     - f8f0250, layout of ``final-08``
     - whole sign-off, recorded, SIGNOFF PASS; power 113.25 mW while samples flow
     - +0.637
     - 0
     - +0.096
     - 0
     - 0
     - 688,242
   * - ``eco-05``
     - f8f0250, database of ``final-08``
     - ECO to filled GDS; final DEF identical to ``eco-04``
     - +0.635
     - 0
     - +0.096
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-05``)
     - 688,280
   * - ``signoff-eco-05``
     - f8f0250, layout of ``eco-05``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - +0.635
     - 0
     - +0.096
     - 0
     - 0
     - 688,280
   * - ``release-1.1.1``
     - f8f0250, layouts of ``final-08`` and ``eco-05``
     - release runs of both configurations, SIGNOFF PASS
     - +0.637
     - 0
     - +0.096
     - 0
     - 0
     - 688,242 and 688,280
   * - ``place-04``
     - worktrees of df45222 and 114cab8
     - reset trees by plan, guides dropped before the placement repair, extraction wire model; placed within 0.3 ns of routed missed (0.504 ns)
     - +0.746 routed (+1.250 placed)
     - 0
     - +0.102
     - 1 to 227 gcell edges by variant
     - 0 (router)
     - not recorded
   * - ``power-04``
     - 114cab8 and 3a47146, worktree
     - two trial layouts of the history kept in place: 96.35 mW at +0.231 ns, 95.86 mW at +0.746 ns
     - +0.746
     - 0
     - +0.102
     - not recorded
     - 0 (router)
     - not recorded
   * - ``final-09``
     - bb7620b, clean clone, empty build
     - frozen chip to filled GDS, release 1.2
     - +0.744 (+1.250 placed, +1.257 at the tree step)
     - 0
     - +0.102
     - not recorded
     - 0 (router)
     - 673,576
   * - ``signoff-10``
     - bb7620b, layout of ``final-09``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.86 mW while samples flow
     - +0.746
     - 0
     - +0.102
     - 0
     - 0
     - 673,576
   * - ``eco-06``
     - bb7620b, database of ``final-09``
     - ECO to filled GDS, 3 cells added, 5 nets routed again
     - +0.749
     - 0
     - +0.102
     - n/a (5 nets routed again)
     - 0 (``signoff-eco-06``)
     - 673,614
   * - ``signoff-eco-06``
     - bb7620b, layout of ``eco-06``
     - whole sign-off of the ECO, recorded, SIGNOFF PASS
     - +0.751
     - 0
     - +0.102
     - 0
     - 0
     - 673,614
   * - ``release-1.2``
     - bb7620b, layouts of ``final-09`` and ``eco-06``
     - release runs of both configurations, SIGNOFF PASS
     - +0.746
     - 0
     - +0.102
     - 0
     - 0
     - 673,576
   * - ``final-10``
     - 5d7cad0, clean clone, empty build
     - frozen chip with 119 spare clusters to filled GDS, release 1.3
     - +0.787 (+1.244 placed, +1.287 at the tree step)
     - 0
     - +0.067
     - not recorded
     - 0 (router)
     - 683,553
   * - ``signoff-11``
     - 5d7cad0, layout of ``final-10``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.53 mW while samples flow
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-07``
     - 5d7cad0, database of ``final-10``
     - revision A in metal only to filled GDS, 11 spares taken, no cell added, 23 nets routed again
     - +0.770
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-07``)
     - 683,553
   * - ``signoff-eco-07``
     - 5d7cad0, layout of ``eco-07``
     - whole sign-off of revision A, recorded, SIGNOFF PASS
     - +0.772
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.3``
     - 5d7cad0, layouts of ``final-10`` and ``eco-07``
     - release runs of both configurations, SIGNOFF PASS
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-01``
     - 7ae220b, database of revision A (``eco-07``, rebuilt)
     - revision B in metal only to filled GDS, 7 spares taken (the flop of ``spare_076`` among them),
       no cell added, 22 nets routed again; clock leaf drives a clock gate
     - +0.773
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-01``)
     - 683,553
   * - ``signoff-eco-b-01``
     - 7ae220b, layout of ``eco-b-01``
     - whole sign-off of revision B, not recorded: all passed but ``record``; the project's clock
       report failed on the core spread (0.543 ns)
     - +0.773
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``final-11``
     - 283d547
     - frozen chip to filled GDS, release 1.4; final DEF identical to ``final-10``
     - +0.789
     - 0
     - +0.067
     - 0
     - 0 (``signoff-12``)
     - 683,553
   * - ``signoff-12``
     - 283d547, layout of ``final-11``
     - whole sign-off, recorded, SIGNOFF PASS; power 95.53 mW while samples flow
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-08``
     - 283d547, database of ``final-11``
     - revision A in metal only to filled GDS; final DEF identical to ``eco-07``
     - +0.772
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-08``)
     - 683,553
   * - ``signoff-eco-08``
     - 283d547, layout of ``eco-08``
     - whole sign-off of revision A, recorded, SIGNOFF PASS
     - +0.772
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-02``
     - 283d547, database of ``eco-08``
     - revision B in metal only to filled GDS, 7 spares taken, no cell added, 22 nets routed again; clock leaf ``clknet_leaf_162__00485_``
     - +0.773
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-02``)
     - 683,553
   * - ``signoff-eco-b-02``
     - 283d547, layout of ``eco-b-02``
     - whole sign-off of revision B, recorded (its rows of ``signoff.csv`` first written), SIGNOFF PASS
     - +0.773
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.4``
     - 283d547, layouts of ``final-11``, ``eco-08`` and ``eco-b-02``
     - release runs of all three configurations, SIGNOFF PASS
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``final-12``
     - cc0e8a7, clean clone, empty build
     - frozen chip to filled GDS, release 1.4.1; final DEF identical to ``final-11``
     - +0.789
     - 0
     - +0.067
     - 0
     - 0 (``signoff-14``)
     - 683,553
   * - ``signoff-14``
     - cc0e8a7, layout of ``final-12``
     - whole sign-off, recorded (rows unchanged), SIGNOFF PASS; power 95.53 mW while samples flow
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-09``
     - cc0e8a7, database of ``final-12``
     - revision A in metal only to filled GDS; final DEF identical to ``eco-08``
     - +0.772
     - 0
     - +0.067
     - n/a (23 nets routed again)
     - 0 (``signoff-eco-09``)
     - 683,553
   * - ``signoff-eco-09``
     - cc0e8a7, layout of ``eco-09``
     - whole sign-off of revision A, recorded (rows unchanged), SIGNOFF PASS
     - +0.772
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``eco-b-03``
     - cc0e8a7, database of ``eco-09``
     - revision B in metal only to filled GDS; final DEF identical to ``eco-b-02``
     - +0.773
     - 0
     - +0.067
     - n/a (22 nets routed again)
     - 0 (``signoff-eco-b-03``)
     - 683,553
   * - ``signoff-eco-b-03``
     - cc0e8a7, layout of ``eco-b-03``
     - whole sign-off of revision B, recorded (rows unchanged), SIGNOFF PASS
     - +0.773
     - 0
     - +0.067
     - 0
     - 0
     - 683,553
   * - ``release-1.4.1``
     - cc0e8a7, layouts of ``final-12``, ``eco-09`` and ``eco-b-03``
     - release runs of all three configurations, SIGNOFF PASS
     - +0.789
     - 0
     - +0.067
     - 0
     - 0
     - 683,553

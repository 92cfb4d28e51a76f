release-1.3: spare cells in the base, revision A in metal only
==============================================================

Release 1.3 comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit 5d7cad0 with an empty build folder (runs ``final-10``, ``signoff-11``, ``eco-07``
and ``signoff-eco-07``), in 56 minutes, followed by ``signoff run --release`` on each
configuration in the same clone, on the same build, at seven jobs each. ``runs/signoff.csv`` was
written by that ``make signoff`` and is committed as it wrote it. The frozen layout is
byte-identical to that of the development build whose sign-off is described in ``final-10``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-11``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-07``, revision A
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, revision A
     - SIGNOFF PASS
     - 31
     - none

``make signoff`` ended with exit 0, after both sets of project checks had passed:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  scan_chains: lengths 1352/1352/1352/1352 of 5408 scan flops, 27 spare flops apart
    PASS  distance: 38956 core cells, 0 unplaced, 0 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS em_check: 0 of 487781 segments and via arrays over their limit, worst 58.2% of the limit on Metal1
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 133 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged
    Checks: all passed

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  rtl          6 of 6 items passed, 304 s   (frozen chip, release run)
    PASS  rtl          6 of 6 items passed, 511 s   (revision A, release run)
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       21 of 21 items passed, 0 s   (revision A)
    PASS  goals        5 of 5 items passed, 0 s     (revision A: touched_pct and cells_changed among them)

Revision A's frozen check and goals:

::

    PASS  frozen       11 of 11 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54
    touched_pct=0 cells_changed=0

``signoff/pending`` is empty. Both chips are **signed off**.

What the release changes
------------------------

- The frozen chip carries 119 clusters of spare cells, 860 spares with 357 tie cells and 238
  antenna diodes, made after the scan stitching and fixed, so that no repair touches them
  (``flow/spares.tcl``, floorplan notes, section Spare cells).
- Revision A takes 11 of them, an inverter and a NOR2 for the gate and nine buffers along the
  way, and changes only the wires and vias of Metal1 to Metal5 (``eco/mask_layout.tcl``).
- ``make checks`` runs the spare check, which writes the spare map, and the hand-off views carry
  the map. Revision A's checks add ``base-layers``.
- The clock report leaves registers without a clock out of its sinks.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 16 14

   * - Figure
     - Target
     - 1.2
     - 1.3
     - Result
   * - Func setup, slow corner, frozen chip
     - at least +0.5 ns
     - +0.746 ns
     - +0.789 ns
     - met
   * - Hold, both corners and modes
     - >= 0, flow's margins
     - +0.102 ns
     - +0.067 ns
     - met
   * - Power while samples flow, typical corner
     - at most 2% above 95.86 mW
     - 95.86 mW
     - 95.53 mW (-0.3%)
     - met
   * - IR drop VDD, VSS; current density
     - within limits
     - 0.70%, 0.65%; 68.4%
     - 0.71%, 0.64%; 58.2%
     - met
   * - Scan chains
     - as long as 1.2's
     - 1352 each
     - 1352 each
     - met
   * - Cells without buffers and ties
     - 28,844, spares apart
     - 28,844
     - 28,844 and 860 spares
     - met
   * - Utilization over the whole core
     - with and without spares
     - 52.9%
     - 53.4% and 52.8%
     - given
   * - Revision A: cells added, removed, resized, moved
     - all zero
     - 3, 0, 0, 0
     - 0, 0, 0, 0
     - met
   * - Revision A: mask cases
     - pass as before
     - pass
     - pass
     - met
   * - Spares, share of the synthesized cells
     - about 2%
     - \-
     - 2.98%
     - over the estimate, set by the distance rule

Further figures against release 1.2
-----------------------------------

The job of release 1.3 was to put spare cells into the frozen chip by plan and to make revision A
again as a metal-only change on that base. The RTL, the testbench, the model, the function, the
interface, the outline, the pads, the pin order and the macros are those of release 1.2. In the
table above, the frozen chip's timing, power, drop and density come from ``signoff-10`` and
``signoff-11``, the scan chains from the scan flush of both releases, the cell counts and
utilization from ``final-09`` and ``final-10``, and revision A's figures from ``signoff-eco-06`` and
``signoff-eco-07``. The table below completes the comparison. Timing is in mode ``func`` at the slow
corner, and power is over the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Target
     - 1.2
     - 1.3
     - Runs
   * - Farthest core cell from a spare of each kind (flop)
     - 150 um (300 um)
     - \-
     - 133.9 um (281.6 um), met
     - ``final-10``, spare check
   * - Power while samples flow, fast corner (project's script)
     - \-
     - 116.76 mW
     - 116.37 mW
     - ``power-04``, ``final-10``
   * - Clock tree of ``clk``: cells, mean core insertion, core spread
     - \-
     - 1,871, 2.345 ns, 0.382 ns
     - 1,708, 2.498 ns, 0.381 ns
     - clock report of both releases
   * - Divider lead on the core registers
     - at most 0.9 ns
     - 0.885 ns
     - 0.915 ns, over
     - ``final-09``, ``final-10``
   * - Gap between placed and routed setup
     - within 0.3 ns
     - 0.504 ns
     - 0.455 ns, missed
     - ``place-04``, ``final-10``
   * - Revision A: func setup and hold
     - sign-off
     - +0.751 ns, +0.102 ns
     - +0.772 ns, +0.067 ns
     - ``signoff-eco-06``, ``signoff-eco-07``
   * - Revision A: nets routed again (by the step; moved by the router)
     - \-
     - 90 (5)
     - 54 (23 by the step, 31 more moved by the router, no clock net)
     - same

The plan of the spares and its review are in the floorplan notes, section Spare cells, and in the
design review, rows M1 to M10.

Weaknesses of the release are listed in the README.

release-1.2: the history kept in place, signed off
==================================================

Release 1.2 comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit bb7620b with an empty build folder (runs ``final-09``, ``signoff-10``, ``eco-06``
and ``signoff-eco-06``), in 54 minutes, followed by ``signoff run --release`` on each configuration
in the same clone, on the same build, side by side at seven jobs each. ``runs/signoff.csv`` was
written by that ``make signoff`` and is committed as it wrote it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-10``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-06``, ECO
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, ECO
     - SIGNOFF PASS
     - 31
     - none

``make signoff`` ended with exit 0, after both sets of project checks had passed:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS scan_shift: chains of 1352/1352/1352/1352 flops shift 1352/1351/1352/1352 cycles, 0 bad or unknown bits
    PASS em_check: 0 of 483242 segments and via arrays over their limit, worst 68.4% of the limit on Metal1
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.103 ns, core registers of clk 0.382 ns
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS em_check: 0 of 483278 segments and via arrays over their limit, worst 68.4% of the limit on Metal1
    Checks: all passed

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  rtl          6 of 6 items passed, 518 s   (frozen chip, release run)
    PASS  rtl          6 of 6 items passed, 649 s   (ECO, release run)
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       20 of 20 items passed, 0 s   (ECO)

The power step of ``signoff-10`` reports the window that it took:

::

    note: activity is counted from 917591 to 936791 ns of the run's 1.11931e+06
    workload_ns 19200

``signoff/pending`` is empty. Both chips are **signed off**.

What the release changes
------------------------

- Each history sample is kept in the place of its crossing (114cab8). A sample writes its own
  16-bit place, with zeros to the places of missed crossings in the same cycle, and the alignment
  and the serial port turn the places back into ``h1`` .. ``h8``, so the serial view is that of
  the interface description. The stage copies of the history (336 flops) are gone, and each
  macro port is enabled by its ``MEN`` pin alone.
- The reset trees are built by plan at placement, the placement guides are dropped before the
  placement repair, and the estimates at placement and at the tree step take the extraction rules'
  wire model with each corner's scale (3a47146, ``place-04``).
- The trigger-mask ECO was made again on the new frozen layout, with the patches made again on the
  new correction unit: one gate and two repair buffers, 0.0076% of the instances (``eco-06``).

Against release 1.1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 16 14

   * - Figure
     - Target
     - 1.1.1
     - 1.2
     - Result
   * - Power while samples flow, typical corner
     - 10% below 1.1.1
     - 113.25 mW
     - 95.86 mW (-15.4%)
     - met
   * - Power while samples flow, fast corner (project's script)
     - \-
     - 138.14 mW
     - 116.76 mW
     - \-
   * - Func setup, slow corner, frozen chip (ECO)
     - at least +0.271 ns
     - +0.637 (+0.635) ns
     - +0.746 (+0.751) ns
     - met
   * - Hold, both corners and modes
     - >= 0, flow's margins
     - +0.096 ns
     - +0.102 ns
     - met
   * - Cells without buffers and ties
     - within 5% of 1.1.1
     - 29,487
     - 28,844 (-2.2%)
     - met
   * - Placed against routed setup
     - within 0.3 ns
     - -8.378 against +0.636 ns
     - +1.250 against +0.746 ns (0.504 ns)
     - missed
   * - Instances touched by the ECO
     - <= 2%
     - 0.0076%
     - 0.0076%
     - met
   * - Static drop, VDD and VSS
     - 3%
     - 0.844%, 0.788%
     - 0.699%, 0.646%
     - met
   * - Current density, worst segment
     - technology LEF
     - 67.7%
     - 68.4%
     - met
   * - Core registers of ``clk``: mean insertion, spread, slow corner
     - 1.8 ns, 0.3 ns (plan's targets of release 1.1)
     - 2.522, 0.328 ns
     - 2.345, 0.382 ns
     - missed
   * - Cells of the ``clk`` tree
     - 800 (plan's target of release 1.1)
     - 900
     - 1,871
     - missed

No timing exception was added, and the constraints are those of release 1.1.1. Registers fell from
5,656 to 5,408 and the placed cells from 39,445 to 39,397, with a utilization of 52.9% against
52.3%. The mutants check catches 30 of 30 and 20 of 20, and coverage is 99.72% of lines and
98.70% of branches.

The three missed rows stay open in the README with their causes. The placed-against-routed gap
opens at routing, after a tree step that reads within 0.01 ns of placement (``place-04``). The tree
targets were missed in release 1.1 already, and the scaled wire model at the tree step, which the
setup target needed, roughly doubled the tree's cells, though they draw 0.5 mW less.

Hand-off
--------

``make signoff`` wrote both sets of views, in ``build/handoff/`` for the frozen chip and in
``build/mask/handoff/`` for the ECO. The pad and bond list, generated by ``scripts/bond_list.tcl``
from the final database of ``final-09``, is the same, byte for byte, as release 1.1's, which its
record lists.

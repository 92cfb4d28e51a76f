release-1.1.1: power, drop and current density while samples flow
===================================================================

Release 1.1.1 comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit f8f0250 with an empty build folder (runs ``final-08``, ``signoff-09``, ``eco-05``
and ``signoff-eco-05``), in 58 minutes, followed by ``signoff run --release`` on each configuration
in the same clone, on the same build, side by side at four jobs each. ``runs/signoff.csv`` was
written by that ``make signoff`` and is committed as it wrote it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-09``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-05``, ECO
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
    PASS em_check: 0 of 486614 segments and via arrays over their limit, worst 67.7% of the limit on Metal1
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS em_check: 0 of 486646 segments and via arrays over their limit, worst 67.7% of the limit on Metal1
    Checks: all passed

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  rtl          6 of 6 items passed, 724 s   (frozen chip, release run)
    PASS  rtl          6 of 6 items passed, 891 s   (ECO, release run)
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       20 of 20 items passed, 0 s   (ECO)

The power step of ``signoff-09`` reports the window that it took:

::

    note: activity is counted from 917591 to 936791 ns of the run's 1.11931e+06
    workload_ns 19200

``signoff/pending`` is empty. Both chips are **signed off**.

What changed
------------

The release corrects what release 1.1 signed off, and changes no logic:

- Both sign-off configurations take the workload run's activity between the figures
  ``workload_from_ns`` and ``workload_to_ns`` that the bench prints around its 40 full crossings
  (specification, section Sustained workload). Sign-off reads that window as 917,591 to 936,791 ns
  of the run's 1,119,310 ns.
- An assertion in the trigger transmitter checks that the three ``clk`` registers that the
  ``clk_div2`` flops read change only on edges where ``div2_falling`` is high. A copy of the RTL
  that updated the link enable on every edge failed all twelve bench runs on that assertion, first
  at 916,640 ns in the workload run. Synthesis wrote the same netlist, byte for byte, with and
  without it.
- The power breakdown gives the power by unit and, from the same sign-off run, at the fast corner.

The netlist being the same, ``final-08`` and ``eco-05`` are the layouts of ``final-07`` and
``eco-04`` again: their final DEFs are identical, byte for byte. The timing, the clock figures and
the hand-off views are therefore those of release 1.1, and its record gives the pad and bond list.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen chip
     - ECO
     - Limit
   * - Power while samples flow, typical corner
     - 113.25 mW
     - 113.25 mW
     - \-
   * - Power while samples flow, fast corner (``make power-breakdown POWER_CORNER=fast``)
     - 138.14 mW
     - not run
     - \-
   * - Static drop, VDD and VSS
     - 0.844% and 0.788%
     - 0.844% and 0.788%
     - 3%
   * - DC current density, worst segment
     - 67.7% (Metal1)
     - 67.7% (Metal1)
     - technology LEF
   * - Func setup, slow corner
     - +0.637 ns
     - +0.635 ns
     - >= 0
   * - Hold, both corners and modes
     - +0.096 ns
     - +0.096 ns
     - >= 0
   * - Instances touched by the ECO
     -
     - 0.0076%
     - 2%

The fast-corner figure comes from the project's script on the run of ``power-03``, which took the
same layout and window; it was not repeated on ``signoff-09``. On the operating power the drop on
VSS stays below that on VDD, and the grid is unchanged (``power-03`` gives the reason).

Against release 1.1, the power target of that release (10% below release 1.0.1) is missed while
samples flow, at -0.6%, and stays open in the README with the plan that answers it.

final-02: second pass to a filled GDS
=====================================

The same netlist with the flow fixes of ``final-01``. The flow's hooks were also being reworked
between the two runs, so not all of the gain is due to those fixes alone. The layout flow's own
report, extracted wires:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS after routing (ns)
     - after the ECO
     - Hold WNS after routing (ns)
     - after the ECO
   * - func, slow
     - -0.060
     - +0.302
     - +0.064
     - +0.191
   * - func, fast
     - +2.362
     - +2.362
     - -0.039
     - +0.079
   * - shift, slow
     - +2.947
     - +2.947
     - +0.064
     - +0.191
   * - shift, fast
     - +7.998
     - +7.998
     - -0.039
     - +0.079

No slew, capacitance or fanout limit was broken after the ECO, and no antenna rule.

The floorplan check on this layout first reported 45,503 signal wires in the monitor corner. The
check had read the router's patch rectangles, whose corners are offsets, as points, so that
segments seemed to reach the origin. With the patches skipped it finds none. It also reported
54.6% utilization; the specification counts the cells after scan insertion, and the check now
judges utilization on the floorplan's database (51.8% in CI), while the final figure is recorded
in the pending list.

bench-02: latency with the arbiter serving the oldest crossing first
====================================================================

A trace of the latency run on the round-robin arbiter of ``bench-01`` split the worst word's 24.10
cycles as follows (core cycles from the last beat at the pins):

.. list-table::
   :header-rows: 1

   * - Part
     - Port 3 last, 20.24
     - Port 1 last, 24.10
   * - Fixed pipeline, pins to first beat
     - 14.34
     - 14.34
   * - Input and synchronizer phase
     - 1.90
     - 0.76
   * - Grants ahead of the last sample
     - 4
     - 8
   * - ``clk_div2`` phase
     - 0
     - 1

Of the eight grants ahead of port 1's last sample, six were samples of the next crossing from the
other ports. A sweep of the late port's phase from 0 to 118 ns never left that sample alone at
the arbiter (19.94 to 25.30 cycles), so no stagger at the pins gives the case without contention
while round robin lets the next crossing go first.

The arbiter now holds back a FIFO whose head was later than another requesting head in the cycle
before, and, after the review finding T1, a head in the first cycle that it is visible. The
comparison is registered, so the grant path gains only a mask.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round robin
     - Oldest first
   * - Latency run, port 3 last
     - 20.24 cycles
     - 18.24 cycles
   * - Latency run, port 1 last
     - 24.10 cycles
     - 18.02 cycles
   * - Port 1 leading by 114 to 118 ns (note only)
     - not run
     - 19.30 cycles, same-crossing entries waiting
   * - Largest FIFO fill, latency sessions
     - not measured
     - 6 of 8
   * - Arbiter slack in synthesis, slow corner
     - +1.31 ns
     - +0.57 ns

All twelve runs pass in the sign-off command's bench check on the new RTL, with the testbench's
arbitration model changed to the specification's rule. Without the model change three runs failed
on ``DROP_COUNT`` ranges (for example 39 outside 47 to 89), because a port that lags beyond the
deadline is now served ahead and loses fewer samples. The pending row of the latency goal was
removed.

mutants-02: better tests for the survivors
==========================================

On the round-robin RTL, new checks inside existing runs caught four of the six survivors of
``mutants-01``: every tap's product with a negative coefficient below 1.0 (``arith``), an
overflowing FIFO 3 with its marker (``ports``), test mode entered with a word on the link
(``control``), and a chip reset with a stopped digitizer clock (``resets``). Each new check was
seen to fail on its mutant. The draw then caught 28 of 30 over all modules and 18 of 20 in control
logic.

With the arbiter of ``bench-02`` the draw changes. It caught 27 of 30 and 18 of 20:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - Marker enable of channel 24
     - Equivalent: a marker carries index 0, so its address is 0, 16, 32 or 48
   * - Inverted clock on channel 4's last-crossing register
     - Shows only when a channel is read in the cycle of its own write-back, six grants apart,
       which frames at the specified digitizer rate never allow
   * - Arbiter comparison of heads removed (round robin with the new-head hold)
     - Changes the order of up to 300 of 1,348 grants in the latency run, but no word, flag,
       counter or latency figure at the pins. A run in which the order shows at the pins is
       still missing.

The bar of 85% (26 of 30) is met, so the check passes and its pending row was removed. The last
survivor is a weakness of the testbench and stays listed here.

mutants-02: better tests for the survivors
==========================================

On the round-robin RTL, new checks inside existing runs caught four of the six survivors of
``mutants-01``: every tap's product with a negative coefficient below 1.0 (``arith``), an
overflowing FIFO 3 with its marker (``ports``), test mode entered with a word on the link
(``control``), and a chip reset with a stopped digitizer clock (``resets``). Each new check was
seen to fail on its mutant. The draw then caught 28 of 30 over all modules and 18 of 20 in control
logic.

With the arbiter of ``bench-02`` the draw changes. It caught 27 of 30 and 18 of 20; the new
survivor dropped the comparison of port 3's head with port 0's, which no session with port 0 last
could show. The latency run then gained a check of every uncontended word against 22 cycles and a
session with port 0 last (66, 4, 2 and 0 ns) that requires exact words from its third crossing on.
On the mutant that session's first checked word loses a sample and comes out ``INCOMPLETE``. The
draw then caught 28 of 30 and 18 of 20 (run ``build/h_mut9/so``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - Inverted clock on the clock gate of channel 4's last-crossing register
     - Shows only when a channel is read in the cycle of its own write-back, six grants apart,
       which frames at the specified digitizer rate never allow
   * - Marker enable of the correction stuck at 1 for channel 24
     - Equivalent: a marker carries index 0, so its address is 0, 16, 32 or 48
   * - Summer ``bank_age`` without reset (control draw)
     - Not analysed
   * - ``forwarded_clock`` without reset (control draw)
     - Not analysed

The catch of the port-3 comparison is fragile: with the new session run fourth instead of first,
the mutant passed. The bars of 85% and 70% are met, so the check passes and its pending row was
removed.

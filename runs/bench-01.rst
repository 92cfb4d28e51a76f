bench-01: the testbench on the RTL, and the latency figure
==========================================================

All twelve runs pass on the RTL in the sign-off command's bench check (about 30 s together). The
workload run gives 100.00% throughput. The latency run gives 24.1 cycles, against the
specification's 22:

::

    session 'latency, port 3 last': largest latency 20.24 cycles over 16 complete words, 16 of them with up to 3 entries waiting at the last sample
    session 'latency, port 1 last': largest latency 24.10 cycles over 14 complete words, 14 of them with up to 3 entries waiting at the last sample

The specification defines latency without contention, but at exactly one sample per cycle the
arbiter has no spare cycle: 64 samples arrive in every 64 cycles, so a queue that ever empties has
lost a grant for good. Every crossing's last sample therefore meets two to four waiting entries,
whatever the ports' phases (0, 64 and 118 ns of lag were tried). The figure includes that
queueing. Grant to first trigger beat is 12 cycles, two more than before ``synth-02`` added the
linearization stage and the summer's look-ahead. The miss stays in the pending list.

The same runs before this record exposed a bench fault, a serial status byte read at the old bit
positions, and an RTL fault, the RTL assertions firing during reset in the four-state simulator.
Both were mended.

mutants-04: the arbiter's comparison gate, and a receiver state without reset
==============================================================================

The sign-off command's mutant check ran on the repaired RTL of commit 10c0e70 with the testbench
of ``bench-04``, in CI's own step (``make ci``). The draw is new, since the design changed. It
passed (2 of 2 items) with two survivors:

::

    note: survivor 10 (all): rtl/tcs_arbiter.sv:69: u_core.u_arbiter.g_later[0].u_gate.enable inverted
    note: survivor 26 (all): rtl/tcs_port_rx.sv:242: u_core.u_rx2.phase is never reset

Survivor 10. With the gate's enable inverted, the comparison registers of ports 0 and 1
(``later[0]``, ``later[1]``) load only while neither port requests, so those ports are no longer
held back when their head is later than another port's. The race sessions of ``bench-03`` caught the
same kind of fault through the counted ports: a lagging port was counted in the next bank only if
its 16th sample beat the opening entry there. The repaired summer counts it either way, so that
order no longer shows in the words, and the 1 to 3 cycles of contention that the mutant adds stay
under the 22-cycle limit. The testbench now holds the latency of every complete, unflagged and
determinate word to the range of its model's readings, with half a cycle of margin, in every
session. On the real RTL every such word lies within 0.01 cycles of one reading.

.. list-table::
   :header-rows: 1

   * - Build
     - Bench
   * - RTL (commit e6e8f6c)
     - PASS, 20 of 20, latency 18.07 cycles
   * - Copy with pair 0's gate enable inverted
     - FAIL, 17 of 20 (``latency``, ``arith``, ``ports,seed=3,clock_spread``)

::

    ERROR session 'latency, port 1 first': crossing e1 took 22.17 cycles from its last input beat to its word, outside the model's 19.17 to 21.17
    ERROR session 'arith': crossing e0 took 20.63 cycles from its last input beat to its word, outside the model's 15.63 to 19.63

The mutant check then caught 29 of 30 over all modules and 20 of 20 in control logic, mutant 10
first by ``ports,seed=3,clock_spread``, with survivor 26 left.

Survivor 26 changes nothing at the pins, but no tool proved it: the sign-off command's own proof
ran out of time undecided. ``phase`` is read in three places, the next-state logic, ``locked`` and
``keep``, and each of them reaches an output or a register only while ``enable`` is 1. ``enable`` is
the port's processing enable through a two-flop synchronizer on the same port reset, so it is 0
for at least the first edge after every release of that reset, and on that edge the ``!enable``
branch loads ``phase`` with ``HUNT`` in both versions. From then on they are the same. The
survivor stays listed here and in the README.

The 12 bench runs take 72 to 75 s together, over the 40 s after which the command says gate-level
runs and mutants get slow. That was so before this change (75 s at commit d629679).

bench-03: a race that holds in any session order, and the open points settled
==============================================================================

The ``latency`` run caught the dropped comparison of port 3's head with port 0's only in its first
session. The catch rests on a race at the first crossings after a start. Port 0, the reference
port, lags by 66 ns, so its 16th sample of the first delivered crossing meets port 3's first
sample of the next one at the arbiter. Port 0 becomes eligible with that sample, and is counted
in the next bank only if the sample reaches the summer before port 3's opening entry. Oldest first
guarantees that. On the mutant, round robin can let port 3 go first, and the next word loses port
0 and comes out ``INCOMPLETE``. Which of the two heads wins depends on the phases of the digitizer
clocks against ``clk`` and on the last port granted, both of which the sessions before it leave
behind. Run fourth, the session let the mutant pass.

The ``latency`` run now ends with four short race sessions. Each first stops the digitizer clocks
while halted, restarts them at its own offset from a rising edge of ``clk`` (1.5, 2.5, 3.5 and 4.5
ns), and then starts, so its phases no longer depend on what ran before. Each session requires an
exact, unflagged word for the race crossing and the two after it. Two of them race crossing 00
against crossing ff, which checks the wrap of the arbiter's comparison at the pins. The offsets
were taken from a sweep of 0 to 7 ns in 0.5 ns steps: from 0.5 to 5.0 ns the model settles the
race word, and from 1.0 to 5.0 ns the mutant loses it.

.. list-table::
   :header-rows: 1

   * - Build, placement of the race sessions
     - Race sessions failed
   * - RTL, after the other sessions (as committed)
     - 0 of 4
   * - RTL, first, with lead-ins of 0, 97.3 and 1234.56 ns
     - 0 of 4 each
   * - Port-3 comparison mutant, after the other sessions
     - 4 of 4
   * - Port-3 comparison mutant, first, with the same three lead-ins
     - 4 of 4 each
   * - Arbiter comparing numbers without the wrap (bad input)
     - 2 of 4, the two races of 00 against ff

The lost reset of ``forwarded_clock`` holds ``trig_clk`` high while ``rst_n`` is low, because the
flop keeps taking NOT ``clk_div2`` and the divider sits at 0 in reset. The specification does not
give the level of ``trig_clk`` in reset. Its reset section asserts the reset at once in every
domain, and the ``clk_div2`` domain drives the forwarded clock, so the testbench now fails any
rising edge of ``trig_clk`` while ``rst_n`` is low. The ``resets`` run asserts its first reset 1 ns
after a falling edge of ``trig_clk``, so that the check does not rest on the phase. On the mutant
every run fails at 7.5 ns, the first falling ``clk`` edge after power-up, and the ``resets`` run
fails again 6.5 ns after its aligned reset.

The specification now settles three points, and the testbench checks each.

- ``MARKER_COUNT`` counts the marker written after a FIFO overflow. The counter check takes the
  model's markers and overflow markers together. In the ``ports`` run's full-FIFO session the chip
  reads 7. With the other reading the same check fails (``MARKER_COUNT 7 outside the model's
  6..6``).
- A change of ``test_mode`` while running switches every domain to ``clk`` and resets nothing,
  and only a chip reset returns the chip to a known state. The ``control`` run already required
  the serializer to carry on at one beat per ``clk`` cycle. It now also reads every register after
  the reset that ends test mode and runs a six-crossing session, whose fourth and fifth words must
  be exact.
- Heads compare on the low three bits as the numbers wrap. Besides the race sessions, the
  testbench's arbitration model counts an entry as contending only when the arbiter does not take
  it as later. The generated cases did not change.

.. list-table::
   :header-rows: 1

   * - Figure, frozen RTL
     - Testbench of ``bench-02``
     - This testbench
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Bench check time (sign-off command, 3 threads)
     - 33 s
     - 31 s
   * - Latency figure
     - 18.07 cycles
     - 18.07 cycles
   * - Line and branch coverage
     - not measured
     - 99.70% and 98.54%

The figures come from the sign-off command's ``bench`` and ``coverage`` checks, run on the frozen
RTL with each testbench in turn. The model's unit tests (37) and its check of the four case files pass.

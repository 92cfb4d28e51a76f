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

Reset edges at power-up, and the model's clock origin
-----------------------------------------------------

Verilator never acts on an asynchronous reset that is held from time 0. With a random start
(``+verilator+rand+reset+2``) the flops of ``rst_n`` and of the SPI shifter's reset
(``spi_shift_rst_n``) then keep their random values through the first reset. On the RTL as Yosys
reads it, the ``resets`` run failed at seeds 13, 23, 26 and 29 (``MISO bits 31:24 are 80, not 0``),
and on the RTL at seed 26 (``trig_clk rose 7.50 ns after rst_n fell``). The testbench now starts
both resets with an edge at 1 ns: ``spi_cs_n`` starts low and rises as ``rst_n`` falls, and the
clocks start at the same moment. The check that ``trig_clk`` never rises while ``rst_n`` is low
judges each edge 10 ps later, so that an edge at the instant of the fall is not a miss.

The shift alone broke the last race session of the ``latency`` run::

    [454210.2 ns] session 'race of d9 and da, clocks 4.5 ns after clk': 5 words seen, 5 expected, 3 exact; model drops 7..14, markers 4..4
    [454210.2 ns] ERROR race of d9 and da, clocks 4.5 ns after clk: crossing da (slot 2) has no exact unflagged word

The chip was right. It sent ``da`` complete and unflagged, with every cell as the model has it,
and no sample was lost. The model counted core cycles from time 0, while the clock now starts at
1 ns, so it placed every entry 1 ns away from the real edges. In two of its ten readings of the
synchronizers, port 0's last sample of ``d9`` then arrived one cycle later, after port 3's first
entry of ``da`` had opened the bank, so the model no longer settled the word (``da ?-``, cell 3
unknown) and the check found no exact word. The testbench now notes the time at which the clock
starts, and the model and the history check count cycles from it. The ``latency`` run then prints
the same lines as with the committed testbench, 1 ns later.

A scratch copy moved the start from 0.01 to 7.1 ns (six values), and started the clock 0, 0.4,
3.1 and 6.2 ns after the reset edge. The race sessions do not depend on either, because each
restarts the digitizer clocks at its own offset from ``clk``. The port-3 comparison mutant was
planted in a scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Build and start
     - ``latency`` run
     - Race sessions failed
   * - RTL, reset held from time 0 (committed testbench)
     - pass
     - 0 of 4
   * - RTL, reset edge at 1 ns, model counting from 0
     - fail
     - 1 of 4 (``da``, 4.5 ns)
   * - RTL, reset edge at 1 ns, model counting from the clock start
     - pass
     - 0 of 4
   * - RTL, 24 starts of the scratch copy
     - 18 pass, 6 fail (clock 6.2 ns late)
     - 0 of 4 each
   * - Port-3 comparison mutant, the same 24 starts
     - fail
     - 4 of 4 each

With the clock started 6.2 ns after the reset edge, the first session (``latency, port 0 last``)
fails its check of crossing ``da`` in the same way as above, but with the model counting from the
right edge. Its readings disagree on whether port 0 is counted, and the chip sends the word
complete. That session inherits the phase between the serial writes and ``clk``, which the bench
never moves, so it is left as it is. The race sessions carry the catch of the mutant.

The sign-off command's checks on the frozen RTL with this testbench (3 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 20 of 20 items passed, 32 s, latency figure 18.07 cycles
   * - ``bench`` of the trigger-mask copy (``make mask-source``, ECO configuration)
     - 20 of 20 items passed, 33 s
   * - ``coverage``
     - lines 99.70%, branches 98.54%, 42 s
   * - ``mutants``
     - 28 of 30 caught (one more proved equivalent) and 19 of 20 in control logic, 285 s
   * - ``resets`` run at seeds 3, 13, 23, 26 and 29, on the RTL and as Yosys reads it
     - pass (seeds 1 to 30 pass on the RTL)

The port-3 comparison mutant is caught by ``latency`` in all four race sessions. The lost reset of
``forwarded_clock`` is now caught by the ``cell_sums`` vectors run and not at power-up in every
run. From an all-ones start the flop holds ``trig_clk`` high through the first reset, which now
acts, so the first rising edge in reset comes with a later reset. From a start of zeros, or the
random start of the ``resets`` run, the runs still fail on it at 8.5 ns. The trigger-mask identity
check was not run.

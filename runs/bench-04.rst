bench-04: a data byte 0xA5 that kept a receiver unlocked, and a lagging port left out of the second word
=========================================================================================================

Two rules of the specification lost samples on input that the documents allow. Both were repaired
in the RTL at commit 10c0e70, and this run gives the testbench's and the model's tests that fail on
the RTL before it and pass after.

Receiver lock. The hunt followed one candidate at a time and ignored every byte of the candidate's
frame before byte 46. On a port whose channel 4 sits still with ADC bits 7:0 at ``0xA5`` (frame
byte 13 is ``0xA5`` in every frame) and whose channel 3 is 64 or more (byte 11 neither ``0x00`` nor
``0xA5``), a frame with a wrong number unlocked the receiver at its number byte, byte 13 became
the only candidate, the next true start byte 35 bytes later was never looked at, and the candidate
failed at byte 11 of the next frame. The loop repeated in every frame. The repaired receiver keeps
every byte it sees while unlocked, 50 of them, and judges each start byte against every kept start
byte 47 to 49 byte times before it.

Counted ports. A bank took its counted ports only when it opened. With ports 0 to 2 in phase and
port 3 118 ns behind, the second bank after a start was opened by port 0 before port 3 had ended
its first frame, closed when ports 0 to 2 were complete, and dropped the rest of port 3's
samples. A port that becomes eligible while a bank of a crossing one or two later is open is now
counted there too.

Tests
-----

- ``frames`` run, mode ``+start_in_data`` (design.json's ``+test=frames +start_in_data``), two
  sessions with port 2's channel 4 at ``0x155 << 10 | 0x0A5`` and its channel 3 at 64 or more, each
  frame checked for byte 11. In "start byte in the data, wrong number" all four digitizers run at
  exactly 10.0 ns, port 2 leads by 40 ns, and its frame in slot 6 carries the number plus ``0x40``.
  ``STATUS`` must read ``LOCKED`` and ``COUNTED`` 1111 after slot 8 (frame k+2), and slots 2 to 5
  and 8 to 15 must be exact and unflagged. In "start byte in the data, start inside a frame",
  ``RUN`` is written 430 ns before port 2's start byte of slot 8, so that the history clear ends at
  about byte 9 of that frame. ``STATUS`` must read 1111 twice after the second frame, and slots 11
  to 19 must be exact and unflagged.
- ``latency`` run, the sessions "port 3 last" and "port 1 last" and the mirror "port 1 first": every
  word from slot 2 to 21 must be exact and unflagged, and ``DROP_COUNT`` read 200 ns into the second
  crossing must equal its value after the halt.
- Model unit tests (``model/test_model.py``): ``test_still_channel_after_wrong_number``,
  ``test_lagging_port_counted_in_second_word`` (port 3 at 0, 30, 60, 90 and 120 ns), and
  ``test_number_byte_pairs``, ``test_false_pair_in_data`` and ``test_third_word_counts_late_ports``.

The 40 ns lead and the 430 ns start point come from sweeps. With the ports in phase, the word after
frame k+2 depended on a reading of the model that the specification now settles (below). The old
RTL stays unlocked for start leads of 390 to 510 ns, and the model's readings agree up to 470 ns.

Before and after
----------------

The old RTL is the tree of commit d629679 with the new testbench and design.json. Its bench run
fails 6 of 20 items, among them:

::

    session 'latency, port 3 last': DROP_COUNT 1 in the second crossing, 5 after the halt
    ERROR latency, port 3 last: 4 samples dropped after the first word
    ERROR latency, port 3 last: crossing da (slot 2) has no exact unflagged word
    ERROR latency, port 1 last: 5 samples dropped after the first word
    ERROR start byte in the data, wrong number: STATUS 0bb5, expected LOCKED 1111 and COUNTED 1111
    ERROR start byte in the data, start inside a frame: STATUS 0bb5, expected LOCKED 1111 and COUNTED 1111

``STATUS`` 0bb5 shows port 2 neither locked nor counted. The old RTL also fails the ``ports``,
``arith`` and both clock-spread runs and the other ``frames`` sessions, since the testbench's model
now follows the repaired rules. On the repaired RTL the bench passes 20 of 20, with a latency of
18.07 cycles:

::

    session 'latency, port 3 last': DROP_COUNT 1 in the second crossing, 1 after the halt
    session 'latency, port 1 first': DROP_COUNT 6 in the second crossing, 6 after the halt
    session 'start byte in the data, wrong number': 16 words seen, 16 expected, 16 exact
    session 'start byte in the data, start inside a frame': 11 words seen, 11 expected, 10 exact
    BENCH PASS

The model's new unit tests fail on the model of commit d629679 (``UnsupportedCase``: a ``0xA5``
in a frame seen while hunting, and a reference-port entry after the close) and pass on the new
one. ``test_start_byte_while_hunting`` expected that refusal and now expects the defined outcome.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of d629679
     - Repaired RTL
   * - ``latency``, port 3 last
     - 4 samples dropped, slot 2 ``INCOMPLETE``
     - exact from slot 2
   * - ``latency``, port 1 last
     - 5 samples dropped
     - exact from slot 2
   * - ``latency``, port 1 first (mirror)
     - passes
     - passes
   * - ``frames``, wrong number
     - ``LOCKED`` 0 for port 2
     - locked and exact from slot 8
   * - ``frames``, start inside a frame
     - ``LOCKED`` 0 for port 2
     - locked and exact from slot 11

Readings that went
------------------

The testbench's model kept several readings of what the specification left open and accepted a
word that any of them gave. Two of them are now decided. The "eager" reading, whether the byte at
which a receiver unlocks can start a candidate, is gone: the byte is kept, and a start byte among
the kept bytes is a candidate. The reading that restarted a port's run of samples at a lost deadline
is gone too: the frame in progress counts. The bench passes 20 of 20 without them.

The generated cases now check the third crossing of every case and two words of the port that
returns in ``late_losses``, with the same word values as before. Replayed on the repaired RTL, all
five cases pass.

What was not checked
--------------------

- The mirror session ("port 1 first") passes on both RTLs, so it does not tell them apart.
- The cycle model of the summer in the reference model cannot tell the ACC cycle of a 16th sample
  from the cycle after it, and takes one window for both.
- The reference model places a marker 20 ns after its start byte, and the RTL writes it 10 ns
  later (30 ns, and 1,480 ns rather than 1,470 ns for a time-out). No case depends on the
  difference, and it was left as it is.
- The testbench's model does not drop the expected number after 192 silent cycles, and lets the
  reference port open a bank outside the window. Neither case is in a run.

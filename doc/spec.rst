blesbok-tcs specification
=========================

blesbok-tcs is the trigger-cell summer of one calorimeter module. It receives one 22-bit sample per
channel and crossing from four front-end digitizers, 16 channels each, corrects every sample for its
pedestal and for the undershoot and pileup of earlier crossings, converts it to energy, adds the 64
channels into 16 trigger cells and sends the 16 cell sums as 7-bit floating-point numbers on a 4-bit
trigger link. It is a full chip in IHP SG13G2, implemented flat as one level named ``blesbok_tcs``,
with seven SRAM macros and a 64-lead QFN package.

A crossing lasts 480 ns, which is 64 cycles of the 133.3 MHz core clock, and brings 64 samples. The
core therefore processes exactly one sample per cycle. No stage may stall, and the memories are only
reached by the serial port while processing is halted.

The port-level view (pins, registers, transfer rules) is in the interface description, which you
should read beside this document. Where the two overlap, the numbers are the same.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Job
   * - Port receiver (x4)
     - ``tcs_port_rx``
     - Captures bytes on its digitizer clock, locks to frames, checks headers, assembles samples
   * - Port FIFO (x4)
     - ``tcs_port_fifo``
     - Asynchronous FIFO of 8 entries with Gray pointers, from the digitizer clock into ``clk``
   * - Arbiter
     - ``tcs_arbiter``
     - Oldest crossing first, then round robin over the non-empty FIFOs, one entry per cycle; its register addresses the macros
   * - Correction
     - ``tcs_correction``
     - Range select, pedestal, TOT scaling, history alignment, products, sum, write-back
   * - Linearization
     - ``tcs_linearize``
     - Corrected sample times the ADC gain
   * - Summer
     - ``tcs_summer``
     - Two tagged banks of 16 cell accumulators, crossing completion, counted ports
   * - Compressor
     - ``tcs_compressor``
     - Cell sums to 7-bit floats
   * - Trigger transmitter
     - ``tcs_trigger_tx``
     - Waiting word, 4-bit serializer on ``clk_div2``, forwarded ``trig_clk``
   * - Serial port and registers
     - ``tcs_spi``, ``tcs_regs``
     - SPI slave on ``spi_sclk``, registers, memory access while halted, memory clear
   * - Clocks and resets
     - ``tcs_clocks``
     - Divider, forwarded clock, test-mode clock and reset muxes, reset synchronizers

Wrappers hold every kit cell that the RTL needs: ``tcs_sram_2p`` and ``tcs_sram_1p`` (macros),
``tcs_clock_gate`` (``sg13g2_slgcp_1``), ``tcs_clock_mux``, ``tcs_sync`` (two flops) and
``tcs_reset_sync`` (asynchronous assert, two-flop release). The chip top ``blesbok_tcs`` holds the
pads and ``tcs_core``.

Instance names
~~~~~~~~~~~~~~

The layout scripts find objects by these names, so they are part of the specification.

.. list-table::
   :header-rows: 1

   * - Path
     - Module
   * - ``u_core``
     - ``tcs_core``
   * - ``u_core/u_rx0`` .. ``u_rx3``, ``u_core/u_fifo0`` .. ``u_fifo3``
     - ``tcs_port_rx``, ``tcs_port_fifo``
   * - ``u_core/u_arbiter``, ``u_core/u_correction``, ``u_core/u_linearize``
     - as named
   * - ``u_core/u_correction/u_hist0`` .. ``u_hist3``
     - ``tcs_sram_2p``, holding ``u_macro`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
   * - ``u_core/u_correction/u_coef0``, ``u_coef1``, ``u_cal``
     - ``tcs_sram_1p``, holding ``u_macro`` (``RM_IHPSG13_1P_64x64_c2_bm_bist``)
   * - ``u_core/u_summer``, ``u_core/u_trigger_tx``
     - as named
   * - ``u_core/u_trigger_tx/g_cell[0]/u_compressor`` .. ``g_cell[15]``
     - ``tcs_compressor``, one for each cell
   * - ``u_core/u_spi``, ``u_core/u_regs``, ``u_core/u_clocks``
     - as named
   * - ``pad_<port>``, with a bus bit appended (``pad_dig0_data3``)
     - signal pads
   * - ``pad_vdd_<edge>``, ``pad_vss_<edge>``, ``pad_iovdd_<edge>``, ``pad_iovss_<edge>``
     - supply pads, edge one of ``north``, ``east``, ``south``, ``west``

Digitizer link
--------------

Each digitizer port has a forwarded clock ``digN_clk`` (100 MHz, single data rate) and eight data
bits ``digN_data[7:0]``, sampled on the rising edge. The clocks are asynchronous to ``clk`` and to
each other, but every digitizer sends one frame per crossing, so a crossing is 48 byte times.

Frame
~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Start byte ``0xA5``
   * - 1
     - Crossing number, 8 bits, counting up and wrapping
   * - 2 .. 45
     - 16 samples of 22 bits, channel 0 first, least significant bit first
   * - 46 ..
     - Idle bytes ``0x00`` up to the next start byte

The 352 data bits form one stream in which bit ``8*j + b`` is bit ``b`` of data byte ``j`` (byte
``2 + j`` of the frame). Sample ``k`` is stream bits ``22*k`` to ``22*k + 21``. In a sample, bits 9:0
are the ADC value and bits 21:10 the time over threshold (TOT), both unsigned.

A frame starts one crossing, 48 byte times, after the previous start byte. The receiver accepts a
start byte at 47, 48 or 49 byte times after the last accepted one, which allows for the phase of
two asynchronous clocks. The same tolerance of one byte applies at two and three crossing times (95
to 97 and 143 to 145 byte times).

Lock
~~~~

A receiver passes nothing until it is locked. It locks when it has seen two start bytes one
crossing apart (47 to 49 byte times) with consecutive crossing numbers, and only idle bytes between
the end of the first frame (byte 45) and the second start byte. The second frame is then the first
one that it delivers, and it expects the number after it.

An unlocked receiver keeps every byte that it sees, from the byte at which it unlocks, or from the
first byte after it is enabled. It judges each start byte among them at the next byte, its number,
against every kept start byte 47 to 49 byte times before it, so that a start byte inside the frame
of an earlier one (a data byte ``0xA5``) never hides the next true start byte, and a number byte
``0xA5`` is a start byte too.

A locked receiver checks each frame start against the time since the last accepted start:

.. list-table::
   :header-rows: 1

   * - Start byte at
     - Crossing number
     - Outcome
   * - 47 to 49 byte times
     - expected
     - Accepted
   * - 95 to 97 byte times
     - expected + 1
     - One marker for the expected number, then the frame is accepted
   * - 143 to 145 byte times
     - expected + 2
     - Markers for the expected number and the one after, then the frame is accepted
   * - any other time, or any other number
     - any
     - Frame dropped, a marker for the expected number, receiver unlocked. A start byte at a time
       that no window accepts is dropped at that byte, and one at an accepted time with a wrong
       number at its number byte. The marker is written at the next byte time in both cases, or
       as soon as the FIFO has room.

A non-idle byte where an idle byte is expected, other than a start byte, is treated as an early
start byte (dropped, marker, unlocked). When 146 byte times pass without an accepted start byte,
the receiver passes a marker for the expected number and unlocks. A start byte is timed at its own
byte, so one at 145 byte times is judged at its number byte and is not timed out. A marker tells
the summer that the port has nothing for that crossing.

Whenever the receiver starts to deliver after a lock, it marks the first frame's 16 entries as
fresh, which tells the correction that the history of these channels is of no use.

FIFO entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - Sample (TOT 21:10, ADC 9:0); zero in a marker
   * - 25:22
     - Channel index in the port, 0 to 15; zero in a marker
   * - 33:26
     - Crossing number
   * - 34
     - Marker
   * - 35
     - Fresh

A sample enters the FIFO in the byte cycle after its last byte is captured. A FIFO that is full when
an entry arrives drops the entry and the rest of that frame, and writes a marker for the frame's
crossing number as soon as it has room. That marker reaches the arbiter like any other, and
``MARKER_COUNT`` counts it. A port delivers at most one sample every 2.75 byte times
(3.7 core cycles), and four ports together deliver exactly one sample per core cycle over a
crossing, so the arbiter has no spare cycle and the FIFOs keep a standing backlog of a few entries.
With the digitizer clocks at 100 MHz, eight entries hold it in every port arrangement that the
testbench runs, including a port that leads the others by the full skew of 16 cycles. The fullest
FIFO seen there holds 7 entries, with one port lagging by most of a crossing.

Arbiter
-------

The arbiter grants one non-empty FIFO per cycle, pops it and registers the entry with its global
channel number ``16 * port + index``. This register (stage A0) drives the address pins of all seven
macros. The oldest crossing is served first, so that samples of the next crossing never delay the
last samples of the present one:

1. In every cycle the arbiter compares the head entries of each pair of non-empty FIFOs and
   registers the result. A head is later than another when its crossing number minus the other's,
   taken in the low three bits (modulo 8), is 1, 2 or 3. The numbers are compared as they wrap,
   and because 256 is a multiple of 8 the step from 255 to 0 needs no exception: crossing 0 is
   later than 253, 254 and 255, and two heads four crossings apart are level.
2. A non-empty FIFO is held back when it was empty in the cycle before, because its head has not
   been compared yet, or when in the cycle before its head was later than the head of another FIFO
   that was non-empty then and is still non-empty.
3. The arbiter grants the first FIFO that is not held back, in round-robin order starting after the
   last port granted. When every non-empty FIFO is held back, it grants the first non-empty one in
   that order. After a reset the last port granted is port 0, and a halt leaves it as it is.

A head that has just become visible therefore waits one cycle for its comparison, unless no other
FIFO can be granted, and a head that follows a pop is judged on the entry before it for one cycle.
Neither ever leaves a cycle without a grant. A port that lags by one to three crossings is served
ahead of the others, and one that lags by four to seven is taken as level or later and served with
or after them. Its late samples are dropped at the summer either way, so the order changes no word.

A channel returns to the arbiter no sooner than 16 grants after its last one, because the 15 other
channels of its port lie between.

While processing is halted, and during any memory clear, the receivers discard bytes and the FIFO
read sides are held empty. The arbiter then grants nothing.

Correction arithmetic
---------------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Word ``c`` (channel ``c``, 0 to 63)
   * - ``hist0`` .. ``hist3``
     - The serial port reads and writes ``histM`` as history samples ``h(2M+1)`` in bits 15:0 and
       ``h(2M+2)`` in bits 31:16, 16-bit signed. ``h1`` is the corrected sample of the channel's
       previous crossing. The macros keep each sample in the place of its crossing.
   * - ``coef0``
     - Coefficients ``c1`` to ``c4``, ``ck`` in bits ``16k-1 : 16k-16``, 16-bit signed, scaled by
       2\ :sup:`-14`
   * - ``coef1``
     - Coefficients ``c5`` to ``c8`` in the same layout
   * - ``cal``
     - Pedestal 9:0, ADC gain 21:10, TOT gain 33:22, threshold 43:34, cell 47:44, trigger mask 48
       (ECO revision A), spare 63:49

Gains are unsigned with 8 fractional bits (1.0 is 256). Words 64 to 255 of the history macros are
never used.

A channel's history has eight places, so that each sample is written once and never moved. Place
``p`` (0 to 7) of channel ``c`` is bits ``16(p mod 2) + 15 : 16(p mod 2)`` of word ``c`` of
``hist(p div 2)``, and the sample of crossing ``n`` is kept in place ``n mod 8``. With ``m`` the
channel's last crossing number, valid bit or not, ``h(k)`` is in place ``(m - k + 1) mod 8``. A
serial read of ``histM`` reads all four macros at word ``c`` and returns the places of ``h(2M+1)``
and ``h(2M+2)``. A serial write of ``histM`` writes bits 15:0 to place ``(m - 2M) mod 8`` and bits
31:16 to place ``(m - 2M - 1) mod 8``. A memory clear writes 0 to every place, and ``m`` is 0 after
``rst_n``, ``MEM_CMD`` 3 and a start.

The history is read on port A and written on port B. Port A is enabled by ``A_MEN`` with ``A_REN``
held at 1, and port B by ``B_MEN`` with ``B_WEN`` held at 1. Port B's bit masks select the halves
that a write changes, 16 bits to a place. Every other bit mask and every ``DLY`` pin is tied to 1,
and the BIST inputs are tied to 0.

The ``cal`` word's cell field and the sample's accumulate enable are registered together at the
``cal`` output pins and travel down the pipeline together, so that a per-channel mask on a spare
bit is one flop and one gate beside that macro.

Linear value
~~~~~~~~~~~~

The range is chosen on the raw ADC value against the channel's threshold, before any correction.

- ADC range (``adc < threshold``): ``L = adc - pedestal``, from -1023 to 1023.
- TOT range (``adc >= threshold``): ``L = (tot * tot_gain + 128) >> 8``, from 0 to 65,504.

History alignment
~~~~~~~~~~~~~~~~~

Every channel has a last crossing number and a valid bit, kept in flops beside the macros (64 words
of 9 bits, read at A1 with the macros and written at A7). The gap ``g`` is the sample's crossing
number minus the last one, modulo 256. The history ``h1`` to ``h8`` read from the macros is aligned
before it is used:

- ``g`` from 1 to 8 with the valid bit set: the history is shifted by ``g - 1`` places, so that
  ``a(k) = h(k - g + 1)`` for ``k >= g`` and ``a(k) = 0`` for ``k < g``. A gap of 1 is the normal
  case and leaves the history as read.
- Otherwise (valid bit clear, a fresh entry, a gap of 0 or above 8): every ``a(k)`` is 0.

The valid bits are cleared when processing starts. A fresh entry, which follows every lock and so
every port reset and relock, clears the history of its channel in the same way. A lost frame
therefore shifts in a zero sample for each missed crossing, and the channel's taps stay aligned with
time.

Corrected sample
~~~~~~~~~~~~~~~~

With ``TAPS`` taps (a package parameter, 6 to 8):

- ``P = sum over k = 1 .. TAPS of ck * a(k)``, exact (35 bits signed).
- ``R = (P + 8192) >>> 14``, rounding half up.
- ``corr = L - R``, saturated to -32,768 .. 32,767.

The write-back writes ``corr`` to place ``n mod 8``, where ``n`` is the sample's crossing number,
and 0 to place ``(n - k) mod 8`` for every ``k`` from 1 to 7 whose ``a(k)`` the alignment set to 0
(``k < g`` with the valid bit set and ``g`` from 1 to 8, every ``k`` otherwise). No other place is
written, so that places ``n`` down to ``n - 7`` then hold ``corr, a(1) .. a(7)``. A history macro
is written only when one of its halves is. The channel's last crossing number becomes ``n`` and its
valid bit is set. A marker writes nothing.

The history stays linear in both ranges, because ``L`` is linear in both.

Energy and cell sums
~~~~~~~~~~~~~~~~~~~~

- Energy ``E = (corr * adc_gain + 128) >>> 8``, 20-bit signed.
- Cell sum ``S`` is the sum of the energies of the crossing's samples whose cell field selects that
  cell, 26-bit signed. It cannot overflow, since all 64 channels may sit in one cell. From ECO
  revision A, a sample whose channel has its trigger mask set is left out of the sum (see Trigger
  mask).

Compressor
~~~~~~~~~~

The 7-bit code has a 4-bit exponent ``e`` (bits 6:3) and a 3-bit mantissa ``m`` (bits 2:0).

.. list-table::
   :header-rows: 1

   * - Sum
     - Code
   * - ``S <= 0``
     - 0
   * - ``1 <= S <= 7``
     - ``e = 0``, ``m = S``
   * - ``8 <= S < 2**18``
     - ``n`` is the position of the leading one (3 to 17); ``e = n - 2``, ``m`` the three bits below
       the leading one, truncated
   * - ``S >= 2**18``
     - ``0x7F``

The code decodes as ``m`` for ``e = 0`` and as ``(8 + m) << (e - 1)`` otherwise.

Summer and crossing completion
------------------------------

The summer has two banks. Each holds one crossing, tagged with its number, with 16 cell
accumulators, the number of samples that each port has delivered into it, and a marker bit for each
port. An entry with crossing number ``x`` from port ``p`` meets these rules in the cycle that it
reaches the summer:

1. A bank open with tag ``x`` takes it. A sample is added to its cell in one cycle, and a marker sets
   the port's marker bit.
2. Otherwise a free bank is opened with tag ``x`` when ``x`` lies in the window: ``x`` equals the
   expected number or the one after it. The expected number then becomes ``x + 1``. While there is
   no expected number, only an entry from the reference port (``CONFIG.REF_PORT``) can open a bank.
   There is no expected number after a start, and it is dropped again when 192 cycles (three
   crossings) pass without an opening, so that the reference port sets the count anew after every
   port has been silent. The cycles are counted from the one in which the opening entry reaches
   the summer, the next cycle being 1. An entry that reaches the summer up to 192 cycles after the
   opening entry is still judged against the expected number, and one that reaches it 193 or more
   cycles after finds none.
3. Otherwise the entry is dropped. A dropped sample increments ``DROP_COUNT``.

The decision for an entry is registered a cycle ahead (A8), but it takes into account all that the
entry before it does in its own cycle: an opening, a count, a completion or a close.

A port becomes eligible once it has delivered a whole frame, 16 samples with one crossing number in
a row as the receiver passed them, dropped or not, from the cycle after its 16th sample's ACC cycle
(A9). It stops being eligible in the cycle after a bank closes at its deadline without the port's 16
samples or marker while the port was counted there. A port that gains and loses in the same cycle
stays eligible. After a loss, the next whole frame makes it eligible again without a relock, and the
frame in progress counts when its 16 samples arrive in a row. ``STATUS.COUNTED`` shows the eligible
ports.

A bank counts the ports that are eligible in the ACC cycle of its first entry. A port that becomes
eligible while a bank of a later crossing is open (the bank's number minus the frame's, modulo 256,
is 1 or 2) is also counted there, in the ACC cycle of its 16th sample, since it would otherwise miss
the second bank after a start whenever it lags the port that opens it.

A bank closes when every counted port has delivered 16 samples or its marker, or at its deadline,
88 cycles after its first entry reached the summer (97 cycles after that entry was granted),
whichever comes first. A bank with no counted port closes only at its deadline. Banks are handed to
the transmitter in the order in which they opened, and a closed bank is free again in the cycle
after it is handed over.

The word's two flags are:

- ``INCOMPLETE`` (header bit 5): at least one of the four ports did not deliver all 16 samples of the
  crossing into the bank.
- ``DEADLINE`` (header bit 4): the bank closed at its deadline.

Frames of one crossing reach the pins within 16 core cycles of each other. A port whose samples reach
the summer after their bank's deadline, which a lag of more than about 33 cycles behind the port
that opened the bank gives, loses them, and they are dropped and counted. The other ports' samples
still reach their banks, although a bank that counts the late port closes at its deadline.

Trigger mask (ECO revision A)
-----------------------------

Bit 48 of a channel's ``cal`` word is its trigger mask. With the bit at 1 the channel's samples are
left out of its trigger cell's sum, and everything else about the channel stays as it was. The
bit is 0 after ``rst_n`` and after ``MEM_CMD`` 3, because both clear every memory word, so every
channel is counted until a mask is written. Like the rest of the ``cal`` word it can only be
written while processing is halted, so a mask takes effect at the next start and holds for the
whole run.

A masked sample goes through every stage as before. It is received, granted, corrected, written
back into its channel's history with its last crossing number, and linearized. Only the add into
its cell at stage A9 is dropped. Its corrected sample still enters the channel's next corrections
as ``h1``, so the history reads back as if the channel were not masked.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Effect of a masked channel
   * - Cell sum ``S``
     - The channel's energy is not added. The other channels of the cell are summed as before.
   * - A cell whose channels are all masked
     - ``S`` stays 0, so the cell's code is 0 (``S <= 0``) in every word. A cell that no channel
       selects reads 0 in the same way.
   * - Crossing completion
     - Unchanged. The sample counts as delivered, so a port with masked channels still completes
       its 16 samples, and ``INCOMPLETE``, ``DEADLINE`` and the counted ports do not depend on the
       masks.
   * - Markers and ``MARKER_COUNT``
     - Unchanged. A marker reads no ``cal`` word and adds nothing in any case.
   * - ``DROP_COUNT`` and full FIFOs
     - Unchanged. A masked sample that meets no open bank is dropped and counted in ``DROP_COUNT``,
       and a full FIFO drops it and writes its marker, like any other sample.
   * - Over-range code ``0x7F``
     - Judged on the sum without the masked channels.

The mask is one gate in front of the accumulate enable's A3 register. That register loads beside
the cell field's, both from the registers at the ``cal`` output pins, which hold the word read for
the sample, so the masked enable travels down the pipeline with the cell field.

Masked-sample status (ECO revision B)
-------------------------------------

``STATUS.MASKED`` (bit 3) tells you that the trigger mask has left at least one sample out of a
cell sum since processing last started. It is read only. Writes to ``STATUS`` are ignored as
before.

The bit is set on the clock edge that ends stage A3 of a sample whose ``cal`` word has bit 48 at 1.
This is the edge on which the accumulate enable's A3 register loads, with the mask clearing the
sample's enable, so ``STATUS`` reads 1 from the sample's cycle A4 on, five cycles before the summer
would have added it.
Markers read no ``cal`` word and never set the bit. Every sample that the arbiter grants reaches
this edge, and the summer's later decisions do not change what has been set:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sample of a masked channel
     - ``MASKED``
   * - Granted and added to an open bank as an unmasked sample would be
     - Set
   * - Granted after its crossing's bank has closed at the deadline, or finding no bank to open, and
       dropped by the summer (counted in ``DROP_COUNT``)
     - Set, because the drop is decided at A8, after the bit
   * - From a port that the summer no longer counts after it missed a deadline
     - Set. The port's samples are still granted and corrected, whether or not a bank takes them.
   * - Granted in the last cycles before ``RUN`` is cleared
     - Set up to four cycles after ``RUN`` falls, once the sample has passed A3. The arbiter
       grants until ``process_enable``, which is registered from ``RUN``, falls.
   * - From a port held in ``PORT_RESET``
     - Not set. The receiver and the FIFO are held in reset and pass nothing.
   * - Of a frame that the receiver drops, or of a port that never locks or whose digitizer sends
       nothing
     - Not set. Only a marker, or nothing, reaches the arbiter.
   * - Of a frame whose rest a full FIFO drops
     - Not set for the dropped samples. Those that entered the FIFO before it filled set it.
   * - Arriving while processing is halted or during the clear that follows a start
     - Not set. The receivers discard bytes and the arbiter grants nothing.

Once set, the bit holds while processing runs, through a halt, ``MEM_CMD`` 3 and any ``cal`` write,
until one of these clears it:

- ``rst_n``, which clears it at once with the rest of the core.
- A start (``RUN`` from 0 to 1). The registered start clears the bit on the same ``clk`` edge as the
  event counters, one cycle after ``RUN`` becomes 1. The pipeline is empty at a start, so no sample
  meets the clear, and the first sample of the new run is granted only after the 64-cycle history
  clear and a new lock.

A read of ``STATUS`` takes the bit as it stands on the ``clk`` edge that captures the answer, the
first edge after the read's command has passed its synchronizer. A read whose answer is captured on
the edge that sets the bit therefore returns 0, and one captured on any later edge of the run
returns 1.

Trigger link
------------

The link has four data bits ``trig_data[3:0]`` and the forwarded clock ``trig_clk``, 66.7 MHz. A word
is 120 bits, sent as 30 beats of 4 bits, most significant first (beat ``k`` is word bits
``119 - 4k`` down to ``116 - 4k``, and ``trig_data[3]`` carries the first of them).

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 119:118
     - Start pattern ``11``
   * - 117
     - ``INCOMPLETE``
   * - 116
     - ``DEADLINE``
   * - 115:112
     - Crossing number, low four bits
   * - 111:0
     - Cells 0 to 15, 7 bits each, cell 0 in bits 111:105

Idle beats are ``0000`` and are sent only while no word waits. The transmitter holds the word being
sent and one waiting word, so words follow each other without idle beats and leave in crossing order.
A word takes 60 core cycles, so the link gains 4 cycles per crossing, and a word that is 26 cycles
late is back on time after 7 crossings.

``trig_data`` changes on the rising edge of ``clk_div2``. ``trig_clk`` is a flop on the falling edge
of ``clk`` with D = NOT ``clk_div2``, so it rises 11.25 ns after each rising edge of ``clk_div2``: a bit is valid
11.25 ns before and 3.75 ns after the rising edge of ``trig_clk``, where the cable driver needs 8.0 ns
and 1.0 ns.

The trigger outputs are timed into the cable driver's 10 pF. The serial output ``spi_miso`` is timed
into 5 pF, its one receiver on the module board, through a three-state pad.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - ARB
     - A0
     - Grant, pop, register entry, channel and crossing; address of all seven macros
   * - ADDR
     - A1
     - Address and controls reach the macros, which latch them on the edge that ends A1; the
       channel's last crossing number is read
   * - READ
     - A2
     - SRAM access; 256 bits registered at the macro pins; the place of each tap from the crossing
       number and gap
   * - MUL
     - A3, A4
     - History alignment, each tap taken from its place, and partial products in carry-save rows,
       TOT times TOT gain, ADC minus pedestal, range select (A3); products, linear value and
       rounding constant reduced to two rows (A4)
   * - SUM
     - A5
     - Final addition, which gives the linear value minus the rounded sum
   * - CORR
     - A6
     - Saturate; the sample, the zeros for its missed crossings and their half masks registered at
       the write pins
   * - WRITE, LIN
     - A7, A8
     - History write of the masked halves on port B (A7); energy product in carry-save rows (A7)
       and added (A8); bank decision for the next entry (A8)
   * - ACC
     - A9
     - Add into the cell of the sample's bank; completion

A history read (A1) and its write-back (A7) are six cycles apart, while a channel returns no sooner
than 16 cycles later. The corrected sample is therefore written before the next read of its
channel, and the two ports of a history macro never meet on one address.

Latency is counted from the last beat of a crossing's last frame at the pins to the first beat of
its word at the ``trig_data`` pins, in core cycles, without contention. That is, when the
crossing's last sample arrives, every other entry waiting for the arbiter is later than it by the
arbiter's comparison, and so yields to it.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Beat at the pins to its capture flop
     - up to 1.33
   * - Capture flop to FIFO write
     - 1.33
   * - Two synchronizer flops, with up to one cycle of phase
     - up to 3
   * - First cycle of a new head, then FIFO read and grant (A0)
     - 2
   * - A0 to A9
     - 9
   * - Completion to the transmitter's word register, at the next ``clk_div2`` edge
     - up to 2
   * - Word register to the first beat in the serializer
     - 1
   * - Output pad at 10 pF
     - 0.6
   * - Total
     - up to 20.3

The limit is 22 cycles. Because the arbiter serves the oldest crossing first, samples of the next
crossing do not contend with a crossing's last sample. A crossing whose last frame ends a few cycles
after the other ports' frames therefore meets no contention. The latency run sets this up with one port
118 ns behind the other three. When the last samples of several ports arrive together they queue
for the arbiter among themselves, and with all four ports in phase the latency rises to about 25
cycles. That is contention.

Processing control
------------------

Processing runs while ``CONTROL.RUN`` is 1. Setting ``RUN`` clears the history (64 cycles, port B,
zeros), clears the valid bits, resets the summer and the transmitter and unlocks every receiver.
The receivers start to hunt when the clear ends. Clearing ``RUN`` halts processing at once: the
receivers discard bytes, the FIFOs are emptied, a word being sent is cut and the link sends idle
beats. A halt also unlocks every receiver whose digitizer clock runs, so ``STATUS.LOCKED`` reads 0
while halted.

While halted, the serial port may read and write every memory word and every register. While
running, it may read every register and write only ``CONTROL``. A refused request increments
``REFUSED_COUNT`` and is answered with an acknowledge bit of 0 (interface description, serial port).

Sustained workload
------------------

The chip's operating load is the sustained workload: every channel of every port sends a sample in
every crossing, the four ports in phase, with the full configuration loaded and processing running.
The testbench's workload run sends 40 such crossings and prints the first and the end of its traffic
as ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``. Power, static IR drop and current
density are taken over that window. The rest of the run loads the configuration, starts and halts
processing and reads back status, so over the whole run the chip is halted or being configured for
about 98% of the time.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - pad ``clk``
     - 7.5 ns
     - Core; 40 ns in shift mode
   * - ``clk_div2``
     - divider flop on ``clk``
     - 15 ns
     - Trigger serializer
   * - ``trig_clk``
     - falling-edge flop of ``clk`` on the ``trig_clk`` pad
     - 15 ns
     - Generated clock on the output port
   * - ``dig0_clk`` .. ``dig3_clk``
     - pads
     - 10 ns
     - One per port, asynchronous
   * - ``spi_sclk``
     - pad
     - 100 ns
     - SPI mode 0, runs only during transfers

Every signal from one clock domain into another passes a two-flop synchronizer (``tcs_sync``), or is
held stable and qualified by a synchronized signal. The FIFO pointers cross in Gray code.

Most data registers of ``clk`` are clocked through a ``tcs_clock_gate`` that is enabled only when
they take a new value. These are the memory pin registers, the cell sums, the summer's bank and
port records, the staging word, answer and event counters of the registers, and the samples, tap
selects, zeroed taps, partial sums and gains of the pipeline stages, whose gates are enabled by the
valid bit of the stage before. The data of an empty stage therefore keeps its last value, which no
later stage reads. Each 16-bit half of the history write data is loaded only in a cycle that writes
that half. Valid and marker bits and the control registers run on the free clock.

``clk_div2`` rises on the ``clk`` edges where ``div2_falling`` is low, and the serializer's flops on
``clk_div2`` read three registers of ``clk``: the waiting word, its full bit and the link enable. In
RTL and in zero-delay netlists a ``clk_div2`` flop takes the new value of a ``clk`` flop that
changes on the same edge, while in the cells it takes the old one. Synthesis warns of this race at
the divider (the message is named in the tool notes). The three registers therefore change only on
edges where ``div2_falling`` is high, and an assertion in ``tcs_trigger_tx`` fails any run in which
one of them changes on another edge.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n`` pad
     - 200 ns low, with ``clk`` running
     - Asserted at once in every domain; released through a synchronizer in ``clk``, ``clk_div2``
       and each running ``digN_clk``. Then every memory is cleared (64 cycles) and ``RUN`` is 0.
   * - ``CONTROL.PORT_RESET[N]``
     - 2 SPI writes (set, then clear), at least 100 ns apart
     - Holds receiver N and both sides of FIFO N in reset, so the port is unlocked and empty. The
       rest of the chip runs on. Released in each domain through its synchronizer.
   * - ``spi_cs_n`` high
     - 100 ns
     - Resets the SPI shifter and bit counter; no register changes
   * - Start (``RUN`` from 0 to 1)
     - one SPI write
     - Clears history and valid bits, resets summer and transmitter, unlocks every receiver

200 ns covers two cycles of every free-running clock for the synchronizers and leaves the reset
pulse width of every cell far behind. A port whose digitizer clock is stopped when ``rst_n`` or
``PORT_RESET`` is released stays in reset, and so unlocked, until the clock runs, because its reset
synchronizer needs clock edges to release. A clock that stops while its port runs leaves the
receiver's ``locked`` flop as it was. While the clock is stopped, ``STATUS.LOCKED`` keeps reading
1 through halts and starts, until ``rst_n`` or ``PORT_RESET``. The summer drops the port from
``COUNTED`` after its next missed deadline. The crossings that still count the port close at their
deadlines with ``DEADLINE`` and ``INCOMPLETE``, and every later word lacks the port and has
``INCOMPLETE`` set. The core refuses serial-port requests until its own reset has been released and
the memory clear has finished, which takes at most 80 ``clk`` cycles (600 ns). The first transfer may
therefore start (``spi_cs_n`` falling) 1 us after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset: a receiver in reset discards
bytes, and the serial port refuses requests until the clear has finished.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1 or 0
     - Scan shift at 25 MHz (``scan_en`` = 1) and capture (``scan_en`` = 0)

In test mode every domain is clocked from ``clk`` through ``tcs_clock_mux``, and every asynchronous
reset comes straight from the ``rst_n`` pad, bypassing synchronizers, port reset bits and
``spi_cs_n``. ``rst_n`` is held high during shift. Four chains of equal length take ``dig0_data[0]`` to
``dig3_data[0]`` as scan inputs and end on the four ``trig_data`` output flops, so ``trig_data[3:0]``
are the scan outputs. A lockup latch sits wherever a chain passes between clock trees. A
synchronizer's first stage is followed in its chain by its own second stage, so that it feeds
nothing else and no chain ends or leaves a clock tree there. Every clock gate has its test enable on
``scan_en``.

The ``shift`` timing mode leaves ``scan_en`` free, so that shift and capture paths are both timed at
25 MHz, paths between domains included, and hold is repaired for both.

Change ``test_mode`` only while ``rst_n`` is low. If it rises while the chip runs, every domain
changes to ``clk`` at once and nothing is reset. Processing goes on, and the serializer carries on
with the word being sent at one beat per ``clk`` cycle, changing ``trig_data`` only at rising
edges of ``clk``. The receivers sample their data pins on ``clk`` and lose their frames,
``PORT_RESET`` holds no port, and the serial shifter runs on ``clk`` and can form a request from
``spi_mosi``. The clock multiplexers switch without a guard, so a domain whose clock is high at the
change can take a short pulse, and the state of every domain other than ``clk`` is then undefined.
The same holds when ``test_mode`` falls while the chip runs. In either case a chip reset returns
the chip to its reset state in ``func`` mode, with ``rst_n`` low for 200 ns and ``test_mode`` low
at least 100 ns before ``rst_n`` rises.

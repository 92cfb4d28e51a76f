blesbok-tcs interface
=====================

This page describes what you see at the pins and in the registers of blesbok-tcs: the pads, the
serial port, the register map and the outcome wherever two requests can meet on one address or
resource. The arithmetic and the link formats are in the specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - south
     - Core clock, 133.3 MHz; 25 MHz in shift mode
   * - ``rst_n``
     - in
     - west
     - Chip reset, active low, asynchronous assert
   * - ``test_mode``
     - in
     - west
     - 1 selects the test clocking and reset bypass
   * - ``scan_en``
     - in
     - west
     - Scan shift enable; 0 in functional mode
   * - ``dig0_clk``, ``dig0_data[7:0]``
     - in
     - north
     - Digitizer port 0; ``dig0_data[0]`` is scan input 0
   * - ``dig1_clk``, ``dig1_data[7:0]``
     - in
     - east
     - Digitizer port 1; ``dig1_data[0]`` is scan input 1
   * - ``dig2_clk``, ``dig2_data[7:0]``
     - in
     - south
     - Digitizer port 2; ``dig2_data[0]`` is scan input 2
   * - ``dig3_clk``, ``dig3_data[7:0]``
     - in
     - west
     - Digitizer port 3; ``dig3_data[0]`` is scan input 3
   * - ``trig_clk``
     - out
     - east
     - Forwarded trigger clock, 66.7 MHz
   * - ``trig_data[3:0]``
     - out
     - east
     - Trigger beats; scan outputs 0 to 3 in shift mode
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - Serial port, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - north
     - Serial data out, driven only while ``spi_cs_n`` is low, high impedance otherwise

The trigger outputs use 30 mA pads, ``spi_miso`` a 30 mA three-state pad, and every input a plain
input pad. Each trigger output drives the cable driver's 10 pF, and ``spi_miso`` drives 5 pF, the
one receiver on the module board.

Serial port
-----------

A transfer is 32 bits, most significant first, framed by ``spi_cs_n`` low. MOSI is sampled on the
rising edge of ``spi_sclk``. MISO changes after the rising edge on which the master samples the
previous bit, and its first bit is valid when ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Transfer bits
     - MOSI
     - MISO
   * - 31
     - 1 for a read, 0 for a write
     - 0
   * - 30:24
     - Register address
     - 0
   * - 23:16
     - Ignored (turnaround)
     - Status byte: bits 23:18 zero, bit 17 ``ACK``, bit 16 ``RUNNING``
   * - 15:0
     - Write data, ignored in a read
     - Read data, zero in a write or a refused read

The command (bits 31:24) passes into ``clk`` during the turnaround byte, and the answer passes back
through a synchronizer on ``spi_sclk`` in time for bit 17. ``ACK`` is 1 when the request is
accepted and 0 when it is refused. A write takes effect after the 32nd rising edge, and
``spi_cs_n`` must then stay high for at least 200 ns before the next transfer. A transfer cut short
by ``spi_cs_n`` rising carries out nothing, except a read whose data has already been taken.

Registers
---------

Every register is 16 bits and resets to 0, except ``ID``. Unused bits read 0, and an address not listed
reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - R
     - ``0x7C51``
   * - 0x01
     - ``CONTROL``
     - RW
     - bit 0 ``RUN``; bits 7:4 ``PORT_RESET[3:0]``
   * - 0x02
     - ``STATUS``
     - R
     - bit 0 ``RUNNING``; bit 1 ``CLEARING``; bit 2 ``READY``; bit 3 ``MASKED`` (revision B); bits
       7:4 ``LOCKED[3:0]``; bits 11:8 ``COUNTED[3:0]``
   * - 0x03
     - ``CONFIG``
     - RW
     - bits 1:0 ``REF_PORT``
   * - 0x04
     - ``MEM_ADDR``
     - RW
     - bits 5:0 word; bits 10:8 memory (0 to 3 ``hist0`` to ``hist3``, 4 ``coef0``, 5 ``coef1``,
       6 ``cal``, 7 none)
   * - 0x05 .. 0x08
     - ``MEM_DATA0`` .. ``MEM_DATA3``
     - RW
     - Staging word bits 15:0, 31:16, 47:32, 63:48
   * - 0x09
     - ``MEM_CMD``
     - W
     - 1 writes the staging word to the addressed memory word; 2 reads it into the staging word;
       3 clears all seven memories, whichever memory ``MEM_ADDR`` selects. With memory 7 selected,
       1 and 2 do nothing, and the staging word and every memory stay as they were. Other values
       do nothing.
   * - 0x0A
     - ``DROP_COUNT``
     - R
     - Samples dropped by the summer, saturating
   * - 0x0B
     - ``MARKER_COUNT``
     - R
     - Markers granted from the four FIFOs, the marker written after a FIFO overflow included,
       saturating
   * - 0x0C
     - ``REFUSED_COUNT``
     - R
     - Serial requests refused, saturating
   * - 0x0D
     - ``WORD_COUNT``
     - R
     - Trigger words sent, wrapping. A word is counted when its first beat is sent, so a word that
       a halt cuts is counted.
   * - 0x0E
     - ``FLAGGED_COUNT``
     - R
     - Trigger words sent with a flag set, counted as in ``WORD_COUNT``, saturating

A history word is 32 bits: ``MEM_DATA0`` and ``MEM_DATA1`` carry it, and ``MEM_DATA2`` and ``MEM_DATA3``
are written as they are and read back as zero after a read command. Every bit of a ``cal`` word,
spare bits included, is written and read. The counters are cleared by ``rst_n`` and when ``RUN`` is
set.

Trigger mask (ECO revision A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 48 of a channel's ``cal`` word masks the channel out of its trigger cell's sum. It is bit 0 of
``MEM_DATA3`` when you write or read the word.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - ``cal`` bit
     - Name
     - Reset
     - Effect
   * - 48
     - ``MASK``
     - 0
     - 1 leaves the channel's samples out of its cell sum. The channel is still received,
       corrected, written back to its history and linearized, and counts toward crossing
       completion as before.
   * - 63:49
     - spare
     - 0
     - Written and read, no effect

A mask is written like any ``cal`` word, so only while ``RUN`` is 0, and takes effect at the next
start. ``rst_n`` and ``MEM_CMD`` 3 clear it with the memories. The history of a masked channel can
be read while halted to see that its correction kept running.

Masked-sample status (ECO revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B adds ``STATUS`` bit 3, which shows that the trigger mask has been at work since
processing last started.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - ``STATUS`` bit
     - Name
     - Reset
     - Meaning
   * - 3
     - ``MASKED``
     - 0
     - 1 once a sample of a channel whose ``cal`` bit 48 is 1 has been left out of its cell sum
       since the last start. Read only.

The bit is set when such a sample passes stage A3 of the correction, and holds until ``rst_n`` or
the next start, which clears it in the same cycle as the event counters. A halt, ``MEM_CMD`` 3 and
writes to ``cal`` words leave it as it is, so you can read it after a halt to see whether the run
that ended used a mask. A channel whose port is held in ``PORT_RESET``, or whose samples never
reach the arbiter, sets nothing. The specification gives each case (Masked-sample status, ECO
revision B).

.. list-table:: Requests that meet, revision B
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A masked sample of a crossing whose bank the summer drops it from (bank closed at its
       deadline, or no bank free to open)
     - ``MASKED`` is set all the same, because it is set at A3 and the summer decides at A8. The
       sample is counted in ``DROP_COUNT``.
   * - A masked sample of a port that the summer has stopped counting after a missed deadline
     - ``MASKED`` is set. The sample is granted and corrected like any other.
   * - A masked sample that reaches the summer in the cycle in which its bank's deadline passes
     - ``MASKED`` was set five cycles before. The sample counts as delivered without being added,
       and the bank closes with ``DEADLINE`` as the table below gives it for any sample.
   * - A start while ``MASKED`` is 1
     - Cleared on the same ``clk`` edge as ``DROP_COUNT``, ``MARKER_COUNT``, ``REFUSED_COUNT``,
       ``WORD_COUNT`` and ``FLAGGED_COUNT``. No sample is in the pipeline then, so none can set it
       on that edge.
   * - ``RUN`` cleared while a masked sample is between A0 and A3
     - The sample finishes A3, and ``MASKED`` is set up to four cycles after ``RUN`` falls and holds
   * - A read of ``STATUS`` whose answer is captured on the edge that sets ``MASKED``
     - Returns ``MASKED`` 0, from the bit's old value. The answer is captured on the first ``clk``
       edge after the command has passed its synchronizer, and an answer captured on any later edge
       returns 1. Seen from the serial port, a read that ends within a few cycles of the setting
       sample may therefore return either value.
   * - ``rst_n`` while ``MASKED`` is 1
     - Cleared at once. The first read that the serial port accepts after the reset returns 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write other than to ``CONTROL`` while ``RUN`` is 1
     - Refused, ``ACK`` 0, ``REFUSED_COUNT`` incremented; nothing changes
   * - A read of any register while ``RUN`` is 1
     - Carried out; ``MEM_CMD`` reads 0
   * - A write to a read-only or unlisted address while halted
     - ``ACK`` 1. Nothing changes, and the write is not counted.
   * - ``MEM_CMD`` while halted
     - Carried out in order; the memory is written or read within 4 cycles, long before the next
       transfer's command arrives
   * - Any request while a memory clear runs (64 cycles after ``rst_n``, ``MEM_CMD`` 3 or a start)
     - Refused, ``ACK`` 0, counted
   * - A request whose command reaches ``clk`` before the reset clear has ended (``READY`` 0)
     - Refused, ``ACK`` 0, counted
   * - A transfer during which ``rst_n`` is low
     - No valid answer, even where it shows ``ACK`` 1. The serial port counts its bits afresh from
       the release, so repeat the transfer after the reset.
   * - A refused request whose transfer is cut short by ``spi_cs_n``
     - Counted in ``REFUSED_COUNT`` when its command reaches ``clk``, even though the transfer is
       then cut short
   * - Writing ``RUN`` 1 while it is 1, or 0 while it is 0
     - No effect
   * - ``CONTROL`` with ``RUN`` from 0 to 1 and new ``PORT_RESET`` bits
     - Both take effect in the same cycle; a port held in reset stays unlocked
   * - A sample closing a bank in the cycle that the deadline passes
     - The sample is added first; the bank closes in that cycle with ``DEADLINE`` 0
   * - A sample for a bank that reaches its deadline in the same cycle, the bank still lacking
       other entries
     - The sample is added and the bank closes with it, with ``DEADLINE`` 1
   * - A sample of a crossing whose bank has closed
     - Dropped and counted
   * - ``PORT_RESET[N]`` set while port N is mid-frame
     - The rest of the frame is lost; the summer receives neither samples nor marker, and the
       crossing closes at its deadline with ``INCOMPLETE``
   * - ``rst_n`` or ``PORT_RESET`` during a FIFO transfer
     - The FIFO is emptied on both sides; no partial entry is read

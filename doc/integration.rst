blesbok-tcs integration notes
=============================

blesbok-tcs is one die in a 64-lead QFN that serves one calorimeter module. It takes the frames of
four digitizers, each on its own forwarded clock, and sends one trigger word per crossing to a cable
driver. You configure it over a serial port while it is halted and then set it running. These notes
give what you need on the board and on the tester. The pins and registers are described in the
blesbok-tcs interface, and the pad order and die in the blesbok-tcs floorplan and clocking.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Supply
     - Pads
     - Level
   * - VDD, VSS
     - One pair on each edge
     - 1.20 V core. The sign-off corners are 1.08 V at 125 °C and 1.32 V at -40 °C.
   * - IOVDD, IOVSS
     - One pair on the south edge, one on the west edge
     - 3.3 V pad supply. The pad library covers 3.0 to 3.6 V.

The package has 16 leads a side and the die 61 pads, so one lead on the north side and two on the
south side stay unbonded. Every input is a plain input pad without a pull resistor, so drive every
input on the board, ``test_mode`` and ``scan_en`` included. ``spi_miso`` is high impedance while
``spi_cs_n`` is high, and it needs a pull resistor on the board if the bus must keep a level then.
The chip is timed with 10 pF on each trigger output (the cable driver) and 5 pF on ``spi_miso`` (its
one receiver on the module board), and with inputs driven as by the kit's ``buf_4`` cell.
A heavier load or slower input edges are outside the timed conditions. The pad order of each edge,
from which the bond list follows, is in the blesbok-tcs floorplan and clocking, section Pads.

Board timing
------------

All figures are at the chip's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Port
     - Clock
     - Timing
   * - ``clk``
     - 133.3 MHz, locked on the board to the machine clock
     - Its jitter must fit in the clock uncertainty of the timing, 225 ps for setup and 50 ps for
       hold. Keep the duty cycle near 50%, because ``trig_clk`` is launched on the falling edge, and
       every 1% of duty error moves it by 75 ps against the trigger data.
   * - ``dig0_data`` .. ``dig3_data``
     - Rising edge of the port's own ``digN_clk``, 100 MHz
     - Data changes between 1.5 and 4.5 ns after each rising edge.
   * - ``trig_data[3:0]``
     - Rising edge of ``trig_clk``, 66.7 MHz, forwarded
     - Each bit is valid at least 8.0 ns before and 1.0 ns after the edge, at 10 pF (11.25 ns and
       3.75 ns nominal). Skew between ``trig_clk`` and the data on the board comes out of the cable
       driver's own margin.
   * - ``spi_mosi``
     - Sampled on the rising edge of ``spi_sclk``, mode 0, up to 10 MHz
     - Changes between 0 and 40 ns after a falling edge of ``spi_sclk``, so it is set up at least
       10 ns before the next rising edge.
   * - ``spi_cs_n``
     - Sampled on the rising edge of ``spi_sclk``
     - Changes between 0 and 40 ns after a rising edge of ``spi_sclk``, and falls at least 60 ns
       before the first rising edge of a transfer.
   * - ``spi_miso``
     - Driven after the rising edge of ``spi_sclk``
     - MISO changes no earlier than the rising edge on which the master samples the previous bit and
       is valid 45 ns before the next one.

Every digitizer sends one frame per crossing (480 ns, 48 byte times), in the format of the
specification's section on the digitizer link. The frames of one crossing must reach the pins of the
four ports within 16 core cycles (120 ns) of each other, and all four digitizers must number their
crossings alike. A port whose frames come later loses its late samples, and a port whose numbers
differ is dropped from the sums, while the other ports go on. Leave ``spi_cs_n`` high for at least
200 ns between transfers.

Reset and start
---------------

#. Hold ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high, and run ``clk`` and the digitizer
   clocks.
#. Hold ``rst_n`` low for at least 200 ns while ``clk`` runs. A port whose digitizer clock is
   stopped stays in reset until that clock runs.
#. Release ``rst_n``. The core then clears all seven memories and refuses serial requests until it
   has finished. Start the first transfer (``spi_cs_n`` falling) no sooner than 1 us after ``rst_n``
   rises. ``STATUS.READY`` reads 1 from then on.
#. While processing is halted (``CONTROL.RUN`` = 0), load the 64 words of ``cal``, ``coef0`` and
   ``coef1``: write ``MEM_DATA0`` to ``MEM_DATA3`` and ``MEM_ADDR``, then ``MEM_CMD`` = 1, for each
   word. At six transfers a word this takes about 4 ms at 10 MHz. You can read each word back with
   ``MEM_CMD`` = 2. The history needs no loading.
#. Write ``CONFIG.REF_PORT`` with a port whose digitizer is always present. Only that port opens the
   first bank after a start, or after every port has been silent for three crossings.
#. Write ``CONTROL.RUN`` = 1. The history is cleared in 64 cycles, after which every receiver locks
   on its second frame. ``STATUS.LOCKED`` and ``STATUS.COUNTED`` show the ports that take part, and
   ``WORD_COUNT`` counts the words sent.

While running, the serial port can read every register and write only ``CONTROL``. To change a
memory word or ``CONFIG``, clear ``RUN``, write, and set ``RUN`` again, which clears the history and
restarts every receiver.

Scan test
---------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 25 MHz
     - 25 MHz
   * - ``rst_n``
     - 1
     - 1 (0 asserts every asynchronous reset)
   * - ``digN_data[0]``
     - Scan input of chain N (0 to 3)
     -
   * - ``trig_data[N]``
     - Scan output of chain N
     -

In test mode every clock domain runs on ``clk``, so hold the digitizer clocks and ``spi_sclk`` low.
``rst_n`` then drives every asynchronous reset directly, so move it only while ``clk`` is stopped,
and a glitch on it during shift corrupts the chains. The four chains have equal length, set at RTL
freeze. The tester's input and output timing is that of the hand-off SDC for mode ``shift``. The
SRAMs are outside the chains and their BIST pins are tied off, so you test them in functional mode
by writing and reading back every word over the serial port while halted.

Monitor corner
--------------

The core's south-west corner, 250 by 250 um, is kept for the analog team's process and radiation
monitor. With the frozen core it spans (362.88, 362.88) to (612.88, 612.88) um in die
coordinates. It holds no cells, rows, signal wires or power
grid, and the core ring passes outside it. It lies between the ``dig2`` pads on the south edge and
the ``dig3`` pads on the west edge, and only the I/O supply pads stand opposite it. None of the 61
pads is reserved for the monitor.

Hand-off views
--------------

``make handoff`` builds the views of the finished layout into ``build/handoff/``, after the layout
itself if that is out of date. Each view is made again only when the content of its inputs
changes, and ``BUILD=FOLDER`` takes the layout of another build folder. None of the views is
committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``blesbok_tcs.gds``
     - The whole die with pad ring, seal ring and fill
   * - ``blesbok_tcs.lef``
     - Abstract of the die, with its 53 pins on their bond pads in TopMetal2 and the metal of
       every layer merged into blockages
   * - ``blesbok_tcs_CORNER.lib``
     - Timing model of mode ``func`` at one sign-off corner
   * - ``blesbok_tcs.v``, ``blesbok_tcs.pg.v``
     - The final netlist with pads and macros, without and with supply connections
   * - ``blesbok_tcs_CORNER.spef``
     - Parasitics of the final layout at one sign-off corner
   * - ``blesbok_tcs_func.sdc``, ``blesbok_tcs_shift.sdc``
     - The constraints of each mode in one file
   * - ``blesbok_tcs_pads.csv``
     - The pad and bond list

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The pad and bond
list has a row for every pad instance with its cell, its signal or supply, the edge that it stands
on and the centre of its bond pad in micrometres from the lower left corner of the die. The rows
follow the pad order of the floorplan, edge by edge.

The three SPEF files come from one extraction with the kit's reference rules. The slow file scales
every capacitance by 1.12 and the fast file by 0.88, as sign-off does, and the typical file keeps
the rules' own values. The 49 nets between a signal pad and its bond pad carry no parasitics,
because the extraction cannot follow a connection by abutment, so your timer takes their pins'
loads, as the layout's own timing does.

Each timing model is written with that corner's libraries alone, from its SPEF file and the
functional constraints with propagated clocks. The board's driver and 10 pF load are left out, so
that the model's arcs take your own. Exceptions given with ``-through`` or ``-to`` are not carried
into the model, which can therefore be tighter at the ports than the chip is.

The netlists leave out the cells without logic, which are core fill, the pad ring's fillers and
corners, and the bond pads. Use the netlist with supplies for LVS and power, and the one without
them for timing, because the kit's Liberty files give the cells no supply pins.

Each SDC file holds the constraints of its mode with the board file put in place. It sets
``::clock_tree_built``, so that the clocks are propagated and ``trig_clk`` takes its latency from
the layout.

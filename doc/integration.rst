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
south side stay unbonded (leads 64, 17 and 32, see Pads and bond list). Every input is a plain
input pad without a pull resistor, so drive every input on the board, ``test_mode`` and
``scan_en`` included. ``spi_miso`` is high impedance while
``spi_cs_n`` is high, and it needs a pull resistor on the board if the bus must keep a level then.
The chip is timed with 10 pF on each trigger output (the cable driver) and 5 pF on ``spi_miso`` (its
one receiver on the module board), and with inputs driven as by the kit's ``buf_4`` cell.
A heavier load or slower input edges are outside the timed conditions. The pad order of each edge,
from which the bond list follows, is in the blesbok-tcs floorplan and clocking, section Pads.

The grid is fed from the four VDD and four VSS pads through a core ring. The figures below are taken
over the sustained workload, while samples flow (specification, section Sustained workload). They
are release 1.5's, from sign-off run ``signoff-17`` on the layout of ``final-15``, and are replaced
after each sign-off run. The fast-corner power comes from the project's power breakdown on the same
build, since sign-off takes power at the typical corner. A figure that was not recorded for this
layout is given from an older release and marked.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Figure
     - Value
     - Limit
   * - Power while samples flow, typical corner (1.20 V, 25 C)
     - 97.4 mW
     -
   * - Power while samples flow, fast corner (1.32 V, -40 C)
     - 118.5 mW
     -
   * - Pads' share, typical and fast corner
     - 20.8 mW and 25.6 mW
     -
   * - Static drop on VDD
     - 0.71% (8.51 mV)
     - 3% (36 mV)
   * - Static drop on VSS
     - 0.64% (7.64 mV)
     - 3% (36 mV)
   * - DC current density, worst segment
     - 54.2% of the limit (Metal1), the project's current check on ``final-15``
     - technology LEF
   * - DC current density, worst on any other layer
     - 23.0% of the limit (TopVia1), the project's current check on ``final-15``
     - technology LEF

Size the supplies for the fast-corner figure. Over the whole workload run, which loads the
configuration and halts the chip for 98% of its length, release 1.1 drew 19.0 mW at the typical
corner (``power-02``).
That is the power of a chip that is halted or being configured, not its operating power.

The SRAMs' share of the power, and so of the drop and the current density, rests on the kit's SRAM
Liberty views alone. The drop is static, with each supply fed ideally at its four bond pads, and leaves
out the package, the bond wires and the pads' own current. IOVDD and IOVSS feed only the pad ring
and were not analysed.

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

In run ``signoff-17`` (release 1.5) the trigger outputs meet the cable driver's window with 2.79 ns
to spare on setup (``trig_data[0]``) and 1.28 ns on hold (``trig_data[1]``), both at the slow
corner. ``spi_miso`` is timed into its 5 pF, and its worst hold, 1.23 ns at the fast corner, is
that of the path from ``spi_cs_n``.

Power-up, reset and start
-------------------------

The chip has no power-on reset, so ``rst_n`` must be held low while the supplies come up.

#. Hold ``rst_n``, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high, and bring up VDD and
   IOVDD.
#. Once both supplies are within range, run ``clk`` and the digitizer clocks.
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
   ``WORD_COUNT`` counts the words sent. ``LOCKED`` does not show a lost digitizer clock, because
   a receiver whose clock stops keeps its lock, but ``COUNTED`` does, once the port has missed a
   deadline.

While running, the serial port can read every register and write only ``CONTROL``. To change a
memory word or ``CONFIG``, clear ``RUN``, write, and set ``RUN`` again, which clears the history and
restarts every receiver.

Serial port
-----------

Every transfer is 32 bits, most significant first, with ``spi_cs_n`` low throughout:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Master sends
     - Chip answers
   * - 31:24
     - Read flag (1 for a read), then the 7-bit register address
     - Zero
   * - 23:16
     - Don't care, while the command crosses into ``clk``
     - Status: bit 17 ``ACK``, bit 16 ``RUNNING``
   * - 15:0
     - Write data
     - Read data, zero in a write

Check ``ACK`` in every answer. A request that the chip refuses (a write other than to ``CONTROL``
while running, or any request during a memory clear) changes nothing, returns ``ACK`` 0 and
increments ``REFUSED_COUNT``. A write takes effect after the 32nd rising edge of ``spi_sclk``. The
register map and the outcome of requests that meet are in the blesbok-tcs interface, sections
Registers and Requests that meet.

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
and a glitch on it during shift corrupts the chains. In the layout of ``final-15`` the four chains
hold 1,742, 1,742, 1,741 and 1,741 flops and take 1,742, 1,741, 1,741 and 1,741 shift cycles from
scan input to scan output, as the project's scan shift check on that layout measured. The tester's
input and output timing is that of the hand-off SDC for mode ``shift``: inputs change 1.5 to 8.0 ns
after the rising edge of ``clk``, and outputs are read with -1.0 to 8.0 ns of output delay. The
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

Pads and bond list
------------------

``make handoff`` writes the pad and bond list, ``build/handoff/blesbok_tcs_pads.csv``, from the
final layout database with ``scripts/bond_list.tcl``. It has one row for each of the 61 pads, in
lead order, after three comment lines that name the database and the unbonded leads.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``lead``
     - Package lead, 1 to 64
   * - ``pad``
     - Pad instance (``pad_dig0_data3``, ``pad_vdd_north``)
   * - ``signal``
     - Port or supply net
   * - ``direction``
     - ``in``, ``out``, ``three-state out`` or ``supply``
   * - ``cell``
     - Pad cell of the kit
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``bond_x_um``, ``bond_y_um``
     - Centre of the bond pad in micrometres from the lower left corner of the die

The leads are numbered as usual for a QFN seen from above: lead 1 is at the north end of the west
edge, and the count runs counter-clockwise. Leads 1 to 16 therefore run down the west edge, 17 to
32 along the south edge from west to east, 33 to 48 up the east edge and 49 to 64 along the north
edge from east to west. The pads of an edge take its middle leads in their order along the edge,
and where an edge has an odd number of spare leads, the extra one is the edge's last. The pad and
bond list of ``final-15`` gives these leads, the same as those of release 1.2 (``final-09``) and
release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 12 12 52 24

   * - Edge
     - Leads
     - Pads
     - Unbonded
   * - West
     - 1 to 16
     - ``dig3_data[7]`` on lead 1 to IOVSS on lead 16
     - none
   * - South
     - 17 to 32
     - IOVDD on lead 18 to ``clk`` on lead 31
     - 17, 32
   * - East
     - 33 to 48
     - ``trig_data[0]`` on lead 33 to ``dig1_data[7]`` on lead 48
     - none
   * - North
     - 49 to 64
     - ``dig0_data[7]`` on lead 49 to ``spi_miso`` on lead 63
     - 64

The script finds every pad and bond pad by its cell class and pairs them by shape, so the list gives
the bond pad centres wherever the port pins are drawn. The direction comes from the pad cell (an
input cell, an output cell, or an output cell with an enable) and must agree with the port. The
script writes nothing and exits with an error when the die holds other than 61 pads, when a pad has
no bond pad at its outer edge or shares one, when an edge holds more than 16 pads, or when it can't
tell a pad's direction.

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
     - Abstract of the die, with 61 pins (the 49 signal pins on Metal5 over their pad cells' pad
       pins, the 12 supply pins on their bond pads in TopMetal2) and the metal of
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
     - The pad and bond list (see Pads and bond list)

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

The three SPEF files come from one extraction with the kit's reference rules. The slow file scales
every capacitance by 1.12 and the fast file by 0.88, as sign-off does, and the typical file keeps
the rules' own values. The 49 nets between a signal pad and its bond pad carry no parasitics,
because the extraction cannot follow a connection by abutment, so your timer takes their pins'
loads, as the layout's own timing does.

Each timing model is written with that corner's libraries alone, from its SPEF file and the
functional constraints with propagated clocks. The board's drivers and loads are left out, so that
the model's arcs take your own. Exceptions given with ``-through`` or ``-to`` are not carried
into the model, which can therefore be tighter at the ports than the chip is.

The netlists leave out the cells without logic, which are core fill, the pad ring's fillers and
corners, and the bond pads. Use the netlist with supplies for LVS and power, and the one without
them for timing, because the kit's Liberty files give the cells no supply pins.

Each SDC file holds the constraints of its mode with the board file put in place. It sets
``::clock_tree_built``, so that the clocks are propagated and ``trig_clk`` takes its latency from
the layout.

ECO revision
------------

The ECO revision adds a per-channel trigger mask. Bit 48 of a channel's ``cal`` word, a spare bit of
the frozen chip (bit 0 of ``MEM_DATA3``), drops the channel from its trigger-cell sum while its
correction and history run on. Pads, pins, outline and macro placement are those of the frozen
chip, so the board, the bond list and the start sequence stay as above, and software must write
the bit as 0 for every channel that takes part. The bit is specified in the blesbok-tcs
specification, section Trigger mask (ECO revision A), and the change and its verification are
described in the document Trigger-mask ECO. From release 1.3 on, revision A is made in the metal and
via masks alone, on wafers of the frozen chip's base: it takes spare cells that the base carries and
adds, removes, moves and resizes no cell.

Revision B, from release 1.4 on, adds ``STATUS`` bit 3 (``MASKED``) to revision A. It reads 1 once
the mask has left a sample out of a cell sum since processing last started, and is cleared by
``rst_n`` and by each start. Software that runs with masks can read it to see that they took effect.
The bit is specified in the specification, section Masked-sample status (ECO revision B), and the
interface gives it with the requests that meet. Revision B is made in the metal and via masks alone
on revision A's layout, so its wafers carry revision A as well. Release 1.5's revision B is the
layout of run ``eco-b-09``, which passed its sign-off (run ``signoff-eco-b-09``).

Metal-only fixes
----------------

The frozen chip's base carries 119 clusters of spare cells, placed as the floorplan notes give
(section Spare cells), and the hand-off views list them by kind and place in
``blesbok_tcs_spares.csv``. In release 1.5 revision A (the trigger mask) takes 10 of them (run
``eco-12``), and revision B (the masked-sample status bit) 7 more on revision A's layout (run
``eco-b-09``), its spare flop included. You make the next metal-only fix on the last revision's
layout, in this order. Revision B's make include ``eco/revb/revb.mk`` is the pattern to copy.

1. Write the change as patches of the RTL, the model and the testbench copy in a folder of its own
   under ``eco/``, applied after the patches of every earlier revision, and a make include that
   builds the patched copy beside a copy of the last revision taken at the same moment. Give the
   revision its own sign-off configuration, with its runs in the extra bench, since the twelve runs
   of ``design.json`` are full. Run its function check (``make revb-check`` for revision B: model
   tests, the last revision's bench, the sign-off command's function checks and the identity of
   the trigger words and register answers) until it passes.
2. Synthesize the patched copy and make the functional patch (``make revb-patch``) against the last
   revision's final netlist. Its report lists the new cells of the changed cones, the moved pins and
   the dead cells. A register that only the new netlist holds becomes a spare flop, with its clock
   and reset on the trees that the same pins of its neighbours reach. Where a changed pin gains an
   OR term of a new register and existing nets, the patch adds that term alone and keeps the
   frozen cone, rather than copying the cone that synthesis rebuilt. Each new cell must be a kind
   of the mix or a form in the table of ``eco/mask_layout.tcl``; recast the RTL or extend the table
   where it is not.
3. Read the patch against the spare map: the free cells of each kind with their places, and the
   cones' pins in the patch report. A spare that an earlier revision took is no longer free, and the
   cells beside it reach the next cluster's.
4. Run the layout step (``make revb-layout``). It places the new cells together at the middle of
   their nets, takes the nearest free spare of each kind, joins each input that the layout carries
   on buffered copies to the copy nearest to its spare, and joins a new flop's clock and reset to
   the nearest leaf of its tree, a net that drives only sinks and fewer than eight pins. It then routes the touched nets
   again on the routed database with its fill in place, splits any net over a limit into a chain
   of spare buffers, and joins a spare diode to a net that the router's metal bridges leave over
   the antenna rule. It stops rather than add a cell. The summary in ``build/revb/layout/summary.txt``
   lists the spares taken, the leaves and copies joined, the nets routed and the slack of the
   touched nets before and after.
5. Finish the layout and its views (``make revb``), prove the final netlist against the patched RTL
   (``make revb-equivalence``), and run the revision's sign-off and checks (``make signoff``, or
   ``revb-layout-signoff`` for the layout's checks alone). The ``frozen`` check against the last
   revision's layout must show cells added, removed, resized and moved at zero, and the project's
   ``base-layers`` check against that layout must find every layer but the signal metals and vias
   unchanged.

A taken spare flop becomes a sink of a clock tree, so the ``[frozen]`` table's ``clock_tree`` keep
fails on it unless it is listed under ``except`` with its reason, and the clock report names its
clock pin (``CLOCK_PINS``) so that its slew is judged at every corner and mode. It stays out of the
scan chains, with its scan pins on the cluster's low tie. The layout step repairs no timing: it
stops when a touched net misses setup or hold, and the mix has no delay cell, so a hold repair
would have to be written as a chain of spare buffers.

What was not checked
--------------------

- The lead numbering follows the usual QFN convention and was not checked against a package
  drawing, and bond wire lengths and angles were not checked. The package and the bond wires are
  left out of the timing and of the drop.
- The drop is static only, so no dynamic drop or supply noise was analysed. IOVDD and IOVSS were not
  analysed, and the order in which VDD and IOVDD come up was not checked.
- Estimates resting on the SRAMs' own views: the timing at every macro pin (clock to output,
  setup and hold) comes from the kit's SRAM Liberty views, whose fast corner is at -55 °C where the
  chip's is at -40 °C. The SRAMs' power, and with it their share of the drop and the current
  density, comes from the same views.
- DRC and LVS take the SRAMs and the pad cells as black boxes, and the markers where a bond pad
  meets its pad cell are not counted.
- The SRAMs are outside the scan chains and have no BIST in use, so only the serial write and
  read-back of every word tests them.
- Power comes from a simulation without cell delays, so glitch power is left out.
- The trigger outputs and ``spi_miso`` drive loads above their pads' Liberty limit. The timing takes
  the pads' delay tables, which reach 30 pF, and their slew is not judged.
- The sign-off command's register-by-register proof compares the netlist with the RTL only with
  ``scan_en`` at 0, so the scan paths rest on the scan flush. In release 1.5 it proves the next
  state of every register equal to the RTL on the frozen chip (7,060 of 7,060, run ``signoff-17``),
  on revision A against its patched RTL (7,060 of 7,060, run ``signoff-eco-12``) and on revision B
  against its patched RTL (7,061 of 7,061, run ``signoff-eco-b-09``). On revision B the spare flop
  that it takes stands for its new register. The 26 free spare flops, which the RTL lacks, are not among the registers compared.
- No metal-only fix has yet taken a spare antenna diode, so that step of the procedure above has not
  been tried on a layout.

blesbok-tcs floorplan and clocking
==================================

blesbok-tcs is laid out flat as one level, ``blesbok_tcs``: a square core inside one pad ring, with
the seven SRAM macros in a column on the west side of the core. The layout follows the data flow.
Samples enter at the four edges, meet at the arbiter on the east side of the column, pass the
multiply array that runs beside it and leave south-east towards the trigger pads.

The plan below was sized from the kit's LEF views and the planned cell count. Where the built
layout changed a figure, the measured one is given with the run that measured it. ``final-07`` and
``signoff-08`` built and signed off release 1.1, ``final-09`` and ``signoff-10`` release 1.2, and
``final-10`` and ``signoff-11`` release 1.3's base with the spare cells. Releases 1.4, 1.4.1 and
1.4.2 keep that base byte for byte (``final-11``, ``final-12``, ``final-13``). Release 1.5 lays the
frozen chip out again on the repaired RTL with the same floorplan, spare plan and flow, and the
figures of the current layout come from its build (``final-15``, ``signoff-17`` and the project's
checks on that build). A figure of an older release that the later layouts may have moved is marked
with its release or run.
Coordinates are in micrometres from the core's south-west corner unless a line says otherwise.

Die and core
------------

The core is square and sized for 52% utilization, counted as the standard-cell area after scan
insertion plus the macro area, over the core area less the 250 x 250 um monitor corner:

.. code-block:: text

   utilization = (A_cells + A_macros) / (side^2 - 250^2) = 0.52
   side        = sqrt((A_cells + A_macros) / 0.52 + 62,500 um^2)

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (``hist0`` .. ``hist3``)
     - 4
     - 702.83 x 136.97
     - 385,067
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (``coef0``, ``coef1``, ``cal``)
     - 3
     - 784.48 x 64.36
     - 151,467
   * - All macros
     - 7
     -
     - 536,534

At the first estimate of 1,500 um a side, the cell budget works out as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Area (um²)
   * - Core, 1,500 x 1,500
     - 2,250,000
   * - Less the monitor corner
     - 2,187,500
   * - At 52%
     - 1,137,500
   * - Less the macros, which leaves the standard-cell budget
     - 600,966
   * - About 5,000 scan flops (``sg13g2_sdfrbpq_1``, 63.50 um²)
     - 317,520
   * - Left for the other 25,000 cells of the 30,000 planned
     - 283,446

That leaves 11.3 um² for an average cell, between a NAND2 (7.26 um²) and an XOR2 (14.52 um²), so
about 5,000 scan flops in about 30,000 cells give a side of 1,500 um. The final side is set at RTL
freeze from the synthesized area after scan insertion, and the die follows it.

At RTL freeze the netlist after scan insertion holds 618,484 um² of cells. With the macros that
gives the side below, which is rounded to the next whole number of 30.24 um steps, the smallest
length that is a multiple of both the 0.48 um site and the 0.42 um row pitch.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Frozen outline
     - Value
   * - Cells after scan plus macros
     - 1,155,018 um²
   * - Side for 52%, sqrt(1,155,018 / 0.52 + 62,500)
     - 1,511.19 um
   * - Core side, 50 steps of 30.24 um
     - 1,512.00 um
   * - Utilization at that side
     - 51.9%
   * - Core offset in the die, 12 steps of 30.24 um (at least 360 um)
     - 362.88 um
   * - Die side
     - 2,237.76 um

Around the core lie a 40 um gap for the core ring, the 180 um deep pad cells, the 70 um bond pads
and the 70 um seal-ring offset, 360 um in all, which is rounded up to 362.88 um so that the core's
edges stay on the 30.24 um grid. The die side is therefore the core side plus 2 x 362.88 um, and the
core's origin lies at (362.88, 362.88) in die coordinates. Run ``signoff-17`` measured the die at
2,237.76 um and the core at 1,512.00 um a side.

The repaired RTL of release 1.5 keeps this outline, and its netlist after scan insertion fills the
frozen core to 56.6% by the same count (below).

The utilization of the built layout depends on what is counted. The figures below are release
1.5's. The first comes from the floorplan check on the floorplan's database of ``final-15``, and the
others from the spare check on the final layout, whose count of placed cells and their area equals
sign-off's (``signoff-17``: 43,733 cells, 800,753 um²). The spares are the 119 clusters' gates,
flops, diodes and ties, 1,455 cells of 13,806 um².

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Count
     - Cells (um²)
     - Utilization
     - Run
   * - Scan netlist and macros (536,534 um²) over the core less the monitor corner
       (2,223,644 um²), the target's own count
     - 722,821
     - 56.6%, open
     - ``final-15``
   * - Every placed cell, with repair buffers, hold buffers, ties and the spares, on the same area
     - 800,753
     - 60.1%
     - ``final-15``
   * - The same without the spares
     - 786,947
     - 59.5%
     - ``final-15``
   * - Every placed cell over the whole core, as the sign-off command counts it
     - 800,753
     - 58.5%
     - ``signoff-17``
   * - The same without the spares
     - 786,947
     - 57.9%
     - ``final-15``

The floorplan check reports its utilization item as open rather than failed, since the pending
list names it (``floorplan-utilization``). The figure lies above the plan's 52% ± 2 because the
repaired lock rule keeps a 50-byte history in each receiver, 48 bytes of it in flops, which adds
1,536 flops after RTL freeze while the core keeps its frozen side of 1,512 um. Release 1.4.2 gave
51.4% by the target's count (605,672 um², ``final-13``). Release 1.1 gave 52.3% by that count
(626,984 um², ``final-07``) and 53.6% over the whole core (688,242 um², ``signoff-08``), before the
spare cells.

Pads
----

The ring holds 61 pads for the 64-lead QFN: 49 signal pads, four VDD/VSS pairs and two IOVDD/IOVSS
pairs. Every pad cell is 80 x 180 um and every corner cell 180 x 180 um, with a 70 x 70 um bond pad
(``bondpad_70x70``) outside each pad. Between its corner cells each edge of the ring is 1,597.76 um
long at the frozen core of 1,512.00 um. The pitches below are those of the bond pad centres in the
layouts of ``final-03`` and ``final-06``, which place the pads alike.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Edge
     - Pads
     - Pitch
     - Length at 80 um pitch
   * - North
     - 15
     - 106.6 um
     - 1,200 um
   * - East
     - 16
     - 99.9 um
     - 1,280 um
   * - South
     - 14
     - 107.9 um for the 12 beyond the corner, 151 um for the two I/O supply pads
     - 1,120 um
   * - West
     - 16
     - 92.5 um for the 14 beyond the corner, 151 um for the two I/O supply pads
     - 1,280 um

Abutted pads would fit on a die of 1,920 um, so the die size is set by the core, not by the pads. On
the south and west edges two pads share the 302.88 um of the ring that ends 10 um past the monitor
corner, and the others share the remaining 1,294.88 um.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Order
     - Pads
   * - North
     - west to east
     - ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, VDD, VSS, ``dig0_data[0]`` ..
       ``dig0_data[3]``, ``dig0_clk``, ``dig0_data[4]`` .. ``dig0_data[7]``
   * - East
     - south to north
     - ``trig_data[0]``, ``trig_data[1]``, ``trig_clk``, ``trig_data[2]``, ``trig_data[3]``, VSS,
       VDD, ``dig1_data[0]`` .. ``dig1_data[3]``, ``dig1_clk``, ``dig1_data[4]`` .. ``dig1_data[7]``
   * - South
     - west to east
     - IOVDD, IOVSS, ``dig2_data[0]`` .. ``dig2_data[3]``, ``dig2_clk``, ``dig2_data[4]`` ..
       ``dig2_data[7]``, VDD, VSS, ``clk``
   * - West
     - south to north
     - IOVSS, IOVDD, ``rst_n``, ``test_mode``, ``scan_en``, VSS, VDD, ``dig3_data[0]`` ..
       ``dig3_data[3]``, ``dig3_clk``, ``dig3_data[4]`` .. ``dig3_data[7]``

Each digitizer clock sits in the middle of its data bits and ``trig_clk`` in the middle of its four
bits, so that the flops of a port see little skew between clock and data. The I/O supply pads stand
opposite the monitor corner, because they connect only to the pad ring and no core wire may enter
the corner. The trigger pads, the core clock pad and the transmitter share the south-east corner of
the chip.

Inputs use ``sg13g2_IOPadIn``, the trigger outputs ``sg13g2_IOPadOut30mA`` and ``spi_miso``
``sg13g2_IOPadTriOut30mA``. The pad instances carry the names that the specification gives
(``pad_dig0_data3``, ``pad_vdd_north``). The package lead of each pad follows from this order,
as the blesbok-tcs integration notes, section Pads and bond list, describe.

Macro column
------------

All signal pins of a macro lie on Metal2 along one long edge, which is the south edge in R0, and the
macros block Metal1 to Metal4. They are placed in facing pairs so that two pin edges share one
channel, and seven macros need four channels. The table gives the positions read from the final
database of ``final-03``, which ``final-06`` keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 18 20

   * - Instance or channel (north to south)
     - Orientation
     - Pins face
     - Height (um)
     - y (um)
   * - ``u_hist0``
     - R0
     - south
     - 136.97
     - 1,193.22 to 1,330.19
   * - channel 1
     -
     -
     - 80.17
     - 1,113.05 to 1,193.22
   * - ``u_hist1``
     - MX
     - north
     - 136.97
     - 976.08 to 1,113.05
   * - ``u_coef0``
     - R0
     - south
     - 64.36
     - 898.80 to 963.16
   * - channel 2
     -
     -
     - 59.96
     - 838.84 to 898.80
   * - ``u_coef1``
     - MX
     - north
     - 64.36
     - 774.48 to 838.84
   * - ``u_hist2``
     - R0
     - south
     - 136.97
     - 624.54 to 761.51
   * - channel 3
     -
     -
     - 80.17
     - 544.37 to 624.54
   * - ``u_hist3``
     - MX
     - north
     - 136.97
     - 407.40 to 544.37
   * - ``u_cal``
     - R0
     - south
     - 64.36
     - 330.12 to 394.48
   * - channel 4
     -
     -
     - 60.00
     - 270.12 to 330.12

The macros take 4 x 136.97 + 3 x 64.36 = 741 um of height and the channels 280 um. The three
back-to-back joints keep 12.92 to 12.97 um each, so the column is 1,060 um tall. It runs from y =
270.12, 20 um above the monitor corner, to 1,330.19, which leaves 181.81 um below the north edge of
the core. All seven macros start at x = 155.52, the east edge of the 150 um west strip moved out to
the next line of the global router's 7.2 um grid, and the column is as wide as the 64x64 macros, to
x = 940.00. The history macros end 81.65 um short of that, at x = 858.35, and the multiply array
takes the room beside them. Positions snap to the site width and the track pitch. Instance paths
are ``u_core/u_correction/u_hist0/u_macro`` and so on.

Each cycle 256 bits leave the history and coefficient macros for the multiply array, and the
history write pins take the new sample, all registered in flops at the macro pins. Up to release
1.1.1 all 128 bits of a channel's history returned on every sample; since release 1.2 a sample
writes the 16 bits of its own place, and zeros to the places of missed crossings. The macro data inputs need
about 1.05 ns of hold at the slow corner and 0.4 ns at the fast one, so the plan gave each of about
430 driven macro inputs about two delay cells, about 860 cells or 14,000 um² of
``sg13g2_dlygate4sd3_1``. The final database of release 1.1 (``final-07``) holds 488 delay cells in
all, and that of release 1.2 (``final-09``), where a sample writes one half of one history macro,
278. In ``final-07`` the hold repair after the clock tree added 476 buffers, and the ones after
routing added 279 and 50 more. The write bit masks of the history macros are driven from eight
flops, one for each place, which take their hold buffers ahead of the fan-out to 32 pins each. The other bit masks and the
``DLY`` pins are tied to 1 and the BIST inputs to 0, through tie cells, and need no delay cells. The channels hold these registers and delay cells beside the pins. The macros' hold and
clock-to-output figures come from the kit's SRAM Liberty views, so the hold margins at the macro
pins rest on those views alone.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Channel
     - Width
     - Contents
   * - 1
     - 80 um
     - Read registers of ``hist0`` and ``hist1`` (64 bits), their write registers (64 bits), the
       write-back shift of ``h1`` to ``h4``, delay cells on write data and addresses
   * - 2
     - 60 um
     - Read registers of ``coef0`` and ``coef1`` (128 bits), delay cells on the write data and
       address that the two macros share
   * - 3
     - 80 um
     - As channel 1, for ``hist2``, ``hist3`` and ``h5`` to ``h8``
   * - 4
     - 60 um
     - Read register of ``cal`` (64 bits, spare bits included), the cell field and the accumulate
       enable registered together, delay cells, and room for the trigger mask ECO

The history channels carry traffic both ways, read data out to the taps and the shifted history back
from the CORR stage, so they hold twice the registers and the delay cells of the write data. The
coefficient and calibration channels carry read data one way, and their write data comes from the
serial port only while processing is halted. The design review (R12) records why 40 um is too
narrow. The pin registers sit right at the pins, so the macros keep a placement halo of only 5 um,
where the kit platform's default of 40 um would fill a channel. The 13 um joints are placement
blockages.

Macros keep R0 or MX, and never take a quarter turn. In a quarter turn the vertical Metal4 supply
pins (``VDD``, ``VDDARRAY``, ``VSS``) would lie parallel to the horizontal Metal5 straps, which
could then no longer reach them. MX keeps the x position of every pin, so bit k of both macros of a
pair face each other across the channel.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Unit
     - Place
   * - Receiver ``u_rx0`` .. ``u_rx3``
     - At its own pads. ``u_rx3`` fills the 150 um strip west of the column, from the monitor corner
       up to the north edge, with the buffers of the west pads.
   * - FIFO storage and read sides, arbiter
     - East of channel 2, at the middle of the multiply array, so that the arbiter register reaches
       all seven address buses over about the same distance
   * - Correction
     - Pin registers in the channels. The multiply array forms a spine along the east side of the
       column, taps 1 to 4 level with channel 1, taps 5 to 8 level with channel 3 and the adder tree
       level with channel 2.
   * - Linearization, summer, compressor, transmitter
     - From the spine south-east towards the trigger pads
   * - Serial port and registers
     - In the 182 um above the column, at the north SPI pads
   * - Clocks and resets
     - The divider, the ``trig_clk`` flop and the ``clk_div2`` test mux beside the transmitter. Each
       reset synchronizer and test mux sits with the domain that it serves.

Placement guides hold the multiply array, the channel registers and the receivers where the table
puts them during global placement, and are dropped before the placement repair. The detailed placer
keeps every cell that belongs to no guide out of the guides' boxes, so with the guides in place it
moved about 1,400 repair buffers and reset buffers by up to 847 um after global placement, and
cells that the placement repair had just timed by up to 1,404 um (run ``place-04``).

In ``final-15`` each receiver's guide holds 866 to 876 cells. The guide of ``u_rx3``, 60 by 606 um
in the west strip, is 90% full, and the guides at the other three edges are 58% to 65% full (the
flow log's guide lines).

Each reset synchronizer's output gets a buffer tree by place before the placement repair: the
sinks are split into groups of at most eight across the longer side of their box, with a ``buf_4``
at the middle of each group and ``buf_8`` above, and sinks in a guide are grouped within it. The
tree is held from the placement repair and released to the repairs after the clock tree.

The estimates before routing, at placement and at the clock tree step, take each signal layer's
resistance and capacitance from the kit's extraction rules, with the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one, as the routed extraction scales it. In release 1.2
placement read setup within 0.01 ns of the tree step, and the routed layout 0.5 ns less (run
``place-04``). In release 1.5 the flow reads +1.241 ns placed and +1.295 ns at the tree step
(``final-15``), and sign-off +1.008 ns routed (``signoff-17``).

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 vertical and TopMetal2 horizontal straps over
the core, and Metal5 straps over each macro that cross its Metal4 supply pins. ``VDDARRAY`` joins
``VDD``. A TopMetal2 and TopMetal1 core ring in the 40 um gap is joined to the pad ring at the four
VDD and four VSS pads. IOVDD and IOVSS stay in the pad ring. The monitor corner has no rails and no
straps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Layer
     - Size
   * - Core ring
     - TopMetal2, TopMetal1
     - 10 um lines, 5 um apart, 5 um from the core, 30 um of the 40 um gap in all
   * - Rails
     - Metal1
     - 0.44 um, on every row
   * - Core straps
     - TopMetal1, TopMetal2
     - 2.2 um, every 75.6 um for each net
   * - Macro straps
     - Metal5
     - 1.6 um, one every 20 um with the nets alternating, so every 40 um for each net

Wherever a TopMetal2 line wider than 5 um runs beside another TopMetal2 line for over 50 um, the two
keep 5 um apart (the kit's rule TM2.bR). This holds for the ring lines, and the 2.2 um straps stay
at least 5 um from them. On ``final-15`` the project's TopMetal2 check finds no place under 5 um
beside the 145 wide parts.

The static drop must stay within 3% per rail at the typical corner (36 mV on VDD and on VSS at
1.20 V). The chip is flat, so the whole limit belongs to this level. DC current density must stay
within the technology LEF's average limits, 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5,
15 mA/um on TopMetal1 and 16 mA/um on TopMetal2. The sizes above were kept, because the layout of
``final-09`` met both with a wide margin while samples flow, and the layout of release 1.5 meets
them too:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``signoff-10``)
     - Release 1.5 (``signoff-17``)
   * - Static drop, VDD
     - 0.70% (8.38 mV)
     - 0.71% (8.51 mV)
   * - Static drop, VSS
     - 0.65% (7.75 mV)
     - 0.64% (7.64 mV)
   * - Current density, worst segment
     - 68.4% of the limit, Metal1 of VSS
     - 54.2% of the limit, Metal1 of VSS (``em_check`` on ``final-15``)
   * - Current density, worst other layer
     - 22.7% of the limit, TopVia1 of VSS
     - 23.0% of the limit, TopVia1 of VSS (``em_check`` on ``final-15``)

The drop and the current come from the power of the workload run while samples flow (specification,
section Sustained workload) at the typical corner, in which the macros' share is taken from the
kit's SRAM Liberty views. Each supply is fed ideally at its four bond pads, and the pads' own
current is left out. In ``signoff-04`` the drop read 0.39%, because the step that kept one pin per
port had also left each supply with a single pin (run ``ir-01``). The drop map of ``signoff-10``
(release 1.2), drawn by ``scripts/ir_map.py`` from that run's analysis, shows both peaks in
channel 2, between the coefficient macros, where the pin registers of ``coef0`` and ``coef1`` and
the clock buffers that drive them sit farthest from the ring:

.. image:: ir_drop_final.png
   :width: 600

VDD drops most at about (685, 888) um in core coordinates, beside ``clkbuf_7_1_0__00485_``, and VSS
rises most a few microns away, at about (648, 885) um (``load_slew4293``). Over the whole workload
run, which is halted or being configured for 98% of its length, release 1.1 read 0.12% on VDD
(``signoff-08``); while samples flow release 1.1.1 read 0.84%, and the history kept in place took
it to 0.70%. The drop is under a quarter of its limit and the current density under 70% of its
own, so the grid is kept (run ``power-03``).

Routing
-------

Signals use Metal1 to Metal5, and the top metals carry only supplies and pad connections. The router
takes Metal2 to Metal5 and leaves Metal1 to the cells' pins and rails. Over a macro Metal5 is the
only signal layer, so its straps there leave tracks between them for wires that cross the column.
The monitor corner carries no wire on any layer. In release 1.5 (``signoff-17``) the signal wires
measure 0.70 m on Metal2, 1.02 m on Metal3, 1.03 m on Metal4 and 0.93 m on Metal5, with none on
Metal1 and none on the top metals (release 1.2 gave 0.66, 0.99, 0.95 and 0.91 m in ``signoff-10``).
Global routing of ``final-15`` leaves 8 gcell edges over their adjusted capacity by 8 tracks in
all, none of them short of tracks, and sign-off finds no routing violation on the routed layout. Each signal port is pinned
on Metal5 over its pad cell's pad pin, and the bond pad joins that pin's stack in TopMetal2 inside
the pad cell.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Root
     - Sinks and extent
   * - ``clk``
     - ``pad_clk``, south
     - The core registers, the eleven clock pins of the seven macros (``A_CLK`` and ``B_CLK`` of
       each history macro, ``A_CLK`` of the others), the divider, the ``trig_clk`` flop and the test
       inputs of the other trees' muxes
   * - ``clk_div2``
     - Divider flop, through its test mux
     - Serializer and ``trig_data`` flops, beside the trigger pads
   * - ``trig_clk``
     - Falling-edge flop of ``clk``
     - The ``trig_clk`` pad alone. The flop sits beside the ``trig_data`` flops, so the forwarded
       clock and the data leave through similar paths.
   * - ``dig0_clk`` .. ``dig3_clk``
     - Its pad, through the port's test mux
     - The receiver at the pads, and the FIFO write side and its gated storage near the arbiter
   * - ``spi_sclk``
     - ``pad_spi_sclk``, through its test mux
     - The SPI shifter at the north pads

Each clock but ``clk`` has a ``tcs_clock_mux`` at its root, selected by ``test_mode``. In test mode
``clk`` reaches every tree through these muxes, so it has a branch to each. In mode ``shift`` the
paths between trees are timed at 25 MHz with both trees' insertion delays, and hold is repaired
there. A lockup latch sits wherever a scan chain passes from one tree to another. Clock gates
(``sg13g2_slgcp_1``) take their test enable from ``scan_en``. ``scan_en`` and ``test_mode`` reach
most of the chip and get buffer trees under the same fanout limit.

Clock gating
~~~~~~~~~~~~

The power of release 1.0.1 on the sign-off workload at the typical corner was 30.0 mW, and run
``power-01`` put 61% of it in the clock network, most of that in the clock pins of free-running
pipeline and counter registers whose outputs change on under 1% of the edges. Registers of ``clk``
that load only on a condition therefore take a clock gate (``sg13g2_slgcp_1``) on that condition, at
most eight registers to a gate where the RTL allows (the blesbok-tcs specification, section Clocks,
lists them). Synthesis keeps the gates of the RTL, one to an enable. In release 1.4 (run
``clock-03``) 303 gates clocked 3,312 of the 3,714 core registers: 148 gates clocked eight
registers, 66 nine, one ten, 32 twenty-six, 4 thirty-two, 4 sixty-four and one 118, and 47 clocked
two to seven. A gate's registers spanned 287 um (half-perimeter) on average. The project's clock
report on ``final-15`` counts the same 303 gates and 3,716 core registers. The layout copies no gate
(design review, rows C2 and C3).

Plan of the clk tree
~~~~~~~~~~~~~~~~~~~~

This is the plan of a ``clk`` tree of the project's own from the pad to the registers
(``flow/clock_plan.tcl``, with the ``CLOCK_*`` settings of ``flow/clock_plan.mk``). Run ``clock-03``
records the four structures that were built from it at the tree stage and on global routes, and
this one, its structure 4, also through routing and sign-off (commit da3c81f, run ``signoff-13``).
The release's layout does not take it: it keeps release 1.4's tree (What is built, below).

Sinks. ``pad_clk`` on the south edge, at (1,461, -223) in core coordinates, drives 728 pins before
the tree: 407 register clock pins and the clock inverter of the ``trig_clk`` flop (the free
sinks, the divider among them), 303 clock gates, the eleven macro clock pins and the test inputs of
the six test multiplexers of ``clk_div2``, ``dig0_clk`` to ``dig3_clk`` and ``spi_sclk``. The
macros fill a block from x = 155 to 940 um and y = 330 to 1,330 um, west of the middle of the
core, so most registers lie east of it, in the channels between the macros, and in strips to the
south, north and west.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Part
     - Cell and drive
     - Layer
     - Placed and sized
   * - Trunk
     - Four ``sg13g2_inv_16``
     - Metal4 and Metal5
     - From the core's edge above the pad straight north, then west, to the middle of the sinks
       at about (740, 615) um, in a channel between two macros: 1,377 um, a repeater each 400 um
       (``CLOCK_TRUNK_SPACING``). Its end is the root.
   * - Branches
     - Inverters, ``sg13g2_inv_2`` to ``sg13g2_inv_16`` by load, each with a driver inverter of
       its own beside its parent (``CLOCK_BRANCH_DRIVERS``)
     - Metal4 and Metal5
     - Three levels (``CLOCK_LEVELS``): each node splits its sinks in four of equal count across
       the longer side of their box, twice, and stands at the middle of its part's sinks, moved
       off the macros, their halo and the monitor corner. The driver keeps each node's own wires
       short and gives each branch wire one load; with it every node keeps the pad's polarity.
   * - Hubs' loads
     - Gates, gate taps and register taps, buffers (``sg13g2_buf_8`` before sizing)
     - Metal2 and Metal3, as the router takes them
     - Every gate hangs on the hub of its region (``CLOCK_GATE_PLACE = hub``): a gate with two
       levels of buffers behind it straight on the hub, a gate with one level through a gate tap of
       eight gates at most, and the free registers through a register tap and a second buffer, so
       that each register passes three cells below its hub.
   * - Behind each gate
     - ``sg13g2_buf_4`` before sizing
     - Metal2 and Metal3
     - The gate and the plan's buffers behind it stand together at the middle of the registers
       that it clocks, so that the gate's weak output drives a short wire. One level of buffers for
       a gate with at most 16 registers within 150 um (half-perimeter); else a leaf for each seven
       registers (more where a leaf would span over 600 um, ``CLOCK_GROUP_SPAN``) and a buffer for
       each eight leaves; a gate with more leaves than one buffer drives takes a spine level too,
       and hangs on the level above the hubs.
   * - Register leaves
     - ``sg13g2_buf_4`` before sizing
     - Metal2 and Metal3
     - Seven free registers at most (``CLOCK_LEAF_SINKS``), so that every leaf has room for a spare
       flop under the fan-out limit of eight.
   * - Macro taps
     - A tap for each two macro clock pins (``CLOCK_MACRO_TAP_PINS``)
     - Metal2 and Metal3
     - On the level above the hubs (``CLOCK_MACRO_LEAD``), so that the macros lead the registers
       for their read paths and their hold.
   * - Test multiplexers
     - One tap at the root
     - Metal2 and Metal3
     - The trees below the multiplexers take about 1 ns, so in mode ``shift`` their registers
       arrive near the core registers. The tree builder builds those trees alone (its
       ``-clk_nets``).

Every cell of the plan is sized after the tree is laid out, from the leaves up: its load is the
pins' capacitance in the slow-corner Liberty and the wire to each load at the extraction rules'
0.18 fF/um, and it takes the smallest drive whose share of 12 fF a unit of drive
(``CLOCK_DRIVE_LOAD``, design review D2) covers the load.

Balancing. A gate stands for one stage of the tree, so the count of cells below a hub is the same
for gated and free registers, but the regions' wires differ. The tree is therefore balanced by
measured arrival at the slow corner of mode ``func`` (``flow/balance_taps.tcl``), in a trial right
after the tree and, in the build of commit da3c81f, in the repair hook after the tree, before the
divider's branch and the timing repair:

- A branch driver whose registers come more than 0.05 ns after the aim (``CLOCK_REHANG_LATE``) moves
  to the net two inverters up, so that its branch skips a driver and a node, where that net has room
  under the fan-out limit; so does a gate or tap of a hub, where that brings its registers nearer
  the aim.
- Then, level by level from the root, each cell whose registers miss the aim, the 75th percentile of
  its level (``CLOCK_BALANCE_QUANTILE``), by more than 0.03 ns takes the drive or delay cell that
  brings them nearest it, while the registers and gates that it drives keep 0.13 ns of slew at most
  and the tree's own cells 0.25 ns.
- In the build of commit da3c81f the ECO step balanced the cells again on the extracted wires of
  the routed layout, placed the swapped cells and routed their nets again, before its own repairs,
  since routing moves the branches apart from the tree stage's estimate.

Insertion budget, at the slow corner of mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Budget (ns)
     - From
   * - Pad and its input
     - 0.47
     - ``clock-02``
   * - Trunk, 1,377 um, four inverters
     - 0.44
     - ``clock-02`` (1.6 mm); about 0.1 ns a stage into 80 fF of Metal4 at the rules' 0.44 ohm/um
   * - Three branch levels with their drivers
     - 0.8 to 0.9
     - ``clock-02``'s H-tree took 0.87 ns round the macros
   * - Three cells below the hub
     - 0.5 to 0.6
     - About 0.15 to 0.2 ns a stage into 30 to 100 fF
   * - Mean core-register insertion
     - 2.2 to 2.4
     - Target 2.2

The plan estimates 1,000 to 1,100 cells: four in the trunk, 84 branches and 84 drivers, about 60
taps, 59 free leaves and their second stage, about 800 buffers, leaves and spines behind the gates,
and the multiplexers' tap. The target is at most 1,100.

Wires. The trunk, branch and driver nets are held to Metal4 and Metal5 (the layout tool's hook for
named nets, in ``tools/``), and the tree stage's estimate prices them on those layers. In release
1.4 the tree builder's nets took the router's layers, and setup fell 0.498 ns from the tree stage
to routing. In release 1.1 the tree stage had set the launching register of the worst routed path
earlier than the routed tree did (``clock-02``, ``final-07``). The ECO step's second balancing
works on the same cause.

Divider. The divider keeps its branch of release 1.4 (``DIVIDER_LEAD_LIMIT`` 0.9 ns), taken from
the plan's tree: clocking it with the core registers would put the ``clk_div2`` registers about
1.85 ns after them at the slow corner (design review, D6), and every path from ``clk`` into
``clk_div2`` would need that much hold delay. The divider's lead therefore stays outside the core
registers' range, and the README lists that target as open.

Spares. Every free leaf keeps room for one more sink and drives registers alone (the rule of design
review, row B3), and the spare plan's reach for a flop is 300 um (``SPARE_FLOP_REACH``).

What is built
~~~~~~~~~~~~~

The clock gating is built as planned, and it carries the power. The release keeps the tree
builder's tree below the channel branches, as in release 1.0.1: a buffer at the middle of each
channel takes its macros' clock pins, and the builder builds and balances everything else, the
branches behind the gates among it, from the pad's net. The tree step estimates wires from the
kit's extraction rules. The divider takes its own branch from a tree net within 300 um, which
leads the core registers so that the ``clk_div2`` registers meet them. Its picture, the tree's nets
over the placed cells of the final layout (``make picture-clock``, on the layout of release 1.4):

.. image:: clock_tree.png
   :width: 600

The plan's tree was built in four structures (run ``clock-03``). Structure 4 met the three tree
targets at the tree stage with the code of commit 48ba5c3 (trial ``t28``). At the head it misses
the mean there by 0.006 ns (trial ``t29``, 2.206 ns), because the balancing now swaps the leaves
too. It was built through sign-off (``signoff-13``, commit da3c81f): it has fewer cells, a lower
mean insertion, a smaller spread and more setup than release 1.4's tree, but it failed sign-off's
``clocks`` check, since the digitizer clocks' port registers came up to 0.553 ns before their
clock's mean at the slow corner (limit 0.5 ns) and one lockup latch's clock pin had
171 ps of slew at the typical corner (limit 150 ps), and it drew 3.49 mW more while samples flow.
The release therefore keeps the tree of release 1.4, and release 1.5 builds it in the same way on
the repaired RTL. In mode ``func`` at the slow corner, on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Figure
     - Target
     - Release 1.4, released (``signoff-12``)
     - Structure 4 (``signoff-13``)
     - Release 1.5 (``final-15``, ``signoff-17``)
   * - Cells of the tree (buffers, inverters and delay cells from the pad to the registers)
     - 1,100
     - 1,708, missed
     - 1,092, met
     - 1,681, missed
   * - Mean insertion of the core registers
     - 2.2 ns
     - 2.498 ns, missed
     - 2.302 ns, missed
     - 2.442 ns, missed
   * - Spread of the core registers
     - 0.3 ns
     - 0.381 ns, missed
     - 0.364 ns, missed (0.296 ns at the fast corner)
     - 0.267 ns, met (0.138 ns at the fast corner)
   * - Routed setup below the placed and the tree stage's figures
     - 0.3 ns each
     - 0.455 and 0.498 ns, missed
     - 0.285 and 0.416 ns
     - 0.233 and 0.287 ns, met
   * - Divider's lead on the core registers
     - inside their range
     - 0.915 ns, missed
     - 0.829 ns, missed
     - 0.971 ns, missed
   * - Worst register clock-pin slew, typical corner
     - 150 ps
     - 63.7 ps
     - 171.1 ps, at ``scan_lockup_1_1``, failed
     - 54.9 ps
   * - Func setup, worst hold
     - +0.75 ns (the plan's trial aim); hold met
     - +0.789, +0.067 ns
     - +0.959, +0.100 ns
     - +1.008, +0.063 ns
   * - Power while samples flow, typical corner
     - at most 95.53 mW (the plan's trial bound)
     - 95.53 mW
     - 99.02 mW, over
     - 97.35 mW, over
   * - Clock gates in the tree
     - \-
     - 303
     - 303
     - 303

Release 1.5's tree figures come from the project's clock report on ``final-15``, its routed setup
gap from the flow's placed and tree-stage reports against ``signoff-17``, and the rest from
``signoff-17``. The divider's lead is the core registers' mean of 2.442 ns less the divider's late
arrival of 1.471 ns.

The setup aim of +0.75 ns and the power bound of 95.53 mW are the clock plan's own targets for its
trials. The chip's targets are those of the README's Targets table: func setup with an aim of
+0.5 ns, and power while samples flow at most 2% over 95.86 mW.

Structure 4's picture, from the final layout of ``signoff-13``:

.. image:: clock_tree_plan.png
   :width: 600

The tree of release 1.5 arrives at the core registers through up to 15 cells from the pad (the clock
report on ``final-15``), release 1.4's through up to 16 and structure 4's through up to 14. The
insertion is set by distance: the clock pad sits at the south-east corner, and the registers at the
north pads lie about 2.8 mm away along the rows and columns.

Skew and insertion
~~~~~~~~~~~~~~~~~~

The core registers of ``clk`` may spread by at most 0.4 ns at the slow corner, late arrivals
counted, and the clock report fails above it. The figure comes from the setup budget. The plan's
target of 0.3 ns above is tighter, and the clock report prints it as met or missed. A
register-to-register path may lose at most 0.8 ns of its 7.5 ns to the clock, a little over a tenth
of the period, and that loss is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Setup at the slow corner
     - ns
   * - Clock uncertainty for setup
     - 0.225
   * - 5% late and 5% early derate on the launch and capture clock paths below their common
       point, about 1.6 ns each of about 2.5 ns of insertion
     - 0.16
   * - Left for skew, which is the target
     - 0.415, so 0.4

Hold sets no tighter bound. The spread scales with the insertion, which is about 1.1 ns at the
fast corner, so 0.4 ns at the slow corner is about 0.17 ns there. A hop between neighbouring
registers with no logic between them, such as a scan hop, launches after the flop's 0.17 ns of
clock to output at the fast corner against a hold time below zero and 0.05 ns of uncertainty, and
neighbours share all but the last levels of the tree, so their own skew is a small part of the
spread. Only registers at the two ends of the spread need hold cells, and these lie far apart.

The tree builder times the data paths and spends skew on them. It sets the macros' clock pins ahead
of the core registers, which gives the read path from the macros more time and eases hold at the
macro inputs, at the cost of the write and address paths, which have several nanoseconds to spare.
In release 1.1 (``signoff-08``) they arrived 0.01 to 0.38 ns ahead of the core registers' mean of
2.522 ns at the slow corner, the coefficient macros by the most, and the core registers spread by
0.328 ns (0.268 ns at the fast corner). The macros therefore stand outside the 0.4 ns budget. In
release 1.5 the core registers' mean is 2.442 ns and their spread 0.267 ns at the slow corner, and
the macros' clock pins arrive 0.25 to 0.50 ns ahead of that mean, the history macros by the most
(the clock report on ``final-15``). The clock report gives the insertion and spread of each group
(core registers, each macro, the divider, registers at ports, lockup latches and, in mode ``shift``,
the registers behind each test clock mux) in both modes at both corners, with the tree's cell and
gate counts.

The insertion is set by distance, not by the depth of the tree. The clock pad sits at the
south-east corner, and the registers at the north pads lie about 2.8 mm away along the rows and
columns, which the tree covers in about 2.0 ns beyond the pad and its input's 0.47 ns at the slow
corner.

The divider leads the core registers on a branch of its own, because the ``clk_div2`` registers
sit behind its clock to output, the ``clk_div2`` multiplexer and their own tree, about 1.0 ns in
all at the slow corner. Its branch starts from a tree net within 300 um of it, so that the lead
follows the routed tree, and the lead aims at 0.9 ns at most. It stands outside the 0.4 ns target.
In mode ``shift`` the divider is a register of ``clk`` like any other and stays within 1.2 ns
(3% of the 40 ns period) of the mean of the registers at the ports. The divider is placed with its
loads and the multiplexer at the middle of the transmitter, where the ``clk_div2`` registers are,
so that its scan neighbours are near too.

Power while samples flow
~~~~~~~~~~~~~~~~~~~~~~~~

Over the sustained workload (specification, section Sustained workload) release 1.1.1 draws
113.25 mW at the typical corner, and run ``power-03`` splits it by unit. The seven macros take
45.66 mW, the pads 20.85 mW, the clock network 10.03 mW beside the registers' own clock pins, and
the rest is the pipeline's registers and logic, most of it in the correction unit (14.55 mW) and
the history's registers (5.08 mW). The clock gates of release 1.1 open on the stage valids, which
are true on nearly every cycle while samples flow, so they save 0.71 mW there. The target of
release 1.2 is at least 10% less, 101.9 mW or below.

Each history macro is read on port A and written on port B for every sample, at 26.0 and 33.4 pJ
an access in the kit's typical view, and the four together take 30.37 mW. All four are written
because the history is stored in order: ``histM`` holds ``h(2M+1)`` and ``h(2M+2)``, so every sample
moves every stored sample one place along. The write energy does not depend on the bit masks, so it
is spent by the access, whatever the data.

The levers, with their estimates over the window, are these.

.. list-table::
   :header-rows: 1
   :widths: 28 36 14 22

   * - Lever
     - Registers, nets or macros it acts on
     - Estimate (mW)
     - How the estimate was made
   * - History kept in place. Each crossing number has a fixed place in the history words (its
       low three bits name the macro and the half), the new sample is written to its place alone
       with the bit masks, and the read and the serial port turn the places back into
       ``h1`` .. ``h8``.
     - Port B of ``hist0`` .. ``hist3``: one macro written a sample instead of four. The stage
       copies of the history, ``s3_history`` to ``s5_history`` (336 flops), are no longer needed,
       and the write data loads only the halves that are written (16 of 128 flops a sample).
     - 14.5 (13.0 in the macros, 2.8 in registers, less 1.3)
     - Three writes of 33.4 pJ saved at the 130.0 MHz of history writes (2,496 in the window). The
       registers' clock pins from the register table of ``power-03`` (1.53 mW, and seven eighths of 0.58 mW) and their
       data pins at the mean of 1.74 uW a flop. Less the first crossing after a start, which
       still writes all four macros (0.33 mW), and the new select and mask registers (up to
       1.0 mW).
   * - Crossing numbers loaded once a crossing. The copies of the crossing number in the stages
       (``grant_crossing``, ``s1_crossing`` to ``s5_crossing``, ``corr_crossing``,
       ``product_crossing``, ``lin_crossing``) change on 0.19% of their edges.
     - 72 flops on the free clock
     - 0.3
     - Their clock pins in the register table of ``power-03``, less the gates that would take
       their place.
   * - Operand isolation of the TOT product on samples in the ADC range
     - ``s3_tot_rows`` and the TOT multiplier
     - under 0.5
     - Its registers' clock and data pins (0.23 and about 0.1 mW) and a share of the correction
       logic. The workload's share of TOT samples was not measured.
   * - Macro enables held off on idle cycles
     - ``hist``, ``coef`` and ``cal`` read enables
     - none
     - The macros are enabled only by a grant or a serial request already, and the measured
       access rate (127.8 MHz) is that of the samples.
   * - Fewer clock-tree leaves behind each gate
     - Leaf gates of the pipeline
     - none while working
     - The gated registers load on nearly every cycle while samples flow, so a gate higher in
       the tree would run as often.

The ``trig_clk`` pad (10.56 mW into the board's 10 pF) and the other pads are set by the board and
the interface and are left out. Only the first lever reaches the target on its own, with about
3 mW to spare, so release 1.2 builds it, with the crossing numbers as a second step if the first
falls short.

Sign-off weighs each state of an SRAM's Liberty view by the product of its pins' duties, so a port
whose enable and write (or read) pins come from one signal is counted at the square of its real
rate. The history ports were counted at 95% of their rate in release 1.1.1, and a port written on a
quarter of the cycles would be counted at a sixteenth. Each port of each macro is therefore enabled
by its ``MEN`` pin alone, with its ``WEN`` or ``REN`` held, so that the figure follows the accesses.
The held pins cost 0.3 to 0.5 pJ a cycle while the port is idle, which the view gives.

The history kept in place works as follows. The sample of crossing ``n`` of a channel is written to
place ``n mod 8`` of that channel's word, which is the low half of ``hist(n mod 8) / 2`` for an even
place and the high half for an odd one. A gap of ``g`` from 2 to 8 writes zeros, in the same cycle,
to the places of the ``g - 1`` crossings that were missed, and a gap of 0 or above 8, a clear valid
bit or a fresh entry writes zeros to every other place, so that the seven places behind the new
sample always hold ``a(1)`` .. ``a(7)`` of the specification. History sample ``h(k)`` of a channel
whose last crossing is ``m`` is then in place ``(m - k + 1) mod 8``. The read at A1 is unchanged,
and the alignment at A3 selects each ``a(k)`` from the eight places by a select that A2 works out
from the gap and ``m``, one AND-OR of at most eight words as before. A serial read of ``histM``
reads all four macros at the channel's word and returns ``h(2M+1)`` and ``h(2M+2)`` from their
places, and a serial write writes the two halves to their places with the bit masks. What the
serial port reads and writes therefore stays as the interface description gives it, while the
macros hold the samples in place.

The change touches the specification's sections Memories, Corrected sample, Pipeline and latency
and Clocks, and the trigger-mask ECO's patches, which are made again on the changed correction unit.
The bit masks of port B are driven from eight flops, one for each place, and their hold buffers sit
ahead of the fan-out to the 32 pins of each macro.

The history kept in place was built as planned (runs ``power-04`` and ``final-09``). While samples
flowed, release 1.2 drew 95.86 mW at the typical corner, 15.4% below release 1.1.1's 113.25 mW: the
macros 11.89 mW less, the registers 3.48 mW and the logic 1.78 mW. The crossing numbers were not
gated, since the first lever met the target alone.

Spare cells
-----------

Release 1.3 puts spare cells into the frozen chip, so that a late fix on wafers whose base layers
are already processed can be made in the metal and via masks alone. This section is the plan. It
was written before the base was built and then reviewed against the requirements (design review,
rows M1 to M10), and the figures of the built layout are given with the run that measured them.
The plan's figures of cell use and net length come from ``final-09``, the layout of release 1.2.

Mix
~~~

Each cluster holds the same mix. Every input is tied through the cluster's own tie cells, every
output is left unloaded, and each tie cell drives at most eight pins, the library's default fan-out
limit.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 24 30

   * - Kind
     - Cell
     - Each
     - Inputs tied to
     - Why
   * - inverter
     - ``sg13g2_inv_1``
     - 1
     - low (``lo0``)
     - polarity, and the second gate of an AND, an OR or a gate with one inverted input
   * - NAND2
     - ``sg13g2_nand2_1``
     - 1
     - high (``hi``)
     -
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - low (``lo0``)
     -
   * - AOI
     - ``sg13g2_a21oi_1``
     - 1
     - low (``lo0``)
     - an AND-OR in one stage, the most used complex gate in ``final-09`` after ``a22oi``
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - low (``lo0``)
     - the more used of XOR and XNOR in ``final-09`` (1,975 against 1,298)
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - ``A0``, ``A1`` low (``lo1``), ``S`` high (``hi``)
     - a select or a hold in front of a register
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - low (``lo1``)
     - the size that the repair uses most: of the repair's buffers in ``final-09`` (rebuffer,
       fan-out, slew and hold buffers) 1,642 are ``buf_1``, 685 ``buf_2``, 466 ``buf_4`` and 134
       ``buf_8``
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
     - high (``hi``), reverse biased
     - a metal-only change cannot add a diode (see Metal-only flow)
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 0 or 1
     - ``CLK``, ``D``, ``SCD``, ``SCE`` low (``lo1``), ``RESET_B`` high (``hi``)
     - the netlist's scan flop with asynchronous reset; every input inactive, ``Q`` unloaded, in no
       scan chain
   * - tie cells
     - ``sg13g2_tielo`` x 2, ``sg13g2_tiehi`` x 1
     - 3
     -
     - ``lo0`` drives 8 pins, ``lo1`` 3 (7 with a flop) and ``hi`` 5 (6 with a flop)

A cluster is 16.8 um wide and three rows (11.34 um) high. The gates and ``lo0`` fill its first row,
the multiplexer, buffer, diodes, ``tiehi`` and ``lo1`` its second, and the flop, where the cluster
has one, its third. The third row is reserved in every cluster, so that a flop can be added to any
of them. Cluster ``k`` holds ``spare_k_<kind>`` (``inv``, ``nand2``, ``nor2``, ``aoi``, ``xor``,
``mux``, ``buf``, ``diode0``, ``diode1``, ``flop``), its tie cells ``spare_k_tielo0``,
``spare_k_tielo1`` and ``spare_k_tiehi``, and their nets ``spare_k_lo0``, ``spare_k_lo1`` and
``spare_k_hi``, with ``k`` in three digits.

Distance
~~~~~~~~

Every standard cell of the core has a cluster holding each kind of gate within D = 150 um,
measured as the Manhattan distance between the cells' centres, and a spare flop within 2D = 300 um.
D comes from the nets of ``final-09``. A spare taken into a cone drives its load over at most D
plus the cone's own span. Of the nets that single-drive gates (``inv_1``, ``nand2_1``, ``nor2_1``,
``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``) drive in ``final-09``,
99% reach their farthest load within 204 um of the driver, 90% within 65 um and half within
11 um, all with the slow corner's setup met (``signoff-10``). At D = 150 um a spare's net stays within
the 99th percentile for every cone whose span is 54 um or less, which is 84% of them. A smaller D
would need more clusters than the count below, and a larger one would push the new nets past
lengths that the layout has shown to meet timing with single-drive gates. A longer new net is
buffered with spare buffers (see Metal-only flow).

Placement
~~~~~~~~~

The clusters stand on a regular lattice over the standard-cell area, in core coordinates.

- A checkerboard lattice of r = 130 um: points (98 + 130 i, 98 + 130 j) um with i + j even. Such a
  lattice covers the plane within a Manhattan distance of r.
- In the data path's zones, every point of the square lattice (i + j odd too), which doubles the
  clusters there. The worst distance stays at r, since the square lattice has the same Manhattan
  covering radius, but the mean distance falls from 85 to 66 um, so that a fix in the data path
  finds more spares close by. The zones are the multiply array's spine beside the macro column,
  x 858 to 1,250 um and y 270 to 1,330 um, and the band of the summer, linearization, compressor
  and transmitter below it, x 560 to 1,330 um and y 0 to 270 um.
- A row of clusters along the middle of each of the four macro channels, where the macro pins
  are, about one every 130 um of the channel's length. The fourth channel is the 60 um below the
  pins of ``u_cal``.
- A point that falls on a macro, its halo, a placement blockage or outside the rows moves to the
  nearest place where the whole cluster fits, within r / 2 (r / 4 for the zones' points), or is
  dropped. Clusters keep out of the partial blockages at the macros' ends, but the rows there are
  covered like any other, since cells may stand in them.
- Every row is sampled every 5 um. Where a sample is still farther than D less a cluster's half
  width and height and half a sample step (150 - 18.5 = 131.5 um) from every cluster's centre, a
  cluster is added at the free place nearest to the farthest sample, until none is left.
- Flops stand in the lattice's clusters with i and j both even and i + j a multiple of 4, a
  checkerboard of 260 um, and are added to the cluster nearest to any sample still farther than
  300 - 18.5 = 281.5 um from every spare flop.

Count
~~~~~

On the floorplan of release 1.2, which release 1.3 keeps, this gives 69 lattice clusters, 17 in
the zones, 22 in the channels and 11 added to cover the rest, 27 of them with a flop.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cells
     - Count
     - Share of the 28,844 synthesized cells
   * - Gates and buffers, 7 in each of 119 clusters
     - 833
     - 2.89%
   * - Flops
     - 27
     - 0.09%
   * - Spares in all
     - 860
     - 2.98%
   * - Tie cells (3 a cluster) and antenna diodes (2 a cluster), apart
     - 357 and 238
     -

The figure of about 2% comes from the fixes that a metal-only revision is expected to carry: a
fix of a few gates in each of several cones, each taken from the one or two clusters nearest to
its cone, so that a cluster is used once or twice over the chip's life. Here the count is set by
the distance rule instead: with one of each of the seven kinds in a cluster, covering this
floorplan within 150 um takes 119 clusters, because the macro column leaves its channels and its
edges to be covered apart. That puts the spares at 2.98%, above the estimate of about 2%. The
spare cells, their ties and diodes add 1,455 cells and about 13,800 um², 0.6 points of the core's
utilization.

In the flow
~~~~~~~~~~~

- The spares are made after the first global placement and the scan stitching, in the hook that
  follows that placement (``flow/first_place.tcl``, ``flow/spares.tcl``). They are placed on legal
  sites with the rows' orientation and fixed, so that the main global placement, the detailed
  placer and the repairs work around them and never move them.
- Gates, buffers, diodes, tie cells and the tie nets are marked do-not-touch when they are made,
  so no repair removes, resizes or buffers them. The flops are marked at the start of the repair
  after the clock tree (``flow/cts_repair.tcl``), since the tree builder stops on a register that it
  may not touch.
- Timing: every spare input is constant and every output unloaded, so no path starts or ends at a
  spare. The spare flop's clock pin is tied low, so it is no sink of any clock tree.
- Scan: the chains are stitched before the spares exist. The floorplan check's ``scan_chains``
  item counts the spare flops apart and fails if one is on a chain.
- Fill: filler cells fill the rows around the clusters as around any cell, once, in the finish
  step of the base.
- The cell figure without buffers and ties is that of synthesis, and the spares are counted apart
  (31,060 cells in ``signoff-17``, 28,844 up to release 1.4.2). The utilization is given with and
  without them.

Metal-only flow
~~~~~~~~~~~~~~~

A metal-only revision may change the signal wires and vias on Metal1 to Metal5 and Via1 to Via4, and
the metal fill on those layers. It may not change any instance, its master, place or orientation,
the filler cells, the Activ and GatPoly fill, the power grid (its Metal1 rails and Metal5 straps
as well as TopMetal1, TopMetal2 and their vias), the seal ring or the pads.

Sign-off's ``frozen`` check holds the instances by ``placement`` and ``base_layers``, which compare
every cell's master and place, fillers included, and the tree by ``clock_tree``. Its ``layers``
setting lists the layers whose wires must stay as they are: a listed layer fails on any shape that
the start lacks. The ECO configuration therefore lists the layers above the signal metals
(``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``), not Metal1 to Metal5, which the
revision has to change. Sign-off reads no GDS layer of the base, so the project's ``base-layers``
check compares the base's GDS and the revision's on every layer but the signal metals and vias,
and the two DEFs' power grid and placed cells. A goal holds cells added, removed, resized and moved
at zero.

1. The functional patch comes from the resynthesized RTL as before (``eco/mask_patch.py``): the new
   cells of the changed cones, the pins that move, and the cells that no longer drive anything.
2. Each new cell is mapped onto spare kinds: a cell of the mix directly, and the others by a
   table of two-cell forms (a NOR2 with one inverted input as an inverter and a NOR2, an AND2 as
   a NAND2 and an inverter, and so on). A cell that the table lacks stops the step.
3. Each new cell takes its spares from the cluster nearest to the median of its nets' other pins
   that has them all. A cell that no longer drives anything stays in place: its output is
   disconnected and each input is tied to a low tie of the nearest cluster that drives fewer than
   eight pins.
4. The spare's inputs are taken off their tie nets and put on the cone's nets, its output onto the
   new net, and the moved pins follow the patch.
5. The touched nets, the tie nets that lost a pin among them, are ripped up and routed again
   incrementally on the routed database with its fill cells in place, with no placement step and no
   repair command, since each of those may add, move or resize cells. The router may also move
   wires of nets that the patch does not touch, clock nets among them, on the signal layers. Sign-off
   counts them (``nets_rerouted``), and the clock report of the revision shows what they do to the
   tree.
6. A new net that breaks a slew, capacitance or fan-out limit becomes a chain of spare buffers:
   one beside its driver, then the shortest way through clusters with a free buffer towards the
   loads that the change added, each step at most 220 um. Each added load more than one step from
   the driver gets a chain of its own, and nearer loads stay on the driver, because one chain to the
   middle of loads far apart left its last buffer driving them all over the limit (run
   ``eco-b-05``). Steps of 300 um along the straight line
   left revision A's chain at 1.17 and 1.40 ns of slew against the layout's 1 ns limit (run
   ``eco-07``), because over the macro column the clusters stand only in the channels, 265 to
   290 um apart, and the steps did not follow them. How far a ``buf_1`` drives within its slew
   limit was not measured.
7. Antennas: metal bridges first (``repair_antennas -jumper_only``, which adds no cell), then, on a
   net that still breaks the rule, the nearest free spare diode, taken off its tie. Each cluster
   holds two diodes. The plain antenna repair, which adds diodes, is never run.
8. Density: the metal fill of Metal1 to Metal5 is drawn again by the same fill scripts around the
   new wires. The Activ and GatPoly fill depends on the cells alone and comes out the same, which
   the ``base-layers`` check confirms.
9. The revision is then timed, checked and signed off like the base: the bench and mask cases on
   the patched sources, and the ECO configuration's sign-off on the layout. The spare check runs on
   the revised layout with the spares that it took listed, and gives the distance rule there
   without judging it, since the cells beside a taken spare then reach the next cluster's only.

A later fix that takes a spare flop makes it a sink of a clock tree, which sign-off's
``clock_tree`` item must be told of (``except``, with a reason). Its ``RESET_B`` moves from the
tie to the reset of its domain, so that test mode reaches it through the reset bypass like every
other flop, and its clock and reset come from the nearest leaf buffers that have room under the
fan-out limit of eight. It stays out of the scan chains, which the test notes must say. The mix has
no delay cell: a hold repair takes a chain of spare buffers.

As built
~~~~~~~~

Run ``final-10`` (release 1.3) built the base with the 119 clusters above. Its spare check found
every core cell within 133.9 um of a spare of each kind and within 281.6 um of a spare flop, the
ties within eight pins and every spare output unloaded. With the spares, their ties and diodes
(1,455 cells, 13,806 um²) the placed cells and the macros fill 53.4% of the core, and 52.8% without
them. The chip draws 95.53 mW while samples flow, against 95.86 mW in release 1.2, setup at the slow
corner is +0.789 ns and hold +0.067 ns (``signoff-11``). Revision A on this base (``eco-07``) took
11 spares: the inverter and NOR2 of ``spare_112`` and nine buffers along the way from channel 4.

Release 1.5 builds the same 119 clusters on the repaired RTL (``final-15``), 86 on the lattice, 22
in the channels and 11 added to cover the rest, 27 of them with a flop, as the flow log's spare line
gives. Its spare check finds every core cell within 133.2 um of a free spare of each kind and within
281.6 um of a spare flop, at most eight pins on a tie and all 860 spare outputs unloaded. Revision A
on this base (``eco-12``) takes 10 spares, the inverter and NOR2 of ``spare_076`` and eight buffers
along the way from channel 4, and revision B (``eco-b-09``) takes 7 more, its spare flop among them.
On revision A's layout the spare check reports, without judging it, 323 core cells farther than 150
um from a free gate of some kind or 300 um from a free flop.

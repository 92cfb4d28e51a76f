blesbok-tcs design review
=========================

The plan of blesbok-tcs was reviewed before any design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across clock boundaries and corners, the
clock and power plans, and the design's own hazards. A second review of the plan then worked the
receiver, history and summer rules through lost, late and corrupted frames, and the timing modes
through scan capture. A third review worked the change of the arbiter to serve the oldest crossing
first through port arrangements, FIFO fill, reset and the one-cycle-old comparison of the FIFO heads.
Each finding was shown with a failing case, and each is fixed in the specification, the interface
description, the floorplan or the testbench. None was declined.

Rows R1 to R14 keep the numbering of the plan's review, rows S1 to S5 are the cases of the second
review and rows T1 to T4 those of the third. The last column names the testbench run (``workload``, ``latency``, ``resets``,
``spi``, ``frames``, ``ports``, ``control``, ``arith``, ``vectors``), the sign-off check or the flow run that covers the finding.
Sections in the fix column are those of the blesbok-tcs specification unless another document is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lost frame left its crossing open until crossing N+2 arrived, about 64 cycles late. The
       link had no spare beat, so every later word stayed about 75 cycles late.
     - high
     - Each bank closes at a deadline, 97 cycles after its first entry is granted. Words follow each
       other without idle beats (60 of 64 cycles), so a late word is caught up (Summer and crossing
       completion, Trigger link).
     - ``frames`` (skipped crossing, bad start byte), ``ports`` (silent port), ``resets`` (port reset released
       in mid-traffic)
   * - R2
     - A start in mid-traffic queued about 27 samples during the 64-cycle history clear. At one
       sample per cycle they never drained, so latency stayed near 44 cycles, and the summer kept a
       half-filled crossing across the halt.
     - high
     - While halted and during any clear the receivers discard bytes and the FIFOs are held empty. A
       start resets the summer and the transmitter and unlocks every receiver. A full FIFO drops the
       rest of the frame and passes a marker (Processing control, FIFO entry).
     - ``resets`` (start at several phases of a crossing, halt then start)
   * - R3
     - Port reset bits and reset synchronizer flops on the scan chains drive asynchronous resets, so
       a shifted pattern reset whole domains during shift.
     - high
     - In test mode every asynchronous reset comes straight from the ``rst_n`` pad, which is held
       high during shift (Modes).
     - Scan shift simulation of every chain with a flush pattern
   * - R4
     - ``spi_sclk`` idles low, so a reset synchronizer on it was released only during the first
       transfer, which lost its first two bits and wrote to the wrong place.
     - high
     - The SPI shifter is reset while ``rst_n`` is low or ``spi_cs_n`` is high. The core refuses
       requests until its reset clear has finished, and the first transfer may start 1 us after
       ``rst_n`` rises (Resets).
     - ``spi`` (write and read-back in the first allowed transfer, one refused before it),
       ``resets``
   * - R5
     - A port released from reset in mid-frame could lock on a 0xA5 data byte (about 16% of frames)
       and deliver 16 samples under a false crossing number. A port enable changed in mid-crossing
       closed the crossing short without a flag.
     - medium
     - Lock needs two start bytes one crossing apart with consecutive numbers. The counted ports are
       fixed when a bank opens, and a word that lacks a port is flagged ``INCOMPLETE`` (Lock, Summer
       and crossing completion).
     - ``resets`` (port reset in mid-frame with 0xA5 in the data), ``frames`` (skipped,
       corrupted-start and corrupted-number frames)
   * - R6
     - The latency budget left out the address flop, the link's slack and 0.6 cycles of pad delay at
       10 pF. With all ports in phase the path came to about 25.6 cycles against 22.
     - high
     - The arbiter register drives the address pins. The path is counted register by register, up to
       20.3 cycles, and latency is defined without contention. The in-phase figure is recorded as
       contention (Pipeline and latency).
     - ``latency`` (``FIGURE latency_cycles``, at most 22), in-phase figure in the ``workload`` log
   * - R7
     - With one port lagging by most of a crossing, a sample of crossing N+2 met the bank of N as it
       was cleared, and the last sample of N went into the bank that held N+2.
     - high
     - Banks are tagged with their crossing number and close at their deadline. A sample of a closed
       crossing is dropped and counted. Frames of one crossing reach the pins within 16 core cycles
       of each other (Summer and crossing completion).
     - ``ports`` (skew at the limit without loss, and beyond it with the late samples dropped and
       counted and no other crossing changed)
   * - R8
     - The phase of ``trig_clk`` was given two ways. A flop of the wrong phase passes timing,
       because the generated clock's waveform comes from the constraints, and fails at the cable
       driver.
     - medium
     - ``trig_clk`` is a falling-edge flop of ``clk`` with D = NOT ``clk_div2``, so it rises
       11.25 ns after each rising edge of ``clk_div2`` (Trigger link).
     - Bench assertion on every ``trig_clk`` edge in every run, sign-off slack in mode ``func``
   * - R9
     - An empty cell one count below pedestal gives a negative sum, which a leading-one compressor
       reads as full scale.
     - medium
     - Energies and cell sums are signed (20 and 26 bits). Sums at or below zero give code 0, and
       sums of 2\ :sup:`18` or more give 0x7F (Energy and cell sums, Compressor).
     - ``arith`` and ``vectors`` (negative, zero and over-range sums)
   * - R10
     - The history kept the clipped ADC value of a TOT-range sample, so the undershoot after a large
       pulse was corrected from about 1,000 counts instead of 6,000.
     - medium
     - The range is chosen on the raw ADC value before the correction, and the history keeps the
       linear value in both ranges (Linear value, Corrected sample).
     - ``arith`` and ``vectors`` (TOT-range pulse followed by undershoot)
   * - R11
     - A 16 mA pad allows 2.1 pF at the slow corner and its slew reaches 3.75 ns, so every trigger
       output failed the electrical check at 10 pF on every corner.
     - high
     - The trigger outputs use 30 mA pads. The output pad pins are listed as macro pins in the
       sign-off configuration, and the constraints take those ports' limits from the pad tables
       (blesbok-tcs interface, Pins).
     - Sign-off electrical and slack at every corner
   * - R12
     - With the column flush west, nine west pads faced 784 um of macros that block Metal1 to
       Metal4, so ``dig3`` ran 0.5 to 1.1 mm unbuffered. Channels of 40 um had failed global
       routing.
     - medium
     - A 150 um strip west of the column holds the ``dig3`` receiver and the west pad buffers. The
       channels are 80, 60, 80 and 60 um (blesbok-tcs floorplan and clocking, Macro column).
     - Floorplan check in CI (strip, corner, column, channels), global-route overflow of the first
       placement
   * - R13
     - Hold on the SRAM data inputs is about 1.05 ns at slow and 0.4 ns at fast, against 0.3 and
       0.12 ns of clock to output of the driving flops. Some 430 macro inputs need about two delay
       cells each, and the channels had no room for them.
     - medium
     - Two delay cells per macro input are budgeted in the channels. Bit masks are tied to 1 and
       need none (blesbok-tcs floorplan and clocking, Macro column).
     - Sign-off slack (hold) at slow and fast, cell count after hold repair in the run table
   * - R14
     - Spare bits read as zero let synthesis remove their flops, and the serial port neither wrote
       nor returned them. The later mask change would then reach the register block by the north
       pads instead of one gate beside ``cal``.
     - medium
     - The serial port writes and reads all 64 bits of a ``cal`` word (blesbok-tcs interface,
       Registers). The cell field and the accumulate enable are registered together at the ``cal``
       pins (blesbok-tcs floorplan and clocking, Macro column).
     - ``spi`` (spare bits written and read back), the ECO's instance count against 2% in its
       sign-off
   * - S1
     - A lost frame left a channel's history one crossing out of step. With c1 = 0.25, a corrected
       1000 in crossing N-1, frame N lost and a linear 100 in N+1, the result was -150 instead of
       100. History of any age was also used after a relock.
     - high
     - Each channel keeps its last crossing number and a valid bit. The history is shifted by one
       zero per missed crossing, and cleared after a gap over 8, for a fresh entry after a lock, and
       at a start (History alignment).
     - ``frames`` (lost frames), ``vectors`` (the reference model's lost-frame case)
   * - S2
     - A port that missed one deadline was never counted again. Port 3, 16 cycles behind, lost
       frames N and N+1 and was accepted at N+2 as a skip. It never relocked, so its last samples
       were dropped in every crossing.
     - high
     - A port becomes eligible again after its next whole frame as the receiver passed it, dropped
       or not, without a relock (Summer and crossing completion).
     - ``frames`` (two lost frames), ``ports`` (a silent port that returns)
   * - S3
     - A one-bit error in a crossing number (4 read as 5, one frame time after the last accepted
       start) was taken as a skip. The port's data went into the wrong crossing and healthy ports
       were cut off at the deadline.
     - medium
     - A skip is accepted only when its start byte comes two or three crossing times (95 to 97 or
       143 to 145 byte times) after the last accepted one. Otherwise the frame is dropped, a marker
       passed and the receiver unlocked (Lock).
     - ``frames`` (one-bit number error)
   * - S4
     - A digitizer restarted alone, numbering 61 while the others sent 20, opened the summer's banks
       under its own numbers, so the crossings of the other ports found no free bank.
     - high
     - The summer opens a bank only for the expected number or the one after it. Only while there is
       no expected number, after a start or three crossings without an opening, can the reference
       port (``CONFIG.REF_PORT``) open one. Other entries are dropped and counted, and the word is
       flagged ``INCOMPLETE`` (Summer and crossing completion).
     - ``ports`` (a port counting five crossings ahead of the reference port)
   * - S5
     - Scan capture was timed in neither mode, so hold races between clock trees in capture passed
       sign-off.
     - medium
     - The ``shift`` timing mode leaves ``scan_en`` free, so shift and capture paths are both timed
       at 25 MHz, paths between domains included, and hold is repaired there (Modes).
     - Sign-off timing in mode ``shift``
   * - T1
     - With the arbiter's comparison one cycle old, a head that had just become visible was never
       held back. Samples of the next crossing, arriving one at a time, each won round robin in
       their first cycle and went ahead of the crossing's last sample. With the ports at 5, 15, 25
       and 69 ns the latency was 24.75 cycles, as under round robin.
     - high
     - A head is also held back in the first cycle in which it is visible, unless no other FIFO can
       be granted (Arbiter).
     - ``latency``
   * - T2
     - The testbench's model still arbitrated round robin. For a port lagging beyond the deadline it
       predicted more dropped samples than the new order drops (``DROP_COUNT`` 39 against 47 to 89).
     - high
     - The model follows the arbiter's rule cycle by cycle, as the specification gives it.
     - ``ports``, ``arith``
   * - T3
     - The latency table gave the grant one cycle, while a crossing's last sample, as a new head,
       waits one more for its comparison.
     - low
     - The table counts two cycles for that step, up to 20.3 in all (Pipeline and latency).
     - ``latency``
   * - T4
     - The FIFO paragraph claimed that eight entries hold the backlog when one port leads the others
       by the full skew, a case that no testbench run set up.
     - low
     - The latency run adds a session with port 1 114 to 118 ns ahead of the other three, and
       reports the largest FIFO fill of each session, 6 of 8 entries at most (FIFO entry).
     - ``latency``

Trigger-mask ECO
----------------

The trigger-mask ECO (revision A) was read against the requirements and the specification: its
description, its RTL patch, the correction, linearization, summer, register and core RTL that the
patch reaches, and the test and layout steps that it names. The cases were worked through the RTL
cycle by cycle, and the netlist and placement cases through the frozen synthesized netlist and the
layout of ``final-03``. Positions are in core coordinates. Rows E1 to E3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO description puts ``cal_accumulate`` and ``s3_accumulate`` in channel 4 and routes the
       gate's three pins there. In the ``final-03`` layout only ``g_static_pins[2].pins[48]`` is
       there, at (715.2, 317.5) um. The two other flops sit in the west strip beside ``u_hist0``,
       at (79.7, 1202.0) and (78.7, 1190.7) um, with the rest of the pipeline's valid and marker
       flops. The layout step clamps the gate to the west end of channel 4, at (155.5, 321.3) um,
       so the frozen 12 um path from ``cal_accumulate`` to the D pin becomes two new branches of
       about 0.95 mm each, out of the channel and north through the west strip, plus 0.56 mm of
       ``pins[48]``. A ``sg13g2_nor2b_1`` drives one of them.
     - medium
     - The ECO description gives the flops' positions and about 2.5 mm of new wire, with the gate
       at the west end of channel 4, which is the shortest place beside the macro. The repair is
       expected to size the gate or buffer the long branches, and the cells that it adds are counted
       against the 2% budget.
     - The ECO layout summary (gate position, rerouted nets), slew, capacitance and fanout of the
       touched nets at every corner, setup and hold into ``s3_accumulate`` in ``func`` and
       ``shift``, sign-off DRC and ``frozen``
   * - E2
     - The frozen RTL changed after ``final-03``, which ``signoff-04`` judged and whose 39,897
       placed cells the budget counts. The port receiver now registers its lock state, so the
       synthesized netlist holds four ``u_core/u_rx*/locked`` registers on the digitizer clocks
       that the ``final-03`` layout lacks. Against that layout the patched RTL also changes the
       cones of the four lock synchronizers, and the functional patch stops, because a new
       register has no frozen counterpart. Against a layout rebuilt from the present RTL only
       ``s3_accumulate`` changes, but that frozen chip has no sign-off of its own.
     - medium
     - Rebuild the frozen layout from the present RTL, sign it off and start the ECO from it, with
       the instance count taken from it. The patch step fails unless its report lists exactly one
       added gate and one moved pin (``s3_accumulate`` D), so a frozen database that does not
       match the frozen RTL stops the ECO.
     - ``make signoff`` on the rebuilt frozen level, and the patch report check seen to fail on
       the ``final-03`` database
   * - E3
     - The mask is exercised only by the extra bench. None of the twelve runs sets bit 48 while
       traffic flows: the patched testbench clears it in every ``cal`` word that it builds, the
       four frozen case files leave it at 0, and the ``spi`` run clears its random patterns before
       it starts. A mutant that drops the mask from ``s3_accumulate`` passes all twelve, and the
       sign-off command does not count an extra bench at a release.
     - low
     - Add the model's mask case to one of the two ``vectors`` runs of the patched copy's design
       description. The identity check then compares that run's words up to the mask case only.
     - Mutants on the patched copy with the twelve runs alone

Worked through without a fault: a mask with a marker in the same crossing (the marker reads no
macro, so the previous sample's word stays at the ``cal`` pins and its bit 48 meets an enable of
0), a cell with all four channels masked (its accumulators in both banks change only on a bank
clear or restart, and the operand register takes the unchanged sum), crossing completion,
eligibility, ``DROP_COUNT`` and ``MARKER_COUNT`` (none reads the enable), a mask write while
running, ``rst_n`` and ``MEM_CMD`` 3, scan (no flop is added and the gate is observed at
``s3_accumulate``), ``pins[48]`` in the frozen netlist (kept by the serial read-back), hold into
``s3_accumulate``, the 2% budget (39,897 placed cells without fill, so 797), the summer's clock
gates, the linearization's copy of the enable, and the identity of the trigger words with masks
clear.

A fourth review read the clock and power plan of the floorplan notes against the specification
and against trial layouts built from it, and worked clock gates, macros, the divider, scan shift
and the trigger-mask patch through it. Its rows C1 to C12 follow. The release keeps the tree
builder's tree (run ``clock-02``), which removes the causes of C1 to C4, C6 to C8, C10 and C11;
those rows name the release's checks that show it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The kit's only clock gate, ``sg13g2_slgcp_1``, reaches 163 ps of rising slew into 23 fF at
       the slow corner with no wire, and the plan let it drive eight register clock pins directly.
       A trial layout had 533 register clock pins over 150 ps at the typical corner, up to 1.05 ns
       where a gate sat 1.3 mm from its registers.
     - high
     - Every gate drives its registers through the tree builder's level, as in release 1.0.1.
     - Sign-off ``clocks`` (clock-pin slew at typical) on ``signoff-08``
   * - C2
     - Copies of clock gates made in the layout have no partner in the RTL, and the equivalence
       script's verdict on a trial netlist was INCONCLUSIVE, with 766 registers without partner.
     - high
     - The layout copies no gate.
     - ``equivalence-final`` and sign-off ``equiv`` on ``signoff-08``
   * - C3
     - The trigger-mask patch compares every register input, clock pins included. Against a trial
       netlist with gate copies it changed 2,337 pins, against one on release 1.0.1, and would
       have broken the 2% budget.
     - high
     - As C2.
     - The patch report of ``eco-04`` (one changed pin)
   * - C4
     - The copies shared their original's enable and test-enable nets, and 67 such nets drove more
       than eight pins, up to 105.
     - high
     - As C2.
     - Sign-off ``electrical`` on ``signoff-08``
   * - C5
     - Neither trial met the plan's targets of 1.8 ns mean insertion and 0.3 ns skew, the plan's
       own budget (about 1.9 ns) already missed the first, and tap balancing could only slow
       early taps.
     - high
     - The targets are listed as missed with their best figures (run ``clock-02``). Gate taps one
       level above the hubs, each gate with a buffer of the plan's own, were not built.
     - The clock report's target lines on ``signoff-08``
   * - C6
     - On ordinary taps the macros lost their lead over the pin registers: read setup into the
       history pins fell by 0.55 to 0.75 ns at the slow corner, and hold cells at macro pins rose
       from 238 to 518.
     - medium
     - The release keeps the channel branches, which clock each macro with its channel.
     - Routed macro paths and hold cells in ``final-07``
   * - C7
     - No tree net within 300 um came early enough for the divider's lead, which fell to 0.55 ns,
       and its branch loaded a level of the H-tree.
     - medium
     - As C6: the divider's branch comes from the builder's tree as in release 1.0.1.
     - The tree step's divider lines in ``final-07``, sign-off ``clocks`` on ``signoff-08``
   * - C8
     - With the test multiplexers on gate taps, the digitizer registers came 1.3 ns after the core
       registers in mode ``shift``, over sign-off's 1.2 ns bound.
     - high
     - As C6.
     - Sign-off ``clocks`` (port registers in ``shift``) on ``signoff-08``
   * - C9
     - The sign-off workload processes for 2% of its length. While samples flow, the stage
       valids that enable most of the new gates are true on nearly every cycle, so at least
       6.7 mW of the saving is a saving while halted.
     - medium
     - Sign-off now takes power, drop and current density over the sustained workload's traffic
       alone. Over that window the gates save 0.71 mW (0.6%), and release 1.1's power target is
       given as missed there.
     - Run ``power-03``
   * - C10
     - The H-tree's root sat in channel 2 and its wires, held to Metal4 and Metal5, ran round the
       macro column, up to 2.9 times their half-perimeter.
     - medium
     - As C6.
     - Run ``clock-02``
   * - C11
     - Taps were balanced at the slow corner only, and the spread at the fast corner was 0.72 of
       the slow one where the insertion was 0.53 of it.
     - medium
     - As C6.
     - The clock report at the fast corner on ``signoff-08``
   * - C12
     - The notes' section on skew and insertion still described the old tree, with a second skew
       target, and the plan gave a gate reach and trunk spacing that the settings did not.
     - low
     - The section now describes the released tree and the plan's targets once.
     - Reading of the floorplan notes

A fifth review read the plan for power while samples flow (floorplan notes, section Power while
samples flow) against the requirements, the specification and the interface description, before
any of it was built. It worked gaps of 0 to 9 crossings, the wrap of the crossing number, fresh
entries, markers, starts, serial reads and writes of every history word with the last crossing in
an even and an odd place, and the memory clear through the rule, and found them sound. It recomputed
the estimate from the kit's SRAM view and the power breakdown. Its rows P1 to P7 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off weighs each state of the SRAM view by the product of the pins' duties. A port
       whose ``MEN`` and ``WEN`` come from one signal, written on a quarter of the cycles, is
       counted at a sixteenth: the reported saving would be 15.85 mW where 13.0 mW is real, and
       the target would be judged on a figure about 3 mW too good.
     - medium
     - Each port is enabled by ``MEN`` alone, with ``WEN`` or ``REN`` held, so that the view's
       states follow the accesses.
     - Run ``signoff-10`` (``power-04`` gives the macros' figures)
   * - P2
     - The zeros for missed crossings go in the same cycle as the sample, and may share its word:
       crossing 7 after a gap of 2 needs ``{corr, 0}`` in ``hist3``. Write data that loads only the
       sample's half leaves stale data in place 6, and the next sample reads a wrong ``a(2)``.
     - medium
     - Every half written in a cycle loads its data, the sample or zero, and its mask.
     - The bench's frame-loss runs and the new lost-frame case
   * - P3
     - The ECO's RTL patch is applied without fuzz, and its context is the comment above the A3
       registers, which the change makes untrue. The patch then fails, and so would the model and
       design patches once a case is added.
     - medium
     - The ECO's patches are made again on the changed RTL, and the ECO's layout stage runs again
       on the new final database.
     - ``make mask-check`` and run ``signoff-eco-06``
   * - P4
     - The locked bench's gaps of 2 come within eight crossings of a start, where the missed place
       is already zero, so a mutant that drops that zero write changes nothing that is read.
     - low to medium
     - The zero set is one mask without a branch for each gap, and a new case loses frames more
       than eight crossings after the start.
     - The mutants check (30 of 30 in ``signoff-10``) and the case ``late_losses``
   * - P5
     - Driven bit masks need the same hold as the write data at the slow corner, about 1.03 ns;
       one flop a pin would take some 256 delay cells.
     - low
     - The masks come from eight flops, one a place, with the hold buffers ahead of the fan-out.
     - Hold in run ``signoff-10``, and the cell count
   * - P6
     - The estimate's bookkeeping: the registers give 2.8 mW, not 2.2 mW, the first crossing after
       a start still writes all four macros, the new registers were not counted, and the margin was
       overstated.
     - low
     - The floorplan notes give 14.5 mW with each part, and ``power-03`` carries the register
       table.
     - Reading of the floorplan notes
   * - P7
     - The assertion that a corrected sample is written back before its channel's next read looks
       at the write enable of ``hist0`` alone, which no longer covers every write.
     - low
     - It looks at the write enables of all four macros.
     - The bench runs with the assertion

A sixth review read the spare-cell plan for release 1.3 (floorplan notes, section Spare cells)
against the requirements before the base was built. It checked the distance rule on every row site
of a floorplan with the drafted clusters, the tie fan-outs, the spare flop's pins, the mapping of
the trigger-mask patch onto the mix, the antenna reasoning, and the sign-off command's frozen
items on the ECO of release 1.2. It found the count's arithmetic, the spare flop's inactive pins,
the diodes' tie and the flow's handling of fixed and do-not-touch cells sound. Its rows M1 to M10
follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Sign-off's ``layers`` in ``[frozen]`` names the layers whose wires must stay. Run on the ECO
       of release 1.2 with Metal2 and Metal5 listed, it failed with 67 and 29 changed shapes, so
       listing Metal1 to Metal5 would fail revision A on its first new wire.
     - high
     - The ECO configuration lists ``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``, the
       layers above the signal metals, which a metal-only change of the signal layers keeps.
     - The frozen check of run ``signoff-eco-07``
   * - M2
     - Clusters sampled every 10 um on every third row, and the rows under the partial blockages at
       the macros' ends were not sampled at all: 381 sites at x 140 to 150 um, y 700 to 790 um lay
       over 150 um from an inverter, and a real cell of ``final-09`` at (149.0, 708.8) um was
       152.6 um from one.
     - high
     - Every row is sampled every 5 um, the partial blockages' rows included, and the cover keeps
       half a sample step in hand. The spare check measures every placed cell to each kind's own
       spare.
     - The spare check on the final layout of ``final-10``
   * - M3
     - The frozen check's ``base_layers`` compares cells, not the GDS: a change of the Activ or
       GatPoly fill, the seal ring or the grid's Metal1 rails and Metal5 straps would pass it.
     - medium
     - The project's ``base-layers`` check compares both GDS files on every layer but the signal
       metals and vias, and the DEFs' power grid and placed cells. The plan lists the rails and
       straps among what may not change.
     - ``base-layers`` in the ECO's checks of release 1.3
   * - M4
     - A dead cell's inputs tied to ``lo0``, which drives eight pins already, break the fan-out
       limit of eight. The plan also gave ``hi`` four or five pins where it drives five or six.
     - medium
     - A dead cell's inputs go to a low tie of the nearest cluster that drives fewer than eight
       pins. The table gives the fan-outs.
     - The spare check's tie item
   * - M5
     - The router moves wires of nets that the patch does not touch: release 1.2's ECO rerouted 5
       nets, and sign-off counted 90, a clock net among them, which ``clock_tree`` does not see.
     - medium
     - The ECO notes give sign-off's ``nets_rerouted``, and the clock report of the revision runs
       with its checks.
     - Runs ``eco-07`` and ``signoff-eco-07``
   * - M6
     - The trigger-mask patch's gate goes to the cluster by the two flops north of the column, and
       ``pins[48]`` then drives about 1.38 mm, roughly 260 fF and 1.6 ns of slew at the slow corner.
       One spare buffer beside the far loads does not mend it, and over the column the clusters
       stand only in the channels, 265 to 290 um apart.
     - medium
     - A net over a limit becomes a chain of spare buffers, one beside the driver and then the
       shortest way through clusters with a free buffer, each step at most 220 um. Steps of 300 um
       along the straight line left the chain at 1.17 and 1.40 ns of slew against the 1 ns limit.
     - Run ``eco-07``
   * - M7
     - A spare flop taken by a later fix becomes a clock sink, which fails ``clock_tree``; its reset
       must come from its domain's reset through the test bypass, it is on no scan chain, and the
       mix has no delay cell.
     - medium
     - The plan and the integration notes give the rules for taking a spare flop.
     - Reading of the integration notes
   * - M8
     - The zones' extra points were said to halve the distance. A square lattice has the same
       Manhattan covering radius as the checkerboard, so the worst distance stays at 130 um; only
       the mean falls, from 85 to 66 um.
     - low
     - The plan says so.
     - Reading of the floorplan notes
   * - M9
     - Clusters were laid along channels between two macros only, so channel 4 below the pins of
       ``u_cal``, where the trigger-mask ECO works, had three lattice clusters 261 um apart.
     - low
     - The channel below the lowest macro's pins gets its own row of clusters.
     - The spare map of ``final-10``
   * - M10
     - The plan's antenna step named no command. The old ECO's route step ran the plain antenna
       repair, which adds diodes and would break the goal of no added cell.
     - low
     - Metal bridges by ``repair_antennas -jumper_only`` first, then a spare diode; the plain
       repair is never run.
     - Run ``eco-07``

A seventh review read revision B (the masked-sample status bit) against the requirements: the
specification and interface text, the RTL, testbench and model patches, the plan and layout
section of the document Trigger-mask ECO, the patch generator, the layout step and the sign-off
configuration, with a trial of the layout step. It proved the patch's OR term equal to the RTL over
all 2^21 values of its 21 leaves, found the clock and reset leaves of the same polarity as the
trees' roots, and found that B's seven spares and A's eleven do not overlap. Start, halt with
samples in flight, markers, ``MEM_CMD`` 3 and the first read after ``rst_n`` behave as the
specification says. Its rows B1 to B8 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The spare flop joins ``clknet_leaf_75__00485_``, whose sinks go from one to two, and the
       configuration keeps ``clock_tree`` with no ``except``, so the frozen check fails.
     - high
     - ``except`` lists ``spare_076_flop`` with its reason. A run without it failed on that flop
       alone (``clock_tree: 1 changes: spare_076_flop``).
     - The frozen check of run ``signoff-eco-b-01``
   * - B2
     - The clock report's named pins were empty in revision B's checks, so the flop's clock-pin slew
       was never judged while the report still passed.
     - medium
     - Revision B's checks name the clock pin of every spare flop that the layout summary lists as
       taken, and fail when it lists none.
     - The clock report in revision B's checks
   * - B3
     - A tree leaf was any net of the tree with fewer than eight loads. On revision A's layout 13 of
       the 27 spare flops would have joined clock trunk nets (``spare_023_flop`` on
       ``clknet_8_0_0__00485_``, a ``buf_8`` that drives two clock buffers), several stages early.
     - medium
     - A leaf must drive only sinks, no buffer or inverter, and the step stops when no leaf has
       room.
     - The layout summary of ``eco-b-02``
   * - B4
     - The scan text said the four read-term gates lie between scan flops, but one input comes from
       the flop off the chains, and it left out the set-term gates, which only the flop observes.
     - low
     - The plan lists each class of fault that scan leaves to the functional read.
     - Reading of the document Trigger-mask ECO
   * - B5
     - The notes said a lost reset of the flop shows only in gate-level runs, but session ``masked
       reset`` sets the bit, pulses ``rst_n`` and expects 0.
     - low
     - A third broken copy drops the reset, and ``make revb-broken`` must see it fail.
     - ``make revb-broken``
   * - B6
     - The plan's spares came from a trial of the layout step outside make, and the only summary
       that make had built took other spares, with a clock leaf 287 um away.
     - low
     - The layout is built through make, and its summary is compared with the plan's tables.
     - The layout summary of ``eco-b-02``
   * - B7
     - The interface defined the read in the setting cycle by the edge on which the command
       reaches ``clk``, which can be read as the synchronizer's edge, one cycle before the capture.
       The testbench does not judge reads near the set.
     - low
     - The specification and interface define the read by the edge that captures the answer, and
       say that a read near the set may return either value.
     - Reading of the interface description
   * - B8
     - The integration notes said a hold repair takes spare buffers, but the layout step has no
       timing repair and ended without an error whatever the touched nets' slack.
     - low
     - The step stops when a touched net misses setup or hold, and the notes say it repairs no
       timing.
     - The layout summary of ``eco-b-02``

An eighth review read the plan of the ``clk`` tree (floorplan notes, section Clocks, "Plan of the
clk tree") against the requirements and nothing else, with the kit's slow and fast Liberty views
and its technology LEF for figures, after structures 1 to 3 of run ``clock-03`` were built. Its rows
D1 to D11 follow. The release keeps release 1.4's tree, so no row is fixed in the layout: the fix
column is the reviewer's, and each row names the trial that built the fix, what would show it, or
the trial figures that show the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The root inverter drives the four level 1 wires, at least 1,800 um, with the test
       multiplexers' tap and the high gate taps: about 0.5 pF against the 320 fF that the sizing
       rule gives an ``sg13g2_inv_16``, so about 0.21 ns of slew at the level 1 inputs.
     - high
     - Four root drivers beside the trunk's end, one for each quadrant, and the other taps on
       an earlier trunk stage.
     - Built in structure 4: a driver for each branch wire beside its parent
       (``CLOCK_BRANCH_DRIVERS``); not released. Covered by ``clock-03`` (``t8``: mean 2.447 to 2.033 ns at the tree stage); the routed level table of
       ``clock-03``
   * - D2
     - At 20 fF a unit of drive every sized cell reaches 141 to 146 ps at its own output at the
       slow corner, before the wire's resistance, above the balancing's 0.13 ns.
     - high
     - Size at about 12 fF a unit, and judge slew at the far pins on extracted wires.
     - Built in structure 4: 12 fF a unit (``CLOCK_DRIVE_LOAD``), macro taps of two pins and split
       leaves; not released, and it cost 2.4 mW in the tree's cells. Covered by ``clock-03`` (``t21``: worst clock-pin slew 0.266 to 0.112 ns); ``signoff-13`` (one lockup latch at
       171 ps)
   * - D3
     - ``sg13g2_slgcp_1`` reaches 150 ps at 21 fF. The 118-register gate drives three buffers of
       about 40 fF in all (265 ps, 0.34 ns of delay), not one or two, and the 64-register gates
       about 25 fF.
     - high
     - Hold a gate's load to 14 fF, with spines compulsory above 56 registers; allow eight
       registers a leaf behind a gate.
     - Built in part in structure 4: a spine level for each gate with more leaves than one buffer
       drives, so that each gate drives one or two buffers beside it; the 14 fF cap is not set. Covered by ``clock-03`` (``t8``)
   * - D4
     - The plan's gate list sums to 255 gates and 3,112 registers, and its cell estimate (800 to
       1,000) leaves out a register tap for each last-level region and a second level behind most
       gates, which the reviewer puts at about 1,250. A level 1 node with more than 32 gates of two
       levels in its quadrant runs over the fan-out limit.
     - medium
     - The list now counts the 47 gates of two to seven registers and the gate of ten. The trials
       built 920 to 1,117 cells; fan-out stopped a first build of structure 3, with spines at 400 um
       (FLW-0772).
     - ``clock-03``
   * - D5
     - The macros' input hold is 0.90 to 1.01 ns at the slow corner (0.36 to 0.38 ns fast), and a
       lead of two stages (about 0.30 ns slow, 0.15 ns fast) leaves hold misses of about 0.42 ns
       and 0.10 ns on several hundred macro input pins before repair.
     - high
     - A lead of about 0.8 ns at the slow corner, the macro taps on level 1, aimed by the
       balancing at the registers' aim less the lead.
     - Not built as proposed: in structure 4 the macros hang one level above the hubs and lead the
       core registers by 0.49 to 0.65 ns at the slow corner, and hold at the macro inputs was
       repaired and met. Covered by hold of ``signoff-13``
   * - D6
     - With the divider in the core registers' range, the ``clk_div2`` registers lag by the
       divider's clock to output, the multiplexer and their tree, about 1.85 ns slow and 0.85 ns
       fast, not 1 ns; ``clk`` to ``clk_div2`` paths then need hold cells at both corners, and the
       ``trig_data`` to ``trig_clk`` relation moves by about 1 ns between corners.
     - high
     - Clock the trigger data registers and the ``trig_clk`` flop from one leaf of ``clk`` with an
       enable on every other cycle, or tap the divider early by the measured lag.
     - The plan keeps the divider's branch of release 1.4, with a lead of 0.9 ns at most, and the
       target of a divider inside the core registers' range stays open. Covered by the clock report's divider row, ``clock-03``
   * - D7
     - One tap at the root drives the six test multiplexers on four edges, about 2,500 um, over
       250 ps of slew, and in mode ``shift`` their registers arrive about 0.3 to 0.5 ns after the
       core registers, a hold risk at the fast corner on chain steps between the trees.
     - high
     - A tap for each multiplexer from its own region, aimed at the core registers in mode
       ``shift``. The chains already have lockup latches between trees.
     - Not built: one tap at the root. In ``signoff-13`` the port registers of mode ``shift`` met
       their bound, but the digitizer clocks' port registers in mode ``func`` did not (their trees
       below the multiplexers, ``clock-03``). Covered by ``signoff-13``
   * - D8
     - The trunk's length is from the core's edge, not from the pad (1,559 um from the pad); the
       root stands in a channel of the macro block, where only Metal5 crosses the macros beside
       the supply straps; nothing keeps the tree out of the monitor corner in the text; and Metal2
       to Metal5 have the same resistance in the kit, so the averaged estimate does not explain the
       routed gap.
     - medium
     - The plan says where the trunk starts. The script keeps its cells off the macros, their halo
       and the monitor corner. The gap's cause is to be found on a routed trial.
     - ``flow/clock_plan.tcl`` (keep-outs); the gap is not measured (``clock-03``)
   * - D9
     - Balancing aims at the slow corner of mode ``func`` only, a delay cell is slow to drive a
       tree net, an inverter swapped for a delay cell would flip its subtree's polarity, its steps
       are coarser than the 0.03 ns band, and speeding a wire-bound branch does not work.
     - medium
     - Aim at the latest arrival and only add delay, in front of drivers, keeping the inverter
       count; judge both corners and both modes.
     - In part: late branches and hub loads hang two inverters higher (keeping polarity), and the
       ECO step balances again on extracted wires; the aim is the 75th percentile of the slow
       corner in mode ``func`` only. Covered by ``clock-03``, at both corners
   * - D10
     - Spare room is counted in pins: a leaf sized to its load with a spare flop 300 um away goes
       from 76 to 133 fF, 226 ps of slew, and a metal-only fix cannot resize it.
     - medium
     - Size free leaves for one more sink at the spare reach, and keep a free leaf with room near
       the calibration macro.
     - Not fixed. No trial measured the spare flops' leaves
   * - D11
     - Gates two or three stages up see the clock early, which their enable paths lose; the
       ``trig_clk`` flop's inverter in a free leaf breaks the rule that a leaf drives registers
       alone; the scan enable of the gates is not stated.
     - low
     - Budget the enable paths, give the inverter a leaf of its own, and state that the gates'
       test enable is ``scan_en``.
     - Not fixed. The floorplan notes' Clocks section states the test enable

A ninth review read the repaired receiver lock and the repaired counting of ports (the
specification's sections Lock and Summer and crossing completion) against the requirements, the
specification, the interface description and the integration notes, without the RTL. It ran the
unlocked receiver's rule on scripted byte streams and the summer's rules in a cycle model of its
own. It found no false lock in 700,000 streams (four still channels whose low byte is ``0xA5``,
ramps, crossing numbers inside the data, random data, frame spacings of 47 to 49 and every hunting
phase), and found the number byte ``0xA5``, early and late start bytes, one skipped frame, the legal
skew in every arrangement and the start with a reference port 16 cycles behind handled as the
specification says. Its rows L1 to L7 follow. Rows that are not fixed are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A port that lags the others by 34 to 130 cycles is counted again after each lost deadline,
       because its dropped frame still makes it eligible and a bank one or two crossings later is
       open, so every word closes at its deadline. The specification said that only a port lagging
       by more than the deadline loses samples, while a lag above about 33 cycles already does.
     - medium
     - The lag at which samples are lost, and that a bank which counts the late port closes at its
       deadline, are now stated (Summer and crossing completion). The counting is kept as it is.
     - ``vectors`` (``late_losses``, every word now checked), the model's unit tests
   * - L2
     - A port's first frame after a lock is not counted in its own bank. When the port lags the
       others by about 10 cycles after a relock, that bank closes without its last three samples,
       which are dropped, and the word carries ``INCOMPLETE``.
     - high
     - Not fixed. A port is counted only after a whole frame, and counting it in the bank of that
       frame would close the first bank after a start before the other ports have delivered.
     - Not covered
   * - L3
     - A port whose numbers run two crossings ahead opens banks inside the window, and the other
       ports' frames then find no bank.
     - medium
     - Not fixed. It is outside the repaired rules.
     - Not covered
   * - L4
     - After a frame with a wrong number, the next good frame is lost without a marker, because the
       receiver unlocks at the number byte and locks again on the two frames after it.
     - medium
     - Not fixed. It is the Lock table's outcome, and the lock on the next two frames is what the
       repaired rule gives.
     - ``frames`` (start byte in the data, wrong number)
   * - L5
     - A start byte at 145 byte times is judged at its number byte, 146, which is also the byte at
       which the time-out fires.
     - medium
     - A start byte is timed at its own byte, so it is not timed out (Lock).
     - Not covered by a run of its own
   * - L6
     - The bank decision is registered at A8, and the rules are written for the entry at A9. Two
       entries of a new crossing in consecutive cycles could read as opening both banks.
     - medium
     - The decision takes into account all that the entry before does in its own cycle (Summer and
       crossing completion).
     - ``workload``, ``ports``
   * - L7
     - The later-bank difference is not stated modulo 256, and all ports restarting after two
       skipped frames at byte 145 come within 3 cycles of the 192-cycle expiry of the expected
       number.
     - low
     - The difference is stated modulo 256. The expiry is not changed.
     - Not covered

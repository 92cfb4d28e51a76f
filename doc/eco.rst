Trigger-mask ECO
================

The ECO adds a per-channel trigger mask to the frozen chip. Bit 48 of a channel's ``cal`` word, a
spare bit until now, leaves the channel's samples out of its trigger cell's sum while its correction
runs on. The specification gives the behaviour (Trigger mask, ECO revision A), and the interface
description gives the bit as the serial port sees it. This page describes the change to the RTL and
the netlist, where its cells go, how it is verified and which cases a review should work through.

The frozen ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as they are, so that the frozen chip can
still be rebuilt. The ECO's changes are patches in ``eco/``, which ``make mask-source`` applies to a
copy in ``build/mask/src/``, beside an unpatched copy in ``build/mask/frozen/`` taken at the same
moment. The make include ``eco/eco.mk`` holds these targets.

Change to the RTL
-----------------

The accumulate enable and the cell field leave the ``cal`` output pins together. Stage A2 registers
the enable (``cal_accumulate``) in the cycle in which the pin registers of ``u_cal`` capture the word
read for the sample, and stage A3 loads both from there. The mask clears the enable on its way into
A3:

.. code-block:: systemverilog

   s3_accumulate <= cal_accumulate && !static_read[2][48];

This is the only line of ``rtl/tcs_correction.sv`` that changes, and no other RTL file changes.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Register (under ``u_core/u_correction``)
     - Fan-in cone
   * - ``s3_accumulate``
     - Changes from the wire ``cal_accumulate`` to ``cal_accumulate`` AND NOT
       ``g_static_pins[2].pins[48]``
   * - ``g_static_pins[2].pins[48]``
     - Unchanged. The flop is in the frozen netlist already, because the serial port reads all 64
       bits of a ``cal`` word (design review R14). It gains one load.
   * - ``cal_accumulate``
     - Unchanged. It drives the gate in place of the D pin of ``s3_accumulate``.
   * - Every other register
     - Unchanged

The enable's later registers (``s4_accumulate``, ``s5_accumulate``, ``corr_accumulate``, the
linearization's copy and the summer's accumulator enables) keep their cones. A masked sample is
still written back at A7, so the history write enables and the last-crossing registers are not
touched.

Netlist and placement
---------------------

In the frozen netlist ``s3_accumulate`` takes ``cal_accumulate`` straight on its D pin, so the patch
is one two-input gate with one inverted input (``sg13g2_nor2b_1`` with ``pins[48]`` on A and
``cal_accumulate`` on B_N, or an equal cell) and the net from its output to that D pin.

The three flops do not sit together. In the frozen layout of the release run (``final-09``,
built from the present RTL) they are placed as follows (core coordinates):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Instance (under ``u_core/u_correction``)
     - Position (um)
     - Place
   * - ``g_static_pins[2].pins[48]``
     - (569.8, 317.5)
     - Channel 4, at the ``cal`` pins
   * - ``cal_accumulate``
     - (797.8, 1413.7)
     - North of the column, above ``u_hist0``
   * - ``s3_accumulate``
     - (790.1, 1417.5)
     - As ``cal_accumulate``

The gate is placed beside the ``cal`` macro in channel 4, at (797.3, 321.3) um, 228 um east of
``pins[48]`` and almost straight below the two flops north of the column. The frozen connection
from ``cal_accumulate`` to the D pin of ``s3_accumulate`` then becomes two branches of about 1.1 mm
each, and ``pins[48]`` gains about 0.23 mm of wire. The repair kept the gate at ``sg13g2_nor2b_1``
and put an ``sg13g2_buf_4`` on each long branch (``eco-06``), one at (973.9, 1232.3) um, which
drives the branch into the gate, and one at (889.9, 306.2) um beside the gate, which drives the
branch to ``s3_accumulate``. The touched nets then meet setup by 3.90 ns and hold by 0.24 ns at
the worst scene, and the electrical checks of the ECO's sign-off pass. In ``final-04`` the two flops
lay east of the column, in ``final-06`` in the west strip and in ``final-07`` about 70 um further
west than now, which shows that their place follows each placement. The outline, pads, macros and
all other cells stay where they are.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Expected
   * - New instances
     - 1 gate (``sg13g2_nor2b_1``) and the repair's two buffers (``sg13g2_buf_4``) in ``eco-06``
   * - Changed instances
     - ``s3_accumulate`` (D pin on a new net)
   * - Nets with a new pin
     - ``cal_accumulate``, ``g_static_pins[2].pins[48]``
   * - Instances touched
     - under 10, against the limit of 2% of the frozen layout's placed cells (787 of the 39,397
       in ``final-09``)

The ECO starts from a frozen layout built and signed off from the present frozen RTL, and the budget
is taken from that layout's placed cells. ``final-03`` predates the registered lock state of the
port receivers, so against it the patched RTL would also change the cones of the four lock
synchronizers and add four registers. Against a layout of the present RTL only ``s3_accumulate``
changes, and the patch step must report exactly one added gate and one moved pin
(``s3_accumulate`` D).

The new path runs from a flop on the gated capture clock of the ``cal`` pins through the gate and
one buffer into a flop on ``clk``, like the frozen path from ``pins[47:44]`` into ``s3_cell``, but
over about 1.9 mm of wire. It has a whole cycle of 7.5 ns. Setup and hold into ``s3_accumulate``
are checked in ``func`` and ``shift``, and the slew, capacitance and fanout of the touched nets at
every corner.

No flop is added, so the scan chains keep their length and order. The gate lies between two scan
flops: its faults are seen when ``s3_accumulate`` captures, and shift does not pass through it.

Verification
------------

Every run below uses the patched copy. ``signoff/blesbok_tcs_eco.toml`` points the sign-off
command at that copy's ``design.json``. The frozen runs fill the twelve runs that ``design.json``
allows, so the mask case of the reference model is added to the first ``vectors`` run, and the
two ``mask`` runs stand in an extra bench, which coverage and mutants count.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it shows
   * - The 12 frozen runs (``bench``)
     - The patched testbench and model pass every frozen run with all masks clear. The patched
       testbench clears bit 48 in every ``cal`` word that it builds from a spare pattern, and the
       serial-port run still writes and reads all 64 bits of three ``cal`` words.
   * - Trigger-word identity (``make mask-identity``)
     - Each frozen run is repeated with ``+dump`` on the frozen bench with the frozen RTL and on the
       patched bench with the patched RTL. Every trigger word seen at the pins, with the time of its
       first beat, must be the same. In the first ``vectors`` run the words are compared up to the
       mask case.
   * - ``test=mask``, seeds 1 and 2
     - Channels 5 and 42 and the four channels of one cell are masked on a full configuration, and
       port 2 loses one frame, so that a marker passes beside its masked channels. Every word must
       match the model, the fully masked cell must read code 0 in every word and sum 0 in the model,
       and the counters must lie in the model's range. The history of each masked channel is then
       read back while halted and must equal the model's, which is not zero. With the masks cleared,
       the same cell must read non-zero codes again.
   * - ``mask.vec`` in the first ``vectors`` run
     - The reference model's own case: channels 5 and 42 and all channels of cell 9 masked, channel
       30 with the other spare bits set and counted, and a lost frame on port 1. This is the run
       among the twelve that sets the mask while traffic flows, so a lost mask fails the bench on
       its own. The case follows ``cell_sums``, because the chip reset after ``tot_undershoot``
       falls at the same instant as a rising edge of ``trig_clk`` and trips the testbench's check
       of the forwarded clock in reset.
   * - Model unit tests
     - Bit 48 alone sets the mask, and masking cell 3 and one channel of cell 5 changes only those
       sums, with the flags unchanged
   * - Coverage and mutants
     - The frozen bars on the patched copy, with the mask runs counted

You run the function checks on the copy with ``make mask-check``, which runs the model tests,
``mask-signoff`` (lock, design, bench, coverage and mutants), ``mask-frozen-bench`` and
``mask-identity``. Equivalence of the ECO's netlist with the patched RTL belongs to the layout.

Review cases
------------

These cases can be worked through from the specification's Trigger mask section, this page and the
patch in ``eco/rtl.patch``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - What to trace
     - Expected
   * - Mask set with a marker in the same crossing
     - A marker reads no macro (``grant_read`` excludes markers), so the ``cal`` pins keep the
       previous sample's word while the marker passes. Its enable is already 0 from A1, so the
       stale bit 48 meets an enable of 0. The next sample reads its own word before A3. The
       marker sets the port's marker bit as in the frozen chip.
     - The crossing closes ``INCOMPLETE`` as before, ``MARKER_COUNT`` is unchanged, and only the
       masked channels' energies are missing from the sums
   * - All four channels of a cell masked
     - Neither of the cell's two accumulators (one in each bank) has its clock gate enabled by an
       add, and each bank clear still sets them to 0. The operand register of the next entry reads
       the cell's sum as before.
     - ``S`` = 0 and code 0 in every word, with ``INCOMPLETE`` and ``DEADLINE`` as unmasked
   * - Masked sample and completion
     - ``count_next`` and ``delivered_next`` in the summer depend on the entry and its port, not
       on ``lin_accumulate``
     - Completion, deadlines, eligibility and ``DROP_COUNT`` unchanged
   * - Masked channel's correction
     - ``s5_write`` and the write-back do not use the enable, and the last-crossing registers load
       from ``corr_valid`` and ``corr_marker``
     - The history reads back as unmasked, and later samples of the channel are corrected with it
   * - Mask write while running
     - A ``cal`` write with ``RUN`` at 1 is refused
     - A mask changes only between runs. ``rst_n`` and ``MEM_CMD`` 3 clear it, a start does not.
   * - Scan of the new cell
     - No flop is added. The gate lies between the scan flops ``pins[48]`` and ``s3_accumulate``.
     - Chains unchanged in length and order, and the scan flush of the ECO netlist passes
   * - Cones of the frozen netlist
     - Compare each register's fan-in cone in the frozen and the ECO netlist
     - Only ``s3_accumulate`` differs. The ECO netlist is equivalent to the patched RTL, and the
       identity run shows the same words as the frozen chip with masks clear.

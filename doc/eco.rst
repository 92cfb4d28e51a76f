Trigger-mask ECO
================

The ECO adds a per-channel trigger mask to the frozen chip. Bit 48 of a channel's ``cal`` word, a
spare bit until now, leaves the channel's samples out of its trigger cell's sum while its correction
runs on. The specification gives the behaviour (Trigger mask, ECO revision A), and the interface
description gives the bit as the serial port sees it. This page describes the change to the RTL and
the netlist, which spare cells it takes, how it is verified and which cases a review should work through.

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

Netlist and metal-only layout
-----------------------------

In the frozen netlist ``s3_accumulate`` takes ``cal_accumulate`` straight on its D pin, so the patch
is one two-input gate with one inverted input (``sg13g2_nor2b_1`` with ``pins[48]`` on A and
``cal_accumulate`` on B_N, or an equal cell) and the net from its output to that D pin.

Since release 1.3 the change is made in the metal and via masks alone, on the frozen chip's base,
which carries spare cells for it (floorplan notes, section Spare cells). The gate is built from the
inverter and the NOR2 of one spare cluster: the inverter turns ``cal_accumulate`` round, and the
NOR2 takes it with ``pins[48]``. No cell is added, removed, moved or resized. The three flops do not
sit together. In the frozen layout of release 1.3 (``final-10``) they are placed as follows (die
coordinates, as the ECO's summary gives them):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Instance
     - Position (um)
     - Place
   * - ``u_core/u_correction/g_static_pins[2].pins[48]``
     - (994.8, 682.3)
     - Channel 4, at the ``cal`` pins
   * - ``u_core/u_correction/cal_accumulate``
     - (1,151.3, 1,774.7)
     - North of the column, 1,249 um from ``pins[48]``
   * - ``u_core/u_correction/s3_accumulate``
     - (1,136.9, 1,770.9)
     - As ``cal_accumulate``
   * - Spare cluster ``spare_112`` (inverter, NOR2)
     - (1,114.3, 1,702.9)
     - 85.6 um from the median of the cone's pins

The layout step (``eco/mask_layout.tcl``, run ``eco-07``) takes the inverter and NOR2 of
``spare_112``, the cluster nearest to the cone that holds both, takes their inputs off the
cluster's low tie and routes the touched nets again on the routed database with its fill cells in
place. ``pins[48]`` then drove about 1.25 mm of wire and broke the layout's slew limit of 1 ns, so
its new branch became a chain of nine spare buffers, from the cluster beside ``pins[48]`` in channel
4 up the strip east of the history macros to ``spare_112``, each step under 220 um.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Run ``eco-07``
   * - Spares taken
     - 11: ``spare_112_inv`` and ``spare_112_nor2`` for the gate, and the ``buf_1`` of
       ``spare_106``, ``107``, ``030``, ``038``, ``117``, ``096``, ``055``, ``101`` and ``112``
   * - Cells added, removed, moved and resized
     - 0
   * - Nets the step routed again
     - 23: ``cal_accumulate``, ``pins[48]``, the gate's output and inner nets, the nine chain nets
       and the ten tie nets that lost a pin
   * - Nets whose wires changed (sign-off's frozen check, ``signoff-eco-07``)
     - 54: those 23, and 31 neighbours whose wires the router moved on the signal layers, none of
       them a clock net
   * - Slack of the touched nets, slow corner
     - setup +3.025 ns after the first route, +2.304 ns with the chain; hold +0.137 ns
   * - Antenna violations after the route
     - 0, without bridges or diodes
   * - Changed instance pins
     - ``s3_accumulate`` D, and the inputs and outputs of the 11 spares

The ECO's sign-off configuration (``signoff/blesbok_tcs_eco.toml``) holds the frozen layout's
ports, pins, pin order, outline, placement, clock tree and base layers, and the wires of
``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``, with a goal of no cell added, removed,
resized or moved. The sign-off command lists under ``layers`` the layers whose wires must stay, so
the signal metals and vias, which the revision changes, are left off that list. The project's
``base-layers`` check compares the two GDS files on every layer but the signal metals and vias, and
the two DEFs' grid and placed cells.

The new path runs from a flop on the gated capture clock of the ``cal`` pins through nine buffers
and the NOR2 into a flop on ``clk``. It has a whole cycle of 7.5 ns. Setup and hold into
``s3_accumulate`` are checked in ``func`` and ``shift``, and the slew, capacitance and fanout of the
touched nets at every corner.

No flop is taken, so the scan chains keep their length and order. The gate lies between two scan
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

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
read for the sample, and stage A3 loads both from there on the edge that ends it. The mask clears
the enable as stage A3 loads it:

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
sit together. In the frozen layout of release 1.5 (``final-15``) they are placed as follows (die
coordinates of the cell centres, read from the final DEF, and the cluster's distance from the ECO's
summary):

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Instance
     - Position (um)
     - Place
   * - ``u_core/u_correction/g_static_pins[2].pins[48]``
     - (1,062.0, 674.7)
     - Channel 4, at the ``cal`` pins
   * - ``u_core/u_correction/cal_accumulate``
     - (1,146.0, 1,767.2)
     - North of the column, 1,176 um from ``pins[48]``
   * - ``u_core/u_correction/s3_accumulate``
     - (1,165.2, 1,774.7)
     - As ``cal_accumulate``
   * - Spare cluster ``spare_076`` (inverter, NOR2)
     - (1,235.3, 1,755.8), the inverter
     - 85.8 um from the median of the cone's pins

The layout step (``eco/mask_layout.tcl``, run ``eco-12``) takes the inverter and NOR2 of
``spare_076``, the cluster nearest to the cone that holds both, takes their inputs off the
cluster's low tie and routes the touched nets again on the routed database with its fill cells in
place. ``pins[48]`` was then over a limit, so its new branch became a chain of eight spare buffers,
from ``spare_025`` in channel 4 up the east side of the column, through the channels and the strip
east of the history macros, to ``spare_068`` beside ``u_hist0``, each step at most 220 um. The
step's summary gives:

::

    cluster spare_076, 85.80 um from its cone, gives spare_076_inv spare_076_nor2
    net u_core/u_correction/g_static_pins[2].pins[48] over a limit: 1 loads moved behind the spare buffers of spare_025, spare_030, spare_038, spare_117, spare_096, spare_055, spare_063, spare_068
    0 touched nets over a limit
    spares taken 10, cells added 0, removed 0, nets routed 21

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Run ``eco-12``
   * - Spares taken
     - 10: ``spare_076_inv`` and ``spare_076_nor2`` for the gate, and the ``buf_1`` of
       ``spare_025``, ``030``, ``038``, ``117``, ``096``, ``055``, ``063`` and ``068``
   * - Cells added, removed, moved and resized
     - 0
   * - Nets the step routed again
     - 21: ``cal_accumulate``, ``pins[48]``, the gate's output and inner nets, the eight chain nets
       and the nine tie nets that lost a pin
   * - Nets whose wires changed (sign-off's frozen check, ``signoff-eco-12``)
     - 50: those 21, and 29 neighbours whose wires the router moved on the signal layers
   * - Slack of the touched nets, slow corner
     - setup +3.072 ns after the first route and +2.728 ns with the chain, hold +0.210 and
       +0.212 ns
   * - Slack of the whole chip after the step
     - setup +1.008 ns at the slow corner, hold +0.173 ns at the slow and +0.061 ns at the fast
       corner
   * - Antenna violations after the route
     - 0, without bridges or diodes
   * - Changed instance pins
     - ``s3_accumulate`` D, and the inputs and outputs of the 10 spares

In release 1.3 (run ``eco-07``, on ``final-10``) the cone stood at ``spare_112``, and a chain of
nine buffers carried ``pins[48]`` there, with 23 nets routed again and 54 changed in all. On the
first layout of the repaired RTL (run ``eco-11``, a scratch build before release 1.5) the cone lay
at the east edge of the core, 19.62 um from ``spare_021``, and needed no chain.

The ECO's sign-off configuration (``signoff/blesbok_tcs_eco.toml``) holds the frozen layout's
ports, pins, pin order, outline, placement, clock tree and base layers, and the wires of
``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``, with a goal of no cell added, removed,
resized or moved. The sign-off command lists under ``layers`` the layers whose wires must stay, so
the signal metals and vias, which the revision changes, are left off that list. The project's
``base-layers`` check compares the two GDS files on every layer but the signal metals and vias, and
the two DEFs' grid and placed cells.

The new path runs from a flop on the gated capture clock of the ``cal`` pins through eight buffers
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
   * - Trigger-word and register identity (``make mask-identity``)
     - Each frozen run is repeated with ``+dump +trace_access`` on the frozen bench with the frozen
       RTL and on the patched bench with the patched RTL. Every trigger word seen at the pins, with
       the time of its first beat, must be the same, and so must every register access's time,
       address and MISO word, which holds a read's data. Write data may differ only in bit 48 of a
       ``cal`` word, which the frozen bench's spare patterns may set and the patched bench clears. A
       run that gives neither words nor accesses on either side fails. In the first ``vectors`` run
       the words and accesses are compared up to the mask case.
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

Revision B: masked-sample status
--------------------------------

Revision B adds ``STATUS.MASKED`` (bit 3), which reads 1 once the trigger mask has left a sample
out of a cell sum since processing last started. The specification gives the behaviour
(Masked-sample status, ECO revision B), and the interface description gives the register field
and the requests that meet. Revision B is made on revision A: its patches in ``eco/revb/`` apply
after revision A's, so that its source is the frozen RTL with A and B. ``make revb-source`` builds
that copy in ``build/revb/src/``, beside revision A's copy in ``build/revb/base/`` taken at the same
moment, and the make include ``eco/revb/revb.mk`` holds the targets.

Change to the RTL
~~~~~~~~~~~~~~~~~

One flop is added in ``tcs_correction``, beside the mask gate of revision A, and read in
``tcs_regs``:

.. code-block:: systemverilog

   masked_seen <= !history_reset && (masked_seen || (cal_accumulate && static_read[2][48]));

The set term is the one that revision A's gate clears from the enable of ``s3_accumulate``, so the
flop is set on the edge that ends A3 of every granted sample whose ``cal`` word has bit 48 at 1.
``history_reset`` is the registered start (``restart``), the same signal that loads the event
counters with 0. The flop is cleared asynchronously by the core reset. ``tcs_core`` carries it
to ``tcs_regs``, where it takes the place of the constant 0 at ``STATUS`` bit 3.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Register (under ``u_core``)
     - Fan-in cone
   * - ``u_correction/masked_seen`` (new)
     - ``restart``, ``cal_accumulate``, ``g_static_pins[2].pins[48]`` and itself
   * - ``u_regs`` answer data bit 3
     - Gains ``masked_seen`` where the ``STATUS`` address selected 0
   * - ``cal_accumulate``, ``pins[48]``, ``restart``
     - Unchanged. Each gains one load.
   * - Every other register
     - Unchanged

The patches are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``eco/revb/rtl.patch``
     - The flop in ``tcs_correction``, its port through ``tcs_core``, and ``STATUS`` bit 3 in
       ``tcs_regs``
   * - ``eco/revb/model.patch``
     - ``masked_since()`` in the reference model: the pin time of the first sample of a masked
       channel that a receiver passes, or none. The case checker prints ``STATUS.MASKED`` at the end
       of each case. Two unit tests.
   * - ``eco/revb/tb.patch``
     - The testbench predicts the bit and checks it on every read of ``STATUS``, and gains the run
       ``test=masked``

No case file and no run of ``design.json`` changes, so revision B has no ``tests.patch`` or
``design.patch``.

Verification
~~~~~~~~~~~~

The testbench checks ``MASKED`` on every read of ``STATUS`` in every run. Between sessions it
expects the value that the last session left, 0 after ``rst_n``, and 0 after a start outside a
session unless a mask is written. A read during a session is recorded with the time of its
command and judged when the session ends, against the first masked sample that each reading of
the model grants. A read that falls within a few cycles of the earliest or latest of those grants
is not judged, because the answer is taken two to four cycles after the command's last edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it shows
   * - The 12 frozen runs and ``test=mask``
     - Every ``STATUS`` read in them is checked against the prediction. With the masks clear it is
       0 throughout. In the ``vectors`` run with ``mask.vec`` the read just after the start is 0.
   * - Trigger-word and register identity (``make revb-identity``)
     - Each frozen run on revision A's bench with A's RTL and on revision B's bench with B's RTL sends
       the same words at the same times, so throughput and latency are unchanged, and gives the same
       answer to every register access. The rule is revision A's, and in the first ``vectors`` run
       the words and accesses are compared up to the mask case.
   * - ``test=masked``, session ``masked none``
     - No mask, all four ports in phase in every crossing for 12 crossings, with ``STATUS`` read
       back to back while they run and once after the halt. Every read must show 0, and the words
       of crossings 3 to 11 must be exact and unflagged. At least 3 reads must be judged.
   * - Session ``masked late port``
     - Channel 39 (port 2) is masked, and port 2 sends only from crossing 10 of 24, so that the
       channel's first sample is left out about 5 us after the start. At least 2 reads before it
       must show 0 and at least 3 after it, the read after the halt included, must show 1. The
       counters must lie in the model's range.
   * - Session ``masked port held``
     - The mask stays, and port 2 is held in ``PORT_RESET`` from the start of a 10-crossing run in
       which it keeps sending. Every read, from the first one after the start to the one after the
       halt, must show 0. This also shows the clear at the start, because the bit was 1 before it.
   * - Session ``masked reset``
     - The mask stays and port 2 sends from crossing 3. The first read after the start must show
       0 and the later reads 1. ``rst_n`` is then pulsed for 200 ns while traffic runs, and the
       read in the first transfer allowed after it, 1 us after ``rst_n`` rises, must show 0.
   * - ``test=masked``, seeds 1 and 2
     - The same sessions with other sample values and configuration words
   * - Model unit tests
     - The first masked sample is the one of the first frame that the receiver passes after its
       lock. A port that never locks sets nothing, and neither do frames without a mask.
   * - Coverage and mutants
     - The frozen bars on revision B's copy, with the four ``mask`` and ``masked`` runs counted
   * - The extra bench on the netlists (``make revb-gatesim``)
     - The four ``mask`` and ``masked`` runs pass on the synthesized netlist and on revision B's
       final netlist, from the sign-off command's random starts and from all ones. Its own
       gate-level runs take only the twelve runs of ``design.json``, so a copy of the sources lists
       the extra bench's runs in their place.

The ``masked`` runs stand in the extra bench of ``signoff/blesbok_tcs_eco_b.toml``, beside revision
A's ``mask`` runs, because the twelve runs of ``design.json`` are full. You run the function checks
with ``make revb-check``, which runs the model tests, revision A's bench on A's copy, the sign-off
command's lock, design, bench, coverage and mutants checks on B's copy, and the identity check.

Broken copies
~~~~~~~~~~~~~

Three patches break the flop on top of B's copy, and ``make revb-broken`` runs the ``masked`` runs of
the extra bench on each through the sign-off command's bench check. Because that check runs only
the runs of ``design.json``, each broken copy's list is set to those runs. The target fails unless
every copy fails with an error on ``MASKED``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Copy
     - Change
     - Result
   * - ``broken_hold.patch``
     - The flop follows the set term alone, without the hold
     - ``SIGNOFF FAIL``. The reads of ``masked late port`` after the first masked sample and the
       read after its halt show 0 where 1 is expected.
   * - ``broken_clear.patch``
     - The start does not clear the flop
     - ``SIGNOFF FAIL``. Every read of ``masked port held`` and the read after its halt show 1
       where 0 is expected, and so does the first read of ``masked reset``.

Lines from the run of ``make revb-broken``::

   ERROR session 'masked late port': STATUS read at 369251.0 ns shows MASKED 0, expected 1
   ERROR spi: STATUS 0f04, expected MASKED 1
   ERROR session 'masked port held': STATUS read at 403711.0 ns shows MASKED 1, expected 0
   ERROR spi: STATUS 0b0c, expected MASKED 0

A third copy, ``broken_reset.patch``, drops the flop's asynchronous reset. Session ``masked reset``
sets the bit, pulses ``rst_n`` and expects 0 at the first read after it, and the copy fails there
(``SIGNOFF FAIL``):

::

   [437181.0 ns] ERROR spi: STATUS 000c, expected MASKED 0
   [440531.0 ns] ERROR spi: STATUS 000c, expected MASKED 0

Review cases
~~~~~~~~~~~~

These cases can be worked through from the specification's Masked-sample status section, the
interface description and ``eco/revb/rtl.patch``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - What to trace
     - Expected
   * - Marker beside a masked channel
     - ``cal_accumulate`` is 0 for a marker (``s1_marker``), and the ``cal`` pins keep the previous
       sample's word because a marker reads no macro
     - A marker never sets the bit, whatever bit 48 of the stale word is
   * - Masked sample after the deadline
     - The bit is set at the end of A3, and the summer drops the sample at A8
     - ``MASKED`` 1 and ``DROP_COUNT`` incremented
   * - Port in ``PORT_RESET``
     - The receiver and both sides of the FIFO are in reset, so the arbiter sees no request from
       the port
     - ``MASKED`` stays 0. It is set after the port is released, has locked and delivers.
   * - Start
     - ``restart`` is high for one cycle, the first in which ``run`` is 1, and loads the counters
       and the flop together on the edge that ends it. No sample is in A3 then.
     - Cleared on the counters' edge
   * - Halt with samples in flight
     - ``process_enable`` falls one cycle after ``run``, and samples already granted finish A3
     - The bit may be set up to four cycles after ``run`` falls and then holds
   * - Read in the cycle of the set
     - ``answer_data`` loads from ``read_value`` on the ``new_command`` edge, and ``read_value``
       takes the flop's output
     - 0 on the setting edge, 1 from the next
   * - ``MEM_CMD`` 3 and ``cal`` writes
     - Neither ``memory_clear`` nor a serial write reaches the flop
     - The bit holds until the next start or ``rst_n``
   * - Scan
     - The flop is a new register on ``clk`` with the core reset
     - Left to the plan and layout

Revision B: plan and layout
---------------------------

The plan was first written for release 1.4, from the functional patch of ``make revb-patch`` and a
trial of the layout step on revision A's database (run ``eco-b-01``). The cone, spares, clock and
reset below are those of release 1.5 (run ``eco-b-09``, on revision A's layout of ``eco-12``),
which takes other spares on the new base. Expected timing keeps the plan's release 1.4 figures.

Cone in gates
~~~~~~~~~~~~~

The patch generator compares revision A's final netlist with the synthesis of revision B's copy. The
new register takes the set-and-hold cone that synthesis gives it, two gates. The answer's bit 3
gains one term. Revision B's register file keeps the frozen answer as a net (``frozen_answer``,
with ``keep``) and ORs the masked-sample bit beside it, so the generator finds the frozen bit 3 in
revision A's layout (``_17507_``) and adds the term alone, in four gates. It finds the term by
simulation as ``_16624_`` AND ``masked_seen`` AND NOT ``_16657_``, where ``_16624_`` and
``_16657_`` are the nets of revision A's layout that it matched to the patched netlist's
``STATUS`` decode and refuse input over 32,768 random patterns (``REVB_PATCH_ROUNDS``). The patch
report of ``eco-b-09``:

::

    pin u_core/u_regs/answer_data[3]$_DFF_PN0_/D: _17507_ -> revb_eco_net_7
    added revb_eco_5 sg13g2_nor2_1 (revised _16624_ AND u_core/u_correction/masked_seen AND NOT _16657_)
    added revb_eco_6 sg13g2_nor2_1 (revised NOT (_17507_ OR term))

Without the kept net, synthesis merged the term deep into the read multiplexer of bit 3, no net of
the new netlist carried the frozen answer, and the generator rebuilt 36 cells of the multiplexer,
two ``sg13g2_nand3_1`` among them, which no spare form builds. The layout step stopped there
(trial 1 of run ``eco-b-05``).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Cell
     - Kind
     - Function
   * - ``revb_eco_1``
     - ``a21oi``
     - NOT (``pins[48]`` AND ``cal_accumulate`` OR ``masked_seen``)
   * - ``revb_eco_2``
     - ``nor2``
     - NOT (``restart`` OR ``revb_eco_1``), the flop's D
   * - ``revb_eco_3``
     - spare flop
     - ``masked_seen``, clock ``clk`` and the core reset, ``SCE`` and ``SCD`` left on the low tie
   * - ``revb_eco_4``
     - ``nand2``
     - NOT (``_16624_`` AND ``masked_seen``)
   * - ``revb_eco_5``
     - ``nor2``
     - NOT (``revb_eco_4`` OR ``_16657_``), the new term
   * - ``revb_eco_6``
     - ``nor2``
     - NOT (``_17507_`` OR the term), where ``_17507_`` is the frozen bit 3
   * - ``revb_eco_7``
     - ``inv``
     - New D of ``answer_data[3]``

No frozen cell dies, since ``_17507_`` keeps its driver and now feeds ``revb_eco_6``.

Spares and distances
~~~~~~~~~~~~~~~~~~~~

The layout step places the seven cells together: each at the middle of the points of its nets,
where a net read through buffers counts at its copy nearest to the cell and a new net at the other
new cells on it, until the places settle. Each cell then takes the nearest free spare of its kind.
The spares that revision A took (10 in ``eco-12``) are not free. An input that the frozen layout
carries on several buffered copies is joined to the copy nearest to its spare. The distances below
are those of the step's summary, from each input's driver to the cell.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Cell
     - Spare
     - Place (um)
     - Inputs joined
   * - ``revb_eco_1``
     - ``spare_112_aoi``
     - (1,120.1, 1,702.9)
     - ``pins[48]`` at the end of revision A's chain (``mask_eco_chain1_7``, driver
       ``spare_068_buf``, 192.1 um), ``cal_accumulate`` at its flop (90.2 um)
   * - ``revb_eco_2``
     - ``spare_112_nor2``
     - (1,117.9, 1,702.9)
     - ``restart`` at ``_01859_`` (driver ``_22533_``, 301.4 um)
   * - ``revb_eco_3``
     - ``spare_076_flop``
     - (1,241.0, 1,763.4)
     - Clock and reset below
   * - ``revb_eco_4``
     - ``spare_074_nand2``
     - (716.6, 1,755.8)
     - ``_16624_`` (driver ``_41562_``, 89.3 um)
   * - ``revb_eco_5``
     - ``spare_074_nor2``
     - (718.6, 1,755.8)
     - ``_16657_`` (driver ``_41595_``, 62.3 um)
   * - ``revb_eco_6``
     - ``spare_080_nor2``
     - (588.0, 1,865.4)
     - ``_17507_`` (driver ``_42564_``, 147.1 um)
   * - ``revb_eco_7``
     - ``spare_074_inv``
     - (715.0, 1,755.8)
     - ``answer_data[3]`` D at (644.9, 1,805.0), from the final DEF

The flop's cone is split across the two places that it joins: the set term beside the ``cal``
pins' enable north of the column, and the read term beside the serial registers 520 to 650 um to
the west. The two long nets are ``masked_seen`` into ``revb_eco_4`` (about 530 um) and ``restart``
into ``revb_eco_2``. Both stay inside the limits with their drivers, so no chain of spare buffers
is needed. Any new net over a limit would become such a chain, as in revision A.

Clock and reset
~~~~~~~~~~~~~~~

The flop's ``CLK`` joins ``clknet_leaf_144__00485_``, the leaf of the ``clk`` tree nearest to it
with room (driver ``clkbuf_leaf_144__00485_``, 226.4 um away, four loads before and five after). Its
``RESET_B`` joins ``net11546`` of the core reset tree (driver ``rebuffer11703``, 70.3 um away, three
loads before and four after). The layout step takes a leaf only from the tree that the same pin of a
register beside the new one reaches in revision A, through buffers and inverter pairs of the same
polarity. A leaf is a net of that tree driven by a buffer or inverter that drives registers alone,
and it must drive fewer than eight pins, the kit's fan-out limit. A net that drives a clock gate is
no leaf: the gate's pin is clocked earlier than the registers behind it, and a trial of release 1.4
that took such a net (run ``eco-b-01``, ``clknet_leaf_75__00485_``, 50.5 um away) clocked the flop
0.16 ns before every other core register, so that the clock report's spread of the core registers
grew from 0.381 to 0.543 ns, over its 0.4 ns limit.

Expected timing
~~~~~~~~~~~~~~~

In the release 1.4 trial that the plan was written from, at the layout step's own timing (slow
corner, extracted), the touched nets kept +1.156 ns of setup and +0.148 ns of hold, and the whole
chip +0.771 ns of setup in mode ``func``. The flop's paths are:

- into D from ``pins[48]`` (the gated capture clock of the ``cal`` pins), ``cal_accumulate``,
  ``restart`` and itself, each through two gates, whole cycles of 7.5 ns;
- out of Q into the answer's bit 3, through four gates (about 520 um of wire in that trial), a
  whole cycle into a register behind the answer's clock gate.

Setup on these paths is expected above +1 ns and hold above +0.1 ns at both corners, since each
crosses at least two gates and the flop hangs on a leaf of the tree that clocks its neighbours.
Its clock-pin slew is expected near that of the leaf's other sinks, below the 0.104 ns that the
registers of ``clk`` reached at the slow corner in release 1.4, and inside the 150 ps clock-pin
limit.

Antennas and scan
~~~~~~~~~~~~~~~~~

The new nets are short or driven from inside one cluster, so no antenna violation is expected.
Should one appear, the step bridges it in metal first (``repair_antennas -jumper_only``) and then
joins the spare diode of the nearest cluster.

The flop stays out of the scan chains: its ``SCE`` and ``SCD`` stay on the cluster's low tie, so the
chains keep the frozen chip's 1,742, 1,742, 1,741 and 1,741 flops (``final-15``). Scan can therefore
neither load nor read the flop, and these faults are left to the functional test, a read of
``STATUS`` after a masked sample and after a start:

- the flop's own faults and those of its hold loop;
- every fault of ``revb_eco_1`` and ``revb_eco_2``, which drive only the flop's D, and of the new
  branches of ``pins[48]``, ``cal_accumulate`` and ``restart`` into them;
- the faults of ``revb_eco_4`` to ``revb_eco_7`` that need ``masked_seen`` at 1, a state that scan
  cannot set. Those that need it at 0 are seen at ``answer_data[3]``, a scan flop, since the flop
  leaves reset at 0.

As built
~~~~~~~~

The release build's layout step (run ``eco-b-09``) took the seven spares of the tables above, with
the clock leaf and reset net given under Clock and reset. It routed 21 nets again. No touched net
was over a limit, so no chain of spare buffers was needed, and no antenna violation was left after
the route, so neither a metal bridge nor a spare diode was used. The step's summary:

::

    routed, touched nets: setup 1.821 hold 0.176
    0 touched nets over a limit
    antenna violations after the ECO: 0
    final: slow setup 1.009 hold 0.173, fast setup 2.358 hold 0.061, shift_slow setup 3.613 hold 0.173, shift_fast setup 8.204 hold 0.061
    spares taken 7, cells added 0, removed 0, nets routed 21

Its sign-off (run ``signoff-eco-b-09``) ended SIGNOFF PASS with 30 checks, the register proof
among them, with +1.009 ns of setup, +0.061 ns of hold and 58 nets routed again (21 by the step,
37 more moved by the router). The project's equivalence check proved the layout's netlist equal to
revision B's RTL, and the status flop's clock pin has 0.085 ns of slew at the slow corner and 0.038
ns at the fast one (the project's clock report on ``eco-b-09``).

The first layout of this build (run ``eco-b-08``, sign-off ``signoff-eco-b-08``) matched the
term's refuse input over 4,096 patterns with ``_01726_``, a net whose driver lies 1,161 um from the
cone and which agreed with it on all of them. The step then chained that net through eight spare
buffers up the west strip (15 spares and 37 nets in all), and sign-off failed on the answer bit
while its other checks passed:

::

    FAIL  equiv        5 of 6 items passed, 1071 s
            fail registers: 1 of 6967 registers' next states differ from the synthesised netlist: u_core.u_regs.answer_data[3]
    FAIL  rtl          5 of 6 items passed, 2949 s
            fail registers: 1 of 7061 registers' next states differ from the RTL: u_core.u_regs.answer_data[3]
    SIGNOFF FAIL blesbok_tcs_eco_b (not signed off): 28 passed; failed: equiv, rtl; not applicable: rebuilt, levels, faults, record

The bench and the gate-level runs passed on that netlist, so the two nets differ only in states
that they do not reach. ``eco/revb/revb.mk`` therefore gives the generator 32,768 patterns
(``REVB_PATCH_ROUNDS``), and ``eco-b-09`` is the layout that follows from it.

In release 1.4 (run ``eco-b-02``) the step took seven spares and no chain, with the clock leaf
``clknet_leaf_162__00485_``. It routed 22 nets, sign-off counted exactly those 22 as rerouted, and
the flop's worst setup was +1.374 ns (from ``pins[48]``) and its clock-pin slew 0.111 ns, both at
the slow corner (run record ``release-1.4``).

.. figure:: eco_b_area.png

   The seven spares that revision B took in release 1.4 and its touched nets, from ``spare_112``
   beside revision A's gate to ``answer_data[3]`` among the serial registers, drawn by
   ``make revb-picture`` on the development build's layout, whose DEF is identical to that of
   ``eco-b-02``. The layout of ``eco-b-09`` takes other spares and was not drawn again.

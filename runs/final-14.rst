final-14: first layout of the repaired receiver and summer
===========================================================

The frozen chip's flow (``make finish``) ran unchanged on the RTL of the receiver and summer
repair, in the development build, before that RTL was committed. Its receiver stored the history
in an unpacked array, which the next run rejected (below); the logic was that of commit 10c0e70.

Synthesis gave 31,007 cells without buffers and ties, 32,347 in all, against 28,844 at eight taps
in release 1.4.2: the receivers' history adds 1,536 flops and its comparators. The flow closed
without a change of its settings, in 15 minutes 42 seconds at seven threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2 (``final-13``)
     - This run
   * - Utilization at the floorplan, core less corner
     - 51.4%
     - 56.6% (cells 722,804 um2, macros 536,534 um2)
   * - Placed setup, flow
     - +1.244 ns
     - +1.218 ns
   * - Tree stage setup and hold, flow
     - +1.287 ns
     - +1.231 ns, +0.100 ns
   * - Routed setup and hold, flow, after the ECO stage
     - +0.787 ns
     - +0.887 ns, +0.066 ns
   * - Global route overflow
     - 0
     - 1 track on 1 gcell edge
   * - Detailed route violations
     - 0
     - 0
   * - Scan chains
     - 1352/1352/1352/1352
     - 1742/1742/1741/1741 of 6,966 scan flops
   * - Spares
     - 860 in 119 clusters
     - 860 in 119 clusters

Sign-off's own figures on this layout (``signoff-16``): +0.889 ns of setup and +0.066 ns of hold,
794,397 um2 of placed cells (683,553 in release 1.4.2), and 96.38 mW at the typical corner on the
sustained workload, 0.54% over 95.86 mW and within the 2% allowed.

The receiver guides hold 868 to 876 cells each, and the west one is 90% full (60 by 606 um). The
routed setup is better than release 1.4.2's, and no path of the receivers is among the worst.

Utilization. The floorplan check's utilization item fails at 56.6% against the plan's 52% +- 2.
The core is fixed at RTL freeze, and the die is at the specification's limit of 5,007,570 um2, so
the miss stands in ``signoff/pending`` (``floorplan-utilization``) and the check prints it as open.
With no row the check fails with exit 1, with the row it exits 0, and a row left for an item that
passes (``west_strip``) fails it.

signoff-16: the register proof could not read the history
----------------------------------------------------------

``signoff run --only logic,layout,decks,timing`` on this layout passed 21 checks and failed
``rtl`` (``SIGNOFF FAIL``, 21 passed). The passed ones include ``crossings``, ``equiv``, ``slack``,
``clocks``, ``routing``, ``power``, ``ir``, ``lvs`` and ``drc`` (3 of 3, 3,020 s on a loaded
machine):

::

    ERROR rtl          0 of 1 items passed, 130 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/tcs_pkg.sv:39: ERROR: syntax error

The receiver's history was an unpacked array of bytes written in a loop, which the RTL reader
took as a memory. It is now a packed array (``logic [HISTORY-1:STORED_FIRST][7:0] history``), with
the same logic, and a standalone read of the receiver shows no memory beyond the 64-bit table that
the receiver had before.

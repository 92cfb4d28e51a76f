rtl-01: the register proof's miss on the trigger codes
======================================================

Release 1.0 ended SIGNOFF OPEN on both chips on one item, the sign-off command's register proof
(``rtl:registers``):

::

    fail registers: 112 of 5824 registers' next states differ from the RTL:
      u_core.u_trigger_tx.waiting_word[0], u_core.u_trigger_tx.waiting_word[100], ... and 107 more

The 112 bits are exactly the 16 cells' 7-bit codes of the waiting trigger word. Its six header
bits, which read the summer's ``head`` bit directly, passed. Each cell's sum was selected by a copy
of ``head`` of its own (``(* dont_touch *) head_copy[16]``, the same next state, clock and reset
as ``head``), so that no register drove all 416 select pins.

Reproduction
------------

The proof was run alone (``signoff run ... --only rtl``) on an unplaced database of release 1.0's
synthesized netlist, from a configuration that differs from ``signoff/blesbok_tcs.toml`` only in
its files. It gave the same 112 bits in 96 s, so neither scan nor layout is involved, and each
later trial took under half a minute.

In the check's folder the proof first reads the RTL without optimisation
(``rtl/read_slang-written``). Where points stay open it reads it again with optimisation
(``rtl/read_slang-optimised``), and that reading merges ``head`` and the 16 copies into one
register, while the netlist keeps 17 (the synthesis keeps every register under its own name). The
cone of each code bit in the netlist reads only its own cell's copy and bank sums, as the RTL
writes it. The reading with optimisation also merges the correction's eight copies of the shift
select (``s2_shift[8]``) bit by bit, and the registered start with its two copies
(``history_reset``, ``restart`` and the counters' ``count_clear``), which are the other hand-made
register copies of the RTL.

A small case (``tests/register_copy``: one register, two ``dont_touch`` copies, each selecting its
own word) passes the proof with the project's synthesis settings, and so does a version with 16
copies of 8-bit words. The copies alone are therefore no fault of the command, and the row was not
kept as a ``tool:`` row. What in the chip's cone defeats the pairing was not found.

Fix
---

Copying a register for its loads is the synthesis's or the layout's job, so the RTL no longer
does it (commit ``a65891b``). ``head`` selects every cell's sum, ``s2_shift`` is one register and
the counters and the history clear read ``restart``. The layout's repair buffers the nets. No
register copies were asked of the synthesis, so the proof has no clones to pair.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Cells without buffers and ties
     - Register proof
   * - Release 1.0 (``final-04``)
     - 5,730
     - 29,228
     - 112 of 5,824 differ
   * - ``head_copy`` dropped
     - 5,714
     - 28,773
     - 5,808 of 5,808 proved, 24 s
   * - all copies dropped (``a65891b``)
     - 5,656
     - 28,710
     - 5,750 of 5,750 proved, 22 s

The synthesis counts are at four threads for the trials and seven for the last row. On the new RTL the bench
passes (20 of 20), coverage is 99.70% of lines and 98.54% of branches, and the mutants check
catches 28 of 30 over all modules and 19 of 20 in control logic, with the same three survivors as in
release 1.0 (``mutants-03``).

The cost is on the head bit's net. With the flow's placement and ideal clocks, the worst path from
``head`` to the waiting word has +0.98 ns against +1.49 ns from the copies in release 1.0. After
routing, with sign-off's slow-corner parasitics and constraints, it has +0.68 ns against +1.10 ns.
The chip's worst setup path lies elsewhere in both layouts. Both figures come from an OpenSTA
session on each layout, not from the sign-off report, which lists only the worst paths.

Where the proof was run on the layouts
--------------------------------------

The proof on the final layouts is in ``signoff-06`` and ``signoff-eco-02`` (the first clean
build, ``final-05``) and in ``signoff-07``, ``signoff-eco-03`` and ``release-1.0.1`` (the
release). It passes in all of them.

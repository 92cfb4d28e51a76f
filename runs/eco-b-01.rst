eco-b-01: revision B in metal only, on revision A
=================================================

Revision B (the masked-sample status bit) made on the final database of revision A (``eco-07``,
rebuilt in this build folder and equal to release 1.3's, see below), by ``make revb
revb-equivalence`` in the development build of the revision B work. The functional patch that
``make revb-patch`` wrote against revision A's final netlist is seven cells:

::

    mask_patch: 1 registers of the new netlist are not in the frozen one, such as
                u_core/u_correction/masked_seen$_DFF_PN0_, and their inputs are not compared
    mask_patch: changed u_core/u_regs/answer_data[3]$_DFF_PN0_/D
    mask_patch: u_core/u_regs/answer_data[3]$_DFF_PN0_/D takes _16235_ OR (_16197_ AND
                u_core/u_correction/masked_seen AND NOT _16145_)
    mask_patch: 1 pins, 7 cells added, 0 removed

The layout step took seven spares and routed 22 nets again:

::

    mask: 11 spares taken by an earlier revision
    mask: cluster spare_112, 69.33 um from its cone, gives spare_112_aoi
    mask: @copy u_core/u_correction/g_static_pins[2].pins[48]: mask_eco_chain1_8, driver spare_112_buf 4.50 um away
    mask: cluster spare_076, 152.01 um from its cone, gives spare_076_flop
    mask: @tree clknet_leaf_124__00485_: clknet_leaf_75__00485_, driver clkbuf_leaf_75__00485_ 50.52 um away, 1 loads before
    mask: @tree reset_net_u_core_reset_1_315: reset_net_u_core_reset_1_8, driver reset_buffer_u_core_reset_1_8 27.48 um away, 5 loads before
    mask: mask_route: 22 nets routed, 0 router violations
    mask: routed, touched nets: setup 1.156 hold 0.148
    mask: 0 touched nets over a limit
    mask: antenna violations after the ECO: 0
    mask: spares taken 7, cells added 0, removed 0, nets routed 22

No net was over a limit, so no chain of spare buffers was needed, and the router left no antenna
violation, so neither a metal bridge nor a spare diode was used. The project's equivalence proved
the final netlist equal to revision B's RTL (``Verdict: EQUIVALENT``, registers free, not paired one
to one, since the flop keeps its spare name ``spare_076_flop``).

Development runs
----------------

Following the integration notes (section Metal-only fixes) as they stood, four steps failed before
this run, and each was fixed in the patch generator or the layout step:

- The patch generator stopped on the new register (``the cone of answer_data[3]/D reads
  masked_seen, which the frozen netlist lacks``). It now makes a new register a spare flop, with
  its clock and reset on the trees that the same pins of a neighbouring register reach.
- It then copied the whole read multiplexer of bit 3 that synthesis had rebuilt: 31 cells, 9 frozen
  cells dead, and kinds outside the mix (``a22oi``, ``a221oi``, ``and3``, ``and4``, ``nor2b``,
  ``buf_4``). Where a changed pin's new value is its frozen value OR a term of the new register and
  frozen nets, it now adds that term alone, in four gates.
- The first layout run stopped with ``FLW-0821 No net of the family of _00485_ has room``: the
  clock was taken at the clock pad's net, whose buffers end at the clock multiplexer. The tree is
  now taken at a neighbouring register's clock pin.
- The second run stopped with ``FLW-0819 No chain of spare buffers within 220 um steps reaches the
  loads``. Each cell had gone to the median of its nets' points, which for a cell on two new nets
  is the far one of two: the read-term gates landed at ``spare_076``, 578 to 868 um from their
  frozen nets. The reset tree carries inverter pairs, so the family of the reset leaf stopped at
  one inverter and offered only a net 924 um away. The step now places the new cells together,
  each at the middle of its nets' points until the places settle, and follows buffers and inverter
  pairs of the same polarity. An input carried on buffered copies, revision A's chain of
  ``pins[48]`` included, joins the copy nearest to its spare.

The layout step also took spares by name alone, so revision A's 11 spares would have counted as
free, and it took every tied pin of a spare off its tie, which would have left the flop's ``SCE``
and ``SCD`` floating. A spare is now free only with every input on a tie and its output unloaded,
and only the pins that the patch wires leave their ties.

Result
------

Sign-off of this layout (``signoff-eco-b-01``) passed, but the project's clock report on it failed:

::

    FAIL clock_report: core registers of clk spread 0.543 ns in mode func at the slow corner, over 0.4 ns

``clknet_leaf_75__00485_`` drives only a clock gate, whose pin the tree reaches earlier than the
registers behind it, so the flop's clock arrived at 2.149 ns, 0.16 ns before every other core
register (slow corner). A leaf must now drive registers alone, and the release build's layout
(``eco-b-02``) takes ``clknet_leaf_162__00485_``, 93.3 um away with six registers.

The review of the plan (design review, rows B1 to B8) then asked for three changes to the step:
a tree leaf must drive only sinks (B3), the step stops when a touched net misses setup or hold
(B8), and the flop's clock pin is named to the clock report (B2). The step with those changes,
run again outside make on the same inputs, wrote a database identical byte for byte to this run's,
since leaf 75 drives a clock gate, not a buffer.

Revision A, rebuilt
-------------------

The patch generator and the layout step are inputs of revision A's layout, so the changes above
rebuilt revision A in this build folder. Its summary is that of ``eco-07`` line for line, its final
DEF is identical to release 1.3's, and its GDS differs only in the write times, which the GDS
writer stores in every structure:

::

    release 1.3:  sha256 91cb6535..., without write times f013c3e9c784b489...
    rebuilt:      sha256 4142c9eb..., without write times f013c3e9c784b489...

``scripts/gds_digest.py`` gives both digests.

The integration notes, as they stood
------------------------------------

Revision B followed doc/integration.rst, section Metal-only fixes, step by step. These steps were
wrong, missing or unclear, and the notes now say what was done:

- Step 1 named ``eco/`` and ``make mask-check`` alone. A second revision needs its own folder of
  patches applied after the first revision's, its own make include and its own sign-off
  configuration with its runs in the extra bench, because the twelve runs of ``design.json`` are
  full. The notes now point to ``eco/revb/revb.mk`` as the pattern.
- Step 2 said each new cell must be a kind of the mix. The patch generator could not add a register
  at all, and it copied every cone that synthesis had rebuilt. The notes now say how a new register
  and an OR term are patched.
- Step 3 said nothing of spares that an earlier revision took, which the layout step then counted
  as free.
- Step 4 described the layout step as it was for one gate. It now also says how the new cells are
  placed together, which copy of a buffered net and which tree leaf they join, and that the leaf
  must drive only sinks and fewer than eight pins.
- Step 5 compared the layout with the frozen chip's. The comparison is with the last revision's
  layout, both for the sign-off command's ``[frozen]`` table and for ``base-layers``.
- The paragraph on spare flops said a hold repair takes spare buffers. The step repairs no timing,
  and now stops when a touched net misses setup or hold. It also said the flop must be listed under
  ``except``, which holds: a run without it failed the frozen check on that flop alone
  (``fail clock_tree: 1 changes: spare_076_flop (was on spare_076_tielo1.L_LO, is on
  clkbuf_leaf_75__00485_.X)``).

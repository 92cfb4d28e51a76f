eco-b-08: revision B's patch took a net that only random patterns had matched
==============================================================================

Revision B's step ran in release 1.5's build on revision A's database of ``eco-12`` and built
seven cells from spares. The patch generator had matched the answer term's inputs with nets of
revision A's layout by their values over 4,096 random patterns:

::

    mask_patch: u_core/u_regs/answer_data[3]$_DFF_PN0_/D takes _17507_ OR (_16624_ AND u_core/u_correction/masked_seen AND NOT _01726_)
    @copy _01726_: _01726_, driver _22400_ 1161.24 um away, 4 loads before

The layout step chained the far net through eight spare buffers and left no net over a limit. The
project's equivalence proof of the layout's netlist ended undecided (``Verdict: INCONCLUSIVE``,
exit 2, no relation between the registers found), which stopped the make's target
``revb-equivalence``. The sign-off run (``signoff-eco-b-08``), started beside revision A's by its
recipe's command, then failed two checks on the same register:

::

    FAIL  equiv        5 of 6 items passed, 1071 s
            fail registers: 1 of 6967 registers' next states differ from the synthesised netlist: u_core.u_regs.answer_data[3]
    FAIL  rtl          5 of 6 items passed, 2949 s
            fail registers: 1 of 7061 registers' next states differ from the RTL: u_core.u_regs.answer_data[3]

Its other checks passed, DRC and LVS among them. The net ``_01726_`` lies 1,161 um from the cone,
outside the register file, and agreed with the term's input on every one of the 4,096 patterns, so
the two differ only where several rare conditions meet. Run by hand over 32,768 patterns on the
same netlists, the generator took ``_16657_`` instead, with the same seven cells. ``eco/revb/revb.mk``
now gives the generator 32,768 patterns (``REVB_PATCH_ROUNDS``), and the patch stage hashes
``revb.mk`` too, so that the change redid the patch, the layout, the finish and the hand-off views
in the same build (``eco-b-09``).

release-1.4: revision B in metal only, on revision A
====================================================

Release 1.4 comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit 283d547 with an empty build folder (runs ``final-11``, ``signoff-12``, ``eco-08``,
``signoff-eco-08``, ``eco-b-02`` and ``signoff-eco-b-02``), in 85 minutes, followed by
``signoff run --release`` on each of the three configurations in the same clone, on the same build,
at seven jobs each. ``make signoff`` added revision B's rows to ``runs/signoff.csv`` and left the
other rows as they were; the file is committed as it wrote it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-12``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-08``, revision A
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff-eco-b-02``, revision B
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, revision A
     - SIGNOFF PASS
     - 31
     - none
   * - ``signoff run --release``, revision B
     - SIGNOFF PASS
     - 31
     - none

``make signoff`` ended with exit 0, after the three sets of project checks:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  distance: 38956 core cells, 0 unplaced, 0 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 133 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 89 s
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS scan_shift: chains of 1352/1352/1352/1352 flops shift 1352/1351/1352/1352 cycles, 0 bad or unknown bits
    NOTE  distance, reported and not judged after a metal-only change: 38956 core cells, 0 unplaced, 772 farther than 150 um from a free gate of some kind or 300 um from a free flop
    PASS em_check: 0 of 487781 segments and via arrays over their limit, worst 58.2% of the limit on Metal1
    spare_076_flop/CLK                                  0.111      2.106      2.540   (func, slow: slew, early, late)
    PASS clock_report: 8 clocks in mode func at the slow corner, largest skew 1.109 ns, core registers of clk 0.381 ns
    (the project's equivalence of the final netlist with the RTL: PASS)
    PASS base_layers: base layers, SPECIALNETS with their vias and COMPONENTS unchanged, 80 s
    Checks: all passed
    PASS register_paths: 1 registers in mode shift at the fast corner
    PASS  gatesim      8 of 8 items passed, 101 s   (revb-gatesim: the extra bench on both netlists)

The release runs, which also hold each figure to ``runs/signoff.csv``:

::

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       21 of 21 items passed, 0 s   (revision A)
    PASS  record       21 of 21 items passed, 0 s   (revision B)
    PASS  goals        5 of 5 items passed, 0 s     (revision B: touched_pct and cells_changed among them)

The three release runs took 14, 13 and 13 minutes.

``signoff/pending`` is empty. The frozen chip, revision A and revision B are **signed off**.

Layouts against release 1.3
---------------------------

The frozen chip's and revision A's final DEFs are identical, byte for byte, to release 1.3's. A GDS
file stores the time at which it was written in every structure, so the GDS files differ as files;
with those times set aside (``scripts/gds_digest.py``) they are equal as well:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Layout
     - Release 1.3
     - Release 1.4
   * - Frozen chip, ``final.def``
     - sha256 ``555541e96e3bf030f0a3d33e93f8205c84dd4c8e9ef6f6f741d65697097dec35``
     - the same
   * - Frozen chip, ``final.gds``
     - sha256 ``47bd342adb4213bcb0149b48046e5c5d5dc52f433218d5b8de4740dcc448cc13``, without
       write times ``586e503166f07315508b9604ce3c9112208df782a8467175aef74eb87d7ae96c``
     - sha256 ``bac8e0b99318cddced0be50a632943b7b2356feae3158310a00a77cb6a21e20f``, without
       write times the same
   * - Revision A, ``final.def``
     - sha256 ``912a54fc95c6e4273b44278d55f3e467113a185170c905106e3cda615266aa7a``
     - the same
   * - Revision A, ``final.gds``
     - sha256 ``91cb6535366cadf856970c43488b6b9eae2ad61bf058fd1b7ba456dcf6cb8761``, without
       write times ``f013c3e9c784b4896ba4e3ea3992cb5baba34a175eb5915460f6cab5304e5416``
     - sha256 ``3ddf01e5e3b5d81a5d26be3bfdf1360476f720725f5e0bf62dadcd609747f5e4``, without
       write times the same
   * - Revision B, ``final.def``
     - \-
     - sha256 ``cc3000d66ca844dd033994f1dcc611350d4e79381888995ac4ff447d4acdc6f0``
   * - Revision B, ``final.gds``
     - \-
     - sha256 ``b3cb639a9ccbc77e6b17aaffa6a6ec9947055dfa1a1b2d1e6a2f5da5c6761036``, without
       write times ``e457d44d7e91b5e03d5b5357efc4396517e8fa931cccdc14eb64cb714e7ec6f5``

The digest was seen to tell layouts apart: on a copy of a GDS file with its library's write time
changed it gave the first file's digest, on a copy with one coordinate byte changed another one, and
on a copy cut in half it stopped with ``bad record length``.

The frozen chip's and revision A's sign-off figures are release 1.3's: setup +0.789 and +0.772 ns,
hold +0.067 ns, power 95.53 and 95.52 mW while samples flow, IR drop 0.71%, and for revision A 54
nets rerouted with no cell changed.

Revision B
----------

Revision B's layout step (``eco-b-02``) took the seven spares of the plan, with the clock leaf
``clknet_leaf_162__00485_`` (93.3 um from the flop, six registers before) and the reset leaf
``reset_net_u_core_reset_1_8`` (27.5 um, five loads before), and routed 22 nets again. No net was
over a limit and no antenna violation was left, so it took no chain of spare buffers, no metal
bridge and no spare diode. Its final DEF is identical to the development build's, so the picture in
the document Trigger-mask ECO shows this layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (``signoff-eco-b-02`` and the project's checks)
     - Revision A
     - Revision B
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 54
     - 22, the step's own
   * - Func setup, slow corner
     - +0.772 ns
     - +0.773 ns
   * - Hold, worst
     - +0.067 ns
     - +0.067 ns
   * - Power while samples flow, typical
     - 95.52 mW
     - 95.53 mW
   * - IR drop VDD, VSS; current density
     - 0.71%, 0.64%; 58.2%
     - 0.71%, 0.64%; 58.2%
   * - Scan chains
     - 1352 each
     - 1352 each, the flop outside them
   * - Core registers of ``clk``, spread at the slow corner
     - 0.381 ns
     - 0.381 ns
   * - Cells farther than 150 um from a free spare (300 um for a flop)
     - 133
     - 772

The flop's clock pin, from the clock report (slew, then the earliest and latest arrival of the
rising edge of ``clk``, ns), against the 150 ps clock-pin limit:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slew
     - Early
     - Late
   * - ``func``, slow
     - 0.111
     - 2.106
     - 2.540
   * - ``func``, fast
     - 0.046
     - 0.933
     - 1.158
   * - ``shift``, slow
     - 0.111
     - 2.106
     - 2.540
   * - ``shift``, fast
     - 0.046
     - 0.933
     - 1.158

The core registers of ``clk`` arrive between 2.311 and 2.692 ns at the slow corner (mean 2.498 ns),
so the flop, at 2.540 ns, is clocked inside their range. Its worst paths from ``make
register-paths`` (mode ``func``, extracted, 5% derates; the arrival of ``clk`` at the launching and
at the capturing register, ns):

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 30 8 7 7

   * - Corner
     - Check
     - From
     - To
     - Slack
     - Launch
     - Capture
   * - slow
     - setup
     - ``u_correction/g_static_pins[2].pins[48]``
     - ``spare_076_flop/D``
     - +1.374
     - 2.507
     - 2.540
   * - slow
     - hold
     - ``u_correction/cal_accumulate``
     - ``spare_076_flop/D``
     - +1.538
     - 2.537
     - 2.540
   * - slow
     - setup
     - ``spare_076_flop/Q``
     - ``u_regs/answer_data[3]``
     - +3.739
     - 2.540
     - 2.461
   * - fast
     - hold
     - ``u_correction/cal_accumulate``
     - ``spare_076_flop/D``
     - +0.513
     - 1.156
     - 1.158
   * - fast
     - hold
     - ``spare_076_flop/Q``
     - ``spare_076_flop/D``
     - +0.588
     - 1.158
     - 1.158

The setup path from ``pins[48]`` runs along revision A's chain of nine spare buffers to its end at
``spare_112``, the copy that the flop's gate joins. Mode ``shift`` gives the same hold paths, and
setup above 33 ns. The project's equivalence proved the final netlist equal to revision B's RTL,
and the sign-off command's ``equiv`` and ``rtl`` checks passed against it. The hand-off views of
revision B, with the spare map after revisions A and B, are in ``build/revb/handoff/``.

What the release changes
------------------------

- Revision B adds ``STATUS.MASKED`` on revision A's layout, in the metal and via masks alone, with
  seven spares, its flop among them (document Trigger-mask ECO, sections Revision B).
- The patch generator adds a register as a spare flop, and an OR term alone where synthesis rebuilt
  a cone. The layout step leaves out spares that an earlier revision took, places the new cells
  together, joins copies, clock and reset leaves by rule, keeps untouched tie pins tied, and stops
  on a touched net that misses timing. Revision A's layout comes out the same.
- ``make signoff`` builds and judges three chips. Revision B's checks add ``base-layers`` against
  revision A, the clock report on the flop's pin, ``register-paths`` and ``revb-gatesim``.
- The README is short again; the release-against-release tables are in these records.

Against release 1.3
-------------------

Every figure of the frozen chip and of revision A is release 1.3's (``release-1.3``). Revision B is
new in this release, and its targets are given in the README against the frozen chip's and
revision A's.

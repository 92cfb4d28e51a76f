eco-b-05: revision B on the first layout of the repaired RTL, three trials
===========================================================================

Revision B's step (``make revb``) ran on revision A's database of ``eco-11``, in the same scratch
clone. It stopped twice before it built, and each stop changed a file of the ECO.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Result
   * - 1
     - 36 cells added, 8 removed
     - stopped: ``[ERROR FLW-0811] No spare form for sg13g2_nand3_1.``
   * - 2
     - 7 cells
     - stopped: ``[ERROR FLW-0817] Touched nets over a limit after buffering: revb_eco_chain1_3.``
   * - 3
     - 7 cells
     - built: 16 spares taken, 40 nets routed, no touched net over a limit

Trial 1. The patch generator matches each net of revision B's synthesized netlist to a net of
revision A's layout with the same values over 4,096 random patterns. Synthesis had merged the
status bit's new term deep into the multiplexer of ``answer_data[3]``, so no net of the new netlist
carried the frozen answer, and the generator rebuilt 36 cells of the multiplexer, among them two
``sg13g2_nand3_1``, two ``sg13g2_a22oi_1`` and two ``sg13g2_a221oi_1`` that no spare form builds.
Revision B's RTL patch now keeps the frozen answer as a net (``frozen_answer``, with ``keep``) and
ORs the masked-sample bit beside it, which is the same function:

::

    mask_patch: u_core/u_regs/answer_data[3]$_DFF_PN0_/D takes _17656_ OR term
    mask_patch: 1 pins, 7 cells added, 0 removed

Trial 2. The status flop came from cluster ``spare_050``, 237 um from its cone, and its output
feeds its own cone at ``spare_039`` and the answer term at ``spare_074``, which lie far apart. The
step ran one chain of spare buffers to the middle of the two loads, and its last buffer drove both:

::

    spare_039_aoi/B1                        1.00    2.00   -1.00 (VIOLATED)
    spare_074_nand2/B                       1.00    2.00   -1.00 (VIOLATED)
    spare_069_buf/X                         1.00    1.99   -0.99 (VIOLATED)

The second round found no buffer to add, since the last buffer already lay within a step of the
middle. The step now gives each added load more than one step (220 um) from the driver a chain of
its own, and leaves nearer loads on the driver.

Trial 3. The flop's output took two chains (``spare_051``, ``spare_043``, and ``spare_055``,
``spare_063``, ``spare_100``, ``spare_099``, ``spare_111``), and the cone's output one
(``spare_117``, ``spare_096``). The last link of one chain was over a limit after the first round and
within it after the second round's routing.

::

    spares taken 16, cells added 0, removed 0, nets routed 40
    final: slow setup 0.886 hold 0.200, fast setup 2.343 hold 0.069, ...
    final, touched nets: setup 1.430 hold 0.334

The revision's finish and hand-off views were built. Its sign-off was not run on this scratch
build, since the release build repeats every step from a clean checkout.

eco-11: revision A on the first layout of the repaired RTL
==========================================================

Revision A's step (``make mask``) ran unchanged on the final database of ``final-14``, in a
scratch clone with that run's RTL and the testbench of commit d629679, so that the ECO patches
applied as committed. The patch was the two-cell cone of release 1.4.2, and the cone now lies at
the east edge of the core, where ``cal_accumulate`` and ``s3_accumulate`` are placed, 19.62 um
from cluster ``spare_021``:

::

    cluster spare_021, 19.62 um from its cone, gives spare_021_inv spare_021_nor2
    mask_eco_1 sg13g2_nor2b_1 built from sg13g2_inv_1 sg13g2_nor2_1
    pin u_core/u_correction/s3_accumulate$_DFF_PN0_/D moved from u_core/u_correction/cal_accumulate to mask_eco_net_1
    mask_route: 5 nets routed, 0 router violations
    0 touched nets over a limit
    final, touched nets: setup 3.839 hold 0.183
    spares taken 2, cells added 0, removed 0, nets routed 5

Release 1.4.2's revision A took 11 spares, nine of them buffers along a 1.25 mm branch of
``pins[48]`` (``eco-07``). Here no touched net is over a limit, so the step builds no chain of
spare buffers. The whole layout kept +0.886 ns of setup and +0.066 ns of hold. The cone lies about
900 um east of the calibration macro, as release 1.4.2's did at the end of its chain.

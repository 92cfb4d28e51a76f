power-02: the power of release 1.1 by group
===========================================

``make power-breakdown`` on the folder of ``signoff-08`` (the layout of ``final-07``, release 1.1)
took the same inputs as the sign-off command's power step and matched its per-instance power on all
113,223 instances:

::

    Sign-off: 18.990 mW in report.json, 18.990 mW over 113223 instances
    Clock network: 1618 cells from 8 clocks
    PASS power_breakdown: 113223 instances in 12 groups add up to 18.990 mW, sign-off 18.990 mW

The method is that of ``power-01``. Both runs take sign-off's workload test at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 1.0.1, count
     - 1.0.1 (mW)
     - 1.1, count
     - 1.1 (mW)
   * - Clock tree buffers and inverters
     - 1,516
     - 2.758
     - 1,239
     - 1.688
   * - Clock wire, wire share
     - 1,659 nets
     - 1.767
     - 1,612 nets
     - 1.318
   * - Clock wire, sink pin share
     - 1,659 nets
     - 1.905
     - 1,612 nets
     - 0.916
   * - Register clock pins
     - 5,656
     - 11.592
     - 5,656
     - 2.669
   * - Clock gates
     - 137
     - 0.211
     - 367
     - 0.673
   * - Lockup latches and clock multiplexers
     - 15
     - 0.019
     - 15
     - 0.009
   * - **Clock network, all**
     -
     - **18.251**
     -
     - **7.273**
   * - Registers, less clock pins
     - 5,656
     - 0.206
     - 5,656
     - 0.216
   * - Logic
     - 30,581
     - 0.311
     - 30,288
     - 0.294
   * - Macros
     - 7
     - 0.399
     - 7
     - 0.399
   * - Pads
     - 296
     - 10.795
     - 296
     - 10.808
   * - **Total**
     -
     - **29.962**
     -
     - **18.990**

The total fell by 10.97 mW, 36.6%, and all of it in the clock network. The registers' clock pins
took 8.92 mW of it: 4,719 flops now sit behind clock gates, against 3,062, and their clock pins
take 0.162 mW. The tree and its wire took 2.51 mW less, because the builder had fewer registers at
its leaves (1,239 tree cells against 1,516). The 230 new gates cost 0.46 mW. The pads, the logic
and the macros did not change, and the ``trig_clk`` pad alone is now 56% of the chip's power.

The saving depends on the workload. The sign-off workload processes samples for 19.2 us of its
1,119 us (2%), and the gated stages take a new value on nearly every cycle while samples flow, so
most of the 8.9 mW is saved while processing is halted. No power figure over the processing window
alone was taken (design review, row C9).

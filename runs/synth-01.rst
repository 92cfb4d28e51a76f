synth-01: first synthesis and the tap count
===========================================

The first synthesis of the whole chip, at the slow corner and 7.5 ns, counted the cells at each
accepted tap count (buffers and ties aside).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
   * - 6
     - 24,072
     - 5,238
   * - 7
     - 25,354
     - 5,286
   * - 8
     - 26,670
     - 5,350

TAPS stays at 8, the count nearest the 30,000 estimate. The core clock missed by 1.15 ns in
synthesis. The five worst paths were the summer's bank match and add in one cycle, the history
alignment in front of the 16 x 16 products, the round, subtract and saturate stage, the TOT
product and the drop counter:

::

    Endpoint u_core/u_correction/s4_product[2][30]$_DFF_PP0_/D, slack -1.1467
    Startpoint u_core/u_correction/s3_history[34]$_DFF_PP0_/CLK, rising edge of clk

``synth-02`` took these apart.

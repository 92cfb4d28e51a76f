synth-02: correction, linearization and summer pipelined
========================================================

The products and the correction sum became carry-save trees with one carry-select add, the energy
product took two cycles (the summer's add moved from A8 to A9), and the summer chose its bank a
cycle ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-01
     - synth-02
   * - clk worst slack (ns)
     - -1.147
     - +0.863
   * - clk TNS (ns)
     - -231.6
     - 0
   * - Cells without buffers and ties
     - 26,670
     - 28,698
   * - Registers
     - 5,350
     - 5,706
   * - Standard-cell area before scan (um2)
     - 472,071
     - 517,507

The synthesized netlist is proved equal to the RTL by the equivalence job.

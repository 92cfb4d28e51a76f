power-01: the 30.0 mW of release 1.0.1 by group
================================================

The sign-off run ``signoff-07`` gives 29.96 mW on the workload test at the typical corner for the
layout of ``final-06`` (release 1.0.1), as one figure. This run breaks that figure down into the
clock network, the registers, the logic, the macros and the pads, with the new target
``power-breakdown`` on that run's folder:

::

    make power-breakdown CHECKS_SIGNOFF=<release build>/signoff/blesbok_tcs

It ran at two threads in about 30 s and wrote its table to ``$(BUILD)/checks/power_breakdown.txt``.

Method
------

``scripts/power_breakdown.tcl`` reads what the sign-off command's own power step reads, in the same
order: the Liberty files that the step lists (the standard cells and pads at the typical corner and
the run's two SRAM models), ``layout/final.odb``, the typical-corner SPEF, the step's port loads and
the activity of the workload test. It then takes each instance's power as that step does. Every one
of the 113,340 instances matched sign-off's instance table exactly, so the total is sign-off's:

::

    Sign-off: 29.962 mW in report.json, 29.962 mW over 113340 instances
    Pass 1: 113340 instances, largest difference from sign-off's table 0 W
    Pass 2: power of 5656 flops with only their clock pins toggling
    Pass 2: power of the other instances moved by 0 W
    Clock network: 1665 cells from 8 clocks
    PASS power_breakdown: 113340 instances in 12 groups add up to 29.962 mW, sign-off 29.962 mW

The figures of each group were obtained as follows:

- Clock network. The script reads the func mode constraints that the sign-off run wrote, after both
  power passes, because reading them replaces the recorded activity of the clock pins. It walks from
  the source of each of the eight clocks through every cell whose output the timer marks as clock,
  and stops at flops, latches and macros. The walk finds 1,665 cells. 1,516 buffers and inverters
  form the tree, 137 cells with a Liberty clock input are the clock gates (``sg13g2_slgcp_1``), six
  are the clock multiplexers and six are clock pads. The tree, gate and multiplexer rows hold those
  cells' internal and leakage power.
- Clock wire. This is the switching power of the 1,659 nets that those cells drive (a cell's
  switching power is that of its output net). Each net's share is split between wire and sink pins
  in the ratio of its wire and pin capacitance from the SPEF.
- Register clock pins. In a second pass every pin of every flop except its clock pin is set to zero
  toggles with ``set_power_activity``, and each pin keeps its recorded duty so that the
  state-dependent tables are weighed as before. The flop's internal power that remains is its clock
  pin power. No other instance changed between the passes.
- Registers, less clock pins. This is the first pass's internal power of the flops less their clock
  pin power, plus their Q switching and their leakage.
- Lockup latches. These are the nine level-sensitive registers (``sg13g2_dllrq_1``), counted whole.
- Logic. This holds every other standard cell with inputs: combinational cells, repair and hold
  buffers, and delay cells.
- Fill, antenna and tie cells. These are found by their LEF class, and ties as cells without inputs.
- Macros are the cells of LEF class BLOCK, and pads are the pad ring (pad cells, corners, pad fillers
  and bond pads). Both are counted whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Clock tree buffers and inverters
     - 1,516 cells
     - 2.757
     - 0.000
     - 0.001
     - 2.758
     - 9.2%
   * - Clock wire, wire share
     - 1,659 nets
     - 0.000
     - 1.767
     - 0.000
     - 1.767
     - 5.9%
   * - Clock wire, sink pin share
     - 1,659 nets
     - 0.000
     - 1.905
     - 0.000
     - 1.905
     - 6.4%
   * - Register clock pins
     - 5,656 flops
     - 11.592
     - 0.000
     - 0.000
     - 11.592
     - 38.7%
   * - Clock gates
     - 137 cells
     - 0.211
     - 0.000
     - 0.000
     - 0.211
     - 0.7%
   * - Lockup latches
     - 9 cells
     - 0.017
     - 0.000
     - 0.000
     - 0.017
     - 0.1%
   * - Clock multiplexers
     - 6 cells
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - **Clock network, all**
     -
     -
     -
     -
     - **18.251**
     - **60.9%**
   * - Registers, less clock pins
     - 5,656 flops
     - 0.159
     - 0.043
     - 0.004
     - 0.206
     - 0.7%
   * - Logic
     - 30,581 cells
     - 0.061
     - 0.246
     - 0.004
     - 0.311
     - 1.0%
   * - Fill, antenna and tie cells
     - 75,132 cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - Macros (estimate, typical SRAM model)
     - 7 cells
     - 0.397
     - 0.002
     - 0.001
     - 0.399
     - 1.3%
   * - Pads
     - 296 cells
     - 3.370
     - 7.425
     - 0.000
     - 10.795
     - 36.0%
   * - **Total**
     -
     -
     -
     -
     - **29.962**
     - **100%**

The groups agree with the coarser split in sign-off's report. Its clock figure (6.642 mW) equals
the tree, wire, gates and multiplexers here, its sequential figure (11.815 mW) the flops and
latches, and its combinational figure (0.311 mW) the logic. One pad, ``pad_trig_clk``, takes
10.537 mW (35.2%), of which 7.258 mW is switching into the 10 pF of the cable driver at 66.7 MHz
and 3.279 mW is internal power.

The 15 register groups with the most clock pin power, with bus and generate indices folded:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Clock
     - Clock pins (mW)
     - Clock edges (MHz)
     - Q changes per clock edge
   * - ``u_core/u_correction/s3_partial``
     - 476
     - ``clk``, free
     - 2.578
     - 133.33
     - 0.27%
   * - ``u_core/u_correction/write_data``
     - 128
     - ``clk``, free
     - 0.719
     - 133.33
     - 0.59%
   * - ``u_core/u_correction/s5_history``
     - 112
     - ``clk``, free
     - 0.638
     - 133.33
     - 0.58%
   * - ``u_core/u_correction/s4_history``
     - 112
     - ``clk``, free
     - 0.637
     - 133.33
     - 0.58%
   * - ``u_core/u_correction/s3_history``
     - 112
     - ``clk``, free
     - 0.637
     - 133.33
     - 0.58%
   * - ``u_core/u_correction/s4_sum``
     - 72
     - ``clk``, free
     - 0.385
     - 133.33
     - 0.52%
   * - ``u_core/u_trigger_tx/shift``
     - 116
     - ``clk_div2``, free
     - 0.330
     - 66.65
     - 0.44%
   * - ``u_core/u_linearize/product_held``
     - 56
     - ``clk``, free
     - 0.309
     - 133.33
     - 0.46%
   * - ``u_core/u_summer/operand``
     - 52
     - ``clk``, free
     - 0.297
     - 133.33
     - 0.20%
   * - ``u_core/u_regs/staging``
     - 64
     - ``clk``, free
     - 0.284
     - 133.33
     - 0.01%
   * - ``u_core/u_correction/s3_tot_rows``
     - 48
     - ``clk``, free
     - 0.261
     - 133.33
     - 0.52%
   * - ``u_core/u_summer/bank_count``
     - 40
     - ``clk``, free
     - 0.224
     - 133.33
     - 0.08%
   * - ``u_core/u_summer/run_crossing``
     - 32
     - ``clk``, free
     - 0.157
     - 133.33
     - 0.01%
   * - ``u_core/u_arbiter/grant_sample``
     - 22
     - ``clk``, free
     - 0.117
     - 133.33
     - 0.83%
   * - ``u_core/u_correction/s1_sample``
     - 22
     - ``clk``, free
     - 0.117
     - 133.33
     - 0.83%

A group's clock is the timer's clock at its clock pins, and "free" means that no clock gate lies
between the clock's source and the flops. The clock edge rate is that of the recorded activity. The
last column gives the Q transitions per rising clock edge. The 3,062 flops behind clock gates take
0.036 mW of clock pin power in all, so nearly all of the 11.592 mW is in the 2,594 free-running
flops. Of these, 2,506 flops change Q on fewer than 1% of their clock edges, and their clock pins
take 11.361 mW (37.9% of the total).

Where the power goes
--------------------

Three parts make up 95% of the figure. They are the register clock pins (38.7%), the ``trig_clk``
pad (35.2%) and the clock tree with its wire (21.5%). The other 4.6% is spread over the clock gates,
logic, register data, macros and the other pads. The activity behind the figure is counted over the
whole workload test, from 0 to 1,119 us (``workload_ns`` in the run's report). Processing ran only
from the start at 913.4 us to the halt at 938.4 us, about 2% of that time. Before the start the
testbench configures the chip over SPI, and after the halt it reads the history back. The figure
therefore mostly describes a chip that is halted with ``clk`` running, which is why the pipeline
registers change Q on under 1% of their edges.

A job that must cut 10% (3.0 mW) of this figure has the following options:

- The idle register clock pins are the only share large enough. Gating the correction pipeline
  while processing is halted would reach 10% with its six largest groups (5.59 mW, 18.7%), and
  ``s3_partial`` alone gives 8.6%. Each gate would also stop the tree leaves and clock wire behind
  it. In the detector, however, processing runs all the time and every stage takes a sample in every
  cycle, so such gating saves only while the chip is halted. A cut should therefore also be judged
  on activity counted over the processing window alone, which this run did not measure.
- The ``trig_clk`` pad cannot give the cut. Its power is set by the cable's 10 pF and the forwarded
  clock's rate. The specification's Trigger link section fills the gaps between words with idle
  beats, so the forwarded clock runs all the time, and this share stays unless the interface
  changes.
- The clock tree and wire (6.43 mW) would have to lose almost half their power. This run did not
  estimate what a rebuilt tree would save.
- Logic (1.0%), register data (0.7%) and macros (1.3%) are too small to matter.

Not separated and unchecked
---------------------------

- The macros are counted whole. The SRAM models put the read and write energy on the clock pin's
  power tables, one entry per enable state, so the clock pin part of a macro is its access energy
  and is not split off. The capacitance of the macro clock pins is in the sink pin share of the
  clock wire. The macro row rests on the typical-corner SRAM models and is an estimate.
- The six clock pads are counted whole under pads, with 0.005 mW of switching on the nets that they
  drive into the tree.
- The second pass covers the flops only. The lockup latches and clock gates are counted whole.
- The timer's ``clk_div2`` starts at its multiplexer's output, so the divider flop and the
  forwarded-clock flop count as registers, and the divider's data buffer counts as logic. Together
  they take under 0.03 mW.
- The timer also marks the SRAMs' read data as clock. The walk stops at the macros, so the 13 repair
  buffers on those nets are counted under logic and not as tree cells.
- Only the typical corner and the workload test's activity were analysed, as sign-off does. No
  activity over the processing window alone was made.

The script was seen to fail on a copy of the run without its SPEF, and on a copy whose
``report.json`` gave 31.5 mW:

::

    FAIL power_breakdown: missing .../parasitics/typ_1p20V_25C.spef
    FAIL power_breakdown: groups add up to 29.962 mW, report.json gives 31.500 mW

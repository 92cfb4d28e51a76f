power-03: operating power of releases 1.0.1 and 1.1
====================================================

Runs ``power-01`` and ``power-02`` took the power over the whole workload run, 1,119 us long. Its
samples flow for 19.2 us of it, from 917,591 to 936,791 ns, and for the rest the chip is halted,
being configured or having its status read back. This run takes both releases over that window
alone, which the bench marks with ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``
(specification, section Sustained workload).

How it was run
--------------

- Release 1.0.1 was rebuilt at its commit 5c807e4 in a clean clone with a build folder of its own
  (``make finish``). Its final DEF is identical, byte for byte, to that of the release 1.0.1 build
  of ``final-06``.
- Release 1.1 is the layout of ``final-07`` (commit 319fdbe), from its clean release build.
- In each clone the window was added to that commit's own sign-off configuration, as a ``[power]``
  table naming the two figures, and ``signoff run signoff/blesbok_tcs.toml --only power,ir,slack``
  ran with its own ``--out`` folder. The slack check was run for its timing sessions, from which the
  fast corner's views are taken.
- ``scripts/power_breakdown.tcl`` of commit 036651b split each run by group and by unit, at the
  typical corner (sign-off's) and at the fast corner (1.32 V, -40 C, with the SRAMs' fast views at
  -55 C). ``scripts/em_check.py`` read the same runs' supply currents.

Both runs read the window from the workload run:

::

    note: activity is counted from 917591 to 936791 ns of the run's 1.11931e+06
    1.0.1: figures: power_mw=113.96 period_ns=7.5 setup_slack_ns=0.27089 hold_slack_ns=0.08323
    1.1:   figures: power_mw=113.25 period_ns=7.5 setup_slack_ns=0.63692 hold_slack_ns=0.095846
    1.0.1: PASS power_breakdown: 113340 instances in 12 groups add up to 113.964 mW, sign-off 113.964 mW
    1.1:   PASS power_breakdown: 113223 instances in 12 groups add up to 113.250 mW, sign-off 113.250 mW

Power by group
--------------

Typical corner (1.20 V, 25 C). The whole-run columns are those of ``power-02``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - 1.0.1, whole run (mW)
     - 1.0.1, window (mW)
     - 1.1, whole run (mW)
     - 1.1, window (mW)
   * - Clock tree buffers and inverters
     - 2.758
     - 3.318
     - 1.688
     - 3.606
   * - Clock wire, wire share
     - 1.767
     - 2.386
     - 1.318
     - 2.876
   * - Clock wire, sink pin share
     - 1.905
     - 2.597
     - 0.916
     - 2.376
   * - Register clock pins
     - 11.592
     - 13.590
     - 2.669
     - 12.036
   * - Clock gates
     - 0.211
     - 0.305
     - 0.673
     - 1.136
   * - Lockup latches and clock multiplexers
     - 0.019
     - 0.035
     - 0.009
     - 0.038
   * - **Clock network, all**
     - **18.251**
     - **22.232**
     - **7.273**
     - **22.067**
   * - Registers, less clock pins
     - 0.206
     - 10.157
     - 0.216
     - 9.865
   * - Logic
     - 0.311
     - 15.053
     - 0.294
     - 14.801
   * - Macros
     - 0.399
     - 45.683
     - 0.399
     - 45.664
   * - **Core**
     - **19.167**
     - **93.124**
     - **8.182**
     - **92.396**
   * - Pads
     - 10.795
     - 20.840
     - 10.808
     - 20.854
   * - **Total**
     - **29.96**
     - **113.96**
     - **18.99**
     - **113.25**

At the fast corner (1.32 V, -40 C) the window gives 139.02 mW for 1.0.1 and 138.14 mW for 1.1, of
which the pads take 25.61 mW in both and the macros 57.16 mW. These come from the project's script
alone, since sign-off takes power at the typical corner.

The clock gates while samples flow
----------------------------------

Over the window the clock gates of 333d41d save 0.71 mW, 0.6% of 1.0.1's power (0.88 mW, 0.6%, at
the fast corner). Over the whole run they saved 10.97 mW. The gates open on the stage valids, which
are true on nearly every cycle while samples flow (design review, row C9), so the gated registers'
clock pins still take 12.04 mW against 13.59 mW. The 230 new gates themselves draw 0.83 mW more
than the 137 of 1.0.1, and the tree that drives them 0.78 mW more in buffers and wire. Against
that stand the registers' clock pins (1.55 mW less), the clock nets' pin share (0.22 mW), the
registers' data pins (0.29 mW) and the logic behind them (0.25 mW), which leaves 0.71 mW net.

Release 1.1's power target, 10% below release 1.0.1, is therefore **missed** on the operating load:
113.25 against 113.96 mW, -0.6%. It was met only on a run that is halted or being configured for
98% of its length.

Power by unit
-------------

Release 1.1 over the window, typical corner. A register's clock pins are counted with its unit and
also given alone; the clock network holds the tree, the clock gates, the lockup latches and the
clock multiplexers. Logic without a name of its own is counted in the unit of the first named cell
whose inputs it feeds, in the order of the table, so that logic shared by two units goes to the
upper one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Registers (mW)
     - of them clock pins (mW)
     - Other cells (mW)
     - Macros (mW)
     - Total (mW)
   * - Receivers and FIFOs
     - 3.777
     - 1.642
     - 1.184
     -
     - 4.961
   * - Arbiter
     - 0.469
     - 0.275
     - 0.358
     -
     - 0.827
   * - History (4 macros, pin registers, write data, stage copies)
     - 5.082
     - 2.761
     - 2.492
     - 30.366
     - 37.940
   * - Coefficients (2 macros, pin registers)
     - 0.988
     - 0.633
     - 0.023
     - 10.184
     - 11.196
   * - Calibration (1 macro, pin registers)
     - 0.644
     - 0.279
     - 0.040
     - 5.113
     - 5.797
   * - Correction (the rest of the pipeline)
     - 6.870
     - 4.394
     - 7.684
     -
     - 14.554
   * - Linearization
     - 0.838
     - 0.521
     - 0.777
     -
     - 1.615
   * - Summer
     - 2.323
     - 0.830
     - 0.668
     -
     - 2.991
   * - Trigger transmitter
     - 0.529
     - 0.344
     - 0.168
     -
     - 0.697
   * - Registers and serial port
     - 0.251
     - 0.249
     - 1.134
     -
     - 1.385
   * - Clocks and resets
     - 0.130
     - 0.107
     - 0.003
     -
     - 0.133
   * - Clock network
     -
     -
     - 10.031
     -
     - 10.031
   * - Reset, scan and port logic
     -
     -
     - 0.269
     -
     - 0.269
   * - Pads
     -
     -
     - 20.854
     -
     - 20.854
   * - **Total**
     -
     -
     -
     -
     - **113.250**

The seven SRAMs take 45.66 mW, 40% of the total: each history macro is read on port A and written
on port B in nearly every cycle (26.0 and 33.4 pJ an access in the kit's typical view), and each
single-port macro is read in nearly every cycle (39.4 pJ at the measured rate). The pads take
20.85 mW, of which ``pad_trig_clk`` alone takes 10.56 mW into the board's 10 pF.

Registers
---------

The register groups of release 1.1 with the most clock-pin power over the window, typical corner
(from the breakdown's register table; Clock is the rising-edge rate at the clock pins, Q change the
share of those edges on which Q changes):

::

    Register group                              Flops  Clock pin (mW)  Clock (MHz)  Q change (%)
    u_core/u_correction/s3_partial                476           2.432       129.32         15.94
    u_core/u_correction/g_static_pins.pins        192           0.912       129.38         30.17
    u_core/u_correction/g_history_pins.pins       128           0.583       129.38         34.17
    u_core/u_correction/write_data                128           0.580       129.17         35.16
    u_core/u_correction/s3_history                112           0.509       129.32         34.67
    u_core/u_correction/s5_history                112           0.509       129.22         34.67
    u_core/u_correction/s4_history                112           0.509       129.27         34.67
    u_core/u_correction/s4_sum                     72           0.337       129.27         31.05
    u_core/u_trigger_tx/shift                     116           0.279        66.67         24.77
    u_core/u_summer/g_bank.g_cell.accumulator     832           0.156         5.02         23.50

The copies of the crossing number in the stages (8 flops each, nine stages) run at 133.33 MHz and
change on 0.19% of their edges, about 0.04 mW of clock pins each. Of the 5,656 flops, 800 change on
under 1% of their edges, with 2.96 mW of the 12.04 mW of clock-pin power, most of them single
control bits.

Drop and current density at the operating power
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0.1, window
     - 1.1, window
     - Limit
   * - Static drop on VDD
     - 0.841% (10.1 mV)
     - 0.844% (10.1 mV)
     - 3%
   * - Static drop on VSS
     - 0.870% (10.4 mV)
     - 0.788% (9.45 mV)
     - 3%
   * - DC current density, worst segment
     - 82.4% of the limit (Metal1)
     - 67.7% of the limit (Metal1)
     - technology LEF

On release 1.0.1 the drop on VSS is again above that on VDD. Its worst point is a clock buffer of
the logic at (1232.4, 1609.9) um, east of the macro column, not over it, so the cause noted in
release 1.0.1 (VSS straps that land over the macro column) does not apply to it. On release 1.1
VSS is below VDD. With the drop at under a third of its limit and the current density at 68% of its
limit, the grid is left as it is.

What was not run
----------------

Glitch power is left out, since the activity comes from a simulation without cell delays. The
pads' own current is left out of the drop. The fast-corner figures were not judged by sign-off.

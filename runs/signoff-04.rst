signoff-04: the recorded sign-off of final-03
=============================================

``make signoff SIGNOFF_ARGS=--record`` on the same tree and layout as ``signoff-03``, with nothing
rebuilt: the sign-off command with ``--record`` at eight threads (about 23 minutes) and the
project's own checks. Verdict SIGNOFF OPEN: 27 checks passed, and the two open ones stand under
their pending rows. The record check wrote its 17 figures to ``runs/signoff.csv``.

::

    OPEN  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 1864.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  lvs          26 of 26 items passed, 674 s
    SIGNOFF OPEN blesbok_tcs (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-02``
     - ``signoff-04``
   * - Setup slack, worst over modes and corners
     - -0.412 ns
     - +0.176 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +0.060 ns
     - +0.099 ns
   * - Clock-pin slew, typical corner
     - 246.7 ps
     - 59.2 ps
   * - Static IR drop
     - 0.18%
     - 0.39% on VDD (4.69 mV), 0.36% on VSS
   * - Power on the workload run, typical corner
     - 30.1 mW
     - 30.5 mW
   * - Latency, throughput
     - 24.1 cycles, 100%
     - 18.07 cycles, 100%
   * - Cell area
     - 677,950 um2
     - 683,396 um2
   * - Wire length
     - 4.09 m
     - 4.11 m

Worst paths
-----------

The table gives the worst setup and hold path of each mode and corner. It was printed by
``python3 scripts/signoff_paths.py build/signoff/blesbok_tcs`` from the run's timing reports, and
each slack agrees with the run's own figure. The check is setup or hold unless the endpoint is an
output port or an asynchronous pin, and the path group ``path delay`` holds the paths timed by
``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path group
     - Startpoint
     - Endpoint
   * - ``func``
     - ``slow_1p08V_125C``
     - setup
     - +0.176
     - clk
     - ``u_core/u_correction/g_static_pins[1].pins[63]$_DFF_PN0_``
     - ``u_core/u_correction/s3_partial[1][4][27]$_DFF_PN0_``
   * - ``func``
     - ``slow_1p08V_125C``
     - hold
     - +0.332
     - clk
     - ``u_core/u_correction/g_last[26].entry[3]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[27].entry[3]$_DFF_PN0_``
   * - ``func``
     - ``typ_1p20V_25C``
     - setup
     - +1.958
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``typ_1p20V_25C``
     - hold
     - +0.196
     - clk
     - ``u_core/u_correction/g_last[26].entry[3]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[27].entry[3]$_DFF_PN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - setup
     - +2.334
     - path delay
     - ``dig1_data[0]``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``func``
     - ``fast_1p32V_m40C``
     - hold
     - +0.113
     - clk
     - ``u_core/u_correction/g_last[26].entry[3]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[27].entry[3]$_DFF_PN0_``
   * - ``shift``
     - ``slow_1p08V_125C``
     - setup
     - +2.495
     - clk
     - ``scan_en``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``shift``
     - ``slow_1p08V_125C``
     - hold
     - +0.332
     - clk
     - ``u_core/u_correction/g_last[26].entry[3]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[27].entry[3]$_DFF_PN0_``
   * - ``shift``
     - ``typ_1p20V_25C``
     - setup
     - +6.273
     - clk
     - ``scan_en``
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
   * - ``shift``
     - ``typ_1p20V_25C``
     - hold
     - +0.196
     - clk
     - ``u_core/u_correction/g_last[26].entry[3]$_DFF_PN0_``
     - ``u_core/u_correction/g_last[27].entry[3]$_DFF_PN0_``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - setup at output
     - +8.219
     - clk
     - ``u_core/u_clocks/forwarded_clock$_DFF_NN0_``
     - ``trig_clk``
   * - ``shift``
     - ``fast_1p32V_m40C``
     - hold
     - +0.099
     - clk
     - ``u_core/u_fifo3/read_gray[3]$_DFFE_PN0P_``
     - ``u_core/u_fifo3/u_read_pointer_sync/stage1[3]$_DFF_PN0_``

Functional setup is limited at the slow corner by the correction's coefficient pin registers
feeding the carry-save rows. The worst hold of the run, +0.099 ns, is a FIFO read pointer into its
synchronizer in mode ``shift`` at the fast corner, where every domain runs on ``clk``.

The IR drop rose from 0.18% in ``signoff-02`` to 0.39%, still far below the 3% limit. The command
reports both supplies fed at their pad pins on TopMetal2; the cause of the rise was not looked
into. The project's own
checks gave the same results as in ``signoff-03``, all passing, with current density at 45.2% of
the Metal1 limit at worst.

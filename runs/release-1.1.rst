release-1.1: the frozen chip with gated registers and its trigger-mask ECO, signed off
======================================================================================

Release 1.1 comes from one ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean
clone of commit 319fdbe with an empty build folder (runs ``final-07``, ``signoff-08``, ``eco-04``
and ``signoff-eco-04``), in 51 minutes, followed by ``signoff run --release`` on each configuration
in the same clone, on the same build, in 11 and 12 minutes at seven jobs, side by side.
``runs/signoff.csv`` was written by that ``make signoff`` and is committed as it wrote it.

This release took power, IR drop and current density over the whole workload run, 1,119 us long,
in which samples flow for 19.2 us. Those figures are the power of a chip that is halted or being
configured for 98% of the run. Release 1.1.1 takes them over the traffic alone, and run
``power-03`` compares releases 1.0.1 and 1.1 there: 113.96 against 113.25 mW at the typical corner,
so this release's power target is missed while the chip works. The figures below keep the power
rows as they were measured, each named for what it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Passed
     - Open or failed
   * - ``signoff-08``, frozen chip
     - SIGNOFF PASS
     - 29
     - none
   * - ``signoff-eco-04``, ECO
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, frozen chip
     - SIGNOFF PASS
     - 30
     - none
   * - ``signoff run --release``, ECO
     - SIGNOFF PASS
     - 31
     - none

``make signoff`` ended with exit 0, after both sets of project checks had passed:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    Checks: all passed

    SIGNOFF PASS blesbok_tcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS blesbok_tcs_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  rtl          6 of 6 items passed, 437 s   (frozen chip, release run)
    PASS  rtl          6 of 6 items passed, 568 s   (ECO, release run)
    PASS  record       19 of 19 items passed, 0 s   (frozen chip)
    PASS  record       20 of 20 items passed, 0 s   (ECO)

``signoff/pending`` is empty, and no ``[[retimed]]`` entry stands in either configuration. Both
chips are **signed off**. A trial of the same flow before the third pass of metal fill had failed
one item, the density rule M2Fil.h at 24.82% in one window (``signoff-08`` gives the fix); it was
not released.

After the release run, ``make picture-final`` and ``make mask-picture`` drew the committed
pictures in the same clone, and no stage ran again.

Against release 1.0.1
---------------------

The job of this release and its figures, before and after. Each is in mode ``func`` at the slow
corner unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Figure
     - Target
     - 1.0.1
     - 1.1
     - Runs
   * - Power while samples flow, typical corner (from release 1.1.1 on)
     - 10% below 1.0.1
     - 113.96 mW
     - 113.25 mW (-0.6%), missed
     - ``power-03``
   * - Power over the whole workload run, halted or being configured for 98% of it
     - \-
     - 29.96 mW
     - 18.99 mW
     - ``power-01``, ``power-02``
   * - Clock network: tree, its wire, clock pins, gates; whole run
     - \-
     - 18.25 mW
     - 7.27 mW
     - same
   * - Register clock pins, whole run
     - \-
     - 11.59 mW
     - 2.67 mW
     - same
   * - Pads, whole run
     - \-
     - 10.80 mW
     - 10.81 mW
     - same
   * - Mean insertion of the core registers, slow (fast)
     - 1.8 ns
     - 2.601 (1.210) ns
     - 2.522 (1.099) ns, missed
     - ``signoff-07``, ``signoff-08``, ``clock-02``
   * - Spread of the core registers, slow (fast)
     - 0.3 ns
     - 0.227 (0.153) ns
     - 0.328 (0.268) ns, missed
     - same
   * - Cells of the ``clk`` tree, most on one way
     - 800
     - 1,016, 18
     - 900, 12, missed
     - same
   * - Routed setup against the tree step's estimate
     - within 0.2 ns
     - +0.162 against +0.488 ns, 0.326 ns
     - +0.638 against +1.045 ns, 0.407 ns, missed
     - ``final-06``, ``final-07``, ``clock-02``
   * - Func setup, slow corner
     - not below 1.0.1
     - +0.271 ns
     - +0.637 ns, met
     - ``signoff-07``, ``signoff-08``
   * - Hold, both corners and modes
     - >= 0 ns
     - +0.083 ns
     - +0.096 ns, met
     - same
   * - Instances touched by the ECO
     - <= 2%
     - 0.0050%
     - 0.0076%, met
     - ``signoff-eco-03``, ``signoff-eco-04``

The clock report gives the tree's figures in both modes at both corners (``signoff-08``). The three
targets of the tree and the correlation are open items of the release, listed in the README with
their causes.

Hand-off
--------

``make signoff`` wrote both sets of views, in ``build/handoff/`` for the frozen chip and in
``build/mask/handoff/`` for the ECO: the GDS with seal ring and fill, the abstract LEF, the netlists
with and without supplies, SPEF and a Liberty model for each of the three corners, each model
written in a session of its own, the SDC of each mode, and the pad and bond list. The list below
was generated by ``scripts/bond_list.tcl`` from the final database of ``final-07``. It is the same
as release 1.0.1's, and the ECO's list is the same, since the ECO keeps every pad and pin.

::

    # Pad and bond list of blesbok_tcs, generated by scripts/bond_list.tcl from final.odb
    # Leads counted counter-clockwise from the north end of the west edge, 16 a side; unbonded leads 17 32 64
    # Bond pad centres in um from the die's lower left corner
    lead,pad,signal,direction,cell,edge,bond_x_um,bond_y_um
    1,pad_dig3_data7,dig3_data[7],in,sg13g2_IOPadIn,west,105.000,1872.000
    2,pad_dig3_data6,dig3_data[6],in,sg13g2_IOPadIn,west,105.000,1779.000
    3,pad_dig3_data5,dig3_data[5],in,sg13g2_IOPadIn,west,105.000,1687.000
    4,pad_dig3_data4,dig3_data[4],in,sg13g2_IOPadIn,west,105.000,1594.000
    5,pad_dig3_clk,dig3_clk,in,sg13g2_IOPadIn,west,105.000,1502.000
    6,pad_dig3_data3,dig3_data[3],in,sg13g2_IOPadIn,west,105.000,1409.000
    7,pad_dig3_data2,dig3_data[2],in,sg13g2_IOPadIn,west,105.000,1317.000
    8,pad_dig3_data1,dig3_data[1],in,sg13g2_IOPadIn,west,105.000,1224.000
    9,pad_dig3_data0,dig3_data[0],in,sg13g2_IOPadIn,west,105.000,1132.000
    10,pad_vdd_west,VDD,supply,sg13g2_IOPadVdd,west,105.000,1039.000
    11,pad_vss_west,VSS,supply,sg13g2_IOPadVss,west,105.000,947.000
    12,pad_scan_en,scan_en,in,sg13g2_IOPadIn,west,105.000,854.000
    13,pad_test_mode,test_mode,in,sg13g2_IOPadIn,west,105.000,762.000
    14,pad_rst_n,rst_n,in,sg13g2_IOPadIn,west,105.000,669.000
    15,pad_iovdd_west,IOVDD,supply,sg13g2_IOPadIOVdd,west,105.000,547.000
    16,pad_iovss_west,IOVSS,supply,sg13g2_IOPadIOVss,west,105.000,396.000
    18,pad_iovdd_south,IOVDD,supply,sg13g2_IOPadIOVdd,south,396.000,105.000
    19,pad_iovss_south,IOVSS,supply,sg13g2_IOPadIOVss,south,547.000,105.000
    20,pad_dig2_data0,dig2_data[0],in,sg13g2_IOPadIn,south,677.000,105.000
    21,pad_dig2_data1,dig2_data[1],in,sg13g2_IOPadIn,south,785.000,105.000
    22,pad_dig2_data2,dig2_data[2],in,sg13g2_IOPadIn,south,893.000,105.000
    23,pad_dig2_data3,dig2_data[3],in,sg13g2_IOPadIn,south,1001.000,105.000
    24,pad_dig2_clk,dig2_clk,in,sg13g2_IOPadIn,south,1108.000,105.000
    25,pad_dig2_data4,dig2_data[4],in,sg13g2_IOPadIn,south,1216.000,105.000
    26,pad_dig2_data5,dig2_data[5],in,sg13g2_IOPadIn,south,1324.000,105.000
    27,pad_dig2_data6,dig2_data[6],in,sg13g2_IOPadIn,south,1432.000,105.000
    28,pad_dig2_data7,dig2_data[7],in,sg13g2_IOPadIn,south,1540.000,105.000
    29,pad_vdd_south,VDD,supply,sg13g2_IOPadVdd,south,1648.000,105.000
    30,pad_vss_south,VSS,supply,sg13g2_IOPadVss,south,1756.000,105.000
    31,pad_clk,clk,in,sg13g2_IOPadIn,south,1864.000,105.000
    33,pad_trig_data0,trig_data[0],out,sg13g2_IOPadOut30mA,east,2132.000,370.000
    34,pad_trig_data1,trig_data[1],out,sg13g2_IOPadOut30mA,east,2132.000,470.000
    35,pad_trig_clk,trig_clk,out,sg13g2_IOPadOut30mA,east,2132.000,570.000
    36,pad_trig_data2,trig_data[2],out,sg13g2_IOPadOut30mA,east,2132.000,670.000
    37,pad_trig_data3,trig_data[3],out,sg13g2_IOPadOut30mA,east,2132.000,769.000
    38,pad_vss_east,VSS,supply,sg13g2_IOPadVss,east,2132.000,869.000
    39,pad_vdd_east,VDD,supply,sg13g2_IOPadVdd,east,2132.000,969.000
    40,pad_dig1_data0,dig1_data[0],in,sg13g2_IOPadIn,east,2132.000,1069.000
    41,pad_dig1_data1,dig1_data[1],in,sg13g2_IOPadIn,east,2132.000,1169.000
    42,pad_dig1_data2,dig1_data[2],in,sg13g2_IOPadIn,east,2132.000,1269.000
    43,pad_dig1_data3,dig1_data[3],in,sg13g2_IOPadIn,east,2132.000,1369.000
    44,pad_dig1_clk,dig1_clk,in,sg13g2_IOPadIn,east,2132.000,1468.000
    45,pad_dig1_data4,dig1_data[4],in,sg13g2_IOPadIn,east,2132.000,1568.000
    46,pad_dig1_data5,dig1_data[5],in,sg13g2_IOPadIn,east,2132.000,1668.000
    47,pad_dig1_data6,dig1_data[6],in,sg13g2_IOPadIn,east,2132.000,1768.000
    48,pad_dig1_data7,dig1_data[7],in,sg13g2_IOPadIn,east,2132.000,1868.000
    49,pad_dig0_data7,dig0_data[7],in,sg13g2_IOPadIn,north,1865.000,2132.000
    50,pad_dig0_data6,dig0_data[6],in,sg13g2_IOPadIn,north,1758.000,2132.000
    51,pad_dig0_data5,dig0_data[5],in,sg13g2_IOPadIn,north,1651.000,2132.000
    52,pad_dig0_data4,dig0_data[4],in,sg13g2_IOPadIn,north,1545.000,2132.000
    53,pad_dig0_clk,dig0_clk,in,sg13g2_IOPadIn,north,1438.000,2132.000
    54,pad_dig0_data3,dig0_data[3],in,sg13g2_IOPadIn,north,1332.000,2132.000
    55,pad_dig0_data2,dig0_data[2],in,sg13g2_IOPadIn,north,1225.000,2132.000
    56,pad_dig0_data1,dig0_data[1],in,sg13g2_IOPadIn,north,1119.000,2132.000
    57,pad_dig0_data0,dig0_data[0],in,sg13g2_IOPadIn,north,1012.000,2132.000
    58,pad_vss_north,VSS,supply,sg13g2_IOPadVss,north,906.000,2132.000
    59,pad_vdd_north,VDD,supply,sg13g2_IOPadVdd,north,799.000,2132.000
    60,pad_spi_sclk,spi_sclk,in,sg13g2_IOPadIn,north,693.000,2132.000
    61,pad_spi_cs_n,spi_cs_n,in,sg13g2_IOPadIn,north,586.000,2132.000
    62,pad_spi_mosi,spi_mosi,in,sg13g2_IOPadIn,north,480.000,2132.000
    63,pad_spi_miso,spi_miso,three-state out,sg13g2_IOPadTriOut30mA,north,373.000,2132.000

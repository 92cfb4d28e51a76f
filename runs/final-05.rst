final-05: the frozen chip without register copies, first clean build
====================================================================

The first clean build for release 1.0.1: ``make -k -j2 signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
on a clean clone of 543e209, with an empty build folder, in 48 minutes. It built the frozen chip,
then the trigger-mask ECO on its final database (``eco-02``), and ran both sign-off configurations
and the project's checks on both layouts:

::

    SIGNOFF PASS blesbok_tcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    Checks: all passed
    SIGNOFF PASS blesbok_tcs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    Checks: all passed

These are ``signoff-06`` and ``signoff-eco-02``. The build was not released: its ECO stage left
fast-corner hold at +0.028 ns, under the flow's own margin (below), and the release was built again
after that fix as ``final-06``. The layout had been built once before from the same netlist, in a
work tree of c187fe4 with the layout scripts of this build; its placed, routed and final databases
were the same byte for byte.

The RTL no longer copies registers for their loads (``rtl-01``), and the layout scripts find their
objects by rules that survive a new synthesis. That first build showed why: the new netlist reaches
the ``clk_div2`` multiplexer from the divider through an inverter pair that also feeds the divider's
own logic, and both the divider guide (FLW-0744) and the tree step's divider branch (FLW-0770) had
followed buffers only. Both now trace buffers and inverters, check that the register they reach is
the divider by its name and that the inversions cancel, and the tree step joins the multiplexer to
the divider's output while the inverters stay with the data loads:

::

    Guide divider          3 cells, the divider u_core/u_clocks/divider$_DFF_PN0_ with its loads, 40 x 40 at (1150, 212)
    Divider: u_core/u_clocks/divider$_DFF_PN0_ drives u_core/u_clocks/u_div2_mux/u_cell directly,
      2 cells between (2 inverters), 0 taken out, 2 data loads buffered

On copies of this build's placed database, damaged by hand, the tree step stopped as it must: with
a third inverter before the multiplexer, with the multiplexer's input moved to the output of
``forwarded_clock``, and with it moved to a NAND gate's output:

::

    [ERROR FLW-0776] u_core/u_clocks/u_div2_mux/u_cell sees the divider through an odd number of inverters.
    [ERROR FLW-0775] u_core/u_clocks/u_div2_mux/u_cell is driven by u_core/u_clocks/forwarded_clock$_DFF_NN0_, not by the divider.
    [ERROR FLW-0770] No divider flop drives u_core/u_clocks/u_div2_mux/u_cell through buffers and inverters.

The guide's, scan steps' and ECO scripts' new errors were fired in the same way on damaged copies
of release 1.0's databases and netlists, all but FLW-0726 (a scan clock from no cell). The tree
step's FLW-0773 and FLW-0774 were not fired.

Size against the frozen outline
-------------------------------

The die (2,237.76 um) and the core (1,512.00 um) are those of the frozen floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-04`` (release 1.0)
     - ``final-05``
   * - Cells without buffers and ties, after synthesis
     - 29,228
     - 28,710
   * - All cells after synthesis
     - 30,631
     - 29,877
   * - Registers
     - 5,730
     - 5,656
   * - Utilization after scan insertion (core less the monitor corner, target 52 +- 2%)
     - 52.0% (619,443 um2 of cells)
     - 51.6% (610,584 um2 of cells)
   * - Scan chain lengths
     - 1,426, 1,426, 1,425, 1,425
     - 1,414 each

The planned size is about 30,000 cells, and the synthesized netlist holds 28,710 without buffers
and ties.

Timing through the flow
-----------------------

The flow's own figures, with OpenROAD's extraction after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func slow (ns)
     - Hold, worst corner (ns)
     - Notes
   * - Placement (ideal clocks)
     - +0.568
     - -0.682
     - +0.425 in ``final-04``
   * - Clock tree and repair (estimated wires)
     - +0.488
     - +0.101
     - no setup repair buffers (``final-04``: 290 inserted, 113 removed), 413 hold buffers (474)
   * - Routing
     - +0.162
     - +0.054
     - global route 3 gcell edges over the adjusted capacity, all with free tracks; router DRC 0
   * - ECO
     - +0.256
     - +0.028
     - 333 limit misses mended (97 cells resized, 153 buffers on 142 nets); no setup or hold repair,
       since both met the 0.05 ns margins before
   * - Finish
     - +0.256
     - +0.028
     - fill cells, GDS, seal ring, Activ, GatPoly and metal fill

Routed setup reads 0.33 ns worse than after the tree (0.68 ns in ``final-04``). Hold at the fast
corner fell from +0.054 to +0.028 ns in the ECO. The ECO repairs hold only where the routed
database misses the 0.05 ns margin, and it met it before the limit repair, which then resized and
buffered cells on short paths. Sign-off read the same +0.028 ns (``signoff-06``). That passes, on
top of the specification's 0.05 ns hold uncertainty and the 5% derates, but it hides the margin that the flow keeps for the
difference between its extraction and sign-off's. The ECO now counts its misses again after the
limit repair (5c807e4). On this routed database that gave +0.270 ns setup and +0.083 ns hold after
the ECO, and sign-off's slack check on that layout read the same (+0.271 and +0.083 ns). The flow took
about six minutes from synthesis to the filled GDS.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-05`` (release 1.0)
     - ``signoff-06``
     - ``signoff-eco-02``
   * - Verdict
     - SIGNOFF OPEN (``rtl``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, worst mode and corner (ns)
     - +0.126
     - +0.257
     - +0.257
   * - Hold, worst mode and corner (ns)
     - +0.097
     - +0.028
     - +0.028
   * - Static drop, VDD and VSS
     - 0.21%, 0.19%
     - 0.22%, 0.34%
     - 0.22%, 0.34%
   * - Cell area (um2)
     - 700,293
     - 687,538
     - 687,565
   * - Wire length (m)
     - 4.19
     - 4.11
     - 4.12
   * - Core register skew of clk, slow and fast (ns)
     - 0.314, 0.151
     - 0.223, 0.153
     - 0.222 (slow)

The ECO (``eco-02``) added the one mask gate of its patch and two repair buffers, removed, resized
and moved nothing, and routed 5 nets again (the frozen check counted 19 nets rerouted and 0.0076%
of the instances touched, against a goal of 2%). The scan flush shifted each chain of 1,414 flops
in 1,414 or 1,413 cycles without a bad or unknown bit, the reset check saw no unknown value, and
the current density reached 20.9% of its limit on Metal1.

The drop at VSS rose from 0.19% to 0.34% (4.04 mV), at one clock buffer of the core tree
(``clkbuf_13_7_0``, a ``buf_16`` of 51 uA) on the first sites of a row beside the east edge of
``u_hist0``, where VDD reads 0.22%. The rows there begin after the macro's halo, and their Metal1
rails are fed from one side only: the first VSS via stack lies 63.7 um along the rail, because the
VSS strap of the pair lands over the macro, while the first VDD stack lies 25.9 um along it. Every
crossing of a rail with a strap of its own net has its stack, and the grid in this window is the
same as in release 1.0, where only low-power cells sat at the rail's end. With the buffer's power
set to zero the worst VSS drop is 2.38 mV, and with a VSS strap added at the stub it is 2.50 mV, so
the excess lies on the stub. It stays within the limit of 3%, and the grid was left as it is.

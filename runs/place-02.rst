place-02: placement of the pipelined netlist, core of 1,512 um
==============================================================

The netlist of ``synth-02`` has about 10% more cell area. On the old core of 1,481.76 um the placed
utilization was 55.7%, over the 52% +- 2 that the floorplan check allows. The core side became
1,512.00 um, 50 steps of 30.24 um, which gives 52.1% after scan and 53.6% placed:

::

    PASS  utilization: 53.6% (cells 654770 um2, macros 536534 um2, core less corner 2223644 um2), target 52 +- 2

Func setup at the slow corner after the placement repair was +0.284 ns (TNS 0), the worst path
into the taps 5 to 8 partial products. The die is 2,237.76 um a side.

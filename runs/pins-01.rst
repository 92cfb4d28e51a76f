pins-01: signal ports pinned on Metal5 at their pad cells
========================================================

The locked limits hold every signal at or below Metal5, and the sign-off routing check counts each
signal net with a wire or a port pin above that layer under ``top_layer``. In ``signoff-04`` it
counted 49 nets, the 49 signal ports, each pinned on its bond pad in TopMetal2:

::

    fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 1864.000 105.000 um, dig0_clk on TopMetal2 at 1438.000 2132.000 um, ...

No signal wire of the layout runs above Metal5. The kit's pad cells carry their ``pad`` pin as a
70 x 3 um shape at the cell's outer edge on every layer from Metal2 to TopMetal2, stacked with vias,
and the bond pad joins that shape in TopMetal2. A port pin on the Metal5 part of that shape marks
the same net, inside the die, and leaves no signal shape of the chip's own above Metal5.

``flow/pad_ring.tcl`` therefore gives each signal port exactly one pin, on Metal5 over its pad
cell's ``pad`` pin, in place of the two that the terminal placement makes (one on the bond pad and
one on the pad cell's edge, both in TopMetal2). The supply ports keep their pins on the bond pads
(see ``ir-01``). The row of ``routing:top_layer`` in ``signoff/pending`` is removed.

Checks
------

The 49 pins of the layout of ``final-03`` were first moved to Metal5 in a copy of its database, and
the routing check was run alone on it:

::

    signoff run signoff/blesbok_tcs.toml --only routing -D layout=LAYOUT --out OUT -j 1

.. list-table::
   :header-rows: 1

   * - Item
     - Pins on bond pads (``signoff-04``)
     - Pins on Metal5, database edited
     - Pins on Metal5, flow of 4d5e823
   * - ``rules``
     - 0 violations
     - 0 violations
     - 0 violations
   * - ``opens``
     - 0 of 40,413 nets
     - 0 of 40,413 nets
     - 0 of 39,649 nets
   * - ``shorts``
     - 0
     - 0
     - 0
   * - ``top_layer``
     - 49 nets above Metal5
     - 0 nets above Metal5
     - 0 nets above Metal5
   * - LVS
     - passed
     - not run (GDS unchanged)
     - passed, 53 ports

The router's checker did not stop on any port, so DRT-0302 stays away with one pin per port. The
flow of the frozen RTL's commit with the new pad ring was then built to a filled GDS in a private
build, at two threads, and the routing and LVS checks were run on that layout. Its detailed route
ended with no violation. In its GDS the 49 signal labels lie on the Metal5 text layer (67/25), which
the kit's LVS deck joins to Metal5, and the 12 supply labels on the TopMetal2 text layer (134/25).
The pad cells carry Metal5 under every label. LVS compared 110,838 instances, 39,672 nets and
53 ports with no fault.

The pad and bond list takes each bond pad's centre from the bond pad cell itself, not from the port
pins, so it needs no change. On the edited database and on the rebuilt layout it was the same, line
for line, as on the layout of ``final-03``.

Not checked
-----------

The flow at the current commit stops in detailed placement (see ``ir-01``), so the pins were built
only on the frozen RTL's commit. DRC, antennas and timing were not run on the rebuilt layout.

place-01: first placement on the planned floorplan
==================================================

The netlist of ``synth-01`` was placed on a core of 1,481.76 um with the macro column, the
channels, the west strip and the blocked monitor corner. Before repair, func setup at the slow
corner was -10.40 ns (TNS -1079 ns). The misses were long unbuffered nets on small gates, worst on
the write-back logic that runs about 700 um to the history write pins. A setup repair after
detailed placement (``flow/place_repair.tcl``) took the worst slack to +0.617 ns:

::

    tns max 0.000
    wns max 0.000
    worst slack max 0.617

A trial global route of the placed database overflowed 140 tracks of 2.2 million. Tie cells at the
macro pins, locked beside their pins, had taken an earlier trial from 9,740 to 246. The floorplan
check passed, except that 537 scan-enable buffers had no supply connection. The hooks that add
cells now connect their supplies, and the check holds every supply pin since.

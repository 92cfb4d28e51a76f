extraction-01: the flow's extraction against sign-off's
=======================================================

The ECO stage of ``final-03`` repaired setup to 0.35 ns because the flow's routed report read about
0.3 ns more slack than sign-off on the history write data (``u_correction/write_data``) and on the
correction's carry-save rows. This run finds where the two extractions part, on the one layout that
both judged.

Both extractions were read into one OpenROAD session on the final database of ``final-03``, with
the functional constraints and the slow libraries, so that only the parasitics differ:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst func setup, slow (ns)
     - Worst hold, fast (ns)
     - Resistors
     - Total resistance (ohm)
   * - Sign-off's (``signoff-04``)
     - +0.18
     - +0.11
     - 252,602
     - 8.54e6
   * - The flow's, as in ``final-03``
     - +0.33
     - not read
     - 188,899
     - 2.47e6
   * - The flow's, vias at the LEF's resistance
     - +0.21
     - +0.11
     - 259,324
     - 8.50e6

The flow's SPEF held 20,905 resistors of 2 ohm and 157 of 20 ohm, and sign-off's 955 and 40,677.
The platform's wire settings give each cut layer a tenth of the technology LEF's resistance (2 ohm
for 20 on Via1 to Via4), the database keeps that value, and the extractor takes it. Sign-off sets
the LEF's values before it extracts. The endpoints that parted most were the long nets with many via
stacks:

::

    endpoint                                      sign-off   flow    gap
    u_correction/s3_partial[1][4][29]/D            0.930     1.240   0.31
    u_correction/write_data[126]/D                 0.280     0.490   0.21
    u_correction/s3_partial[1][4][27]/D            0.180     0.380   0.20
    u_correction/write_data[68]/D                  1.460     1.660   0.20

Fix, first step. Before each extraction the flow gave every cut layer the resistance of the
technology LEF again. On ``final-03`` that left 0.03 ns of setup at the slow corner and nothing for
hold, so the ECO's margins were set to 0.05 ns for both, in place of 0.35 and 0.10 ns.

The first layout built that way (commit ab70c34, without the later clock and pin changes) still
read 0.120 ns more setup slack in the flow than in sign-off, on the same history write-data path:

::

    u_correction/s5_difference[21] -> u_correction/write_data[5]
                                   flow (router's extraction)   sign-off
    _23268_/X (or2_1)      cap      0.165 pF                     0.165 pF
    max_cap5264/X (buf_1)  cap      0.133 pF                     0.140 pF
    _23287_/Y (o21ai_1)    cap      0.104 pF                     0.109 pF, slew 1.65 ns
    slack                           +0.670 ns                    +0.551 ns

Read into one OpenROAD session, the flow's SPEF gave the same +0.670 ns, so the extraction, not the
timer, was the cause. Both extractions put the same total capacitance on the layout (534 and
538 pF), but the router's own extractor split it otherwise between ground and coupling, with up to
5% more or less on a net, and a gate that drives 1.5 ns of slew into such a net moves by a tenth of
a nanosecond.

Fix, second step. The routed stages now write a DEF and extract it with OpenROAD, the extractor
that sign-off uses, whose cut layers keep the technology LEF's resistance. The flow's own
constraints also hold every net to 1 ns of slew, so that repair gives the long, weakly driven nets a
driver (sign-off keeps the kit's 2.5 ns). On the next layout (commit e651eee with the shared finish
rule), the flow's final report and sign-off read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, flow (ns)
     - Hold, sign-off (ns)
   * - func, slow
     - +0.123
     - +0.122
     - +0.213
     - +0.213
   * - func, fast
     - +2.395
     - +2.395
     - +0.097
     - +0.097
   * - shift, slow
     - +2.973
     - +2.975
     - +0.213
     - +0.213
   * - shift, fast
     - +7.999
     - +7.999
     - +0.097
     - +0.097

The gap is now at most 2 ps in every mode and corner, so the ECO's margins of 0.05 ns stand as
allowance for the ECO's own rerouting. That run's sign-off also showed two coefficient macros' data
input at 0.3808 ns of slew at the fast corner, 0.8 ps over the macro's limit, after the ECO's
rerouting. The ECO now keeps 3% of each slew and load limit in hand.

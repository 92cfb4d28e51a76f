eco-bench-01: function checks of the trigger-mask ECO
=====================================================

The patched copy (``make mask-source``: ``eco/rtl.patch``, ``model.patch``, ``tb.patch``,
``tests.patch`` and ``design.patch`` on the tree of commit 50b2eef) ran the sign-off command's
function checks through ``signoff/blesbok_tcs_eco.toml``, with two threads:

.. code-block:: sh

   signoff run signoff/blesbok_tcs_eco.toml -D source=BUILD/mask/src \
     --only lock,design,bench,coverage,mutants --out BUILD/so -j 2

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 250 s
   ERROR mutants      0 of 1 items passed, 274 s
           error run: with no mutant on, run test=resets,verilator+rand+reset+2,verilator+seed+3
           of tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1 errors, after:
           [4851.0 ns] ERROR spi: MISO bits 31:24 are 80, not 0 (address 00)
   SIGNOFF FAIL blesbok_tcs_eco (not signed off): 4 passed; failed: mutants

The frozen configuration's bench passed on the same tree (``signoff run signoff/blesbok_tcs.toml
--only bench``: 20 of 20 items, ``bench_latency_cycles`` 18.07 as recorded).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Result
     - Figures
   * - Model tests in the copy (``make mask-model``)
     - pass
     - 39 unit tests, generated cases equal to the copy's ``tests/cases``, ``mask.vec`` 12 words
       checked
   * - Bench, 12 runs
     - pass
     - ``mask.vec`` after ``cell_sums`` in the first ``vectors`` run
   * - Mask runs (extra bench, inside coverage)
     - pass
     - Seed 1 masks cell 10, seed 2 cell 11: 14 words each (13 of them exact), code 0 in the masked cell, 6 masked histories read back, 7 of 8
       words with the cell non-zero after the masks are cleared
   * - Trigger-word identity (``eco/mask_identity.py``)
     - pass
     - 12 runs, 1,024 words identical with their times, ``vectors`` with ``mask.vec`` compared up
       to the mask case
   * - Coverage
     - pass
     - lines 99.70% (1,001 of 1,004), branches 98.54% (338 of 343), the same by the twelve runs
       alone
   * - Mutants
     - not judged
     - The unmutated baseline fails on the ``resets`` run (below)

Each new check was seen to fail on a bad input:

- The patched bench and design on the frozen RTL fail one run, the first ``vectors`` run, with 11
  errors (``mask.vec`` slots 1 to 13), so the twelve runs alone catch a lost mask.
- The identity check fails 8 of 12 runs when the patched RTL runs under the frozen testbench,
  whose random spare patterns set bit 48, and it names the first differing word on two made-up
  logs that differ in one code.
- ``make mask-source`` stops on a patch whose context line is off by one word (``Hunk #2 FAILED
  at 679``), which ``patch`` without ``--fuzz=0`` applies with fuzz 1.
- The model's two new unit tests fail on the frozen model.

Mutants baseline
----------------

The ``resets`` run starts from a random state (``+verilator+rand+reset+2 +verilator+seed+3``). On
the RTL as Yosys reads it, its first transfer, made while ``rst_n`` is low, returns 1 in MISO bit
31. The shifter's reset ``spi_shift_rst_n`` (``rst_n`` and ``spi_cs_n`` low) is low from time 0,
so the simulation never sees an edge on it, and the shifter's flops keep their random start.
Which start a seed gives depends on the netlist's signals, so the one-gate change moves seed 3 onto
a failing start. The frozen RTL fails the same way at other seeds:

.. list-table::
   :header-rows: 1

   * - RTL as Yosys reads it, ``resets`` run
     - Seeds 3 to 30 failing on ``MISO bits 31:24``
   * - Frozen
     - 13, 23, 26, 29
   * - Patched
     - 3, 6, 7, 9, 10 (3, 6, 9 and 10 also with the frozen testbench)

The failure belongs to the frozen testbench and its seed, which the ECO leaves as they are, so the
mutant check of the patched copy is a miss of this run. A diagnostic run on a scratch copy with the
``resets`` run's seed changed to 4, which passes on both RTLs, gave the figures below. It is not a
sign-off result.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``mutants-03`` (frozen)
     - Patched copy, seed 4
   * - All modules
     - 28 of 30
     - 28 of 30 (93.3%), one more proved equivalent
   * - Control logic
     - 19 of 20
     - 19 of 20 (95.0%)

The survivors are those of ``mutants-03``: the inverted clock of channel 4's last-crossing gate,
the marker enable of channel 24 and ``bank_age`` without reset. The draw holds no mutant of the
mask gate, whose loss the first ``vectors`` run catches (above).

Not checked
-----------

- Gate-level simulation, equivalence and the layout checks of the ECO belong to the layout.
- The mask runs count for coverage and mutants only: the bench check and a release do not run an
  extra bench.

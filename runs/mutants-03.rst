mutants-03: the control survivors, and the port-3 comparison in any order
=========================================================================

The sign-off command's mutant check ran on the frozen RTL with the testbench of ``bench-03``
(default draw). It caught 28 of 30 mutants over all modules (one more was proved equivalent and
replaced) and 19 of 20 in control logic, against 28 of 30 and 18 of 20 in ``mutants-02``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``mutants-02``
     - This run
   * - Port 3's comparison with port 0 inverted (arbiter, ``later``)
     - caught by the first ``latency`` session only
     - caught by ``latency``, in all four race sessions
   * - ``forwarded_clock`` without reset (control draw)
     - survived, not analysed
     - caught, by every run at power-up
   * - Summer ``bank_age`` without reset (control draw)
     - survived, not analysed
     - survived, equivalent (below)

The arbiter mutant is caught by the race sessions of the ``latency`` run, which restart the
digitizer clocks at fixed offsets from ``clk`` before each start. ``bench-03`` gives the runs with
the sessions first, last and after three lead-ins: the mutant failed all four sessions every time.

Without its reset, ``forwarded_clock`` keeps taking NOT ``clk_div2`` while ``rst_n`` is low, and the
divider is held at 0, so ``trig_clk`` rises at the first falling ``clk`` edge of a reset and stays
high. The check that ``trig_clk`` never rises while ``rst_n`` is low fails on it (``trig_clk rose
7.50 ns after rst_n fell``). The sign-off command names the ``cell_sums`` vectors run, the first
to fail.

The lost reset of ``bank_age`` changes nothing at the pins. The register is read in one place,
``deadline_now = bank_open && bank_age == 88``, so its value matters only while its bank is open.
``bank_open`` is reset, and it is set only in the branch that sees ``open_to``, where ``bank_age``
is loaded with 1 on the same edge. From then on both versions count alike until the bank closes. A
copy of ``tcs_summer`` with a second age register, built as the mutant has it, and the assertion
``!bank_open[b] || shadow_age[b] == bank_age[b]`` was proved by Yosys's temporal induction in one
step (``Induction step proven: SUCCESS!``, 3 s, clock gates replaced by wires). With the shadow's
load at the opening removed, the same proof fails at its base case. The sign-off command's own
proof does not finish within its minute on the whole chip, so the mutant stays a survivor.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - Inverted clock on the clock gate of channel 4's last-crossing register
     - Shows only when a channel is read in the cycle of its own write-back, six grants apart,
       which frames at the specified digitizer rate never allow (``mutants-02``)
   * - Marker enable of the correction stuck at 1 for channel 24
     - Equivalent: a marker carries index 0, so its address is 0, 16, 32 or 48 (``mutants-02``)
   * - Summer ``bank_age`` without reset (control draw)
     - Equivalent, proved above

The check took 5 minutes with 3 threads. The proof script and its copy of the summer live in the
build folder and are not part of the project, so the proof is not repeated by CI.

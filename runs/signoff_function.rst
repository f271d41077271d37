Sign-off: function checks and early checks
##########################################

These are excerpts of the sign-off command's reports on the RTL and on the placed layout of run place-8. The full sign-off has
not run, because the design is not routed.

Bench (run bench-final)
=======================

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 41 s
           note: no run toggles the clock test_clk
   figures: bench_train_start_ns=2.1007e+06 bench_train_end_ns=2.3262e+06 bench_lanes=32 bench_train_bunches=512
            bench_bunch_interval_cycles=55 bench_latency_cycles=25

Mutants (run mutants-2)
=======================

The first mutant run, on the bench before its BIST read-back check, caught 24 of the 30 mutants drawn over all modules (26 are
needed). One survivor held the BIST enable of constrained memory 2 at 0, which no check saw because that memory's fail flag
stays low when it is never compared. The bist run now writes four words of every memory before the BIST and expects the
checkerboard after it, and the errors run covers bunch 2047. The second run passed:

::

   PASS  mutants      2 of 2 items passed, 543 s

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survived
     - equivalent or set aside
     - bar
   * - all modules
     - 26
     - 4
     - 2
     - 26 of 30
   * - control logic
     - 16
     - 4
     - 1
     - 14 of 20

The survivors, and why the bench does not see them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_clkrst.state_open``: reset term inverted
     - The state unit's clock gate stays open outside reset. Its registers keep their values when idle, so only power changes.
   * - ``clip14``: bound 8191 becomes 8190
     - A kick of exactly 8191 clips to 8191 either way, so the outputs are equal. The proof did not finish in its time.
   * - ``bist_ren_q`` of gain memory 7 inverted, of constrained memory 0 stuck at 0, of feedforward memory 7 stuck at 1
     - With the kit's memory model a BIST write that also reads leaves the written word at the output, so the comparison still
       matches. Only a faulty memory would show a BIST that stops reading, and the bench cannot plant one.
   * - ``macro_address[7]`` of feedforward memory 6 inverted
     - Every functional access of that memory goes to the same other word, and the BIST's checkerboard depends only on the
       address's parity, so nothing at the ports changes.
   * - ``u_bist.start_previous`` inverted
     - The BIST starts on the falling edge of ``bist_start`` instead of the rising edge. The bench pulses ``bist_start``, so both
       start. A run that holds ``bist_start`` high until ``bist_done`` would catch it; it is not written yet.
   * - ``u_bist.finished_first`` without reset
     - The flag is rewritten in the first cycle after reset, before any BIST can finish.

Mutants with planted memory faults (runs mutants-3 and mutants-4)
=================================================================

Both runs took ``signoff run signoff/ifb.toml --only bench,coverage,mutants -j 4``, with ``bist_held`` in the bench and
``bist_fault`` as an extra bench. With the plant file in the bench itself, ``signoff run signoff/ifb.toml --only design``
failed on ``bench/inside`` ("2 places where the bench reaches inside the design", its two ``bind`` lines), and with the
extra bench it passes 14 of 14 items. The fault run therefore counts for coverage and mutants but not at a release. In mutants-3 the plant forced a read data bit only. ``bist_held`` caught ``u_bist.start_previous`` inverted and
``bist_fault`` caught ``bist_ren_q`` of constrained memory 0 stuck at 0, but ``bist_ren_q`` of gain memory 7 inverted
survived: that BIST compares write-throughs, which show a read data fault too, and the fault sat in another macro. mutants-4
adds stuck cells, seen by reads only, in one macro of each role and then in every macro, and catches it:

::

   PASS  bench        14 of 14 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 136 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 776 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - run
     - all modules, caught
     - control logic, caught
     - survivors
   * - mutants-3
     - 26 of 30
     - 18 of 20
     - 6
   * - mutants-4
     - 27 of 30
     - 18 of 20
     - 5

The five survivors of mutants-4 and their reasons are listed in the testbench's README, section Limits. A scratch copy of the
RTL with ``macro_bist_ren`` inverted in every wrapper passes ``bist`` and fails ``bist_fault`` on the three stuck cell runs.

Early checks on the placed layout (runs early-1 and early-2)
============================================================

With the func, shift and bist modes (early-1) every early check passed:

::

   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  constrained  26 of 26 items passed, 333 s
           note: timed by set_max_delay alone, with no port budget: bist_mode, cfg_rst_n, rst_n
   PASS  sdc          34 of 34 items passed, 334 s
   figures: timed_endpoints=57889 exceptions=26 excepted_endpoints=354 max_delays_ns=8

With the capture mode added (early-2) one item fails, because the locked limits give ``test_clk`` an entry for the shift mode
only. It stands in ``signoff/pending``:

::

   PASS  constrained  33 of 33 items passed, 347 s
   PASS  exceptions   3 of 3 items passed, 347 s
   FAIL  sdc          43 of 44 items passed, 349 s
           fail uncertainty/capture: test_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.05, 0.6])

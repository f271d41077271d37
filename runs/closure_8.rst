Closure-8: spare setup slack given back to area and power
#########################################################

Closure-7, the first layout with the register port, BIST and sequencer fixes, came out at 62.10% utilization, 3,164 um2 of
cells over the specification's 62% (*Closure-7: register port, BIST and end marker mended, and the routed layout checked in
CI*). Its tree was built of buffers where closure-6's was mostly inverters, setup repair added 9,375 um2 more buffers than in
closure-6, and three trials at the tree step found no smaller tree. RTL, outline, power grid, layer reserves and limits are
closure-7's. This record follows the one flow change that closure-8 adds.

Area recovery at the tree step
==============================

Setup repair at the tree step leaves most paths with slack to spare. The tree step now downsizes the cells of such paths,
keeping the setup margin, before it repairs hold (``repair_timing -recover_power 100 -setup_margin``, commit 5fec9ef). At
the tree step of trial tD (closure-7's placement with this step added) the recovery took the design from 4,700,402 to
4,682,846 um2, with setup +0.451 ns against +0.580 ns. The later repairs gave some of that back, and the final layout holds
16,081 um2 less than closure-7:

.. list-table:: Cell area by group, closure-7 (run n1) against closure-8 (run tD, byte for byte closure-8's final DEF), um2
   :header-rows: 1

   * - group
     - closure-7
     - closure-8
     - change
   * - setup repair buffers
     - 97,194
     - 89,308
     - -7,885
   * - logic
     - 786,180
     - 781,023
     - -5,157
   * - scan cells
     - 18,950
     - 17,171
     - -1,778
   * - flops and latches
     - 918,576
     - 917,622
     - -954
   * - hold cells (by name)
     - 11,360
     - 11,081
     - -279
   * - clock tree
     - 45,413
     - 45,413
     - 0
   * - other buffers and port buffers
     - 69,552
     - 69,526
     - -26
   * - all cells but fill and taps
     - 1,947,225
     - 1,931,144
     - -16,081

The ECO met more setup misses on the routed wires than before (routed -1.145 ns and -50.7 ns TNS at the slow corner,
against -0.267 and -0.385 ns in closure-7), because the downsized cells are more sensitive to the real wires, and repaired
them to +0.054 ns. ``make timing`` on tD gives +0.055 ns setup (func and bist, slow corner, on a path inside the allocation
unit's lanes) and +0.079 ns hold (shift and capture, fast corner), and ``make check-routed`` passes 20 of 20.

.. list-table:: closure-7 against closure-8
   :header-rows: 1

   * - figure
     - closure-7
     - closure-8
   * - cell area (sign-off), utilization
     - 1,947,225 um2, 62.10%
     - 1,931,144 um2, 61.59%
   * - worst setup, hold at sign-off
     - +0.170 ns, +0.108 ns
     - +0.138 ns, +0.119 ns
   * - worst setup, hold (``make timing``)
     - +0.070 ns, +0.069 ns
     - +0.055 ns, +0.079 ns
   * - power at sign-off, workload
     - 96.3 mW
     - 96.2 mW
   * - global-route overflow
     - 63 gcell layers
     - 69 gcell layers (Metal1 9, Metal2 1, Metal3 17, Metal5 42), one track each
   * - hold cells (``make hold-buffers``)
     - 1,361 (11,472 um2)
     - 1,321 (11,204 um2; 1,139 buffers and 182 delay cells)
   * - ``clk`` insertion, slow corner
     - 2.17 to 3.62 ns
     - 2.17 to 3.65 ns
   * - workload power analysed, block drop at 1.25 times (VDD, VSS)
     - 91.9 mW, 8.25 and 6.82 mV
     - 91.8 mW, 8.29 and 6.79 mV
   * - scan shift power analysed, block drop at 1.25 times
     - 84.4 mW, 6.54 and 4.58 mV
     - 84.1 mW, 6.56 and 4.60 mV
   * - worst current density at 1.25 times
     - 10.3% (Metal5), vias 9.1%, taps 3.9%
     - 10.3% (Metal5), vias 9.3%, taps 3.9% (18.88 mA)

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 5fec9ef, empty HOME, 8 threads. Its final DEF is byte for
byte tD's. The project's own checks passed (``make check-routed`` 20 of 20, scan chains 901 to 902 flops, scan flush,
four-state resets, equivalence, gate-level workload, grid analyses and refusals, views), and the whole sign-off run
signoff-closure8 ended in SIGNOFF PASS, DRC with the extra rules::

  PASS  size         2 of 2 items passed, 25 s
  PASS  bench        15 of 15 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 281 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  crossings    12 of 12 items passed, 424 s
  PASS  slack        72 of 72 items passed, 504 s
  PASS  mutants      2 of 2 items passed, 514 s
  PASS  gatesim      20 of 20 items passed, 806 s
  PASS  power        4 of 4 items passed, 1105 s
  PASS  ir           2 of 2 items passed, 1246 s
  PASS  routing      6 of 6 items passed, 1389 s
  PASS  lvs          11 of 11 items passed, 1519 s
  PASS  rtl          7 of 7 items passed, 1703 s
          note: not a full proof: 2364 of 49102 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3913 s
  SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.138 ns, hold +0.119 ns, power 96.2 mW, cell area 1,931,144 um2 (61.59% of the
core less the macros, within the 62%), 0 DRC and router violations, ``clk`` arrival 2.97 ns at the slow corner. Mutants
caught 27 of 30 and 19 of 20 with the same four survivors as closure-7. The row ``utilization`` is removed from
``signoff/pending``.

CI run ci-20 (``.ci/run`` on a clean clone of commit 5fec9ef with an empty HOME) passed 17 of 17 steps in 904 s, and ci-21
on 52666f9 17 of 17 in 883 s. After the corner-case bench took its address functions from the bench package, so-c8-func
(``signoff run --only lock,design,bench,coverage,mutants`` at 075e5a1) gave the same bench, coverage and mutant figures
as so-c7-func, and ci-22 on 7533332 passed 17 of 17 steps in 841 s. Each of these CI runs rebuilt closure-8's final DEF
byte for byte.

Not checked or left open
========================

- The overflow, 69 single-track gcell layers, stays in ``signoff/pending`` (row ``groute-overflow``).
- Sign-off power fell by 0.1 mW only (96.3 to 96.2 mW). Why the recovery gave back so little power, and the buffer tree's
  share, were not traced.
- No release run was made on closure-8.
- The recovery hands the spare slack to area, so more paths sit near the setup margin after routing. The ECO repaired them,
  and the sign-off slack is positive, but the margin for later changes is smaller.

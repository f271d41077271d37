Closure-7: register port, BIST and end marker mended, and the routed layout checked in CI
##########################################################################################

Three faults of the RTL of release 1.2 (commit f86dda6) were found at the ports of ``ifb``, at 32 and at 16 lanes, and one gap
of CI. This record follows the fixes, the bench that shows them, the new check of the routed layout and the layout built with
them, closure-7. Outline, power grid, layer reserves, flow settings and limits are those of release 1.2 (closure-6).

Faults and fixes
================

Register port (commit 8631fd6). A transfer was released only when ``cfg_req`` was sampled low at two edges. At the first
edge that sampled it low, the request level was still high, so the served flag was set without looking at ``cfg_req``, and
``cfg_ack`` was set again by the arrival, which had priority over its clear. If ``cfg_req`` was high at the next edge, the
served flag (and in the second case below ``cfg_ack``) stayed set for good and no request was taken again until
``cfg_rst_n``. Two requesters met it while keeping to the handshake: one that raises its next request in the cycle after it
sees ``cfg_ack`` low, after ``rst_n`` had cleared ``cfg_ack`` in the acknowledge window, and one that raises ``cfg_req``
again while ``cfg_ack`` is still high, which the specification allows ("taken only after ``cfg_ack`` has fallen"). The
served flag is now set only on a high sample of ``cfg_req``, and a low sample clears ``cfg_ack`` ahead of an arrival. An
arrival can then no longer raise ``cfg_ack`` for a request that was dropped, so such an arrival clears the request level
itself, and a requester that gives up its request while ``rst_n`` is low does not hold the port.

BIST cut by ``bist_mode`` (commit 4e9fe2e). The BIST clock gate was opened by the synchronized ``bist_mode`` alone, so a
run cut by ``bist_mode`` stopped with the controller busy, and the macros, which return to the table path only when
``bist_mode`` is low and the BIST is idle, stayed with the BIST until ``bist_mode`` rose again or ``rst_n``. The gate now
stays open while the BIST is busy. A run whose synchronized ``bist_mode`` is low is abandoned: the controller leaves it
through its drain and leave guard cycles around A_BIST_EN and raises no ``bist_done``. Busy also covers the two cycles in
which the done flag settles, so the gate cannot close on it. Run bist-1 (``make probe-bist-abandon``, a probe of the
controller alone, ``sim/probe/bist_abandon_tb.sv``), with the synchronized ``bist_mode`` falling at 33 points of a run (1 to
25,618 cycles), found it idle at most four cycles after the edge that first sees ``bist_mode`` low, with the memory enables
low from the second cycle and A_BIST_EN low from the fourth, and ``bist_done`` low in every case but the last, where the run
had already ended::

  abort after 25614 cycles: idle 3 cycles after the first edge that samples it low, ... done 0
  abort after 25618 cycles: idle 1 cycles after the first edge that samples it low, ... done 1
  FIGURE idle_cycles_worst 4

Run access-1 (``make probe-access-time``, ``sim/probe/access_time_tb.sv``, on the RTL of commit 4e9fe2e) measured the access
times that the specification now gives, counted from the ``cfg_clk`` edge after which ``cfg_req`` is high to the edge after
which ``cfg_ack`` is high, over 200 accesses of each kind with ``cfg_clk`` at 20.026 ns drifting against ``clk``::

  FIGURE access_cycles idle, control register: 5 to 5
  FIGURE access_cycles idle, unused address: 5 to 5
  FIGURE access_cycles idle, table write: 7 to 7
  FIGURE access_cycles idle, table read: 7 to 7
  FIGURE access_cycles back to back, table write: 9 to 10
  FIGURE access_cycles back to back, table read: 9 to 10

Back to back, the requester raises the next request at the first edge after it sees ``cfg_ack`` low. The same probe with
``cfg_clk`` at 20.000 ns and five start offsets gave the same idle figures and 9 to 10 back to back. No run here saw the 8
cycles at some phases that the first account of the access time gave. The probes only measure; they are not checks, and no
run saw them fail.

End marker during a delayed start (commit 4e9fe2e). While a start marker waited for a table access, an end marker cleared
the armed flag, which was not set yet, and the start then armed the train. The sequencer now holds such an end marker and
clears the armed flag in the cycle after the train starts. A later start marker in the wait drops it. Bunch 0's kick set is
put out as after an undelayed start.

The documents now say how each of these cases ends (specification, *Requests that meet* and *Memory BIST*).

Corner-case bench
=================

The bench ``ifb_tb_cases`` (``tb/README.rst``, Corner-case bench) was written from the specification in a file of its own,
since the main bench files are held fixed. Its four runs, in the simulator and with Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of f86dda6
     - RTL of 4e9fe2e
   * - ``regport_turnaround``
     - FAIL: the read of 0x8004 raised while ``rst_n`` was low is never acknowledged
     - PASS (252 resets swept, 5 on the exact case)
   * - ``regport_reraise``
     - FAIL: ``cfg_ack`` stays high when the request rises again, 19 acknowledges for 20 accesses
     - PASS
   * - ``bist_abort``
     - FAIL: ``STATUS`` reads 0x00000008 40 cycles after each of 9 falls of ``bist_mode``
     - PASS (falls 1 to 25,000 cycles into the run, then a full run with ``bist_done`` and no fail flag)
   * - ``end_delayed_start``
     - FAIL: a train is left armed, bunch 0 is accepted and bunch 1's kicks are put out
     - PASS (starts delayed 1, 2 and 3 cycles, each with every end marker offset up to the delay)

All four also pass at 16 lanes. The locked bench's eleven runs pass on the new RTL unchanged. The mutant run so-c7-func
(``signoff run --only lock,design,bench,coverage,mutants`` at commit 0deb863) gave bench 15 of 15, lines 99.5% and branches
98.8% (98.2% and 97.9% by the design's own bench), and mutants 27 of 30 and 19 of 20 (26 of 30 and 18 of 20 by the design's
own bench). The bench's limits are listed in its README.

The routed layout in CI
=======================

The routing stage counted router violations and unrouted nets into ``reports/route_summary.txt``, but nothing read the
counts, the ECO routed again and recorded its slack unchecked, and CI ran no timing of the routed layout. A landing with an
unrouted net, a router violation or negative slack therefore passed every CI step. The ECO now writes the same counts
(``reports/eco_route_summary.txt``), and ``make check-routed`` runs the routed, extracted timing of every mode at both
corners (``make timing``) and fails on a nonzero count or a negative setup or hold slack that ``signoff/pending`` does not
list, and on a missing count, mode or unreadable line. Its tests (``tests/test_check_routed.py``) see it fail on each kind of
miss. CI runs it beside the other checks of the final layout, and ``make signoff`` runs it among the project's own checks.
On run n1 (the layout of closure-7) it passed 20 of 20 items in 11 minutes at 8 threads.

Layout
======

Run base rebuilt commit f86dda6 on this machine (``make final``, 8 threads): its final DEF is byte for byte closure-6's (md5
978b9b06), so the flow still repeats exactly, and ``make timing`` on it gives closure-6's column below. Run n1 is the flow
at 8 threads on the RTL with the three fixes. Closure-7 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 0deb863 with an empty HOME, and its final DEF is byte for byte n1's.

.. list-table:: closure-6 (release 1.2) against closure-7
   :header-rows: 1

   * - figure
     - closure-6
     - closure-7
   * - synthesized cells (``reports/synth_cells.rpt``)
     - 102,670
     - 102,581
   * - clock tree buffers (``reports/cts_tree.rpt``) and sinks
     - 2,775, 14,472
     - 2,612, 14,475
   * - global-route overflow
     - 7 gcell layers
     - 63 gcell layers (Metal1 10, Metal2 1, Metal3 23, Metal4 1, Metal5 28), one track each
   * - router violations, unrouted nets (route and ECO)
     - 0, 0
     - 0, 0
   * - worst setup, hold (``make timing``, every mode and corner)
     - +0.203 ns (func and bist, slow), +0.074 ns (shift and capture, fast)
     - +0.070 ns (func and bist, slow), +0.069 ns (shift and capture, fast)
   * - worst setup, hold at sign-off
     - +0.293 ns, +0.112 ns
     - +0.170 ns, +0.108 ns
   * - cell area (sign-off), utilization
     - 1,927,370 um2, 61.47%
     - 1,947,225 um2, 62.10%
   * - power at sign-off, workload
     - 92.7 mW
     - 96.3 mW
   * - hold cells (``make hold-buffers``)
     - 1,676 (13,975 um2), ports 680
     - 1,361 (11,472 um2), ports 233
   * - ``clk`` insertion, slow corner
     - 2.14 to 3.38 ns
     - 2.17 to 3.62 ns
   * - workload power analysed, block drop at 1.25 times (VDD, VSS)
     - 88.4 mW, 9.11 and 6.95 mV
     - 91.9 mW, 8.25 and 6.82 mV
   * - scan shift power analysed, block drop at 1.25 times
     - 83.0 mW, 6.91 and 4.46 mV
     - 84.4 mW, 6.54 and 4.58 mV
   * - worst current density at 1.25 times, taps
     - 11.2% (vias), taps 3.8%
     - 10.3% (Metal5), vias 9.1%, taps 3.9% (18.91 mA)

The worst setup path of n1 runs from the ``bist_mode`` synchronizer (``u_seq.u_bist_sync.stage2_q``) to the allocation
unit's kick registers (``u_alloc.kick_q[27]``, +0.070 ns at the slow corner), the output blocking that every kick register
reads. The synchronized ``bist_mode`` now also feeds the BIST gate's enable and the controller. The margin is smaller than
closure-6's, and was not worked on, since the path meets its target.

Global routing overflows in 63 gcell layers, against closure-6's 7. Of the 55 gcells, 33 lie in one column of the corridor
between G2 and C0 (x 2,260 to 2,330 um, y 1,150 to 1,290 um), 14 at the west end of the south channel between G7 and FF7
(x about 1,180 um), and 8 elsewhere. Every one is a single track, and detailed routing clears them with no violation. The
same corridors were the hot spots of closure-4. The RTL change moved the placement, and no cause beyond that was traced. The
row ``groute-overflow`` of ``signoff/pending`` gives the new figure.

Cell area
=========

Sign-off gives closure-7 1,947,225 um2 of cells, 62.10% of the core less the macros, 3,164 um2 over the specification's 62%
(closure-6: 1,927,370 um2, 61.47%). Counted by the instance names of the final DEFs of base and n1 (cells' LEF sizes):

.. list-table:: Cell area by group, closure-6 (run base) against closure-7 (run n1), um2
   :header-rows: 1

   * - group
     - closure-6
     - closure-7
     - change
   * - clock tree (2,717 and 2,563 cells)
     - 37,041
     - 45,413
     - +8,372
   * - setup repair buffers (12,220 and 12,845)
     - 87,819
     - 97,194
     - +9,375
   * - logic
     - 782,698
     - 786,180
     - +3,482
   * - flops and latches (14,415 and 14,417)
     - 917,312
     - 918,576
     - +1,265
   * - hold cells (1,668 and 1,354 by name)
     - 13,849
     - 11,360
     - -2,489
   * - other buffers, scan and port buffers
     - 88,653
     - 88,502
     - -151
   * - all cells but fill and taps
     - 1,927,372
     - 1,947,225
     - +19,853

The tree builder made closure-6's tree mostly of inverters (1,148 sg13g2_inv_4 of 2,775 cells) after its trial of skew on
purpose found area to gain (CTS-0911: "299 ps are kept back ... for a tree with skew on purpose"). On closure-7's placement
the same trial found none ("a gain of -8.94 % of the cells' area"), and the tree came out of buffers (1,672 sg13g2_buf_4 and
591 sg13g2_buf_8 of 2,612). The worst path at placement is the output blocking of the allocation unit's kick registers
(``u_seq.expected_q[11]`` to ``u_alloc.kick_q[23]``, -1.70 ns with ideal clocks, against -0.95 ns on a feedforward path in
closure-6), and after routing it starts at the synchronized ``bist_mode``, which the output blocking also reads. Where the
extra setup buffers sit was not traced.

Three trials from closure-7's placement, each at the tree step, none kept:

.. list-table::
   :header-rows: 1

   * - trial
     - change to the tree step
     - outcome
   * - tA
     - ``-may_skew 0.2``, to ask for skew on purpose as closure-6 had it
     - the same tree report, messages and cell area as n1 at the tree step; stopped there
   * - tB
     - ``-tree_buf`` and ``-sink_clustering_buffer`` of sg13g2_inv_4 and inv_8 alone, closure-6's cells
     - no tree: CTS-0900, the tree of ``test_clk`` does not reach its root
   * - tC
     - ``-sink_clustering_buffer sg13g2_inv_4``, closure-6's leaf drivers
     - skew on purpose taken (357 ps kept back), 3,529 tree cells, and 5,328 um2 more than n1 after the tree step's repairs

The miss stood in ``signoff/pending`` as row ``utilization`` with its figure until the next layout, closure-8, gave the
spare setup slack back to area (*Closure-8: spare setup slack given back to area and power*).

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0deb863, empty HOME, 8 threads: the project's own checks
passed (``make check-routed`` 20 of 20, scan chains, scan flush, four-state resets, equivalence, gate-level workload, grid
analyses and refusals, views), and the whole sign-off run signoff-closure7 ended in SIGNOFF PASS, DRC with the extra rules::

  PASS  size         2 of 2 items passed, 22 s
  PASS  bench        15 of 15 items passed, 39 s
  PASS  coverage     3 of 3 items passed, 271 s
  PASS  equiv        6 of 6 items passed, 306 s
  PASS  crossings    12 of 12 items passed, 356 s
  PASS  slack        72 of 72 items passed, 512 s
  PASS  gatesim      20 of 20 items passed, 832 s
  PASS  mutants      2 of 2 items passed, 867 s
  PASS  clocks       26 of 26 items passed, 973 s
  PASS  power        4 of 4 items passed, 1096 s
  PASS  ir           2 of 2 items passed, 1270 s
  PASS  routing      6 of 6 items passed, 1347 s
  PASS  lvs          11 of 11 items passed, 1594 s
  PASS  rtl          7 of 7 items passed, 1730 s
          note: not a full proof: 2362 of 49102 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3990 s
  SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.170 ns (func and bist, slow corner), hold +0.108 ns (shift and capture, fast
corner), power 96.3 mW for the workload (closure-6: 92.7 mW), 102,561 synthesized cells, 14,417 registers, 0 DRC
violations, 0 router violations, ``clk`` arrival 2.97 ns at the slow corner. Mutants caught 27 of 30 and 19 of 20, with the
same four survivors as so-c7-func.

CI run ci-18 (``.ci/run`` on a clean clone of commit 63baa01 with an empty HOME) passed 17 of 17 steps in 846 s, the new
routed layout check among them (541 s beside the other checks of the final layout).

Not checked or left open
========================

- The overflow rise from 7 to 63 gcell layers was not traced beyond its places.
- Utilization is 0.10 points over the specification's 62%, which closure-8 recovers.
- Sign-off power rose by 3.6 mW (92.7 to 96.3 mW) with the buffer tree and the repairs. The shares were not traced.
- The detailed power tables, tap currents and drop maps of *Yellowtail-IFB power and supply integrity* stay closure-6's; only
  its summary gives closure-7's figures.
- No release run (``--release``) was made on closure-7.
- Of the corner-case bench's limits, see its README.

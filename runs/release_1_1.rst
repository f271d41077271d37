Release 1.1: channel, hold buffers and read-back
################################################

Release 1.0 (commit 727b1f5, layout closure-2) signed off with global routing overflowing in the channel between FF1 and FF4,
which only detailed routing cleared, and with 2,643 hold buffers whose three largest classes had known causes. This record
follows release 1.1 on the same outline, power grid, limits and testbench: what the channel carried, what was changed and why,
the runs that decided each change, and the figures against closure-2. Every figure names its run.

Starting point
==============

The machine had been replaced, so the flow of 727b1f5 was built again first (run base-1: ``make gds`` on 8 threads). Its global
routes overflow exactly as closure-2's (Metal1 210, Metal2 5, Metal3 714, Metal4 56 and Metal5 729 gcells), and ``make
hold-buffers`` counts the same 2,643 buffers in the same classes, so base-1 stands for closure-2 where a figure of the layout
itself is needed.

What crosses the channel
========================

``make channel-nets`` (``scripts/channel_nets.py``) reads a routed DEF and takes every net with wire in the box between two
facing memories, here FF1 and FF4. It follows each net back through the cells that have no hierarchical name (the synthesized
logic and the flow's buffers) to the registers, memories and ports that drive it, and forward to those it reaches, and sums
the wire inside the box by the unit of the driving register. On base-1's final DEF (the channel is 784 x 81 um):

.. list-table:: base-1, wire in the FF1-FF4 channel by the unit that drives it (routed DEF)
   :header-rows: 1

   * - driving unit
     - nets
     - wire in the channel (um)
   * - FF4 wrapper
     - 520
     - 65,236
   * - FF0 wrapper
     - 362
     - 60,791
   * - FF1 wrapper
     - 451
     - 59,949
   * - FF3 wrapper
     - 231
     - 47,829
   * - sequencer (``u_seq``)
     - 154
     - 27,637
   * - not traced to a register within 12 cells
     - 173
     - 22,188
   * - register-port registers (``u_csr``)
     - 124
     - 13,942
   * - clock tree
     - 67
     - 10,824
   * - BIST controller
     - 25
     - 8,049
   * - others (C0 wrapper, ports, FF2, FF5 to FF7, gain wrappers, allocation)
     - 139
     - 13,986
   * - total
     - 2,246
     - 330,255 (Metal3 129,606, Metal5 115,536)

A third of the wire belongs to FF0 and FF3, whose pins do not face this channel at all. Their read data cross it on the way to
three consumers that placement had put in the east column gap: the wrapper's own BIST compare (``bist_mismatch``, 64 data bits
compared in quarters), the feedforward read-out in the sequencer (a four-way select of each 16-bit field into ``feedforward_q``)
and the table read-back (``table_rdata_q``, one OR of all 20 memories' selected halves). The largest groups:

.. list-table:: base-1, the largest groups of nets in the channel
   :header-rows: 1

   * - nets
     - wire (um)
     - from
     - to
   * - 56
     - 23,775
     - FF3 read data (``rdata``)
     - its BIST compare, ``feedforward_q``, ``table_rdata_q``
   * - 39 + 40
     - 17,754 + 12,569
     - FF0 read data
     - its BIST compare, ``feedforward_q``, ``table_rdata_q``
   * - 109
     - 16,246
     - FF1's data pins
     - FF1's read register
   * - 45 + 31
     - 13,435 + 10,772
     - FF1 and FF4 write data registers
     - their memories' data pins, each bit to two pins 390 um apart
   * - 32 + 9
     - 8,000 + 3,250
     - FF0 read-back
     - ``table_rdata_q``

The worst setup paths of 1.0 are those same reads (``gen_ff[4].u_ff.rdata[2]`` to ``u_seq.table_rdata_q[2]``, +0.076 ns in
``make timing`` and +0.166 ns at sign-off on closure-2).

Changes
=======

.. list-table::
   :header-rows: 1

   * - change
     - where
     - reason
   * - the read-out registers of FF0 to FF5 held in front of their data pins during global placement: each
       ``feedforward_q`` bit at the mean position of the four pins that feed it, each quarter's BIST mismatch flag at its 16
       pins, the other BIST check and read-back select registers at the middle of the pins; released before legalization
     - ``flow/place_anchors.tcl``
     - the logic between the pins and these registers is then placed by the pins, and only the 16-bit fields leave the
       channel. Anchors on FF6, FF7 and the gain and constrained wrappers were tried and taken out: their read-out was not
       seen in a crowded channel, and on FF6 and FF7 they moved logic into the south channel (run expN)
   * - the table read-back in two register stages, grouped by the places of the memories (FF0 and FF3, FF1 and FF4, FF2 and
       FF5, the eight memories facing the centre band, the six in the south channel), and the table read register held at
       the top of the band in the west column gap, next to the register port's logic
     - ``rtl/ifb_seq.sv`` (commit cbcbaa2), ``flow/place_anchors.tcl``
     - the single 20-way OR let synthesis pair memories from anywhere, so its gates could not be placed by their memories and
       the read-back of FF0, FF2, FF3 and FF5 crossed the channel (runs expB, expD). A table read is acknowledged one cycle
       later; the macros are freed at the same edge, and the register port's specification bounds no table read between
       trains
   * - north channel 110 um instead of 80 (centre band 622 um instead of 652)
     - ``NORTH_CHANNEL`` in the ``Makefile``
     - with the read-out in place, the 80 um channel still overflowed between FF1 and FF4 (runs expE, expK): six memories'
       data, write and BIST pins face it. 100, 125 and 140 um were tried (runs expC, expG, expF); above 110 um the band
       beside C0 overflowed instead
   * - placement density 0.72 instead of 0.78
     - ``PLACE_DENSITY``
     - the remaining overflow at 110 um sat in the band beside C0, inside the allocation unit's multipliers packed at the bin
       density of 0.78 (run expL, counted with ``scripts/channel_nets.py`` between C0 and G2); 0.72 spread them on 5 threads (run
       expN). On 8 threads it did not help: closure-3 at 0.72 has 336 overflowing gcell layers against expL's 316 at 0.78,
       since the allocation unit then spreads up the die's east edge. The change stayed for want of time to run 0.78 again;
       it is listed below as not shown to help
   * - every net routed again after the repair on the global routes
     - ``flow/groute.tcl``
     - the incremental route fits the repaired nets around the others: in run expN it left 139 overflowing gcell edges where
       the first route had 58, and the full route after it 52
   * - scan chains ordered again by clock leaf after the tree, inside each run of flops between fixed points (the chain's ends,
       the flops beside a lockup latch, a change of clock edge); lengths, lockups and ends unchanged
     - ``flow/scan_reorder.tcl``
     - hold cause 1: links between leaves carry the skew and the derates' spread
   * - the clock gates of the lane array and the state unit hung on one net
     - ``flow/cts_gate_balance.tcl``
     - hold cause 2: the 528 direct links from ``pair_sum_q`` to ``transport_q`` cross two gated branches that part near the root
   * - the input port registers within 600 um of their median (the 256 BPM data registers) on a clock tree of their own,
       tapped where it puts them a tenth of the mean arrival early
     - ``flow/cts_port_clock.tcl``
     - hold cause 3: the budgets count from the mean arrival; see the hold section
   * - a placement density cap of 45% and 55% in the FF1-FF4 channel
     - tried, taken out (commit a8b461e)
     - more overflow than without it and setup lost (runs expH, expI)

Runs at global routing
======================

Each run below is the flow from synthesis to global routing in a build folder of its own, judged by the overflow after the
repair on the global routes (gcells, by layer) and by where the overflowing gcells lie. The thread count is given, since a
different count gives a slightly different placement.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - what it adds or changes
     - overflow Metal1 / 2 / 3 / 4 / 5
     - setup after repair (ns)
     - where
   * - base-1
     - 8
     - the flow of 1.0
     - 210 / 5 / 714 / 56 / 729
     - -0.950
     - of 1,002 overflowing gcells in the congestion report, 900 in the FF1-FF4 channel
   * - expA
     - 7
     - read-out anchors on all wrappers, chain reorder, 80 um
     - 58 / 1 / 258 / 12 / 276
     - +0.250
     - FF1-FF4 channel
   * - expB
     - 7
     - port clock tree, gate balance, 110 um
     - 34 / 2 / 115 / 4 / 126
     - +0.174
     - the channel holds register-port logic and the read-back of every FF memory
   * - expC
     - 7
     - as expB, 100 um
     - 56 / 2 / 135 / 4 / 221
     - +0.313
     - FF1-FF4 channel
   * - expD
     - 7
     - table read register anchored, 110 um
     - 8 / 2 / 30 / 11 / 58
     - +0.243
     - FF1-FF4 channel 39, band beside C0 23
   * - expE
     - 7
     - as expD, 80 um
     - 32 / 5 / 172 / 16 / 228
     - +0.250
     - FF1-FF4 channel
   * - expF
     - 7
     - as expD, 140 um
     - 5 / 0 / 63 / 2 / 106
     - +0.009
     - band beside C0 73, FF1-FF4 channel 24
   * - expG
     - 7
     - as expD, 125 um
     - 8 / 1 / 40 / 5 / 73
     - +0.171
     - FF1-FF4 channel 41, band beside C0 37
   * - expH, expI
     - 7
     - as expD, density cap 45% and 55% in the channel
     - 30 / 11 / 67 / 51 / 77 and 19 / 10 / 48 / 19 / 76
     - -0.098, -0.162
     - spread
   * - expJ
     - 5
     - read-back in two stages, 110 um
     - 9 / 0 / 72 / 2 / 109
     - +0.328
     - band beside C0 92, FF1-FF4 channel 8
   * - expK
     - 5
     - as expJ, 80 um
     - 24 / 17 / 73 / 17 / 133
     - +0.337
     - north channel 74, band beside C0 131
   * - expL
     - 8
     - as expJ, anchors on the feedforward wrappers only
     - 19 / 2 / 107 / 8 / 180
     - +0.126
     - band beside C0 193 (allocation unit), north channel 4
   * - expM
     - 4
     - as expL, 120 um
     - 15 / 39 / 61 / 2 / 96
     - -0.245
     - band
   * - expN
     - 5
     - as expL, density 0.72, every net routed again after the repair
     - 4 / 0 / 18 / 1 / 29
     - -0.015
     - south channel by FF7 20, band 27, north channel 3
   * - expQ
     - 5
     - as expN, density 0.68
     - 4 / 0 / 20 / 2 / 21
     - -1.936
     - spread; setup lost in the full route
   * - expS
     - 6
     - the flow of e81ff44 at 100 um
     - 7 / 18 / 45 / 20 / 83
     - +0.249
     - spread
   * - expT
     - 6
     - flow-18's clock tree stage, global routing without timing-driven nets
     - 20 / 45 / 80 / 46 / 124
     - -0.200
     - as flow-18, with setup lost; not kept
   * - expU
     - 7
     - the flow of e81ff44 with chains ordered leaf by nearest leaf
     - 32 / 46 / 80 / 49 / 128
     - +0.248
     - as flow-18; chain wire 275.3 -> 291.0 mm; not kept
   * - flow-18 (closure-3a)
     - 8
     - the flow of commit e81ff44
     - 20 / 48 / 75 / 46 / 107
     - +0.125
     - of 232 overflowing gcells: east die edge beside C2 and G5 88, south channel by FF6 and G6 68, band beside C0 45,
       FF1-FF4 channel 3
   * - closure-3
     - 8
     - the release flow (commit dc62220): the port registers' tree only over the registers near the BPM inputs
     - 26 / 45 / 82 / 48 / 135
     - +0.245
     - of 256 overflowing gcells: east die edge beside C2 and G5 88, south channel by FF6 and G6 78, band beside C0 65,
       FF1-FF4 channel 9

The overflow depends on the placement draw, which the thread count changes: the same flow gave 52 overflowing gcell edges on
5 threads (expN) and 384 on 8 (flow-18). What the changes removed is the systematic overflow of the FF1-FF4 channel: in every
run with the read-out anchored, the read-back in two stages and a 110 um channel, that channel kept 3 to 9 overflowing gcells,
against 900 in base-1. What is left lies elsewhere and moves with the draw. In closure-3 (as in flow-18) the three places are the die edge east
of C2 and G5, where nets between the allocation unit and the south-east channel run up the 20 um margin outside the core
(vertical, 57 wires on 49 tracks), the mouth of the south channel by FF6 and G6 (G6's read data to its lane groups in the west
gap and FF6's read data), and the band beside C0 (the allocation unit's multipliers). At the density of 0.72 the allocation
unit spreads from C0 and C1 into the east column gap and round C2 and C3 (``doc/layout_floorplan.png``), which is what sends
its nets up the die edge. The goal of no overflow on any layer is
**not met**. Detailed routing clears it (0 router violations, 0 unrouted nets in closure-3, as in closure-2).

The channel after the changes
=============================

``make channel-nets`` on closure-3's final DEF (the channel is now 784 x 111 um):

.. list-table:: wire in the FF1-FF4 channel by the unit that drives it, routed DEF
   :header-rows: 1

   * - driving unit
     - base-1 (80 um), nets / wire (um)
     - closure-3 (110 um), nets / wire (um)
   * - FF0 and FF3 wrappers
     - 593 / 108,620
     - 9 / 2,172
   * - FF1 and FF4 wrappers
     - 971 / 125,185
     - 1,364 / 111,197
   * - sequencer (``u_seq``)
     - 154 / 27,637
     - 704 / 107,568
   * - register-port registers (``u_csr``)
     - 124 / 13,942
     - 101 / 15,487
   * - clock tree
     - 67 / 10,824
     - 131 / 14,080
   * - BIST controller
     - 25 / 8,049
     - 48 / 16,337
   * - others and not traced
     - 312 / 35,998
     - 467 / 28,152
   * - total (Metal3, Metal5)
     - 2,246 / 330,255 (129,606, 115,536)
     - 2,824 / 294,995 (124,304, 107,988)

The read data of FF0 and FF3 no longer cross the channel. The sequencer's share is now the read-out of FF1 and FF4 that
belongs there: the anchored ``feedforward_q`` bits on their way to the allocation unit (51 nets, 17,525 um) and the read-back
group registers on their way to the table register (71 nets, 15,719 um). The channel is 37% taller and carries 11% less wire.

Hold buffers
============

``make hold-buffers`` counts the hold buffers of a final DEF by the class of path they serve (*Hold buffers and the ECO's hold
margin* in ``runs/``), now also by the registers at either end. Base-1 gives closure-2's counts; closure-3 is the release layout
of 1.1. The margins are those of 1.0: 0.1 ns at the clock tree and on the global routes (slow corner), 0.05 ns in the ECO
(both corners).

.. list-table:: hold buffers by class
   :header-rows: 1

   * - class
     - closure-2 (base-1)
     - flow-18 (e81ff44)
     - closure-3
     - change against closure-2
   * - scan shift
     - 1,155
     - 682
     - 616
     - -539
   * - scan enable
     - 54
     - 45
     - 45
     - -9
   * - register port
     - 237
     - 97
     - 152
     - -85
   * - ports
     - 850
     - 400
     - 208
     - -642
   * - register to register, no logic
     - 344
     - 328
     - 247
     - -97
   * - other
     - 3
     - 319
     - 341
     - +338
   * - total
     - 2,643
     - 1,871
     - 1,609
     - -1,034

**Scan links between leaves.** The chains were ordered again after the tree (``flow/scan_reorder.tcl``). In closure-3 the links
between two leaves fell from 6,361 to 2,427 and those with hold buffers from 647 to 257; no link on one leaf has a buffer. The
reorder added 299 long-link buffers and removed 101. The chains keep 900 to 901 flops, ``make check-scan`` traces them and
``make scan-flush-final`` flushes them in closure-3's own checks. The buffers left sit where a chain changes leaf, 62 of them
from ``u_bpm.first_q`` into ``u_lanes.operand_q``.

**Port inputs.** The 256 ``bpm_data`` registers now hang on a tree of 37 buffers in three levels, tapped where it clocks them
at 2.265 ns against a mean of 2.529 ns at the slow corner (a tenth early; sign-off's clock window for port registers is 300 ps).
The other 24 registers that an input port reaches through buffers only (BPM bunch and valid, the markers, the BIST-mode
synchronizer, the kick limits) lie more than 600 um from the BPM registers and stay on the main tree: with all 280 on one tree
(flow-18), a leaf spanned the die, its 16 clock pins reached 304 ps of slew at the typical corner, and sign-off's clocks check
failed (run closure-3a, below). ``bpm_data`` into ``u_bpm.data_q`` needed 828 buffers and needs 23. The 208 left are mostly on
outputs: ``cfg_rdata`` (109), ``bist_fail`` (43), and ``kick_limit`` into ``u_alloc.limit_q`` (27). Outputs count from the mean
arrival as inputs do, and an output register on an early branch needs the difference as data delay; output registers were not
moved.

**Lane array to state unit.** The two clock gates now hang on one net (``flow/cts_gate_balance.tcl``), and 208 buffers remain
on ``pair_sum_q`` to ``transport_q`` (316 before). On base-1 the two gates' outputs already arrived within 0.05 ns of each other
at the fast corner (0.563 and 0.607 ns early), and the registers' median clock arrivals were 0.973 and 0.970 ns (early): the
0.22 ns of flow-6 (*Hold buffers and the ECO's hold margin*) had gone with the later trees. What the links still need is the
derates' spread on the parts of the two gated trees below the gates, which share nothing, as any two registers on different
leaves do; one net above the gates shares only the path down to them. The cause that remains is the two separate gated trees;
it was not removed.

**Register port and other.** The other class rose from 3 to 341 and the register port class fell from 237 to 152. Nearly all
the other buffers sit on the crossings from the ``cfg_clk`` side into the ``clk`` side of the register port (``u_cfg.held_address``
and ``held_wdata`` through the request decode into ``u_csr.request_address_q`` and ``request_wdata_q``), timed in shift and
capture, where both sides run on ``test_clk`` through muxes of their own. In 1.0 the ``cfg_clk`` side was clocked 0.25 ns after
the mean, which cost the ``cfg`` port inputs their buffers and gave these crossings time. In flow-18 both sides arrive at the
mean (at the fast corner ``held_address[14]`` at 1.233 to 1.393 ns, ``request_address_q[14]`` at 1.223 to 1.414 ns, mean
1.325 ns), so the crossing needs the derates' spread over two trees that share only the ``test_clk`` port. Together the two
classes went from 240 to 493 buffers. The cause is the two trees under one test clock; it was not removed, and it makes this
figure worse than 1.0's. No single change of this release was found to cause it: the balance between the two trees follows from
the whole clock tree and placement, and keeping the 1.0 way here would mean taking back the changes that removed 1,034 buffers
in all. That was not tried; the ``cfg_clk`` tree was not balanced on its own either.

Sign-off runs
=============

**closure-3a** was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e81ff44 (empty build folder and HOME, 8 threads).
Its final DEF is byte for byte flow-18's. The own checks that ran passed (floorplan and pins, scan chains, the scan flush and its
broken case, the four-state resets, the equivalence proof); sign-off's lock, design, size, bench, placement, coverage,
structure, grid, antenna, equiv, macros, crossings, parasitics, electrical, mutants, corners, slack, gatesim, constrained and
sdc checks passed, and its clocks check failed:

::

   FAIL  clocks       22 of 26 items passed, 2093 s
           fail slew/func/typ_1p20V_25C: 304.33 ps (at most 150), u_seq.u_bist_sync.stage1_q$_DFF_PP0_/CLK; 16 of 14428 pins over

The 16 pins were the leaf of the port registers' tree that joined BPM bunch registers at the west with the marker and
BIST-mode registers in the north and centre. The run was stopped there, and commit dc62220 keeps that tree to the BPM
registers.

**closure-3** is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of dc62220 (empty build folder and HOME, 8 threads).
Its final DEF is byte for byte that of flow-19, the same flow in the working build on 7 threads. The own checks ran beside the
sign-off command. They passed up to the equivalence check's broken case: check-floorplan (utilization 59.62% at placement),
check-scan (16 chains of 900 to 901 flops), timing, the four-state resets and their broken case, the scan flush of every chain
and its broken case, and the equivalence proof of the final netlist. The broken case, a nand changed into a nor, which the proof
must find, ended without an answer after 21 minutes (exit 2, counted as not found), because the first nand of this netlist sits
in the bunch pairing logic. Commit bf2cad6 (tools only, no stage input) changes the nand on the register port's request level
instead; in the same clone the remaining own checks then passed: the broken case against both netlists (found in 179 and 27 s),
the gate-level workload (32 lanes, 512 of 512 bunches, interval 55, latency 25) and its cut kick bit, the grid analysis of both
cases and its refusals, the hold-buffer count, the channel count, the views and ``make check-views`` (0 failures).

**signoff-closure3**, the whole sign-off run of closure-3 with ``--record`` (``runs/signoff.csv`` committed as b156008):

::

   PASS  slack        72 of 72 items passed, 1058 s
   PASS  electrical   37 of 37 items passed, 1030 s
   PASS  clocks       26 of 26 items passed, 1932 s
   PASS  sdc          44 of 44 items passed, 2118 s
   PASS  power        4 of 4 items passed, 2718 s
   PASS  ir           2 of 2 items passed, 3171 s
   PASS  rtl          7 of 7 items passed, 3501 s
           note: not a full proof: 2364 of 49096 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 3584 s
   PASS  drc          3 of 3 items passed, 7182 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... synth_cells=1.0277e+05 cell_area_um2=1.9451e+06 power_mw=93.675 setup_slack_ns=0.2415 hold_slack_ns=0.10404
   SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other passing checks, in the report's order of completion: lock, design, size, bench, placement, structure, coverage, grid,
antenna, equiv, macros, crossings, parasitics, corners, mutants, gatesim, exceptions, constrained and routing. ``make signoff``
itself ended in an error, since its own-check half had stopped at the broken case described above.

**ci-9** is ``.ci/run`` on a clean clone of bf2cad6 with an empty HOME: 16 of 16 steps passed in 1032 s, among them the
equivalence check with the new broken case and the 16-lane workload.

**release-2** is ``signoff run signoff/ifb.toml --release`` at commit b156008 on closure-3's build (b156008 changes no stage input of
dc62220), 51 minutes:

::

   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2806 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ifb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Without the extra bench ``bist_fault`` the same seven mutants survive as at release-1 (26 of 30 and 17 of 20, listed in
``tb/README.rst``). The release leaves out the kit's extra DRC rules, which signoff-closure3 ran and passed on the same GDS;
no run checked density.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - closure-2, signoff-closure2 (release 1.0)
     - closure-3, signoff-closure3 (release 1.1)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - global routing overflow, gcells, Metal1 / 2 / 3 / 4 / 5
     - 210 / 5 / 714 / 56 / 729
     - 26 / 45 / 82 / 48 / 135 (not met: the goal was none)
   * - overflowing gcells in the FF1-FF4 channel (congestion report)
     - 900 (base-1)
     - 9
   * - setup slack (WNS), every mode and corner; TNS
     - +0.166 ns; 0
     - +0.242 ns; 0
   * - hold slack, every mode and corner
     - +0.091 ns
     - +0.104 ns
   * - worst memory read path into the read-back or the feedforward read-out, ``make timing`` func, slow
     - +0.076 ns (FF4 to ``table_rdata_q``)
     - +0.259 ns (into the south read-back group), ``feedforward_q`` +0.757 ns
   * - hold buffers (scan shift, scan enable, register port, ports, register to register, other)
     - 2,643 (1,155, 54, 237, 850, 344, 3)
     - 1,609 (616, 45, 152, 208, 247, 341)
   * - synthesized cells
     - 102,095
     - 102,770
   * - cell area, utilization
     - 1,932,757 um2, 61.64%
     - 1,945,051 um2, 62.03%
   * - sign-off power
     - 93.5 mW
     - 93.7 mW
   * - in-train workload power; block drop VDD / VSS at 1.25 times
     - 89.5 mW; 7.75 / 7.22 mV
     - 89.3 mW; 8.41 / 6.71 mV
   * - scan shift power; block drop VDD / VSS at 1.25 times
     - 84.3 mW; 6.04 / 4.45 mV
     - 84.4 mW; 6.04 / 4.56 mV
   * - worst current density (metal, vias), worst tap
     - 10.2%, 9.1%, 18.71 mA
     - 10.2%, 10.9%, 18.50 mA
   * - router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - scan flops, chain lengths
     - 14,254, 890 to 891
     - 14,415, 900 to 901

Figures worse than 1.0's: the cell area and utilization, 1,945,051 um2 and 62.03% against 1,932,757 um2 and 61.64%, which is
0.03 points over the 62% by which the outline was sized. By class of cell (final DEFs of base-1 and closure-3): scan flops
+10,315 um2 (the 161 registers of the read-back stage and the later acknowledge), other logic and repair +12,467 um2, the clock
tree -3,139 um2, hold buffers -7,655 um2, scan links and the enable tree +307 um2. Keeping the 1.0 way would mean the single
read-back stage, which the channel count showed crossing the channel; it was kept as is, and the utilization is listed as not
met. Sign-off's power rose by 0.2 mW (93.7 against 93.5 mW). Also worse: the VDD drop of the workload (+0.66 mV, still 3.6 mV inside the block's share; it moved to a clock
buffer where the allocation unit now reaches), the via current density (10.9% against 9.1%, limit 70%), and the hold buffers of
the register port's crossing (above). None was kept the 1.0 way, for the reasons given with each.

Not done
========

- No overflow on any layer was the goal, and it was not reached (see *Runs at global routing*).
- The placement density of 0.72 was chosen on one draw on 5 threads; on the 8 threads of the release flow it is not shown to
  beat the 0.78 of 1.0, which was not run again with the final flow.
- The utilization of 62.03% is 0.03 points over the 62% by which the outline was sized.
- The port registers' tree serves the BPM registers only; outputs and the 24 other input registers keep their hold buffers.
- The lane array's and the state unit's gated trees were not merged below the gates, and the ``cfg_clk`` tree was not balanced
  against the ``clk`` tree under ``test_clk``.
- At b156008 the power page's detailed tables and drop maps were closure-2's. They were redrawn later from the same grid runs
  of closure-3 (``make grid-final grid-shift`` in its own checks), with no change to the layout.
- Found on a last read of the changes, not removed: ``flow/cts_port_clock.tcl`` and ``flow/cts_gate_balance.tcl`` each carry
  their own copies of a net's driver and load count, although ``flow/scan_common.tcl`` (which the first one sources) and
  ``flow/cts_sram_clock.tcl`` already have them; the port registers' tree picks its registers by a fixed 600 um around their
  median, which suits this floorplan only; the equivalence check's broken case is chosen by the RTL net name
  ``u_cfg.request_level`` and stops with a message if a later RTL renames it. Merging the copies changes a stage input, and no
  run was left to show the layout unchanged.
- The misses above are not rows of ``signoff/pending``: the sign-off command takes a row only under one of its checks, and only
  while something under it fails, and it refused ``ifb:groute:overflow`` with SIGNOFF ERROR.
- The chain reorder leaves its link buffers where the chains jump between leaves; its order was not tuned for wire (run expU tried
  the nearest leaf and was not kept).


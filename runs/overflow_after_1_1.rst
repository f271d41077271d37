Global-route overflow after release 1.1
#######################################

Release 1.1 (commit b156008, layout closure-3) signs off, but its global routes still overflow at the 1.0 layer reserves (0.15
on Metal1 to Metal5): 26, 45, 82, 48 and 135 gcells on Metal1 to Metal5, which the congestion report places on the die edge east
of C2 and G5 (88), at the mouth of the south channel by FF6 and G6 (78) and in the band beside C0 (65). This record follows the
trials that looked for the causes on the same RTL, outline, power grid and reserves. Each setting below is a Makefile variable
(commits 62a5c58, ef9b66a and 96bf00d). They were off by default during the trials, so release 1.1 built as before, and the
settings of expI1 with a split ECO then became the release flow (commit 1cbcfad, *The flow after the trials* below).

Each run is the flow from synthesis to global routing in a build folder of its own, judged as in the record of release 1.1 by
the overflowing gcells of each layer after the repair on the global routes.

What crosses the east die edge
==============================

The core ends 20 um inside the die's east edge, and the east column of memories stands flush with the core, so the margin is the
only way north and south on Metal2 and Metal4 past C3, C2 and G5. In closure-3's routed DEF, 151 nets have vertical wire in that
margin beside C2 and G5 (y 330 to 700 um). 122 of them reach a cell in the pocket between C2 and G5. C2 is 72.6 um shorter than
the gain memories and stands on row S2's bottom edge with its pins facing south, so it leaves an 82 um pocket under G5 that
faces no pins. Closure-3 placed 3,121 cells there, 147 of them registers of the allocation unit, and the pocket's only ways out
are its west mouth and the margin.

The router alone
================

On closure-3's clock-tree database, the first global route (before repair) leaves 295 overflowing gcell layers with the release
flow's 30 rounds and early end, 269 with 100 rounds and no early end, and 295 at a higher effort setting. Routing effort is not
the cause.

Runs at global routing
======================

Settings are given against the release flow. The overflow is gcells by layer; where names the congestion report's gcells.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - settings
     - overflow Metal1 / 2 / 3 / 4 / 5
     - setup after repair (ns)
     - where
   * - closure-3
     - 8
     - the release flow
     - 26 / 45 / 82 / 48 / 135
     - +0.245
     - east die edge 88, south channel mouth 78, band beside C0 65
   * - expV
     - 8
     - ``PLACE_ROUTING_RESERVES=1``
     - 24 / 47 / 109 / 48 / 127
     - +0.096
     - south channel mouth 92, east die edge 88, band beside C0 52
   * - expW
     - 4
     - as expV, ``SOUTH_CHANNEL=110``
     - 4 / 44 / 26 / 47 / 72
     - -0.462
     - east die edge 89, band beside C0 24, south channel mouth 0
   * - expX
     - 8
     - ``SOUTH_CHANNEL=110 BLOCK_C2_POCKET=1``
     - 18 / 5 / 139 / 9 / 266
     - -0.381
     - east die edge 27; the corridor between G5 and C1 about 230
   * - expZ1
     - 8
     - as expX, ``PLACE_ROUTING_RESERVES=1``
     - 25 / 47 / 143 / 51 / 235
     - -0.200
     - east die edge 86, corridor between G5 and C1 about 160
   * - expZ2
     - 4
     - as expZ1, ``GPL_RC_METRIC=0.9``
     - 28 / 6 / 137 / 8 / 153
     - -0.299
     - corridor between G5 and C1, band beside C0 35, east die edge 33
   * - expA
     - 8
     - ``SOUTH_CHANNEL=110 EAST_INSET=20``
     - 22 / 68 / 94 / 72 / 160
     - +0.251
     - east die edge 68 (each gcell of the wider strip 1 to 4 tracks over), corridor between G5 and C1
   * - expB
     - 4
     - as expA, ``PLACE_ROUTING_RESERVES=1``
     - 22 / 33 / 109 / 54 / 170
     - -0.195
     - as expA
   * - expD1
     - 8
     - ``PLACE_DENSITY=0.65``
     - 10 / 1 / 21 / 0 / 29
     - -0.246
     - band beside C0 21, south channel by FF7 13; east die edge and south channel mouth 0
   * - expD2, expE1
     - 4, 8
     - ``PLACE_DENSITY=0.65 SOUTH_CHANNEL=110 PLACE_ROUTING_RESERVES=1``
     - 0 / 0 / 11 / 0 / 16
     - -1.126
     - band beside C0 10; the two runs are identical
   * - expE2
     - 4
     - as expE1 without ``PLACE_ROUTING_RESERVES``
     - 5 / 1 / 12 / 1 / 24
     - -1.703
     - band beside C0 17, FF1-FF4 channel 8
   * - expF1
     - 4
     - as expE1, ``GRT_CONGESTION_ITERATIONS=100 GRT_EARLY_END=0``
     - 0 / 0 / 4 / 0 / 10
     - -1.126
     - 14 gcells, each one track over: corridor between C0 and G2 where it meets the east column gap, corridor between G5
       and C1 by C1's east end, FF1-FF4 channel 1
   * - expF2
     - 4
     - as expF1, ``GPL_RC_METRIC=0.9``
     - 1 / 0 / 8 / 1 / 23
     - -0.202
     - band beside C0 10, corridor between G5 and C1 8, FF1-FF4 channel 7
   * - expF3
     - 4
     - as expF1, ``BLOCK_C2_POCKET=1``
     - 4 / 0 / 11 / 1 / 42
     - +0.256
     - band beside C0 39
   * - expG1
     - 4
     - as expF1, ``PLACE_DENSITY=0.63``
     - 3 / 0 / 12 / 0 / 17
     - +0.130
     - FF1-FF4 channel 6, band beside C0 5
   * - expG2, expG3
     - 4
     - as expF1, ``GPL_SEED=2`` and ``3``
     - 2 / 2 / 13 / 0 / 21 and 4 / 17 / 23 / 17 / 35
     - +0.274, -0.039
     - band beside C0 14 and 30, mouth of the pocket over C2 14, east die edge 0 and 34
   * - expH1 to expH3
     - 4
     - as expF1, ``GPL_INFLATION=4``, seeds 1 to 3
     - 0 / 0 / 17 / 0 / 34, 1 / 0 / 12 / 1 / 43, 2 / 17 / 29 / 17 / 38
     - -0.041, +0.197, +0.376
     - FF1-FF4 channel, band beside C0, east die edge 34 in the third
   * - expK1 to expK3
     - 4
     - as expF1, ``PLACE_LAYER_ADJUSTMENTS`` of 0.25 on every layer for the placer alone, seeds 1 to 3
     - 3 / 0 / 5 / 0 / 16, 7 / 1 / 23 / 1 / 35, 1 / 0 / 14 / 0 / 27
     - +0.171, +0.144, -0.524
     - corridor between G5 and C1 by C1's east end 11, band beside C0 9 to 25, mouth of the pocket over C2 25, east die edge
       16 in the third
   * - expL1 to expL3
     - 4
     - as expF1, ``ISLAND_EAST=100`` (C0 and C1 30 um further east), seeds 1 to 3
     - 8 / 47 / 29 / 45 / 41, 2 / 0 / 30 / 1 / 39, 4 / 18 / 39 / 20 / 55
     - -2.295, +0.209, -0.907
     - band beside C0 36 to 56, east die edge 86 and 34 in the first and third
   * - expI1 to expI3
     - 4
     - as expF1, ``C2_BACK_TO_BACK=1``, seeds 1 to 3
     - 3 / 0 / 20 / 2 / 42, 7 / 0 / 21 / 1 / 38, 5 / 0 / 23 / 1 / 36
     - +0.479, +0.269, +0.485
     - band beside C0, corridor between G5 and C1, FF1-FF4 channel; east die edge 0 in all three

What the runs show
==================

The mouth of the south channel by FF6 and G6 is the north channel's case again: the pins of both rows face an 80 um channel. A
110 um channel removed that overflow in every run that had it.

The die edge east of C2 and G5 follows the pocket over C2. Blocking the pocket (expX) cut the edge from 88 to 27 gcells but sent
the allocation unit into the corridors beside C0 and C1. An east column 20 um in from the core's edge (expA) only drew more nets
up the wider strip. With C2 back to back with G5 (expI1 to expI3), the spare room lies in the channel where the pins of C2 and
C3 face each other, and the edge was clear in all three draws.

The placement density is the largest lever. At 0.72 the allocation unit and the lanes heap up around C0 and C1 (the band's cells
fill 64.5% of its room in closure-3, the channels' 39%), and the corridors between C0 and G2 and between C1 and G5 then run full
on Metal1, Metal3 and Metal5. At 0.65, against a least feasible density of 0.626, every run on the planned floorplan left 14 to
103 overflowing gcell layers, against 336 in closure-3. Lower (0.63) and steeper swelling of crowded cells (``GPL_INFLATION=4``)
were not better. What is left in expF1 is through traffic: across the corridor between C0 and G2 at x 2,232 to 2,297 um, Metal3
and Metal5 carry 13 to 18 wires on 17 tracks in every gcell, and Metal2 and Metal4 only 3 to 10 on 15 to 18. Padding the cells
within 15 um of the overflowing gcells and routing again gave 13, 15 and 20 layers in three rounds, so spreading the local cells
does not clear it.

The draw moves the rest. Three seeds at the settings of expF1 gave 14, 38 and 96 overflowing gcell layers, three at those of
expI1 gave 67, 67 and 65, three with a larger reserve for the placer alone (0.25, expK1 to expK3) 24, 67 and 42, and three with
C0 and C1 30 um further east (expL1 to expL3) 170, 72 and 136. The thread count did not change the result in these runs (expD2
on 4 threads and expE1 on 8 give the same figures at every stage reported). No setting tried reaches zero.

To GDS at a density of 0.65
===========================

expF1 was taken on to GDS on 8 threads. The ECO lifted setup from -0.564 to +0.015 ns on the kit's extraction. It also found 170
hold misses, the worst on ``kick_bunch[11]`` at -0.332 ns, and added 1,522 hold buffers. The layout has 2,184 hold buffers,
1,137 of them on port paths (764 on ``u_alloc.kick_q`` to ``kick_data``, which closure-3 did not need), and 1,955,368 um2 of
cells (62.36%).

Most of those kick buffers come from the ECO's two corners. The port budgets follow the tree's latency, and a session with both
corners loaded mixes them. On expF1's routed database, ``kick_bunch[11]`` misses hold at the fast corner by 0.114 ns in the
ECO's session, with an output external delay of 1.250 ns. With the fast corner alone the same path meets hold by 0.074 ns, with
1.062 ns. ``ECO_SPLIT=1`` repairs hold in a session of the fast corner alone and then the rest at the slow corner, which leaves
285 hold buffers on the kick outputs instead of 764:

.. list-table:: ECO in one session of both corners against ECO_SPLIT=1
   :header-rows: 1

   * - layout
     - hold buffers added by the ECO
     - hold buffers in all
     - cell area (um2)
     - utilization
   * - expF1 (one session)
     - 1,522
     - 2,184
     - 1,955,368
     - 62.36%
   * - expF1s (split)
     - 666 + 310
     - 1,638
     - 1,951,191
     - 62.23%
   * - closure-3 (one session)
     - 905
     - 1,609
     - 1,945,051
     - 62.03%
   * - closure-3 split
     - 1,282 + 8
     - 1,994
     - 1,947,865
     - 62.12%

On expF1s, ``signoff run --only slack,electrical`` (run so-F1s, 645 s) passes both, with 72 of 72 and 37 of 37 items: setup
+0.204 ns, hold +0.106 ns. On closure-3's routed database the split adds more hold buffers than the single session. A likely
reason, not checked, is that the fast session reads the flow's constraints with the test controls free, which hold paths that
sign-off's modes leave out, while the mixed latencies of the single session had hidden some of them. The split was not made the
default, and release 1.1 keeps its ECO.

The flow after the trials
=========================

Commit 1cbcfad makes the settings of expI1 the flow's defaults, with ``ECO_SPLIT=1``: C2 back to back with G5, a 110 um south
channel, a placement density of 0.65, the router's reserves in the placer's own routes, all 100 router rounds, and hold
repaired at the fast corner alone. The floorplan check takes ``--c2-back-to-back`` with it, and the plan and the design review
(L-1) carry the change. Run ivar-1 built the same settings from a clean clone of 576f6cd on 4 threads (``make gds`` with the
settings on the command line). Its global routes equal expI1's, and sign-off's slack and electrical checks pass on its final
DEF (run so-ivar, 829 s), as do its placement and macros checks (run so-ivar2).

.. list-table:: ivar-1 against closure-3 (release 1.1) and closure-2 (release 1.0)
   :header-rows: 1

   * - figure
     - closure-2
     - closure-3
     - ivar-1
   * - overflow at global routing, Metal1 / 2 / 3 / 4 / 5 (gcells)
     - 210 / 5 / 714 / 56 / 729
     - 26 / 45 / 82 / 48 / 135
     - 3 / 0 / 20 / 2 / 42
   * - setup after the ECO, hold after the ECO (ns, flow's view)
     -
     - +0.065, +0.050
     - +0.057, +0.050 (fast session) and +0.166 (slow session)
   * - sign-off setup and hold (ns)
     - +0.166, +0.091
     - +0.242, +0.104
     - +0.237, +0.074 (``--only slack``)
   * - hold buffers: scan shift, scan enable, register port, ports, register to register, other
     - 1,155, 54, 237, 850, 344, 3
     - 616, 45, 152, 208, 247, 341
     - 540, 60, 56, 129, 51, 335
   * - hold buffers in all
     - 2,643
     - 1,609
     - 1,171
   * - cell area (um2) and utilization
     - 1,932,757, 61.64%
     - 1,945,051, 62.03%
     - 1,941,655, 61.92%

Every class of hold buffer fell against closure-2 and closure-3 but the scan enable's, which rose from 54 and 45 to 60. Its
cause was not looked into. The overflow is not zero: what is left lies at the necks of the corridors beside C0 and C1 and in
the FF1-FF4 channel, each gcell one or two tracks over.

closure-4 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 1cbcfad with an empty HOME, on 8 threads. Its final DEF
is byte for byte ivar-1's. The project's own checks passed (floorplan with ``--c2-back-to-back``, scan chains 900 to 901 flops,
scan flush, four-state reset, equivalence with both broken cases found, gate-level workload and its broken case, grid analysis,
views), and the whole sign-off run signoff-closure4 ended as follows (excerpt of its report)::

    PASS  slack        72 of 72 items passed, 882 s
    PASS  routing      6 of 6 items passed, 2406 s
    PASS  drc          3 of 3 items passed, 6563 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cell_area_um2=1.9417e+06 ... power_mw=95.617 period_ns=8 setup_slack_ns=0.2374 hold_slack_ns=0.073951 ...
    SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are committed in ``runs/signoff.csv``. Sign-off power rose from 93.7 to 95.6 mW and the grid analysis's workload
from 89.3 to 91.3 mW, with the longer wires of the lower density; the drop fell to 7.79 mV (VDD) and 6.06 mV (VSS) at 1.25
times. The run with ``--release`` was not made, so closure-4 is not a release.

closure-4 as release 1.1
========================

**release-3** is ``signoff run signoff/ifb.toml --release`` at commit 5b927a6 on closure-4's build in the clean clone of
closure-4 (the commits after 1cbcfad change only README, ``runs/`` and pictures), with an empty HOME, 48 minutes (excerpt of
its report)::

    PASS  bench        15 of 15 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 2880 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ifb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check names the same seven survivors as release-2 (13, 21, 22 and 28 of the run over all units; 100, 103 and 109
of the control run). closure-4 is release 1.1 from 5b927a6 on; the placed and routed pictures in ``doc/`` and
``runs/placement_density.png`` are closure-4's, drawn by ``make doc-picture PICTURE_RUN=closure-4`` on its build.

What is left in closure-4
=========================

Of closure-4's 63 overflowing gcells (``reports/groute_congestion.rpt``), 11 lie in one column at x = 1541 um between
y = 1699 and 1793 um, in the middle of the channel where FF1 and FF4 face each other, and 42 at the mouths of the
corridors beside C0 and C1: 13 at the west end of the corridor above C0 (x 2150 to 2350 um), 8 at its east end, 14 along G5's
pins below C1 and 7 at that corridor's east end; 6 more lie where the band meets the west ends of G1 and G4 (x 1100 to
1150 um) and 4 elsewhere. Each is one to three tracks over.

The channel's column is the middle of the feedforward memories' read-out. The memory's data pins are spread evenly over its
784 um width (pin b about 11.2 um from pin b-1, with the address pins in the middle). Bit i of a kicker's field is chosen
from pins i, 16+i, 32+i and 48+i, 180 um apart, and the anchors hold its register at the mean of those four pins, between 307
and 476 um from the memory's west edge. The table read-back chooses between pins j and 32+j, 415 um apart, by the select
registers in the middle. Of the 263 nets that the congestion report lists in the column, sorted by the names of the nets
and of the registers at their ends (a script in a scratch folder, not committed): 40 are FF1 and FF4 read data to their
read-out, read-back and BIST gates, 52 BIST nets, 28 the read-out itself, 13 write data, 5 clock and 2 read-back; of the other
123, most are nets of buffers and inverters that timing repair added (named rebuffer*), many of them on FF4's input pins. Which
signals those buffers carry was not traced.

A working copy (not committed) stored bit i of field f at pin 4i+f in the feedforward wrappers, so that each read-out and
read-back gate takes neighbouring pins. Its global routes (run expY1, with ``ISLAND_EAST=170``) had no overflow left in that
channel (Metal1 to 5: 5 / 1 / 24 / 2 / 39, 71 gcell layers, 37 gcells of them at the west mouth of the corridor above C0 on
this draw), but the bench runs ``bist`` and ``bist_held`` failed: they read the BIST backgrounds back through the register port and
expect them in the memory's own bit order (``macro 8 word 2 half 0 reads 0x0000ffff after the BIST run, expected
0x55555555``). The bit order is thus part of what the locked bench holds, and the change was dropped. (What the bench
holds is the word's value, and an order that keeps each bit's parity passes it: that order became closure-5, *closure-5: the
feedforward fields interleaved at the pins*.) The same working copy
tried C0 and C1 with their pins facing each other across a 110 um channel (run expX1): 447 overflowing gcell layers, most at
the corridors' ends, so that was dropped as well.

The corridors carry G2's and G5's read data west to lane groups 2 and 5, which sit at (990, 1351) and (1607, 1078) um, far
from their memories, because the east part of the band holds the state unit and the allocation unit around C0 and C1; and
the allocation unit's two planes are placed north and south of the island and its accumulator and kick registers in the gap
east of it, so that, by these places, their wires pass the same corridors (those wires were not counted). C0 and C1 100 um from the east edge had been worse (expL1 to expL3); further west:

.. list-table:: C0 and C1 further from the east edge, global routing, 4 threads
   :header-rows: 1

   * - run
     - setting
     - overflow Metal1 / 2 / 3 / 4 / 5 (gcells)
     - gcell layers
     - setup, hold at global routing (ns)
   * - closure-4 (and expI1 to expI3)
     - 130 um
     - 3 / 0 / 20 / 2 / 42
     - 67 (65 to 67)
     - +0.479, +0.066
   * - expX2
     - 170 um
     - 5 / 2 / 8 / 3 / 21
     - 39
     - +0.328, +0.137
   * - expX4
     - 170 um, second draw
     - 5 / 1 / 17 / 2 / 38
     - 63
     - -0.034, -0.072
   * - expX5
     - 170 um, north channel 120 um
     - 9 / 1 / 15 / 2 / 20
     - 47
     - +0.371, +0.127
   * - expX3
     - 210 um
     - 10 / 1 / 23 / 11 / 45
     - 90
     - +0.028, +0.034

170 um helps on the draws seen, but no run reached zero, the channel column stayed (7 to 9 gcells, also at a 120 um north
channel), and the floorplan check and the plan hold C0 and C1 at 130 um, so the release keeps 130 um.

**ci-13** is ``.ci/run`` on a clean clone of e0750ea (the README, documents and pictures of release 1.1 on closure-4) with an
empty HOME: 16 of 16 steps passed in 1060 s, and its final DEF is byte for byte closure-4's.

Not done
========

- No setting reached zero overflow, so the goal of release 1.1 is still not met; closure-4 leaves 67 overflowing gcell layers.
- No layout was built with C0 and C1 at 170 um beyond global routing.
- The scan enable's hold buffers (45 to 60) were not looked into.
- expF1 and expF1s came out larger than closure-3 (62.36% and 62.23%); closure-4 is within the 62% rule (61.92%).
- The settings of expI1 were taken to GDS in ivar-1 only after this table of runs, on 4 threads; the release flow runs on 8.
- The project's floorplan check refuses an inset east column (not flush with the core's edge); that rule was not changed. C2
  back to back with G5 is taken with ``--c2-back-to-back``.
- closure-3 with ``ECO_SPLIT=1`` was not taken through sign-off.
- The runs were made in a working copy whose scripts carried these settings under the names that those commits use. Run ver-1
  rebuilt expF1's global routes from a clean clone of 62a5c58 on 4 threads (``make groute PLACE_DENSITY=0.65
  SOUTH_CHANNEL=110 PLACE_ROUTING_RESERVES=1 GRT_CONGESTION_ITERATIONS=100 GRT_EARLY_END=0``) with the same overflow, setup
  and hold. The other runs were not rebuilt so. With every setting at its default, the flow of 62a5c58 rebuilt closure-3's
  final DEF byte for byte (run ci-10, ``.ci/run`` on a clean clone with an empty HOME: 16 of 16 steps in 1074 s).

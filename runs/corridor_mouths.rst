Global-route overflow at the mouths of the island's corridors
#############################################################

closure-5 (release 1.1) leaves 8 overflowing gcell layers in its global routes, one track each, at the 1.0 layer reserves
(0.15 on Metal1 to Metal5). The goal of release 1.1 is none. This record follows the runs after closure-5 that looked for
the cause on the same outline, grid and reserves. Each is the flow from synthesis to global routing in a build folder of its
own, 4 threads, judged after the repair on the global routes. Draws 1 to 3 are the placer's default and ``GPL_SEED=2`` and
``3``.

Where the overflow lies
=======================

C0 and C1 stand back to back in the band with their west edge at x = 2095 um, 130 um west of the east column (G2, G5, x 2225
to 3009 um). Between the island and the rows of G2 and G5 the band narrows to two corridors, 184 um above C0 and 187 um
below C1, and these are the only ways between the east end of the band and the rest of the block. The congestion reports of
closure-5, of its draws 2 and 3 (c5s2, c5s3) and of the 14 global routes below were sorted by place: the mouths of the two
corridors (x 2050 to 2320 um), the corridors further east, the rest of the band, and elsewhere.

.. list-table:: Entries of the congestion report by place
   :header-rows: 1

   * - run
     - entries
     - mouths
     - corridors further east
     - rest of the band
     - elsewhere
   * - closure-5, c5s2, c5s3
     - 8, 12, 112
     - 5, 10, 103
     - 1, 0, 1
     - 2, 1, 4
     - 0, 1, 4
   * - gc-c1, gc-c2
     - 9, 10
     - 6, 9
     - 1, 0
     - 2, 0
     - 0, 1
   * - t1, t2, t3
     - 16, 11, 13
     - 9, 6, 6
     - 1, 1, 0
     - 6, 4, 7
     - 0
   * - u1, u2
     - 118, 8
     - 68, 5
     - 39, 1
     - 3, 2
     - 8, 0
   * - r1, r2, r3, v1
     - 39, 4, 20, 107
     - 34, 1, 6, 35
     - 0, 0, 9, 70
     - 5, 3, 5, 2
     - 0
   * - h1, h2, h3
     - 6, 2, 124
     - 5, 2, 122
     - 0
     - 1, 0, 2
     - 0

The mouths hold most of the overflow in every run but r2 and r3. ``scripts/channel_nets.py`` on closure-5's routed DEF
finds 5,021 nets with wire in the corridor below C1 (between C1 and G5, 655 x 187 um), by the unit of their driver: the
allocation unit 2,747, G5 496, C1 492, the sequencer 411, the state unit 167, and 612 clock, buffer and other nets. The
allocation unit's plane 0 takes its coefficients from C0 and C1, plane 1 from C2 and C3. C2 and C3 face the south channel,
and the placer puts plane 1 there; C0 faces the corridor above the island and C1 the one below, so plane 0, placed north of
the island, takes C1's read data from the lower corridor round the island, through a mouth or the 130 um gap at the east
edge. The lower corridor also carries plane 1's products to the accumulators, the kick registers' bus to the lanes' operand
register, G5's read data to lane group 5 and the feedforward fields from the sequencer.

The rail stacks
===============

Each TopMetal1 strap takes a stack down to every Metal1 rail of its net, one every 7.56 um, so about one in each gcell of
the column under the strap. The stack's Metal5 landing under TopVia1 is 0.62 um tall and its Metal3 pad 0.2 um, which at a
track pitch of 0.42 um and a spacing of 0.21 um take two or three of the 17 Metal5 tracks and one or two Metal3 tracks of
the gcell. In a scratch session on closure-5's global routes, the rows read near the three overflowing places had no Metal3
or Metal5 track left in the stack columns, and one to three left in most columns between.

``make groute-probe`` (``flow/groute_probe.tcl``) routes the global-routing database of a run again with the flow's reserves
and rounds, after taking away all rail stacks, half of them (each rail keeps its stack at every other strap of its net,
alternating from rail to rail) or none, and counts the overflow in and beside the 51 gcell columns that hold stacks (about a
third of all columns). On closure-5's database (run probe-c5, 1 thread):

.. list-table:: probe-c5, overflowing gcell layers
   :header-rows: 1

   * - rail stacks
     - Metal1 / 2 / 3 / 4 / 5
     - in or beside a stack column
   * - all kept
     - 1 / 0 / 1 / 0 / 4 (6)
     - 5
   * - half
     - 1 / 1 / 3 / 0 / 0 (5)
     - 4
   * - none
     - 0 / 0 / 2 / 0 / 0 (2)
     - 1

The probe routes the repaired netlist once, without the flow's first route, so its count differs from the flow's 8 on the
same database. The stacks take the tracks where the overflow lands, but taking half of them away changes the count by one.

Runs at global routing
======================

Settings are given against the flow of closure-5. gc-c1 and gc-c2 and the runs with ``GPL_MAX_DENSITY`` or with changed RTL
or grid ran from working copies whose changes were not committed.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - overflow Metal1 / 2 / 3 / 4 / 5 (gcell layers)
     - setup, hold at global routing (ns)
   * - gc-c1, gc-c2
     - the router's nets weighted without timing, draws 1 and 2
     - 0 / 2 / 2 / 0 / 5 (9); 1 / 0 / 7 / 0 / 2 (10)
     - +0.025, -0.004; +0.065, +0.057
   * - t1
     - reserves of 0.25 on Metal3 and Metal5 in the placer's own routes
     - 2 / 1 / 6 / 0 / 7 (16)
     - +0.204, +0.069
   * - t2, t3
     - the placer aims its cell swelling at 0.95 and 0.9 of the routing capacity (``GPL_RC_METRIC``)
     - 0 / 0 / 7 / 2 / 2 (11); 1 / 1 / 3 / 1 / 7 (13)
     - +0.356, +0.092; +0.263, +0.089
   * - u1
     - placement without timing (``GPL_TIMING_DRIVEN=0``)
     - 12 / 2 / 65 / 3 / 72 (154)
     - +0.226, +0.045
   * - u2
     - the swollen cells' density capped at 0.85 instead of 0.99
     - 0 / 1 / 4 / 0 / 3 (8), the same placement as closure-5
     - +0.452, +0.101
   * - r1, r2, r3
     - table read-back gathered in seven groups instead of five, G2 with C0 and G5 with C1 apart from the band's other
       memories, so that one word leaves each corridor (RTL; the bench's 11 runs passed in the simulator); draws 1 to 3
     - 3 / 0 / 20 / 0 / 28 (51); 2 / 0 / 1 / 1 / 0 (4); 0 / 0 / 6 / 0 / 16 (22)
     - +0.469, +0.054; +0.461, +0.095; +0.145, -0.230
   * - v1
     - as r1, placement without timing
     - 11 / 4 / 56 / 1 / 80 (152)
     - +0.090, +0.053
   * - h1, h2, h3
     - the grid with half the rail stacks as in the probe (rails under 300 um keep all theirs); draws 1 to 3
     - 1 / 0 / 3 / 2 / 1 (7); 1 / 0 / 1 / 0 / 0 (2); 18 / 1 / 62 / 8 / 104 (193)
     - -0.109, +0.091; +0.458, +0.027; +0.243, -0.058

On closure-5's database, the router alone with 300 rounds instead of 100, or at a higher effort, left the same count in a
scratch session.

Two changes to the floorplan's east end followed. With C0 and C1 flush with the east edge (``ISLAND_EAST=0``, runs i0a to
i0c, draws 1 to 3) the corridors end where G2 and G5 do and lose the 130 um gap that joins them at the east edge: 1,948, 466
and 50 overflowing gcell layers (114 / 80 / 744 / 115 / 895 on draw 1), with setup at -3.134, -2.626 and +0.048 ns. With the
allocation unit's 2,371 registers held in the east column gap (x 1912 to 2220 um) by a placement region (a1 and a2, working
copy), global routing did not converge (over 30,000 gcell layers): the flat netlist names only registers, so the unit's
logic stayed outside the region and its nets spanned the die. That was no fair test of the plan's fallback, which moves the
whole unit.

Last, the placer's own routes were given a reserve of 0.35 on Metal2 to Metal5 over both mouths (x 2040 to 2330 um, y 700
to 920 and 1140 to 1340 um; runs m1 to m3, working copy), so that its swelling of crowded cells would clear them, while
global routing kept the 1.0 reserves. Draws 1 to 3 overflowed in 6, 49 and 139 gcell layers (0 / 0 / 1 / 0 / 5 on draw 1),
most of it still at the mouths.

What the runs show
==================

No setting reached zero on the default draw, and none came near it on all three. The draws spread far more than any setting
moves the count: 2 to 193 gcell layers with half the stacks, 4 to 51 with the read-back regrouped, 8 to 172 with closure-5's
flow. In every draw that jams, the jam lies at the mouth of the corridor below C1 or above C0, where the allocation unit's
own nets, the kick bus and the east memories' read data leave the east end of the band. The read-back regrouping takes some
60 nets out of each mouth and helped on draws 2 and 3, but draw 1 then placed the allocation unit across the mouth above C0
and jammed it with the unit's own nets. The rail stacks take the tracks in the columns where the last single tracks
overflow, but with half of them the third draw jammed as before.

The overflow thus follows from the floorplan around the island: its two corridors carry the east end's traffic at close to
their capacity, and plane 0 of the allocation unit reads memories whose pins face both of them. With the outline, the
island's place and the grid of the plan and the 1.0 reserves held, no run reached zero, and the island flush with the east
edge was far worse. What is left to try lies outside those: the island's place or size in the band, the whole allocation
unit's place (the plan's own fallback, the east column gap, which needs its logic kept together by name or by
connectivity), or the grid's stacks. Release 1.1 stays closure-5, and none of these settings was taken into the flow.

The two misses of release 1.1 stand in ``signoff/pending`` as the project's own rows, under keys without a colon
(``groute-overflow``, 8 gcell layers; ``utilization``, 62.03%). Run so-pend (``signoff run signoff/ifb.toml --only lock``
at commit 2c3e0c2 with the rows) passed the lock check, 3 of 3 items. Run so-pend2 (``--only goals,slack,electrical`` in
closure-5's clean clone with the same rows) passed slack and electrical and failed goals only because the checks that
measure its figures were left out of that run ("this run measured no figure macro_area_um2").

**ci-15** is ``.ci/run`` on a clean clone of commit 640a610 (the flow of closure-5 with the probe and these records) with an
empty HOME: 16 of 16 steps passed in 1109 s, and its final DEF is byte for byte closure-5's.

closure-5: the feedforward fields interleaved at the pins
#########################################################

closure-4, release 1.1 up to here, left 63 overflowing gcells (67 gcell layers) in its global routes
(*Global-route overflow after release 1.1*, section *What is left in closure-4*). Eleven lay in one column of the channel where
FF1 and FF4 face each other, where each feedforward memory's read-out took bit i of its four 16-bit fields from pins i, 16+i,
32+i and 48+i, 180 um apart, and its table read-back bits j and 32+j, 415 um apart. The north channel had been widened from
80 to 110 um for that gather, which took the 30 um from the centre band, whose corridors above C0 and below C1 held most of the
rest. This record follows the change that removes the gather, and the layout built with it.

The order of the word at the pins
=================================

An earlier working copy stored bit i of field f at pin 4i+f (run expY1). Its channel was clear, but the bench runs ``bist``
and ``bist_held`` failed: they read the BIST backgrounds back through the register port in the word's order, and with pin
4i+f the checkerboard at the pins (alternate bits) reads back as whole fields of ones and zeros. What the bench holds is the
word's value at the register port, not the pins' order, so the order at the pins is free as long as a two-bit background
reads back unchanged: every bit must keep the parity of its index. Bit i of field f at pin 8 (i div 2) + 2f + i mod 2 does
so, and still puts the four fields' bit i, and bits j and 32+j, within eight pins of each other.

Commit 65b78df makes that the order of the feedforward wrappers (``INTERLEAVE`` in ``rtl/ifb_sram.sv``): the write data and
the write mask are wired to the pins in that order, the output register holds the pins' order, so the BIST still compares
each quarter of the pins in front of it, and the word's order is wired back from the register for the sequencer and the
table read-back. It adds no logic. The placement anchors hold each read-out register at the mean of its four new pins. The
gain and constrained memories keep the plain order. Bench runs on the new RTL, with the simulator: ``bist``, ``bist_held``,
``bist_fault``, ``workload`` and ``regport`` pass (``alloc`` and ``bist_early`` were run only on the uncommitted variant of
expN80s1 to expN80s3, where they passed; every run of the bench passed on the committed RTL in sign-off's bench check).
Sign-off's design, bench, coverage and mutants checks on the sources of the working copy (run so-c5-func, ``signoff run
--only design,bench,coverage,mutants``) passed: coverage 99.2% of lines and 98.5% of branches by the design's own bench,
mutants 27 of 30 and 18 of 20 caught with the extra bench, the same five survivors as before (``tb/README.rst``); the mutant
numbers moved with the wrapper's line numbers.

Global routing
==============

Each run is the flow from synthesis to global routing in a build folder of its own, on the flow of closure-4 unless the
setting says otherwise, judged by the overflowing gcells of each layer after the repair on the global routes. Draw 1 is the
placer's default; draws 2 and 3 are ``GPL_SEED=2`` and ``3``.

.. list-table:: Global routing with the feedforward fields interleaved, 4 threads unless stated
   :header-rows: 1

   * - run
     - setting
     - overflow Metal1 / 2 / 3 / 4 / 5 (gcells)
     - gcell layers
     - setup, hold at global routing (ns)
   * - closure-4
     - plain order, north channel 110 um
     - 3 / 0 / 20 / 2 / 42
     - 67
     - +0.479, +0.066
   * - expIA, expIA2, expIA3
     - interleaved, north channel 110 um, draws 1 to 3
     - 2 / 0 / 7 / 0 / 20; 5 / 0 / 25 / 1 / 37; 24 / 1 / 59 / 16 / 83
     - 29, 68, 183
     - +0.475, -0.099; +0.240, -0.096; +0.252, -0.014
   * - expIB
     - as expIA, the gain memories interleaved too
     - 3 / 0 / 29 / 3 / 43
     - 78
     - +0.429, -0.000
   * - expIC
     - as expIA, C0 and C1 170 um from the east edge
     - 0 / 0 / 13 / 0 / 23
     - 36
     - +0.252, -0.013
   * - expIN80
     - interleaved, north channel 80 um
     - 0 / 1 / 4 / 0 / 3
     - 8
     - +0.452, +0.101
   * - c5-groute
     - expIN80's settings from commit 65b78df (a clone), 8 threads
     - 0 / 1 / 4 / 0 / 3
     - 8
     - +0.452, +0.101
   * - c5s2, c5s3
     - as c5-groute, draws 2 and 3, 3 threads
     - 2 / 1 / 3 / 0 / 6; 19 / 5 / 55 / 4 / 89
     - 12, 172
     - +0.226, -0.095; +0.438, +0.121
   * - expN80s1 to expN80s3
     - a working copy (not committed) whose output register held the word's order, so that the BIST compared each field
       across the whole memory; north channel 80 um, draws 1 to 3
     - 14 / 1 / 32 / 3 / 44; 5 / 2 / 8 / 0 / 11; 5 / 0 / 24 / 0 / 36
     - 94, 26, 65
     - +0.204, +0.067; +0.184, +0.142; +0.321, -0.138

No run had overflow left in the channel between FF1 and FF4 at 110 um, and only one draw (expN80s1, whose BIST compared
fields across the memory) had it at 80 um. The netlist of 65b78df is byte for byte expIA's, and c5-groute on 8 threads gave
expIN80's figures on 4. The draws spread widely: the gather's column was the one overflow that came back on every draw, and
what is left moves with the placement. Draw 3 of the committed settings (c5s3) jams the west mouth of the corridor below C1
(x 2200 to 2300 um, y 700 to 1000 um: 91 of the 112 entries of its congestion report, which has 172 overflowing gcell layers
in all), where the nets of the congestion report are mostly buffer and logic nets, with the allocation unit's fallback and
accumulator registers, G5's read data, C1's read data and the state registers among the named ones. The release takes the
placer's default draw, as every layout before it; it was not chosen among draws.

The eight gcells of draw 1 are one track over each: one at C1's south-west corner (2088, 900), one vertical at its
south-east corner (2873, 893), two in the band at x = 1181 um (y 965 and 1008), by the west ends of G1 and G4, and four at G2's
south-west corner (x = 2261 um, y 1260 to 1325), where G2's read data runs west past the allocation unit's plane 0. None lies
in the north channel.

closure-5
=========

**closure-5** is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 06ff854 with an empty HOME, 8 threads. Its global
routes are c5-groute's (0 / 1 / 4 / 0 / 3), the ECO took setup from -0.082 ns after detailed routing to +0.152 ns with hold
at +0.156 ns (``reports/eco_summary.txt``), and detailed routing left 0 violations and 0 unrouted nets. Its whole sign-off run
signoff-closure5 ended in **SIGNOFF PASS** (excerpt)::

    PASS  crossings    13 of 13 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  slack        72 of 72 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 3106 s
    note: not a full proof: 2378 of 49096 compare points rest on 20000 random cycles (u_alloc.accumulator_q[100], 
    PASS  drc          3 of 3 items passed, 7893 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run of the same kind on 65b78df was stopped once its crossings check had failed: chain 4 now ends on
``u_cfg.held_wdata[19]``, a ``cfg_clk`` register, and the entry that listed the path to ``scan_out`` named only
``cfg_rdata``, the register that ended that chain in closure-4 (``crossings: 10 of 13 items passed``, "1 crossings with no
[[crossing]] entry: u_cfg.held_wdata[19] (cfg_clk) to scan_out[4] (clk)"). The constraints already bound the path from any
``cfg_clk`` register to ``scan_out`` (``constraints/crossings.tcl``); commit 06ff854 makes the entry name the ``cfg_clk``
side's registers as they do, and closure-5 was started again from a clean clone of it. Every check of the stopped run that
had ended before it was stopped had passed.

The project's own checks ran in the same invocation and passed. Their figures:

.. list-table:: closure-5's own checks
   :header-rows: 1

   * - check
     - closure-4
     - closure-5
   * - ``make hold-buffers``: scan shift, scan enable, register port, ports, register to register, other (total)
     - 540, 60, 56, 129, 51, 335 (1,171)
     - 812, 24, 76, 258, 81, 256 (1,507)
   * - ``make channel-nets``: nets and wire in the channel between FF1 and FF4; of them FF1's and FF4's, and the sequencer's
     - 2,841 nets, 302,731 um (111 um channel); 113,476 um; 710 nets, 109,479 um
     - 2,058 nets, 225,875 um (81 um channel); 69,033 um; 316 nets, 90,436 um
   * - ``make grid-final``: in-train workload, block drop VDD / VSS at 1.25 times
     - 91.3 mW; 7.79 / 6.06 mV
     - 91.1 mW; 8.26 / 6.65 mV
   * - ``make grid-shift``: scan shift, block drop VDD / VSS at 1.25 times
     - 85.0 mW; 6.79 / 5.62 mV
     - 84.2 mW; 6.93 / 4.60 mV
   * - worst current density at 1.25 times (``make grid-final``)
     - 10.3% (Metal5), vias 8.8%, taps 3.9%
     - 10.9% (a Metal1 rail), Metal5 10.3%, vias 9.3%, taps 3.9% (18.84 mA)
   * - ``make timing``, func at the slow corner: worst setup path
     - +0.064 ns, ``u_seq.feedforward_q[44]`` to the allocation unit's operand
     - +0.155 ns, ``u_seq.prefetch_field_q[0]`` to ``control_q[4]``; no memory read among the five worst
   * - scan chains (``make check-scan``)
     - 900 to 901 flops
     - 900 to 901 flops; chain 4 ends on ``u_cfg.held_wdata[19]``

The hold buffers rose by 336 against closure-4, in the scan-link class (540 to 812; 323 of the 3,125 links between clock
leaves have buffers), at ports (129 to 258: 93 on ``bpm_data`` into ``u_bpm.data_q``, 73 on ``cfg_rdata``, 61 on
``kick_limit``), in the register port (56 to 76) and between registers (51 to 81); the scan enable's fell from 60 to 24 and
the others from 335 to 256. Every class stays below closure-2's but the
others (3 in closure-2; their cause is in *Release 1.1: channel, hold buffers and read-back*), so item by item against 1.0 the
figures are as closure-4's. The static drop rose by 0.47 and 0.59 mV with the workload's power falling slightly; the worst
drop moved to a clock buffer by C0 (2372, 1168 um), and all stay within the block's 12 mV.

The rise comes from the ECO. ``reports/hold_buffers.txt`` of the two builds gives the stage that added each buffer: the tree
step added 120 and 129, the repair on the global routes 636 and 589, and the ECO 415 and 789 in closure-4 and closure-5. The
ECO's session at the fast corner (``reports/eco_summary_hold.txt``, ``logs/6_eco_hold.log``) found the routed layout's worst
hold at +0.027 ns with 32 endpoints under its 0.05 ns margin in closure-4, and at -0.048 ns with 61 endpoints in closure-5,
about 13 buffers to an endpoint in both. Of the ECO's buffers, the ports took 204 against 42 (``bpm_data`` into
``u_bpm.data_q`` 93, ``cfg_rdata`` 73, ``kick_limit`` 61 in all stages), the scan links 379 against 254, registers without
logic between 65 against 28 and the others 137 against 72. The register port's buffers rose at the tree step instead
(31 to 70). In the scan class the layout also has more links between clock
leaves (3,125 against 2,781) after the chains were ordered again on the new tree. Why the detailed routes of closure-5 left
twice as many endpoints under the margin as the global routes foretold was not traced.

**release-4** is ``signoff run signoff/ifb.toml --release`` at commit bc5b1d1 on closure-5's build in its clean clone (the
commits after 06ff854 add only ``runs/signoff.csv`` from signoff-closure5 and the pictures), with an empty HOME, 52 minutes
(excerpt of its report)::

    PASS  bench        15 of 15 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  drc          3 of 3 items passed, 3046 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ifb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutants check names the same seven survivors as release-3, by the design's own bench alone; the one that release-3 numbered
21, ``bist_ren_q`` of gain memory 7 inverted, is now 23. closure-5 is release 1.1 from bc5b1d1 on.

**ci-14** is ``.ci/run`` on a clean clone of d1efc2e (release 1.1's documents on closure-5) with an empty HOME: 16 of 16
steps passed in 906 s, and its final DEF is byte for byte closure-5's.

Before and after
================

.. list-table:: closure-2 (release 1.0), closure-4 and closure-5 (release 1.1)
   :header-rows: 1

   * - figure
     - closure-2
     - closure-4
     - closure-5
   * - global routing overflow, gcells, Metal1 / 2 / 3 / 4 / 5
     - 210 / 5 / 714 / 56 / 729
     - 3 / 0 / 20 / 2 / 42
     - 0 / 1 / 4 / 0 / 3 (not met: the goal is none)
   * - overflowing gcells in the FF1-FF4 channel
     - 900 (base-1)
     - 11
     - 0
   * - setup slack (WNS), every mode and corner; TNS
     - +0.166 ns; 0
     - +0.237 ns; 0
     - +0.288 ns; 0
   * - hold slack, every mode and corner
     - +0.091 ns
     - +0.074 ns
     - +0.057 ns
   * - hold buffers (scan shift, scan enable, register port, ports, register to register, other)
     - 2,643 (1,155, 54, 237, 850, 344, 3)
     - 1,171 (540, 60, 56, 129, 51, 335)
     - 1,507 (812, 24, 76, 258, 81, 256)
   * - cell area, utilization
     - 1,932,757 um2, 61.64%
     - 1,941,655 um2, 61.92%
     - 1,944,850 um2, 62.03% (0.03 points over the 62%)
   * - sign-off power
     - 93.5 mW
     - 95.6 mW
     - 95.5 mW
   * - in-train workload power; block drop VDD / VSS at 1.25 times
     - 89.5 mW; 7.75 / 7.22 mV
     - 91.3 mW; 7.79 / 6.06 mV
     - 91.1 mW; 8.26 / 6.65 mV
   * - scan shift power; block drop VDD / VSS at 1.25 times
     - 84.3 mW; 6.04 / 4.45 mV
     - 85.0 mW; 6.79 / 5.62 mV
     - 84.2 mW; 6.93 / 4.60 mV
   * - router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - scan flops, chain lengths
     - 14,254, 890 to 891
     - 14,415, 900 to 901
     - 14,415, 900 to 901

Figures worse than 1.0's: the hold margin (+0.057 ns against +0.091 ns), sign-off power (95.5 against 93.5 mW), the cell area
and utilization (1,944,850 um2 and 62.03%, 0.03 points over the 62% by which the outline was sized, against 61.64%), the
in-train drop on VDD (8.26 against 7.75 mV) and the scan-shift drop (6.93 / 4.60 against 6.04 / 4.45 mV), all within their
limits but the utilization, which stands 0.03 points over as closure-3's did. They come with the layout that removes most of
the overflow, so the 1.0 way (the plain order and, with it, the wider channel or the overflow) was not kept for them; which
cells make the 3,195 um2 that closure-5 adds to closure-4 was not traced beyond the 336 more hold buffers. The hold margin of
+0.057 ns is sign-off's worst over every mode and corner; the flow's own ``make timing`` saw +0.012 ns at the fast corner in
scan shift on the ``cfg_wdata`` port budget.

Not done
========

- Global routing still overflows (8 gcells); the goal of release 1.1 is not met.
- The overflow of the committed settings rests on the placement draw (8, 12 and 172 gcell layers on draws 1 to 3). No
  setting was found that removes the load of the corridors beside C0 and C1; lane group 2 was not anchored by G2, and the
  allocation unit's planes were not placed otherwise.
- The hold buffers' rise against closure-4 was traced to the ECO's fast-corner hold repair (61 endpoints under the margin
  after detailed routing against 32), but not why routing left more of them there.
- The power page's detailed tables, tap currents and drop maps were closure-3's until they were brought to closure-5's
  ``make grid-final grid-shift`` after this run, and the integration notes' clock insertion delays to its ``make timing``
  (``clk`` 1.65 to 2.74 ns, ``test_clk`` 2.18 to 3.34 ns at the slow corner). The integration notes' table of the macros'
  places was older than the back-to-back C2 and is now closure-5's.

Runs
####

Each row is one run of the flow or of sign-off that decided something. Timing is at the slow corner with 5% derates, ideal
clocks and the flow's constraints (all three clocks, test controls free), up to global routing; from detailed routing on it
is on the kit's extraction. Overflow counts the global router's overflowing gcell layers (centre band, column gaps,
channels).

DRC is the count of design-rule violations. For a run that includes sign-off's drc check it is that check's count, and the
row says whether the kit's extra rules were run where the record states it. The router's own count after detailed routing
follows it where the record gives one. For a run without that check, DRC is the router's count after detailed routing or the
ECO's routing, marked router. Cell area is the standard-cell area of the placed or final layout without the macros, as
sign-off (``cell_area_um2`` in ``signoff.csv``) and the floorplan check give it, unless the row says otherwise. A run whose
record gives no such figure reads "not measured".

*Releases 1.0 and 1.1: layouts and trials* (``releases.rst``) sums up the layouts of those releases, their figures and what
was left open. *Release 1.2: delay cells for hold, clean scan ends and area back within 62%* (``release_1_2.rst``) does the
same for release 1.2, and *Closure-7: register port, BIST and end marker mended, and the routed layout checked in CI*
(``closure_7.rst``) for the layout that followed it, and *Closure-8: spare setup slack given back to area and power*
(``closure_8.rst``) for the area recovery after it.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells (synth / placed)
     - utilization
     - DRC
     - cell area
     - record
   * - synth-1
     - synthesis
     - -12.3 (estimate)
     -
     -
     -
     - 107,534
     -
     - not measured
     - not measured
     - synth_first.rst
   * - place-1
     - placement
     - -0.974
     - -28.63
     - +0.246
     - 4060 / 370 / 3717
     - 108,000 / 124,164
     - 66.5%
     - not measured
     - not measured
     - place_timing.rst
   * - place-2
     - placement
     - -0.490
     - -7.103
     - +0.285
     - 1491 / 267 / 3196
     - 104,280 / 118,060
     - 62.8%
     - not measured
     - not measured
     - place_timing.rst
   * - place-3 to place-6
     - placement
     - -0.415 to -4.077
     - -0.88 to -116.9
     - +0.245 or better
     -
     - 114,596 to 115,482 placed
     - 57.7 to 58.2%
     - not measured
     - not measured
     - place_timing.rst
   * - place-7
     - placement
     - -1.043
     - -1.043
     - +0.266
     - 551 / 23 / 1523
     - 114,518 placed
     - 58.1%
     - not measured
     - not measured
     - place_timing.rst
   * - place-8
     - placement
     - -0.199
     - -0.199
     - +0.244
     - 93 / 49 / 356
     - 101,766 / 115,697
     - 59.1%
     - not measured
     - 1.855 mm2
     - place_timing.rst, place_regions.rst
   * - early-1
     - sign-off ``--early`` on place-8
     - sdc, constrained, exceptions pass in func, shift and bist
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - signoff_function.rst
   * - early-2
     - sign-off ``--early`` on place-8, capture mode added
     - sdc fails on the capture mode's test_clk entry (pending)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - signoff_function.rst
   * - mutants-1, mutants-2
     - sign-off mutants
     - 24 of 30, then 26 of 30 (all); 16 of 20 (control)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - signoff_function.rst
   * - bench-final
     - sign-off lock, design and bench on the RTL
     - all 8 runs pass; latency 25, interval 55, 512 bunches
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - signoff_function.rst
   * - cts-1
     - clock tree and repair on place-8
     - +0.105
     - 0.000
     - +0.100
     -
     -
     -
     - not measured
     - 4,665,268 um2 with the macros
     - cts_groute_trial.rst
   * - groute-1
     - global routing on cts-1
     - -0.264
     - -1.164
     - -0.027
     - 204 / 47 / 383
     -
     -
     - not measured
     - not measured
     - cts_groute_trial.rst
   * - flow-1
     - scan, clock tree, global and detailed routing, final views
     - +0.935 (router's extraction)
     - 0.000
     - -0.348
     -
     -
     -
     - not measured
     - not measured
     - first_pass.rst
   * - signoff-timing1
     - sign-off timing groups on flow-1
     - slack and electrical fail (scan-input hold, tie-net slews, 169 ports without buffer)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - first_pass.rst
   * - flow-5
     - whole flow, ports buffered, ECO on nominal extraction
     - +0.145
     - 0.000
     - +0.100
     - 31 / 20 / 109
     - 101,766
     - 61.94%
     - 0 (router)
     - not measured
     - first_pass.rst
   * - signoff-full2
     - whole sign-off on flow-4
     - gatesim, power, ir, routing, lvs, mutants pass; setup -0.305 ns; stopped in DRC
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - first_pass.rst
   * - flow-6
     - ECO on corner-scaled extraction
     - +0.073
     - 0.000
     - +0.100
     - as flow-5
     -
     - 61.97%
     - 0 (router)
     - 1,949,337 um2
     - first_pass.rst
   * - signoff-full3
     - whole sign-off on flow-6
     - slack passes in every mode and corner (+0.166 ns setup, +0.102 ns hold); DRC fails on 12 tap pins (Slt.c.TM2)
     -
     -
     -
     -
     -
     - 12 (sign-off, Slt.c.TM2 on the tap pins)
     - not measured
     - first_pass.rst
   * - so-cross
     - sign-off crossings on flow-5, with the new crossing entries
     - 13 of 13 items pass (a first try failed on names in the scan_out entry that match no crossing)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - first_pass.rst (Sign-off)
   * - power-1
     - power by group and grid on flow-6, layout tool against openroad and sign-off, same inputs
     - 88.8 mW in-train workload (the peak), 84.4 mW scan shift; drop 8.54 mV (VDD) at 1.25 times
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - power_by_group.rst
   * - ci-1, ci-2
     - .ci/run on clean clones of commits 2313672 and ab3362f, empty HOME
     - 12 of 12 steps in 68 minutes, then 14 of 14 in 90 minutes; sign-off slack +0.166 ns setup, +0.102 ns hold
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - README.rst
   * - mutants-3, mutants-4
     - sign-off bench, coverage and mutants with the fault and held-start runs
     - 26, then 27 of 30 (all); 18 of 20 (control)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - signoff_function.rst
   * - gate-workload-1, gate-workload-2
     - workload run on the flow-6 final netlist, before and after the fault plants
     - 512 bunches correct, latency 25, interval 55; 205 s and 180 s; the cut kick bit fails
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - gate_workload.rst
   * - eco-m050
     - ECO on flow-6's routed database with a 0.05 ns hold margin, 2,474 hold buffers instead of 5,067
     - +0.073
     - 0.000
     - +0.050
     -
     -
     -
     - 0 (router)
     - 1,929,892 um2
     - hold_buffers.rst
   * - signoff-m050
     - sign-off slack on eco-m050
     - 72 of 72 items pass (+0.170 ns setup, +0.048 ns hold)
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - hold_buffers.rst
   * - ci-3 to ci-5
     - .ci/run with steps side by side, flow on 8 threads, on main at 778df01, a4ab06e and ec7ef6d
     - ci-3 stopped in the final stage on an unbuffered scan_en; ci-4 passed 14 of 15 steps in 16 minutes and ci-5 15 of 16
       in 25 minutes (early check fails on two scan_out exceptions); ECO +0.052 ns setup, +0.129 ns hold in ci-5
     -
     -
     -
     -
     -
     - 0 (router) in ci-4 and ci-5; ci-3 not measured
     - not measured
     - ci_parallel.rst
   * - flow-7 to flow-14
     - flow runs while closing: port buffers, 30 um taps, pin table, scan_en timed, chain end crossing, clock ports free,
       scan input nets kept; t12 and t13 are sign-off checks on flow-12 and flow-13
     - flow-14: ECO +0.065
     - 0.000
     - +0.051
     - 714 / 729 (Metal3 / Metal5)
     -
     - 61.6%
     - 0 (router), flow-14
     - not measured
     - closure.rst
   * - closure-1, signoff-closure1
     - clean clone of 1725159, ``make gds``; whole sign-off with ``--record`` and make signoff's own checks beside it
     - +0.166 (sign-off)
     - 0.000
     - +0.091 (sign-off)
     - 714 / 729
     - SIGNOFF FAIL, electrical on one pin (325.8 fF)
     - 61.64%
     - 0 (sign-off, extra rules); router 0
     - 1,932,800 um2
     - closure.rst
   * - ci-6
     - .ci/run on a clean clone of 2bca260, empty HOME
     - 16 of 16 steps in 25.6 minutes
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - closure.rst
   * - flow-15, t15
     - ECO repairs the limits again with a 15% margin; sign-off electrical and slack on it (taken back)
     - ECO +0.065
     - 0.000
     - +0.051
     -
     - electrical: 2 pins over (358.8, 333.4 fF)
     -
     - 0 (router)
     - not measured
     - closure.rst
   * - flow-17, t17
     - ECO limit repair without sg13g2_buf_1; sign-off electrical and slack on it
     - ECO +0.065
     - 0.000
     - +0.051
     -
     - electrical passes every item
     -
     - 0 (router)
     - not measured
     - closure.rst
   * - closure-2, signoff-closure2
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 8840db8, empty HOME: flow, own checks, whole sign-off
     - +0.166 (sign-off)
     - 0.000
     - +0.091 (sign-off)
     - 714 / 729
     - SIGNOFF PASS, 29 checks; own checks pass
     - 61.64%
     - 0 (sign-off, extra rules); router 0
     - 1,932,757 um2
     - closure.rst
   * - release-1
     - ``signoff run signoff/ifb.toml --release`` at cf764a7 on the build of closure-2
     - +0.166 (sign-off)
     - 0.000
     - +0.091 (sign-off)
     -
     - SIGNOFF PASS, 30 checks, release bars, record within 2%
     - 61.64%
     - 0 (sign-off without the extra rules)
     - not measured
     - closure.rst
   * - ci-7
     - .ci/run on a clean clone of 6e0e8dc, empty HOME
     - 16 of 16 steps in 987 s; 16-lane workload: latency 35, interval 55
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - closure.rst
   * - base-1
     - ``make gds`` at 727b1f5 on the replaced machine, 8 threads: the flow of 1.0 again
     - -0.950 (global routing, repaired)
     - -8.571
     - +0.100
     - 714 / 729
     - hold buffers 2,643 by class as closure-2
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - expA to expM
     - flow to global routing with read-out anchors, chain reorder, port clock tree, gate balance, channel 80 to 140 um,
       table register anchor, density caps, the read-back in two stages, on 4 to 8 threads
     - -0.245 to +0.337
     -
     -
     - 30 / 58 (expD) to 258 / 276 (expA)
     -
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - so-func
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL with the read-back in two stages
     -
     -
     -
     -
     - PASS; mutants 27 of 30 and 18 of 20 with the extra bench
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - expN, expQ, expS, expT, expU
     - the release flow's candidates: density 0.72 and 0.68, a full global route after its repair, 100 um, global routing
       without timing, chains leaf by nearest leaf
     - -1.936 to +0.249
     -
     -
     - 18 / 29 (expN, 5 threads) to 80 / 128
     -
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - flow-18
     - ``make gds`` at e81ff44 in the working build, 8 threads; sign-off's slack and electrical on it
     - ECO +0.061
     - 0.000
     - ECO +0.052
     - 75 / 107
     - final DEF byte for byte closure-3's; slack 72 of 72, electrical 37 of 37
     - 59.62% (placed)
     - not measured
     - not measured
     - release_1_1.rst
   * - closure-3a
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e81ff44, empty HOME; stopped
     -
     -
     -
     - 75 / 107
     - sign-off's clocks check failed: 16 clock pins at 304 ps (limit 150 ps); own checks stopped at the equivalence check's
       broken case (no answer in 21 minutes)
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - flow-19
     - ``make gds`` at dc62220 in the working build, 7 threads
     - ECO +0.065
     - 0.000
     - ECO +0.050
     - 82 / 135
     - final DEF byte for byte closure-3's; hold buffers 1,609
     - 59.62% (placed)
     - not measured
     - not measured
     - release_1_1.rst
   * - lanes16-1
     - ``make bench-lanes16`` at dc62220
     - latency 35, interval 55
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - ci-9
     - .ci/run on a clean clone of bf2cad6, empty HOME
     - 16 of 16 steps in 1032 s
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - release_1_1.rst
   * - closure-3, signoff-closure3
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of dc62220, empty HOME; own checks finished after bf2cad6
     - +0.242 (sign-off)
     - 0.000
     - +0.104 (sign-off)
     - 82 / 135
     - SIGNOFF PASS, 29 checks; own checks pass; hold buffers 1,609
     - 62.03%
     - 0 (sign-off, extra rules); router 0
     - 1,945,051 um2
     - release_1_1.rst
   * - release-2
     - ``signoff run signoff/ifb.toml --release`` at b156008 on the build of closure-3
     - +0.242 (sign-off)
     - 0.000
     - +0.104 (sign-off)
     -
     - SIGNOFF PASS, 30 checks, release bars, record within 2%
     - 62.03%
     - 0 (sign-off without the extra rules)
     - not measured
     - release_1_1.rst
   * - expV to expL3
     - global routing: trials on the overflow after release 1.1 (settings off in the release flow)
     - -1.703 to +0.485
     -
     -
     - Metal3 / Metal5: 4 / 10 (expF1) to 143 / 235 (expZ1)
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expD1
     - global routing, placement density 0.65 alone, 8 threads
     - -0.246
     - -0.313
     - +0.124
     - 21 / 29
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expF1
     - GDS: density 0.65, 110 um south channel, placer with the layer reserves, 100 router rounds (groute on 4 threads)
     - +0.015 (ECO)
     - 0.000
     - +0.059 (ECO)
     - 4 / 10
     - hold buffers 2,184
     - 62.36%
     - not measured
     - 1,955,368 um2
     - overflow_after_1_1.rst
   * - expF1s, so-F1s
     - expF1 with ``ECO_SPLIT=1``; ``signoff run --only slack,electrical``
     - +0.204 (sign-off)
     -
     - +0.106 (sign-off)
     - 4 / 10
     - slack 72 of 72, electrical 37 of 37; hold buffers 1,638
     - 62.23%
     - not measured
     - 1,951,191 um2
     - overflow_after_1_1.rst
   * - ver-1
     - expF1's settings to global routing from a clean clone of 62a5c58, 4 threads
     - -1.126
     - -1.126
     - +0.056
     - 4 / 10
     - the same figures as expF1
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - ci-10
     - .ci/run on a clean clone of 62a5c58, empty HOME
     - 16 of 16 steps in 1074 s
     -
     -
     -
     - final DEF byte for byte closure-3's
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - ivar-1, so-ivar, so-ivar2
     - expI1's settings with ``ECO_SPLIT=1`` to GDS from a clean clone of 576f6cd, 4 threads; ``signoff run --only`` slack,
       electrical, then placement, macros (routing stopped)
     - +0.237 (sign-off)
     -
     - +0.074 (sign-off)
     - 20 / 42
     - slack, electrical, placement, macros pass; hold buffers 1,171
     - 61.92%
     - not measured
     - 1,941,655 um2
     - overflow_after_1_1.rst
   * - so-early-ivar
     - ``signoff run --early`` on ivar-1's ``3_scan.def``, as CI runs it
     - SIGNOFF PARTIAL, 4 checks pass
     -
     -
     -
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - closure-4, signoff-closure4
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 1cbcfad, empty HOME; final DEF byte for byte ivar-1's
     - +0.237 (sign-off)
     - 0.000
     - +0.074 (sign-off)
     - 20 / 42
     - SIGNOFF PASS, 29 checks; own checks pass; hold buffers 1,171
     - 61.92%
     - 0 (sign-off, extra rules); router 0
     - 1,941,655 um2
     - overflow_after_1_1.rst
   * - ci-12
     - .ci/run on a clean clone of 736a8a9, empty HOME
     - 16 of 16 steps in 1066 s
     -
     -
     -
     - final DEF byte for byte closure-4's
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - release-3
     - ``signoff run signoff/ifb.toml --release`` at 5b927a6 on the build of closure-4 (48 minutes)
     - +0.237 (sign-off)
     - 0.000
     - +0.074 (sign-off)
     -
     - SIGNOFF PASS, 30 checks, release bars, record 24 of 24
     - 61.92%
     - 0 (sign-off)
     - not measured
     - overflow_after_1_1.rst
   * - expX2, expX4
     - global routing, closure-4's flow with ``ISLAND_EAST=170`` (C0 and C1 170 um from the east edge), placement draws 1
       and 2 (``GPL_SEED=2``), 4 threads
     - +0.328, -0.034 (global route)
     - 0.000, -0.034
     - +0.137, -0.072
     - 8 / 21, 17 / 38 (all layers 39, 63)
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expX3
     - as expX2 with ``ISLAND_EAST=210``
     - +0.028 (global route)
     - 0.000
     - +0.034
     - 23 / 45 (all layers 90)
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expX5
     - as expX2 with ``NORTH_CHANNEL=120``
     - +0.371 (global route)
     - 0.000
     - +0.127
     - 15 / 20 (all layers 47)
     -
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - ci-13
     - .ci/run on a clean clone of e0750ea, empty HOME
     - 16 of 16 steps in 1060 s
     -
     -
     -
     - final DEF byte for byte closure-4's
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expX1, expY1
     - global routing in a working copy whose changes were not committed: C0 and C1 with their pins facing across a 110 um
       channel (expX1); feedforward wrappers storing bit i of field f at pin 4i+f, with ``ISLAND_EAST=170`` (expY1)
     - +0.447, +0.236 (global route)
     - 0.000, 0.000
     - +0.016, +0.123
     - 126 / 189, 24 / 39 (all layers 447, 71)
     - expY1: bench runs bist and bist_held fail (bit order read back through the register port); both dropped
     -
     - not measured
     - not measured
     - overflow_after_1_1.rst
   * - expIA, expIA2, expIA3
     - global routing, the feedforward wrappers interleaving the fields at the pins (RTL of 65b78df), north channel 110 um,
       placement draws 1 to 3, 4 threads
     - +0.475, +0.240, +0.252 (global route)
     - 0.000
     - -0.099, -0.096, -0.014
     - 7 / 20, 25 / 37, 59 / 83 (all layers 29, 68, 183)
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - expIB
     - as expIA with the gain memories interleaved too (working copy, not committed)
     - +0.429 (global route)
     - 0.000
     - -0.000
     - 29 / 43 (all layers 78)
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - expIC
     - as expIA with ``ISLAND_EAST=170``
     - +0.252 (global route)
     - 0.000
     - -0.013
     - 13 / 23 (all layers 36)
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - expIN80, c5-groute
     - as expIA with ``NORTH_CHANNEL=80``, 4 threads; the same from a clone of 65b78df, 8 threads
     - +0.452 (global route)
     - 0.000
     - +0.101
     - 4 / 3 (all layers 8), both
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - c5s2, c5s3
     - as c5-groute, placement draws 2 and 3, 3 threads
     - +0.226, +0.438 (global route)
     - 0.000
     - -0.095, +0.121
     - 3 / 6, 55 / 89 (all layers 12, 172)
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - expN80s1 to expN80s3
     - working copy (not committed) whose wrapper output register held the word's order, north channel 80 um, draws 1 to 3
     - +0.204, +0.184, +0.321 (global route)
     - 0.000
     - +0.067, +0.142, -0.138
     - 32 / 44, 8 / 11, 24 / 36 (all layers 94, 26, 65)
     -
     -
     - not measured
     - not measured
     - closure_5.rst
   * - so-c5-func
     - ``signoff run --only design,bench,coverage,mutants`` on the RTL of 65b78df
     - PASS, 4 checks
     -
     -
     -
     - mutants 27 of 30 and 18 of 20; coverage 99.2% lines, 98.5% branches
     -
     - not measured
     - not measured
     - closure_5.rst
   * - closure-5a
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 65b78df, empty HOME; stopped after sign-off's crossings
       check failed
     -
     -
     -
     - 4 / 3
     - crossings 10 of 13 (chain 4 ends on ``held_wdata[19]``, unlisted); every other check that ended passed
     -
     - not measured
     - not measured
     - closure_5.rst
   * - closure-5, signoff-closure5
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 06ff854, empty HOME, 8 threads
     - +0.288 (sign-off)
     - 0.000
     - +0.057 (sign-off)
     - 4 / 3 (all layers 8)
     - SIGNOFF PASS, 29 checks; own checks pass; hold buffers 1,507
     - 62.03%
     - 0 (sign-off, extra rules); router 0
     - 1,944,850 um2
     - closure_5.rst
   * - release-4
     - ``signoff run signoff/ifb.toml --release`` at bc5b1d1 on the build of closure-5 (52 minutes)
     - +0.288 (sign-off)
     - 0.000
     - +0.057 (sign-off)
     -
     - SIGNOFF PASS, 30 checks, release bars, record 24 of 24
     - 62.03%
     - 0 (sign-off without the extra rules)
     - not measured
     - closure_5.rst
   * - ci-14
     - .ci/run on a clean clone of d1efc2e, empty HOME
     - 16 of 16 steps in 906 s
     -
     -
     -
     - final DEF byte for byte closure-5's
     -
     - not measured
     - not measured
     - closure_5.rst
   * - gc-c1, gc-c2
     - global routing, the router's nets weighted without timing (working copy, not committed), draws 1 and 2
     - +0.025, +0.065 (global route)
     - 0.000
     - -0.004, +0.057
     - 2 / 5, 7 / 2 (all layers 9, 10)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - t1, t2, t3
     - global routing; placer's own reserves 0.25 on Metal3 and Metal5 (t1), ``GPL_RC_METRIC=0.95`` and ``0.9`` (t2, t3)
     - +0.204, +0.356, +0.263 (global route)
     - 0.000
     - +0.069, +0.092, +0.089
     - 6 / 7, 7 / 2, 3 / 7 (all layers 16, 11, 13)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - u1, u2
     - global routing; ``GPL_TIMING_DRIVEN=0`` (u1); swollen cells' density capped at 0.85 (u2, working copy)
     - +0.226, +0.452 (global route)
     - 0.000
     - +0.045, +0.101
     - 65 / 72, 4 / 3 (all layers 154, 8)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - r1, r2, r3, v1
     - global routing, table read-back in seven groups (RTL working copy, not committed), draws 1 to 3; v1 as r1 without
       timing-driven placement
     - +0.469, +0.461, +0.145, +0.090 (global route)
     - 0.000
     - +0.054, +0.095, -0.230, +0.053
     - 20 / 28, 1 / 0, 6 / 16, 56 / 80 (all layers 51, 4, 22, 152)
     - bench's 11 runs pass in the simulator on the working copy
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - h1, h2, h3
     - global routing, the grid with half the rail stacks (working copy, not committed), draws 1 to 3
     - -0.109, +0.458, +0.243 (global route)
     - 0.000
     - +0.091, +0.027, -0.058
     - 3 / 1, 1 / 0, 62 / 104 (all layers 7, 2, 193)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - probe-c5
     - ``make groute-probe`` on closure-5's global routes, rail stacks kept, halved and taken away, 1 thread
     -
     -
     -
     - 1 / 4, 3 / 0, 2 / 0 (all layers 6, 5, 2)
     - 5, 4 and 1 of them in or beside a rail-stack column
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - i0a, i0b, i0c
     - global routing, ``ISLAND_EAST=0`` (C0 and C1 flush with the east edge), draws 1 to 3
     - -3.134, -2.626, +0.048 (global route)
     -
     - -0.004, +0.121, +0.042
     - 744 / 895, 185 / 192, 7 / 29 (all layers 1,948, 466, 50)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - a1, a2
     - global routing, the allocation unit's registers held in the east column gap by a placement region (working copy),
       draws 1 and 2
     - -1.494, -1.073 (global route)
     -
     - -0.463, -0.343
     - 5,202 / 9,439, 5,599 / 9,401 (all layers 32,144, 30,525); did not converge
     - the unit's logic, unnamed in the flat netlist, stayed outside the region
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - m1, m2, m3
     - global routing, a reserve of 0.35 over both mouths in the placer's own routes alone (working copy), draws 1 to 3
     - +0.555, +0.503, +0.388 (global route)
     - 0.000
     - +0.096, +0.015, +0.136
     - 1 / 5, 14 / 29, 51 / 71 (all layers 6, 49, 139)
     -
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - so-pend, so-pend2
     - ``signoff run --only lock`` at 2c3e0c2 and ``--only goals,slack,electrical`` on closure-5's build, each with the
       pending rows ``groute-overflow`` and ``utilization``
     - +0.288 (sign-off, so-pend2)
     -
     - +0.057 (sign-off, so-pend2)
     -
     - lock 3 of 3; slack and electrical pass; goals fail for want of the figures of checks left out
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - ci-15
     - .ci/run on a clean clone of 640a610, empty HOME
     - 16 of 16 steps in 1109 s
     -
     -
     -
     - final DEF byte for byte closure-5's
     -
     - not measured
     - not measured
     - corridor_mouths.rst
   * - dA
     - to the final stage, 8 threads: delay cells free in hold repair, port buffers not held, new scan stitch
     - +0.049 (global route; the clk to cfg_clk scan link)
     - 0.000
     - +0.076 (global route)
     - 8 gcell layers
     - the final stage stopped: hold repair had turned 76 port buffers and 6 scan input buffers into delay cells
     -
     - not measured
     - not measured
     - release_1_2.rst
   * - dB, dA2
     - to the final stage, 8 threads, the repaired netlist routed again in the repair session: buffers only (dB), delay
       cells with port buffers held (dA2)
     - +0.360, +0.400 (global route)
     - 0.000
     - +0.077, -0.032 (global route)
     - 9 and 13 gcell layers
     - 2,231 and 1,724 hold cells; dA2's final netlist passed sign-off's crossings (12 of 12) and structure checks (so-dA2)
     -
     - not measured
     - 1,934,564 and 1,927,985 um2 (summed from the final DEF and the cells' LEF sizes, not sign-off)
     - release_1_2.rst
   * - dT1, dT2
     - clock tree step alone: closure-5's stitched database with the new constraints (dT1), the new stitch with closure-5's
       constraints (dT2)
     - -1.175, -1.246 (tree, before repair)
     -
     - -1.046, -1.598 (tree, before repair)
     -
     - trees of 3,466 and 2,736 buffers: the stitch decides the tree
     -
     - not measured
     - not measured
     - release_1_2.rst
   * - dA4, dB2
     - to the final stage, 8 threads, the repaired netlist routed again in a session of its own: delay cells (dA4), buffers
       only (dB2)
     - +0.203 (dA4, ``make timing``, func); +0.054 (dB2, ECO)
     - 0.000
     - +0.074 (dA4, ``make timing``, shift fast); +0.050 (dB2, ECO fast)
     - 7 and 6 gcell layers
     - 1,676 and 2,480 hold cells (13,975 and 18,331 um2); dA4: 0 router violations, scan check and flush pass
     -
     - 0 (router), dA4
     - 1,927,372 and 1,936,409 um2 (summed from the final DEF and the cells' LEF sizes, not sign-off)
     - release_1_2.rst
   * - closure-6, signoff-closure6
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 89d3e70, empty HOME, 8 threads
     - +0.293 (sign-off)
     - 0.000
     - +0.112 (sign-off)
     - 7 gcell layers (Metal1 1, Metal2 1, Metal3 1, Metal4 1, Metal5 3)
     - 102,650 / final DEF byte for byte dA4's; SIGNOFF PASS, 29 checks; own checks pass; 1,676 hold cells
     - 61.47%
     - 0 (sign-off, with the extra rules); 0 (router)
     - 1,927,370 um2
     - release_1_2.rst
   * - release-5
     - ``signoff run signoff/ifb.toml --release`` at 4029e54 on the build of closure-6
     - SIGNOFF PASS, 30 checks with the release bars, record 24 of 24, 57 minutes
     -
     -
     -
     -
     -
     - 0 (sign-off, without the extra rules)
     - not measured
     - release_1_2.rst
   * - ci-16
     - .ci/run on a clean clone of b87dfe1, empty HOME
     - 16 of 16 steps in 1045 s
     -
     -
     -
     - final DEF byte for byte closure-6's
     -
     - not measured
     - not measured
     - release_1_2.rst
   * - base
     - ``make final`` at f86dda6 on this machine, 8 threads, then ``make timing``
     - +0.203 (``make timing``)
     - 0.000
     - +0.074 (``make timing``)
     - 7 gcell layers
     - 102,670 (synthesis report) / final DEF byte for byte closure-6's
     - 61.47% (closure-6's)
     - 0 (router)
     - 1,927,372 um2 (summed from the final DEF and the cells' LEF sizes)
     - closure_7.rst
   * - n1
     - ``make final`` with the RTL fixes, 8 threads, then ``make check-routed``
     - +0.070 (``make timing``)
     - 0.000
     - +0.069 (``make timing``)
     - 63 gcell layers (Metal1 10, Metal2 1, Metal3 23, Metal4 1, Metal5 28)
     - 102,581 (synthesis report) / 1,361 hold cells; check-routed 20 of 20
     - 62.10%
     - 0 (router, route and ECO)
     - 1,947,225 um2 (summed from the final DEF)
     - closure_7.rst
   * - tA, tB, tC
     - n1's placement, the tree step with ``-may_skew 0.2``, an inverter-only tree, inverter leaf drivers
     - tA as n1; tB no tree (CTS-0900); tC +0.476 after the tree step's repair
     -
     -
     -
     - tC 3,529 tree cells against 2,612
     - not measured
     - not measured
     - tC 5,328 um2 more than n1 after the tree step
     - closure_7.rst
   * - so-c7-func
     - ``signoff run --only lock,design,bench,coverage,mutants`` at 0deb863
     - SIGNOFF PARTIAL, 5 passed: bench 15 of 15, lines 99.5%, branches 98.8%, mutants 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - not measured
     - closure_7.rst
   * - closure-7, signoff-closure7
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 0deb863, empty HOME, 8 threads
     - +0.170 (sign-off)
     - 0.000
     - +0.108 (sign-off)
     - 63 gcell layers (Metal1 10, Metal2 1, Metal3 23, Metal4 1, Metal5 28)
     - 102,561 / final DEF byte for byte n1's; SIGNOFF PASS, 29 checks; own checks pass; 1,361 hold cells
     - 62.10% (over the 62%, pending)
     - 0 (sign-off, with the extra rules); 0 (router)
     - 1,947,225 um2
     - closure_7.rst
   * - ci-18
     - .ci/run on a clean clone of 63baa01, empty HOME
     - 17 of 17 steps in 846 s, ``make check-routed`` among them (541 s)
     -
     -
     -
     - final DEF byte for byte closure-7's
     -
     - 0 (router)
     - not measured
     - closure_7.rst
   * - ci-19
     - .ci/run on a clean clone of 02b883f, empty HOME
     - 17 of 17 steps in 843 s
     -
     -
     -
     - final DEF byte for byte closure-7's
     -
     - 0 (router)
     - not measured
     - closure_7.rst
   * - tD
     - closure-7's placement with area recovery at the tree step, 4 threads, then ``make check-routed``
     - +0.055 (``make timing``)
     - 0.000
     - +0.079 (``make timing``)
     - 69 gcell layers (Metal1 9, Metal2 1, Metal3 17, Metal5 42)
     - 102,581 / 1,321 hold cells; check-routed 20 of 20
     - 61.59%
     - 0 (router, route and ECO)
     - 1,931,144 um2 (summed from the final DEF)
     - closure_8.rst
   * - closure-8, signoff-closure8
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 5fec9ef, empty HOME, 8 threads
     - +0.138 (sign-off)
     - 0.000
     - +0.119 (sign-off)
     - 69 gcell layers (Metal1 9, Metal2 1, Metal3 17, Metal5 42)
     - 102,561 / final DEF byte for byte tD's; SIGNOFF PASS, 29 checks; own checks pass; 1,321 hold cells
     - 61.59%
     - 0 (sign-off, with the extra rules); 0 (router)
     - 1,931,144 um2
     - closure_8.rst
   * - ci-20
     - .ci/run on a clean clone of 5fec9ef, empty HOME
     - 17 of 17 steps in 904 s
     -
     -
     -
     - final DEF byte for byte closure-8's
     -
     - 0 (router)
     - not measured
     - closure_8.rst
   * - access-1, bist-1
     - ``make probe-access-time``, ``make probe-bist-abandon`` on the RTL of 4e9fe2e
     - access 5 (control register), 7 (table half), 9 to 10 back to back; BIST idle at most 4 cycles after the abandon
     -
     -
     -
     -
     -
     -
     - not measured
     - closure_7.rst
   * - ci-21
     - .ci/run on a clean clone of 52666f9, empty HOME
     - 17 of 17 steps in 883 s
     -
     -
     -
     - final DEF byte for byte closure-8's
     -
     - 0 (router)
     - not measured
     - closure_8.rst
   * - so-c8-func
     - ``signoff run --only lock,design,bench,coverage,mutants`` at 075e5a1, after the corner-case bench imports its
       address functions from the bench package
     - SIGNOFF PARTIAL, 5 passed: bench 15 of 15, lines 99.5%, branches 98.8%, mutants 27 of 30 and 19 of 20, the same
       four survivors
     -
     -
     -
     -
     -
     -
     - not measured
     - closure_8.rst
   * - ci-22
     - .ci/run on a clean clone of 7533332, empty HOME
     - 17 of 17 steps in 841 s
     -
     -
     -
     - final DEF byte for byte closure-8's
     -
     - 0 (router)
     - not measured
     - closure_8.rst

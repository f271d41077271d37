Release 1.2: delay cells for hold, clean scan ends and area back within 62%
#############################################################################

Release 1.1 (closure-5) left the utilization at 62.03%, 0.03 points over the 62% by which the outline was sized, and its
hold margin, cell area and sign-off power were worse than release 1.0's. Its hold repair used plain buffers only, because
the flow's list of excluded cells had held out the kit's delay cells since the first flow commit, with no reason written.
Chain 4 ended on a ``cfg_clk`` register, so ``scan_out[4]`` carried arcs from ``cfg_clk`` and sign-off needed a crossing
entry from every ``u_cfg.*`` register to ``scan_out``. This record follows the changes of release 1.2 and the layout built
with them, closure-6. RTL, outline, power grid, layer reserves and limits are those of release 1.1.

Every run below is the flow from synthesis at 8 threads in a build folder of its own, to the final database unless the row
says otherwise. The placement of every run is byte for byte closure-5's (same ``3_place.def``), so the differences come from
the scan stitch, the clock tree and the repairs.

Delay cells in hold repair
==========================

``HOLD_CELLS`` (``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``) are freed for the hold repairs at the tree step, on the
global routes and in the ECO, and held out again for every other repair, so synthesis and setup repair never take them. The
other exclusions stay, each with its reason in the Makefile. The first run (dA) showed that hold repair also turns existing
buffers into delay cells: 45 input port buffers, 31 output port buffers and 6 scan input buffers became delay cells, and the
final stage stopped on its own check (60 ports met a delay cell instead of a buffer). A delay cell is a weak driver for an
output port and does not count as its buffer, so the repair now holds every buffer on a port net while it runs, and puts its
delay cells behind them. Buffers that it turns into delay cells elsewhere (scan links) are counted as hold cells by ``make
hold-buffers``.

Runs dA4 and dB2 are the same flow with and without the delay cells:

.. list-table:: Hold cells with and without delay cells, same stitch, tree and placement
   :header-rows: 1

   * - class
     - dB2, buffers only
     - dA4, with delay cells
   * - scan shift
     - 615
     - 446
   * - scan enable
     - 93
     - 56
   * - register port
     - 81
     - 11
   * - ports
     - 985
     - 680
   * - register to register, no logic
     - 85
     - 125
   * - other
     - 621
     - 358
   * - all hold cells
     - 2,480 (2,309 sg13g2_buf_1, 167 buf_2, 4 buf_4)
     - 1,676 (1,418 buf_1, 59 buf_2, 8 dlygate4sd1_1, 48 sd2_1, 143 sd3_1)
   * - their area
     - 18,331 um2
     - 13,975 um2
   * - cell area (all cells but fill)
     - 1,936,409 um2
     - 1,927,372 um2
   * - overflowing gcell layers after global routing
     - 6
     - 7

The repair takes a delay cell where a path needs more than a buffer or two. Most hold cells stay sg13g2_buf_1. Every class
falls with delay cells except the registers joined without logic (85 to 125), whose cells are 124 buffers and one delay
cell in dA4: the rise comes from the ECO's repair on a different routing, not from the delay cells, so the class was not
held to buffers. A delay cell slows more at the slow corner than a buffer chain of the same fast-corner delay. In dA4 the
worst setup path through any of its 199 delay cells has +0.68 ns at the slow corner in the func mode (``kick_limit[7]`` to
``u_alloc.limit_q[7]``), where the worst path of the block has +0.203 ns (``make timing``), so no delay cell sits on a
critical path. Hold at the fast corner was +0.100 ns (func) and +0.074 ns (shift) in dA4's ``make timing``.

Scan chain ends
===============

The stitch puts the 90 flops of the ``cfg_clk`` side near the end of one chain, as before, and now keeps back the clk-side
flop nearest their centroid to end the chain after them, behind a second lockup latch. In closure-6 chain 4 passes to the
``cfg_clk`` side after flop 810, back after flop 900, and ends on ``u_csr.request_wdata_q[31]``. The chains stay at 900 and
901 flops. The constraints drop the bound from ``cfg_clk`` to ``scan_out``, and sign-off's crossing entry from ``u_cfg.*``
to ``scan_out`` is removed. Sign-off's crossings check passed 12 of 12 without it on run dA2's final netlist (run so-dA2,
``signoff run --only crossings,constrained,exceptions,structure`` on a copy of the configuration that names dA2's files).

With ``scan_en`` free in the flow's constraints, the two scan links between the sides were timed from ``clk`` to ``cfg_clk``
and back, which functional mode never does. In dA the link from ``clk`` into the ``cfg_clk`` side was the worst setup path
at global routing (+0.049 ns from ``scan_lockup_4_810``). The flow's constraints now skip both links through the lockup
latches. They are timed in shift, on ``test_clk``, as before. The model's and the flow's false paths between ``cfg_clk`` and
``test_clk`` stay: without them synthesis gave a different netlist from the same RTL.

The new stitch changed the clock tree. With closure-5's stitched database and the new constraints the tree step built
closure-5's tree of 3,466 buffers (run dT1), and with the new stitch and closure-5's constraints it built the new tree of
2,736 (dT2). The new tree saves 9,195 um2 of clock buffers, but its registers see a later mean clock (2.832 ns against 2.306
ns at the tree step). The input port registers' own tree then came to 2.649 ns against its target of 2.549 ns, and the BPM
inputs took 448 hold cells in run dA2 (93 in closure-5). Measuring eight taps instead of three found none earlier (dA3, not
kept).

Global routing in a session of its own
======================================

After the repair on the global routes, the flow routed the whole repaired netlist again in the same session. On four layouts
the same netlist routed in a fresh session left fewer or as many overflowing gcell edges: closure-5 8 to 6, dA 8 to 8, dB 9
to 6, dA2 13 to 7. Global routing now writes the repaired netlist and routes it again in a session of its own
(``flow/groute_final.tcl``). dA4, which is dA2 with that change, left 7 gcell layers (Metal1 1, Metal2 1, Metal3 1, Metal4
1, Metal5 3), none in the channel between FF1 and FF4: six at the mouths of the corridors beside C0 and C1 and one in the
band by the BPM registers.

closure-6
=========

closure-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 89d3e70 with an empty HOME, 8 threads. Its
final DEF is byte for byte dA4's. Its whole sign-off run signoff-closure6 ended in SIGNOFF PASS, 29 checks passed and none
failed, DRC with the kit's extra rules; the project's own checks passed in the same invocation (scan chains, scan flush,
four-state reset and equivalence of the final netlist, the workload on it, the grid analysis and its refusals, the views and
their check). Release run release-5, ``signoff run signoff/ifb.toml --release`` at commit 4029e54 on the same build, ended
in SIGNOFF PASS in 57 minutes: 30 checks passed with the release bars, the record check 24 of 24 against
``runs/signoff.csv``, DRC without the extra rules, which the command leaves out for a release of over 10,000 cells. ci-16,
``.ci/run`` on a clean clone of b87dfe1 with an empty HOME, passed 16 of 16 steps in 1045 s, and its final DEF is
closure-6's.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1086 s
   PASS  crossings    12 of 12 items passed, 783 s
   PASS  drc          3 of 3 items passed, 8113 s
   SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.9274e+06 power_mw=92.689 setup_slack_ns=0.29336 hold_slack_ns=0.11248

.. list-table:: closure-6 (release 1.2) against closure-5 (1.1) and closure-2 (1.0)
   :header-rows: 1

   * - figure
     - closure-2
     - closure-5
     - closure-6
   * - hold cells (``make hold-buffers``)
     - 2,643 buffers
     - 1,507 buffers (11,064 um2)
     - 1,676, of them 199 delay cells (13,975 um2)
   * - hold cells by class: scan shift, scan enable, register port, ports, register to register, other
     - 1,155, 54, 237, 850, 344, 3
     - 812, 24, 76, 258, 81, 256
     - 446, 56, 11, 680, 125, 358
   * - hold cells by type
     - sg13g2_buf_*
     - sg13g2_buf_*
     - 1,418 buf_1, 59 buf_2, 8 dlygate4sd1_1, 48 sd2_1, 143 sd3_1
   * - clock tree buffers at the tree step
     - not measured
     - 3,466
     - 2,736
   * - cell area, utilization
     - 1,932,757 um2, 61.64%
     - 1,944,850 um2, 62.03%
     - 1,927,370 um2, 61.47%
   * - sign-off power, in-train workload
     - 93.5 mW
     - 95.5 mW
     - 92.7 mW
   * - worst setup, worst hold (sign-off, every mode and corner)
     - +0.166 ns, +0.091 ns
     - +0.288 ns, +0.057 ns
     - +0.293 ns, +0.112 ns
   * - static drop at 1.25 times the analysed power, workload (VDD / VSS)
     - 7.75 / 7.22 mV (89.5 mW)
     - 8.26 / 6.65 mV (91.1 mW)
     - 9.11 / 6.95 mV (88.4 mW)
   * - static drop, scan shift (VDD / VSS)
     - 6.04 / 4.45 mV
     - 6.93 / 4.60 mV
     - 6.91 / 4.46 mV
   * - worst current density at 1.25 times the analysed power
     - 10.2% (Metal5), vias 9.1%
     - 10.9% (a Metal1 rail), vias 9.3%
     - 11.2% (Via1 to Via4), Metal5 10.1%
   * - global-route overflow, gcells on Metal1 to Metal5
     - 210, 5, 714, 56, 729
     - 0, 1, 4, 0, 3
     - 1, 1, 1, 1, 3
   * - clock insertion, ``clk``, slow corner (``make timing``)
     - not in this table before
     - 1.65 to 2.74 ns
     - 2.14 to 3.38 ns

Utilization, power, setup and hold are all back at or better than release 1.0's. Two figures stay worse than 1.0's, both far
within their limits: the VDD drop of the workload (9.11 mV of the block's 12 mV) and the worst current density (11.2% of the
LEF's limit, in the vias at 1490, 1773 um). The VDD drop rose with release 1.1's placement (closure-3 had 8.41 mV, at a
clock buffer south-east of the centre band where the allocation unit reaches at the lower placement density), which is kept
for the overflow it removed. In closure-6 the worst VDD pin lies on the core's east edge south of G2, and the drop rose by
0.85 mV over closure-5's although the analysed power fell by 2.7 mW. Neither that rise nor the via figure was traced
further. The later clock (0.5 ns) comes with the new tree, and every port budget still holds at sign-off.

What closure-5 added to closure-4
=================================

The 3,197 um2 of cells that closure-5 has over closure-4 (final DEFs, fill left out) fall in these main groups, by the
names the flow gives its cells:

.. list-table::
   :header-rows: 1

   * - cells
     - closure-4
     - closure-5
     - change
   * - setup repair buffers (``rebuffer*``)
     - 96,483 um2
     - 84,442 um2
     - -12,040 um2
   * - logic (85,468 and 85,668 gates)
     - 831,204 um2
     - 840,635 um2
     - +9,431 um2
   * - fanout and remap buffers
     - 18,375 um2
     - 22,141 um2
     - +3,767 um2
   * - hold buffers
     - 8,618 um2
     - 11,064 um2
     - +2,446 um2
   * - clock tree
     - 44,990 um2
     - 46,236 um2
     - +1,247 um2
   * - scan enable tree
     - 15,286 um2
     - 13,900 um2
     - -1,386 um2
   * - registers
     - 917,954 um2
     - 918,310 um2
     - +356 um2

Beyond its hold buffers, closure-5 traded 12,040 um2 of setup buffers for 13,198 um2 of larger gates and fanout and remap
buffers, and built a tree 530 cells larger. The setup repair took a different course on the new placement, not a larger
task: closure-5's setup margin was larger (+0.288 against +0.237 ns).

The rise from 32 to 61 endpoints under the ECO's 0.05 ns hold margin after detailed routing was read again from each
layout's ``6_route.odb`` at the fast corner with its ``6_route_fast.spef`` (path groups listed separately, so an endpoint
can count under both ``clk`` and ``test_clk``). In closure-5, 32 of the 76 entries were ``cfg_rdata`` outputs timed on
``test_clk``, against 5 in closure-4; the rest were scan inputs of the gain wrappers (14), BPM input registers (9) and a few
others. The rise is therefore mostly at the register port's read data outputs, which the ECO then repaired with buffers at
the ports (73 of closure-5's port hold buffers are on ``cfg_rdata``). Why routing left those outputs nearer the margin was
not traced further.

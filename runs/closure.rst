Closure: tap pins, port buffers, scan enable timing, pin order and hold
#######################################################################

This record covers the runs after the first full pass (flow-6, signoff-full3) up to the release layout closure-2 and its whole
sign-off run signoff-closure2, by way of the closing layout closure-1 and its run signoff-closure1.

closure-2 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 8840db8 under an empty build folder and an empty
HOME, on 8 threads: the flow to the merged GDS (13 minutes), the project's own checks (``make own-checks``, 40 minutes), then the
whole sign-off command with ``--record`` (signoff-closure2, 113 minutes). Its final DEF is byte for byte the one that flow-17
gave in the working tree. closure-1 was built from a clean clone of commit 1725159 (``make gds``, 12.7 minutes), and
signoff-closure1 ran the whole command with ``--record`` on it at commit 8c3c7c0 in 122 minutes.

Result
======

signoff-closure2 ends in **SIGNOFF PASS**: 29 checks passed and none failed, in every mode (func, shift, bist, capture) and at
every corner, including the whole DRC deck with its extra rules. Its figures are in ``runs/signoff.csv`` (commit cf764a7).
Excerpt of its console report, some lines left out:

::

   PASS  electrical   37 of 37 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 808 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  slack        72 of 72 items passed, 824 s
   PASS  gatesim      20 of 20 items passed, 1220 s
   PASS  sdc          44 of 44 items passed, 1758 s
   PASS  power        4 of 4 items passed, 1943 s
   PASS  ir           2 of 2 items passed, 2187 s
   PASS  lvs          11 of 11 items passed, 2854 s
   PASS  drc          3 of 3 items passed, 6769 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ifb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes that leave something out: the equivalence checks (equiv, rtl) compare only with ``scan_en`` and ``test_mode`` at 0 and
leave the 16 ``scan_out`` outputs out; in rtl, 2,359 of 48,613 compare points (``u_alloc.accumulator_q`` among them) rest on
20,000 random cycles and not on a proof; power takes its activity from a run without cell delays, so glitch power is left
out; ir is static with ideal supplies at the twelve taps; lvs does not look inside the kit's two SRAM macros; the router's
checker skips some LEF58_ENCLOSURE rules; the two multicycle paths of the scan enable rest on the scan bench's assertion, not on
a proof; crossings does not search the shift mode or paths along the chains; drc did not check density.

The project's own checks of ``make own-checks`` on closure-2 passed: floorplan and pin order, the 16 scan chains traced in the
final DEF (890 to 891 flops), the scan flush with the capture and its broken case, the four-state reset and its broken case,
the equivalence proof of the final netlist and its broken case, the workload on the final netlist (32 lanes, 512 of 512
bunches, interval 55 cycles, latency 25 cycles, 165 s) and its cut kick bit, the grid analysis of both cases (GRID PASS) and
its refusals, the hold-buffer count (2,643, the same as on closure-1), ``make views`` and ``make check-views`` (0 failures).

The way there
=============

signoff-closure1 ended in SIGNOFF FAIL with 28 checks passed and one failed: electrical, on one pin. Every mode and corner
passed slack, clocks, sdc, constrained and exceptions, and the whole DRC deck with its extra rules passed on the new GDS.

::

   FAIL  electrical   33 of 37 items passed, 1174 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap28285/X 325.8 fF (at most 300)
   PASS  slack        72 of 72 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 7280 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ifb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The capacitance miss comes from the ECO stage, which repaired the limits once, before its hold and setup repairs and on the wires
of the routed layout, and read no violator afterwards. The buffer (``max_cap28285``, ``sg13g2_buf_1``) drives a net that the
ECO's own route detours through the crowded channel between FF1 and FF4. A try that repaired slew and capacitance with a 15%
margin before and after the timing repairs (flow-15: 58 capacitance and 3 slew violations at that margin, 48 cells resized and 11
buffers added, setup and hold unchanged) made it worse: sign-off's electrical check on flow-15 (run t15) found two pins over, at
358.8 and 333.4 fF, on that channel's repair buffers. The try was taken back. The ECO's limit repair now uses no cell weaker than
``sg13g2_buf_2`` (the hold repair still may), so the same repair buffers come out as ``sg13g2_buf_2``. On that layout, flow-17,
sign-off's electrical check passed every item and slack 72 of 72 (run t17); ECO setup +0.065 ns and hold +0.051 ns were
unchanged, with 0 router and antenna violations. closure-2 is that layout built from a clean clone.

Causes and fixes
================

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - drc Slt.c.TM2 (12 places)
     - the TopMetal2 tap pins were 40 um wide, over the 30 um that needs no slits
     - taps drawn 30 um wide at the same twelve points; drc passes (signoff-closure1), the grid analysis was run again
   * - electrical port_buffers: rst_n
     - the clock tree step's setup repair removed the reset port's buffer
     - placement buffers any input that buffer_ports leaves out and marks the input port nets untouched, leaving the clock
       ports to the tree; the final stage refuses an unbuffered port. The first try also held ``test_clk``, which then lost its
       root buffer (electrical and the port skew of ``test_clk`` failed on flow-12, run t12), and the scan inputs needed the
       same rule after a hold buffer on ``scan_in[13]`` broke the antenna rule (flow-13, run t13)
   * - sdc uncertainty/capture
     - the limits gave ``test_clk`` no capture entry
     - the new locked limits have it; sdc passes, the pending row is gone
   * - scan_en timed nowhere
     - every mode held it by case analysis and the flow false-pathed it, so repair had made its tree 14 ns deep
     - the capture mode and the flow time it as a ``test_clk`` input with its 50% budget, with one more period to the
       falling-edge request registers (a multicycle path resting on the scan protocol, which the scan bench asserts);
       worst capture setup through it +8.83 ns, at the clock gates' test enables
   * - pin order
     - pins were placed by region in the placer's order
     - ``flow/pins.csv`` places every pin; check-floorplan and check-views hold the DEF and the LEF to it
   * - scan_out crossing
     - with the new pins the ``cfg_clk`` side ends chain 5 at ``u_cfg.cfg_rdata[21]``
     - the path to ``scan_out`` gets the crossing bound of one ``clk`` period; in the flow, false paths between ``cfg_clk``
       and ``test_clk`` outrank it
   * - BIST start (RTL)
     - the testbench's ``bist_early`` run failed: a rise of ``bist_start`` before BIST owned the macros started a run
     - commit a12dfee; the bench, coverage and mutants pass again (run so-func, then signoff-closure1)

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - flow-6, signoff-full3
     - closure-1, signoff-closure1
     - closure-2, signoff-closure2
   * - verdict
     - FAIL: drc, electrical, record; open sdc
     - FAIL: electrical (1 pin)
     - PASS
   * - setup slack, every mode and corner
     - +0.166 ns
     - +0.166 ns
     - +0.166 ns
   * - hold slack, every mode and corner
     - +0.102 ns
     - +0.091 ns
     - +0.091 ns
   * - hold buffers (``make hold-buffers``)
     - 6,218
     - 2,643
     - 2,643
   * - cell area, utilization
     - 1,949,337 um2, 61.97%
     - 1,932,800 um2, 61.64%
     - 1,932,757 um2, 61.64%
   * - sign-off power
     - 92.8 mW
     - 93.5 mW
     - 93.5 mW
   * - router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - global routing overflow (Metal3 / Metal5 gcells)
     - 174 / 169
     - 714 / 729, gathered in the channel between FF1 and FF4; detailed routing cleared it
     - 714 / 729, the same (``runs/placement_density.png``, drawn from closure-2)

Hold buffers by class
=====================

The ECO's hold margin went from 0.1 to 0.05 ns (*Hold buffers and the ECO's hold margin*), which the measured gap between the
flow's timing and sign-off's allows; sign-off's worst hold is +0.091 ns. ``make hold-buffers`` on closure-1 (closure-2 gives
the same counts):

.. list-table::
   :header-rows: 1

   * - class
     - flow-6
     - closure-1
   * - scan shift
     - 3,202
     - 1,155
   * - scan enable (timed from this run on)
     - 0
     - 54
   * - register port
     - 243
     - 237
   * - ports
     - 842
     - 850
   * - register to register, no logic
     - 1,783
     - 344
   * - other
     - 148
     - 3
   * - total
     - 6,218
     - 2,643

The port class stays at its size: 850 buffers sit on ``bpm_data`` and ``cfg_*`` inputs, whose minimum delay of 0 counts from the
mean clock arrival, so registers on late branches need the difference as data delay. The scan shift buffers sit on links between
clock leaves (647 of 6,361 such links); reordering the chains by leaf after the tree was not tried. The register-to-register
buffers are on ``pair_sum_q`` to ``transport_q``, behind two clock gates whose branches arrive 0.22 ns apart; balancing them was
not tried.

Worst paths
===========

From ``make timing`` on closure-1 and closure-2, which agree (``build/ifb/reports/final_paths.txt``, kit extraction scaled as sign-off does), the five worst
of each mode agree in kind:

.. list-table::
   :header-rows: 1

   * - mode, check
     - worst slack
     - paths
     - limit
   * - func and bist, setup (slow)
     - +0.076 to +0.172 ns
     - feedforward read data ``gen_ff[*].u_ff.rdata`` to ``u_seq.table_rdata_q``; ``u_seq.row_q[6]`` to ``u_lanes.operand_q``
     - SRAM read to register
   * - func and bist, hold (fast)
     - +0.091 to +0.105 ns
     - scan links into ``SCD`` pins of the SRAM read registers
     - scan shift
   * - shift, setup (slow)
     - +15.41 ns
     - ``cfg_req`` to ``u_cfg.held_*``
     - port budget
   * - shift and capture, hold (fast)
     - +0.053 to +0.070 ns
     - ``cfg_addr`` and ``cfg_wdata`` to ``u_cfg.held_*``
     - port budget, ``cfg_clk`` side clocked early under ``test_clk``
   * - capture, setup (slow)
     - +8.83 ns
     - ``scan_en`` to the read gates' test enables
     - port budget

Sign-off's own setup figure (+0.166 ns) is 0.09 ns better than ``make timing``; its extraction picks another reference pin for
the mean arrival.

Own checks
==========

``make own-checks`` on closure-1 (closure-2's are in section Result): floorplan and pin order, scan chains traced in the final DEF (16 chains), scan flush with the
capture, four-state reset, the equivalence proof and its broken case, the workload on the final netlist (32 lanes, 512 of 512
bunches, interval 55, latency 25, 130 s) and its cut kick bit, and the grid analysis passed. ``hold-buffers`` stopped on a buffer
of the newly timed scan enable tree; the count was fixed and run again with ``views`` and ``check-views``, which pass with 0
failures (three notes on ``scan_out[5]``).

Release 1.0
===========

release-1 is ``signoff run signoff/ifb.toml --release`` at commit cf764a7 on the build of closure-2, in 47 minutes. cf764a7
differs from 8840db8 only in ``runs/signoff.csv`` (signoff-closure2's figures) and a test of the hold-buffer count, so no stage
input changed. It ends in **SIGNOFF PASS** with the release bars applied and nothing open: 30 checks passed, and the record
check finds all 24 figures within 2% of ``runs/signoff.csv``.

::

   PASS  slack        72 of 72 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  drc          3 of 3 items passed, 2789 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ifb: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the extra bench ``bist_fault`` does not count, so the mutants check judges the design's own bench alone: 26 of 30
mutants (86.7%, bar 85%) and 17 of 20 control mutants (85.0%, bar 70%) are caught, with seven survivors listed in
``tb/README.rst``. The release run leaves out the kit's extra DRC rules, which signoff-closure2 ran and passed on the same GDS.
Neither run checks the kit's metal density rules: the block has no fill of its own beyond filler cells, and density is left to
the chip's fill.

Not checked
===========

The metal density rules were checked in no run. CI (.ci/run) passed on the landing of commit 8840db8 in 17.8 minutes, and
ci-7 (.ci/run on a clean clone of commit 6e0e8dc, empty HOME) passed 16 of 16 steps in 987 s, the 16-lane workload among them
at latency 35 cycles and interval 55.

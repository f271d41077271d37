Yellowtail-IFB power and supply integrity
#########################################

``ifb`` runs from one 1.2 V supply. It enters only at six VDD and six VSS tap pins on TopMetal2, three a rail on each of the
north and south edges, and spreads through TopMetal2 trunks along both edges, a TopMetal2 and TopMetal1 mesh, Metal5 straps
over the cells and the memories, and Metal1 rails. Your chip's rails connect to the taps. This page gives the power behind
each operating case, the block's own static drop and grid currents, the current of every tap, and the share of the drop
budget that is left for your rails.

Closure-8
=========

Layout closure-8 carries the register port, BIST and sequencer fixes made after release 1.2 and an area recovery at the
tree step, built by ``make signoff`` from a clean clone of commit 5fec9ef. Grid and outline are release 1.2's. The block's
own checks ran ``make grid-final grid-shift`` with these results at 1.25 times the analysed power, typical corner: in-train
workload 91.8 mW analysed, block drop 8.29 mV (VDD) and 6.79 mV (VSS); scan shift 84.1 mW, 6.56 and 4.60 mV; worst current
density 10.3% of the LEF's limit (Metal5), Via1 to Via4 9.3%, Metal1 8.0%, taps 3.9% (18.88 mA at most). Sign-off's power
check reports 96.2 mW for the workload (signoff-closure8, 96.3 mW on closure-7 and 92.7 mW on closure-6), and its ir
check passes. The detailed tables, tap currents and maps below were not redone and remain closure-6's.

Release 1.2 on closure-6
========================

Release 1.2 is layout closure-6, built by ``make signoff`` from a clean clone of commit 89d3e70. Hold repair now also uses
the kit's delay cells, the scan chain that holds the ``cfg_clk`` registers ends on a ``clk`` register, and the repaired
netlist is routed again in a layout session of its own. The clock tree is smaller (2,736 tree buffers against 3,466) and the
cells take 1,927,372 um2 against 1,944,850 um2. The grid is unchanged. The block's own checks ran ``make grid-final
grid-shift`` with these results at 1.25 times the analysed power, typical corner: in-train workload 88.4 mW analysed, block
drop 9.11 mV (VDD) and 6.95 mV (VSS); scan shift 83.0 mW, 6.91 and 4.46 mV; worst current density 11.2% of the LEF's limit
(the Via1 to Via4 rail stacks), Metal5 10.1% (scan shift), Metal1 7.9%, taps 3.8% (18.29 mA at most).

The workload draws 2.7 mW less than on closure-5, 2.4 mW of it in the clock network. The VDD drop still rose by 0.85 mV. Its
worst pin is now on the core's east edge just south of G2, where closure-5 had its worst VDD pin in scan shift, and the
cause was not traced. It stays within the block's 12 mV share. The detailed tables, tap currents and maps below are
closure-6's and come from these two runs. Sign-off's power check reports 92.7 mW for the workload (signoff-closure6), and
its ir check passes.

Release 1.1 on closure-5
========================

From commit bc5b1d1 until closure-6 release 1.1 was layout closure-5 (the feedforward memories' fields interleaved at their
pins and an 80 um north channel; the grid is unchanged). Its own checks ran ``make grid-final grid-shift`` with these
results at 1.25 times the analysed power: in-train workload 91.1 mW analysed, block drop 8.26 mV (VDD) and 6.65 mV (VSS);
scan shift 84.2 mW, 6.93 and 4.60 mV; worst current density 10.9% of the LEF's limit (a Metal1 rail), Metal5 10.3%, 9.3% in
the vias, taps 3.9% (18.84 mA at most). Sign-off's power check reports 95.5 mW for the workload (signoff-closure5), and its
ir check passes. The detailed tables, tap currents and maps of this page were closure-5's until closure-6.

Release 1.1 on closure-4
========================

From commit 5b927a6 until closure-5 release 1.1 was layout closure-4 (C2 back to back with G5, a 110 um south channel and
placement density 0.65; the grid is unchanged). Its own checks ran ``make grid-final grid-shift`` with these results at 1.25
times the analysed power, typical corner: in-train workload 91.3 mW analysed, block drop 7.79 mV (VDD) and 6.06 mV (VSS);
scan shift 85.0 mW, 6.79 and 5.62 mV; worst current density 10.3% of the LEF's limit (Metal5), 8.8% in the vias, taps 3.9%
(18.81 mA at most). Sign-off's power check reports 95.6 mW for the workload (signoff-closure4), and its ir check passes. The
detailed tables, tap currents and maps of this page were not drawn again for closure-4 and stayed closure-3's until
closure-5.

Release 1.1 on closure-3
========================

The first layout of release 1.1, closure-3, was analysed the same way by ``make grid-final grid-shift`` in its own checks;
the grid is unchanged. These are its figures, against closure-2's (release 1.0):

.. list-table:: closure-3 (release 1.1) against closure-2 (release 1.0), typical corner, 1.25 times the analysed power
   :header-rows: 1

   * - figure
     - closure-2
     - closure-3
   * - in-train workload, analysed power
     - 89.5 mW
     - 89.3 mW (65.1 internal, 24.2 switching)
   * - scan shift with random fill, analysed power
     - 84.3 mW
     - 84.4 mW
   * - block drop, in-train workload (VDD / VSS)
     - 7.75 / 7.22 mV
     - 8.41 / 6.71 mV
   * - block drop, scan shift (VDD / VSS)
     - 6.04 / 4.45 mV
     - 6.04 / 4.56 mV
   * - worst current density, metal
     - 10.2% (Metal5, scan shift)
     - 10.2% (Metal5, scan shift)
   * - worst current density, vias
     - 9.1%
     - 10.9% (Via1 to Via4, in-train workload)
   * - worst tap current
     - 18.71 mA (3.9%)
     - 18.50 mA (3.9%)
   * - sign-off power
     - 93.5 mW
     - 93.7 mW (run signoff-closure3)

The in-train workload stays the peak. The VDD drop rose by 0.66 mV and moved to a clock buffer south-east of the centre band
(``clkbuf_6_15_0`` at 2398, 700 um), where the allocation unit now reaches at the lower placement density; it keeps 3.6 mV
of the block's 12 mV share. Nothing about the grid was changed to win it back.

Analysis of release 1.2
=======================

Every figure from here on comes from the layout closure-6 (the release layout of 1.2, built from a clean clone of commit
89d3e70 with ``make signoff``), at the typical corner (1.2 V, 25 C), with the wires extracted from the routed layout and the
activity of the final netlist simulated gate by gate. Every net is annotated in full. Drop and current are judged at 1.25
times the analysed power. closure-2's figures (release 1.0) stand in the table above. The earlier layouts flow-6 (40 um
taps) and closure-1 gave figures within 1.3 mV of closure-2's.

Operating cases
===============

Two cases draw the most current:

- In-train workload. A 512-bunch train at the full bunch rate (one bunch every 55 cycles of 8 ns) with random-jitter BPM
  data. For every bunch each of the eight gain memories reads 16 words and each of the eight feedforward memories reads one.
  The constrained gain memories read only when a kicker saturates (163 and 149 reads in the whole train). The window is the
  train, 225.6 us.
- Scan shift with random fill. ``test_clk`` at 40 ns shifts random data through the 16 chains. The window is 1,000 cycles
  (40 us) after the chains are full. The launch registers of the memories' enables are in the chains, so every memory reads
  and writes at random in this case.

.. list-table:: Power by group in mW, as analysed (closure-6)
   :header-rows: 1

   * - group
     - in-train workload
     - scan shift, random fill
   * - clock network (buffers, gates and clock wires)
     - 22.7
     - 6.3
   * - sequential (flip-flops and latches)
     - 35.3
     - 23.8
   * - combinational
     - 9.0
     - 15.4
   * - memories (estimate)
     - 21.5
     - 37.5 (upper estimate)
   * - total
     - 88.4
     - 83.0
   * - total at 1.25 times
     - 110.5
     - 103.8

Leakage is 0.03 mW in either case and is included in the groups. The in-train workload is the peak, so every drop and
current figure below is for it, with the scan shift given beside it where it helps. The supply current of the peak is
73.7 mA a rail as analysed and 92.1 mA at 1.25 times (86.5 mA in scan shift).

Memory power
------------

The memories' part follows from the read energy in the SRAM Liberty (typical corner, A_CLK with A_MEN and A_REN high and
A_WEN low) and the number of reads in the window, counted from the activity of closure-6's workload (``make grid-final``),
which has the same read counts as closure-5's. It agrees with the analysis to 0.1 mW:

.. list-table:: Memory read power of the in-train workload (estimate)
   :header-rows: 1

   * - memories
     - macro
     - reads a memory in the train
     - energy a read (pJ)
     - power a memory (mW)
     - power (mW)
   * - 8 gain
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8,192 (16 a bunch)
     - 68.90
     - 2.502
     - 20.02
   * - 8 feedforward
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 513 (one a bunch)
     - 68.90
     - 0.157
     - 1.25
   * - 4 constrained gain
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 163, 163, 149, 149
     - 49.63
     - 0.033 to 0.036
     - 0.14
   * - leakage of all 20
     -
     -
     -
     -
     - 0.01
   * - total
     -
     -
     -
     -
     - 21.42

In scan shift the memory model charges the functional port and the BIST port of a memory for every edge, because its
Liberty has no condition on A_BIST_EN, which selects one of them. The shift figure for the memories is therefore about twice
what a memory can draw, and the shift total stays below the workload's.

Sign-off's power check reports 92.7 mW for the same workload on closure-6 (run signoff-closure6), 95.5 mW on closure-5 and
93.5 mW on closure-2 (run signoff-closure2), there split into 54.2 mW sequential, 24.2 mW clock, 9.1 mW combinational and
6.0 mW for the memories. It counts the flip-flops' clock-pin energy twice in the states where a flip-flop keeps its value,
and it takes a memory read at the product of the A_MEN and A_REN probabilities instead of at the read rate. The causes and
the hand checks are recorded with the runs (Yellowtail-IFB runs, Power by group). Scaling closure-6's worst drop linearly,
1.25 times 92.7 mW would give about 9.6 mV, and 1.25 times 109.0 mW (sign-off's figure on closure-2 with the memory reads at
the read rate) about 11.2 mV, so the shares below hold either way.

Static drop and its share of the budget
=======================================

The limit is 2% of 1.2 V (24 mV) a rail at 1.25 times the peak power, from your supply to the block's cells. The block's
drop (from its taps to its cells) and your rails' drop (from your supply to the taps) add, so the budget is shared:

.. list-table:: Share of the 24 mV a rail
   :header-rows: 1

   * - part
     - share (mV)
     - closure-6 at 1.25 times the peak, VDD and VSS (mV)
   * - block, taps to cells
     - 12
     - 9.11 and 6.95
   * - chip, supply to the taps, at the tap currents below
     - 12
     - your analysis

Each tap must see at most 12 mV of drop on your side at the currents of the table below, and the taps of one rail should be
fed so that they stay within a few millivolts of each other. The analysis holds each tap at exactly the supply voltage, so a
spread between the taps adds to the block's figure.

.. list-table:: Block drop at 1.25 times the analysed power (closure-6)
   :header-rows: 1

   * - rail
     - in-train workload (mV)
     - worst pin
     - scan shift (mV)
   * - VDD
     - 9.11 (0.76%)
     - rail pin of the filler ``FILLER_342_6214`` at (3003.8, 1319.2)
     - 6.91
   * - VSS
     - 6.95 (0.58%)
     - rail pin of the filler ``FILLER_240_5973`` at (2887.4, 929.9)
     - 4.46

The worst VDD pins lie on the core's east edge just south of G2 in both cases, the rail pin of a filler cell in the
workload and the inverter ``rebuffer16186`` at (3006.2, 1318.8) in scan shift. The worst VSS pins are rail pins of filler
cells, which share the Metal1 rails with the logic: just east of C1 in the workload, and just south of C1, at
(2671.9, 892.1), in scan shift.

Drop maps
---------

Each map shows the worst drop of the cells in every 10 um square of the die at 1.25 times the workload's power, north up,
on a scale from blue (0 mV) through green (6 mV) to red (12 mV, the block's share). Grey squares hold no cells (the memories
and the empty parts of the channels) and the black marks on the edges are the rail's taps.

.. figure:: power_drop_vdd.png

   VDD drop, in-train workload, closure-6.

.. figure:: power_drop_vss.png

   VSS drop, in-train workload, closure-6.

Tap currents
============

.. list-table:: Current of each tap at 1.25 times the in-train workload (closure-6)
   :header-rows: 1

   * - rail
     - edge
     - tap (x from, to, um)
     - current (mA)
     - use of the DC limit
   * - VDD
     - south
     - 717.5 to 747.5
     - 13.97
     - 2.9%
   * - VDD
     - south
     - 1475.0 to 1505.0
     - 18.29
     - 3.8%
   * - VDD
     - south
     - 2232.5 to 2262.5
     - 15.94
     - 3.3%
   * - VDD
     - north
     - 717.5 to 747.5
     - 12.93
     - 2.7%
   * - VDD
     - north
     - 1475.0 to 1505.0
     - 16.90
     - 3.5%
   * - VDD
     - north
     - 2232.5 to 2262.5
     - 14.04
     - 2.9%
   * - VSS
     - south
     - 767.5 to 797.5
     - 16.72
     - 3.5%
   * - VSS
     - south
     - 1525.0 to 1555.0
     - 15.45
     - 3.2%
   * - VSS
     - south
     - 2282.5 to 2312.5
     - 14.92
     - 3.1%
   * - VSS
     - north
     - 767.5 to 797.5
     - 15.95
     - 3.3%
   * - VSS
     - north
     - 1525.0 to 1555.0
     - 14.64
     - 3.1%
   * - VSS
     - north
     - 2282.5 to 2312.5
     - 14.39
     - 3.0%

The six taps of a rail carry 92.1 mA together. In scan shift no tap carries more than 16.6 mA. Each tap is 30 um of
TopMetal2, since wider TopMetal2 needs slits.

Current density
===============

The limit is 70% of the DC current limits of the technology LEF. The table gives the worst wire piece, via or tap connection
of each layer and class at 1.25 times the workload (closure-6); a via's use is a cut's current over the limit of one cut.

.. list-table:: Worst current density by layer and class
   :header-rows: 1

   * - layer
     - class
     - LEF DC limit
     - worst use, workload
     - worst use, scan shift
     - where (workload)
   * - Metal1
     - rail
     - 1 mA/um
     - 7.9%
     - 3.3%
     - VDD, 0.035 mA in 0.44 um near (290, 268)
   * - Via1, Via2, Via3, Via4
     - rail stack, 2 cuts
     - 0.4 mA a cut
     - 11.2%
     - 5.6%
     - VDD stack at (1490.2, 1772.8)
   * - Metal4
     - memory supply pin (estimate)
     - 2 mA/um
     - 3.9%
     - 3.6%
     - VDD, 0.222 mA in 2.81 um at (1502.1, 85.6)
   * - Metal5
     - strap (estimate over the memories)
     - 2 mA/um
     - 10.0%
     - 10.1%
     - VDD, 0.597 mA in 3.00 um at (1494.4, 1988.8)
   * - TopVia1
     - rail stack, 2 cuts
     - 1.4 mA a cut
     - 3.2%
     - 2.2%
     - VDD at (1490.2, 1772.8)
   * - TopMetal1
     - strap
     - 15 mA/um
     - 4.8%
     - 4.6%
     - VDD, 7.18 mA in 10 um at (2210.2, 45.5)
   * - TopVia2
     - trunk to strap, 50 cuts
     - 10 mA a cut
     - 1.7%
     - 1.6%
     - VDD at (1490.2, 37.7)
   * - TopMetal2
     - trunk
     - 16 mA/um
     - 5.0%
     - 4.7%
     - VDD, 15.94 mA in 20 um at (2212.1, 37.7)
   * - TopMetal2
     - tap connection
     - 16 mA/um
     - 3.8%
     - 3.5%
     - VDD tap at x 1475 to 1505, south

The Metal5 straps over the memories are the one class in which scan shift draws more than the workload (10.1% against
10.0%). The shift's memory power is an upper estimate (see Memory power).

Estimates and limits of the analysis
====================================

These figures are estimates:

- The memories' power. It rests on the SRAM Liberty's single read and write energies at the typical corner, and the scan
  shift figure counts both ports of every memory.
- Currents and drop at the memories' supply pins and in the Metal5 straps over them. The grid ends at the pins that the
  memories' LEF abstract draws, so the current inside a memory and its own drop are not analysed.

The analysis is static. It gives no dynamic drop, and the block has no decoupling cells. It is run at the typical corner
only.

How the figures were made
=========================

The figures come from these runs on closure-6 (``6_final.def`` and its extraction ``6_final.spef``), 4 threads, which
``make signoff`` runs as ``make grid-final grid-shift``:

.. list-table::
   :header-rows: 1

   * - figures
     - command
   * - in-train workload: power, drop, currents, maps
     - ``make grid-report POWER_NETLIST=build/ifb/6_final.v POWER_DEF=build/ifb/6_final.def
       POWER_SPEF=build/ifb/6_final.spef POWER_RUN=build/ifb/power/final``
   * - scan shift
     - the same with ``POWER_RUN=build/ifb/power/shift POWER_ACTIVITY=build/scan-sim/final/activity/shift.saif
       POWER_ACTIVITY_SCOPE=scan_flush_tb/dut/top POWER_MACRO_ACCESS=independent``
   * - the comparison power of OpenROAD (run on flow-6 only, for the runs' Power by group; no figure on this page)
     - ``make power-reference`` with the same settings

The report lists power by group, current density by layer and class, each tap's current and each rail's drop, and judges the
drop against the block's 12 mV. The maps are written as ``drop_VDD.png`` and ``drop_VSS.png`` in the run's folder; the two
above are copies of those of the workload run.

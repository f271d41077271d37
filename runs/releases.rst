Releases 1.0 and 1.1: layouts and trials
########################################

Release 1.0 is layout closure-2, the first layout of the full design signed off at its targets. Release 1.1 keeps the
outline, the limits and the testbench of 1.0 and was signed off on three layouts in turn, closure-3, closure-4 and
closure-5, each of which took the global-route overflow further down. The runs behind each step have records of their own,
named below.

Releases
========

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off runs
     - what changed
   * - 1.0
     - 727b1f5
     - signoff-closure2 (whole, with the kit's extra DRC rules), release-1 (``--release``)
     - the first release: the full design signed off at its targets
   * - 1.1
     - bc5b1d1 (layout closure-5, built by the flow of 06ff854); before it 5b927a6 (closure-4) and b156008 (closure-3)
     - signoff-closure5 (whole, with the extra DRC rules), release-4 (``--release``); for 5b927a6 signoff-closure4 and
       release-3, for b156008 signoff-closure3 and release-2
     - the feedforward memories' read-out placed by their pins, the table read-back in two register stages (one cycle more
       per table read), a 110 um north channel, a full global route after its repair, scan chains ordered by clock leaf
       after the tree, a clock tree of its own for the input port registers, and the lane and state clock gates on one net
       (*Release 1.1: channel, hold buffers and read-back*). From 1cbcfad also C2 back to back with G5, a 110 um south
       channel, placement density 0.65 with the router's reserves, all 100 router rounds and hold repaired at the fast
       corner alone (*Global-route overflow after release 1.1*). From 65b78df the feedforward memories' fields interleaved
       at their pins and the north channel back to 80 um (*closure-5: the feedforward fields interleaved at the pins*)

closure-5
=========

From commit 65b78df the wrapper of each feedforward memory interleaves the word's four 16-bit fields at the macro's pins.
Bit i of field f goes to pin 8 (i div 2) + 2f + i mod 2. This is wiring only, and each bit keeps the parity of its index, so
the BIST's backgrounds read back unchanged. The north channel is 80 um again, as in release 1.0. Each field's read-out and
the table read-back then take their bits within eight pins, where before they gathered bits 180 um and 415 um apart in the
channel between FF1 and FF4. The 30 um that the channel gives back widen the corridors beside C0 and C1.

Commit 06ff854 lets sign-off's crossing entry for ``scan_out`` take whichever ``cfg_clk`` register ends a chain
(``held_wdata[19]`` in this layout, ``cfg_rdata`` before), as the constraints already did. The layout closure-5 is ``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone of 06ff854 with an empty HOME, on 8 threads. Its whole sign-off run
signoff-closure5 ended in **SIGNOFF PASS**, with 29 checks passed and none failed and DRC run with the extra rules (figures
in ``runs/signoff.csv``). The project's own checks passed in the same invocation.

Run release-4 is ``signoff run signoff/ifb.toml --release`` at commit bc5b1d1 on closure-5's build. The commits after
06ff854 change only documents, ``runs/``, the sign-off record and pictures. It ended in **SIGNOFF PASS** in 52 minutes: 30
checks passed with the release bars, and the record check passed 24 of 24 against ``runs/signoff.csv``. Release 1.1 is
closure-5 from bc5b1d1 on.

The global routes of closure-5 overflow in 8 gcells, one track each, against 63 in closure-4. That is better, but **still
not zero**. The same settings on two other placement draws gave 12 and 172 overflowing gcell layers (runs c5s2 and c5s3), so
the figure rests on the draw (*closure-5: the feedforward fields interleaved at the pins*).

.. list-table:: closure-5 against closure-4
   :header-rows: 1

   * - figure
     - closure-4
     - closure-5
   * - global routing overflow, Metal1 / 2 / 3 / 4 / 5 (gcells)
     - 3 / 0 / 20 / 2 / 42
     - 0 / 1 / 4 / 0 / 3 (**still not zero**), none in the north channel
   * - wire in the channel between FF1 and FF4 (``make channel-nets``)
     - 2,841 nets, 302,731 um (111 um channel)
     - 2,058 nets, 225,875 um (81 um channel)
   * - utilization
     - 61.92% (1,941,655 um2 of cells)
     - 62.03% (1,944,850 um2 of cells), 0.03 points over the 62%
   * - setup and hold at sign-off
     - +0.237 ns, +0.074 ns
     - +0.288 ns, +0.057 ns
   * - hold buffers (``make hold-buffers``)
     - 1,171 (540, 60, 56, 129, 51, 335)
     - 1,507 (812, 24, 76, 258, 81, 256): scan shift, ports, register port and register to register up
   * - sign-off power
     - 95.6 mW
     - 95.5 mW
   * - static drop at 1.25 times peak, VDD / VSS, in-train workload and scan shift (``make grid-final grid-shift``)
     - 7.79 / 6.06 mV (91.3 mW), 6.79 / 5.62 mV (85.0 mW)
     - 8.26 / 6.65 mV (91.1 mW), 6.93 / 4.60 mV (84.2 mW)
   * - worst current density at 1.25 times peak
     - 10.3% (Metal5), vias 8.8%, taps 3.9%
     - 10.9% (Metal1 rail), Metal5 10.3%, vias 9.3%, taps 3.9% (18.84 mA)

Layout of closure-5
===================

.. image:: ../doc/layout_floorplan.png
   :alt: placed layout of ifb, 3030 x 2020 um, with the 20 memories labelled by role and the standard cells coloured by unit

The picture shows the placed layout of closure-5. Each memory is labelled by its role (G0 to G7 gain, FF0 to FF7
feedforward, C0 to C3 constrained) and each standard cell is coloured by its top-level unit. Only the registers keep their
unit's name in the netlist, so a logic cell takes the unit of most of the cells that it connects to. The lane array fills an
H of the centre band and both column gaps, the allocation unit surrounds C0 and C1, and each memory wrapper lies along the
edge that its memory's pins face. The north channel, which six feedforward memories face, is 80 um tall and the south
channel 110 um, and C2 stands back to back with G5.

The routed picture in the top-level README (``doc/layout_final.png``) draws the grid's TopMetal1 and TopMetal2 straps as
thin lines. ``make doc-picture PICTURE_RUN=closure-5``, run in the clean clone of 06ff854 on closure-5's build, draws both
pictures and the placement density picture in ``runs/``.

closure-3 and closure-4
=======================

Release 1.1 was first signed off on layout closure-3 (commit b156008). From commit 1cbcfad the flow's defaults are those
found in the trials after it (*Global-route overflow after release 1.1*). C2 stands back to back with G5 instead of on row
S2's bottom edge, and the south channel is 110 um. Cells are placed at a density of 0.65 with the router's layer reserves in
the placer's own routes, the router spends all 100 rounds, and the ECO repairs hold in a session of the fast corner alone.

The layout that this flow builds is closure-4: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 1cbcfad with an
empty HOME, on 8 threads. Its whole sign-off run signoff-closure4 ended in **SIGNOFF PASS**, with 29 checks passed and none
failed and DRC run with the extra rules (figures in ``runs/signoff.csv``). The project's own checks passed in the same
invocation. Run release-3 is ``signoff run signoff/ifb.toml --release`` at commit 5b927a6 on closure-4's build. The commits
after 1cbcfad change only the README, ``runs/`` and pictures. It ended in **SIGNOFF PASS** in 48 minutes, with 30 checks
passed with the release bars and the record check 24 of 24 against ``runs/signoff.csv``. Release 1.1 was therefore closure-4
from 5b927a6 until closure-5.

.. list-table:: closure-4 against closure-3
   :header-rows: 1

   * - figure
     - closure-3
     - closure-4
   * - global routing overflow, Metal1 / 2 / 3 / 4 / 5 (gcells)
     - 26 / 45 / 82 / 48 / 135
     - 3 / 0 / 20 / 2 / 42 (**still not zero**)
   * - utilization
     - 62.03%
     - 61.92% (1,941,655 um2 of cells), within the 62%
   * - setup and hold at sign-off
     - +0.242 ns, +0.104 ns
     - +0.237 ns, +0.074 ns
   * - hold buffers (``make hold-buffers``)
     - 1,609
     - 1,171 (every class down but the scan enable's, 45 to 60)
   * - sign-off power
     - 93.7 mW
     - 95.6 mW
   * - static drop at 1.25 times peak, VDD / VSS, in-train workload and scan shift (``make grid-final grid-shift``)
     - 8.41 / 6.71 mV (89.3 mW), 6.04 / 4.56 mV (84.4 mW)
     - 7.79 / 6.06 mV (91.3 mW), 6.79 / 5.62 mV (85.0 mW)
   * - worst current density at 1.25 times peak
     - 10.9% (vias)
     - 10.3% (Metal5), vias 8.8%, taps 3.9%

The placement density of closure-4 with its overflowing gcells is ``runs/closure4_density.png``, and that of closure-5 is
``runs/placement_density.png``. The power page's detailed tables, tap currents and drop maps are closure-5's.

RTL changes since the freeze
============================

The RTL was frozen at commit 428a77c. Three changes have been made since, each with its reason:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - a12dfee
     - the BIST ignores a rise of ``bist_start`` from before it owns the macros
     - the testbench's ``bist_early`` run found it against the specification
   * - cbcbaa2 (release 1.1)
     - the table read-back is gathered in two register stages by the places of the memories, and a table read is
       acknowledged one cycle later, which the register port's specification allows
     - the count of the signals in the channel between FF1 and FF4 showed the read-back of memories from elsewhere crossing
       it to the single OR (*Release 1.1: channel, hold buffers and read-back*)
   * - 65b78df (release 1.1, closure-5)
     - the feedforward memories' word is wired to the macro's pins with the four fields interleaved. It adds no logic, the
       word at the register port is unchanged, and the locked bench passes as it stands (signoff-closure5's bench check, 15
       of 15)
     - the count of the overflowing gcells of closure-4 put a column of them where each field's read-out and the table
       read-back gathered bits from pins 180 um and 415 um apart (*closure-5: the feedforward fields interleaved at the
       pins*)

What is left open
=================

Pending rows
------------

``signoff/pending`` lists the two misses of release 1.1 as the project's own rows, under keys without a colon
(``groute-overflow`` and ``utilization``), with their figures. The sign-off command takes a row keyed by one of its own
checks only while something under it fails, and it refused a row ``ifb:groute:overflow`` with SIGNOFF ERROR. The project's
own keys passed its lock check (run so-pend, ``signoff run --only lock``) and its slack and electrical checks on closure-5's
build (run so-pend2).

Global-route overflow
---------------------

Global routing of closure-5 still overflows in 8 gcells and 8 gcell layers (Metal1 0, Metal2 1, Metal3 4, Metal4 0, Metal5
3), one track over in each. closure-4 had 67 gcell layers, closure-3 336 and closure-2 1,714. Detailed routing clears it,
with 0 router violations and 0 unrouted nets. None lies in the north channel any more. Four lie at G2's south-west corner,
where G2's read data runs west past the allocation unit, two at the south corners of C1, and two in the band by the west
ends of G1 and G4 (*closure-5: the feedforward fields interleaved at the pins*).

What is left has one cause that the runs show. The corridors above C0 and below C1, between the island and the rows of G2
and G5, are the only ways between the east end of the band (the allocation unit, the kick registers, the state unit's kick
accumulators) and the rest of the block. They also carry G2's and G5's read data west to lane groups 2 and 5. The allocation
unit's plane 0 reads both C0, whose pins face the upper corridor, and C1, whose pins face the lower one, so C1's read data
goes round the island to plane 0 north of it. The corridors run near full, and where the overflow lands moves with the
placement. The settings of closure-5 left 8, 12 and 172 overflowing gcell layers on three placement draws, and the third
jammed the west mouth of the corridor below C1. Lane group 2 sits in the west column gap, some 1,500 um from G2's pins,
although the plan places each lane group nearest its gain memory's pins. No run anchored it there.

Twenty-two more global routes after closure-5 (*Global-route overflow at the mouths of the island's corridors*) tried the
following:

- the router without timing weights
- larger reserves and a lower swelling target in the placer's own routes
- placement without timing
- the table read-back gathered per corridor (an RTL working copy)
- a grid with half the rail stacks
- C0 and C1 flush with the east edge, which was far worse
- the allocation unit's registers alone held in the east column gap, where routing did not converge
- a larger reserve over the corridors' mouths in the placer's own routes

None reached zero on the default draw, and the draws of the other settings spread from 2 to 193 gcell layers. In every draw
that jams, the jam lies at a mouth of the island's corridors. The last single tracks overflow in the gcell columns of the
rail stacks under the TopMetal1 straps, which take two or three Metal5 tracks and one or two Metal3 tracks of 17 in each
gcell, but halving the stacks did not remove the jams. With the outline, the island's place, the grid and the 1.0 reserves
held, zero overflow was not reached. It needs a change to the floorplan around the island (the island's place, or the whole
allocation unit in the east column gap as the plan's own fallback) or to the grid, and this release keeps both as they are.

Figures worse than closure-4's
------------------------------

Two figures of closure-5 are worse than closure-4's and were kept for the overflow that the layout removes. The utilization
is 62.03%, 0.03 points over the 62% by which the outline was sized, as closure-3 was (61.92% in closure-4). The hold margin
at sign-off is +0.057 ns (+0.074 ns in closure-4). Both are also worse than 1.0's (61.64%, +0.091 ns), as is sign-off power
(95.5 mW against 93.5 mW). No run looked for the cells behind the 3,195 um2 that closure-5 adds to closure-4, beyond the 336
more hold buffers.

Hold buffers
------------

``make hold-buffers`` counts 1,507 hold buffers in closure-5 (1,171 in closure-4, 1,609 in closure-3, 2,643 in closure-2):

.. list-table::
   :header-rows: 1

   * - class
     - closure-5
   * - scan links where a chain changes clock leaf
     - 812
   * - scan enable
     - 24
   * - register port's crossing
     - 76
   * - ports
     - 258
   * - register to register
     - 81
   * - other
     - 256

Against closure-4 the scan-link, port and register-to-register classes rose with the new placement, mostly in the ECO's hold
repair at the fast corner. After detailed routing 61 endpoints were under the 0.05 ns margin, against 32 in closure-4. The
register port's class rose at the tree step (31 to 70). Why routing left more endpoints under the margin was not traced.
Every class is below closure-2's but the others, which were 3 in closure-2. Their cause is in *Release 1.1: channel, hold
buffers and read-back*.

Other open items
----------------

- In sign-off's rtl check, 2,378 of 49,096 compare points rest on random simulation and not on a proof (signoff-closure5).
- The split ECO's second session reads the parasitics of before its hold repair for the nets that the hold buffers split.
- The timing model drops exceptions that end on pins (``doc/integration.rst``).
- The mutant survivors and the bench's limits are listed in ``tb/README.rst``.
- The GDS holds no metal density fill, and no run checked the kit's density rules. That is left to the chip's fill
  (``doc/integration.rst``).

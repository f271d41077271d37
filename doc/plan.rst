Yellowtail-IFB specification
############################

Yellowtail-IFB is the intra-train beam feedback processor of a superconducting linac's feedback ASIC. For each bunch it takes the
readings of 16 beam position monitors (BPMs) in both planes, updates a six-state observer for each plane, computes the eight kicks
for the next bunch, reallocates them when kickers saturate, and drives the kicker DAC serializers. It is built in IHP SG13G2 and
runs at 125 MHz. It is hardened as one level, ``ifb``, with the top module ``ifb``, about 105,000 cells and 20 SRAM macros.

Bunches come every 444 ns (55.5 cycles of ``clk``). The block accepts one bunch every 55 cycles and puts out the kicks for the next
bunch 25 cycles after the last BPM beat at 32 lanes (35 at 16 lanes), against the limits of 30 and 36 cycles. The ports, registers
and the register-port protocol are given in *Yellowtail-IFB interface*. This document gives the function, the arithmetic, the
schedule, the memories, the clocks, resets and modes, the floorplan and the power grid.

Observer and kicks
==================

Each plane p (x or y) has a measurement vector z (16 BPM readings), a state s (6 values) and the applied kicks u (4 kickers).
Kickers 0 to 3 act on plane x and kickers 4 to 7 on plane y. For bunch n the block computes:

.. list-table::
   :header-rows: 1

   * - result
     - formula
     - multiply-adds per plane
   * - state prediction a
     - A s[n-1] + B u[n-1]
     - 60
   * - kick prediction b
     - F sat16(round(a))
     - 24
   * - kicks k (for bunch n+1)
     - ff[n+1] + round(b + FK z[n])
     - 64
   * - state s[n]
     - sat16(round(a + K z[n]))
     - 96
   * - free kicks (after saturation)
     - ff[n+1] + round(G_P s[n] + H_P d)
     - at most 21

The stored matrices are those of a steady-state Kalman observer written in predictor form. If the plant is x' = Φ x + Γ u with the
measurement z = C x and the observer gain L, the host stores A = (I - L C) Φ, B = (I - L C) Γ, K = L, the feedback gain F, and
FK = F L. Then a + K z equals the textbook update Φ s + Γ u + L (z - C (Φ s + Γ u)). Note that the host must not store Φ and Γ
themselves: with A = Φ the state integrates the measurement instead of converging to it. The reference model contains a floating
point Kalman filter and checks that the datapath converges to it.

The kick prediction b uses the rounded prediction saturated to 16 bits, the same operand value that a saturated state would have. The
kicks use the sum b + FK z without saturation, so a kick can exceed the state's range before it is clipped. The state itself is
saturated.

Arithmetic
----------

Every datapath word is two's complement. Measurements, states, coefficients and the rounded prediction are 16 bits. Feedforward
values and kicks are 14 bits and are sign-extended to 16 bits when they are operands. Each product is 32 bits and is summed in
40 bits (the longest sum, 22 products of a kick, stays below 2^35).

Every coefficient has 13 fraction bits (value range -4.0 to +3.99988). Measurements, states, kicks and feedforward are integers.
So every sum of products has 13 fraction bits, and every row uses the same rounding:

- ``round(x)`` = (x + 4096) >> 13, with an arithmetic shift (round half up).
- ``sat16(v)`` limits v to -32768 to 32767.
- ``clip14(v)`` limits v to -8192 to 8191.

The kick sum ff + round(b + FK z) is kept at full width (28 bits) until the saturation test and the clip.

Saturation and allocation
-------------------------

Kicker k is saturated when its kick lies outside -8192 to 8191, when ``kick_limit[k]`` is high at the sampling edge (see the
schedule), or when the enable bit of the kicker in the control word of bunch n+1 is 0. The four flags of a plane form the pattern
P (bit j for the plane's kicker j). Each saturated kicker keeps its clipped kick c = clip14(k), or 0 when it is disabled.

- With P = 0 every kick is only clipped.
- With P = 15 every kick is its clipped or zero value.
- Otherwise the free kickers (flag 0) are recomputed from the constrained gain set of P:
  free kick = clip14(ff + round(G_P s[n] + H_P d)), where d holds, for each saturated kicker, its feedback part c - ff.

The eight results are the applied kicks u[n], which the block puts out for bunch n+1 and uses in the next prediction.

Constrained gain records
~~~~~~~~~~~~~~~~~~~~~~~~

Let f be the number of free kickers of a plane, F the list of free kickers and S the list of saturated kickers, both in ascending
order. The record of pattern P has up to three rows of eight coefficients (slot 0 to 7). Row i is read only when i < R, with
R = 2 for f = 1 and R = f otherwise.

.. list-table::
   :header-rows: 1

   * - slot
     - operand
     - coefficient
   * - 0 to 5
     - s[n] state 0 to 5
     - G_P row of the kicker that the row serves
   * - 6, 7
     - d of saturated kicker S[j], j = 2i + (slot - 6) when f = 1, else j = slot - 6; operand 0 when j is not in S
     - H_P coefficient for that kicker

Row i serves free kicker F[0] when f = 1, else F[i]. With f = 1 three saturated kickers feed the free kicker, so its third H_P
coefficient stands in slot 6 of row 1, whose slots 0 to 5 and 7 are zero. The products of all rows that serve one kicker are summed
before the rounding.

Train operation
===============

A train is armed by ``tm_train_start`` and ended by ``tm_train_end``, by putting out the kicks for bunch 2047, or by a drop that
makes the expected index 2048. A marker acts in the cycle after the rising edge of its port, as seen at ``clk`` (low at one edge
and high at the next). A marker that is high when the clk domain leaves reset counts as a rising edge.

Bunch 0
-------

``tm_train_start`` clears the twelve states, sets the expected index to 0 and reads the control word and feedforward of bunch 0.
It then puts out bunch 0's kicks, 5 cycles after the edge at which the marker is first seen high (up to 4 cycles later when a
table access in flight delays the start): each kick is ff[0] of its kicker when the kicker is enabled in the control word of
bunch 0, else 0.
Bunch 0's kick set is put out also when the train ends before it. These kicks are also u[-1]. The block then computes a and b
for bunch 0 with bunch 0's gain set. Bunch 0 is accepted only if its second beat comes at least 64 cycles after the edge at which
``tm_train_start`` was first seen high.

Accepting and dropping bunches
------------------------------

A bunch is two consecutive cycles with ``bpm_valid`` high and the same ``bpm_bunch``. A valid beat that follows a cycle without a
valid beat, or follows a complete pair, is beat 0. If the next cycle has no valid beat the first beat is a lone beat. If the next
cycle is valid with another index, the first beat is a lone beat and the new beat is beat 0 of a new bunch. So three valid beats
with one index are a bunch followed by a lone beat. The block is ready for a bunch when

- a train is armed,
- at least 55 cycles have passed since edge 0 of the last accepted bunch,
- at least 52 cycles have passed since the last drop that realigned the index, and
- at least 64 cycles have passed since the start marker.

Each bunch or lone beat is judged at the edge at which it ends (edge 0 of a bunch, the edge after a lone beat). The first rule
that matches decides:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - no train armed
     - dropped (outside a train); the expected index is not changed
   * - the block is not ready
     - dropped (early); the expected index is not changed
   * - lone beat
     - dropped (framing); expected index becomes the beat's index + 1; realign
   * - index 2048 or more
     - dropped (range); the expected index is not changed
   * - index other than the expected one
     - dropped (index); expected index becomes the received index + 1; realign
   * - otherwise
     - accepted; expected index becomes the index + 1

Each drop increments the drop counter and records its cause in the status register. A dropped bunch produces no kicks and leaves
the states and the previous kicks unchanged. A realignment reads the control word and feedforward of the new expected index and
computes a and b again from the held s and u with that bunch's gain set. This is needed because the prediction depends on the gain
set of the bunch that it serves. If the new expected index would be 2048 or more (a lone beat or a wrong index of 2047 or more), it is set to 2048 and the train
ends instead. If a realignment makes bunch 2047 the expected one, bunch 2047 is accepted and counted and updates the states, but no
kick set follows it, because there is no bunch 2048; the train then ends. A bunch that is judged at the edge at which a marker is
first seen is judged before the marker acts. Bunch 0's kicks take no part in the saturation test and ``kick_limit`` is not sampled
for them.

Control word and feedforward
----------------------------

Each bunch m has a 16-bit control word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - gain set used for bunch m's measurements and for the prediction that serves bunch m
   * - 12:5
     - kicker enables for the kicks of bunch m (bit 5 + k for kicker k)
   * - 15:13
     - spare, ignored

The kicks for bunch m use ff[m] and the enables of bunch m's control word. The measurements of bunch m use the gain set of bunch
m's control word, and so does the prediction a, b computed before bunch m arrives.

Schedule and latency
====================

Edge 0 is the ``clk`` edge that samples beat 1 of a bunch (the y plane), and beat 0 (the x plane) is sampled at edge -1. Each gain
memory row is one word from each of the eight gain memories, 32 coefficients in slots 0 to 31 (memory g holds slots 4g to 4g+3).
Slot i is multiplied in lane i at 32 lanes. At 16 lanes lane i takes slot i in one cycle and slot i + 16 in the next, so a row
takes two cycles.

A row issued at edge e has its operands and coefficients in the lane input registers at e. Its pipeline is: multiply stage 1 (e+1),
product (e+2), pair sums in each group of four lanes (e+3), transport to the state unit (e+4), cross-lane tree (e+5), and the
result register (kick, state or accumulator) at e+6. At 16 lanes the first half's pair sums wait one cycle in the state unit, so a
row issued at e gives its result at e+7. Gain reads are launched so that each word reaches its lane group's transport register at
the issue edge.

.. list-table::
   :header-rows: 1

   * - step
     - edge at 32 lanes
     - edge at 16 lanes
   * - beat 0, beat 1 sampled
     - -1, 0
     - -1, 0
   * - z in the central operand register
     - 1
     - 1
   * - kick rows (FK) issue
     - 3 to 6
     - 3, 5, 7, 9
   * - state rows (K) issue
     - 7 to 12
     - 11 to 21, odd edges
   * - kicks k ready
     - 12
     - 16
   * - ``kick_limit`` sampled
     - 12
     - 16
   * - pattern registered, constrained reads launched
     - 13
     - 17
   * - state s[n] ready
     - 18
     - 28
   * - s[n] in the allocation operand registers
     - 19
     - 29
   * - free-kick products, rows 0 to 2
     - 21 to 23
     - 31 to 33
   * - free-kick sums complete
     - 24
     - 34
   * - kick output register loaded (``kick_valid`` high)
     - 25
     - 35

The latency from the last BPM beat to the kicks at the port is 25 cycles at 32 lanes and 35 at 16. The limit for L lanes is
42 - 0.375 L cycles (30 and 36). An added stage comes out of the margin of 5 and 1 cycles, so the RTL keeps the stage count of this
table.

After the kicks, the lanes compute the prediction for the next bunch:

.. list-table::
   :header-rows: 1

   * - step
     - edge at 32 lanes
     - edge at 16 lanes
   * - s[n] and u[n] in the central operand register
     - 26
     - 36
   * - A B rows issue (plane x, then y)
     - 27, 28, 29, 30
     - 37, 39, 41, 43
   * - a ready (x, y)
     - 34, 36
     - 46, 50
   * - F rows issue (x, y)
     - 37, 39
     - 49, 53
   * - b ready (x, y)
     - 43, 45
     - 56, 60

The next bunch's first kick result needs b at edge 55 + 9 = 64 (32 lanes) or 55 + 10 = 65 (16 lanes). The lanes are busy 16 rows a
bunch, 16 cycles at 32 lanes and 32 at 16, out of 55.

Gain row layout
---------------

Gain set g occupies rows 16g to 16g + 15 of the gain memories.

.. list-table::
   :header-rows: 1

   * - row
     - contents
     - operand of slot i
     - result
   * - 0 to 3
     - FK of kicker r (slots 0 to 15 plane x, 16 to 31 plane y)
     - z[i] (x0 to x15, then y0 to y15)
     - kick r of each plane: sum of slots 0 to 15 and of slots 16 to 31
   * - 4 to 9
     - K of state j = row - 4 (slots as above)
     - z[i]
     - state j of each plane
   * - 10, 11 (plane x), 12, 13 (plane y)
     - A and B; position f = 32 h + i (h = 0 for the first row of the pair) holds output j = f div 10, term t = f mod 10, for
       f < 60 (A for t < 6, B for t = 6 to 9)
     - state t for t < 6, else kick t - 6 of the plane; 0 for f of 60 or more
     - a[j]: the sum over both rows of the positions of output j
   * - 14 (plane x), 15 (plane y)
     - F: slot i < 24 holds kick k = i div 6, state t = i mod 6
     - sat16(round(a[t])); 0 for i of 24 or more
     - b[k]: sum of slots 6k to 6k + 5

The unused positions (f of 60 to 63 in the A B rows, slots 24 to 31 in the F rows) take no part in any sum. In every layout each
pair of slots (2m, 2m+1) belongs to one result, so the pair sums of the lane groups can be added by the state unit's fixed trees.

Memories
========

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - contents
   * - ``u_gain``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 32 gain sets of 16 rows; word bits 16m+15 to 16m hold slot 4g + m of memory g
   * - ``u_ff``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - memory k holds kicker k; word w holds bunches 4w to 4w+3, bunch 4w + m in bits 16m+15 to 16m (field bits 13:0 the
       feedforward kick, bit 15 holds bit 2k+1 and bit 14 bit 2k of the bunch's control word)
   * - ``u_cons``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - memories 0 and 1 plane x, 2 and 3 plane y; word 4P + i is row i of pattern P, memory 2p holding slots 0 to 3 and memory
       2p + 1 slots 4 to 7 (slot 4q + m in bits 16m+15 to 16m)

Each wrapper launches the macro's inputs (address, data, mask, A_MEN, A_WEN, A_REN) from registers on the falling edge of its
clock, because the macro's input hold times reach 1.38 ns at the slow corner. Read data leaves the macro 6.4 ns after its clock
edge at the slow corner (5.2 ns for the 256x64 macro), so it is captured by the wrapper's output register, placed at the macro's
pins, with no logic in between. The macro clock is never later than that register's clock. Each wrapper takes its request, address and write flag
one cycle ahead into rising-edge registers of its own, beside the macro, because a single central register would drive memories across
the whole die in the half cycle before the falling edge. Table writes and the BIST port pass one more rising-edge register in the
wrapper, so a write reaches the macro one cycle later than a read. The falling-edge registers have no reset. The rising-edge request
registers are cleared by the synchronized reset, so a reset that falls inside a cycle changes A_MEN and A_WEN only at the next falling
edge and never cuts a write short. A_DLY is tied high, and A_BIST_CLK takes the macro's clock. A table read-back takes the selected
half from a register-selected output of each wrapper, so the table path collects a plain OR of 20 words. It does so in two
register stages: the first ORs the memories that the floorplan places together (FF0 and FF3, FF1 and FF4, FF2 and FF5, the eight
memories facing the centre band, and the six in the south channel), the second the five groups, so that one word leaves each place
instead of every memory's word crossing the north channel. The second stage adds one ``clk`` cycle to a table read but does not
hold the macros longer.

The word bits above are the word's order, which the bench, the register port and the sequencer see. At the pins of a feedforward
memory the wrapper interleaves the four 16-bit fields: bit i of field f (word bit 16f + i) lies at macro bit 8 (i div 2) + 2f +
i mod 2. The four fields' bit i then lie within eight pins of each other, and so do bits j and 32 + j, so the read-out of a
bunch's field and the table read-back take their bits from one place in front of the memory instead of from pins 180 um and
415 um apart. Every bit keeps the parity of its index, so the BIST's solid and checkerboard backgrounds read the same in
either order, and the BIST compares each quarter of the pins as before. The order is wiring between the macro and the
wrapper's registers only; the output register holds the pins' order. The gain and constrained memories keep the plain order:
their read data goes whole to a lane group or the allocation unit, and the one trial with the gain memories interleaved too
(run expIB) overflowed in more gcells (closure-5; *Global-route overflow after release 1.1* in ``runs/``).

Ownership
---------

The macros have one owner at a time:

.. list-table::
   :header-rows: 1

   * - owner
     - gains it
     - returns it
   * - table path (after reset)
     - when a train ends and its pipeline is empty, or when ``bist_mode`` falls and the BIST is idle
     - on a start marker once a table access in flight is complete, or on ``bist_mode`` once the table access in flight is
       complete
   * - train
     - on ``tm_train_start`` while the table path owns the macros and ``bist_mode`` is low
     - at the end of the train, after the last accepted bunch's kicks and prediction reads
   * - BIST
     - when ``bist_mode`` is high and the current owner is done
     - when ``bist_mode`` falls and the BIST is idle (a run in progress is abandoned)

Table accesses from the register port are performed only while the table path owns the macros. Otherwise they are acknowledged
without effect, a refused read returns 0, and the sticky status bit ``refused`` is set. So a functional read and a table write never
meet at a macro. ``bist_mode`` high ends a train as ``tm_train_end`` would, and the train then hands the macros to BIST. A start
marker while the train or BIST owns the macros is ignored. BIST overwrites every table, so the host reloads them after a BIST run. After a complete run every word holds the checkerboard
background: 0x5555555555555555 at even addresses and 0xAAAAAAAAAAAAAAAA at odd addresses.

Memory BIST
-----------

A rising edge of ``bist_start`` while BIST owns the macros clears ``bist_done`` and the fail flags and runs March C- (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) twice, with a solid background (all zeros) and a checkerboard background (alternating bits,
inverted on odd addresses). It tests the macros in three groups (the eight gain memories, the eight feedforward memories and the four
constrained gain memories), so that no more macros are active at once than in a train. ``bist_fail[i]`` is set when any read of
macro i differs (0 to 7 gain, 8 to 15 feedforward, 16 to 19 constrained gain). ``bist_done`` rises when all groups are complete
and stays high until the next start. A rising edge of ``bist_start`` during a run is ignored. The BIST uses the macros' BIST port,
and A_MEN and A_BIST_MEN are held low for one cycle on each side of a change of A_BIST_EN.

If the synchronized ``bist_mode`` falls during a run, the BIST abandons it. It completes the operation in progress and leaves the
run as it leaves a group, with A_BIST_EN dropped two cycles after the last operation, and is idle at most four ``clk`` cycles after
it sees ``bist_mode`` low (run bist-1, ``make probe-bist-abandon``). ``bist_done`` stays low, ``bist_fail`` has no meaning, and the table path takes the macros back at the
next edge once the BIST is idle. Every table must then be loaded again.

The BIST clock gate is open while the synchronized ``bist_mode`` is high, while a run is in progress or being abandoned, and during
reset.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty (hold, setup)
   * - ``clk``
     - port ``clk``
     - 8 ns
     - 50 ps, 240 ps
   * - ``cfg_clk``
     - port ``cfg_clk``, asynchronous to ``clk``
     - 20 ns
     - 50 ps, 600 ps
   * - ``test_clk``
     - port ``test_clk``, scan shift and capture
     - 40 ns
     - 50 ps, 600 ps

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk``, ``cfg_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk`` on every register, through the test clock muxes
   * - capture
     - 1
     - 0
     - 0
     - ``test_clk`` on every register, through the test clock muxes
   * - bist
     - 0
     - 0
     - 1
     - ``clk``, ``cfg_clk``; the BIST clock gate is open

In capture mode every register takes its functional input on ``test_clk``, with the reset synchronizers bypassed, so the register
port and the sequencer work as in func. The paths between the two domains (the held request, address and data, and the
acknowledge) are then timed like any other path. The capture mode has its own constraint file and is closed for setup and hold at
the slow and fast corners.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer on its clock.

- ``rst_n`` clears the clk domain, including the control registers and counters, but not the table contents. While it is low no
  beat is accepted, ``kick_valid`` is low, ``bist_done`` and ``bist_fail`` are low, and the port gives no acknowledge.
- ``rst_n`` also clears the cfg side's acknowledge synchronizer and ``cfg_ack``. This clear passes through a two-flop synchronizer
  on ``cfg_clk`` in both directions, so ``cfg_ack`` changes only at a ``cfg_clk`` edge. In the two ``cfg_clk`` cycles after
  ``rst_n`` falls ``cfg_ack`` can still be high: such an acknowledge belongs to an access that was complete before the reset.
- ``cfg_rst_n`` clears only the port's handshake state on the cfg side. While it is low the port gives no acknowledge.

Both resets must be held low for at least 8 ``cfg_clk`` cycles (160 ns, 20 ``clk`` cycles). That covers the two-flop synchronizers of
both clocks, the crossing of the request and acknowledge levels (two ``cfg_clk`` cycles each way) and the longest clk-domain
pipeline step that a reset must cut. In shift and capture mode ``test_mode`` bypasses the reset synchronizers.

DFT
===

Every register is a scan flop. There are 16 scan chains (``scan_in[i]`` to ``scan_out[i]``), balanced to within 2% of each
other and stitched by placement. Once the clock tree is built, each chain is ordered again by clock leaf, keeping its flops,
lockups and ends (release 1.1), so that most links join two flops on one leaf. A chain changes clock domain only through a
lockup latch (sg13g2_dllrq_1), and it never ends on a synchronizer's first stage or, from release 1.2, on a register of the
``cfg_clk`` side. The clock gates are sg13g2_slgcp_1 with ``scan_en`` on the test enable. They gate the lane array, the
state unit, the BIST controller and the memory wrappers' registers when these are idle. In the RTL the scan ports are
declared and ``scan_out`` is driven low; the chains are stitched after placement.

Floorplan
=========

The die is a 3:2 rectangle, first 3030 x 2020 um with a 20 um margin to the core (core 2990 x 1980 um). The outline is set at RTL
freeze as macro area plus cell area / 0.62 plus the margin. Utilization is the standard-cell area (without fill) over the core
area less the macro area.

Macros stand in three columns, flush with the core's west and east edges (core x 0 to 784.5, 1102.7 to 1887.2 and 2205.5 to 2990),
which leaves two gaps of 318 um, and in six rows, listed from north. R0 puts the pins on the south edge, MX on the north edge.
Back-to-back rows stand 10 um apart.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - macros
     - pins face
   * - N1 (north edge)
     - R0
     - FF0 FF1 FF2
     - north channel (80 um; 110 um in layouts closure-3 and closure-4)
   * - N2
     - MX
     - FF3 FF4 FF5
     - north channel
   * - N3
     - R0
     - G0 G1 G2
     - centre band (622 um; 592 um in closure-4, 652 um up to release 1.0)
   * - S3
     - MX
     - G3 G4 G5
     - centre band
   * - S2
     - R0
     - G6 G7 C2
     - south channel (110 um; 80 um up to release 1.1)
   * - S1 (south edge)
     - MX
     - FF6 FF7 C3
     - south channel

C2 is 72.6 um lower than the gain memories. It stands back to back with G5, not on row S2's bottom edge, so the room left
over lies in the south channel in front of the pins of C2 and C3. On the row's bottom edge it left an 82 um pocket under G5 that
faced no pins and whose cells reached their loads through the 20 um margin at the die's east edge.

C0 and C1 stand back to back (C0 MX, C1 R0) in the east part of the centre band, centred vertically, 130 um from the east edge, with
the allocation unit around them and the kick output registers between them and the edge. The lane array fills an H of the centre
band and both column gaps. Each lane group sits nearest its gain memory's pins behind one transport register, and G6 and G7 reach
their lane groups in the gaps.

The vertical sizes follow from the macro height of 191.34 um. Six rows take 1148.0 um, the channels 190 um (80 um north, 110 um
south) and the two back-to-back gaps 20 um, so the centre band keeps 1980 - 1358.0 = 622.0 um of the core height. Up to release
1.0 both channels were 80 um and the band 652 um. The south channel was widened after release 1.1 for its mouth by FF6 and G6
(*Global-route overflow after release 1.1* in ``runs/``). The north channel was 110 um in layouts closure-3 and closure-4,
because six feedforward memories face it and the global routes of the 80 um channel overflowed between FF1 and FF4, where each
field's read-out gathered bits i, 16 + i, 32 + i and 48 + i, 180 um apart, even once it was placed in front of the pins (runs
expE and expK; *Release 1.1: channel, hold buffers and read-back* in ``runs/``). Since the feedforward wrappers interleave the
fields at the pins (Memories), that gather lies within eight pins, and the channel is 80 um again: the 30 um went to the centre
band, whose corridors above C0 and below C1 carried most of the overflow that was left (closure-5).

.. list-table::
   :header-rows: 1

   * - region
     - free area
     - contents
     - planned cells, density
   * - centre band, less the C0/C1 island
     - 1.74 mm2
     - lanes of G0 to G5, state unit, BPM capture and operand registers, allocation, kick outputs, wrappers of G0 to G5, C0, C1
     - 1.33 mm2, 76%
   * - column gaps, outside band and channels
     - 0.74 mm2
     - lanes of G6 and G7, overflow lanes of G0 to G5
     - 0.50 mm2, 67%
   * - north and south channels
     - 0.48 mm2
     - other wrappers, sequencer, register-port path, BIST
     - 0.24 mm2, 50%

BPM pins lie on the west edge within the band, kick pins on the east edge within the band, register-port and marker pins in the
gaps of row N1, and test and BIST pins in the gaps of row S1. Each pin has a fixed place, four tracks from its neighbours, with the
buses in bit order and the kick pins grouped by kicker (*Yellowtail-IFB integration notes*, section Pins). Signals
route on Metal1 to Metal5.

Power grid
==========

Supply enters only at six VDD and six VSS tap pins on TopMetal2, three a rail on each of the north and south edges. At each point (a
quarter, half and three quarters of the edge) the VDD pin is centred 25 um west of it and the VSS pin 25 um east, each 30 um wide, the widest TopMetal2 that needs no slits.
The grid has TopMetal2 trunks along both edges, TopMetal1 straps running north to south, TopMetal2 straps east to west, Metal5 straps
over the macros (crossing their Metal4 supply pins) and over the standard cells, and Metal1 rails. Metal5 straps in the standard-cell
area take no more than a fifth of its tracks, because the coefficient and operand buses need Metal5 too.

The limit is 2% of 1.2 V (24 mV) a rail at 1.25 times the peak power. Static drop scales with current, so sign-off, which runs at
the workload's power, is held to 1.6%. The 24 mV are divided into 4 mV for the taps and trunks, 8 mV for the TopMetal mesh, 8 mV for
the via stacks, Metal5 and Metal1, and 4 mV of margin. The peak is the larger of the in-train workload (about 300 mW estimated) and
scan shift with random fill. Current density in straps, vias and tap connections stays under 70% of the technology LEF's DC limits
at 1.25 times peak (Metal5 1.4 mA/um, TopMetal1 10.5 mA/um, TopMetal2 11.2 mA/um, Via1 to Via4 0.28 mA a cut, TopVia1 0.98 mA a cut,
TopVia2 7 mA a cut).

Placement timing
################

These runs close setup timing of ``ifb`` at placement, at the slow corner with scan flops, the instantiated clock gates,
5% derates and 240 ps of uncertainty. The target was a worst slack of -0.40 ns or better, reached by changes to the RTL alone.
The constraints, the flow and the schedule of *Yellowtail-IFB specification* (kicks 25 cycles after beat 1 at 32 lanes, 35 at
16) were left as they were.

Starting point
==============

The placed committed RTL had a worst slack of -0.490 ns and a total of -7.1 ns. Every failing path ran from a central register
into the falling-edge input registers of a memory wrapper, with half a cycle to reach the far macros in the south-west.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``u_bist.bist_address[4]``
     - ``gen_ff[6].u_ff.macro_bist_address[4]``
     - -0.490
   * - ``u_seq.macro_mask_q[26]``
     - ``gen_ff[6].u_ff.macro_mask[26]``
     - -0.411
   * - ``u_seq.macro_mask_q[27]``
     - ``gen_ff[6].u_ff.macro_mask[27]``
     - -0.380

Changes
=======

Run 1 moved table writes and the BIST port behind a rising-edge stage in each wrapper. A write now reaches its macro one cycle
after a read would, so the table path reports a write done two cycles after its grant, like a read, and no request can meet a
pending write. The wrapper takes 32 data bits and one half-select bit and forms the mask itself, and the BIST sends its
two-bit background, which the wrapper repeats across the word. ``bist_done`` waits one more cycle so that it never rises before
the last comparison has reached ``bist_fail``. The worst paths then became the core reset into the falling-edge enables
(-0.415 ns, through the whole reset tree) and a feedforward address behind the write-address select (-0.228 ns).

Run 2 gave each wrapper a local copy of the reset and dropped the write-address select, since the table path holds the address
until the write is done. The table read-back then failed by 4.1 ns, from the select registers through the 20-way read-data
mux and the register port into ``u_cfg.read_hold``.

Run 3 registers the read-back in the sequencer behind a one-hot select, and the access is reported one cycle later. The
ownership of the macros changes at the same edges as before. This run failed across the datapath (``u_state.tree_q`` -1.57 ns,
``u_alloc.accumulator_q`` -0.95 ns, lane pair sums -0.83 ns), with no long wires on those paths. The synthesis log showed why.
Its estimate of the layout missed the clock by 0.95 ns on the path from ``u_seq.macro_write_q`` into every wrapper's
``macro_men``, and synthesis builds every other path only as fast as that worst one. The estimate is 0.12 ns for the committed
RTL (synthesized again with the same settings) and grew with each run (0.75, 0.84 and 0.95 ns), because the enables of the
falling-edge registers now combined the write flag, the pending write and the reset.

Run 4 therefore registers the request, the address and the write flag inside each wrapper. The sequencer and the allocation
unit send them a cycle ahead, and the wrapper forms its enables on the rising edge, so that nothing but a wire lies between a
rising-edge register and a falling-edge register. The falling-edge enables have no clear. They follow the cleared request
registers at the next falling edge, so a reset in the second half of a cycle still cannot cut a write short, and the local
reset copy of run 2 is gone again. The estimate came back to 0.12 ns, set by the kick output ports, and every datapath path
met.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - cells
     - utilization
   * - committed
     - none
     - -0.490
     - -7.103
     - 118,060
     - 62.75%
   * - 1
     - write and BIST stage in the wrappers
     - -0.415
     - -1.034
     - 115,242
     - 58.21%
   * - 2
     - local reset copy, no write-address select
     - -4.077
     - -16.861
     - 114,596
     - 57.71%
   * - 3
     - registered read-back
     - -1.567
     - -116.879
     - 115,482
     - 57.89%
   * - 4
     - requests, addresses and write flag registered in the wrappers
     - -0.666
     - -0.880
     - 114,994
     - 58.19%

Hold slack after run 4 is +0.245 ns.

Remaining paths
===============

Two endpoints fail after run 4, both in the table read-back. The next worst path has +0.131 ns (a multiplier in
``u_alloc``). The select bit of constrained memory 2 drives 64 gates next to that macro's output register. Placement buffered
it as a chain of six small buffers (1.8 ns), and the AND-OR tree that follows crosses the die with small gates on long wires:

::

   Startpoint: u_seq.table_select_q[18]$_DFFE_PP_
   Endpoint: u_seq.table_rdata_q[30]$_DFF_P_
        4    0.080    0.422    0.608    0.608 v u_seq.table_select_q[18]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        6    0.023    0.130    0.272    2.445 v rebuffer4908/X (sg13g2_buf_1)
        1    0.313    0.950    1.159    4.544 ^ _091129_/X (sg13g2_and4_2)
        2    0.055    1.189    1.995    6.538 v _091137_/Y (sg13g2_nand4_1)
        1    0.118    1.177    0.952    7.708 v _091153_/Y (sg13g2_a21oi_1)
                                        -0.666   slack (VIOLATED)

The second is ``u_seq.table_select_q[14]`` to ``u_seq.table_rdata_q[9]`` at -0.214 ns. The read-back is not part of the bunch
schedule and can take another cycle. A select flag kept in each wrapper (set by its own read request, cleared by the next
grant) would move the select fanout next to each macro, and a register for each column of macros would halve the wires of the
tree. Neither was placed, because the run limit was reached.

Note that the result of a placement depends strongly on the synthesis estimate of the worst path, since synthesis slows every
other path down to it. Any half-cycle path that carries logic before a falling-edge register costs slack on the whole datapath.

Runs 5 and 6
============

Run 5 took the read-back select into the wrappers: each wrapper registers its select bit and the half, and offers the selected
32 bits, so the sequencer collects a plain OR of 20 words and registers it. The read-back paths met. One endpoint failed, at
-1.043 ns, inside feedforward wrapper 6: a single expected-pattern register drove the 32 compare gates of the BIST, which are
spread over the 784 um width of the macro's read-data pins, through a chain of small buffers and a NAND3 with 0.2 pF of wire.

::

   Startpoint: gen_ff[6].u_ff.bist_expected[1]$_DFF_P_
   Endpoint: gen_ff[6].u_ff.bist_fail$_DFFE_PP0P_
        5    0.227    1.432    1.464    2.541 ^ fanout17366/X (sg13g2_buf_1)
        1    0.202    2.812    3.063    5.604 v _124249_/Y (sg13g2_nand3_1)
                                        -1.043   slack (VIOLATED)

Run 6 compares the word in four quarters, each with its own copy of the pattern and its own mismatch register, and ORs the
four into the fail flag a cycle later; ``bist_done`` waits one more cycle. The worst slack is now -0.199 ns on a single
endpoint, the read data of feedforward memory 6 into its output register (the macro's 6.4 ns access time plus the wire to a
register that placement put 30 um away). With the func constraints alone the worst slack is -0.009 ns, and hold is +0.244 ns
at the slow corner and +0.070 ns at the fast one (``make modes``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - cells placed
     - utilization
   * - 5
     - read-back select in the wrappers
     - -1.043
     - -1.043
     - 114,518
     - 58.09%
   * - 6
     - BIST compare in quarters
     - -0.199
     - -0.199
     - 115,697
     - 59.14%

The runs in this record are place-3 to place-8 of the run table.

Verification
============

The RTL was linted with all warnings on and gives the same warnings as the committed RTL. A smoke test loaded the tables over
the register port, ran a train of 13 kick sets and compared them with a reference model at 32 and 16 lanes, with and without
drops, for two seeds. For seed 1 the kick sets and their timing (25 and 35 cycles) were identical to those of the committed
RTL. A
directed test wrote both halves of words in all 20 memories and read them back, rewrote one half and checked the other, raised
the start marker at six offsets after a feedforward write and checked bunch 0's kicks, and ran the BIST twice, once clean and
once with a stuck read bit in constrained memory 2 and gain memory 5 (fail flags 0x40020). It also checked at the macro pins that
no read meets a write, that the enables stay low for a cycle on each side of every change of A_BIST_EN, and that ``bist_done``
rises no earlier than one cycle after the last comparison. The project testbench in its state at the time passed all eight of
its runs on the final RTL.

Not checked: the falling-edge registers after routing, the fast corner, the test modes, gate-level simulation and equivalence.
A reset within a write was only covered by the testbench's sweep.

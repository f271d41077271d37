Yellowtail-IFB interface
########################

This document gives every port and register of ``ifb``, the register-port protocol and the outcome wherever two requests can meet
on one address or resource. The function behind the ports is given in *Yellowtail-IFB specification*.

Ports
=====

Every input is sampled by a register at the port, and every output is driven by a register. The timing column gives the share of
the clock period that lies outside the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock, timing
     - function
   * - ``bpm_valid``
     - in
     - 1
     - west
     - clk, 3.6 ns (45%)
     - beat valid
   * - ``bpm_bunch``
     - in
     - 12
     - west
     - clk, 3.6 ns
     - bunch index of the beat
   * - ``bpm_data``
     - in
     - 256
     - west
     - clk, 3.6 ns
     - beat 0: x0 to x15, beat 1: y0 to y15; reading i in bits 16i+15 to 16i
   * - ``kick_valid``
     - out
     - 1
     - east
     - clk, 5.2 ns (65%)
     - high for one cycle for each kick set
   * - ``kick_bunch``
     - out
     - 12
     - east
     - clk, 5.2 ns
     - index of the bunch that the kicks are for
   * - ``kick_data``
     - out
     - 112
     - east
     - clk, 5.2 ns
     - kick k (14 bits) in bits 14k+13 to 14k
   * - ``kick_limit``
     - in
     - 8
     - east
     - clk, 5.2 ns
     - amplifier limit flag of each kicker
   * - ``clk``
     - in
     - 1
     - north
     - clock, 125 MHz
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - clk-domain reset, active low
   * - ``tm_train_start``
     - in
     - 1
     - north
     - clk, 4.0 ns (50%)
     - train start marker
   * - ``tm_train_end``
     - in
     - 1
     - north
     - clk, 4.0 ns
     - train end marker
   * - ``cfg_clk``
     - in
     - 1
     - north
     - clock, 50 MHz, asynchronous to clk
     -
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - north
     - cfg_clk, 10 ns (50%)
     - request
   * - ``cfg_we``
     - in
     - 1
     - north
     - cfg_clk, 10 ns
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - north
     - cfg_clk, 10 ns
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - cfg_clk, 10 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - cfg_clk, 10 ns
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - cfg_clk, 10 ns
     - read data, valid while ``cfg_ack`` is high
   * - ``test_clk``
     - in
     - 1
     - south
     - clock, 25 MHz
     - scan clock
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - selects ``test_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - static in a mode
     - scan shift enable; test enable of the clock gates
   * - ``scan_in``
     - in
     - 16
     - south
     - test_clk, 50%
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - test_clk, 50%
     - scan chain outputs
   * - ``bist_mode``
     - in
     - 1
     - south
     - static, synchronized to clk
     - hands the macros to the BIST
   * - ``bist_start``
     - in
     - 1
     - south
     - clk, 50%
     - a rising edge starts the BIST
   * - ``bist_done``
     - out
     - 1
     - south
     - clk, 50%
     - BIST complete
   * - ``bist_fail``
     - out
     - 20
     - south
     - clk, 50%
     - one fail flag a macro

BPM and kicker interface
========================

A bunch is two consecutive cycles with ``bpm_valid`` high and the same ``bpm_bunch``. There is no backpressure. The rules that accept
or drop a bunch are given in the specification's section *Accepting and dropping bunches*. For each accepted bunch n the block puts
out the kicks for bunch n + 1: ``kick_valid`` is high for one cycle, 25 cycles (32 lanes) or 35 cycles (16 lanes) after the edge that
sampled beat 1, with ``kick_bunch`` = n + 1 and the eight kicks in ``kick_data``. ``kick_data`` and ``kick_bunch`` hold their values
until the next kick set. The start marker produces the kick set of bunch 0. ``kick_valid`` is low while ``rst_n`` is low and while
``bist_mode`` is high, from the third ``clk`` edge after ``bist_mode`` rises (it passes a two-flop synchronizer).

``kick_limit`` is sampled at edge 12 (32 lanes) or 16 (16 lanes) after the edge that sampled beat 1.

Register port
=============

The port is a four-phase handshake on ``cfg_clk``:

1. The requester sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds them stable until ``cfg_ack`` is
   high.
2. The block performs the access and raises ``cfg_ack``. For a read ``cfg_rdata`` is valid from then on, while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The requester may raise ``cfg_req`` for the next access only after it has seen ``cfg_ack`` low.

The request crosses to ``clk`` as a level through a two-flop synchronizer while address and data are held in ``cfg_clk`` registers,
and the acknowledge crosses back the same way. Counted from the ``cfg_clk`` edge after which ``cfg_req`` is high to the edge after
which ``cfg_ack`` is high, with the port otherwise idle, an access takes 5 cycles for a control register or an unused address and 7
for a table half. A table access raised at the first edge after the previous ``cfg_ack`` is seen low takes 9 to 10, since the
request waits for the acknowledge level to return to zero. The table path takes five ``clk`` cycles where a control register takes
one. (Run access-1, ``make probe-access-time``.) Writes are idempotent and no read has a side effect, so an access that is repeated
after a reset does no harm. A ``cfg_req`` that stays high after ``cfg_ack`` starts no new access.

Address map
-----------

Addresses are 32-bit word addresses. Each table word of 64 bits is reached as two halves: an even address gives bits 31:0 and the odd
address bits 63:32. A half is written with the macro's bit mask, so the other half is unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - decode
   * - 0x0000 to 0x1FFF
     - gain tables
     - memory = address bits 12:10, row = bits 9:1, half = bit 0
   * - 0x2000 to 0x3FFF
     - feedforward and control words
     - memory = bits 12:10, word = bits 9:1, half = bit 0
   * - 0x4000 to 0x47FF
     - constrained gains
     - memory = bits 10:9, word = bits 8:1, half = bit 0
   * - 0x4800 to 0x7FFF
     - unused
     - reads return 0, writes are ignored
   * - 0x8000 to 0x8006
     - control registers
     - see below
   * - 0x8007 to 0xFFFF
     - unused
     - reads return 0, writes are ignored

A table access is performed only while the table path owns the macros (after reset, and between trains). Otherwise it is acknowledged
without effect, a read returns 0, and the sticky bit ``refused`` is set. Unused addresses are acknowledged normally.

Control registers
-----------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x8000
     - ``IDENT``
     - read
     - 0x59540120 at 32 lanes
     - bits 7:0 the lane count (32 or 16), bits 15:8 revision 1, bits 31:16 0x5954
   * - 0x8001
     - ``STATUS``
     - read
     - 0x00000002
     - bit 0 train armed, bit 1 table path owns the macros, bit 2 train owns them, bit 3 BIST owns them, bit 4 ``refused``
       (sticky), bits 10:8 cause of the last drop (0 none, 1 outside a train, 2 early, 3 framing, 4 range, 5 index), bit 11
       ``bist_mode`` as synchronized, bit 12 ``bist_done``. Exactly one of bits 1 to 3 is set, and other bits read 0.
   * - 0x8002
     - ``CLEAR``
     - write
     - 0
     - writing 1 to bit 4 clears ``refused``, writing 1 to bit 8 clears the drop cause; reads return 0
   * - 0x8003
     - ``EXPECTED``
     - read
     - 0
     - bits 12:0 the expected bunch index (0 to 2048)
   * - 0x8004
     - ``ACCEPTED``
     - read, write clears
     - 0
     - accepted bunches since the last clear (32 bits, wraps)
   * - 0x8005
     - ``DROPPED``
     - read, write clears
     - 0
     - dropped bunches and lone beats since the last clear (32 bits, wraps)
   * - 0x8006
     - ``KICKSETS``
     - read, write clears
     - 0
     - kick sets put out since the last clear, bunch 0's included (32 bits, wraps)

Writes to read-only registers are ignored.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access and ``tm_train_start``
     - An access starts at the ``clk`` edge after the synchronized request rises. If the start marker was seen at that edge or
       earlier, the train owns the macros and the access is refused. If the access started first, the train starts when the access
       is complete, at most 4 cycles later; the 64-cycle wait for bunch 0 counts from the marker. Until then no train is armed: a
       bunch is dropped as outside a train, a second start marker restarts the 64-cycle wait, and an end marker ends the train once
       it has started (a later start marker in the wait cancels it).
   * - table access and ``tm_train_end``
     - The train hands the macros back at the first edge at which no accepted bunch and no control-word, feedforward or prediction
       read is in flight, at most 70 cycles after the train ends, however it ends. An access that starts before that edge is
       refused, one that starts at it or later is performed. Which one a given access meets is decided by that edge alone, and the
       ``refused`` bit shows it.
   * - table access and ``bist_mode``
     - ``bist_mode`` passes a two-flop synchronizer. BIST takes the macros at the first edge at which the synchronized ``bist_mode``
       is high and no table access is in flight (or the train has ended as above). An access that starts once BIST owns the macros is
       refused. An access in flight when ``bist_mode`` rises is completed first.
   * - ``tm_train_start`` during a train or while the synchronized ``bist_mode`` is high
     - ignored
   * - ``tm_train_start`` and ``tm_train_end`` at one edge
     - the end marker is ignored; the start marker arms a train if the table path owns the macros
   * - ``bist_start`` while BIST does not own the macros
     - ignored
   * - ``bist_start`` during a BIST run
     - ignored; ``bist_done`` rises one run's length after the first start
   * - ``rst_n`` low during a transfer, in any phase
     - The clk side forgets the request. The cfg side's acknowledge is cleared within two ``cfg_clk`` cycles of ``rst_n`` falling and
       stays low until the clk domain is out of reset. A write that the clk side had started is complete (a macro write takes two
       cycles), one that it had not started is not performed. When ``rst_n`` rises while ``cfg_req`` is still high and no acknowledge
       was given, the access is performed then. An acknowledge given before ``rst_n`` fell completes the access as usual.
   * - ``cfg_rst_n`` low during a transfer, in any phase
     - The cfg side drops its request level and ``cfg_ack`` at once. The clk side sees the request fall and returns to idle. A write
       that the clk side had started is complete, one that it had not started is not performed. After ``cfg_rst_n`` rises the
       requester starts again with ``cfg_req`` low.
   * - both resets together
     - as each alone; no access is performed after both have been asserted, until a new request
   * - an access in the first cycle after a reset ends
     - performed as usual: ``cfg_req`` raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` (or ``rst_n``) rises is taken once the
       domain's reset synchronizer has released, with no effect on the result
   * - a new request while the previous ``cfg_ack`` is still high
     - taken only after ``cfg_ack`` has fallen

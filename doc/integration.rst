Yellowtail-IFB integration notes
################################

``ifb`` is the intra-train beam feedback processor of the feedback ASIC, delivered to you as one hardened block with the top
module ``ifb`` in IHP SG13G2. For each bunch it takes two BPM beats on the west edge and puts out the eight kicks for the next
bunch on the east edge, with a register port on the north edge for its gain and feedforward tables. It runs from three clocks
that you supply: ``clk`` at 125 MHz, ``cfg_clk`` at 50 MHz (asynchronous to ``clk``) and ``test_clk`` at 25 MHz for scan test.
The block measures 3030 x 2020 um and holds 20 SRAM macros. Its function and registers are given in *Yellowtail-IFB
specification* and *Yellowtail-IFB interface*.

Outline and origin
==================

The die is 3030 um wide (x, long edges north and south) and 2020 um high, with its origin at the lower left corner. The core is
inset by 20 um on every side (20, 20 to 3010, 2000). Signals are routed on Metal1 to Metal5. The power grid uses TopMetal1 straps
running north to south and TopMetal2 trunks and straps running east to west across the whole outline, so no layer over the block
is free for chip wiring.

The macros stand in three columns and six rows, flush with the core's west and east edges, with C0 and C1 in the centre band.
Their places in die coordinates, as in layouts closure-5 to closure-8 (``reports/floorplan_macros.txt``), are:

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - west, x 20.16 to 804.64
     - centre, x 1122.72 to 1907.20
     - east, x 2224.80 to 3009.28
   * - N1
     - 1806.84 to 1998.18
     - FF0
     - FF1
     - FF2
   * - N2
     - 1534.68 to 1726.02
     - FF3
     - FF4
     - FF5
   * - N3
     - 1334.34 to 1525.68
     - G0
     - G1
     - G2
   * - centre band
     - 903.42 to 1150.72
     -
     -
     - C0 (1031.94 to 1150.72) above C1 (903.42 to 1022.20), x 2095.20 to 2879.68
   * - S3
     - 525.42 to 716.76
     - G3
     - G4
     - G5
   * - S2
     - 325.08 to 516.42 (C2 393.12 to 511.90, back to back with G5)
     - G6
     - G7
     - C2
   * - S1
     - 22.68 to 214.02 (C3 to 141.46)
     - FF6
     - FF7
     - C3

Pins
====

Every signal pin is a rectangle 0.2 um wide that reaches 0.72 um in from the die edge and is centred on a routing track. Pins on
the west and east edges are on Metal3, and pins on the north and south edges are on Metal2. Buses rise in bit order with the
coordinate along the edge (northwards on the west and east edges, eastwards on the north and south edges), and neighbouring pins
stand four tracks apart. The clock and reset pins keep fixed places apart from their groups. The kick pins are grouped by kicker, each kicker's 14 data bits followed by its ``kick_limit`` bit, with
``kick_valid`` and ``kick_bunch`` between kickers 3 and 4.

The table gives the centre of the first pin (bit 0) and of the last pin of each group in die coordinates. It is generated from
the layout flow's pin table, ``flow/pins.csv``, which the floorplan places exactly and ``make check-pins`` holds the layout to.
After a change to that table, run ``python3 scripts/pin_table.py --write doc/integration.rst``.

.. pin table begin, written by scripts/pin_table.py from flow/pins.csv (549 pins, die 3030 x 2020 um)

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - first centre (x, y)
     - last centre (x, y)
     - pitch
   * - ``bpm_data[255:0]``
     - west
     - Metal3
     - 256
     - 0.36, 785.40
     - 0.36, 1213.80
     - 1.68
   * - ``bpm_bunch[11:0]``
     - west
     - Metal3
     - 12
     - 0.36, 1215.48
     - 0.36, 1233.96
     - 1.68
   * - ``bpm_valid``
     - west
     - Metal3
     - 1
     - 0.36, 1235.64
     -
     -
   * - ``kick_data[13:0]``
     - east
     - Metal3
     - 14
     - 3029.64, 899.64
     - 3029.64, 921.48
     - 1.68
   * - ``kick_limit[0]``
     - east
     - Metal3
     - 1
     - 3029.64, 923.16
     -
     -
   * - ``kick_data[27:14]``
     - east
     - Metal3
     - 14
     - 3029.64, 924.84
     - 3029.64, 946.68
     - 1.68
   * - ``kick_limit[1]``
     - east
     - Metal3
     - 1
     - 3029.64, 948.36
     -
     -
   * - ``kick_data[41:28]``
     - east
     - Metal3
     - 14
     - 3029.64, 950.04
     - 3029.64, 971.88
     - 1.68
   * - ``kick_limit[2]``
     - east
     - Metal3
     - 1
     - 3029.64, 973.56
     -
     -
   * - ``kick_data[55:42]``
     - east
     - Metal3
     - 14
     - 3029.64, 975.24
     - 3029.64, 997.08
     - 1.68
   * - ``kick_limit[3]``
     - east
     - Metal3
     - 1
     - 3029.64, 998.76
     -
     -
   * - ``kick_valid``
     - east
     - Metal3
     - 1
     - 3029.64, 1000.44
     -
     -
   * - ``kick_bunch[11:0]``
     - east
     - Metal3
     - 12
     - 3029.64, 1002.12
     - 3029.64, 1020.60
     - 1.68
   * - ``kick_data[69:56]``
     - east
     - Metal3
     - 14
     - 3029.64, 1022.28
     - 3029.64, 1044.12
     - 1.68
   * - ``kick_limit[4]``
     - east
     - Metal3
     - 1
     - 3029.64, 1045.80
     -
     -
   * - ``kick_data[83:70]``
     - east
     - Metal3
     - 14
     - 3029.64, 1047.48
     - 3029.64, 1069.32
     - 1.68
   * - ``kick_limit[5]``
     - east
     - Metal3
     - 1
     - 3029.64, 1071.00
     -
     -
   * - ``kick_data[97:84]``
     - east
     - Metal3
     - 14
     - 3029.64, 1072.68
     - 3029.64, 1094.52
     - 1.68
   * - ``kick_limit[6]``
     - east
     - Metal3
     - 1
     - 3029.64, 1096.20
     -
     -
   * - ``kick_data[111:98]``
     - east
     - Metal3
     - 14
     - 3029.64, 1097.88
     - 3029.64, 1119.72
     - 1.68
   * - ``kick_limit[7]``
     - east
     - Metal3
     - 1
     - 3029.64, 1121.40
     -
     -
   * - ``cfg_req``
     - north
     - Metal2
     - 1
     - 885.12, 2019.64
     -
     -
   * - ``cfg_we``
     - north
     - Metal2
     - 1
     - 887.04, 2019.64
     -
     -
   * - ``cfg_addr[15:0]``
     - north
     - Metal2
     - 16
     - 888.96, 2019.64
     - 917.76, 2019.64
     - 1.92
   * - ``cfg_wdata[31:0]``
     - north
     - Metal2
     - 32
     - 919.68, 2019.64
     - 979.20, 2019.64
     - 1.92
   * - ``cfg_rdata[31:0]``
     - north
     - Metal2
     - 32
     - 981.12, 2019.64
     - 1040.64, 2019.64
     - 1.92
   * - ``cfg_ack``
     - north
     - Metal2
     - 1
     - 1042.56, 2019.64
     -
     -
   * - ``cfg_rst_n``
     - north
     - Metal2
     - 1
     - 1063.20, 2019.64
     -
     -
   * - ``cfg_clk``
     - north
     - Metal2
     - 1
     - 1111.20, 2019.64
     -
     -
   * - ``clk``
     - north
     - Metal2
     - 1
     - 1923.36, 2019.64
     -
     -
   * - ``rst_n``
     - north
     - Metal2
     - 1
     - 1928.16, 2019.64
     -
     -
   * - ``tm_train_start``
     - north
     - Metal2
     - 1
     - 2064.96, 2019.64
     -
     -
   * - ``tm_train_end``
     - north
     - Metal2
     - 1
     - 2066.88, 2019.64
     -
     -
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 933.12, 0.36
     -
     -
   * - ``scan_in[15:0]``
     - south
     - Metal2
     - 16
     - 935.04, 0.36
     - 963.84, 0.36
     - 1.92
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - 16
     - 965.76, 0.36
     - 994.56, 0.36
     - 1.92
   * - ``test_clk``
     - south
     - Metal2
     - 1
     - 1921.44, 0.36
     -
     -
   * - ``test_mode``
     - south
     - Metal2
     - 1
     - 2043.84, 0.36
     -
     -
   * - ``bist_mode``
     - south
     - Metal2
     - 1
     - 2045.76, 0.36
     -
     -
   * - ``bist_start``
     - south
     - Metal2
     - 1
     - 2047.68, 0.36
     -
     -
   * - ``bist_done``
     - south
     - Metal2
     - 1
     - 2049.60, 0.36
     -
     -
   * - ``bist_fail[19:0]``
     - south
     - Metal2
     - 20
     - 2051.52, 0.36
     - 2088.00, 0.36
     - 1.92

.. pin table end

Supply taps
===========

The block takes its supply only at twelve tap pins on TopMetal2, three VDD and three VSS on each of the north and south edges. Each
tap is 30 um wide and runs from the die edge into the block's own TopMetal2 trunk. The VDD taps are centred 25 um west, and the VSS
taps 25 um east, of the points a quarter, half and three quarters along the edge (x = 757.5, 1515 and 2272.5 um).

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - south edge, y (um)
     - north edge, y (um)
   * - VDD
     - 717.5 to 747.5, 1475 to 1505, 2232.5 to 2262.5
     - 0 to 26
     - 1994 to 2020
   * - VSS
     - 767.5 to 797.5, 1525 to 1555, 2282.5 to 2312.5
     - 0 to 56
     - 1964 to 2020

The supply is 1.2 V. Join each tap from a TopMetal2 rail of the chip that meets the tap at the die edge over the tap's whole
30 um width. A TopMetal2 wire up to 30 um wide needs no slits, so keep the joining wire at the tap's width and widen your rail
only outside the block. Keep all chip wiring, on every layer, out of the block's outline except where it lies on a tap. Each VSS
tap passes through a gap in the block's outer VDD trunk with 5 um to spare on either side.

Supply enters only at six VDD and six VSS pins on TopMetal2, three a rail on each of the north and south edges (a quarter,
half and three quarters along, VDD 25 um west and VSS 25 um east of each point, 30 um wide). Connect them to the chip's
TopMetal2 rails. Of the 2% (24 mV) of drop allowed a rail at 1.25 times the peak power, the block takes 12 mV from its taps
to its cells and your rails may take 12 mV up to the taps. The peak is the in-train workload (91.8 mW on closure-8, 88.4 mW
on closure-6, the layout of release 1.2), and the current of each tap, the block's drop and its drop maps are given in
*Yellowtail-IFB power and supply integrity*.

Views
=====

``make views`` writes the views into ``build/ifb/views`` from the final layout, and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ifb.gds``
     - the merged layout
   * - ``ifb.lef``
     - the abstract: outline, signal pins, the supply taps and the obstructions
   * - ``ifb.v``
     - the final netlist, without fill cells
   * - ``ifb_slow.lib``, ``ifb_typ.lib``, ``ifb_fast.lib``
     - the timing model at the kit's slow, typical and fast corners
   * - ``ifb_slow.spef``, ``ifb_typ.spef``, ``ifb_fast.spef``
     - the extracted wiring, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off does
   * - ``ifb_func.sdc``, ``ifb_shift.sdc``, ``ifb_capture.sdc``, ``ifb_bist.sdc``
     - the constraints of each mode, complete in one file

Abstract
--------

Every signal pin is a Metal2 or Metal3 rectangle at the outline. The six VDD and six VSS taps are pins on TopMetal2 with
``USE POWER`` and ``USE GROUND``. Metal1 to Metal5 are blocked over the whole outline. On TopMetal1 and TopMetal2 only the grid is
blocked, so you can route over the block between its straps (10 um wide at a 60 um pitch, with 20 um rails along the north and
south edges). The obstructions stop short of the taps.

Fill and density
----------------

The rows are filled with the kit's filler cells only. The GDS holds no metal or Activ density fill, and no sign-off run checked
the kit's density rules on the block. Run your chip's fill over the block's outline, on every layer that your fill step
covers, and check density at the chip; fill shapes must keep the kit's spacing to the block's wiring and may not touch it.

Timing model
------------

Each corner's model is written in a session that loads that corner alone. With several corners loaded, the fast model would get
the slow clock-to-output delays and hide hold misses at the chip. A model holds the setup and hold checks of every input and the
clock-to-output arcs of every output against ``clk``, ``cfg_clk`` and ``test_clk`` together, and the insertion delay of each clock
tree. It has no port delays, derates, drivers or loads, so apply your own. ``scan_en`` has its ``test_clk`` arcs, as the capture
mode times it.

The model leaves out every exception that ends on a pin. ``rst_n``, ``cfg_rst_n`` and ``bist_mode`` therefore carry plain setup
and hold checks where sign-off bounds them by one ``clk`` period, ``scan_in`` carries checks against ``clk`` that only the
scan path has, and the multicycle path from ``scan_en`` to the falling-edge registers is lost. At the chip, constrain these
ports as the mode files do.

Every chain ends on a register of the ``clk`` side, so each ``scan_out`` bit has its arcs from ``clk`` and ``test_clk``, as
its budgets name them, and no arc from ``cfg_clk``. The chain that holds the 90 registers of the ``cfg_clk`` side passes
back to the ``clk`` side through a second lockup latch before it ends. ``make check-views`` confirms that no output arc of
``scan_out`` starts at ``cfg_clk``, and ``make check-scan`` fails a chain that ends on a ``cfg_clk`` register.

Constraints
-----------

Each mode file is written after the mode's constraints are read on the final layout at the slow corner, with the clock trees
propagated. It sources no other file. The port delays count from the clock arrival at one register, named with
``-reference_pin``, whose latency is nearest the mean of its clock's registers. Read it with ``ifb.v`` and a SPEF of the same
layout.

Check
-----

``make check-views`` passes when:

- the LEF's signal pins are exactly the bits of the RTL's ports, with the same directions, each with a shape at the outline
- VDD and VSS have the twelve taps on TopMetal2, and Metal1 to Metal5, TopMetal1 and TopMetal2 have obstructions
- the pins lie on the layer, edge and position of the floorplan's pin order (``flow/pins.csv``), when that file exists
- no mode file sources another file
- each model's pins and directions equal the LEF's
- each model has an arc for every port that a mode gives an input or output delay

Clocks and port budgets
=======================

You supply these clocks. The uncertainty is the margin that the block is closed with, and it must cover the jitter of the clock
at the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (hold, setup)
     - modes
   * - ``clk``
     - 8 ns
     - 50 ps, 240 ps
     - func, bist
   * - ``cfg_clk``
     - 20 ns, asynchronous to ``clk``
     - 50 ps, 600 ps
     - func, bist
   * - ``test_clk``
     - 40 ns
     - 50 ps, 600 ps
     - shift, capture

Every input is sampled by a register at the port, and every output is driven by a register. A budget is the part of the clock
period that lies outside the block, counted from the mean arrival of the block's clock at its port registers. An input must be
valid at the pin no later than its budget after the launching edge, and the block meets hold for an input that changes at the
edge itself. An output is valid at the pin no later than its budget before the capturing edge, and it changes no earlier than the
edge that launches it. When you time the chip, use the Liberty model, which gives the block's timing at its pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in func and bist
     - func and bist
     - shift and capture (``test_clk``)
   * - ``bpm_valid``, ``bpm_bunch``, ``bpm_data``
     - ``clk``
     - 45% (3.6 ns)
     - 50% (20 ns)
   * - ``kick_limit``, ``kick_valid``, ``kick_bunch``, ``kick_data``
     - ``clk``
     - 65% (5.2 ns)
     - 50%
   * - ``tm_train_start``, ``tm_train_end``
     - ``clk``
     - 50% (4.0 ns)
     - 50%
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 50% (10 ns)
     - 50%
   * - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_in``, ``scan_out``
     - ``clk``
     - 50% (4.0 ns)
     - 50%
   * - ``scan_en``
     -
     - static 0
     - static 1 in shift, 50% in capture

``rst_n``, ``cfg_rst_n`` and ``bist_mode`` are asynchronous and have no budget. ``test_mode`` is static. The budgets assume a
driver no weaker than sg13g2_buf_8 on the clock pins and sg13g2_buf_4 on every other input, and at most 20 fF on each output.

The test clock muxes that select between ``clk`` or ``cfg_clk`` and ``test_clk`` are plain multiplexers, and a change of
``test_mode`` can cut a clock pulse short. Change ``test_mode`` only while the clocks are stopped, or reset the block after the
change.

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the register port's ``cfg_clk`` side. Both are active low, are asserted
asynchronously and are released through a two-flop synchronizer on their own clock, so you can release them at any time while the
clocks run. Hold each low for at least 8 ``cfg_clk`` cycles (160 ns). Neither reset clears the tables.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - while low
   * - ``rst_n``
     - the ``clk`` domain, the control registers and counters, and through a two-flop synchronizer on ``cfg_clk`` the
       acknowledge side of the register port
     - no beat is accepted, ``kick_valid``, ``bist_done`` and ``bist_fail`` are low, and the port gives no acknowledge
   * - ``cfg_rst_n``
     - the register port's handshake on the ``cfg_clk`` side
     - the port gives no acknowledge

``cfg_ack`` can still be high for two ``cfg_clk`` cycles after ``rst_n`` falls, for an access that was complete before the reset.
In shift and capture ``test_mode`` bypasses the synchronizers, so hold both resets high there and change them only while
``test_clk`` is stopped.

Loading the tables
==================

The host writes the gain, feedforward and constrained gain tables through the register port, a four-phase handshake on
``cfg_clk``:

1. Set ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, raise ``cfg_req`` and hold all four until ``cfg_ack`` is high.
2. The block performs the access and raises ``cfg_ack``. Read data is valid on ``cfg_rdata`` while ``cfg_ack`` is high.
3. Lower ``cfg_req``.
4. The block lowers ``cfg_ack``. Raise ``cfg_req`` for the next access only after ``cfg_ack`` is seen low.

An access takes about five ``cfg_clk`` cycles from ``cfg_req`` to ``cfg_ack`` for a control register and about seven for a table
half, nine to ten back to back (run access-1). Each 64-bit table word is written as two halves, bits 31:0 at the even address and bits 63:32 at the odd one.

.. list-table::
   :header-rows: 1

   * - address
     - table
     - halves
   * - 0x0000 to 0x1FFF
     - gains, memory = bits 12:10, row = bits 9:1
     - 8,192
   * - 0x2000 to 0x3FFF
     - feedforward and control words, memory = bits 12:10, word = bits 9:1
     - 8,192
   * - 0x4000 to 0x47FF
     - constrained gains, memory = bits 10:9, word = bits 8:1
     - 2,048
   * - 0x8000 to 0x8006
     - control registers (``IDENT``, ``STATUS``, ``CLEAR``, ``EXPECTED``, ``ACCEPTED``, ``DROPPED``, ``KICKSETS``)
     -

Tables can be written only while no train runs. After reset and between trains the table path owns the memories, which
``STATUS`` bit 1 shows. A train takes them at ``tm_train_start`` and returns them once it has ended and its pipeline is empty, at
most 70 ``clk`` cycles after the train ends, however it ends. A table access made while a train or the BIST owns the memories is
acknowledged without effect, a read returns 0, and the sticky bit ``refused`` (``STATUS`` bit 4) is set. To load the tables:

1. Wait until ``STATUS`` bit 1 reads 1, and clear ``refused`` by writing 1 to bit 4 of ``CLEAR`` (0x8002).
2. Write the tables. A full load is 18,432 halves.
3. Read ``STATUS`` and check that bit 4 is still 0. If it is set, an access was refused and the load must be repeated.
4. Raise ``tm_train_start`` only after the last acknowledge. A start marker that meets an access in flight waits for it (at most
   4 ``clk`` cycles), and an access that starts after the marker is refused.

The control registers can be read at any time.

Test
====

Every register is a scan flop, and ``test_mode`` high runs every register from ``test_clk`` through the test clock muxes. The
modes are:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``rst_n``, ``cfg_rst_n``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - as needed
     - ``clk``, ``cfg_clk``
   * - bist
     - 0
     - 0
     - 1
     - as needed
     - ``clk``, ``cfg_clk``
   * - shift
     - 1
     - 1
     - 0
     - 1
     - ``test_clk``
   * - capture
     - 1
     - 0
     - 0
     - 1
     - ``test_clk``

``scan_en`` selects the scan path of every flop and opens every clock gate.

Scan chains
-----------

There are 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement and ordered again by clock leaf
once the clock tree is built. The scan pins lie on the south edge in the order ``scan_en``, ``scan_in[0]`` to
``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``, eastwards. A lockup latch (sg13g2_dllrq_1) stands where a chain passes
from a rising-edge flop to the falling-edge flops of the memory wrappers, after the chain's first flop, and where chain 4
passes from the ``clk`` side to the 90 flops of the ``cfg_clk`` side and back. Lockup latches add no shift cycle. The
lengths below are those of layout runs closure-7 and closure-8 (``scan_chains.txt`` of the run, which lists
every flop in order). The flow stitches the chains again in each layout run, so take the lengths from the
``scan_chains.txt`` that comes with your views.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lockup latch after flop
   * - 0
     - 902
     - 1
   * - 1 to 3, 5 to 10, 12 to 15
     - 901
     - 1
   * - 4
     - 901
     - 810 (``clk`` to ``cfg_clk`` side) and 900 (``cfg_clk`` back to ``clk`` side)
   * - 11
     - 901
     - none

That is 14,417 flops in all. Chain 4 ends on ``u_csr.request_address_q[7]``, a ``clk`` register, so no ``scan_out`` follows
``cfg_clk``.

Shift and capture
-----------------

In shift, drive every ``scan_in`` bit and strobe every ``scan_out`` bit once a ``test_clk`` period within the budgets above, with
the clock high for half the period. ``scan_out[i]`` gives the bit that entered ``scan_in[i]`` F cycles earlier, where F is the
number of flops of chain i. The project's scan flush testbench drives ``scan_in`` and strobes ``scan_out`` at the start of each
40 ns cycle, raises ``test_clk`` 10 ns later and lowers it at 30 ns. It runs without delays, so its edges show the order of
events and not the budgets.

The capture mode's constraints give the memory wrappers' falling-edge registers a whole extra period after ``scan_en`` changes,
and that holds only if you keep to this protocol:

1. Stop ``test_clk`` low after the last shift cycle.
2. Lower ``scan_en``.
3. Let at least one period (40 ns) pass before the next falling edge of ``test_clk``, then give the capture pulse.
4. Stop ``test_clk`` low, raise ``scan_en``, and again let one period pass before the next falling edge.

``scan_en`` therefore changes only while ``test_clk`` is stopped, and no falling edge comes within 40 ns of a change. The scan flush
testbench raises the capture pulse 50 ns after ``scan_en`` falls and lowers it at 70 ns, and it reports a broken protocol as a
failure.

Memory BIST
-----------

The BIST tests all 20 macros with March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), once with a solid and once
with a checkerboard background, in three groups (gain, feedforward, constrained gain) so that no more macros are active at once than
in a train. It runs on ``clk`` at 125 MHz.

1. With ``clk`` running, raise ``bist_mode`` and hold it high. It passes a two-flop synchronizer. A running train ends as with
   ``tm_train_end``, ``kick_valid`` stays low from the third ``clk`` edge, and the BIST takes the memories once no table access is
   in flight (``STATUS`` bit 3).
2. Raise ``bist_start``. Its rising edge starts the run, clears ``bist_done`` and every fail flag, and is ignored while the BIST
   does not own the memories or a run is in progress.
3. Wait for ``bist_done`` (also ``STATUS`` bit 12). A run takes about 25,600 ``clk`` cycles (205 us), counted from its sequence.
   ``bist_done`` stays high until the next start.
4. Read ``bist_fail``. Each bit is set by any failing read of its macro and held until the next start.
5. Lower ``bist_mode``. The table path takes the memories back once the BIST is idle. The BIST leaves 0x5555555555555555 at even
   and 0xAAAAAAAAAAAAAAAA at odd addresses in every macro, so reload every table before the next train.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bit
     - macro
     - instance
     - contents
   * - i = 0 to 7
     - G0 to G7
     - ``gen_gain[i].u_gain``
     - gains, slots 4i to 4i+3 of each row
   * - 8 + k, k = 0 to 7
     - FF0 to FF7
     - ``gen_ff[k].u_ff``
     - feedforward and control words of kicker k
   * - 16 + c, c = 0 to 3
     - C0 to C3
     - ``gen_cons[c].u_cons``
     - constrained gains, C0 and C1 plane x, C2 and C3 plane y

If ``bist_mode`` falls during a run, the BIST abandons it, ``bist_done`` stays low and ``bist_fail`` is not a valid result, and the
table path takes the memories back once the BIST is idle. Reload every table in that case too.

The places of the macros are given in the table of section Outline and origin.

Figures
=======

The figures below come from layout closure-8 (``make signoff`` in a clean clone of commit 5fec9ef), and its whole sign-off
run signoff-closure8, which ended in SIGNOFF PASS, recorded in *Closure-8: spare setup slack given back to area and
power*. Release 1.2's layout, closure-6, stands in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - measured by
   * - latency from the last BPM beat to the kicks, on the final netlist
     - 25 ``clk`` cycles at 32 lanes, one bunch every 55 cycles, 512 of 512 bunches correct
     - ``make gate-workload`` in closure-8, signoff-closure8's gatesim
   * - clock insertion delay, slow corner
     - ``clk`` 2.17 to 3.65 ns (SRAM clock pins to registers), ``cfg_clk`` 0.68 to 0.79 ns, ``test_clk`` 2.88 to 4.45 ns
       (closure-6: 2.14 to 3.38, 0.62 to 0.73 and 2.70 to 4.03 ns)
     - ``make timing`` in closure-8 (``logs/final_modes_func_slow.log``, ``logs/final_modes_shift_slow.log``)
   * - worst setup and hold slack, every mode and corner
     - +0.138 ns, +0.119 ns (closure-6: +0.293 ns, +0.112 ns)
     - signoff-closure8
   * - power, in-train workload and scan shift (typical corner)
     - 91.8 mW and 84.1 mW; sign-off's 96.2 mW (closure-6: 88.4 mW, 83.0 mW and 92.7 mW)
     - ``make grid-final grid-shift`` on closure-8, signoff-closure8
   * - static drop at 1.25 times the peak, block only
     - 8.29 mV (VDD) and 6.79 mV (VSS) of the block's 12 mV (closure-6: 9.11 and 6.95 mV)
     - ``make grid-final``, and sign-off's ir check

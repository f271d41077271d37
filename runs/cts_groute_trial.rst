Clock tree and global routing trial
###################################

This record covers the first clock tree and global route of ``ifb``, built from the place-8 layout (worst slack -0.199 ns with
ideal clocks). Timing is at the slow corner with 5% derates and the flow's constraints. Both steps ran on 6 threads:

::

   make cts NUM_THREADS=6       # 98 s, 1.2 GB
   make groute NUM_THREADS=6    # 74 s, 0.9 GB

The tree was built for ``clk``, ``cfg_clk`` and ``test_clk`` with at most 8 sinks a leaf and ``-max_skew`` 0.15 ns. The constraints
were then read again with ``::clock_tree_built`` set, so that the port budgets count from the built tree, and setup and hold were
repaired (hold margin 0.1 ns) before legalization. The repairs that guard nets against neighbouring wires were turned off. Global
routing used Metal1 to Metal5 with a layer adjustment of 0.3 and a limit of 30 rounds.

Clock tree
==========

The two test clock muxes and the 23 clock gates were kept. The tree added 2,525 buffers (1,264 ``sg13g2_buf_4``, 930
``sg13g2_buf_8``, 235 ``sg13g2_buf_16``), every leaf drives 8 sinks or fewer, and the tree of ``test_clk`` delays its branch into
the ``cfg_clk`` mux so that both domains meet it at about the same time in capture mode.

::

   [INFO CTS-0901]  Latency 2399.9 - 2509.7 ps, skew 109.9 ps, largest slew at a register 93.1 ps, wire 325955 um
   [INFO CTS-0911] The tree is balanced: 231 ps are kept back for what cells, legalizing and routing may add to a tree
   with skew on purpose (they mostly add less), which takes up the limit of 150 ps. A limit of about 273 ps leaves room.

The latencies below are the earliest and latest arrival at register clock pins (rising edges), with the derates, so the spread
includes about 0.24 ns of derate on a 2.5 ns tree.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - levels
     - tree skew (ps)
     - latency after the tree (ns)
     - latency on global routes (ns)
   * - ``clk``
     - 14,204
     - 12 to 16
     - 110
     - 2.223 to 2.637
     - 2.430 to 3.194
   * - ``cfg_clk``
     - 90
     - 4
     - 3
     - 0.562 to 0.651
     - 0.563 to 0.650
   * - ``test_clk``
     - the two muxes
     - 3 to 17
     - 522 (registers)
     - 2.891 to 3.384
     - 3.166 to 4.044

Every SRAM clock pin arrives after the clock of its output registers, by 0.22 to 0.36 ns late against early. On the worst read
path (``gen_ff[6]``) 0.216 ns of that comes back as reconvergence credit, so the macro is clocked 0.045 ns after its registers.

Timing
======

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - placement, ideal clocks
     - -0.199
     - -0.199
     - +0.244
   * - clock tree, before repair
     - -0.263
     - -0.362
     - -0.177
   * - clock tree, after repair
     - +0.105
     - 0.000
     - +0.100
   * - global routes
     - -0.264
     - -1.164
     - -0.027

Setup repair resized 9,190 cells, removed 3,635 buffers, added 1,517 and rebuilt 496 cones of logic. Hold repair added 732
buffers at 383 endpoints. Cell area grew from 4,628,893 to 4,665,268 um2. After repair the worst path is the read of
feedforward memory 6 into its output register (6.84 ns access):

::

   Startpoint: gen_ff[6].u_ff.gen_macro.u_macro
   Endpoint: gen_ff[6].u_ff.rdata[9]$_DFF_P_
                            2.584    2.584   clock network delay (propagated)
        1    0.026    0.125    6.837    9.420 ^ gen_ff[6].u_ff.gen_macro.u_macro/A_DOUT[9] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                            2.323   10.323   clock network delay (propagated)
                                     0.105   slack (MET)

On global routes the lane multipliers fail (``u_alloc.gen_plane[0].gen_slot[7].u_lane.coefficient_q[4]`` to ``partial_low_q[23]``
at -0.264 ns, slot 6 at -0.244 ns), and hold fails by 0.027 ns from ``u_bist.bist_enable[1]`` to
``gen_gain[1].u_gain.bist_enable_q``, where the clock latency grew to 3.19 ns.

Global routing
==============

The route converged without hitting the round limit. Wire length is 8.41 m (Metal3 32%, Metal5 27%, Metal4 21%, Metal2 15%).

::

   [INFO GRT-9010] 1304 gcell edges exceed the adjusted capacity by 2186 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - region
     - routing use
     - worst gcell
     - overflowing gcell layers (Metal2 to Metal5)
     - at placement
   * - centre band, less the C0/C1 island
     - 69.1%
     - 117.6%
     - 204
     - 93
   * - column gaps
     - 59.7%
     - 129.4%
     - 47
     - 49
   * - north and south channels
     - 79.4%
     - 123.5%
     - 383
     - 356
   * - C0/C1 island
     - 96.3%
     - 105.9%
     - 2
     - not counted
   * - elsewhere (over the macros, along the core edge)
     - 87.2%
     - 127.8%
     - 472
     - not counted

By layer, 160 gcells overflow on Metal1, 37 on Metal2, 517 on Metal3, 54 on Metal4 and 500 on Metal5. Every overflow is against
the adjusted capacity, so the real tracks are not yet exhausted.

What failed
===========

The first global routing run routed the design but stopped in its own overflow count, because the gcell usage is a real number.
The count was corrected and the step was run a second time, which produced the results above. The
second reading of the constraints warns (STA-9738) that the functional port delays replace those of ``test_clk``. This is
expected, since the scan port file adds them back later in the same file.

Not checked: the fast corner, the four modes (``make modes`` still reads the placed DEF), clock slew and fanout limits after
global routing, whether each gated branch has its own buffers, and sign-off.

Next run
========

The next run should make these changes:

* Clock the SRAMs earlier than their output registers. You can hang ``A_CLK`` and ``A_BIST_CLK`` on a higher level of the tree
  after it is built, or give the output registers' leaf nets a delay with ``insert_buffer -load_pins``.
* Raise ``CTS_MAX_SKEW`` to about 0.28 ns, as CTS-0911 asks. At 0.15 ns the reserve for routing takes up the whole limit, and
  the tree still spread from 0.41 to 0.76 ns on global routes.
* Repair setup and hold again on global-route parasitics (incremental global route). Setup dropped by 0.37 ns from the
  placement estimate, so the repair after the tree should also keep a setup margin of about 0.3 ns.
* Look at the overflow over the macros and in the channels on Metal3 and Metal5 before detailed routing. Try per-layer
  adjustments in place of the flat 0.3.

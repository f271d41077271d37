Yellowtail-IFB design review
############################

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it. A second
reading of the plan and the requirements added the cases R-1 to R-5. The layout runs after release 1.1 added L-1 and L-2,
which change the floorplan and the feedforward wrappers, and L-3, which is accepted as it stands. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for none) and the test or run of this project that
covers it. Every bench run named here passes on the RTL (sign-off run bench-final).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A, B, K, FA, FB and FK are 520 coefficients a set (17 rows), so 32 sets need 544 rows of 512 and sets 30 and 31 wrapped onto
       set 0.
     - serious
     - F is stored in place of FA and FB, and b = F sat16(round(a)) is a second prediction pass. A set is 488 coefficients in 16 rows.
     - bench run ``regport`` (gain sets 0, 30 and 31 with distinct contents, used in a train)
   * - DR-2
     - Recomputed free kicks lost their feedforward: with s = 0, ff = +3000 and kicker 0 limited, the free kicks came out as
       H_P 3000 instead of +3000.
     - serious
     - free kick = ff + round(G_P s + H_P (c - ff)).
     - bench run ``alloc`` (nonzero feedforward, every pattern)
   * - DR-3
     - Bunch 0 never got kicks, because kicks are for bunch n+1, so a 512-bunch train gave only 511 kick sets.
     - serious
     - ``tm_train_start``, at least 64 cycles before bunch 0, puts out bunch 0's feedforward kicks, which become u[-1].
     - bench run ``workload`` (kick sets of bunches 0 to 511)
   * - DR-4
     - A table write accepted right after ``tm_train_end`` met a prediction read at a single-port macro.
     - serious
     - One owner of the macros at a time. The train hands them back only when its last kicks and prediction reads are done, and a
       train start waits for a table access in flight.
     - bench run ``markers`` (table writes in each cycle around both markers, tables read back)
   * - DR-5
     - A dropped or missing bunch shifted the gain set and feedforward for the rest of the train.
     - serious
     - A bunch whose index differs from the expected one is dropped, and the expected index becomes the received index + 1.
     - bench run ``errors``
   * - DR-6
     - In BIST mode the port acknowledged table writes that the macros ignored, and ``tm_train_start`` armed a train on BIST data.
     - serious
     - ``bist_mode`` is synchronized and makes BIST the owner. Table accesses are refused with the sticky bit, the start marker is
       ignored and ``kick_valid`` stays low. MEN guard cycles around A_BIST_EN changes.
     - bench run ``bist``
   * - DR-7
     - A read acknowledged during ``rst_n`` returned cleared data, because the cfg side's acknowledge synchronizer kept its 1.
     - serious
     - The clk-domain reset also clears the cfg side's acknowledge path and ``cfg_ack`` through a ``cfg_clk`` synchronizer. Read data
       has no reset.
     - bench run ``resets`` (``rst_n`` in each cycle of a read and of a write)
   * - DR-8
     - A fixed latency limit of 30 cycles failed the accepted 16-lane configuration (35 cycles).
     - serious
     - The bench prints the lane count and the latency, and the limit is 42 - 0.375 lanes.
     - bench run ``workload`` at 32 lanes; the 16-lane run of the bench (``make bench-lanes16``)
   * - DR-9
     - The centre band could not hold the lanes at 70%: lanes alone filled 82% of it, and its east end over 100%.
     - serious
     - The lane array fills an H of the band and both column gaps, with a density table per region.
     - placement run place-8 with the per-region density and congestion report (record *Placement by region*)
   * - DR-10
     - A ceiling of 210,000 cells allows 315,000 synthesized cells, more than one level of sign-off fits on this machine.
     - serious, not changed
     - Kept as a ceiling at twice the estimate. The sizing rule lowers ``LANES`` if synthesis gives more than 150,000 cells.
     - cell count recorded at the first synthesis (107,534, record *First synthesis and the lane count*)
   * - DR-11
     - Feedforward was 16 bits in one place and a 14-bit field in another, so a 16-bit write spilled into the control bits.
     - minor
     - Feedforward is a 14-bit field, sign-extended.
     - bench run ``regport`` (negative feedforward)
   * - DR-12
     - Kicks use the unsaturated sum while the state is saturated.
     - minor
     - Stated in the specification, and done alike by the reference model.
     - bench run ``alloc`` (a state driven past 16 bits)
   * - DR-13
     - The first 3000 x 2000 um die gave 62.8% on the stated cell area, and back-to-back rows had no spacing.
     - minor
     - First die 3030 x 2020 um with rows 10 um apart. The outline is set at RTL freeze.
     - floorplan check script (``make check-floorplan``), which a flipped macro fails
   * - DR-14
     - An asynchronous ``rst_n`` inside the macro's hold window could corrupt another word during a write.
     - minor
     - Address, data and mask registers have no reset. A_MEN and A_WEN take the synchronized reset as a data input.
     - bench run ``resets`` (``rst_n`` during table writes, tables read back)
   * - R-1
     - With the host loading the plant matrices, s = a + K z integrates the measurement (50, 100, 150 for a steady 100 with K = 0.5)
       instead of converging, and a model written from the same formula agrees.
     - serious
     - The stored matrices are (I - L C) Phi and (I - L C) Gamma, computed by the host with FK. The datapath is unchanged.
     - reference model self-test (convergence against a floating-point Kalman filter, and the run-away with the wrong loading)
   * - R-2
     - round16(a) without saturation: a = 45000 wraps to -20536 in the 16-bit operand and reverses the sign of the kicks.
     - serious
     - b = F sat16(round(a)).
     - bench run ``alloc`` (a beyond both 16-bit limits)
   * - R-3
     - After a dropped bunch the next one used a prediction made with the dropped bunch's gain set.
     - serious
     - A realigning drop reads the new expected bunch's control word and computes a and b again, and the block is ready 52 cycles
       after the drop.
     - bench run ``errors`` (a drop followed by a bunch of another gain set)
   * - R-4
     - ``rst_n`` cleared ``cfg_ack`` asynchronously, inside the requester's setup window.
     - serious
     - The clear passes a two-flop ``cfg_clk`` synchronizer in both directions, so ``cfg_ack`` changes only at ``cfg_clk`` edges.
       An acknowledge seen in the two cycles after ``rst_n`` falls belongs to an access completed before the reset.
     - bench run ``resets`` (assertion that ``cfg_ack`` changes only after a ``cfg_clk`` edge)
   * - R-5
     - Scan capture had no timed mode, so hold between the cfg and clk registers, both on ``test_clk``, was never checked.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0) with its own constraint file, closed at the slow and fast corners.
     - capture-mode timing at placement, run place-8 (setup +16.8 ns, hold +0.244 ns slow and +0.070 ns fast, ideal clocks);
       sign-off's timing in capture mode after routing is still open
   * - L-1
     - C2, 72.6 um lower than the gain memories, stood on row S2's bottom edge and left an 82 um pocket under G5 with no pins.
       Layout closure-3 placed 3,121 cells there, and 122 nets from them ran up the 20 um margin at the die's east edge, whose
       global routes overflowed in 88 gcells.
     - moderate
     - C2 stands back to back with G5, and the south channel is 110 um.
     - floorplan check (``--c2-back-to-back``), global routing of runs expI1 to expI3 (no overflow at the east edge in three draws)
   * - L-2
     - Each feedforward memory's read-out took bit i of its four fields from pins i, 16+i, 32+i and 48+i, 180 um apart, and its
       table read-back bits j and 32+j, 415 um apart, so the global routes overflowed in a column of gcells where FF1 and FF4
       face each other: 11 gcells in closure-4, with the north channel widened to 110 um for it.
     - moderate
     - The feedforward wrappers interleave the fields at the pins (bit i of field f at pin 8 (i div 2) + 2f + i mod 2, so each
       bit keeps the parity of its index), and the north channel is 80 um again.
     - bench runs ``bist``, ``bist_held``, ``bist_fault`` and ``regport`` (BIST backgrounds and table words read back in the
       word's order); global routing of closure-5 (no overflow in the north channel)
   * - L-3
     - The corridors between the C0/C1 island and the rows of G2 and G5 (184 and 187 um) are the only ways between the east
       end of the band and the rest of the block, and the allocation unit's plane 0 reads C0 and C1, whose pins face
       opposite corridors. The global routes overflow at the corridors' mouths: 8 gcell layers in closure-5, 7 in
       closure-6, 63 in closure-7 and 69 in closure-8 (33 and 35 gcells of them in the corridor between G2 and C0), and 2
       to 193 over the placement draws of the router, placer, read-back and grid settings tried.
     - moderate
     - None. The single-track overflow at the mouths is accepted on the planned floorplan and grid from release 1.2, after
       the attempts recorded in ``runs/``: detailed routing clears it with no violation. Removing it would need a new place
       for the island or for the allocation unit (the plan's fallback, the east column gap).
     - global routing of closure-5 to closure-8 and the runs in *Global-route overflow at the mouths of the island's
       corridors* and *Release 1.2: delay cells for hold, clean scan ends and area back within 62%* (``runs/``); accepted

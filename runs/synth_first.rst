First synthesis and the lane count
##################################

The first synthesis of the full RTL at ``LANES = 32`` gave 107,534 cells, 17,234 of them registers, with the 20 macros. The
timing estimate of that run missed by 12.3 ns, all of it on ``rst_n`` and ``cfg_rst_n`` timed from ``test_clk`` into the reset
synchronizers. The flow constraints gave those asynchronous inputs a port budget in the scan clock. They now carry only the 8 ns
crossing bound, and the miss is gone.

After the first RTL corrections the count was 104,280 cells at 32 lanes (run ``synth-2``). An intermediate RTL at
``LANES = 16`` gave 85,407 cells. The specification sets ``LANES`` to the value that comes nearest 105,000 cells, so the design
stays at 32 lanes, which is also the default of the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - cells
     - registers
     - note
   * - synth-1
     - 32
     - 107,534
     - 17,234
     - first full synthesis
   * - synth-2
     - 32
     - 104,280
     - 16,104
     - after the register-port and BIST compare changes
   * - synth-16
     - 16
     - 85,407
     - 15,183
     - intermediate RTL, for the sizing rule only

Not checked: the 16-lane count was not repeated on the final RTL.

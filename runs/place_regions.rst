Placement by region
###################

This record gives the density and congestion of each region of the floorplan at placement (run place-8), the check that the
design review asked for on the centre band. Density is the standard-cell area over the free area of the region. Routing use and
overflow come from the global router's estimate at placement, with a layer adjustment of 0.3 on Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2)
     - cells (um2)
     - density
     - planned density
     - routing use
     - worst gcell
     - overflowing gcell layers
   * - centre band, less the C0/C1 island
     - 1,698,952
     - 1,130,146
     - 66.5%
     - 76%
     - 68.5%
     - 117.6%
     - 93
   * - column gaps
     - 718,571
     - 409,655
     - 57.0%
     - 67%
     - 59.1%
     - 135.3%
     - 49
   * - north and south channels
     - 423,071
     - 125,344
     - 29.6%
     - 50%
     - 79.2%
     - 129.4%
     - 356

The centre band stays under the 72% at which the plan moves the allocation unit into the east gap, so the plan's floorplan
stands. The channels carry little logic but most of the wiring: the pins of six memories face each of them, and the feedforward
and constrained memories' address, data and read-back wires run along them. Their 356 overflowing gcell layers (from 3,196 at
place-2) are the first thing to watch at global routing. Utilization over the core less the macros is 59.1% (1.855 mm2 of cells,
115,697 placed cells including the tie cells of the scan flops and the repair buffers).

Placed timing in every mode (``make modes``, estimated wires, ideal clocks) was:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS fast (ns)
   * - func
     - -0.009
     - +0.244
     - +1.772
     - +0.070
   * - shift
     - +16.792
     - +0.244
     - +18.216
     - +0.070
   * - bist
     - -0.009
     - +0.244
     - +1.772
     - +0.070
   * - capture
     - +16.792
     - +0.244
     - +18.216
     - +0.070

The macros snap to the row and site grid, so the channels are 80.82 um high, back-to-back rows stand 9.0 um apart (the plan
gives 10 um), and the centre band is 647.8 um high (the plan gives 652 um) because the first row starts at 22.68 um.

Not checked here: timing with a clock tree and extracted wires, hold after the tree, and the global router's detailed overflow map,
which no picture shows yet.

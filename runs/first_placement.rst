First placement (P1 to P3)
==========================

P1 placed a stub of the top, with the real ports and the six SRAMs, to set up
the floorplan, pins and grid before the RTL existed. The core came out of the
46% definition at about 2352 x 1567 um, and the picture of its floorplan
showed each SRAM's port 0 data pins on the band side and its control pins
toward the gap in the middle of its row. The stub was dropped once the RTL
synthesized.

P2 was the first synthesis of the whole RTL, at a scoreboard depth of 32:
24,716 cells. Its placement met setup with +0.84 ns at the slow corner. The
count decided the sizing step: each scoreboard entry costs about 215 cells,
so even the largest accepted depth cannot reach the planned 35,000, and we
set ``SCOREBOARD_DEPTH`` to 48, the nearest.

P3 is the same flow on the RTL at depth 48 with the capture reset fix
(commit efdce62 and later). Synthesis gave 28,727 cells with the macros. The
floorplan script sized the core from the scan-mapped netlist::

    Core sizing: cells 322821 um2 (scan mapped), taps 40210 um2, macros 1519579 um2 at 0.46
    Core sizing: core 2477.56 x 1651.04 um, die 0 0 2497.800 1672.800
    Floorplan: band 670.10 to 1212.66 um (542.56 um), capture strip 242.68 um, SRAM gaps 285.20 um

The band is the plan's 540 um. The capture strip is 243 um against the
plan's 170, because the die grows to hold the 46% and the extra height falls
to the strip. Scan stitching gave eight chains of 760 to 765 elements, with
six lockup latches where a chain crosses from the clk_core tree into a lane
mux branch.

Placed timing with ideal clocks, scan flops, clock gates, 5% derates and the
uncertainties in, from the flow's report of the stage::

    slow  max  WNS    1.199 ns  TNS      0.000 ns
    slow  min  WNS    0.589 ns  TNS      0.000 ns
    fast  max  WNS    4.152 ns  TNS      0.000 ns
    fast  min  WNS    0.147 ns  TNS      0.000 ns

The worst core path runs from a scoreboard entry's valid flag through the
issue decision to lane 3's queue read pointer, 9.75 ns of arrival against
10.95 ns required. The ports have at least 2 ns to spare at this stage.
Nothing in the RTL needed a timing fix before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - P2
     - P3
     - Target
   * - synthesized cells
     - 24,716
     - 28,727
     - about 35,000
   * - setup WNS at ss (ns)
     - +0.84
     - +1.199
     - no worse than -0.6
   * - hold WNS at ff (ns)
     - not recorded
     - +0.147
     - 0
   * - utilization at the floorplan
     - 46%
     - 46.1%
     - 46%

The floorplan check found placement-stage buffers and the scan ports'
buffers with no supply connection (11,568 supply pins on P3). The flow now
applies the grid's connection rules again after detailed placement.

Not done at this stage: the clock tree, routing, and every figure that needs
extracted parasitics.

Sign-off analysis of the known risks
====================================

Ullswater-PAE is one flat block on sky130hd at 83.3 MHz (12.0 ns). Its six
SRAMs stand in two rows around a central logic band that holds the ingress,
the scheduler, the four expanders and the merger, and a capture strip runs
along the south edge. Descriptors enter on the west edge, vectors leave on
the east edge and responses come back on the south edge. Five risks follow
from this plan: the vector bus, the one-cycle issue decision, the half-cycle
timing-set read, the clock insertion cap and the Gray buses. For each we give
what the design does about it, the figures that the risk turns on and what
limits them.

Where the figures come from
---------------------------

Every figure below comes from the risk report (``make risk-report``) on the
R4 routed database with the sign-off parasitics of S1, in functional mode. It
was run at ss_100C_1v60 and ff_n40C_1v95, and at tt_025C_1v80 for the clock
insertion. The report writes ``build/checks/risk_CORNER.txt`` and fails when
any figure cannot be found or read.

These figures are preliminary. R4's routing is not clean: the router stopped
with 17,489 violations, about three quarters of them in the scheduler's
block, and S1 found 4,017 DRC markers and 813 LVS shorts (the record
"Detailed routing and the first full sign-off runs"). A detoured or shorted
net has parasitics that a clean route will change, so the report will be run
again on the release database. Nothing here is a sign-off result.

The report has since been run on S3, the first database routed to zero
violations, and its output is kept in runs/S3_risks_ss_100C_1v60.txt,
runs/S3_risks_tt_025C_1v80.txt and runs/S3_risks_ff_n40C_1v95.txt. The
sections below still give R4's figures. S3 moves them as follows: the
timing-set read registers now sit within 23 um (high half) and 27 um (low
half) of their pins, with 5 to 6 fF of load and setup slack of 4.898 and
4.918 ns at ss; every Gray bus stays under 1.29 ns of delay and 0.47 ns of
spread; and the port registers' insertion fell below the window (2.828 to
3.145 ns), which the ECO stage of S5 raises by a buffer at the root.

The constraints are the functional SDC of commit 2be6cbd. It times the SRAM
arcs at the kit's ratio for the corner, and the report reads the derates back
from the timer:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - SRAM cells, early and late
     - Other cells and nets
   * - ss_100C_1v60
     - 0.90, 2.31
     - 0.95, 1.05
   * - tt_025C_1v80
     - 0.90, 1.10
     - 0.95, 1.05
   * - ff_n40C_1v95
     - 0.58, 1.10
     - 0.95, 1.05

S1 itself timed the SRAMs with a flat 10%, so figures that include an SRAM
arc differ from S1's own. The SRAM views are typical only, and every figure
that includes an SRAM arc is an estimate.

Unless a table says otherwise, setup slack is at ss and hold slack at ff.
The routed length of a path is the detailed route of every net on it, each
counted whole, so a net with several loads counts in full. The span of a path
is the Manhattan distance from pin to pin along it. Locations are in um from
the die's lower left corner. The band runs from y 670.1 to 1211.0 um, the
capture strip lies below y 253.6 um, and the east edge is at x 2497.8 um.

The vector bus
--------------

Each expander registers its 32-bit lane vector (V), the merger's merge
register (M) takes all four lanes and the index of the set in force, and the
port register (P) drives the pins. The expanders and the merger share the
band, so no vector bit has to pass a macro, and M sits near the east edge so
that the long wire falls in its own cycle.

.. list-table:: Worst setup slack at ss (ns), R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Lane
     - Into V
     - V to M
     - M to P
     - P to pin
   * - 0
     - 0.824
     - 7.840
     - 9.042
     - 3.757
   * - 1
     - 2.078
     - 9.833
     - 9.645
     - 4.096
   * - 2
     - 1.529
     - 8.320
     - 9.278
     - 3.877
   * - 3
     - 2.314
     - 9.200
     - 9.804
     - 4.629
   * - ``vec_valid``, ``vec_tset``
     - n/a
     - 7.525
     - 10.176
     - 4.239

Hold at ff is at least 0.153 ns on every stage of every lane, and setup at ff
at least 5.026 ns. No wire of any vector bit leaves the band.

.. list-table:: Longest chain of each lane (um), R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 10 16 11 11 11 11 11 19

   * - Lane
     - Bit
     - V to M
     - M to P
     - P to pin
     - Total
     - Span
     - V registers, x
   * - 0
     - ``vec_state[5]``
     - 1893.2
     - 33.8
     - 82.6
     - 2009.6
     - 1676.4
     - 1118 to 2455
   * - 1
     - ``vec_state[36]``
     - 187.1
     - 107.7
     - 376.4
     - 671.2
     - 262.5
     - 2273 to 2460
   * - 2
     - ``vec_state[67]``
     - 1012.9
     - 130.9
     - 605.4
     - 1749.2
     - 1525.9
     - 1141 to 2460
   * - 3
     - ``vec_state[98]``
     - 726.5
     - 135.3
     - 114.6
     - 976.4
     - 840.4
     - 1891 to 2457

The port registers sit on average 26 to 130 um from the east edge, so the
output stage depends on the 6.0 ns output budget and the 40 fF load rather
than on the floorplan, and it keeps 3.757 ns.

What limits the bus is where the placer put the lane vector registers. Most
of them sit at the east end beside the merger (lane means at x 2215 to 2418),
and the rest stay nearer their expander, as far west as x 1118. For most bits
the long wire therefore lies in the expander's own cycle, ahead of V, and not
between V and M. In lane 0 that path (from ``g_lane[0].u_expander.active``)
passes 20 cells over a span of 1,669 um and keeps only 0.824 ns, while the M
cycle that was meant to take the wire has 7.8 ns to spare. If each lane's V
registers were held beside its expander logic, the wire would move back into
M.

The one-cycle issue decision
----------------------------

The decision takes registered inputs only, and its per-lane result lands in
issue registers that are placed beside each expander. The expander uses the
issue bit as the enable of its clock gates, so the stall fans out locally.

The report finds the issue registers by connectivity, as the scheduler
registers whose outputs reach the lane's expander registers and clock gates.
There are 33 in each lane (``issue_register``, ``wait_done_register`` and 31
bits of ``word_register``), and the one that reaches most of the expander,
``issue_register`` with 57 sinks, carries the stall. The decision has three
stages: into the issue registers, into the lane's queue (``head_take``, taken
in the same cycle as the decision), and from the issue registers into the
expander.

.. list-table:: Worst slack (ns), R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Into issue registers, setup
     - Into the queue, setup
     - Into the expander, setup
     - Smallest hold of the three
   * - 0
     - 2.094
     - -0.009
     - 2.306
     - 0.282
   * - 1
     - 3.091
     - 1.052
     - 4.623
     - 0.181
   * - 2
     - 2.270
     - 0.443
     - 5.043
     - 0.242
   * - 3
     - 3.447
     - -0.393
     - 4.331
     - 0.223

.. list-table:: Fan-out of ``issue_register`` (um), R4 routed database
   :header-rows: 1
   :widths: 10 16 12 12 12 26 12

   * - Lane
     - Driver
     - Direct loads
     - Buffers
     - Loads
     - Loads within
     - Farthest
   * - 0
     - 919, 1057
     - 4
     - 4
     - 54
     - x 873 to 1259, y 918 to 1117
     - 476.5
   * - 1
     - 1675, 1008
     - 4
     - 3
     - 56
     - x 1312 to 1973, y 893 to 1062
     - 478.2
   * - 2
     - 975, 722
     - 3
     - 3
     - 55
     - x 858 to 1290, y 662 to 833
     - 426.1
   * - 3
     - 1741, 755
     - 3
     - 4
     - 54
     - x 1331 to 1988, y 730 to 828
     - 481.3

The stall itself is not the problem. Each issue register sits inside the
area of its own loads and reaches them through three or four buffers within
481 um. The worst path into each expander ends at a lane vector
register at the east end (for lane 0, a span of 2,137 um and 2.306 ns of
slack), which is the wire placement described under the vector bus.

The limit is the decision's other load. The same decision moves each lane
queue's read pointer and head buffer in that cycle, and that path misses
setup at ss: -0.393 ns in lane 3 (from ``u_scheduler.entry_valid[18]``
through 23 cells to ``g_lane[3].u_queue.read_pointer[8]``, a span of
1,173 um), which is also the worst setup path of S1, and -0.009 ns in lane 0.
All decision paths start at scoreboard registers spread over the scheduler's
block and take 13 to 25 cells over spans of 942 to 3,210 um. That block holds
most of the router's violations, so these routes are detoured and the
figures will move when the routing converges.

The timing-set read
-------------------

Each timing-set SRAM presents its read data after the falling edge, so the
path from ``dout0`` to its read register has half a cycle. The
specification (Memories) places each read register within about 100 um of
its data pin with no logic in between, and the entry in force is loaded from
the read registers one cycle later.

.. list-table:: Timing-set read, estimates from the typical-only views, R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Timing set high (MX, south row)
     - Timing set low (R0, north row)
   * - Setup slack, ss
     - 2.752 ns
     - 4.160 ns
   * - Setup slack, ff
     - 4.491 ns
     - 5.028 ns
   * - Hold slack, ff
     - 6.196 ns
     - 5.875 ns
   * - Launch edge
     - falling
     - falling
   * - Insertion at ``clk0``, ss
     - 3.818 ns
     - 3.180 ns
   * - ``clk0`` to ``dout0`` arc as timed, ss
     - 1.421 ns
     - 1.013 ns
   * - Farthest read register from its pin
     - 373.4 um
     - 270.1 um
   * - Longest ``dout0`` net, routed
     - 227.2 um
     - 155.3 um
   * - Largest ``dout0`` load, ss
     - 50.9 fF
     - 19.4 fF
   * - Bits with a cell before the register
     - 16 of 32
     - 1 of 32

The arc as timed includes the late derate of 2.31, so the view's own delay
for the low half is about 0.44 ns. The high half's arc is longer because its
outputs drive up to 50.9 fF against the view's limit of 27.6 fF. The view's
tables stop at that load, so the high half's figure is an extrapolation as
well as an estimate.

The read registers are not where the specification puts them. The farthest
sits 373 um from its pin, and half of the high half's bits pass a buffer on
the way. The read still keeps 2.75 ns at ss, so the half cycle is not what
limits it now. What limits it is where the read registers are. With them at
the pins, the wire and the buffers go, the load returns into the view's range
and the arc figure becomes the view's own. The SRAM's clock pin also takes
its edge late (3.82 ns at the high half, against 3.02 to 3.37 ns at the port
registers), and that delay comes out of the same half cycle.

The clock insertion cap
-----------------------

The ``clk_core`` pin is at the centre of the south edge, and the tree must
land the port registers on three edges between 3.0 and 3.4 ns at ss, with
0.6 ns of skew over all ``clk_core`` registers. West counts the registers that take ``desc_*`` or drive
``desc_ready`` and ``cpl_*``, east those that drive ``vec_*``, and south the
``clk_core`` flops of the four capture units (the core half of each elastic
buffer), which sit at the south pins. Insertion at a flop is midway between
its early and late clock arrival, as the clock report takes it.

.. list-table:: ``clk_core`` insertion, min / mean / max (ns), R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 10 12 16 26 26 26

   * - Edge
     - Flops
     - Mean place
     - ss
     - tt
     - ff
   * - west
     - 130
     - 468, 937
     - 3.176 / 3.312 / 3.368
     - 1.795 / 1.871 / 1.904
     - 1.198 / 1.250 / 1.272
   * - east
     - 137
     - 2419, 925
     - 3.015 / 3.043 / 3.138
     - 1.708 / 1.727 / 1.782
     - 1.149 / 1.161 / 1.197
   * - south
     - 76
     - 1266, 95
     - 3.169 / 3.339 / 3.452
     - 1.793 / 1.889 / 1.955
     - 1.201 / 1.262 / 1.302
   * - skew, all 5,075 flops
     -
     -
     - 0.738
     - 0.450
     - 0.307

At ss the west and east port registers are inside the window, with 15 ps to
spare at the bottom (east) and 32 ps at the top (west), so the two edges
together use 0.353 ns of the 0.4 ns window. The south core-half flops reach
3.452 ns. They face no ``clk_core`` port, and their crossings are bounded from
the launching clock pin, so the window, which balances port registers with
the neighbours, does not bind them. They do show that the tree already runs
past 3.4 ns in the strip.

The skew over all registers misses its 0.6 ns at ss with 0.738 ns, between
lane 3's expander counters (earliest, 2.883 ns) and the scheduler's
scoreboard (latest, 3.621 ns). Neither end is a port register, so the skew
can be worked on without moving the port registers, but lifting the early end
alone to the port registers' 3.015 ns would still leave 0.606 ns, so the
scheduler's leaves must come down as well. The scheduler's block is also the
one whose routing has not converged. The tt and ff figures are given for
reference, since the window and the skew are specified at ss.

The Gray buses
--------------

Each lane exchanges a 5-bit Gray write pointer and a 5-bit Gray read pointer
between its lane clock and ``clk_core``. Both halves of each elastic buffer
sit in the capture strip at the lane's pins, so no Gray bus should cross a
macro channel. The delay and spread below come from the Gray-bus report,
from the launching clock pin to the first synchronizer flop, run by the risk
report on the same database.

.. list-table:: Gray buses, R4 routed database, sign-off parasitics of S1
   :header-rows: 1
   :widths: 20 12 12 12 12 11 11 10

   * - Bus
     - Delay, ss (ns)
     - Spread, ss (ns)
     - Delay, ff (ns)
     - Spread, ff (ns)
     - Span (um)
     - Longest net (um)
     - Channel
   * - lane 0 write
     - 0.955
     - 0.054
     - 0.300
     - 0.018
     - 24.6
     - 123.2
     - none
   * - lane 0 read
     - 0.914
     - 0.142
     - 0.287
     - 0.046
     - 55.1
     - 95.1
     - none
   * - lane 1 write
     - 0.906
     - 0.077
     - 0.283
     - 0.024
     - 29.9
     - 100.4
     - none
   * - lane 1 read
     - 1.212
     - 0.424
     - 0.470
     - 0.222
     - 30.8
     - 440.9
     - none
   * - lane 2 write
     - 0.941
     - 0.091
     - 0.297
     - 0.031
     - 24.7
     - 83.5
     - none
   * - lane 2 read
     - 0.973
     - 0.155
     - 0.309
     - 0.053
     - 92.4
     - 105.9
     - none
   * - lane 3 write
     - 0.924
     - 0.091
     - 0.289
     - 0.028
     - 28.8
     - 100.2
     - none
   * - lane 3 read
     - 0.904
     - 0.088
     - 0.285
     - 0.029
     - 62.2
     - 78.7
     - none

Every bus lies wholly in the capture strip and none crosses a channel. With
the launch latency added and the capture latency taken off, the largest
delay is 3.485 ns and the largest spread 0.422 ns, both on lane 1's read
pointer at ss. The limits are 10 ns and 2.0 ns at both corners, so this risk
has the most room of the five. The largest spread comes from one net: bit 3
of lane 1's read pointer runs 441 um along the strip and arrives 0.42 ns
after bit 0.

What this analysis leaves out
-----------------------------

* Scan shift is not analysed here. The clock report covers its hold.
* Only the worst path of each stage is listed. The report files hold the
  path ends and locations that the tables summarize.
* Every SRAM figure rests on typical-only views and is an estimate.
* All figures are on R4, whose routing has not converged. The run must be
  repeated on the release database before any of them is quoted as final.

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

Every figure below comes from the risk report (``make risk-report``) on run
S7, in functional mode. S7 is ``make signoff`` from a clean checkout of the
project. Its database is the routed flow database after the ECO stage
(``build/flow/results/sky130hd/ullswater_pae/eco/6_final.odb``), which is
routed to zero violations and is clean in DRC, LVS and antennas. The ECO
stage has two rounds. The slew and capacitance round runs ``repair_design``
on an OpenRCX extraction, then a full detailed reroute and three antenna
rounds. In S7 it resized 98 cells and inserted 14 buffers. The root round
places one ``clkbuf_1`` ahead of the ``clk_core`` root buffer, which adds
0.23 ns at every ``clk_core`` register, and puts diodes on antenna nets.
The parasitics are sign-off's extracted SPEF of S7 at each corner, and the
clocks are propagated through the built tree.

The report was run at ss_100C_1v60 and ff_n40C_1v95, and at tt_025C_1v80
for the clock insertion only. It writes ``build/checks/risk_CORNER.txt`` and
fails when any figure cannot be found or read. The three outputs of S7 are
kept in ``runs/S7_risks_ss_100C_1v60.txt``,
``runs/S7_risks_tt_025C_1v80.txt`` and ``runs/S7_risks_ff_n40C_1v95.txt``,
and each of them ends with the report's statement that every figure was
found and read. Run S8, the release run (one uninterrupted ``make signoff``
of commit c287db9 from a clean checkout), wrote the three outputs again
byte for byte the same (compared with ``diff``), so every figure below is
also S8's.

The constraints are the committed functional SDC. It times the SRAM arcs at
the kit's ratio for the corner, and the report reads the derates back from
the timer:

.. list-table:: Derates in force, run S7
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

The SRAM views are typical only, and every figure that includes an SRAM arc
is an estimate.

Unless a table says otherwise, setup slack is at ss and hold slack at ff.
The routed length of a path is the detailed route of every net on it, each
counted whole, so a net with several loads counts in full. The span of a path
is the Manhattan distance from pin to pin along it, and it can exceed the
size of the die. Locations are in um from the die's lower left corner. The
band runs from y 656.3 to 1197.2 um, the capture strip lies below y 239.8 um,
and the east edge is at x 2481.7 um.

The vector bus
--------------

Each expander registers its 32-bit lane vector (V), the merger's merge
register (M) takes all four lanes and the index of the set in force, and the
port register (P) drives the pins. The expanders and the merger share the
band, so no vector bit has to pass a macro, and M sits near the east edge so
that the long wire falls in its own cycle.

.. list-table:: Worst setup slack at ss (ns), run S7
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Lane
     - Into V
     - V to M
     - M to P
     - P to pin
   * - 0
     - 1.221
     - 8.081
     - 9.929
     - 3.764
   * - 1
     - 1.539
     - 8.664
     - 9.953
     - 4.065
   * - 2
     - 0.903
     - 8.841
     - 9.444
     - 3.765
   * - 3
     - 2.033
     - 9.162
     - 9.694
     - 4.457
   * - ``vec_valid``, ``vec_tset``
     - n/a
     - 8.515
     - 10.070
     - 3.572

Hold at ff is at least 0.118 ns on every stage (lane 2, V to M), and setup
at ff at least 4.959 ns (``vec_tset[4]`` at the pin). No wire of any vector
bit leaves the band.

.. list-table:: Longest chain of each lane (um), run S7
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
     - 1735.4
     - 106.1
     - 485.5
     - 2327.0
     - 1650.5
     - 1042 to 2439
   * - 1
     - ``vec_state[36]``
     - 910.8
     - 107.1
     - 84.5
     - 1102.4
     - 616.7
     - 1827 to 2441
   * - 2
     - ``vec_state[67]``
     - 804.9
     - 382.8
     - 80.9
     - 1268.6
     - 1206.0
     - 1439 to 2446
   * - 3
     - ``vec_state[97]``
     - 675.0
     - 246.2
     - 40.2
     - 961.4
     - 599.3
     - 2012 to 2439
   * - shared
     - ``vec_tset[3]``
     - 831.6
     - 128.9
     - 495.9
     - 1456.4
     - 1218.1
     - 1321 to 2445

The longest chain of every lane carries most of its wire between V and M, as
planned (in lane 0, 1,735 of 2,327 um), and that stage keeps at least
8.081 ns. The lanes' port registers sit on average 22 to 112 um from the
east edge and those of the shared bits 364 um. The output stage keeps at
least 3.572 ns (``vec_tset[4]``) against the 6.0 ns output budget and the
40 fF load. In lane 0 the worst output is ``vec_state[5]``, whose port
register is 486 um of route from its pin.

What limits the bus is the expander's own cycle, ahead of V. The placer put
most lane vector registers at the east end beside the merger (lane means at
x 2234 to 2343) and the rest nearer their expander, as far west as x 1042,
and the worst paths into V span 615 to 3,946 um. In lane 2 that path (from
``g_lane[2].u_expander.config_word[31]``) passes 18 cells over the longest
of these spans and keeps 0.903 ns, the smallest slack on the bus. If each
lane's V registers were held beside its expander logic, that wire could
move into the M cycle, which has more than 8 ns to spare.

The one-cycle issue decision
----------------------------

The decision takes registered inputs only, and its per-lane result lands in
issue registers. The expander uses the issue bit as the enable of its clock
gates.

The report finds the issue registers by connectivity, as the scheduler
registers whose outputs reach the lane's expander registers and clock gates.
There are 33 in each lane, and the one that reaches most of the expander
carries the stall. In every lane that is
``u_scheduler.g_lane[N].issue_register``, which reaches 57 cells of the
expander (58 in lane 1). The decision has three stages: into the issue registers,
into the lane's queue (``head_take``, taken in the same cycle as the
decision), and from the issue registers into the expander.

.. list-table:: Worst slack (ns), run S7
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Into issue registers, setup
     - Into the queue, setup
     - Into the expander, setup
     - Smallest hold of the three
   * - 0
     - 3.124
     - 0.072
     - 3.749
     - 0.173
   * - 1
     - 2.888
     - 1.274
     - 5.226
     - 0.123
   * - 2
     - 3.304
     - 0.919
     - 4.520
     - 0.021
   * - 3
     - 2.701
     - 1.524
     - 4.169
     - 0.084

.. list-table:: Fan-out of ``issue_register`` (um), run S7
   :header-rows: 1
   :widths: 8 13 10 10 9 26 13 11

   * - Lane
     - Driver
     - Direct loads
     - Buffers
     - Loads
     - Loads within
     - Expander, mean
     - Farthest
   * - 0
     - 782, 1078
     - 14
     - 7
     - 103
     - x 778 to 1365, y 817 to 1095
     - 1200, 963
     - 825.0
   * - 1
     - 1578, 1016
     - 7
     - 6
     - 103
     - x 1055 to 1962, y 817 to 1033
     - 1939, 973
     - 684.2
   * - 2
     - 836, 766
     - 4
     - 7
     - 103
     - x 832 to 1371, y 684 to 931
     - 1272, 732
     - 657.4
   * - 3
     - 1052, 777
     - 5
     - 7
     - 103
     - x 1050 to 1992, y 717 to 931
     - 1949, 775
     - 997.4

The stall itself is not the limit. The stall register sits at the west edge
of its own loads in lanes 0, 2 and 3 and inside them in lane 1, and it
reaches them through six or seven buffers within 997 um. It is placed 361 to
897 um west of the mean of its expander, and in lane 3 (x 1052) it lies west
of every register and clock gate of that expander (x 1436 to 2430). The
stage into the expander still keeps at least 3.749 ns of setup (lane 0, to
``g_lane[0].u_expander.lane_vector[2]`` over a span of 2,502 um). Its hold
at ff is the thinnest of the decision, 21 ps in lane 2 and 84 ps in lane 3.

The limit is the decision's other load. The same decision moves each lane
queue's read pointer and head buffer in that cycle, and that path has the
least setup slack of the three stages in every lane. In lane 0 it keeps only
0.072 ns at ss (from ``u_scheduler.entry_valid[39]`` through 22 cells to
``g_lane[0].u_queue.read_pointer[7]``, 1,567 um of route over a span of
1,293 um), which is the smallest setup slack in the whole report. The other
lanes keep 0.919 to 1.524 ns. At ss the worst decision and queue paths of
every lane start at the scoreboard's ``entry_valid`` registers and take 14
to 26 cells over spans of 1,104 to 3,287 um.

The timing-set read
-------------------

Each timing-set SRAM presents its read data after the falling edge, so the
path from ``dout0`` to its read register has half a cycle. The
specification (Memories) places each read register within about 100 um of
its data pin with no logic in between, and the entry in force is loaded from
the read registers one cycle later.

.. list-table:: Timing-set read, estimates from the typical-only views, run S7
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Timing set high (MX, south row)
     - Timing set low (R0, north row)
   * - Setup slack, ss
     - 3.851 ns
     - 3.905 ns
   * - Setup slack, ff
     - 4.917 ns
     - 4.938 ns
   * - Hold slack, ff
     - 6.155 ns
     - 6.157 ns
   * - Launch edge
     - falling
     - falling
   * - Insertion at ``clk0``, ss
     - 3.696 ns
     - 3.695 ns
   * - ``clk0`` to ``dout0`` arc as timed, ss
     - 0.816 ns
     - 0.838 ns
   * - Farthest read register from its pin
     - 22.6 um
     - 27.1 um
   * - Longest ``dout0`` net, routed
     - 24.4 um
     - 26.9 um
   * - Largest ``dout0`` load, ss
     - 5.8 fF
     - 6.0 fF
   * - Bits with a cell before the register
     - 0 of 32
     - 0 of 32

The arc as timed includes the late derate of 2.31. The read registers are
where the specification puts them. The farthest sits 27 um from its pin, no
bit passes a cell on the way, and no ``dout0`` net carries more than 6.0 fF.
Because the read keeps 3.85 ns at ss, the half cycle is not what limits it. The clock
reaches both SRAM clock pins at 3.70 ns at ss, later than any port register
(at most 3.383 ns). A launch edge that is late against the read registers'
clock takes from the same half cycle, but the report does not measure the
read registers' own insertion.

The clock insertion cap
-----------------------

The ``clk_core`` pin is at the centre of the south edge, and the tree must
land the port registers on three edges between 3.0 and 3.4 ns at ss, with
0.6 ns of skew over all ``clk_core`` registers. West counts the registers
that take ``desc_*`` or drive ``desc_ready`` and ``cpl_*``, east those that
drive ``vec_*``, and south the ``clk_core`` flops of the four capture units
(the core half of each elastic buffer), which sit at the south pins.
Insertion at a flop is midway between its early and late clock arrival, as
the clock report takes it.

.. list-table:: ``clk_core`` insertion, min / mean / max (ns), run S7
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
     - 437, 939
     - 3.140 / 3.198 / 3.383
     - 1.776 / 1.807 / 1.910
     - 1.193 / 1.215 / 1.276
   * - east
     - 137
     - 2395, 908
     - 3.065 / 3.088 / 3.169
     - 1.736 / 1.749 / 1.795
     - 1.171 / 1.180 / 1.209
   * - south
     - 76
     - 1282, 103
     - 3.081 / 3.269 / 3.416
     - 1.748 / 1.855 / 1.940
     - 1.179 / 1.245 / 1.297
   * - skew, all 5,111 flops
     -
     -
     - 0.515
     - 0.250
     - 0.152

At ss the west and east port registers are inside the window, with 65 ps to
spare at the bottom (east) and 17 ps at the top (west). Together the two
edges use 0.318 ns of the 0.4 ns window. On S3, the routed database
before the ECO stage, the east port registers started at 2.828 ns, below the
window, and the root round's 0.23 ns brought them into it. With 17 ps left
at the top, the root delay can grow by no more than that before the west
edge leaves the window.

The south core-half flops reach 3.416 ns. They face no ``clk_core`` port,
and their crossings are bounded from the launching clock pin, so the window,
which balances port registers with the neighbours, does not bind them. They
do show that the tree runs past 3.4 ns in the strip.

The skew over all registers is 0.515 ns at ss, inside its 0.6 ns, between
``u_merger.vec_state[109]`` (earliest, 3.065 ns) and
``g_lane[2].u_expander.config_word[23]`` (latest, 3.579 ns). The latest is
not a port register, and the window does not apply to it. The tt and ff
figures are given for reference, since the window and the skew are specified
at ss.

The Gray buses
--------------

Each lane exchanges a 5-bit Gray write pointer and a 5-bit Gray read pointer
between its lane clock and ``clk_core``. Both halves of each elastic buffer
sit in the capture strip at the lane's pins, and no Gray bus should need to
cross a macro channel. The delay and spread below come from the Gray-bus
report, from the launching clock pin to the first synchronizer flop, run by
the risk report on the same database.

.. list-table:: Gray buses, run S7
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 20

   * - Bus
     - Delay, ss (ns)
     - Spread, ss (ns)
     - Delay, ff (ns)
     - Spread, ff (ns)
     - Span (um)
     - Longest net (um)
     - Channel crossed
   * - lane 0 write
     - 0.924
     - 0.083
     - 0.290
     - 0.026
     - 26.1
     - 96.2
     - none
   * - lane 0 read
     - 0.894
     - 0.114
     - 0.283
     - 0.039
     - 50.5
     - 65.3
     - none
   * - lane 1 write
     - 0.930
     - 0.084
     - 0.294
     - 0.029
     - 31.1
     - 105.9
     - none
   * - lane 1 read
     - 0.897
     - 0.067
     - 0.283
     - 0.023
     - 55.1
     - 82.8
     - none
   * - lane 2 write
     - 0.934
     - 0.117
     - 0.295
     - 0.039
     - 21.0
     - 90.6
     - none
   * - lane 2 read
     - 1.286
     - 0.466
     - 0.504
     - 0.247
     - 93.8
     - 420.7
     - south row, timing set high to lane 3 queue
   * - lane 3 write
     - 0.879
     - 0.058
     - 0.279
     - 0.021
     - 24.7
     - 63.5
     - none
   * - lane 3 read
     - 0.917
     - 0.083
     - 0.291
     - 0.030
     - 79.2
     - 100.5
     - none

Seven of the eight buses lie wholly in the capture strip. Lane 2's read
pointer does not. Its route leaves the strip and enters the south-row
channel between the high timing set and lane 3's queue, its longest net
(421 um) is about four times that of any other bus, and it has the largest
delay and spread of the eight at both corners. With the launch latency added
and the capture latency taken off, the largest delay is 3.234 ns and the
largest spread 0.471 ns, both on that bus at ss. The limits are 10 ns and
2.0 ns at both corners, and every bus, this one included, is well inside
them.

What this analysis leaves out
-----------------------------

* Scan shift is not analysed here. The clock report covers its hold.
* The vector bus, the issue decision, the timing-set read and the Gray buses
  are timed at ss and ff only, and the clock insertion also at tt.
* Only the worst path of each stage is listed. The report files hold the
  path ends and locations that the tables summarize.
* Every SRAM figure rests on typical-only views and is an estimate.

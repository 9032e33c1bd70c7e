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
S16, in functional mode. S16 is the release run of release 1.1, one whole
``make signoff`` of commit b41bab1 in a clean checkout. Its database is the
routed flow database after the ECO stage
(``build/flow/results/sky130hd/ullswater_pae/eco/6_final.odb``), which is
routed to zero violations and is clean in DRC, LVS and antennas.

In flow 1.1, slew and capacitance are repaired after global routing, ahead
of detailed routing, and hold is repaired at the same point in both modes.
The ECO stage then has four rounds, and each reroutes only what it changed:

* ``diodes`` takes the antenna diodes off every net that keeps the antenna
  rules without them. In S16 that took the block from 833 diodes to 504.
* ``root`` places one ``sky130_fd_sc_hd__clkbuf_1`` ahead of the
  ``clk_core`` root buffer, which adds about 0.23 ns at every ``clk_core``
  register.
* ``ports`` moves late port registers to an earlier clock leaf, judged on
  its own OpenRCX extraction. In S16 it moved the completion fail flag
  registers ``u_ingress.cpl_fail[1]`` and ``[3]`` from leaves at 3.365 and
  3.389 ns to a leaf at 3.057 ns.
* ``hold`` repairs hold after routing. In S16 it inserted nine
  ``dlygate4sd3_1`` on capture inputs (``cap1_data``) and two
  ``dlygate4sd1_1`` delay cells on ``u_ingress.kept_data[118]`` and
  ``[121]``, for hold at ff in shift mode.

The parasitics are sign-off's extracted SPEF of S16 at each corner, and the
clocks are propagated through the built tree.

The report was run at ss_100C_1v60 and ff_n40C_1v95, and at tt_025C_1v80
for the clock insertion only. It writes ``build/checks/risk_CORNER.txt`` and
fails when any figure cannot be found or read. S16 wrote the three outputs
in its ``make checks`` step. They are kept in
``runs/S16_risks_ss_100C_1v60.txt``, ``runs/S16_risks_tt_025C_1v80.txt``
and ``runs/S16_risks_ff_n40C_1v95.txt``, and each of them ends with the
report's statement that every figure was found and read. Run S15, the same
flow run the same way on the preceding commit, wrote the same database.

Against release 1.0, whose figures came from run S7 (kept as
``runs/S7_risks_CORNER.txt``), a few figures moved enough to matter. The
smallest setup slack in the report, on lane 0's queue path, rose from 0.072
to 0.267 ns, and the thinnest hold at ff, on the issue decision, from 21 to
106 ps. The port registers now span 3.032 to 3.369 ns against 3.065 to
3.383 ns, and the skew over all registers grew from 0.515 to 0.548 ns. The
Gray buses lost more than half of their spread margin (worst spread at ss
1.267 ns against 0.471 ns, with clock latency), for the reason given in
their section below.

The constraints are the committed functional SDC. It times the SRAM arcs at
the kit's ratio for the corner, and the report reads the derates back from
the timer:

.. list-table:: Derates in force, run S16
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

.. list-table:: Worst setup slack at ss (ns), run S16
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Lane
     - Into V
     - V to M
     - M to P
     - P to pin
   * - 0
     - 1.233
     - 8.205
     - 9.932
     - 3.944
   * - 1
     - 2.514
     - 9.238
     - 9.963
     - 4.191
   * - 2
     - 0.837
     - 8.875
     - 9.352
     - 3.881
   * - 3
     - 2.026
     - 9.501
     - 9.672
     - 4.492
   * - ``vec_valid``, ``vec_tset``
     - n/a
     - 8.662
     - 10.010
     - 3.635

Hold at ff is at least 0.165 ns on every stage (lane 1, V to M), and setup
at ff at least 4.983 ns (``vec_tset[4]`` at the pin). No wire of any vector
bit leaves the band.

.. list-table:: Longest chain of each lane (um), run S16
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
     - ``vec_state[3]``
     - 1735.0
     - 89.0
     - 109.6
     - 1933.5
     - 1834.2
     - 1042 to 2439
   * - 1
     - ``vec_state[62]``
     - 502.9
     - 83.9
     - 295.8
     - 882.6
     - 567.0
     - 1827 to 2441
   * - 2
     - ``vec_state[67]``
     - 805.4
     - 380.3
     - 80.9
     - 1266.6
     - 1203.5
     - 1439 to 2446
   * - 3
     - ``vec_state[101]``
     - 395.2
     - 202.7
     - 120.0
     - 717.9
     - 613.7
     - 2012 to 2439
   * - shared
     - ``vec_tset[2]``
     - 915.7
     - 16.4
     - 486.5
     - 1418.6
     - 1254.4
     - 1321 to 2445

The longest chain of every lane carries most of its wire between V and M, as
planned (in lane 0, 1,735 of 1,934 um), and that stage keeps at least
8.205 ns. The lanes' port registers sit on average 22 to 112 um from the
east edge and those of the shared bits 364 um. The output stage keeps at
least 3.635 ns (``vec_tset[4]``) against the 6.0 ns output budget and the
40 fF load. The shared bits' port registers sit farthest from the edge, and
the longest of their chains (``vec_tset[2]``) has 487 um of route from its
port register to its pin. In lane 1 the worst output, ``vec_state[62]``, is
also the lane's longest chain, with 296 um of route after its port register.

What limits the bus is the expander's own cycle, ahead of V. The placer put
most lane vector registers at the east end beside the merger (lane means at
x 2234 to 2343) and the rest nearer their expander, as far west as x 1042,
and the worst paths into V span 615 to 3,884 um. In lane 2 that path (from
``g_lane[2].u_expander.flush_strobes[0]``) passes 20 cells over the longest
of these spans and keeps 0.837 ns, the smallest slack on the bus. If each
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

.. list-table:: Worst slack (ns), run S16
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Lane
     - Into issue registers, setup
     - Into the queue, setup
     - Into the expander, setup
     - Smallest hold of the three
   * - 0
     - 3.333
     - 0.267
     - 3.971
     - 0.195
   * - 1
     - 2.805
     - 1.255
     - 5.140
     - 0.121
   * - 2
     - 3.502
     - 1.099
     - 4.579
     - 0.112
   * - 3
     - 2.694
     - 1.691
     - 4.176
     - 0.106

.. list-table:: Fan-out of ``issue_register`` (um), run S16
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
     - 8
     - 103
     - x 832 to 1371, y 684 to 931
     - 1272, 732
     - 657.4
   * - 3
     - 1052, 777
     - 5
     - 8
     - 103
     - x 1050 to 1992, y 717 to 931
     - 1949, 775
     - 997.4

The stall itself is not the limit. The stall register sits at the west edge
of its own loads in lanes 0, 2 and 3 and inside them in lane 1, and it
reaches them through six to eight buffers within 997 um. It is placed 361 to
897 um west of the mean of its expander, and in lane 3 (x 1052) it lies west
of every register and clock gate of that expander (x 1436 to 2430). The
stage into the expander still keeps at least 3.971 ns of setup (lane 0, to
``g_lane[0].u_expander.flush_done`` over a span of 1,127 um). Its hold at ff
is the thinnest of the decision in every lane, 106 ps in lane 3 and 112 ps
in lane 2.

The limit is the decision's other load. The same decision moves each lane
queue's read pointer and head buffer in that cycle, and that path has the
least setup slack of the three stages in every lane. In lane 0 it keeps only
0.267 ns at ss (from ``u_scheduler.waiter_lane[8]`` through 22 cells to
``g_lane[0].u_queue.read_pointer[7]``, 1,698 um of route over a span of
1,420 um), which is the smallest setup slack in the whole report. The other
lanes keep 1.099 to 1.691 ns. At ss the worst decision and queue paths of
every lane start at the scoreboard's ``entry_valid`` registers, or at its
``waiter_lane`` registers (both paths of lane 0 and the queue path of
lane 3), and take 14 to 26 cells over spans of 936 to 3,616 um.

The timing-set read
-------------------

Each timing-set SRAM presents its read data after the falling edge, so the
path from ``dout0`` to its read register has half a cycle. The
specification (Memories) places each read register within about 100 um of
its data pin with no logic in between, and the entry in force is loaded from
the read registers one cycle later.

.. list-table:: Timing-set read, estimates from the typical-only views, run S16
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Timing set high (MX, south row)
     - Timing set low (R0, north row)
   * - Setup slack, ss
     - 3.911 ns
     - 3.956 ns
   * - Setup slack, ff
     - 4.940 ns
     - 4.960 ns
   * - Hold slack, ff
     - 6.130 ns
     - 6.136 ns
   * - Launch edge
     - falling
     - falling
   * - Insertion at ``clk0``, ss
     - 3.682 ns
     - 3.684 ns
   * - ``clk0`` to ``dout0`` arc as timed, ss
     - 0.817 ns
     - 0.843 ns
   * - Farthest read register from its pin
     - 22.6 um
     - 27.1 um
   * - Longest ``dout0`` net, routed
     - 23.2 um
     - 28.1 um
   * - Largest ``dout0`` load, ss
     - 5.5 fF
     - 6.3 fF
   * - Bits with a cell before the register
     - 0 of 32
     - 0 of 32

The arc as timed includes the late derate of 2.31. The read registers are
where the specification puts them. The farthest sits 27 um from its pin, no
bit passes a cell on the way, and no ``dout0`` net carries more than 6.3 fF.
Because the read keeps 3.91 ns at ss, the half cycle is not what limits it. The clock
reaches both SRAM clock pins at 3.68 ns at ss, later than any port register
(at most 3.369 ns). A launch edge that is late against the read registers'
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

.. list-table:: ``clk_core`` insertion, min / mean / max (ns), run S16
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
     - 3.195 / 3.272 / 3.369
     - 1.824 / 1.850 / 1.909
     - 1.226 / 1.244 / 1.282
   * - east
     - 137
     - 2395, 908
     - 3.032 / 3.064 / 3.149
     - 1.728 / 1.741 / 1.791
     - 1.164 / 1.173 / 1.203
   * - south
     - 76
     - 1282, 103
     - 3.079 / 3.296 / 3.502
     - 1.748 / 1.872 / 1.988
     - 1.179 / 1.257 / 1.332
   * - skew, all 5,111 flops
     -
     -
     - 0.548
     - 0.261
     - 0.169

At ss the west and east port registers are inside the window, with 32 ps to
spare at the bottom (east) and 31 ps at the top (west). Together the two
edges use 0.337 ns of the 0.4 ns window. The bottom of the window needs the
root round's 0.23 ns: on S3, the routed database of release 1.0's flow
before its ECO stage, the east port registers started at 2.828 ns, below
the window. With about 30 ps left at either end, the root delay can change
by no more than that, up or down, before one edge leaves the window.

The south core-half flops reach 3.502 ns. They face no ``clk_core`` port,
and their crossings are bounded from the launching clock pin, so the window,
which balances port registers with the neighbours, does not bind them. They
do show that the tree runs past 3.4 ns in the strip.

The skew over all registers is 0.548 ns at ss, inside its 0.6 ns, between
``u_config.wait_limit[57]`` (earliest, 3.026 ns) and
``g_lane[2].u_expander.config_word[23]`` (latest, 3.575 ns). Neither is a
port register, and the window does not apply to them. The tt and ff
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

.. list-table:: Gray buses, run S16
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
     - 2.212
     - 0.128
     - 0.692
     - 0.037
     - 28.2
     - 101.4
     - none
   * - lane 0 read
     - 0.896
     - 0.117
     - 0.283
     - 0.039
     - 50.5
     - 65.5
     - none
   * - lane 1 write
     - 2.070
     - 1.211
     - 0.652
     - 0.382
     - 31.1
     - 114.5
     - none
   * - lane 1 read
     - 2.104
     - 1.230
     - 0.663
     - 0.387
     - 55.1
     - 83.9
     - none
   * - lane 2 write
     - 2.098
     - 1.205
     - 0.661
     - 0.382
     - 21.0
     - 88.6
     - none
   * - lane 2 read
     - 1.083
     - 0.264
     - 0.341
     - 0.084
     - 93.8
     - 241.2
     - south row, timing set high to lane 3 queue
   * - lane 3 write
     - 2.127
     - 1.255
     - 0.666
     - 0.390
     - 30.8
     - 52.6
     - none
   * - lane 3 read
     - 0.917
     - 0.084
     - 0.291
     - 0.030
     - 79.2
     - 97.1
     - none

Seven of the eight buses lie wholly in the capture strip. Lane 2's read
pointer does not. Its route leaves the strip and enters the south-row
channel between the high timing set and lane 3's queue, and its longest net
(241 um) is about twice that of any other bus. Its delay and spread
(1.083 and 0.264 ns at ss) are still smaller than those of the five buses
below.

Five buses are much slower than in S7, on routes of about the same length:
the write pointers of all four lanes and the read pointer of lane 1. Their
delay at ss is 2.07 to 2.21 ns, where S7 had 0.88 to 0.93 ns. In four of
them the spread rose with it, to 1.205 to 1.255 ns at ss (S7: 0.058 to
0.117 ns), so the latest bit arrives about 1.2 ns after the earliest. In
lane 0's write pointer the spread stayed at 0.128 ns, so every bit of that
bus arrives between 2.08 and 2.21 ns.

The cause was traced on lane 1's write pointer. A hold buffer, ``hold5890``
(``sky130_fd_sc_hd__dlygate4sd3_1``, 1.23 ns at ss), sits on bit 3 between
``g_lane[1].u_capture.write_gray[3]`` and
``g_lane[1].u_capture.u_write_sync.first[3]``. It comes from the 1.1 flow's
hold repair in shift mode after global routing. In shift mode every
register, the lane registers too, runs on ``clk_core``, so the pointer
crossing becomes a same-clock path with a short delay. The repair pads that
path for hold, although the synchronizer's first stage is on no scan chain.
The other four buses were not traced, and the report does not name the
cells on them, but their figures have the same form.

Every bus stays inside the specification's budgets. With the launch latency
added and the capture latency taken off, the largest delay is 4.380 ns
(lane 1 read pointer) and the largest spread 1.267 ns (lane 3 write
pointer), both at ss. The limits are 10 ns and 2.0 ns at both corners. The
delay keeps a wide margin, but the spread keeps 0.73 ns where S7 kept
1.53 ns. At ff no spread exceeds 0.395 ns.

What this analysis leaves out
-----------------------------

* Scan shift is not analysed here. The clock report covers its hold.
* The vector bus, the issue decision, the timing-set read and the Gray buses
  are timed at ss and ff only, and the clock insertion also at tt.
* Only the worst path of each stage is listed. The report files hold the
  path ends and locations that the tables summarize.
* Every SRAM figure rests on typical-only views and is an estimate.
* The shift-mode hold repair after global routing pads Gray pointer bits
  ahead of the first synchronizer stage (``hold5890`` on bit 3 of lane 1's
  write pointer), which costs spread margin in functional mode. Keeping the
  synchronizers' first stages, which are on no scan chain, out of that
  repair would avoid it. This is not done in 1.1, and the other four late
  buses were not traced.

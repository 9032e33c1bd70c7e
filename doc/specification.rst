Ullswater-PAE specification
===========================

Ullswater-PAE turns serial-bus transactions into tester vectors for one
64-pin quadrant of a tester pattern controller, and the controller chip
carries four of them. It takes a 64-bit descriptor stream on its west edge,
queues each lane's descriptors in a 512x32 SRAM, expands them into 2-bit pin
states at the lane's core-to-bus ratio, and emits one 136-bit vector word per
core cycle on its east edge. DUT responses come back on four recovered clocks
along the south edge. They pass an elastic buffer and are paired with the bus
cycles that caused them, so that a lane can wait on a handshake with a
latency that does not depend on its clock's phase. The block is one flat
level, ``ullswater_pae``, on sky130hd at 83.3 MHz (12.0 ns).

The port-level behaviour is in the interface document (Ullswater-PAE
interface). This document gives the units, the pipeline, the memories, the
clocks and the floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Work
   * - ``pae_ingress``
     - 1
     - skid buffer, beat decode, lane write registers, accepted and completed
       counts, dependency classification, scoreboard allocation, drain,
       ``cpl_credit`` and ``cpl_fail``
   * - ``pae_config``
     - 1
     - per-lane protocol, ratio and wait limit, written when a CONFIG
       descriptor executes, and the ordering rules
   * - ``pae_lane_queue``
     - 4
     - 512x32 SRAM through port 0, pointers, read/write arbitration, two-entry
       head buffer
   * - ``pae_tset_table``
     - 1
     - two 256x32 SRAMs (entry bits 31:0 and 63:32), read registers, the
       entry in force and its index
   * - ``pae_scheduler``
     - 1
     - ordering scoreboard, handshake-wait resolution, one-cycle issue
       decision for all four lanes
   * - ``pae_expander``
     - 4
     - protocol engine, phase and bus-cycle counters, wait polls and limit,
       capture restart sequencing, strobe records, 32-bit lane vector
   * - ``pae_capture``
     - 4
     - lane clock mux, 16-entry x 16-bit elastic buffer with 5-bit Gray
       pointers, both halves and their synchronizers
   * - ``pae_deskew``
     - 4
     - strobe-record FIFO, pairing and release at the ready instant, ready
       extraction, capture reset control
   * - ``pae_merger``
     - 1
     - merge and port registers, ``vec_valid``, ``vec_tset`` alignment
   * - wrappers
     -
     - ``pae_sram_512x32``, ``pae_sram_256x32``, ``pae_clock_gate``,
       ``pae_clock_mux``, ``pae_sync``, ``pae_reset_sync``

Instance names, which the floorplan scripts find by query: ``u_ingress``,
``u_config``, ``u_tset`` (its SRAM wrappers ``u_sram_low`` and
``u_sram_high``), ``u_scheduler``, ``u_merger``, and for each lane
``g_lane[N].u_queue`` (wrapper ``u_sram``), ``g_lane[N].u_expander``,
``g_lane[N].u_capture`` and ``g_lane[N].u_deskew``. Each SRAM wrapper names
its macro ``u_macro``.

Pipeline
--------

Cycle numbers count from the cycle in which the beat is on the port and is
accepted (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 62

   * - Stage
     - Cycle
     - Place
     - Work
   * - A
     - 0
     - port
     - beat accepted
   * - B
     - 1
     - ingress
     - skid register, decode, dependency classification
   * - W
     - 2
     - ingress
     - lane write register, first scoreboard entry, queue write issued
   * - Q0
     - 3
     - lane queue
     - head instant; SRAM read issued when the head buffer has room
   * - Q1
     - 4
     - lane queue
     - SRAM data, after the falling edge, captured straight into the head
       buffer
   * - D
     - 5
     - lane queue
     - head descriptor presented to the scheduler
   * - I
     - 6
     - scheduler
     - issue register, one per lane, placed beside its expander
   * - E
     - 7
     - expander
     - descriptor loaded, vector of the current phase computed
   * - V
     - 8
     - expander
     - 32-bit lane vector register, strobe record
   * - M
     - 9
     - merger
     - merge register near the east edge
   * - P
     - 10
     - merger
     - port register

Head to vector is therefore 7 cycles through the SRAM, against the limit of
9. The two spare cycles take a repeater register if placement asks for one.
A lane may also write a descriptor straight into an empty head buffer, which
saves the SRAM's two cycles.

Issue and expander handshake
----------------------------

The issue decision for all four lanes is made in one cycle from registered
inputs only: the head descriptors, the scoreboard, the expanders' state
flags and the registered ready bits. Its outputs are registered per lane
beside each expander, so the stall fans out locally, and the expanders use
them as clock-gate enables.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - From, to
     - Meaning
   * - ``issue``
     - scheduler, expander
     - Registered. The expander's current descriptor, if any, ends with the
       vector computed in this cycle, and ``issue_word`` is loaded at the end
       of the cycle.
   * - ``issue_word[31:0]``
     - scheduler, expander
     - The descriptor word, with its ``waits`` flag.
   * - ``wait_done``
     - scheduler, expander
     - Registered. The WAIT in progress is satisfied and ends with the vector
       computed in this cycle. May come with ``issue``.
   * - ``last_next``
     - expander, scheduler
     - Registered. The vector computed in the next cycle is the last of the
       current descriptor (SHIFT and HOLD by their length, WAIT at its
       limit).
   * - ``idle``
     - expander, scheduler
     - Registered. No descriptor is in progress and the lane is running.
   * - ``in_wait``, ``wait_parity``
     - expander, scheduler
     - Registered. A WAIT is in progress, and the parity that the expander
       gave it. The parity toggles at every WAIT loaded.
   * - ``complete``, ``fail``
     - expander, ingress and scheduler
     - Registered one-cycle pulses in the cycle after a descriptor's last
       vector was computed. ``fail`` marks a WAIT ended by its limit and a
       VOID.
   * - ``config_write``, ``config_word[31:0]``
     - expander, config
     - A CONFIG descriptor executes. The new values apply from the next
       descriptor.
   * - ``protocol[1:0]``, ``ratio[6:0]``, ``wait_limit[15:0]``
     - config, expander
     - The lane's configuration, ratio already limited to 2 to 80.
   * - ``tset_lane[15:0]``
     - tset table, expander
     - The lane's 16 bits of the entry in force.
   * - ``lane_vector[31:0]``
     - expander, merger
     - The V register.
   * - ``ready``, ``ready_parity``
     - deskew, scheduler
     - Registered one-cycle pulse at a ready instant: the released sample
       answered a poll and matched. The scheduler takes it only while
       ``in_wait`` is 1 with the same parity, and only once per WAIT.
   * - ``lane_run``
     - deskew, scheduler
     - The deskew's next state is RUN. The scheduler issues into the lane
       only while it is 1.
   * - ``flush_near``
     - deskew, ingress
     - Registered. The lane is in FLUSH, or in HOLD while the expander is
       still stopping or the hold count has reached 12. A select waits in
       the ingress while any lane's is 1.

A descriptor of two or more cycles is followed with no gap: the scheduler
sees ``last_next`` in cycle c, registers ``issue`` for cycle c+1, and the
next descriptor's first vector is computed in c+2. ``last_next`` cannot
announce a descriptor of one cycle (CONFIG, VOID, HOLD of length 0), so the
scheduler issues again in the cycle after such an issue from its own decode
of the word. In a cycle with ``issue`` the expander's flags still describe
the descriptor that this issue ends, and the scheduler ignores them.

From release 1.2 the expander also clears its ``frame_open`` register in the
cycle in which it sets ``fail``, so that a failed WAIT or a VOID closes an open
SPI frame and the idle vectors after it show CS_n 1. The clear takes
priority over the set by a SHIFT's bus cycle, as the clear after a SHIFT with
``end`` does, and the two never meet in one cycle, since ``fail`` comes only
from a WAIT or a VOID. Release 1.1 left the frame open. The change is made as
a metal-only ECO on the base level's routed database: a spare ``mux2_2`` beside
each expander sits ahead of ``frame_open``'s functional D pin, with its select
on ``fail``'s next state and its other input tied low.

A ready released in cycle r is registered by the scheduler (r+1), which
registers ``issue`` and ``wait_done`` for r+2. The next descriptor's first
vector is computed in r+3, is in V in r+4, M in r+5 and at the port in r+6.

Capture path
------------

The strobe record is made in the V stage. The expander raises ``strobe`` in
the cycle in which ``lane_vector`` holds a strobe vector of a recorded bus
cycle, with ``strobe_record[6:0]`` = {poll, parity, pin[3:0], expected}. The
vector reaches the port two cycles later, so the ready instant, 14 cycles
after the port, is 16 cycles after ``strobe``. The deskew releases a sample
by registering ``ready`` in that cycle.

The budget for the 16 cycles, from the strobe in V:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - V to the port register
     - 2
   * - pin electronics, rclkN edge after the port cycle begins (contract)
     - at most 9
   * - Gray write pointer to the first synchronizer flop (10 ns bound), with
       one cycle of synchronizer uncertainty
     - 2
   * - second synchronizer flop
     - 1
   * - buffer read, ready extraction, ready register
     - 1
   * - margin
     - 1

A WAIT ends only on its own polls. The scheduler's parity check covers the
two cycles between a release and ``wait_done``, and the deskew voids the poll
flag of every record in flight whenever ``wait_parity`` toggles, because a
poll released 16 cycles after its strobe could otherwise land in a later WAIT
of the same parity. The flags clear at the end of the cycle in which the new
WAIT is loaded, so a release in that cycle raises no ``ready`` either.

Strobes are at least two cycles apart, so that the pin electronics can keep
its edges 20 ns apart. The only sequence that could bring them closer is a
poll cut short in its strobe phase followed by a descriptor that strobes in
phase 0, so a poll shows no strobe in a cycle with ``issue`` or
``wait_done``.

The expander and deskew restart capture as the interface document says.
``capture_state`` from the deskew is RUN, HOLD or FLUSH. In HOLD the expander
finishes the bus cycle in progress, then raises ``stopped`` and starts no
other. The scheduler issues nothing while ``lane_run`` is 0, which it already
is in the cycle before HOLD, so every descriptor starts on a running lane and
the queued ones wait for the restart to end. A WAIT in progress keeps
counting its limit and may end by it during the restart. The deskew counts 16 cycles once the core half is out of reset and
``stopped`` is 1, releases the capture half's reset, and moves to FLUSH. The
expander runs exactly two flush bus cycles (no ``strobe``), pulses
``flush_done``, and the deskew moves to RUN. A new set reaches the expanders
four cycles after its select leaves the ingress, so the select waits while any
lane's ``flush_near`` is 1, and every flush runs under one set with one strobe
in each of its bus cycles.

``rst_capN_n`` reaches the core half only through a ``clk_core``
synchronizer, so that it asserts and releases in step with the scheduler.
The capture half's reset is driven from that synchronized state (or
``rst_core_n``), asserted asynchronously and released through a
``pae_reset_sync`` on ``rclkN``. The core half is therefore always in reset
before the capture half's pointer moves.

Scoreboard
----------

Each of the ``SCOREBOARD_DEPTH`` entries holds a waiter and a target, each
as a lane and a 12-bit distance, modulo 4096. The waiter's distance is its
sequence number less its lane's head count, and the target's is its sequence
number less its lane's completed count. An entry counts each distance down
as its lane issues or completes, so the lane counts never have to reach
every entry. The waiter's distance follows the registered ``issue`` and so
lags the head by a cycle, which keeps the issue decision out of the entries.
For example, an entry made for lane 2's descriptor 7 while lane 2's head is
descriptor 5 starts with a waiter distance of 2 and names the head once lane
2 has issued twice. The ingress makes one entry per cycle. A lane's head
descriptor with ``waits`` set may issue only when no valid entry names it as
waiter. An entry is freed when its target completes.

An entry made in the cycle in which its target completes must not miss that
completion. The ingress classifies against completed counts that include the
current cycle's completions, drops a pending entry whose target completes
before the entry is written, and the scheduler drops one whose target
completes in the cycle in which it is written. A beat that needs entries
waits in the ingress until the last of them is written, and its queue write
follows one cycle later, so that its lane cannot issue it before every entry
exists. A ``wait_done`` that finds no WAIT in progress (a ready taken in the
last cycle of a limit with nothing queued) is dropped by the expander. The
ordering models (Ordering model, Decisions) found each of these cases.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 36 18 24

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - lane queue 0 to 3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.5
     - port 0 only, port 1 tied off
   * - timing set low, high
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.8 x 397.5
     - port 0 only, port 1 tied off

The six macros cover 1,519,600 um2. Their Liberty is typical only, so the
constraints scale their arcs by the kit's corner ratio: late 2.31 at ss and
early 0.58 at ff. Read data follows the falling edge, 0.38 to
0.53 ns after it in the view, so every SRAM output goes straight into a
register within about 100 um of its data pins. Each lane queue uses port 0
alone, because port 1's pins face away from the logic. Reads have priority,
and a write that meets a read waits one cycle in the lane's write register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 20 32

   * - Clock
     - Source
     - Period
     - Uncertainty (hold, setup)
     - Sinks
   * - ``clk_core``
     - port ``clk_core``
     - 12.0 ns
     - 0.05, 0.36 ns
     - all core logic, the six SRAMs, the core half of each elastic buffer
   * - ``rclk0`` to ``rclk3``
     - ports ``rclk0`` to ``rclk3``
     - 20.0 ns (1 to 50 MHz)
     - 0.05, 0.6 ns
     - the capture half of lane N's elastic buffer
   * - ``clk_core`` in shift
     - port ``clk_core``
     - 50.0 ns
     - 0.05, 0.36 ns
     - every flop

The lane clocks are asynchronous to ``clk_core`` and to each other. In
shift mode ``test_mode`` is 1 and each lane's capture half takes
``clk_core`` through its ``pae_clock_mux``, so every flop is on the test
clock. A lockup latch is placed where a scan chain passes between the core
tree and a lane's mux branch. Clock gates are ``sky130_fd_sc_hd__sdlclkp``
with ``scan_en`` on SCE.

Each reset is asserted asynchronously and released through a
``pae_reset_sync`` in the domain that it releases, except ``rst_capN_n``
toward the core half, which is synchronized in both directions (case C4 of
the design review). Resets have no data budget and are bounded by
``set_max_delay``.

The crossings are each lane's 5-bit Gray write pointer (rclkN to
``clk_core``), its 5-bit Gray read pointer (``clk_core`` to rclkN), the
buffer words (read only after the synchronized write pointer shows them),
and the resets. Each pointer and word crossing has ``set_max_delay 10
-ignore_clock_latency`` and ``set_false_path -hold``. Nothing in a capture
domain reads configuration.

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers,
so the tree's insertion cancels and each budget is what the block may spend
between its pin and its first or last register at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Interface
     - Outside
     - Inside, after 0.36 ns of uncertainty
   * - ``desc_valid``, ``desc_data`` in
     - 4.8 ns
     - 6.84 ns, less the register's setup, to reach the skid register
   * - ``desc_ready``, ``cpl_*`` out
     - 5.4 ns
     - 6.24 ns of clock-to-output, buffers and wire
   * - ``vec_*`` out, 40 fF
     - 6.0 ns
     - 5.64 ns from the port register
   * - ``capN_data`` in, against the rclkN pin
     - 1.0 to 9.0 ns
     - setup: the path may take up to 10.4 ns plus the lane clock's
       insertion, less setup. Hold: it must take at least the insertion
       less 0.95 ns, plus hold time
   * - other ports, and every port in shift
     - 40% of the period
     - 60% of the period, less uncertainty

The capture hold budget is why each lane tree is kept near 1 ns of
insertion: every nanosecond of lane insertion must be matched by delay on
the 16 data inputs.

Clock insertion
---------------

The clk_core pin is at the centre of the south edge. From there the farthest
port registers (the east-edge vector port and the west-edge ingress) are
about 2.1 mm away, about 2.5 ns at the slow corner, against a window of 3.0
to 3.4 ns at every port register. The root delay that lifts the tree into
the window is set from the tree measured at the first clock-tree run. Each
lane tree reaches about 300 flops in the capture strip and stays near 1 ns.

The 0.6 ns clk_core skew target holds in functional mode at the slow corner
over every sink that launches or captures functional data. These are the
flip-flops and the clk0 pins of the six SRAMs (clk1 is tied off). A sink's
latency is the arrival of its rising edge midway between early and late, as
for the port budgets, so the 5% OCV derates cancel and are charged to setup
and hold instead. We count the SRAMs because their clock pins launch and
capture queue and timing-set data every cycle like any register, and the
timing-set read has only half a cycle. A clock gate's CLK pin is a branch
point of the tree, not a sink: the flops behind it are counted, and its
enable is held by the clock-gating checks. The lockup latches are left out
too, because nothing they launch is timed in functional mode and their shift
timing is the shift hold check. The clock report lists the SRAM pins, the
clock gates and the lockup latches beside the target. Sign-off's own
``clock_skew_ns`` counts flops and latches at their opening edge over every
mode, and its 0.615 ns on run S16 is set by two lockup latches in shift.

Release 1.1 misses this target: run S16 puts the flops and SRAM clock pins
0.622 ns apart at ss, from ``u_config.wait_limit[57]`` (3.026 ns) to the lane 2
queue SRAM's clk0 (3.648 ns). That SRAM hangs behind five of the tree builder's
delay buffers (``delaybuf_13_clk_core`` to ``delaybuf_17_clk_core``, 1.04 ns),
and the later clock steps measure flops only. Every pair is still timed and
met. The fix takes a buffer out of that branch, which changes the base tree,
so it waits for a base release and stands in ``tb/pending`` until then.

The tree builder would otherwise follow clk_core through each lane clock mux
and balance the lane tree as a branch of the core tree, which the functional
constraints hide from its timer. So the flow releases each mux's clk_core
input while the trees are built, builds each lane tree from its own rclkN
pin, and puts a clkbuf_16 at the clk_core pin as the root. After the tree it
measures the port registers (run C10 put them at 3.17 to 3.36 ns, so no
root delay was needed), moves a port register that falls outside the window
to a leaf that drives it in time, and feeds the mux inputs from the root
through a test-mode branch of their own, with delay cells that keep the lane
registers just ahead of the mean core register in shift.

Floorplan
---------

The core is sized from the floorplan database so that it starts at 46%
utilization:

    core area = (cell area after scan mapping + tap area + 1,519,600 um2) / 0.46

with a 1.5:1 core, wider than tall. At the plan's estimate (350,000 um2 of
synthesized cells, 25,000 um2 for scan and 42,000 um2 of taps) that is
about 2,520 x 1,680 um. The flow computes it from the synthesized netlist:
in run P3, 322,821 um2 of scan-mapped cells, 40,210 um2 of taps and
1,519,579 um2 of macros give a core of 2477.6 x 1651.0 um and a die of
2497.8 x 1672.8 um. The band is 542.6 um tall, and the capture strip takes
the rest of the height, 242.7 um against the plan's 170.

The macros sit in two rows facing a central logic band about 540 um tall,
and a capture strip about 170 um tall runs along the south edge.

::

    +-----------------------------------------------------------------+
    |  [lane 0 queue]        [tset low]            [lane 1 queue]     |  north row
    |                                                                 |
    |  ingress  expander 0 ... scheduler, tset registers ... expander 1 |
    |  config   expander 2 ...                      ... expander 3    |  merger, vec_* east
    |                                                                 |
    |  [lane 2 queue]        [tset high]           [lane 3 queue]     |  south row
    |  capture 0      capture 1      capture 2      capture 3         |  capture strip
    +-----------------------------------------------------------------+
      desc_*, cpl_*, scan_in west;  clk_core south centre;  rclkN, capN_data south

Each macro is oriented so that its port 0 data pins face the band and its
control pins face the gap toward the middle of its row. Every macro stays at
least 30 um from the core edge and 60 um from its neighbour. Each lane's
capture unit, with both halves of its elastic buffer, its synchronizers and
its deskew, sits in the strip at its own pins, so that every Gray bus stays
within about 100 um. Deskewed ready bits reach the scheduler through the
south row's gaps. Soft blockages keep the placer out of the channel mouths.

The power grid has met1 rails, met4 vertical and met5 horizontal straps,
and a macro grid that joins each SRAM's met4 supply pins to met5. The
block's supply pins are the met5 straps at the west and east edges. Signals
route on met1 to met4.

The grid is sized from the IR-drop budget of 3% per rail (54 mV at 1.8 V),
of which the block keeps at most half, because the chip's grid adds its own
drop. The met5 straps (1.6 um every 27.2 um) carry the current across the
block from its edges. Each met1-to-met4 via stack blocks four met2 tracks
and two met3 tracks where it stands, so the met4 straps (1.6 um) stand
108.56 um apart, four times the kit's sample pitch, with stacks two cuts
wide. A rail then carries its current at most 54 um to a stack. Even at
1 uA per um of rail, more than the logic draws (about 60 mW over some
500,000 um of rail in the band), the rail's 0.26 ohm per um adds only
0.4 mV midway between two stacks, so the strap pitch could be wider
still for drop alone. It stays at 108.56 um so that every met5 strap meets
a met4 strap at least every 109 um.

Power
-----

The IR-drop budget of the power grid (Floorplan) assumes 4 mW for each
SRAM. Sign-off measures power at tt on the testbench's sustained workload,
with the final netlist and its extracted parasitics. It counts each SRAM
at its Liberty power on the workload and adds 4 mW to every SRAM on top.
In run S16 (release 1.1, commit b41bab1) a lane queue SRAM therefore counts
2.32 + 4 mW, a timing-set SRAM 1.61 + 4 mW, and the six macros together
36.50 mW, of which 24.00 mW is the amount added. The static IR drop is
computed at that same total, so it is conservative against the 4 mW per
SRAM assumed here. In S16 the worse rail (VSS) drops 5.78 mV (0.32%),
against the 27 mV that the block keeps. The SRAMs' Liberty views are
typical only, so their part of the figure is an estimate.

The table gives the power by group of run S16 and, beside it, of run S8
(release 1.0, commit c287db9).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - S16 (mW)
     - S8 (mW)
   * - clock
     - 22.29
     - 22.28
   * - sequential
     - 21.70
     - 21.74
   * - combinational
     - 4.16
     - 3.93
   * - macro (12.50 of Liberty power and 24.00 added)
     - 36.50
     - 36.50
   * - total
     - 84.66
     - 84.46

The groups add up to the total before rounding. Sign-off's internal,
switching and leakage figures cover the Liberty power alone and add up to
the total less the 24 mW added: 46.71, 13.86 and 0.09 mW in S16 (60.66 mW),
46.54, 13.83 and 0.09 mW in S8 (60.46 mW).

Scoreboard size
---------------

``SCOREBOARD_DEPTH`` bounds the number of outstanding cross-lane
dependencies, not throughput. It is accepted from 16 to 48. The first plan
set it at 32 and sized the block at about 35,000 cells, with the depth to
be chosen at the first full synthesis to come nearest that figure. That
synthesis gave 24,716 cells at a depth of 32, and each entry costs about
215 cells, so even 48 cannot reach 35,000: the plan's per-unit estimates
for the configuration, lane queues, timing-set table, merger and expanders
were above what their function needs. The depth is therefore 48, the
largest accepted value, with every unit at full size, and the planned size
is corrected to about 29,000 cells (28,727 synthesized in run P3). No logic
is added to reach a size.

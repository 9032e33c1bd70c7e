Integration notes
=================

The controller chip carries four Ullswater-PAE engines, one for each 64-pin
quadrant. Each engine is a hard block with its descriptor ingress on the west
edge, the vector stream on the east edge and the four capture lanes along the
south edge. This note lists what the chip must do around the block. The
interface document gives the behaviour at every port.

Placement and supplies
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 2497.8 x 1672.8 um (run P3), wider than tall
   * - Pins
     - ``desc_*``, ``cpl_*``, ``rst_core_n``, ``test_mode``, ``scan_en``,
       ``scan_in`` on the west edge; ``vec_*`` and ``scan_out`` on the
       east edge; each lane's ``capN_data``, ``rclkN`` and ``rst_capN_n``
       together on the south edge under its capture unit, lanes 0 to 3 from
       west to east; ``clk_core`` at the centre of the south edge
   * - Supplies
     - VDD and VSS on the met5 straps at the west and east edges
   * - Routing inside the block
     - signals on met1 to met4, power on met4 and met5

Power
-----

On the testbench's sustained workload at tt the block draws 83.94 mW (run
S21, release 1.3; 84.66 mW in S16, release 1.1). Sign-off counts each SRAM
at its Liberty power on that workload (2.32 mW for a lane queue SRAM,
1.61 mW for a timing-set SRAM) and adds 4 mW to each, so the six macros make
36.50 mW of the total. By group, S21's total is 21.50 mW in the clock
network, 21.68 mW in the sequential cells, 4.25 mW in the combinational
cells and 36.50 mW in the macros (Ullswater-PAE specification, Power).
S21's static IR drop (0.32% on the worst rail) was computed at that same
power, so it is conservative against the specification's 4 mW per SRAM.
The block keeps at most half of the 3% budget, and the rest is left to the
chip's grid. The SRAM figures rest on the kit's typical-only views and are
estimates.

Clocks
------

``clk_core`` comes from the chip clock generator at 83.3 MHz. Its insertion
inside the block is held between 3.0 and 3.4 ns at every port register at
the slow corner, so that port registers balance with the neighbours on
either side. The chip's tree should deliver ``clk_core`` to the block's pin
with that in mind. The four ``rclkN`` come from the pin electronics, 1 to
50 MHz, asynchronous to ``clk_core`` and to each other.

In run S21 (release 1.3, the frame close level's database) the clock report
measures these insertions at the slow corner, from the clock pin to the
registers' clock pins. S16's figures (releases 1.1 and 1.2) stand beside
them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Registers
     - Count
     - S21, min / mean / max (ns)
     - S16, min / mean / max (ns)
   * - descriptor and completion ports, west edge
     - 130
     - 3.184 / 3.220 / 3.293
     - 3.195 / 3.272 / 3.369
   * - vector ports, east edge
     - 137
     - 3.069 / 3.135 / 3.231
     - 3.032 / 3.064 / 3.149
   * - every ``clk_core`` register and SRAM clock pin (skew 0.411 ns in S21)
     - 5,121
     - 2.913 / 3.127 / 3.324
     - 3.026 / 3.271 / 3.575 (registers only)
   * - ``rclk0`` capture registers
     - 256
     - 1.464 / 1.492 / 1.505
     - 1.457 / 1.466 / 1.477
   * - ``rclk1`` capture registers
     - 256
     - 1.428 / 1.437 / 1.445
     - 1.404 / 1.416 / 1.426
   * - ``rclk2`` capture registers
     - 256
     - 1.359 / 1.367 / 1.380
     - 1.355 / 1.363 / 1.369
   * - ``rclk3`` capture registers
     - 256
     - 1.393 / 1.421 / 1.440
     - 1.396 / 1.407 / 1.415

In S21 the clock leaves of the early port registers each got a buffer ahead
of them when the tree was built, and the ECO stage's ports round found no
late port register to move. The groups keep 0.069 ns above the bottom of the
window and 0.107 ns under its top, so the chip's tree should not count on
more margin than that.

In scan test ``test_mode`` is 1 and every flop of the block is on
``clk_core``. ``test_mode`` may change only while every reset is asserted,
because it switches the lane clock muxes between unrelated clocks.

Resets
------

* ``rst_core_n`` and the four ``rst_capN_n`` are asynchronous. Each is
  released inside the block through a synchronizer on the clock it releases.
* ``rst_capN_n`` must stay low for at least two core cycles.
* After every assertion of ``rst_core_n`` the descriptor sender restores its
  512 credits per lane and restarts its sequence numbers at 0 before it
  sends again. The engine keeps no memory of credits that were outstanding.

Pin electronics
---------------

For every strobe cycle of a lane (a vector word in which one of the lane's
pins shows ``11``) the pin electronics returns exactly one rising edge of
``rclkN``, 1 to 9 core cycles after that word left the vector port, with
the sampled pin levels on ``capN_data``. Edges come in strobe order, at
least 20 ns apart. After each reset of a lane's capture path the engine
runs two flush bus cycles, whose edges carry no data. They must be answered
like any other strobe. A lane whose pin electronics never returns an edge
still runs, and its handshake waits end by their limit.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget outside the block
   * - ``desc_valid``, ``desc_data`` in
     - 4.8 ns after the clock edge, against the mean clock arrival
   * - ``desc_ready``, ``cpl_credit``, ``cpl_fail`` out
     - 5.4 ns required before the next edge
   * - ``vec_*`` out, 40 fF
     - 6.0 ns required before the next edge
   * - ``capN_data`` in
     - changes 1.0 to 9.0 ns after ``rclkN`` rises at the block's pin
   * - test ports, and every port in shift
     - 40% of the clock period

The constraints of both modes are ``constraints/ullswater_pae.func.sdc``
and ``constraints/ullswater_pae.shift.sdc``.

Spare cells
-----------

The block carries spare cells for metal-only changes: 18 groups of 16 cells,
288 cells in all, or about 1% of its logic cells. Three groups stand beside
each of six units (the ingress, the four expanders and the merger), close to
that unit's registers. None is placed in the scheduler, whose routing is the
most crowded in the block. The groups are created after global placement and
legalized with the rest of the logic. The flow writes each group's name and
location to spare_cells.txt in its results folder.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell (sky130_fd_sc_hd)
     - Count
     - Typical use
   * - inv_2
     - 2
     - inversion, small repairs
   * - buf_4
     - 2
     - rebuffering a long or heavily loaded net
   * - dlygate4sd3_1
     - 1
     - hold repair
   * - nand2_2, nor2_2
     - 2 each
     - logic changes
   * - a21oi_2, o21ai_2
     - 1 each
     - logic changes
   * - mux2_2
     - 1
     - a select, or an enable in front of a register
   * - xor2_2
     - 1
     - a compare or a parity bit
   * - dfrtp_1
     - 1
     - a register with an asynchronous reset
   * - dfxtp_1
     - 1
     - a register without a reset
   * - conb_1
     - 1
     - ties the group's inputs low

Every input in a group, the flops' resets included, is tied to the LO output
of the group's own tie cell, and every output is left unconnected. Instances
are named spare_UNIT_N_CELL_K (for example spare_expander2_1_nand2_2_0), and
the tie net of a group is spare_UNIT_N_low. The gates and tie cells are
dont_touch, so timing repair leaves them alone, and a change must clear
dont_touch before it rewires one. The flops are not dont_touch, because the
clock tree builder reconnects every clock pin.

Each spare flop is clocked by clk_core and is a sink of the core tree,
balanced like any other register, so a change that uses one needs no new
clock wire. The spare flops are plain flops and stand on no scan chain. They
hold a constant in every mode and drive nothing, so ATPG should treat them as
unused. A change that puts a spare flop to use brings it into the logic
without a scan path, and its test coverage must be settled with that change.

The frame close change puts four spare ``mux2_2`` cells to use, one beside
each expander. In release 1.3 (run S21) these are ``spare_expander0_1``,
``spare_expander1_1``, ``spare_expander2_2`` and ``spare_expander3_1``. The
other 14 groups are still whole.

Changes in release 1.3
----------------------

Release 1.3 changes three behaviours at the ports and nothing at the block's
edge. A WAIT ends only on its own polls, so a DUT that never answered a short
WAIT is no longer reported ready on an earlier WAIT's poll. During a capture
restart the lane issues nothing: descriptors queued behind the one in
progress wait for the restart to end and then run, so a WAIT queued behind a
restart polls its DUT instead of running out its limit. A select waits for
every restart flush in progress, so a flush keeps one strobe in each bus
cycle with strobes at least two cycles apart, and ``desc_ready`` can then stay
low for up to the flush's two bus cycles longer. The interface document
(Drain, Capture restart) gives the figures.

The block was laid out again from the repaired RTL by the same flow, so every
mask changes. Its outline follows the synthesized area at the same starting utilization: 2481.24 x 1661.92 um, 0.46 um narrower than release 1.2, with the pins on the same edges in the same order. The frame
close change of release 1.2 is made on the new routed database as before,
and may now change met4 and via3 besides the layers below them. via4 and
met5 stay as routed.

Changes in release 1.2
----------------------

Release 1.2 changes one behaviour at the vector port and nothing at the
block's edge. A lane descriptor that completes with ``cpl_fail`` (a WAIT
ended by its limit, or a VOID) now closes the lane's open SPI frame: from the
cycle after its last vector, CS_n (pin 3 of the lane) is driven 1 until the
next SHIFT opens a frame. In release 1.1 the frame stayed open and CS_n stayed
0. A SHIFT that starts in the very next cycle still shows no cycle of CS_n
high, as after a SHIFT with ``end``, so test programs that need a CS_n high
time put a HOLD after a WAIT that may fail. The interface document (Vectors,
Handshake waits) gives the rule.

The ports, pins, outline, power grid, cells, their places and the clock tree
are release 1.1's. The change was routed on met1 to met3 (with li1 and the
vias between them), so the masks from li1 to met3 and their vias change, and
met4, via4 and met5 do not. Timing at the ports is unchanged: the new gate
sits on a path between two registers inside the block, and the port timing
report of the change's database gives the same figures as release 1.1's.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff``. ``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_DIR``
name another database, layout or folder, and the session logs go to a
folder of the same name with ``-logs`` appended. Each corner's views come
from an openroad session of their own, because a session that holds
several corners gives the fast model the slow corner's clock-to-output.
The target stops without writing the manifest if any step fails.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Contents
   * - ``ullswater_pae.gds``
     - the layout, with the SRAMs' own GDS merged in
   * - ``ullswater_pae.lef``
     - abstract with pins and obstructions, supplies on met5
   * - ``ullswater_pae.v``
     - netlist of the logic, without physical cells
   * - ``ullswater_pae.physical.v``
     - netlist of every instance of the layout, which matches the SPEF
   * - ``ullswater_pae_ss_100C_1v60.spef`` and the tt and ff files
     - parasitics, one file for each corner
   * - ``ullswater_pae_ss_100C_1v60.lib`` and the tt and ff files
     - timing models, one corner each
   * - ``ullswater_pae_ss_100C_1v60.port_timing.txt`` and the tt and ff
       files
     - worst setup and hold slack of every port bus, with the setup and
       hold time at each input pin and the latest and earliest arrival at
       each output pin
   * - ``ullswater_pae.liberty_vs_port_timing.txt``
     - the port arcs of each timing model set beside the summary of its
       corner
   * - ``ullswater_pae.func.resolved.sdc`` and
       ``ullswater_pae.shift.resolved.sdc``
     - the constraints of both modes, with the port delays worked out
       against the built tree
   * - ``ullswater_pae.sdc_check.txt``
     - the result of reading both resolved files in a fresh session
   * - ``ullswater_pae.func.sdc``, ``ullswater_pae.shift.sdc`` and the
       files that they source
     - the constraints as committed, for the sign-off tool
   * - ``ullswater_pae.scan.txt``
     - scan description for test
   * - ``ullswater_pae.scan_chain0.order`` to
       ``ullswater_pae.scan_chain7.order``
     - the elements of each chain in shift order
   * - ``manifest.txt``
     - every file with its size and SHA-256 checksum, the database and
       layout that they came from with their checksums, the source of the
       parasitics and the physical cells left out of the logic netlist

The SPEFs are sign-off's own extraction of the database, with maximum RC
at ss, nominal at tt and minimum RC at ff, when all three are newer than
the database and sign-off's report names the database's checksum.
Otherwise the flow's OpenRCX SPEF beside the database is copied to all
three corners. Its single set of rules does not follow the corner, and the
manifest says which source was used and why.

Physical cells are those without a signal pin (fill, well taps and
decap) and the antenna diodes, whose one pin only loads a net. Tie cells
drive logic and stay in both netlists. The SPEF holds the diodes' nets, so
it must be read with ``ullswater_pae.physical.v``. The fill and tap cells
in that netlist have no Liberty cell and no timing.

OpenSTA writes the timing models from the functional constraints without
``set_driving_cell``, so no input arc contains a driver. The models leave
out every derate of the constraints (5% on cells and nets, and the SRAM
derates), and each clock-to-output arc holds the latest arrival only,
which then also serves for hold at the chip level. Every SRAM arc in them
comes from the kit's typical view. The comparison file
sets the slack that each port's model arcs give beside the slack of the
summary at each corner. Where the model's slack is the larger, the model
is optimistic, and the chip's own derates must cover the difference.

The committed constraints set the port delays against the tree's mean
register clock through procedures of the sign-off tool, so an integrator
without that tool reads the resolved files. Both are taken in the slow
corner's session, so their reference pins and SRAM derates are those of
ss_100C_1v60. Each is read into a fresh openroad session with the
physical netlist, the ss SPEF, the kit's ss Liberty and the SRAM views,
followed by ``check_setup`` and ``report_checks``. Any warning or error
fails the step, except three that the check names in its report: fill and
tap cells without a Liberty cell, the SRAMs' unused second-port clock pins
that tie cells hold low, and a derate above 2.0 on an SRAM view, which
OpenSTA warns about on every read. ``make handoff-sdc-faults`` shows the
check failing on three deliberate bad inputs from ``tests/cases``: a call
to a sign-off procedure, a pin that the netlist does not have, and a lane
clock that is deleted, which leaves its endpoints unconstrained.

The scan description is traced through the connections of the database,
from each ``scan_in`` port to its ``scan_out`` port, and compared with the
flow's own chain listing. It gives the shift conditions, taken from the
resolved shift constraints, and each chain's ports, length and shift
cycles. Every lockup latch is listed with its place and the two clock
branches that it joins. In shift ``test_mode`` and ``scan_en`` are 1, the
resets are held released, and ``clk_core`` runs at 20 MHz as the only
clock.

Hand-off status
---------------

``make handoff`` builds the views from the frame close change's database (the
flow variant ``frame_close``), with the parasitics of that level's sign-off
run. In run S21, the release run of 1.3 (one uninterrupted ``make signoff`` of
commit 29e34a1 from a clean checkout with an empty home folder), that database
is routed to zero violations and is clean in DRC, LVS and antennas, with
setup, hold, slew and capacitance met at every corner in both modes, and
sign-off gives ``SIGNOFF PASS`` at both levels. The views of release 1.3 are
those that S21 wrote, from sign-off's extraction for each corner
(runs/S21_handoff_manifest.txt). Releases 1.2 and 1.1 carry theirs
(runs/S18_handoff_manifest.txt, runs/S16_handoff_manifest.txt). The outline,
pins and pin order are those of the placed database. SRAM timing in the
Liberty views and the port summary rests on the kit's typical-only SRAM
views, scaled to each corner, so those figures are estimates.

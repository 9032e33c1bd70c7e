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

Clocks
------

``clk_core`` comes from the chip clock generator at 83.3 MHz. Its insertion
inside the block is held between 3.0 and 3.4 ns at every port register at
the slow corner, so that port registers balance with the neighbours on
either side. The chip's tree should deliver ``clk_core`` to the block's pin
with that in mind. The four ``rclkN`` come from the pin electronics, 1 to
50 MHz, asynchronous to ``clk_core`` and to each other.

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

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff``, with a manifest that names the database and its checksum.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``ullswater_pae.gds``
     - the layout, with the SRAMs' own GDS merged in
   * - ``ullswater_pae.lef``
     - abstract with pins and obstructions, supplies on met5
   * - ``ullswater_pae_ss_100C_1v60.lib`` and the tt and ff views
     - timing models, one corner each, written in sessions of their own
   * - ``ullswater_pae.v``
     - netlist without fill, tap and diode cells
   * - ``ullswater_pae.spef``
     - parasitics from OpenRCX with the platform's rules (one process
       corner)
   * - ``ullswater_pae.func.sdc``, ``ullswater_pae.shift.sdc``
     - the block's constraints for both modes, as committed
   * - ``ullswater_pae.func.resolved.sdc``
     - the functional constraints with the port delays worked out against
       the built tree
   * - ``ullswater_pae_*.port_timing.txt``
     - worst setup and hold slack of every port bus at each corner

The committed SDCs set port delays against the tree's mean register clock
through procedures of the sign-off tool, so an integrator without that tool
reads the resolved copy. The timing models leave out OCV derates and the
SRAM derate, and every SRAM arc in them comes from the kit's typical view.

Hand-off status
---------------

The views of this release come from the R4 database, which is not signed
off. Its detailed routing stopped with violations in the scheduler's block,
so the GDS has shorts that LVS reports and DRC markers. The outline, pins
and pin order are those of the placed database and are not expected to
change. The timing models and the port summary are taken on these routes,
and will move when the block is routed clean.

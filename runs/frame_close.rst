Frame close: the metal-only change of release 1.2 (F1 to F4)
=============================================================

Release 1.2 changes one behaviour of release 1.1: a descriptor that completes
with ``cpl_fail`` closes its lane's open SPI frame. The change is one more
clear term on each expander's ``frame_open`` register, taken from the next
state of its ``fail`` register. We made it as a metal-only ECO on release
1.1's final routed database (run S16, commit b41bab1), with one spare
``mux2_2`` per lane. This record covers the RTL patch, the trials of the ECO
stage on S16's database (F1 to F4), and the first sign-off of the change
(T1). The whole runs of release 1.2 are at the end.

The patch
---------

``eco/frame_close.patch`` changes ``rtl/pae_expander.sv``, the reference
model, the case generator and the testbench, and adds the ``frame_close`` run
to the bench's list. ``make frame-close-source`` applies it to a copy in
``build/frame_close/source``, points the copy's bench at the copy's cases and
generates every case again from the patched model, because the change alters
the expected vectors of existing cases too (``mix_a`` and ``mix_b`` have
failed descriptors inside open frames). Release 1.1's files stay as they are,
so ``make`` still rebuilds its database exactly. In the RTL:

.. code-block:: systemverilog

   assign fail_next = end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
   ...
   fail <= fail_next;
   if ((end_now && last_now && (kind == KIND_SHIFT) && word[28]) || fail_next) begin
       frame_open <= 1'b0;

In the netlist the same change is new_D = fail_next ? 0 : old_D at the
functional D pin of each ``frame_open`` scan flop (``sdfrtp_1``). A spare
``mux2_2`` does it alone: A0 takes the net that drove D, S takes the net on
``fail``'s D pin, A1 stays on the spare group's tie-low net, and X drives D.
The scan pins (SCD, SCE), the reset and the clock are not touched.

Spare cells used
----------------

The ECO stage (``flow/scripts/frame_close.tcl``) takes, for each lane, the
mux of the three groups beside the expander that needs the least wire to the
``frame_open`` D pin and to the drivers of the old next state and of
``fail``'s next state. The review of the plan showed that tapping ``fail``'s
D net at the ``fail`` register, up to 365 um away in lane 0, would overload
its driver (0.121 pF against 0.100 pF), so the distance is taken to the
driver, which stands beside the expander.

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Lane
     - Spare cell
     - Place (um)
     - To the ``frame_open`` D pin
   * - 0
     - ``spare_expander0_1_mux2_2_0``
     - 852.38, 1060.80
     - 50.7 um
   * - 1
     - ``spare_expander1_1_mux2_2_0``
     - 1867.60, 1011.84
     - 32.4 um
   * - 2
     - ``spare_expander2_1_mux2_2_0``
     - 929.66, 693.60
     - 65.5 um
   * - 3
     - ``spare_expander3_1_mux2_2_0``
     - 1850.58, 731.68
     - 18.4 um

The spares are ``dont_touch``, which refuses every connection (ODB-0370), so
the stage clears the flag on each mux around its change and sets it again.
``runs/frame_close_routed.png`` marks the four muxes in magenta.

Routing trials
--------------

Each change touches four nets per lane: the old next state (now into A0), the
new net from X to D, ``fail``'s D net (a new branch to S) and the group's
tie net (it loses A0 and S). The stage must route those 16 nets, keep met4,
via4 and met5 as they are, and move nothing else if it can.

F1 rewired the spares, opened incremental global routing, destroyed the
wires of the changed nets and ran the detailed router. It ended with no
violation and no antenna net in 2 minutes at 4 threads, and moved 15 other
nets. A later look at the nets showed that the four new nets had no wire at
all: the incremental global router routes only nets that change after it
opens, and the new nets were created before that. The detailed router does
not count an open as a violation. LVS would have failed it.

F2 held every other net as special wiring, the way the closing notes of the
sign-off command's guide describe: each wire was detached from its net and
kept, the net got its shapes as special boxes, and the wires went back after
routing. The routers first stopped on the held nets' guides (DRT-0155 and
DRT-0218), so their guides were saved, cleared and restored. The router then
left 14 violations where new wires had to reach spare and driver pins
between held metal, for example::

    violation type: Short
        srcs: net:_00889_ net:config_word\[8\]
        bbox = (862.4300, 1056.1400) - (862.5700, 1056.2800) on Layer met1
    violation type: Metal Spacing
        srcs: net:spare_expander2_1_low net:clknet_leaf_31_clk_core_root_net_regs

It was still at 11 to 14 after 60 passes, and we stopped it. With the passes
cut to 4, it crashed while writing pin access back to the database
(``odb::dbITerm::setAccessPoint`` in ``drt::io::Writer::updateDbAccessPoints``),
which the guide warns of for an ``.odb``.

F3 left free every signal net that passes within 2 um of a pin of the
change, 350 nets, and held the rest, clock nets and nets on met4 always. The
global router then gave all free nets new guides, the detailed router rerouted
many of them (668 violations after the first pass, 41 after 20) and crashed
at the end in the same place. We dropped the held-wiring approach here,
since a scratch session from the DEF with a splice of the routed nets back
into the database was more than this change could carry in time.

F4 is F1 with the rewiring done after incremental global routing opens, and
the spares chosen by the drivers as above. It is the stage in
``flow/scripts/frame_close.tcl``: 16 nets routed, 0 violations, 0 antenna
nets, every changed net on met1 to met3, in about 5 minutes of ``make
frame-close`` at 8 threads. The stage compares every other net's wire
before and after and lists what the router moved. It moved 18 nets around
the new wires, 13 signal nets and 5 clock nets (the lane 0 and lane 2 word
gates' nets and three lane-clock trunks), because its repair passes rip up
neighbours in each window that holds a violation. Those clock nets keep
their met4 shapes:

.. code-block:: text

    moved: _02728_, _04905_, _14306_, _14322_, _15006_, _16794_, _17928_,
           _18103_, net4312, net4861, net4886,
           g_lane[0].u_expander.bits_left_next[3], g_lane[3].u_queue.buffer_valid[0]
    moved: g_lane[2].u_expander.u_word_gate.gated_clk,
           clknet_0_g_lane[0].u_expander.u_word_gate.gated_clk,
           clknet_0_g_lane[0].u_capture.lane_clk, clknet_0_g_lane[1].u_capture.lane_clk,
           clknet_0_g_lane[3].u_capture.lane_clk

The frozen target asks that only the nets of the change be routed. After
three different attempts (F2, F3 and F4) it is not met: F4 is the best
database, with 18 other nets moved on met1 to met3.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16 20

   * - Trial
     - Routing
     - Violations
     - Other nets moved
     - Result
   * - F1
     - incremental, spares rewired before it opened
     - 0
     - 15
     - four new nets left unrouted
   * - F2
     - every other net held as special wiring
     - 14 after 60 passes
     - none
     - stopped; crash with 4 passes
   * - F3
     - held, but 350 nets near the pins free
     - 41 after 20 passes
     - many
     - crash
   * - F4
     - incremental, spares rewired after it opened
     - 0
     - 18
     - kept

First sign-off of the change (T1)
---------------------------------

T1 is ``signoff run signoff/ullswater_pae_frame_close.toml`` on F4's
database, built by ``make frame-close`` in a clone of S16's build, before the
model and bench patch was in. Every layout and logic check passed: frozen 9
of 9 (``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 35), equiv 6 of 6 against the patched
RTL's synthesis, rtl, lvs, drc, antenna, electrical and slack. The bench
failed ``mix_a`` and ``mix_b`` with vector mismatches, as it must, because
their cases still came from release 1.1's model. The project's checks on
F4's database, with T1's parasitics, gave S16's figures: scan shift 9 of 9,
four-state 12 of 12, Gray buses 16 of 16, port timing 10 of 10, risk figures
3 of 3, and the clock report 21 of 22 with the skew over flops and SRAM clock
pins (0.622 ns) open in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off)
     - S16, release 1.1
     - T1, the change
   * - Setup at ss, func / shift (ns)
     - +0.267 / +21.850
     - +0.267 / +21.850
   * - Hold at ss, func / shift (ns)
     - +0.255 / +0.261
     - +0.253 / +0.261
   * - Hold at ff, func / shift (ns)
     - +0.056 / +0.054
     - +0.056 / +0.054
   * - Wire length (um), vias
     - 1,771,940, 262,184
     - 1,772,304, 262,206
   * - Power at tt (mW)
     - 84.658
     - 84.659
   * - Placed cells, cell area (um2)
     - 32,924, 357,913
     - 32,924, 357,913
   * - clock_skew_ns
     - 0.615
     - 0.615

Whole runs (S17, S18)
---------------------

S17 is ``make signoff`` of commit 5cb9497 from a clean checkout with an
empty home folder, before the model and bench patch was in. It rebuilt
release 1.1's routed database with the same checksum as S16's
(2cafc56f...), made the change with the same report as F4, and gave
``SIGNOFF PASS`` at the base level and ``SIGNOFF FAIL`` at the frame close
level on the bench, coverage, mutants and gate simulation alone, whose
cases still came from release 1.1's model. It took 124 minutes beside S18.
Its hand-off of the change took the flow's single-corner extraction,
because the hand-off script looked only at the base level's sign-off
folder; commit 754cd55 fixed that after S18 had started.

S18, the release run of 1.2, is ``make signoff`` of commit 28a9152 in one
uninterrupted run from a clean checkout with an empty home folder, with
``--record``, 118 minutes::

    SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ullswater_pae-frame_close: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    make frame-close-signoff: exit status 0
    make signoff: exit status 0

The base database again has S16's checksum, and the change's database equals
S17's (6ddad4f4...). The bench passed all twelve runs on the patched RTL and
in gate simulation of the synthesized and final netlists, and ``equiv``
proved the final netlist against the patched RTL's synthesis. On each
level's database the project's checks gave scan shift 9 of 9, four-state 12
of 12, Gray buses 16 of 16, port timing 10 of 10, risk figures 3 of 3 and
floorplan 69 of 69, and the clock report 21 of 22, its one failure being the
skew over flops and SRAM clock pins (0.622 ns), which ``tb/pending`` lists.
The risk reports of the change (runs/S18_risks_*.txt) differ from S16's by
at most a few picoseconds on paths beside the moved nets. The hand-off
views were then rebuilt by ``make handoff`` with the fix (commit 754cd55, from a checkout of f8d6db9) on S18's
database, with the frame close level's extraction for each corner
(runs/S18_handoff_manifest.txt). Not run on S18: ``signoff run --release``
and the antenna survey.

Design review
=============

Before any design work the plan was given, with the requirements and the
locked limits, to reviewers who had no part in it. Each finding below has a
failing case worked through the plan, the fix that the specification now
carries, and the test or run that covers it. Cases C1 to C6 come from a
second review of the plan. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane 2 descriptor depends on lane 0's tag 17, but a 32-bit queue word
       has no room for the tag, so lane 2 issues early.
     - serious
     - Implicit per-lane sequence numbers. The dependency lives only in the
       scoreboard and the queue word keeps a ``waits`` flag.
     - bench ``deps``, ``mix_a``, ``mix_b``; ordering models
   * - R2
     - A timing-set write needs 73 bits against a 64-bit beat.
     - serious
     - Two beats, one per 32-bit half. A set is used only after a select.
     - bench ``config``
   * - R3
     - At ratio 2 with 16-cycle descriptors the next decision falls a cycle
       late, so a lane loses a cycle per descriptor (fill 941).
     - serious
     - The expander registers ``last_next`` a cycle ahead.
     - bench ``workload`` (fill, gap check); pipeline model
   * - R4
     - Deskew by arrival time keeps the synchronizer's one-cycle spread, and
       8 cycles of window are one short.
     - serious
     - Pair the k-th sample with the k-th strobe and release it at a fixed
       instant after the strobe.
     - bench ``lanes``
   * - R5
     - Lanes start up to 3 cycles apart and end at different times, so a fill
       window ending at the last descriptor scores under 1000 on correct
       hardware.
     - serious
     - The window ends at the first cycle in which any lane has no
       descriptor left, and descriptors average 4 cycles or more.
     - bench ``workload``
   * - R6
     - 33 lane 0 descriptors depending on lane 1 tags sent ahead of them fill
       a 32-entry scoreboard and tag 0 never arrives.
     - serious
     - A dependency names only a descriptor already carried. A forward one
       becomes a VOID that completes with ``cpl_fail``.
     - bench ``deps``; ordering models
   * - R7
     - A ratio change applied at once alters 512 queued descriptors.
     - serious
     - Lane configuration travels through the queue. Timing-set writes,
       selects and ordering-rule changes drain every lane first.
     - bench ``config``, ``ordering``
   * - R8
     - A device that never returns ready fills its queue, blocks the shared
       stream, and only a reset clears it.
     - serious
     - Credits returned on completion, and a per-lane wait limit that ends
       the WAIT with ``cpl_fail``.
     - bench ``handshake``
   * - R9
     - ``rst_core_n`` pulses while rclk1 is stopped, and a raw reset makes a
       Gray pointer jump four bits.
     - serious
     - Either reset puts both halves in reset, each half is released on its
       own clock, and the restart's two flush cycles carry no data.
     - bench ``core_reset``, ``cap_reset``
   * - R10
     - In shift, synchronizer stages on a chain clear pointers, and
       ``test_mode`` changes switch clock muxes between unrelated clocks.
     - serious
     - In test mode every derived reset passes the port reset.
       ``test_mode`` changes only with every reset asserted.
     - scan shift simulation
   * - R11
     - From a west-edge pin the clk_core tree is 3.2 ns before balancing, so
       the 3.4 ns cap cannot be met.
     - serious
     - clk_core pin at the centre of the south edge. Root delay derived from
       the first tree.
     - clock report after the tree
   * - R12
     - The timing-set SRAM's data pins are 270 um from the band centre,
       about 40 fF against 27.6 fF.
     - minor
     - Read registers within 100 um of the pins.
     - sign-off electrical check
   * - R13
     - Sizing the core from synthesized area gives 47.6% once scan and taps
       are in.
     - minor
     - Size the core from scan-mapped cells, taps and macros.
     - floorplan check in CI
   * - R14
     - The port table gave ``rst_capN_n`` a data budget.
     - minor
     - Resets are asynchronous inputs bounded by ``set_max_delay``.
     - sign-off sdc check
   * - R15
     - The limit of 70,000 cells allows synthesis to reach 105,000.
     - not changed
     - The limit is a ceiling against synthesis settings. The size is held
       by setting the scoreboard depth at the first synthesis.
     - cell count in runs/
   * - C1
     - A stalled lane launches no bus cycles, so a late ready response is
       never sampled and a good device fails its wait.
     - serious
     - Poll bus cycles run during a WAIT, and a ready cuts the bus cycle
       short.
     - bench ``handshake``
   * - C2
     - A fixed release latency measured from the bus cycle's start cannot
       serve ratio 2 and ratio 80 with a 16-entry buffer.
     - serious
     - Strobes are recorded at the sampling cycle and the rclk edge is due
       1 to 9 cycles later, so one release instant serves every ratio.
     - bench ``lanes``, ``extremes``
   * - C3
     - After a capture reset in mid-traffic, samples pair with the wrong bus
       cycles for good.
     - serious
     - Capture restart: hold, drain, two flush bus cycles, then record from
       zero.
     - bench ``cap_reset``
   * - C4
     - ``rst_capN_n`` asserted just before a clk_core edge changes the
       scheduler's ready register inside its setup window.
     - serious
     - ``rst_capN_n`` reaches the core half only through a clk_core
       synchronizer, and the capture half is reset from that state.
     - sign-off crossings check; bench ``cap_reset``
   * - C5
     - A timing-set change followed by an idle lane's descriptor lets that
       descriptor run under the old set.
     - serious
     - A select drains every lane, like a write.
     - bench ``config``
   * - C6
     - A core reset alone loses the sender's outstanding credits, and its
       sequence numbers run on from where the engine restarts at 0.
     - serious
     - The interface requires the sender to restore its credits and
       sequence numbers after every ``rst_core_n``.
     - bench ``core_reset``

Faults found during design
--------------------------

The ordering models found nine more cases in the plan's issue pipeline and
scoreboard. They are listed with their decisions and tests in the ordering
model document (Ordering model, Decisions and Counterexamples and tests).

The unit and top-level benches found these faults in the specification
while the RTL was written. Each was fixed in the specification first, then in
the RTL and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 27

   * - #
     - Failing case
     - Fix
     - Covered by
   * - D1
     - A poll of WAIT k is released 16 cycles after its strobe. If WAIT k+1
       is shorter, the poll lands in WAIT k+2, which has the same parity, and
       ends it on a stale sample.
     - The deskew voids the poll flag of every record in flight when a WAIT
       is loaded.
     - bench ``handshake`` (back-to-back WAITs with ready late polls)
   * - D2
     - A poll cut short in its strobe phase, followed by a descriptor that
       strobes in phase 0, gives strobes 12 ns apart, which no pin
       electronics can answer with edges 20 ns apart.
     - A poll that a ready or the next descriptor ends shows no strobe in its
       last cycle.
     - bench ``handshake``, ``extremes``
   * - D3
     - After a random power-on state, ``rst_core_n`` made no edge on the
       capture half's reset when the restart flop started low, so the lane's
       pointers kept random values and pairing was wrong.
     - The capture half has a synchronizer for the port reset beside the one
       for the restart hold. Their outputs form one level reset of the lane
       side, which clears it in silicon. A simulation needs one lane clock
       edge while that reset is held, because a reset that is low from time
       zero never falls.
     - bench runs from random starts (seeds 1 to 60); gate-level simulation
   * - D4
     - A WAIT with a limit of 1 ends in its first cycle, which ``last_next``
       cannot announce, so the next descriptor came a cycle late.
     - A limit of 1 is taken as 2.
     - bench ``handshake``
   * - D5
     - The rule that a VOID makes no scoreboard entry did not say which
       VOID, and the model and RTL read it differently.
     - Only the VOID that replaces a forward dependency makes none.
     - bench ``deps``, ``mix_a``, ``mix_b``

Findings on the first full pass
-------------------------------

A review of the first full pass (runs R4, S1 and S2) found these faults in
the implementation. Each is fixed at its cause, and the run or check named
last shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - No cell is padded, and the scheduler sits at about 50% local density
       with four signal layers. Met1 shorts at via landings between signal
       nets, with no global overflow, point at pin access among abutted
       cells.
     - serious
     - Every scheduler cell (its registers and their fan-in, found by
       connectivity) keeps a free site on either side in every
       legalisation (``flow/scripts/cell_padding.tcl``).
     - V1: router's first pass 25,205 violations against R4's 32,606;
       S3: zero violations after eight passes
   * - F2
     - The met4 straps (1.6 um every 27.14 um) and a via stack at every rail
       crossing are the kit's sample grid. Each stack takes four met2 and
       two met3 tracks, while static IR drop is 0.24% against 3%.
     - serious
     - met4 straps every 108.56 um with stacks two cuts wide, derived from
       the drop budget in the specification (Floorplan).
     - V1: full met2 gcells 5,144 to 4,071, met4 2,585 to 1,594; S3:
       IR drop 0.32% (VSS) and 0.31% (VDD)
   * - F3
     - About 150 lane-count nets reach all 48 scoreboard entries, each with
       three 12-bit compares, and 76% of the router's violations lie in the
       scheduler's block.
     - serious
     - Entries keep distances that count down on the registered issue and
       on completion. Ports are cycle-exact to the frozen RTL.
     - induction proof at depth 48; bench, mutants, coverage; V2 and
       S3: router's first pass 16,997 violations, half of R4's
   * - F4
     - clk_core skew over all registers is 0.738 ns against 0.6 at ss:
       branches behind clock gates in lane 3's expander are earliest.
     - serious
     - After the tree, each driver of register clock pins whose earliest
       register lies more than 0.3 ns before the latest gets buffers ahead
       of it, keeping the port registers in their window.
     - clock report on S3: skew 0.507 ns; the port registers fell to
       2.828 ns there, so the ECO stage adds a buffer at the root; S7:
       skew 0.515 ns, port registers 3.065 to 3.383 ns
   * - F5
     - The timing-set SRAM's ``dout0[16]`` drives 48.6 fF against 27.6, so
       R12's read registers within 100 um do not hold in the layout.
     - serious
     - Every SRAM capture register, and every launch register that feeds
       only SRAMs, is moved beside its pin after global placement.
     - floorplan check (``sram_capture``, ``sram_launch``): worst capture
       register 32.9 um from its pin in S3, timing-set loads 5 to 6 fF
   * - F6
     - The SRAM views are typical only and the SDCs derate them by 10%,
       while the kit's cells are 2.1 times slower at ss.
     - serious
     - The SRAM arcs take the kit's corner ratio (late 2.31 at ss, early
       0.58 at ff), generated by ``scripts/sram_corner_derate``.
     - ``make check-sram-derate``; S3: timing-set read setup +4.898 ns
       at ss; S7: setup and hold met at every corner (+0.072 ns at ss)
   * - F7
     - Hold at ff is +0.003 ns in shift, and the flow repairs hold against
       the functional SDC only.
     - minor
     - A hold-repair stage on the routed database loads each mode in turn
       and repairs hold at ff with the flow's margin.
     - ``flow/scripts/eco_hold.tcl``: on a copy of R4, ff hold +0.0505 ns
       in func and +0.0499 ns in shift; on a copy of S7, with pin access
       after the change, routed clean with 21 delay cells; not yet in
       ``make signoff``. S7 meets hold without it (+0.021 ns in both modes)
   * - F8
     - The router stops after three passes and the antenna repair after
       detailed routing is skipped.
     - serious
     - The router runs to its end and antennas are repaired after it.
     - S3: routing, drc and lvs pass, one antenna net left, which the
       ECO stage's diodes clear (S5); S7: routing, antenna, drc and lvs
       pass after the ECO stage's full reroute
   * - F9
     - The plan's 35,000 cells cannot be reached at full unit sizes.
     - minor
     - The planned size is corrected in the specification (Scoreboard size).
     - P3; S3 synthesis, 28,693 cells; S7, 28,687 cells at sign-off
   * - F10
     - No picture shows where the router's markers or the global router's
       usage lie.
     - minor
     - ``make route-pictures`` draws both, by layer, for each routing run.
     - runs/R4_markers.png and the usage pictures of R4, V1, V2 and S3

Findings on release 1.0
-----------------------

A review of release 1.0 (commit c287db9, run S8) found these faults in its
flow and documents. The record of the work on G1 to G3 is
runs/recovery.rst. The fixes of G1 to G3 form the 1.1 flow, the default
``make signoff`` of release 1.1 (commit b41bab1). Its first whole run, S10,
missed the ``clk_core`` port window by 0.026 ns. The ports and hold rounds
added after it closed the window and shift hold, and S16, the release run
(the whole ``make signoff`` of b41bab1 from a clean checkout), gave
``SIGNOFF PASS`` with every project check passing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - 3,622 of the 35,248 cells are antenna diodes (3,357 from the repair
       after global routing at a 30% ratio margin, 217 after detailed
       routing, 48 in the ECO rounds), and 325 of the 483 nets that carry
       them keep every antenna rule without them on the detailed routes.
       The global routes overstate the ratios (475 nets against 158), and
       SRAM inputs, at 0.06 um2 of gate, took up to 66 diodes a net.
     - serious
     - No diode on the global routes, jumpers only there at the measured
       5% margin; a buffer beside each SRAM input driven from more than
       100 um; diodes only from the repair on the detailed routes; an ECO
       round that takes the diodes off every net that keeps the rules
       without them and routes it again.
     - ``make antenna-survey``: S8 3,622 diodes; S10 558, of which 324 on
       106 nets keep the rules without them; S11 (081124d) 609, 370 of them
       on 138 such nets; S16, release 1.1, 504 on 144 nets, of which 193 on
       58 nets keep the rules without them (runs/S16_antenna_survey.txt).
       The count target (at most 1,000) is met. The target that every diode
       sits on a net that needs it is not (open after four attempts, with
       the cause in runs/recovery.rst), and diodes by stage are in the
       same record
   * - G2
     - The flow's last repair ran before the antenna repair, so the routed
       base database had 209 slew and 16 capacitance misses at ss, and the
       round that mended them rerouted the whole design (30 minutes in S8).
     - serious
     - Slew, capacitance and fan-out repaired at both corners after
       global routing, with no diode after it in that stage, and with a
       40% capacitance margin for the router's detours.
     - ``signoff run --only electrical`` on the base variants: S8 209
       slew and 16 capacitance pins over, S10 none (worst slew 1.023 ns at
       ss); the electrical round left the 1.1 flow. The base database of
       S11 and S16 has the same checksum as S10's. ``make signoff`` took
       202 minutes in S11, whose ECO rounds each routed the whole design
       again after the router's DRT-1231, and 96 in S16, where each
       round runs again with that pin's net rerouted (S8: 106 minutes)
   * - G3
     - Hold at ff was +0.021 ns in both modes, the flow repaired hold on
       estimates that sign-off's extraction undercut by up to 0.065 ns,
       and shift mode was not repaired at all before routing.
     - minor
     - Hold repaired after global routing to 0.13 ns, in the functional
       mode and again with the shift mode's case analysis.
     - S10 sign-off: hold at ff +0.059 ns in func and +0.037 ns in shift,
       where the capture inputs are timed against ``clk_core`` and no repair
       before routing sees them; setup at ss +0.195 ns. The hold round after
       routing therefore joined ``make signoff``, as the finding allows.
       S16 sign-off, release 1.1: hold at ff +0.056 ns in func and +0.054 ns
       in shift, setup at ss +0.267 ns (target met)
   * - G4
     - The README named release 1.0 by a tag that the delivered
       repository does not carry.
     - minor
     - Each release is named by its commit (1.0 is c287db9).
     - README, release notes
   * - G5
     - The README gave the workload power as 84.5 mW "with SRAMs at 4 mW
       each", where sign-off counts each SRAM at its Liberty power plus the
       4 mW of the limits (36.5 of the 84.5 mW).
     - minor
     - The count and the split by group are stated, and the IR figure is
       marked conservative against 4 mW per SRAM.
     - specification (Power), integration notes, README

Findings on release 1.1 and its frame close change
--------------------------------------------------

Release 1.2 adds one change to release 1.1 (commit b41bab1, run S16) as a
metal-only ECO: a descriptor that completes with ``cpl_fail`` closes its
lane's open SPI frame. Before the patch was written, the change and its ECO
plan were given with the requirements to a reviewer who had no part in them.
The reviewer worked the cases below through the RTL with directed simulations
of release 1.1's RTL against the planned change, a Yosys proof, and OpenSTA
on S16's database with sign-off's parasitics. H1 and H2 are findings on
release 1.1 itself.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A failed WAIT or a VOID with the next SHIFT queued right behind it:
       CS_n is 0 in the failed descriptor's last vector (the frame is still
       open) and 0 in the SHIFT's first vector (a shift cycle), so the port
       shows no cycle of CS_n high, exactly as after a SHIFT with ``end``
       today. ``fail``'s next state and a shift cycle are never 1 together
       (Yosys proof).
     - serious
     - None in the ECO: a gap would hold off the next SHIFT, which is an RTL
       change beyond a spare gate. The interface document (Vectors) states
       the behaviour and tells test programs to put a HOLD between.
     - bench ``frame_close`` (SHIFT right behind a failed WAIT, and with a
       HOLD between)
   * - F2
     - A capture restart (``rst_capN_n``) during a WAIT inside an open
       frame: the WAIT's limit keeps counting, no poll runs, and the WAIT
       fails. With the change CS_n is then 1 where release 1.1 showed 0.
       A model that fixes each descriptor's vectors when it is accepted
       predicts the WAIT to succeed and fails correct RTL.
     - serious
     - The model gives the idle vectors for both outcomes of a WAIT whose
       outcome is known only at run time, and the bench picks them by the
       ``cpl_fail`` it sees. The interface document (Handshake waits) says
       that such a WAIT fails and closes the frame.
     - bench ``frame_close`` (each reset in mid-frame), ``cap_reset``
   * - F3
     - A ready instant in the last 6 cycles of the limit, inside an open
       frame with a HOLD behind: either outcome is allowed, and the frame
       state after it differs, so a bench with one expected set fails one
       outcome.
     - serious
     - As F2: both idle sets, chosen by the observed ``cpl_fail``.
     - bench ``frame_close``, ``handshake``
   * - F4
     - A CONFIG that changes the protocol inside an open SPI frame leaves
       ``frame_open`` set where no pin shows it, and a later failed WAIT
       clears it, so a return to SPI shows CS_n 1 where release 1.1 showed 0.
     - minor
     - The interface document forbids a protocol change inside an open
       frame, and the model refuses it, as in release 1.1.
     - reference model (refuses the sequence)
   * - F5
     - The plan tapped ``fail``'s next state at the ``fail`` register, up to
       365 um from the spare mux in lane 0: the driver would carry 0.121 pF
       against its 0.100 pF limit, with a slew of 1.81 ns.
     - serious
     - The mux taps the net beside its driver, which stands next to the
       expander, and each lane's spare is chosen by the distance to the
       drivers (``flow/scripts/frame_close.tcl``).
     - sign-off ``electrical`` and ``slack`` at the frame close level
   * - F6
     - The spare cells are ``dont_touch``, which refuses every connection
       (ODB-0370).
     - minor
     - The ECO stage lifts the flag on the four muxes around the change.
     - ECO stage log
   * - H1
     - Sign-off's ``clock_skew_ns`` reads 0.615 ns in S16, above 0.6 ns,
       while the README gave the clock report's 0.548 ns "over the same
       registers". The clock report measured flops only. Sign-off's figure
       is set by two lockup latches in shift; over the flops and SRAM
       clock pins, which the target covers, S16 gives 0.622 ns.
     - serious
     - The specification (Clock insertion) states which sinks the target
       covers and why; the clock report adds the SRAM pins, clock gates and
       lockup latches and judges the flops and SRAM pins against 0.6 ns.
       The miss stands in ``tb/pending`` until a base release fixes the
       SRAM branch of the tree.
     - clock report (fails on S16, listed); its bad input
       ``clock_late_sram_clock``
   * - H2
     - The README was 15 KB, mostly release history and flow narrative, where
       the requirements ask for a short one.
     - minor
     - History moved to the release notes and the run record; the README
       keeps the design, the picture, the status, the target table, what is
       open and the commands.
     - README

Findings on release 1.2
-----------------------

Directed inputs on release 1.2's RTL (commit 28a9152), each legal by the
interface document, showed three faults at the ports. The bench run
``repairs`` has a sequence for each on every lane. It fails on release 1.2's
RTL, and with any one of the three fixes taken out it fails in that fix's
sequence.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A WAIT of limit 2 completes without ``cpl_fail`` on a ready instant
       of the WAIT two before it: a release in the cycle in which a new
       WAIT is loaded still read the poll flag that the load clears, and
       raised ``ready`` with the old WAIT's parity.
     - serious
     - A release in that cycle raises no ``ready`` (``pae_deskew``).
     - bench ``repairs``: WAITs behind HOLDs of 0 to 12 cycles, with level,
       stretch and returned polls, on every lane
   * - J2
     - During a capture restart the scheduler still issued into the lane:
       queued WAITs ran out their limits with no poll and failed, CONFIG,
       VOID and HOLD of length 0 ran inside the restart, and an issue in the
       poll's last cycle took its strobe while the next SHIFT could not
       start.
     - serious
     - The scheduler issues only while the deskew's next state is RUN
       (``lane_run``), from the cycle before the restart begins until its
       flush ends.
     - bench ``repairs``: six WAITs and runs of one-cycle descriptors
       queued into a restart, and a limit that ends on the strobe of the
       poll in progress
   * - J3
     - A select that came into force during a restart flush put two strobes
       one cycle apart in one flush bus cycle, or none in one, which then
       took a third bus cycle.
     - serious
     - A select waits in the ingress while any lane flushes or is about to
       (``flush_near``), so every flush runs under one set.
     - bench ``repairs``: selects swept across every cycle of a flush in
       both directions, answered by pin electronics at 105 ns

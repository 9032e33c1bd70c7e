Ullswater-PAE release notes
===========================

Release 1.3
-----------

Release 1.3 is commit 29e34a1 (29e34a152e4395c379f361967b70514a2ece5a40). It mends three faults of release 1.2's
function and lays the block out again, because the scheduler carries no spare
cells. Release 1.2's frame close change stays as it was built: the patch
``eco/frame_close.patch``, now on the repaired files, and the metal-only stage
``flow/scripts/frame_close.tcl`` on the new routed database, signed off at
its own level (``signoff/ullswater_pae_frame_close.toml``).

Run S21, the release run, is ``make signoff`` of that commit in one
uninterrupted run from a clean checkout with an empty home folder, with
``--record``. It gave ``SIGNOFF PASS`` at both levels (28 and
29 passed), every project check passed on both databases (scan shift
9 of 9, four-state 12 of 12, Gray buses 16 of 16, clock report 22 of 22, port
timing 10 of 10, known-risk figures 3 of 3, floorplan 69 of 69), ``tb/pending``
is empty, the hand-off views were written from the frame close level's
extraction, and ``make signoff`` ended with exit status 0, in 104
minutes. The run record is "Function repairs and the SRAM clock branch".

What changed against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* Function (design review J1 to J3). A ready released in the cycle in which
  a WAIT is loaded no longer ends a later WAIT. The scheduler issues nothing
  into a lane whose capture restart has begun or begins in the next cycle.
  A select waits while any lane's restart flush is in progress or due. The
  interface document (Drain, Capture restart) gives the figures.
* Verification. The base bench's twelfth run, ``repairs``, fails on release
  1.2's RTL and passes on 1.3's. In the frame close level's patched copy,
  ``frame_close`` carries the same sequences.
* Clock tree. Two steps after the tree is built: a late SRAM clock pin loses
  the delay buffer nearest it (skew over flops and SRAM clock pins 0.413 ns
  against 1.2's 0.622 ns), and clock leaves whose port registers lie early
  at the placement estimate get a buffer ahead of them (vector ports 3.069 to
  3.231 ns).
* Layout. A new run of the flow, with the same settings, floorplan rules and
  ECO rounds. The outline follows the synthesized area at the same starting
  utilization: 2481.24 x 1661.92 um against 1.2's 2481.7 x 1661.9 um.
* Frame close level. met4 and via3 may now change with the change, while via4
  and met5 stay frozen, and the stage passes over a spare whose route would
  need met5. In S21 the change used the spares ``spare_expander0_1``,
  ``spare_expander1_1``, ``spare_expander2_2`` and ``spare_expander3_1``.
* Own checks. A row of ``tb/pending`` covers one item of one check up to its
  listed figure, and the clock report's row is gone.
* Documents. Thirteen statements of the interface document, the
  specification and the design review were corrected or completed.

Sign-off figures of 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless named)
     - 1.2 frame close, S18
     - 1.3 base level, S21
     - 1.3 frame close, S21
   * - Setup at ss, func / shift (ns)
     - +0.267 / +21.850
     - +0.343 / +21.857
     - +0.342 / +21.858
   * - Hold at ss, func / shift (ns)
     - +0.253 / +0.261
     - +0.316 / +0.273
     - +0.316 / +0.273
   * - Hold at ff, func / shift (ns)
     - +0.056 / +0.054
     - +0.083 / +0.054
     - +0.083 / +0.054
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - Nets routed (``nets_rerouted``)
     - 35
     - n/a
     - 37 (16 of the change, 21 moved, by the stage's own count)
   * - Wire length (um), vias
     - 1,772,304, 262,206
     - 1,714,605, 258,629
     - 1,715,168, 258,679
   * - Synthesized cells, placed cells
     - 28,749, 32,924
     - 28,546, 32,579
     - 29,146, 32,579
   * - Lines, branches covered
     - 99.56%, 96.86%
     - 99.56%, 96.89%
     - 99.56%, 96.89%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Power at tt (mW)
     - 84.66
     - 83.94
     - 83.94
   * - IR drop, worst rail
     - 0.32%
     - 0.32%
     - 0.32%
   * - clk_core skew, flops and SRAM pins (clock report)
     - 0.622 ns
     - 0.413 ns
     - 0.411 ns
   * - clk_core port windows (clock report)
     - 3.032 to 3.369 ns
     - 3.069 to 3.292 ns
     - 3.069 to 3.293 ns
   * - Antenna diodes
     - 504
     - 481
     - 481

Sign-off's ``clock_skew_ns``, which has no bar and counts the lockup latches
of shift mode, reads 0.687 at the base level and 0.685 at the frame close level ns.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* The frozen target that only the change's nets be routed is still not met:
  the router moved 21 other nets to reach the spare pins.
* A test program that needs CS_n high between a failed transfer and the next
  SHIFT must put a HOLD between them.
* 481 antenna diodes, of which those on nets that need none were not counted
  on this layout; the Gray-bus spread of 1.197 ns from shift-mode hold
  padding; no per-net layer assignment.
* The frame close level's synthesis for its equivalence proof gives 29,146
  cells against the base's 28,546; the cause was not read.

Release 1.2
-----------

Release 1.2 is commit 28a9152 (28a9152a358a9b0724689f5f6a66dbd7f275576b). It adds one functional change to
release 1.1 as a metal-only ECO: a lane descriptor that completes with
``cpl_fail`` closes its lane's open SPI frame, so CS_n shows 1 from the cycle
after its last vector until the next SHIFT (interface document, Vectors and
Handshake waits). Release 1.1's RTL, testbench, constraints and flow scripts
are unchanged, and ``make`` rebuilds 1.1's routed database exactly. The
change is a scripted stage on that database (``flow/scripts/frame_close.tcl``),
and the RTL, model and bench changes are the patch ``eco/frame_close.patch``,
which ``make`` applies to a copy. The change has its own sign-off level,
``signoff/ullswater_pae_frame_close.toml``, with the same locked limits and a
``[frozen]`` table that starts from 1.1's final database.

Run S18, the release run, is ``make signoff`` of that commit in one
uninterrupted run from a clean checkout with an empty home folder, with
``--record``. It built release 1.1's database again and then the change, and
gave ``SIGNOFF PASS`` (28 passed) at the base level and ``SIGNOFF PASS`` (29 passed) at the frame close
level, in 118 minutes. The base database has the same checksum as S16's. On each level's database
every project check passed (scan shift 9 of 9, four-state 12 of 12, Gray
buses 16 of 16, port timing 10 of 10, known-risk figures 3 of 3, floorplan
69 of 69) but one item of the clock report (21 of 22), the skew over flops
and SRAM clock pins, which is open in ``tb/pending``, and ``make signoff``
ended with exit status 0. Its hand-off views took the parasitics of the
flow's own single-corner extraction, because the hand-off looked only at the
base level's sign-off folder. That was fixed after the run (commit 754cd55),
and ``make handoff`` of the fixed commit on S18's database rebuilt the views
from the frame close level's extraction (runs/S18_handoff_manifest.txt). The run record is "Frame close: the
metal-only change of release 1.2".

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* Function. Each expander's ``frame_open`` register clears in the cycle in
  which ``fail`` is set. A WAIT that ends ready, a lane with no frame open,
  and PARALLEL, I2C and JTAG lanes behave as before. A SHIFT right behind the
  failed descriptor still shows no cycle of CS_n high, as after a SHIFT with
  ``end``.
* Layout. Four spare ``mux2_2`` cells, one beside each expander, sit ahead of
  the ``frame_open`` registers' functional D pins. No cell is added, moved,
  removed or resized (sign-off's ``cells_added``, ``cells_removed``,
  ``cells_resized`` and ``cells_moved`` are 0). The 16 nets of the change
  were routed on met1 to met3, and the router moved 18 other nets on met1 to
  met3 beside them (``nets_rerouted`` 35). The masks that change are
  li1, mcon, met1, via, met2, via2 and met3. met4, via4 and met5, the base
  layers, fill, pins, outline and clock tree are unchanged (sign-off's
  ``frozen`` check).
* Verification. The bench's twelfth run, ``frame_close``, and a model that
  keeps both idle sets where a WAIT's outcome is decided at run time.
  Release 1.1's RTL fails the new run. Mutants and coverage on the patched
  RTL are at least 1.1's (doc/verification.rst, Release 1.2: frame close).
* Clock skew. The specification now states which sinks the 0.6 ns
  ``clk_core`` skew target covers (the flops and the SRAM clock pins), and
  the clock report measures them. Release 1.1's tree, which 1.2 keeps,
  misses it at 0.622 ns (see Known limits).
* README. Cut to the design, the picture, the status, the targets, what is
  open and the commands, with the history moved here and to the run records.

Sign-off figures of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless named)
     - 1.1, S16
     - 1.2 base level, S18
     - 1.2 frame close, S18
   * - Setup at ss, func / shift (ns)
     - +0.267 / +21.850
     - +0.267 / +21.850
     - +0.267 / +21.850
   * - Hold at ss, func / shift (ns)
     - +0.255 / +0.261
     - +0.255 / +0.261
     - +0.253 / +0.261
   * - Hold at ff, func / shift (ns)
     - +0.056 / +0.054
     - +0.056 / +0.054
     - +0.056 / +0.054
   * - Cells added, removed, resized, moved
     - n/a
     - n/a
     - 0, 0, 0, 0
   * - Nets routed (``nets_rerouted``)
     - n/a
     - n/a
     - 35 (16 of the change, 18 moved, by the stage's own count)
   * - Wire length (um), vias
     - 1,771,940, 262,184
     - 1,771,940, 262,184
     - 1,772,304, 262,206
   * - Synthesized cells, placed cells
     - 28,687, 32,924
     - 28,687, 32,924
     - 28,749, 32,924
   * - Lines, branches covered
     - 99.56%, 96.52%
     - 99.56%, 96.52%
     - 99.56%, 96.86%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Power at tt (mW)
     - 84.66
     - 84.66
     - 84.66
   * - IR drop, worst rail
     - 0.32%
     - 0.32%
     - 0.32%
   * - clk_core skew, flops and SRAM pins (clock report)
     - 0.622 ns
     - 0.622 ns
     - 0.622 ns
   * - ``clock_skew_ns`` (no bar)
     - 0.615 ns
     - 0.615 ns
     - 0.615 ns

Sign-off's ``nets_rerouted`` counts 35 where the stage's comparison of every
wire finds 34 (16 and 18); how sign-off counts was not read.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* The frozen target that only the change's nets be routed is not met: the
  router moved 18 other nets (13 signal nets and 5 clock nets, all on met1
  to met3) to reach the spare pins. Holding every other net as special
  wiring left violations that the router could not clear and crashed it
  (trials F2 and F3). A scratch session from the DEF with the routed nets
  spliced back into the database is the next attempt.
* The ``clk_core`` skew over flops and SRAM clock pins is 0.622 ns against
  0.6 ns, listed in ``tb/pending``; the fix changes the base tree.
* A test program that needs CS_n high between a failed transfer and the
  next SHIFT must put a HOLD between them.
* The limits of 1.1 below that a metal-only change cannot touch stay: 193
  diodes on nets that need none, the Gray-bus spread of 1.255 ns from
  shift-mode hold padding, and the port window's 0.03 ns at each end.

Release 1.1
-----------

Release 1.1 is commit b41bab1 (b41bab1d53b299ece9d3dc59e9bdb42a9117b93a).
It keeps release 1.0's RTL, constraints, floorplan, power grid, placement
and clock tree, and changes the flow after the clock tree (flow 1.1, the
default ``make signoff``). Run S16, the release run, is ``make signoff`` of
that commit in one uninterrupted run, from a clean checkout with an empty
home folder and an empty build folder, with ``--record``: it gave
``SIGNOFF PASS`` with 28 checks passed and ``tb/pending`` empty, and every
one of the project's own checks passed (scan shift 9 of 9, four-state 12
of 12, Gray buses 16 of 16, clock report 18 of 18, port timing 10 of 10,
known-risk figures 3 of 3, floorplan 69 of 69, hand-off views with 29
files). It took 96 minutes, with another whole run on the machine for
its first hour. The record is the run record "Area and margin recovery for
release 1.1", section "Release runs (S11 to S16)". Release 1.0 stays
buildable with ``make signoff PAE_FLOW=1.0``.

Two other whole runs stand behind the release. S15, ``make signoff
ECO_ACCESS_RESTART=1`` of the commit before it (dcd09a6) from a clean
checkout, gave the same final database and the same figures. S11, ``make
signoff`` of commit 081124d, the 1.1 flow without the restart, also passed
as a whole, in 202 minutes and with 609 diodes. S12 to S15 ran beside and
after it. ``make signoff ECO_ACCESS_RESTART=0`` still runs 081124d's flow.
After S16, ``signoff run --release`` on S16's database gave ``SIGNOFF
PASS`` with 29 passed, and ``signoff lock`` gave ``LOCK PASS``.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Antenna diodes. The repair on the global routes inserts no diode and
  uses jumpers at a 5% ratio margin measured on this design, SRAM inputs
  driven from more than 100 um get a buffer beside the pin, diodes come
  only from the repair on the detailed routes, and a first ECO round takes
  the diodes off every net that keeps the rules without them. The routed
  database carries 504 diodes against 3,622.
* Electrical repair ahead of routing. Slew, capacitance and fan-out are
  repaired at both corners after global routing, so the base routed
  database has no electrical miss and the electrical ECO round, with its
  whole reroute, is gone. S8's base database had 209 slew and 16
  capacitance misses at ss. 1.1's base database is S10's (the same
  checksum), on which ``signoff run --only electrical`` passed 19 of 19.
* Hold. Hold is repaired after global routing in both modes, and a hold
  round after routing, with each corner extracted on the kit's rules,
  repairs the capture inputs that shift mode times against ``clk_core``.
* Port registers. A ports round moves late port registers to earlier clock
  leaves on an extraction of the routed database (in S16 the completion
  fail flags ``u_ingress.cpl_fail[1]`` and ``[3]``).
* ECO routing. The rounds are ``diodes``, ``root``, ``ports`` and ``hold``.
  A round whose router call stops on ``DRT-1231`` runs again with that
  pin's net rerouted, so each round routes only what it changed; in S16
  the four rounds took 34 minutes.
* Design review. Of the findings on release 1.0, G2 (electrical repair
  ahead of routing), G3 (hold at ff at least +0.040 ns in both modes), G4
  (releases named by their commit) and G5 (power as sign-off counts it)
  are closed, and G1's count target (at most 1,000 diodes) is met.
* Known risks. The sign-off analysis of the known risks was run again on
  S16 (``make risk-report``).

Sign-off figures of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from S16; the README's target table gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - S16, release 1.1
     - S8, release 1.0
   * - setup at ss, func and shift
     - 0
     - +0.267 ns, +21.85 ns
     - +0.072 ns, +21.90 ns
   * - hold at ff, func and shift
     - 0
     - +0.056 ns, +0.054 ns
     - +0.021 ns, +0.021 ns
   * - clk_core insertion at the port registers
     - 3.0 to 3.4 ns
     - 3.032 to 3.369 ns
     - 3.065 to 3.383 ns
   * - clk_core skew over the 5,111 flip-flops (clock report)
     - 0.6 ns
     - 0.548 ns
     - 0.515 ns
   * - sign-off's ``clock_skew_ns``, which also covers sinks that the
       clock report leaves out
     - no bar in sign-off
     - 0.615 ns
     - 0.587 ns
   * - Gray buses, worst delay and spread at ss
     - 10 ns, 2.0 ns
     - 2.212 ns, 1.255 ns
     - 1.29 ns, 0.47 ns
   * - static IR drop, VSS and VDD
     - 3% per rail
     - 0.32%, 0.31%
     - 0.32%
   * - die
     - 1.5:1, at most 4,190,000 um2
     - 2481.7 x 1661.9 um
     - 2481.7 x 1661.9 um
   * - cells without fill, taps and macros
     - about 29,000 synthesized
     - 32,924, of which 504 antenna diodes
     - 35,248, of which 3,622 antenna diodes
   * - diodes on nets that keep the antenna rules without them
     - none, at most 1,000 diodes in all (design review, G1)
     - 193 on 58 nets
     - 2,492 on 325 nets
   * - slew and capacitance misses before any ECO round, ss
     - none
     - none
     - 209 and 16
   * - standard-cell area, utilization
     - 46% at the start
     - 357,913 um2, 47.50%
     - 355,054 um2, 47.43%
   * - power, workload at tt
     - none
     - 84.66 mW, 36.50 mW of it in the six SRAMs
     - 84.46 mW, 36.50 mW in the SRAMs
   * - ``make signoff`` duration
     - none
     - 96 minutes, another whole run beside it for the first 60
     - 106 minutes

Both releases have the same die (4,124,387 um2), placement and clock tree.
Synthesis gives 28,687 standard cells at ``SCOREBOARD_DEPTH`` 48 (Yosys
counts 28,693 with the six SRAMs). The routed count without fill, taps and
macros adds the buffers, the clock tree and the antenna diodes.

Sign-off counts each SRAM at its Liberty power on the workload (2.32 mW for
a lane queue, 1.61 mW for a timing-set SRAM in S16) and adds the 4 mW per
SRAM of the limits on top. The IR drop is computed at that same power, so
it is conservative against the specification's 4 mW per SRAM. By group,
S16's 84.66 mW is 22.29 mW in the clock network, 21.70 mW in sequential
cells, 4.16 mW in combinational cells and 36.50 mW in the macros (S8:
22.28, 21.74, 3.93 and 36.50 of 84.46 mW).

The hand-off views were rebuilt by ``make handoff`` from S16's database;
their manifest is ``runs/S16_handoff_manifest.txt``. The layout picture
``runs/routed.png`` is S16's, drawn by ``make picture``
(scripts/layout_boxes.tcl and scripts/layout_picture.py).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* 193 of the 504 diodes sit on 58 nets that keep the antenna rules
  without them (runs/S16_antenna_survey.txt), so G1's second target is not
  met. On 53 of those nets the diodes round took the diodes off, the new
  route broke a rule, and the repair after routing put diodes back and
  routed the net once more, a route that needs none. Four attempts are
  recorded. Removing diodes without routing their nets again would be the
  next attempt.
* The shift-mode hold repair after global routing puts delay cells on Gray
  pointer bits (1.23 ns on bit 3 of lane 1's write pointer), because in
  shift mode the crossing is a same-clock path. Every bus stays within its
  budgets, but the worst spread is 1.255 ns against the 2.0 ns budget
  (0.47 ns in 1.0). The synchronizers' first stages, on no scan chain,
  should be kept out of that repair.
* The ``clk_core`` port window is met with about 0.03 ns at each end
  (3.032 and 3.369 ns). The vector registers set the bottom, and
  ``u_ingress.beat[2]`` and ``cpl_fail[0]`` set the top with no earlier
  clock leaf within 400 um.
* Hold at ff (+0.056 ns in func, +0.054 ns in shift) comes from the hold
  round after routing. Shift mode times the capture inputs against
  ``clk_core``, and no repair before routing sees them.
* The ``clk_core`` skew target is missed. Over the flops and the SRAM clock
  pins, which the target covers (specification, Clock insertion), S16 gives
  0.622 ns against 0.6 ns: the lane 2 queue SRAM's clock pin sits behind
  five delay buffers of the tree builder and arrives 0.073 ns after the
  latest flop. Over the flops alone it is 0.548 ns. Sign-off's own
  ``clock_skew_ns`` (0.615 ns, no bar) is set by two lockup latches in
  shift. Every pair is timed and met. The miss stands in ``tb/pending``;
  its fix changes the base tree.
* Per-net layer assignment of long nets, asked for in G1, is not done,
  because the installed global router has none.
* SRAM timing and power rest on the kit's typical-only views, scaled to
  each corner, so every figure that involves an SRAM is an estimate.

Release 1.0
-----------

Release 1.0 hands ``ullswater_pae``, the arbitration engine of one 64-pin
quadrant, to chip integration as a hardened sky130hd block at 83.3 MHz with
six SRAM macros. Release 1.0 is commit c287db9
(c287db914ee9c90a5eeb2aeb72b46ac2b2c1a337). A clone may carry a local tag
for it, but the commit is what identifies the release. Run S8, the release
run, is ``make signoff`` of that commit in one uninterrupted
run, from a clean checkout with an empty home folder and an empty build
folder: it gave ``SIGNOFF PASS`` with 28 checks passed and nothing
pending, and every one of the project's own checks passed. Its figures
equal those of run S7, the first ``SIGNOFF PASS``, line by line (runs
record "Routing closure", section "The release run (S8)"). The design
content of c287db9 is that of commit a072b5c, which S7 built; the commits
between them change documents, run records and the hold round's script,
which ``make signoff`` does not run. Of the later commits, b33ceb4 moved
the ECO rounds' antenna loop into a procedure shared with the hold round,
and run S9, the whole of ``make signoff`` of b33ceb4, gave S8's verdict
and figures again; the others change documents, run records and the hold
round.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes every view into ``build/handoff`` with a manifest
of checksums. The manifest of S8's views is kept in
``runs/S8_handoff_manifest.txt``. A later whole run, S9, wrote views with
the same checksums except for the GDS and the three SPEF files, which
carry the date they were written; apart from those dates they were the
same (runs record "Routing closure", S9).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS and abstract LEF
     - the routed block, pins on their edges, met1 to met4 obstructions,
       supply pins on met5
   * - netlists
     - with and without physical cells
   * - Liberty
     - one view each at ss, tt and ff, compared with the port summary
   * - SPEF
     - sign-off's extraction at each corner
   * - SDC
     - ``func`` and ``shift``, resolved so that no procedure of the sign-off
       tool is needed, each read back into a fresh timing session
   * - port timing summary
     - setup and hold slack of every interface at each corner
   * - scan description
     - each chain's ports, length and order, the lockup latches and the
       shift conditions

The documents that go with it are the specification, the interface
document, the design review, the ordering-protocol models (``make model``),
the integration notes, the verification plan with the reference model and
the self-checking testbench, and the sign-off analysis of the known risks.
The release also carries the constraints of both modes, the flow to a
routed GDS with the floorplan, power grid, scan chains, clock trees, SRAM
interface registers and spare cells of the plan, the ECO stage on the
routed database and ``make signoff``. The layout picture of S8 is
``runs/S8_routed.png``.

Sign-off figures
~~~~~~~~~~~~~~~~

Every figure is from S8, and each equals S7's. The README's target table gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - S8
   * - setup at ss, func and shift
     - 0
     - +0.072 ns, +21.90 ns
   * - hold at ff, func and shift
     - 0
     - +0.021 ns, +0.021 ns
   * - clk_core insertion at the port registers
     - 3.0 to 3.4 ns
     - 3.065 to 3.383 ns
   * - clk_core skew over the flip-flops (clock report)
     - 0.6 ns
     - 0.515 ns
   * - Gray buses, worst delay and spread
     - 10 ns, 2.0 ns
     - 1.29 ns, 0.47 ns
   * - static IR drop
     - 3% per rail
     - 0.32%
   * - die
     - 1.5:1, at most 4,190,000 um2
     - 2481.7 x 1661.9 um
   * - power, workload at tt
     - none
     - 84.5 mW, counted as in the specification (Power)

Known limits
~~~~~~~~~~~~

SRAM timing and power rest on the kit's typical-only views, scaled to each
corner, so every figure that involves an SRAM is an estimate. Setup at ss
(+0.072 ns on the lane 0 queue's head-take path), hold at ff (+0.021 ns)
and the top of the port window (3.383 ns against 3.4) are met with little
margin. The block holds about 29,000 synthesized cells where the
requirements expected about 35,000, because the plan's units at full size
need no more (Ullswater-PAE specification, Scoreboard size). No logic was
added to reach a size.

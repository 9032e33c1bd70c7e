Runs
====

One row per flow run that decided something. WNS and TNS are setup at the slow
corner (ss, 1.60 V, 100 C) in ``func``, hold is the worst hold slack at the
fast corner, both from the flow's own report of that stage with clocks ideal
before the tree. Overflow is global-route overflow, DRC the detailed router's
count. Cells are the synthesized count, area the standard-cell area at the
stage reached.

.. list-table::
   :header-rows: 1
   :widths: 7 17 14 9 9 9 9 8 18

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - P1
     - stub of the top with the six macros
     - global placement
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - floorplan only
   * - P2
     - first full RTL, scoreboard depth 32
     - detailed placement
     - +0.84
     - 0.00
     - not recorded
     - not run
     - not run
     - 24,716 cells
   * - P3
     - commit efdce62, depth 48
     - detailed placement
     - +1.199
     - 0.00
     - +0.147
     - not run
     - not run
     - 28,727 cells; 322,821 um2 scan-mapped at the floorplan
   * - C1
     - P3 placement
     - clock tree (exploratory)
     - see record
     - see record
     - see record
     - not run
     - not run
     - clk_core insertion 3.45 to 3.62 ns, skew 0.80 ns
   * - P4
     - P3, chains end on reset flops
     - detailed placement
     - +1.199
     - 0.00
     - +0.147
     - not run
     - not run
     - 8 chains, 8 lockup latches
   * - C2
     - P4 placement
     - clock tree, clock on the lane muxes
     - not recorded
     - not recorded
     - lanes 7.6 ns late in shift
     - not run
     - not run
     - rejected
   * - C3
     - P4 placement
     - clock tree, mux input enabled
     - not recorded
     - not recorded
     - shift hold met
     - not run
     - not run
     - rejected, clk_core 4.1 ns late
   * - C5, C6
     - P4 placement
     - clock tree, one tree or clusters of 50
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - rejected, skew 1.5 and 0.93 ns
   * - C10
     - P4 placement
     - clock tree, own root and test branch
     - +0.99 (after R1 repair)
     - 0.00
     - +0.05; shift +0.005
     - not run
     - not run
     - ports 3.17 to 3.36 ns, skew 0.55 ns
   * - R1
     - C10
     - global route
     - +0.987
     - 0.00
     - +0.050
     - 0
     - 19,020 after two passes, stopped
     - see record
   * - R2
     - R1
     - detailed route, marker file after two passes
     - n/a
     - n/a
     - n/a
     - 0
     - 32,606, 19,020, 17,489 after three passes
     - 76% of markers in the scheduler's block
   * - P5
     - P4 settings, density 0.35
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 10
     - not run
     - rejected, clk_core 3.47 ns at a port register
   * - R3
     - C10, met1 0.6 and met2 0.45
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - not cleared in 30 extra iterations
     - not run
     - rejected
   * - P6
     - P4 settings, routability-driven placement
     - detailed route, two passes
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 27,265, 14,161
     - not taken, clk_core 3.52 ns at a port register
   * - R4
     - C10, global route as R1
     - GDS, router stopped after three passes
     - -0.393 (S1)
     - -1.004 (S1)
     - +0.013; shift +0.003 (S1)
     - 0
     - 17,489 (router); 4,017 (sign-off drc)
     - 381,920 um2 of cells, 47% of the core
   * - S2
     - clean clone of commit 951cfed
     - ``make signoff``, GDS and every check
     - -0.393
     - -1.004
     - +0.013; shift +0.003
     - 0
     - 4,017 (sign-off drc)
     - the R4 database again, same checksum
   * - V1
     - R4's placement (efdce62), met4 straps every 108.56 um, scheduler
       cells padded
     - router stopped after three passes
     - +0.040 (global route)
     - n/a
     - +0.05 margin met
     - 0
     - 12,052 (router)
     - R4's cells
   * - V2
     - 223b431, distance-counting scoreboard, from synthesis
     - router's first pass, then stopped
     - see V3
     - n/a
     - n/a
     - 0
     - 16,978 (router, first pass)
     - 28,693 cells, 265,000 um2 synthesized
   * - V3
     - V2's placement, clock tree without the single-load buffer
     - clock tree
     - +0.917 (tree step)
     - 0
     - +0.050
     - not run
     - not run
     - as V2
   * - S3
     - ``make signoff`` after 8f9efb2 (RTL 223b431), from the clock tree on
     - GDS and every check
     - +0.167
     - 0
     - +0.029; shift +0.029
     - 0
     - 0 (router); clean (sign-off drc)
     - 354,360 um2 of cells, 47% of the core
   * - S4
     - S3's database, ``signoff run --record``
     - every check again
     - see S3
     - see S3
     - see S3
     - 0
     - see S3
     - as S3
   * - S5
     - S3 after the ECO stage (root buffer, two antenna diodes), commit
       1f15354
     - GDS and every check, ``--record``
     - see closure record
     - see closure record
     - see closure record
     - 0
     - 0 (ECO router)
     - as S3 and three cells
   * - S6
     - clean checkout of commit 83722d4, empty home folder
     - ``make signoff``, ``--record``
     - +0.168
     - 0.00
     - +0.020
     - 0
     - 0
     - 28,687 cells, S3's netlist exactly
   * - S7
     - clean checkout of commit a072b5c over S6's flow stages
     - ``make signoff`` with the slew and capacitance round, ``--record``,
       ``SIGNOFF PASS``
     - +0.072
     - 0.00
     - +0.021
     - 0
     - 0 (ECO reroute)
     - 35,248 placed cells, 355,054 um2
   * - S8
     - clean checkout of commit c287db9, empty home folder, the release run
     - the whole of ``make signoff`` in one uninterrupted run, ``--record``,
       ``SIGNOFF PASS``
     - +0.072
     - 0.00
     - +0.021
     - 0
     - 0 (ECO reroute)
     - 35,248 placed cells, 355,054 um2
   * - S9
     - clean checkout of commit b33ceb4, empty home folder
     - the whole of ``make signoff``, ``--record``, ``SIGNOFF PASS``, S8's
       figures
     - +0.072
     - 0.00
     - +0.021
     - 0
     - 0 (ECO reroute)
     - 35,248 placed cells, 355,054 um2
   * - H3
     - working tree at commit 75c10cf, a copy of S8's database
     - the hold round with antenna rounds, then ``signoff run``,
       ``SIGNOFF PASS``; not part of ``make signoff``
     - +0.254
     - 0.00
     - +0.040
     - 0
     - 0 (ECO reroute)
     - 35,281 placed cells
   * - Z3E
     - working tree, flow 1.1 with a 0.10 ns hold margin, from S8's tree
     - diode and root rounds, then ``signoff run``: ``SIGNOFF FAIL`` on
       one capacitance pin (67.96 fF against 63.18) and the record
     - +0.233
     - 0.00
     - +0.033
     - 0
     - 0 (ECO reroute)
     - 32,560 placed cells, 697 diodes
   * - S10
     - clean checkout of commit c6f62f3 (flow 1.1), empty home folder
     - the whole of ``make signoff``, ``--record``, ``SIGNOFF PASS``; the
       clock report's port window failed (3.426 ns against 3.4)
     - +0.195
     - 0.00
     - +0.037
     - 0
     - 0 (ECO reroute)
     - 32,967 placed cells, 357,941 um2, 558 diodes
   * - H4
     - working tree, a copy of S10's database
     - the hold round, then ``signoff run``: 29 passed, ``record`` failed
       against S8's figures; not part of ``make signoff``
     - +0.254
     - 0.00
     - +0.050
     - 0
     - 0 (ECO reroute)
     - 5 delay cells added
   * - Q1
     - working tree, a copy of S10's database
     - the ports round, then six sign-off checks (passed) and the clock
       report (18 of 18); not part of ``make signoff``
     - +0.307
     - 0.00
     - +0.037
     - 0
     - 0 (ECO reroute)
     - 2 registers moved, 9 diodes added
   * - E1
     - working tree, a copy of S10's database
     - global and detailed routing opened with no change (stopped on
       DRT-1231)
     - n/a
     - n/a
     - n/a
     - 0
     - stopped
     - no change
   * - E2
     - working tree, a copy of S10's database
     - as E1, with the net at the DRT-1231 pin destroyed first
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (from 106)
     - no change
   * - E3
     - commit 6c194e8, a copy of S10's database
     - the ports round with its restart after DRT-1231
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (from 134)
     - 2 registers moved, no diode
   * - E4
     - working tree, a copy of S10's database
     - as E2, pin access after global routing is opened (stopped in the
       first pass)
     - n/a
     - n/a
     - n/a
     - 0
     - over 10,000 in the first pass
     - no change
   * - H5
     - commit 445ca5d, a copy of S10's database
     - the hold round with the kit's corner rules, stopped after its
       repair
     - +0.195
     - 0.00
     - +0.035 before
     - n/a
     - not run
     - 7 hold buffers placed
   * - H6
     - commit 44010dc, a copy of S10's database
     - the hold round with pin access first and the restart
     - +0.195
     - 0.00
     - +0.052
     - 0
     - 0 (from 228)
     - 7 delay cells, no diode
   * - S11
     - clean checkout of commit 081124d (flow 1.1 the default), empty home
       folder, the first whole run with the ports and hold rounds
     - the whole of ``make signoff`` in one uninterrupted run, ``--record``,
       ``SIGNOFF PASS``, every project check passed
     - +0.271
     - 0.00
     - +0.049
     - 0
     - 0 (ECO reroute)
     - 33,024 placed cells, 358,128 um2, 609 diodes
   * - S12
     - clean checkout of commit f73ecc8 (081124d's flow with the hold round
       before the ports round), empty home folder
     - the whole of ``make signoff``, ``--record``, ``SIGNOFF PASS``, every
       project check passed
     - +0.271
     - 0.00
     - +0.050
     - 0
     - 0 (ECO reroute)
     - 33,017 placed cells, 358,118 um2
   * - S13
     - clean checkout of commit c741407 (081124d's flow with
       ``ECO_ACCESS_RESTART=1`` the default), empty home folder
     - the whole of ``make signoff``, ``SIGNOFF FAIL`` (21 passed): the
       hold round's delay cells shared their names with their nets
     - not read
     - not read
     - not read
     - 0
     - 0 (ECO, incremental)
     - 504 diodes after the diodes round
   * - S14
     - clean checkout of commit dcd09a6 (081124d's default flow), empty home
       folder
     - the whole of ``make signoff``, ``--record``, ``SIGNOFF PASS``, every
       project check passed, S11's figures and final database again
     - +0.271
     - 0.00
     - +0.049
     - 0
     - 0 (ECO reroute)
     - 33,024 placed cells, 358,128 um2, 609 diodes
   * - S15
     - clean checkout of commit dcd09a6 with ``ECO_ACCESS_RESTART=1``,
       empty home folder
     - the whole of ``make signoff``, ``--record``, ``SIGNOFF PASS``, every
       project check passed, 88 minutes
     - +0.267
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,924 placed cells, 357,913 um2, 504 diodes
   * - S16
     - clean checkout of commit b41bab1 (the restart the default of flow
       1.1), empty home folder, the release run of 1.1
     - the whole of ``make signoff`` in one uninterrupted run, ``--record``,
       ``SIGNOFF PASS``, every project check passed, 96 minutes
     - +0.267
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,924 placed cells, 357,913 um2, 504 diodes
   * - F1 to F4
     - release 1.2's frame close stage on S16's database (S16 clone)
     - the change routed; F2 and F3 not converged, F4 kept
     - n/a
     - n/a
     - n/a
     - 0
     - F4: 0 (16 nets, 18 others moved)
     - 32,924 placed cells, no cell added or moved
   * - T1
     - F4's database, the patched RTL's synthesis, release 1.1's model
     - ``signoff run`` of the frame close level, ``SIGNOFF FAIL`` on the
       bench (cases from 1.1's model) with every layout and logic check
       passed
     - +0.267
     - 0.00
     - +0.054
     - 0
     - 0
     - 32,924 placed cells, 357,913 um2
   * - S17
     - clean checkout of commit 5cb9497 (frame close stage, 1.1's model),
       empty home folder
     - the whole of ``make signoff``, ``--record``: base level ``SIGNOFF
       PASS``, frame close level ``SIGNOFF FAIL`` on the bench only, 124
       minutes beside S18
     - +0.267
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,924 placed cells, 357,913 um2, 504 diodes
   * - S18
     - clean checkout of commit 28a9152 (release 1.2), empty home folder,
       the release run of 1.2
     - the whole of ``make signoff`` in one uninterrupted run, ``--record``,
       ``SIGNOFF PASS`` at both levels, every project check passed but the
       listed clock skew, 118 minutes
     - +0.267
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,924 placed cells, 357,913 um2, 504 diodes

   * - S19
     - clean checkout of commit d0afee3 (repaired RTL, SRAM branch step),
       empty home folder, then continued at 658ab0e
     - ``make signoff`` stopped in the ports round (a top-level return when
       no port register was late); continued, base level ``SIGNOFF PASS``,
       vector ports 2.938 ns under the window, frame close stage stopped on
       a met4 jog, then ``SIGNOFF FAIL`` on ``frozen`` layer met4 and, with
       met4 allowed, ``SIGNOFF PASS``
     - +0.075
     - 0.00
     - +0.052
     - 0
     - 0
     - 28,546 synthesized cells
   * - S20
     - clean checkout of commit 92a3c1b (port leaf step), empty home folder
     - the whole of ``make signoff``, ``--record``: base level ``SIGNOFF
       PASS``, frame close level ``SIGNOFF FAIL`` on ``frozen`` met4 only,
       clock report 22 of 22 on both databases, 115 minutes
     - +0.343
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,579 placed cells, 481 diodes
   * - S21
     - clean checkout of commit 29e34a1 (release 1.3), empty home folder,
       the release run of 1.3
     - the whole of ``make signoff`` in one uninterrupted run, ``--record``,
       ``SIGNOFF PASS`` at both levels, every project check passed, exit
       status 0, 104 minutes; databases with S20's checksums
     - +0.342
     - 0.00
     - +0.054
     - 0
     - 0 (ECO, incremental)
     - 32,579 placed cells, 481 diodes

CI1 is the continuous-integration script run on a clean clone of commit
46c0b0b with an empty home folder: lock, design, bench and mutants in 213 s
beside the flow through placement in 884 s (synthesis again 28,727 cells,
the same core), then the early sign-off checks (exceptions, constrained, sdc,
taps) in 136 s and the floorplan check (56 items) in 7 s. Every step passed,
18 minutes in all. CI2 repeated it on commit f620dce, with coverage added to
the function step: function 294 s, placement 1117 s beside it, early and
floorplan checks after, every step passed (14 of 14). CI3 ran it on commit
f3dd35d, with the new scan stitching and clock scripts: 14 of 14 passed.
CI4 ran it on commit 2bf706a, beside a clean ``make signoff``: function
272 s, placement 1067 s beside it, early checks 144 s, floorplan checks
73 s, 14 of 14 passed in 25 minutes. CI5 ran it on commit 8f9efb2, with the closure flow's
placement (SRAM registers, spare cells, padding): function 239 s,
placement 807 s beside it, early checks 142 s, floorplan checks 34 s,
14 of 14 passed. CI6 ran it on commit 1f15354, with the ECO stage in
``make signoff`` (CI itself stops at placement): function 248 s, placement
819 s beside it, early checks 127 s, floorplan checks 99 s, 14 of 14
passed. CI7 ran it on commit 05b3d26, the S5 records: 14 of 14 passed. CI8
ran it on commit a072b5c, the commit of S7: 14 of 14 passed. CI9 ran it
on commit d933da9, the S7 records: 14 of 14 passed. CI10 ran it on commit
c22741e, with the hold round's change: 14 of 14 passed. CI11 ran it on
commit 5ce53c5, the release records: 14 of 14 passed in 8 minutes. CI12
ran it on commit e8c4219, with the hold round's antenna rounds and its
placement check: 14 of 14 passed in 5 minutes. CI13 ran it on commit
b62e7d8, with the 1.1 flow behind ``PAE_FLOW`` and 1.0 the default: 14 of
14 passed in 10 minutes. CI14 ran it on commit f6a994b, with the ports
round and the records of S10: 14 of 14 passed. CI15 ran it on commit
dab81aa, a side-branch commit with the records of E1 to E4, H5 and H6 and
the restart's flow settings: 14 of 14 passed in 10 minutes. CI16 ran it on
commit bc421f9, release 1.1's records: 14 of 14 passed in 6 minutes. CI17 ran it on
commit 28a9152, with the frame close change's patched copy and its bench
added: 17 of 17 passed in 7 minutes (its bench 14 s). CI18 ran it on
commit 1c27eec, release 1.2's records: 17 of 17 passed. CI19 ran it on
commit 29e34a1, release 1.3: 17 of 17 passed. CI20 ran it on commit
9e5e076, the bench extended to ratios 5 to 80: 17 of 17 passed in about 7
minutes. CI21 ran it on commit e145553, the head-to-vector words and their
records: 17 of 17 passed in about 8 minutes.

The RTL was frozen at commit efdce62, the RTL of every run from P3 on. The
reports of S1 call for no RTL change: the setup misses and the clock skew
miss come from the unconverged routing, hold on the capture inputs passes
(worst lane +0.217 ns at ss and +0.620 ns at ff, port timing on S1), and the scan and four-state
checks pass. A later RTL change needs a reason from a report, a review or a
failing test. Commit 223b431 is such a change: R4's marker report puts three
quarters of the router's violations in the scheduler's block, so the
scoreboard's entries count distances instead of comparing against
broadcast lane counts. Its ports are cycle-exact to efdce62 (an induction
proof at depth 48), and the bench, mutants and coverage were run again.
The RTL is frozen again at 223b431.

S1 is the first full sign-off run, on the R4 database of commit 951cfed,
with ``--record``. Its WNS, TNS and hold figures are sign-off's, with
parasitics extracted at each corner. S2 is ``make signoff`` on a clean
clone of the same commit: the same final database, ``SIGNOFF OPEN`` with
every miss on the pending list. S6, S7 and S8 are recorded in "Routing
closure (V1 to V3, S3)": S6 repeated S3 and S5 from a clean checkout, S7 is
the first run that gives ``SIGNOFF PASS``, and S8 is the release run, the
whole of ``make signoff`` of commit c287db9 without reused stages, whose
verdict and figures equal S7's. S9 repeated S8 on a later commit whose
ECO routing procedures were reorganised. H1 to H3 are trials of the hold
round on a copy of S8's database, recorded in the same place. S10 is the
whole ``make signoff`` of the 1.1 flow, and X1 to Z3P, W1, H4 and Q1 are its
trials, recorded in "Area and margin recovery for release 1.1"; Z3E is
the one of them that ran every sign-off check. Q1 is the ports round
on a copy of S10 (called P1 in one commit message; P1 above is the first
placement). E1 to E4, H5 and H6 are trials of the ECO rounds' routing and
of the hold round's extraction, recorded in the same place; their WNS and
hold figures are the round's own extraction, not sign-off's. The WNS,
TNS and hold figures of S6 to S9 and H3 are sign-off's. S16 is the release
run of 1.1, and S11 to S15 the whole runs before and beside it, recorded in
"Area and margin recovery for release 1.1", section "Release runs (S11 to
S16)"; their WNS, TNS and hold figures are sign-off's. F1 to F4, T1, S17 and S18 are recorded in "Frame close: the metal-only
change of release 1.2"; S18 is the release run of 1.2; S17 built the change before its model and bench
patch was in, and its base level repeated S16 (the same final database
checksum). S19 to S21 are recorded in "Function repairs and the SRAM clock branch";
S21 is the release run of 1.3.

The records beside this table are "First placement (P1 to P3)", "First
clock tree (C1)", "The project's own checks on C1 and their bad inputs",
"Clock trees, scan ends and first route (P4, C2 to C10, R1)" and "Detailed
routing and the first full sign-off runs (R2 to R4, P5, P6, S1, S2)" and
"Routing closure (V1 to V3, S3)". Figures of
C10 and R1 are from the project's checks on placement estimates after global
routing.

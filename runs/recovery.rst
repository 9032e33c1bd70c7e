Area and margin recovery for release 1.1 (X1 to Z3P, S10, H4, Q1)
==================================================================

Release 1.0 (commit c287db9, run S8) carried 3,622 antenna diodes in 35,248
cells, 209 slew and 16 capacitance misses on its routed base database that
an ECO round rerouting the whole design had to mend, and hold at ff of
+0.021 ns in both modes. This record follows the three causes, the trials
that were judged at global routing and on routed copies, and S10, the whole
``make signoff`` run of the 1.1 flow. S10 gave ``SIGNOFF PASS`` and met
the diode and electrical targets, but the project's clock report put the
descriptor and completion registers 0.026 ns past the port window, so 1.1
is not released and 1.0 stays the default flow (``PAE_FLOW=1.1`` builds
the new one). Trials start from S8's clock-tree
database (``4_cts.odb``, identical in every rebuild) in flow variants of
their own, so each differs from S8 only in what comes after the tree.

Antenna diodes (G1)
-------------------

``make antenna-survey`` (flow/scripts/antenna_survey.tcl,
scripts/antenna_survey.py) lists every net that carries diodes, with its
loads, driver, detailed and global wire length, and whether it breaks a rule
once its diodes are disconnected. The wires to the diode pins stay in that
check, so it counts a little more metal than the net needs. On S8's
signed-off database:

::

    Antenna survey S8 signed-off database
      diode cells: 3622, of which 0 on no signal or clock net
      diodes on signal and clock nets: 3622 on 483 nets
      nets that break a rule with their diodes off (detailed routes): 158, carrying 1130 diodes
      nets with diodes that break no rule without them: 325, carrying 2492 diodes

On S8's base database, against the global-route guides of the same run, the
detailed routes ran 0.928 times the global length in total over the nets
with diodes, 0.942 at the median and 1.052 at the 90th percentile. The
30% ratio margin of 1.0 therefore stood for nothing that this design
measures. By load, 123 nets into SRAM inputs carried 1,500 diodes, up to 66
on one net (``net4198``, one buf_2 driving ``u_tset.u_sram_high`` 611 um
away). The violations that remain with the diodes off sit on met3 (92
nets), met4 (30), met2 (19) and met1 (11).

Three causes follow from the survey and the flow's log.

* The global routes overstate antenna ratios. Trial X1 ran the global-route
  stage again from S8's tree and checked antennas before any repair: 475
  nets break a rule on the global routes, where 158 do on the detailed
  routes. At a 30% margin 1.0 found 673, put jumpers on 304 nets (``GRT-0302
  Inserted 365 jumpers for 304 nets``), and 1,826 diodes on the remaining
  415 in its first round, 3,357 over five rounds.
* An SRAM input is a gate of 0.06 um2 in the views, and the kit's
  ``ANTENNADIFFSIDEAREARATIO`` rises from 2,609 at 0.0225 um2 of diffusion
  to 11,600 at 22.5 um2. One diode (0.4347 um2) lifts the allowed side
  ratio from 400 to about 2,770, and each further diode by about 170. A
  wire of several hundred microns into such a pin therefore takes dozens.
* Diodes inserted after detailed routing send their nets through the
  router again, and the new route often keeps the rules without them (see
  Z1 below).

The installed ``repair_antennas`` does insert jumpers, before diodes, on
the global routes. It left 300 to 415 nets unrepaired in every trial. A
segment on met4, the top routing layer, has no layer to jump to (44 of the
475 nets broke the rule on met4), and we did not find out why it passes
over the others. A larger jumper margin did not help: Z2
(jumpers at 30%, three rounds) left 298 nets to the detailed-route repair,
Z1 (5%, one round) 306. The global router has no per-net layer range
(only ``set_routing_layers`` for every signal net and the layer
adjustments), so long nets were not moved to upper layers by net. The
electrical repair of 1.1 buffers long weak-driver nets instead (below).

Trials at global routing, each from S8's tree:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Trial
     - Change
     - Result
   * - X1
     - diodes and jumpers after global routing at a 5% margin, five rounds
     - 2,017 diodes before detailed routing; 24 slew and 1 capacitance miss
       on estimates
   * - X2, X3
     - jumpers only; electrical repair after them
     - ``EST-0104 inconsistent parasitics state`` at the first incremental
       repair after the jumpers. Repairs now come before the jumpers
   * - Y1, Y2
     - shift constraints read into a second mode of the flow's session
     - an assertion in OpenSTA while the shift SDC was read; the process
       stopped. Shift hold is repaired by case analysis instead (G3)
   * - Y3
     - repairs, then diodes at a 5% margin, one round
     - 1,168 diodes; setup at ss on estimates from +0.031 to -0.028 ns, the
       diodes' load on repaired nets
   * - Z1
     - repairs, jumpers only at 5%, diodes after detailed routing
       (four rounds)
     - 1,505 diodes after detailed routing (1,173, 207, 88, 37), on 313
       nets, of which 229 (1,088 diodes) keep the rules without them
   * - Z2
     - as Z1 with jumpers at 30%, three rounds
     - 298 nets left to the detailed-route repair against Z1's 306; stopped
       there
   * - Z3
     - as Z1 with a buffer beside each SRAM input driven from more than
       100 um (210 buffers)
     - 1,144 diodes (919, 160, 48, 17) on 301 nets, of which 222 (815
       diodes) keep the rules without them
   * - Z1D
     - Z1 with the diode round: diodes taken off the 229 nets that keep
       the rules without them, those nets routed again, then the flow's
       antenna rounds
     - first two attempts stopped with a segmentation fault in the repair's
       diode placement (``grt::RepairAntennas::setDiodeLoc``); renaming the
       kept diodes out of the repair's name range cured it, so a name clash
       is the likely cause (the tool's source was not read). 919 diodes,
       2 antenna nets left
   * - Z3E
     - Z3 with the diode round and the root round, then a whole sign-off
       run
     - 697 diodes (313 on 79 nets that need them, 384 on 90 that do not), 0
       antenna nets; every sign-off check passed but electrical (below)
   * - Z3P
     - two more diode passes on Z3E's database
     - 599 diodes after the first, 598 after the second, with 263 still on
       nets that keep the rules without them. Each pass takes the unneeded
       diodes off and the antenna rounds put about as many back on the
       rerouted nets, so further passes were dropped again

The 1.1 flow keeps Z3's buffers beside SRAM inputs, puts no diode on the
global routes, leaves diodes to the flow's repair on the detailed routes
(four rounds), and its first ECO round takes the diodes off every net that
keeps the rules without them, in one pass. The 5% jumper margin is the
measured 90th percentile of detailed over global length.

Diodes by stage, before and after:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - S8 (1.0)
     - Z3
     - Z3E
     - S10 (1.1)
   * - after global routing
     - 3,357
     - 0
     - 0
     - 0
   * - after detailed routing
     - 3,574
     - 1,144
     - 1,144
     - 833 (741, 60, 21, 11)
   * - after the ECO rounds
     - 3,622
     - not run
     - 697
     - 558
   * - of these, on nets that keep the rules without them
     - 2,492 on 325 nets
     - 815 on 222 nets
     - 384 on 90 nets
     - 324 on 106 nets
   * - antenna violations left
     - 0
     - 1 net
     - 0
     - 0

S10's diode round took 527 diodes off 195 nets, kept 306 on 76 nets, and
its antenna rounds added 202; the root round added 50 after its reroute.
The target of at most 1,000 diodes is met (558). The target that every
diode sits on a net that breaks a rule without it is not: 324 diodes on
106 nets are unneeded on the final routes. The cause is the one Z3P shows:
the repair judges a route, inserts diodes and routes the net again, and the
new route, drawn with the diodes in place, often keeps the rules without
them. Three attempts were made (the measured margin with diodes on the
global routes, X1 and Y3; diodes on the detailed routes only with SRAM
buffers, Z1 to Z3; the diode round in one and in three passes, Z1D, Z3E,
Z3P). The full survey of S10 is runs/S10_antenna_survey.txt, that of S8
runs/S8_antenna_survey.txt.

Electrical repair ahead of routing (G2)
---------------------------------------

Before: ``signoff run --only electrical`` on S8's base variant (the routed
database before any ECO round):

::

    fail slew/func/ss_100C_1v60: 209 pins over; worst u_tset.u_sram_high.u_macro/din0[12] 2.212 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 16 pins over; worst place4756/X 227.9 fF (at most 198.7)

Most of these pins sit on nets with a dozen diodes or more, which the flow's
last repair never saw. In 1.1 the repair after global routing
(flow/scripts/route_repair.tcl) runs ``repair_design`` at both corners after
the SRAM buffers and before any antenna step, so no diode of the
global-route stage comes after it. On Z1 and Z3 the base database was left
with 4 and 2 slew misses and 1 capacitance miss at ss. Z3's was one net:
``_29891_`` (nand3_1) drives 172 um by the global routes, the detailed
router ran it 268 um (130 um on met3, 131 on met4), and the pin reached
64.8 fF against 63.2. A 40% capacitance margin covers a 1.67 times longer
route, so 1.1 repairs capacitance at 40% and slew at 20%. At global routing
that margin buffers 496 nets and resizes 80 cells, and setup on estimates
rises from +0.031 to +0.115 ns at ss (trial W1, the same stage as S10's).

After: ``signoff run --only electrical`` on S10's base variant passes all
19 items, with the worst slew at ss 1.023 ns
(``g_lane[3].u_queue.u_sram.u_macro/addr0[7]``, at most 1.5). Its antenna
check found one net, ``delaynet_4_clk_core`` on met3 at
``g_lane[3].u_queue.u_sram.u_macro/clk0`` (ratio 10,397.87 against
10,305.88), which the ECO rounds clear. The slew and capacitance round has
left ``make signoff`` in 1.1.

Hold before routing (G3)
------------------------

At global routing the flow repaired hold to its 0.05 ns margin on
estimates, and sign-off found +0.021 ns. X1 measured the gap at S8's worst
endpoints: ``g_lane[2].u_expander.config_word[21]`` reads +0.0674 ns on the
global-route estimate and +0.0208 ns in sign-off, ``u_ingress.kept_data[113]``
(from ``scan_in[6]``) +0.0688 and +0.0245 ns. Z1 repaired hold to 0.10 ns
after global routing and sign-off gave +0.035 ns, now from the descriptor
inputs (``desc_data[44]`` to ``u_ingress.kept_data[108]``), a gap of
0.065 ns. 1.1 repairs to 0.13 ns.

Shift mode is repaired in the same step. A second OpenSTA mode in the
flow's session stopped the tool (Y1, Y2), so the shift mode's case analysis
(``test_mode`` and ``scan_en`` at 1) and its clock mux arcs (lane
registers on ``clk_core``) are put on the flow's constraints for one more
``repair_timing -hold`` and taken off again. The constraints are written
before and after and must be equal, or the step stops. In W1 and S10 the
functional repair inserts 75 hold buffers and the shift repair 16 more.

Run S10
-------

S10 is ``make signoff`` of commit c6f62f3 with ``--record``, in a clean
clone with an empty home folder and an empty build folder, in one
uninterrupted run of 105 minutes (S8: 106). Trials and another whole run
shared the machine for part of it. Stage times: the base flow 38 minutes,
the diode round 26, the root round 21, the final views 1, sign-off 12, the
project's checks and the hand-off 6. Both ECO rounds rerouted the whole
design: in each the router first stopped on ``DRT-1231`` at
``g_lane[2].u_expander.remaining[8]/RESET_B`` (net ``net4329``), and the
retry started from about 17,400 violations. In Z3E the root round started
from 666.

::

    SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  clk_core, descriptor and completion ports  130 registers, insertion 3.195 / 3.247 / 3.426 ns, skew 0.231 ns (target insertion 3.0 to 3.4)
    pass  clk_core, vector ports                    137 registers, insertion 3.040 / 3.062 / 3.140 ns, skew 0.099 ns (target insertion 3.0 to 3.4)
    make signoff: exit status 1

Every other project check passed: scan shift 9 of 9, four-state 12 of 12,
Gray buses 16 of 16, clock report 17 of 18, port timing 10 of 10, known
risks 3 of 3, floorplan 69 of 69, and ``make handoff`` (its manifest is
runs/S10_handoff_manifest.txt, the picture runs/S10_routed.png).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S8 (1.0)
     - S10 (1.1 flow)
   * - setup at ss, func and shift
     - +0.072 ns, +21.90 ns
     - +0.195 ns, +21.87 ns
   * - hold at ff, func and shift
     - +0.021 ns, +0.021 ns
     - +0.059 ns, +0.037 ns
   * - worst slew at ss, base database
     - 2.212 ns, 209 pins over
     - 1.023 ns, none over
   * - cells without fill, taps and macros
     - 35,248
     - 32,967
   * - antenna diodes
     - 3,622
     - 558
   * - standard-cell area
     - 355,054 um2
     - 357,941 um2
   * - utilization (sign-off's, core)
     - 47.43%
     - 47.50%
   * - die
     - 4,124,387 um2
     - 4,124,387 um2
   * - power, workload at tt
     - 84.46 mW
     - 84.64 mW
   * - static IR drop
     - 0.320%
     - 0.321%
   * - clk_core port window
     - 3.065 to 3.383 ns
     - 3.040 to 3.426 ns

The standard-cell area grew by 0.8%: 210 SRAM buffers, 496 capacitance
buffers and 91 hold buffers outweigh the 3,064 diodes that went. The
starting utilization of the floorplan check is unchanged (46.05%), since
placement is 1.0's.

Hold in shift mode stays under the 0.040 ns target: +0.037 ns from
``cap1_data[13]`` to ``g_lane[1].u_capture.buffer[14][13]`` at ff. In
shift mode the lane registers run on ``clk_core`` and the capture inputs
are timed against it, whereas the flow's constraints and the shift repair
after global routing keep those inputs on the lane clocks, so no repair
before routing sees these paths. Functional hold reached +0.059 ns. The
three attempts were the flow's own 0.05 ns (S8, +0.021), a 0.10 ns margin
with the shift case analysis (Z1 +0.035, Z3E +0.033 in shift) and 0.13 ns
(S10, +0.037 in shift).

The port window
---------------

The clock tree is 1.0's, built and balanced on estimates by
flow/scripts/post_cts.tcl, and the root round lifts every ``clk_core``
register by the same delay. Against S8 the descriptor and completion
registers came out 0.05 ns later (mean 3.247 against 3.198 ns) and the
vector registers 0.026 ns earlier (3.062 against 3.088), so the two groups
now span 3.040 to 3.426 ns, 0.386 of the 0.4 ns window. S10's clock-tree
database (``4_cts.odb``) has the same checksum as S8's, and the tree's
wires were routed again in both ECO rounds of S10, so the shift comes from
the routed clock wires. A
different root delay would move both groups together and leave 0.014 ns
in all, so it was not tried. The latest registers are the completion
fail flags, ``u_ingress.cpl_fail[3]`` on ``clkbuf_leaf_33`` and
``u_ingress.cpl_fail[1]`` on ``clkbuf_leaf_39`` (late arrival 3.597 and
3.579 ns at ss with S10's parasitics, read in a timing session of their
own), leaves inside the scheduler's block. post_cts.tcl already moves late
port registers to an earlier leaf, but it judges them on placement
estimates, where they stood inside its 3.35 ns. The fix belongs in the
tree: those registers need an early leaf judged on extracted wires, or a
place outside the scheduler's block, before the window has room for
routing differences.

Hold round on S10 (H4)
----------------------

H4 ran the post-route hold round (``make eco ECO_ROUNDS=hold``, 6
threads) on a copy of S10's final database with S10's sign-off parasitics.
It found 48 endpoints under the 0.05 ns margin at ff in shift mode and none
elsewhere, and put five ``dlygate4sd3_1`` cells between ``cap1_data[5]``,
``[7]``, ``[8]``, ``[11]``, ``[13]`` and their input buffers. The router
then rerouted the whole design again (first pass 17,465 violations) and
ended clean, with 15 diodes from its antenna round. ``signoff run`` on the
result:

::

    func  ff hold +0.0577 ns   ss setup +0.2544 ns
    shift ff hold +0.0502 ns   ss setup +21.8636 ns
    SIGNOFF FAIL ullswater_pae (not signed off): 29 passed; failed: record

``record`` fails because runs/signoff.csv holds S8's figures and the 1.1
netlist has 228 excepted endpoints against S8's 232. A hold round after
routing therefore closes G3 on S10's database. It is not in ``make
signoff``, and the project's checks were not run on H4.

Port registers on extracted wires (Q1)
--------------------------------------

flow/scripts/eco_ports.tcl measures the port registers again on an OpenRCX
extraction at ss and moves any above 3.36 ns to the nearest leaf within
400 um whose output lies between 3.05 and 3.16 ns, as post_cts.tcl does on
estimates. Q1 (named P1 in the message of commit f500661) ran it on a copy of
S10's final database (4 threads):

::

    port registers on extraction: 267, 2.995 to 3.379 ns; 2 above 3.360 ns
    u_ingress.cpl_fail\[1\]$_DFF_PN0_ moved from 3.360 ns to the leaf clkbuf_leaf_400_clk_core_root_net_regs at 3.055 ns, 265 um away
    u_ingress.cpl_fail\[3\]$_DFF_PN0_ moved from 3.379 ns to the leaf clkbuf_leaf_400_clk_core_root_net_regs at 3.055 ns, 352 um away

The router met ``DRT-1231`` at the same pin as in S10 and rerouted the whole
design, clean after its antenna rounds (9 diodes). ``signoff run --only
parasitics,clocks,slack,electrical,antenna,routing`` passed all six
(setup +0.307 ns at ss, hold +0.037 ns at ff in shift), and the project's
clock report on those parasitics passed 18 of 18:

::

    pass  clk_core, descriptor and completion ports  130 registers, insertion 3.177 / 3.240 / 3.335 ns, skew 0.158 ns (target insertion 3.0 to 3.4)
    pass  clk_core, vector ports                    137 registers, insertion 3.034 / 3.056 / 3.130 ns, skew 0.095 ns (target insertion 3.0 to 3.4)

OpenRCX reads the port registers about 0.045 ns earlier than sign-off's
extraction does (3.379 against 3.426 ns at ``cpl_fail[3]``), so the round's
3.36 ns bound stands for about 3.40 in sign-off. The vector registers keep
only 0.034 ns below them, the thinnest margin left.

Flow 1.1 now lists the rounds diodes, root, ports and hold. That order has
not run in a whole ``make signoff``; S10 ran diodes and root alone.

Routing after an ECO change (E1 to E4, H6)
------------------------------------------

Every ECO round of S10, and the ports round of Q1, rerouted the whole
design: the router's first call stopped at once on ``[ERROR DRT-1231] Pin
g_lane\[2\].u_expander.remaining\[8\]$_DFF_PN0_/RESET_B does not have
access point``, and the retry in the same session started from about
17,500 violations, the count of a route from nothing. The hold round never
met that error but routed everything too (H4: 17,465 on the first pass).
Trials on copies of S10's final database, at 4 threads:

* E1: global routing opened and closed and the router called with no
  change at all, pin access first as in the diodes, root and ports rounds.
  It stopped on the same pin, so the error comes from routing this routed
  database again, not from a round's change.
* E2: the same, with the wires of that pin's net (``net4329``, the reset
  net of lane 2's expander) destroyed before the first call. The router
  started from 106 violations and ended with none.
* E3: the ports round with ``ECO_ACCESS_RESTART=1`` (commit 6c194e8). Its
  first run stopped on DRT-1231, wrote the pin to ``access_pins.txt`` and
  ended; the ECO stage ran the round again, which rerouted ``net4329`` with
  the two moved registers' clock nets: 134 violations to none in four
  passes, no antenna violation and so no new diode (Q1: 17,565 violations
  and 9 diodes). Both runs of the round took 18 minutes together.
* E4: as E1, with pin access computed after global routing is opened, the
  hold round's order, and ``net4329`` destroyed first. The router's first
  pass went past 10,000 violations and was stopped: that order alone makes
  the router route every net again.
* H6: the hold round with ``ECO_ACCESS_RESTART=1`` (commits 72f8b7f and
  44010dc), which gives it pin access before
  its change and the other rounds' routing. Its first run met DRT-1231 and
  stopped; the second routed from 228 violations to none, with no diode
  added. By its own extraction, shift hold at ff went from +0.035 to
  +0.052 ns with 7 ``dlygate4sd3_1`` on ``cap1_data[1, 5, 7, 8, 9, 11,
  13]``, and func setup at ss stayed +0.195 ns. Sign-off was not run on H6.

A failed router call leaves the session without usable wires, which is why
a retry in the same session routes everything, and a second run of the
round from its input database does not.

Hold round on the kit's extraction rules (H5)
---------------------------------------------

Without sign-off's SPEF, the hold round extracted with the platform's one
rule file for both corners, and on S7 read setup at ss 0.095 ns better than
sign-off. Commit 445ca5d makes it extract each corner in a session of its
own with the kit's rules (the maximum rules at the slow corner, the minimum
at the fast one), as the electrical and ports rounds do. H5 ran the round
so on a copy of S10's final database and was stopped once its repair had
run:

::

    func_slow    setup    0.195 (TNS     0.000)  hold    0.260 (TNS     0.000), 0 under the margin
    func_fast    setup    4.747 (TNS     0.000)  hold    0.059 (TNS     0.000), 0 under the margin
    shift_slow   setup   21.871 (TNS     0.000)  hold    0.220 (TNS     0.000), 0 under the margin
    shift_fast   setup   23.747 (TNS     0.000)  hold    0.035 (TNS     0.000), 76 under the margin

Sign-off read the same database at +0.195 ns setup, +0.059 ns func hold
and +0.037 ns shift hold. The repair then inserted 7 hold buffers for the
76 endpoints under the 0.05 ns margin; H5's routing was not run.

Not done
--------

* The 1.1 flow is not released, and ``make signoff`` runs 1.0. The
  README's figures stay S8's. The next step is one whole ``make signoff
  PAE_FLOW=1.1`` with the four rounds, about two and a half hours here.
* Per-net layer assignment of long nets: the installed global router has
  none.
* doc/risk_analysis.rst keeps S7's and S8's figures. S10's risk report
  passed (3 of 3) but its outputs were not compared with the analysis.
* ``make signoff`` at the present commit, whose default is the 1.0 flow
  again, was not run as a whole; its 1.0 settings are those of S8 under
  the new ``PAE_FLOW`` switch.

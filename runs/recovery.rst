Area and margin recovery for release 1.1 (X1 to Z3P, S10 to S16)
================================================================

Release 1.0 (commit c287db9, run S8) carried 3,622 antenna diodes in 35,248
cells, 209 slew and 16 capacitance misses on its routed base database that
an ECO round rerouting the whole design had to mend, and hold at ff of
+0.021 ns in both modes. This record follows the three causes, the trials
that were judged at global routing and on routed copies, and S10, the whole
``make signoff`` run of the 1.1 flow. S10 gave ``SIGNOFF PASS`` and met
the diode and electrical targets, but the project's clock report put the
descriptor and completion registers 0.026 ns past the port window. Two ECO
rounds added after it, ``ports`` and ``hold``, closed the window and shift
hold on copies of S10's database (Q1, H4), and S11, the whole ``make
signoff`` of commit 081124d with those rounds, passed every check. Release
1.1 is commit b41bab1, the same flow with each round rerouting only what
it changed, and its release run is S16 (section "Release runs (S11 to
S16)"). Trials start from S8's clock-tree database (``4_cts.odb``,
identical in every rebuild) in flow variants of their own, so each differs
from S8 only in what comes after the tree.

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
   :widths: 22 14 12 12 14 13 13

   * - Stage
     - S8 (1.0)
     - Z3
     - Z3E
     - S10 (1.1 flow)
     - S11 (081124d)
     - S16 (1.1)
   * - after global routing
     - 3,357
     - 0
     - 0
     - 0
     - 0
     - 0
   * - after detailed routing
     - 3,574
     - 1,144
     - 1,144
     - 833 (741, 60, 21, 11)
     - 833, S10's base database
     - 833, S10's base database
   * - after the ECO rounds
     - 3,622
     - not run
     - 697
     - 558
     - 609
     - 504
   * - of these, on nets that keep the rules without them
     - 2,492 on 325 nets
     - 815 on 222 nets
     - 384 on 90 nets
     - 324 on 106 nets
     - 370 on 138 nets
     - 193 on 58 nets
   * - antenna violations left
     - 0
     - 1 net
     - 0
     - 0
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
Z3P). A fourth attempt kept the ECO rounds' routing to their change (the
restart after ``DRT-1231``, S15 and S16): the rounds after the diodes round
then add no diode, and 193 diodes on 58 nets remain unneeded, most of them
put back by the diodes round's own repair (section "Release runs (S11 to
S16)"). The full surveys are runs/S8_antenna_survey.txt,
runs/S10_antenna_survey.txt, runs/S11_antenna_survey.txt and
runs/S16_antenna_survey.txt.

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

Release identity (G4)
---------------------

``git tag -l`` in a clone of the landed repository prints nothing: tags
were never part of what landed, so the README's "tag ``v1.0``" named
nothing that a reader could find. The README and the release notes now name
each release by its commit: 1.0 is c287db9
(c287db914ee9c90a5eeb2aeb72b46ac2b2c1a337), 1.1 is b41bab1
(b41bab1d53b299ece9d3dc59e9bdb42a9117b93a). S11's commit, the first with
flow 1.1 as the default, is 081124d (081124d17abfa4c54ffae656916f7d915be2c9c5).
A clone may add a tag, but the commit is the reference.

Power as stated (G5)
--------------------

Release 1.0's README gave the workload power as 84.5 mW "with SRAMs at
4 mW each". Sign-off counts otherwise. In S16 its power check gives the
total as "84.66 mW on the run test=workload, mode func, corner
tt_025C_1v80" and notes:

::

    PASS  power        7 of 7 items passed
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Its per-instance table (total power column) gives each SRAM its Liberty
power on the workload:

::

    g_lane[0].u_queue.u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  2.322 mW
    g_lane[1].u_queue.u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  2.321 mW
    g_lane[2].u_queue.u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  2.321 mW
    g_lane[3].u_queue.u_sram.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  2.321 mW
    u_tset.u_sram_high.u_macro        sky130_sram_1kbyte_1rw1r_32x256_8  1.608 mW
    u_tset.u_sram_low.u_macro         sky130_sram_1kbyte_1rw1r_32x256_8  1.608 mW

The limits add 4 mW to each macro on top, so the macro group
(``macro_power_mw`` in sign-off's report) is 12.50 + 24.00 = 36.50 mW of
the 84.66 mW. The static IR drop is computed at that total, so it is
conservative against the specification's 4 mW per SRAM. By group, S16's
total is 22.29 mW clock, 21.70 mW sequential, 4.16 mW combinational and
36.50 mW macro (S8: 22.28, 21.74, 3.93 and 36.50 of 84.46 mW). The README,
the specification (Power) and the integration notes now say so.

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

Release runs (S11 to S16)
-------------------------

Release 1.1 is commit b41bab1 and its release run is S16 (below). Before
it, S11 was ``make signoff`` of commit 081124d, the 1.1 flow as the default
with the ECO rounds diodes, root, ports and hold, with ``--record``, in a
clean clone with an empty home folder and an empty build folder, in one
uninterrupted run of 202 minutes. Two other whole runs (S12, S13) and
trials shared the 15 cores for most of it, with the load up to about 20.
The figures below were read from S11's log and reports before the build
machine was replaced; the log itself is not kept. What is kept:
runs/S11_handoff_manifest.txt, runs/S11_antenna_survey.txt and the
picture runs/S11_routed.png. S14 (below) ran the same flow again to give
its reports a second time.

::

    SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed: scan shift 9 of 9, four-state 12 of 12, Gray
buses 16 of 16, clock report 18 of 18, port timing 10 of 10, known risks 3
of 3, floorplan 69 of 69, ``make handoff`` with 29 files, and ``make
signoff`` ended with exit status 0.

Stage times: base flow 49 minutes (S10's 38 on a less loaded machine),
diodes round 30, root 35, ports 40, hold 27, final views 1, sign-off 13,
the project's checks and the hand-off 7. S11's base ``6_final.odb`` has
the same checksum as S10's, so the base database, and with it the base
electrical check of G2 (19 of 19 in S10), is S10's.

Every round rerouted the whole design, as in S10 (section "Routing after
an ECO change", E1 to E4). By round:

* diodes: took 527 diodes off the nets that keep the rules without them,
  kept 306 on 76 nets, and its antenna rounds added 202 after the reroute
  (833 to 508);
* root: ``clkbuf_1`` at the root;
* ports: moved ``u_ingress.cpl_fail[1]`` and ``[3]`` (3.360 and 3.379 ns
  on OpenRCX) to a leaf within 400 um at 3.055 ns, as in Q1;
* hold: 70 endpoints under the 0.05 ns margin on its own extraction
  (shift at ff from +0.034 to +0.051 ns), six ``dlygate4sd3_1``
  (``hold5896`` to ``hold5901``) on ``cap1_data[1, 5, 7, 8, 11, 13]``.

The rounds after the diodes round added 101 diodes, ending at 609.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S8 (1.0)
     - S11 (081124d)
   * - setup at ss, func and shift
     - +0.072 ns, +21.90 ns
     - +0.271 ns, +21.86 ns
   * - hold at ff, func and shift
     - +0.021 ns, +0.021 ns
     - +0.059 ns, +0.049 ns
   * - hold at ss, func
     - not read
     - +0.246 ns
   * - worst slew at ss, signed-off database
     - 1.148 ns
     - 1.028 ns (``g_lane[3]``'s queue SRAM, ``addr0[7]``)
   * - cells without fill, taps and macros
     - 35,248
     - 33,024
   * - antenna diodes
     - 3,622
     - 609
   * - standard-cell area
     - 355,054 um2
     - 358,128 um2
   * - utilization (sign-off's, core)
     - 47.43%
     - 47.50%
   * - die
     - 4,124,387 um2
     - 4,124,387 um2
   * - wire length
     - 1.7704 million um
     - 1.7709 million um
   * - power, workload at tt
     - 84.46 mW
     - 84.65 mW (clock 22.30, sequential 21.70, combinational 4.16,
       macro 36.50)
   * - static IR drop, VSS and VDD
     - 0.320%, 0.31%
     - 0.321% (5.78 mV), 0.310% (5.57 mV)
   * - clk_core port window
     - 3.065 to 3.383 ns
     - 3.034 to 3.333 ns
   * - clk_core insertion and skew, all flip-flops (clock report)
     - 3.065 / 3.236 / 3.579 ns, 0.515 ns
     - 3.030 / 3.251 / 3.558 ns, 0.528 ns
   * - ``make signoff`` duration
     - 106 minutes
     - 202 minutes, on a shared machine

S11 met G1's count target (609 diodes) but not its second target (370 on
138 nets that need none), met G2 and G3, and took almost twice S8's time
because of the whole reroutes.

S12 is the same command on commit f73ecc8, the same flow with the hold
round before the ports round, in a clean clone beside S11. It also gave
``SIGNOFF PASS`` with every project check passing, in 200 minutes: setup
+0.2707 ns, hold at ff +0.0583 and +0.0501 ns, 33,017 cells, 358,118 um2,
84.64 mW, descriptor and completion ports 3.170 / 3.235 / 3.332 ns, vector
ports 3.030 / 3.054 / 3.128 ns. Either order passes; 081124d's order was
kept, so that hold is repaired on the moved registers.

S13 is the same command on commit c741407, 081124d's flow with
``ECO_ACCESS_RESTART=1`` as the default (the commits of E3 and H6). Its
rounds stayed incremental: the diodes round restarted once after
``DRT-1231`` and ended with 504 diodes, and the root, ports and hold rounds
added none. The ports round found four registers above its 3.30 ns bound,
moved ``cpl_fail[1]`` and ``[3]``, and left ``beat[2]`` (3.323 ns) and
``cpl_fail[0]`` (3.307 ns), which had no earlier leaf within 400 um; the clock
report still passed 18 of 18 (descriptor group at most 3.369 ns), with
Gray buses 16 of 16 and port timing 10 of 10. The hold round, with 109
endpoints under its margin, inserted 9 cells and two ``insert_buffer``
delay cells, ``eco_hold_delay5909`` and ``eco_hold_delay5910``, whose
output nets the tool named ``eco_hold_delay5909`` and
``eco_hold_delay5910`` too. The written netlist declared each name as a
wire and as a cell, so no Verilog reader took it: sign-off gave
``SIGNOFF FAIL`` with 21 passed and gatesim, equiv, rtl, structure,
crossings, power and ir failed, and the scan and four-state checks could
not compile. Commit 58f1edb gives the nets their own stem
(``eco_hold_delay_net``).

S14 is ``make signoff`` of commit dcd09a6, whose default flow is
081124d's, in a clean clone, to give S11's reports again with their logs.
It gave ``SIGNOFF PASS`` with every project check passing in 156 minutes,
beside S15 and S16. Its recorded figures (runs/signoff.csv of the clone)
equal S11's line by line, and its final database has the same checksum as
S11's, so S11's flow repeats exactly. Of the hand-off files, the GDS, the
three SPEF files and the Liberty views differ from S11's, and the rest
match. Its reports give S11's figures that the record above lacked: ports
round with two registers above its bound (``cpl_fail[1]`` at 3.360 ns and
``[3]`` at 3.379 ns, both moved), hold round with 70 endpoints under the
margin and six cells, clock report with the descriptor and completion
group at 3.177 / 3.233 / 3.333 ns and the vector group at 3.034 / 3.056 /
3.137 ns, and shift hold at ff +0.049 ns.

S15 is ``make signoff ECO_ACCESS_RESTART=1`` of the same commit dcd09a6,
with the fix of 58f1edb, in a clean clone with an empty home folder and
``--record``, beside S14. The base database is again S10's (same
checksum). The diodes round met ``DRT-1231`` at the pin of ``net4329``,
stopped, and ran again with that net rerouted. The later rounds, on its
routes, did not meet the error, so every round routed only its change:

::

    diodes before: 833 on 271 nets
    nets that break a rule without their diodes: 76, keeping 306 diodes
    diodes taken off: 527 from 195 nets
    routed again after DRT-1231 in the round's first run: net4329, at g_lane\[2\].u_expander.remaining\[8\]$_DFF_PN0_/RESET_B
    router violations after the change: 0
    diodes after: 504

    port registers on extraction: 267, 2.988 to 3.389 ns; 4 above 3.300 ns
    u_ingress.beat\[2\]$_DFFE_PP_ at 3.323 ns: no leaf early enough within 400 um
    u_ingress.cpl_fail\[0\]$_DFF_PN0_ at 3.307 ns: no leaf early enough within 400 um
    u_ingress.cpl_fail\[1\]$_DFF_PN0_ moved from 3.365 ns to the leaf clkbuf_leaf_400_clk_core_root_net_regs at 3.057 ns, 265 um away
    u_ingress.cpl_fail\[3\]$_DFF_PN0_ moved from 3.389 ns to the leaf clkbuf_leaf_400_clk_core_root_net_regs at 3.057 ns, 352 um away

    scene        when       setup  setup TNS      hold   hold TNS <margin
    func_fast    before     4.759      0.000     0.050      0.000       1
    func_fast    after      4.759      0.000     0.056      0.000       0
    shift_fast   before    23.759      0.000     0.031      0.000     108
    shift_fast   after     23.759      0.000     0.051      0.000       0

The root, ports and hold rounds added no diode. The hold round inserted
nine ``dlygate4sd3_1`` on capture inputs of lane 1 and two
``dlygate4sd1_1`` delay cells (``eco_hold_delay5909`` and ``5910``, whose
nets are now ``eco_hold_delay_net5909`` and ``5910``) on
``u_ingress.kept_data[118]`` and ``[121]``. The four rounds took 33 minutes
together, against S11's 132, and the whole run 88 minutes: base flow 34,
ECO rounds 33, sign-off, the project's checks and the hand-off 21. Sign-off
gave ``SIGNOFF PASS`` with 28 checks passed, and every project check
passed (scan shift 9 of 9, four-state 12 of 12, Gray buses 16 of 16, clock
report 18 of 18, port timing 10 of 10, known risks 3 of 3, floorplan 69 of
69, hand-off with 29 files).

S16 is the release run of 1.1: ``make signoff`` of commit b41bab1, which
makes the restart the default of flow 1.1, in a clean clone with an empty
home folder and an empty build folder, with ``--record``, in one
uninterrupted run of 96 minutes, with S14 on the machine for its first 60.
It gave ``SIGNOFF PASS`` with 28 checks passed and ``tb/pending`` empty,
and every project check passed (scan shift 9 of 9, four-state 12 of 12,
Gray buses 16 of 16, clock report 18 of 18, port timing 10 of 10, known
risks 3 of 3, floorplan 69 of 69, hand-off with 29 files, exit status 0).
Stage times: base flow 41 minutes, diodes round 20, root 4, ports 4, hold
6, final views 1, sign-off 14, the project's checks and the hand-off 7.
Its base database is again S10's, and its final database has the same
checksum as S15's. Every figure of sign-off's report equals S15's (only
the RTL simulation's run time differs), and its clock, Gray-bus, port
timing and risk reports are byte for byte S15's, so the round reports
quoted above for S15 are S16's too. Its records are runs/signoff.csv,
runs/S16_handoff_manifest.txt, runs/S16_antenna_survey.txt,
runs/S16_risks_*.txt and the picture runs/routed.png.

After S16, ``signoff run --release`` on S16's clone, with its own output
folder, applied the release bars to the same database and gave
``SIGNOFF PASS ullswater_pae: 29 passed`` (``record`` compared the figures
with the runs/signoff.csv that S16 wrote; ``lock`` was not applicable in
that clone, which has no locked copy beside it). ``signoff lock`` in the
project's own checkout gave ``LOCK PASS`` (0 of 2 locked files changed, no
pending row off the locked list).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - S8 (1.0)
     - S11 (081124d)
     - S16 (1.1)
   * - setup at ss, func and shift
     - +0.072 ns, +21.90 ns
     - +0.271 ns, +21.86 ns
     - +0.267 ns, +21.85 ns
   * - hold at ff, func and shift
     - +0.021 ns, +0.021 ns
     - +0.059 ns, +0.049 ns
     - +0.056 ns, +0.054 ns
   * - worst slew at ss
     - 1.148 ns
     - 1.028 ns
     - 1.028 ns
   * - cells without fill, taps and macros
     - 35,248
     - 33,024
     - 32,924
   * - antenna diodes
     - 3,622
     - 609
     - 504
   * - diodes on nets that keep the rules without them
     - 2,492 on 325 nets
     - 370 on 138 nets
     - 193 on 58 nets
   * - standard-cell area, utilization
     - 355,054 um2, 47.43%
     - 358,128 um2, 47.50%
     - 357,913 um2, 47.50%
   * - die
     - 4,124,387 um2
     - 4,124,387 um2
     - 4,124,387 um2
   * - power, workload at tt
     - 84.46 mW
     - 84.65 mW
     - 84.66 mW
   * - static IR drop, VSS
     - 0.320%
     - 0.321%
     - 0.321%
   * - clk_core port window
     - 3.065 to 3.383 ns
     - 3.034 to 3.333 ns
     - 3.032 to 3.369 ns
   * - clk_core skew, all flip-flops (clock report)
     - 0.515 ns
     - 0.528 ns
     - 0.548 ns
   * - ``make signoff`` duration
     - 106 minutes
     - 202 minutes, shared machine
     - 96 minutes

S16 leaves the descriptor and completion group 0.031 ns under the top of
the window, against S11's 0.067 ns. Its ports round finds ``beat[2]`` and
``cpl_fail[0]`` above the 3.30 ns bound with no earlier leaf within 400 um
and leaves them. S11, whose earlier rounds had routed the whole design
again, ended the group at 3.333 ns with the same two registers moved. The
window is met, and the margin is listed as open.

The unneeded diodes that remain come from the diodes round's own repair.
A survey of the base database and of S15's final one (the same as S16's)
places S15's 58 nets with unneeded diodes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Net in the base database
     - Nets
     - Diodes
   * - diodes taken off by the diodes round (route kept the rules without them)
     - 53
     - 149
   * - diodes kept by the round (route broke a rule without them)
     - 3
     - 41
   * - no diodes
     - 2
     - 3

The round takes the diodes off 195 nets and routes them again. Some of the
new routes break a rule, the repair after routing puts diodes on them and
routes them once more, and that last route keeps the rules without the
diodes. This is Z3P's mechanism at a smaller scale. Removing the diode
cells without routing the nets again (cutting only the stub to each diode
pin) would avoid it, and is not done.


Not done
--------

* G1's second target: 193 of S16's 504 diodes sit on 58 nets that keep
  the rules without them. Four attempts are recorded above; the cause of
  what remains is the diodes round's own reroute and repair (53 of the 58
  nets). Removing the diodes without routing their nets again is the next
  attempt.
* Per-net layer assignment of long nets: the installed global router has
  none.
* The Gray pointer buses carry hold buffers from the shift-mode hold repair
  after global routing (``hold5890``, 1.23 ns on bit 3 of lane 1's write
  pointer), so their spread at ss reaches 1.26 ns against S8's 0.47 ns,
  within the 2.0 ns budget. Keeping the synchronizers' first stages, which
  are on no scan chain, out of that repair would remove them.
* The ``clk_core`` port window has 0.031 ns left at the top in S16
  (3.369 ns) and 0.032 ns at the bottom (3.032 ns). At the top,
  ``u_ingress.beat[2]`` and ``cpl_fail[0]`` have no earlier clock leaf
  within 400 um.
* The ``clk_core`` skew reads 0.548 ns over the 5,111 flip-flops in the
  clock report on S16 (0.515 ns in S8). scripts/clock_report.tcl measures
  flops only and leaves out the SRAMs' clock pins, the clock gates and the
  lockup latches. Sign-off's ``clock_skew_ns`` reads 0.615 ns in S16
  (0.587 ns in S8) and covers sinks that the clock report leaves out.
  Sign-off sets that figure no bar and passed. Which sinks set 0.615 ns is
  being measured, and the target's figure is being settled.
* Hold at ff is +0.054 ns in shift and +0.056 ns in func in S16, from the
  hold round after routing. Shift mode times the capture inputs against
  ``clk_core``, and no repair before routing sees them (section "Run S10").

Routing closure (V1 to V3, S3)
==============================

R4 left 17,489 router violations after three passes, three quarters of
them in the scheduler's block (runs/detailed_route.rst). This record
follows the changes that were made at their causes, judged at global
routing and on the router's first passes, and the ``make signoff`` run
that took them to the end.

The cause
---------

The router's markers and the global router's usage lie in the same place.
``make route-pictures`` on R4 (runs/R4_markers.png, runs/R4_usage.png)
shows the markers in one blob between the two middle SRAMs, where the
global router had filled every layer:

::

    x 1200-1300 y  900-1000 um  overflow 0, full 577  (met1 98%, met2 98%, met3 94%, met4 95%)
    met1: 11487 markers (spacing 2972, short 8502)   met2: 1845   met3: 749   met4: 79

Cell density alone does not explain it. Binned at 20 um, the markers per bin
stay between 5 and 10 at every local density from 0.35 to 0.8. The markers
follow the wires: gcells whose guides ask for more tracks than the layer
has carry 2 to 6 markers each. Three things fill that block.

* The scoreboard's 144 lane-count nets (``head_seq``, ``head_seq_plus``,
  ``completed_seq_next``) reached all 48 entries, each through a 4-way
  select and a 12-bit compare.
* Each met1-to-met4 via stack of the kit's sample grid, one at every rail
  under every met4 strap (27.14 um apart), blocks four met2 tracks and the
  two met3 tracks beside the rail.
* Scheduler cells abut, so their met1 pin landings crowd each other.

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - V1
     - R4's global placement with the met4 straps every 108.56 um and two-cut
       stacks (F2), one free site each side of every scheduler cell in
       every legalisation (F1), and the early clock branches lifted (F4)
     - legalisation moved cells 1.1 um on average and added 3% to the
       wirelength; global routing cleared its overflow after 13 extra
       iterations (R4: 19); full gcells on met2 4,071 (5,144), met3 2,043
       (2,364), met4 1,594 (2,585); router passes 25,205, 13,144, 12,052
       (R4: 32,606, 19,020, 17,489), then stopped for V2
   * - V2
     - V1's changes on the distance-counting scoreboard (F3), with SRAM
       capture registers beside their pins (F5), spare cells and the SRAM
       derates of the corner (F6), from synthesis
     - 28,693 cells, 265,000 um2 of standard cells (292,000 before);
       legalised wirelength 1.44 m (V1: 1.69 m); global routing used
       19.5%, 18.6%, 13.6% and 5.8% of met1 to met4 (R4: 22.1%, 23.1%,
       19.1%, 13.1%), full gcells on met2 2,550, met3 662, met4 1,022;
       the router's first pass left 16,978 violations in 7 minutes (R4:
       32,606 in 14); but the tree put ``u_ingress.cpl_fail[3]`` at
       3.53 ns, out of the port window, so the run was stopped
   * - V3
     - V2's placement, with the tree builder's single-load buffer ahead of
       the register tree taken out (0.375 ns at ss) and late port
       registers moved to any leaf within 400 um whose output lies early in
       the window
     - port registers 3.130 to 3.345 ns and all registers 3.099 to
       3.444 ns on placement estimates at ss (V2: 3.147 to 3.534 and 3.156
       to 3.568), setup +0.917 ns and hold +0.050 ns after the tree
       step's repair

The router's first pass on V2, by layer:

::

    Viol/Layer         li1   mcon   met1    via   met2   met3   met4
    Cut Spacing          0     19      0      2      0      0      0
    Metal Spacing        0      0   3128      0    600    218    182
    Short                0      6   7216     55    700    653     12

Figures of V1 to V3 before routing are the flow's own, with placement or
global-route parasitics. Nothing of V1 to V3 was extracted or signed off.

The full run (S3)
-----------------

S3 is ``make signoff`` in the working tree after commit 8f9efb2 (V2's
synthesis, floorplan and placement were already built from the same
committed files, so make started at the clock tree). The tree step gave the
same figures as V3. Global routing cleared its overflow after 13 extra
iterations and repaired antennas in five rounds (3,357 diodes). The router,
now run to its end, converged in eight passes and 36 minutes at 8 threads:

::

    [INFO DRT-0199]   Number of violations = 16997.
    [INFO DRT-0199]   Number of violations = 7079.
    [INFO DRT-0199]   Number of violations = 6097.
    [INFO DRT-0199]   Number of violations = 741.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The antenna repair after detailed routing then ran its three rounds (50, 8
and 2 nets, 217 diodes), each followed by the router's passes back to zero
violations. The whole routing step took 60 minutes. ``signoff run`` on the
result took 36 minutes, with drc the longest check (2,168 s):

::

    OPEN  antenna      0 of 1 items passed, 500 s
            fail nets: 1 nets break an antenna rule: delaynet_4_clk_core on met3 at
            g_lane[3].u_queue.u_sram.u_macro/clk0 (ratio 10354.93, at most 9610.36)
    OPEN  electrical   15 of 19 items passed, 524 s
            fail slew/func/ss_100C_1v60: 209 pins over; worst u_tset.u_sram_high.u_macro/din0[12] 2.212 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 16 pins over; worst place4756/X 227.9 fF (at most 198.7)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row ullswater_pae:slack: remove the row
    FAIL  routing, clocks, lvs, drc: likewise, nothing fails under their pending rows
    PASS  goals        4 of 4 items passed
    FAIL  record       13 of 18 items passed
    SIGNOFF FAIL ullswater_pae (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, record; open: antenna, electrical

Every check that the routing had held open now passes: routing, DRC, LVS,
setup (+0.167 ns at ss, ``g_lane[0].u_queue.read_pointer[7]``), hold
(+0.029 ns at ff in both modes, ``g_lane[2].u_expander.config_word[21]``)
and clock slew. The record check failed because the figures moved (setup
from -0.393 to +0.167 ns, wirelength from 2.28 to 1.77 m, cell area from
381,920 to 354,360 um2). The die is 4,124,400 um2, inside the locked goal of
4,190,000. S4 is ``signoff run --record`` on the same database, with the
pending list brought to S3.

The project's own checks on S3's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock report
     - clk_core skew over 5,111 registers 0.507 ns (0.6), insertion 2.828
       to 3.335 ns; lane trees 1.365 to 1.472 ns, skew at most 0.032 ns;
       shift hold +0.217 ns at ss and +0.029 ns at ff. Fails: the port
       registers lie at 2.923 to 3.145 ns (descriptor and completion) and
       2.828 to 2.938 ns (vector), below the window of 3.0 to 3.4 ns
   * - port timing
     - 10 of 10 interfaces; worst setup 3.202 ns (descriptor inputs, ss),
       worst hold 0.029 ns (test inputs, ff)
   * - Gray-bus report
     - 16 of 16 buses; worst delay 1.286 ns, worst spread 0.466 ns
   * - scan shift simulation, four-state check
     - 9 of 9 and 12 of 12

The port window miss is new. Placement estimates had put the port registers
at 3.130 to 3.345 ns, and the extracted tree runs about 0.2 ns faster than
the estimates at every port register, the opposite of R4, where the
scheduler's detoured clock wires made extraction the later of the two. The
fix that follows is a buffer ahead of the root on the routed database,
which lifts every clk_core register by the same amount.

The ECO stage (S5)
------------------

``make eco`` runs the ECO rounds of ``flow/eco.mk`` on the routed database
and writes the result as the flow variant ``eco``, which ``make signoff``,
sign-off and the hand-off now read. Its one round in ``make signoff``,
``flow/scripts/eco_root.tcl``, put a clkbuf_1 between the ``clk_core`` port
and the root buffer, which lifts every clk_core register by 0.23 ns at ss
(measured on S3 with its parasitics: clkbuf_2 gave 0.18 ns, clkbuf_1
0.23 ns, against 0.172 to 0.255 ns that the port window allows), and a
diode beside each gate of the one net that still broke an antenna rule:

::

    root delay: sky130_fd_sc_hd__clkbuf_1 clk_core_root_eco_delay between clk_core and clk_core_root
    antenna diode: eco_antenna_diode_0 on delaynet_4_clk_core beside u_tset.u_sram_high.u_macro/clk0
    antenna diode: eco_antenna_diode_1 on delaynet_4_clk_core beside g_lane\[3\].u_queue.u_sram.u_macro/clk0
    router violations after the change: 0
    antenna nets before 1, after 0

The first attempt stopped in the router on a pin that had no access point
(``[ERROR DRT-1231] Pin g_lane\[2\].u_expander.remaining\[8\]$_DFF_PN0_/RESET_B``),
far from the change. Running the flow's ``pin_access`` before the
incremental global route cured it, and the round keeps a fallback that
routes such a pin's net again. The router then took five passes from 688
violations to none, and the round with its final report and GDS took 20
minutes.

The hold round (``flow/scripts/eco_hold.tcl``, finding F7) loads both modes
at ss and ff in one session and repairs hold at ff with the flow's 0.05 ns
margin. On a copy of R4 it took sign-off's ff hold from +0.013 to +0.0505 ns
in func and from +0.003 to +0.0499 ns in shift with 14 cells. On S3 it
inserted 9 buffers (hold at ff +0.054 ns in both modes by its own
extraction) and then stopped on the same DRT-1231. The ``pin_access`` step
was added to it afterwards, but the round has not been run again, so it is
left out of ``make signoff`` until it runs clean on the current database.

S5 is the sign-off step of ``make signoff`` on the ECO database, with
``--record`` (runs/signoff.csv). It took 44 minutes:

::

    PASS  antenna      1 of 1 items passed, 369 s
    OPEN  electrical   15 of 19 items passed, 384 s
            fail slew/func/ss_100C_1v60: 210 pins over; worst u_tset.u_sram_high.u_macro/din0[12] 2.212 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 16 pins over; worst place4756/X 227.9 fF (at most 198.7)
    PASS  slack        42 of 42 items passed, 388 s
    PASS  routing      6 of 6 items passed, 586 s
    PASS  clocks       22 of 22 items passed, 634 s
    PASS  lvs          11 of 11 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 2622 s
    SIGNOFF OPEN ullswater_pae (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R4 (S1)
     - S3
     - S5
   * - router violations
     - 17,489 (stopped)
     - 0
     - 0
   * - setup at ss, func
     - -0.393 ns
     - +0.167 ns
     - +0.168 ns
   * - hold at ff, func and shift
     - +0.013, +0.003 ns
     - +0.029, +0.029 ns
     - +0.020, +0.020 ns
   * - DRC markers, LVS shorts, antenna nets
     - 4,017, 813, 63
     - 0, 0, 1
     - 0, 0, 0
   * - slew and capacitance misses at ss
     - 525, 43
     - 209, 16
     - 210, 16
   * - clk_core skew, all registers
     - 0.738 ns
     - 0.507 ns
     - 0.512 ns
   * - clk_core at the port registers
     - 3.015 to 3.368 ns
     - 2.828 to 3.145 ns
     - 3.074 to 3.392 ns
   * - wirelength
     - 2.28 m
     - 1.77 m
     - 1.77 m

The clock report on S5 passes all 18 items. Hold at ff fell by 9 ps, at
``u_ingress.kept_data[113]`` from ``scan_in``, because the registers now
capture 0.23 ns later while the test inputs keep their fixed budget. The
slew and capacitance misses at ss are the next work: they lie on long
nets (the timing-set SRAMs' ``din0`` from write registers that also feed
other logic, and placement buffers) that the flow repairs only on
global-route estimates. Nothing at tt or ff misses.

The slew and capacitance round
------------------------------

S5 left 210 pins over the 1.5 ns slew limit and 16 drivers over their
capacitance limit at ss, and none at tt or ff. The worst pins are the
timing-set SRAMs' ``din0[12]`` (2.21 ns) and a dozen nets that each carry
ten or more antenna diodes, such as the one into ``u_tset.u_sram_high``'s
``csb0`` with 55 of them. The flow repairs slew and capacitance on
placement and global-route estimates, and its antenna repair runs after
that, so the diodes' load is never repaired. The fix is a round of
``repair_design`` on the routed database (``flow/scripts/eco_electrical.tcl``),
with parasitics extracted by OpenRCX in a session of its own for each flow
corner, using the kit's maximum rules for ss and its minimum rules for ff.
Its own count before the repair equals sign-off's on S5: 210 slew and 16
capacitance misses. With a 20% margin it resized 99 cells and inserted 14
buffers on 35 nets, 113 cells and 370 nets to route again, and left no miss
on its estimates.

The first trials, on S5's database in a working tree, did not route:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Router
   * - pin access before the repair
     - 2,702 then 594 violations, then DRT-1231 at an expander register's
       ``RESET_B``, far from any change
   * - the same, with a free site beside each changed cell
     - 2,618 then 603, the same DRT-1231; after the fallback's reroute the
       count stayed at 603 for 60 passes
   * - each resized cell destroyed and created again
     - 2,722 then 591, the same DRT-1231
   * - every placed cell held against resizing
     - stopped in ``repair_design``: a held load cannot take a buffer
       (RSZ-3006)

The 603 violations that no pass removed lie at the resized cells, for
example shorts between ``_21028_`` at the new ``o21ai_1``'s pin ``A1`` and
a neighbouring net. The router's view of the design is built when pin
access is first computed, and a cell resized after that keeps the access
points of its old master there. The round therefore computes pin access
only after the repair and the legalisation. The router then starts from
the whole design rather than the changed nets (17,882 violations in the
first pass, as the flow's own routing step), so the round costs about as
much as a full detailed route.

S6 is ``make signoff`` from a clean checkout of commit 83722d4, with an
empty home folder, before the new round. Synthesis, placement, the tree
and routing gave the same netlist as S3 (``6_final.v`` identical, the
router's counts pass for pass the same), and sign-off gave S5's verdict and
figures: ``SIGNOFF OPEN``, 27 passed, open electrical with 210 slew and 16
capacitance misses, setup +0.168 ns, hold +0.020 ns. The lock check is not
applicable in a checkout outside the project's own folder, which is why it
counts one check fewer than S5.

S7 is ``make signoff`` from a clean checkout with the round in place. Its
flow stages up to the routed base database are S6's, copied into the
checkout with their order of dates kept, since no input of those stages
changed between the two commits. The round on the base database found the
same 209 slew and 16 capacitance misses that S3 had, resized 98 cells and
inserted 14 buffers, and routed in eight passes:

::

    [INFO DRT-0199]   Number of violations = 17742.
    [INFO DRT-0199]   Number of violations = 7859.
    [INFO DRT-0199]   Number of violations = 6922.
    [INFO DRT-0199]   Number of violations = 941.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Three antenna rounds followed (21 nets and 44 diodes, then 3 and 3, then 1
and 1), each routed back to zero, and the round took 67 minutes at 8
threads on a shared machine. Sign-off's electrical check alone on the
round's database (``signoff run --only electrical -D
stage=6_0_eco_electrical``) then passed 19 of its 20 items, the twentieth
being the pending row that no longer had a miss under it, so the row was
removed. The root round followed and routed from 703 violations to none in
five passes.

S7's sign-off step, with ``--record`` (runs/signoff.csv), took 43 minutes:

::

    PASS  electrical   19 of 19 items passed, 374 s
    PASS  slack        42 of 42 items passed, 377 s
    PASS  clocks       22 of 22 items passed, 522 s
    PASS  routing      6 of 6 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 2255 s
    SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable for the same reason as in S6, and the
record check is not applicable in a run that writes the record. Every one of
the project's own checks then passed: scan shift 9 of 9, four-state 12 of
12, Gray buses 16 of 16, clock report 18 of 18, port timing 10 of 10, the
known-risk report 3 of 3 and the floorplan check 69 of 69, and ``make
handoff`` wrote the views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S5 and S6
     - S7
   * - slew and capacitance misses at ss
     - 210, 16
     - 0, 0 (worst slew 1.148 ns)
   * - setup at ss, func
     - +0.168 ns
     - +0.072 ns
   * - hold at ff, func and shift
     - +0.020, +0.020 ns
     - +0.021, +0.021 ns
   * - clk_core at the port registers
     - 3.074 to 3.392 ns
     - 3.065 to 3.383 ns
   * - clk_core skew, all registers
     - 0.512 ns
     - 0.515 ns
   * - placed cells, wirelength
     - 35,188, 1.77 m
     - 35,248, 1.77 m

The full reroute of the round moved the worst setup path's slack from
+0.168 to +0.072 ns. It is the same path, from
``u_scheduler.entry_valid[39]`` to ``g_lane[0].u_queue.read_pointer[7]``,
the head take of lane 0's queue, which the scheduler decides in the same
cycle. The other figures moved by 22 ps at most (worst port setup, 3.177
to 3.155 ns). What S7 leaves unchecked is
one uninterrupted ``make signoff`` of its commit, since its flow stages
came from S6. The flow stages have repeated exactly so far (S3 and S6 gave
the same netlist), and the round itself was run only once on the base
database.

The hold round was tried once more, in a working tree on a copy of S7's
database at 4 threads. By its own extraction (the platform's typical rules)
hold at ff was +0.010 ns in both modes before it and +0.052 ns after 15
hold buffers, and then the router stopped on the same pin as on S3
(``[ERROR DRT-1231] Pin g_lane\[2\].u_expander.remaining\[8\]$_DFF_PN0_/RESET_B
does not have access point``). The round computed pin access before its
change. With the electrical round's order, pin access after the change, it
was run again on the same copy at 8 threads: 21 delay cells (``dlygate4sd3_1``
on capture lane 1's inputs, lane 3's queue pointers and SRAM address, lane
2's expander configuration word and ``scan_in[6]``), the router through the
whole design from 17,815 violations to none in eight passes, and hold at ff
from +0.010 to +0.052 ns in func and to +0.051 ns in shift by its own
extraction, in 43 minutes. Sign-off has not been run on that database, and
the round stays out of ``make signoff`` until a full run includes it.

The release run (S8)
--------------------

S8 is the whole of ``make signoff`` of commit c287db9 in one uninterrupted
run: a fresh clone, an empty home folder, an empty ``build`` folder and a
clean environment (``env -i`` with the tool paths only), with
``SIGNOFF_ARGS=--record``. It took 106 minutes and ended with exit status
0. No stage was copied from an earlier run. Synthesis to the routed base
database took 42 minutes, the slew and capacitance round 30 minutes, the
root round 4 minutes, and sign-off, the project's own checks and the
hand-off 28 minutes, at the flow's thread counts. The machine ran nothing
else until the sign-off step, beside which the hold round trial below ran
at 8 threads.

The base database is the same as S3's and S6's: ``6_final.v`` has the same
checksum as in S6 (md5 ``3504d962…``), and the router's counts are, pass
for pass, those of the earlier runs:

::

    [INFO DRT-0199]   Number of violations = 16997.
    [INFO DRT-0199]   Number of violations = 7079.
    [INFO DRT-0199]   Number of violations = 6097.
    [INFO DRT-0199]   Number of violations = 741.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The slew and capacitance round then repeated S7's, the first time it ran
on a base database that it built itself: 109 slew violations found by
``repair_design`` with its margin, ``Inserted 14 buffers in 35 nets``, the
router from 17,742 to none in the same eight passes as in S7 (17,742,
7,859, 6,922, 941, 37, 2, 2, 0), and antenna rounds of 21 nets and 44
diodes, 3 and 3, 1 and 1. The root round routed from 703 violations to
none in five passes, as in S7. Sign-off:

::

    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  routing      6 of 6 items passed, 285 s
    PASS  clocks       22 of 22 items passed, 355 s
    PASS  lvs          11 of 11 items passed, 576 s
    PASS  drc          3 of 3 items passed, 1082 s
    SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The check times are about half of S7's, because S7 ran on a shared
machine. The 16 figures that ``--record`` wrote to ``runs/signoff.csv``
are the same as S7's to the last digit (``diff`` of the two files is
empty), and so are the three known-risk outputs
(``runs/S7_risks_*.txt`` against S8's ``build/checks/risk_*.txt``) and the
layout picture (``make picture`` on S8's final database wrote
``runs/routed.png`` byte for byte again). The project's own checks passed
as in S7: scan shift 9 of 9, four-state 12 of 12, Gray buses 16 of 16,
clock report 18 of 18, port timing 10 of 10, the known-risk report 3 of 3
and the floorplan check 69 of 69. ``make handoff`` wrote the views in
159 s, and its manifest is kept in ``runs/S8_handoff_manifest.txt``
(generated by ``make handoff``, flow/scripts/handoff_manifest), with the
checksum of every view: the GDS's sha256 is ``62a0d624…``.

The README's target table, line by line against S8:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - README (S7)
     - S8, where read
   * - vector fill
     - 1000 per mille
     - 1000, sign-off's record
   * - queue head to vector port
     - 5 cycles
     - 5, sign-off's record
   * - ready to resume
     - 6 cycles
     - 6, sign-off's record
   * - setup at ss
     - +0.072 ns func, +21.90 ns shift
     - +0.072353 and +21.899 ns, sign-off's slack check
   * - hold at ff
     - +0.021 ns in both modes
     - +0.020802 ns in both, sign-off's slack check
   * - port budgets
     - worst setup 3.155 ns, worst hold 0.025 ns
     - the same, port timing 10 of 10
   * - starting utilization
     - 46.05%
     - 46.05%, floorplan check
   * - outline
     - die 2481.7 x 1661.9 um, 4,124,387 um2
     - die area 4.12439e+06 um2 in the record, core 2461.5 x 1640.2 um in
       the floorplan check
   * - cells
     - 28,687 synthesized, 35,248 in the routed database
     - 28,687 in the record (Yosys's 28,693 less the six SRAMs); 35,248 in
       the flow's final cell report without fill, taps and macros
   * - mutants
     - 28 of 30, 18 of 20
     - the same, sign-off's mutants check
   * - RTL coverage
     - 99.6% of lines, 96.5% of branches
     - 99.56% and 96.516%, sign-off's coverage check
   * - Gray buses
     - at most 1.29 ns and 0.47 ns
     - 1.286 ns and 0.466 ns (lane 2 read pointer at ss), Gray report
   * - clk_core insertion at port registers
     - 3.065 to 3.383 ns
     - the same, clock report
   * - clk_core skew
     - 0.515 ns over 5,111 registers
     - the same, clock report
   * - lane clocks
     - 1.367 to 1.473 ns, skew at most 0.033 ns
     - the same, clock report
   * - scan shift hold
     - +0.189 ns at ss, +0.021 ns at ff
     - the same, clock report
   * - static IR drop
     - 0.32% VSS, 0.31% VDD
     - 0.31989% and 0.30828%, sign-off's ir check
   * - power at tt
     - 84.5 mW
     - 84.4591 mW, sign-off's record
   * - global routing
     - 0 overflow
     - 0 overflow in S8's own global route
   * - detailed routing
     - 0 violations
     - 0, routing check (0 shorts, 0 of 31,337 nets open)
   * - DRC, LVS, antennas
     - clean
     - drc 3 of 3, lvs 11 of 11, antenna 1 of 1
   * - slew and capacitance
     - no miss, worst slew 1.148 ns at ss
     - the same, electrical 19 of 19

Every figure of the README is therefore also S8's. What S8 does not cover:
the hold round, which stays out of ``make signoff``, and any run at another
thread count; the flow has repeated exactly at the thread counts of
``flow/config.mk``.

The hold round on S8's database (trials H1 and H2)
--------------------------------------------------

H1 is the hold round of commit c287db9 (``make eco ECO_SOURCE=eco
ECO_VARIANT=hold ECO_ROUNDS=hold``, 8 threads) on a copy of S8's final
database, run beside S8's sign-off step. It repeated the trial on S7: by
its own extraction hold at ff went from +0.010 to +0.052 ns in func and to
+0.051 ns in shift with 21 ``dlygate4sd3_1`` cells, and the router went
through the whole design from 17,815 violations to none in eight passes
(17,815, 8,115, 6,910, 533, 28, 15, 15, 0), 31 minutes in all. Sign-off was
then run on it for the first time (``signoff run -D variant=hold``, its
own output folder, without ``--record``):

::

    FAIL  antenna      0 of 1 items passed, 253 s
            fail nets: 7 nets break an antenna rule: net3866 on met3 at _38835_/C (ratio 680.95, at most 400.00),
            net3497 on met3 at _35487_/A1 (ratio 400.01, at most 400.00), net3312 on met1 at _32660_/A2
            (ratio 465.61, at most 400.00) and 4 more
    SIGNOFF FAIL ullswater_pae (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

Every other check passed. Against S8, sign-off's figures on H1 were: setup
at ss +0.254 ns (+0.072 in S8, the same path from
``u_scheduler.entry_valid[39]``, moved by the full reroute), hold at ff
+0.044 ns in both modes (+0.021 in S8; now
``g_lane[2].u_expander.remaining[15]`` to ``config_word[15]``'s scan
input), worst slew at ss 1.082 ns (1.148), 35,269 cells (35,248),
sign-off's clock skew figure 0.586 ns (0.587) and power 84.459 mW (84.459).
The cause of the antenna miss is in the round itself: it rerouted the
whole design and, unlike the other rounds, ran none of the flow's antenna
rounds after it, so wires that the reroute moved were never checked.
Commit b33ceb4 gives the hold round the same antenna rounds as the
electrical round (one procedure in flow/scripts/eco_routing.tcl), puts the
antenna count after fill into its report, and writes no database when the
router leaves a violation. H2 is that round on the same copy of S8, at 6
threads.

H2 stopped at its own placement check after fill: 55 violations against
40 in the input. The antenna rounds had found the same 7 nets as sign-off,
inserted 11 and then 1 diodes and routed back to zero (276, 71, 61, 0,
then 35 to 0), and each of the 15 new violations was a padding failure at
a cell beside a new diode, such as ``_32660_``, ``_35487_`` and
``_38835_``, the gates of three of the 7 nets. The flow's own antenna
repair places its diodes the same way: in S8's final database 39 of the 40
padding failures touch a diode, and the fortieth, ``wire5095``, lies
20.8 um from the nearest. The round now checks placement once more after
its antenna rounds: a violation that was not there before must be a
padding failure within 2 um of a diode that the rounds added, and on no
cell that the round placed (commit 75c10cf). ``make eco-hold-selftest``
runs that check on a routed database: on S8's it passed against the
database's own 40 failures, and on the bad input, an empty baseline with
no new diode, it failed as it must (``padding failure at _25824_ after the
antenna rounds, with no new diode within 2.0 um``).

H3 is the round of commit 75c10cf on the same copy of S8, at 6 threads. Its
report:

::

    placement  check_placement violations: 40 in the input, 40 after legalisation, 55 after the antenna
               rounds' 12 diodes (15 new, each a padding failure beside a new diode), 55 after fill,
               none on a changed cell
    routing    detailed_route ... -droute_end_iter 64: 0 violations in its report, 0 of them on a rerouted
               net or a changed cell
    routing    antenna round 1: router violations 0
    routing    antenna round 2: router violations 0
    antennas   0 nets break an antenna rule after fill, by the flow's checker

At 6 threads the router's counts were those of H1 at 8 threads, pass for
pass. Sign-off on H3 (``signoff run -D variant=hold3``, its own output
folder, in the project's working tree, where the lock and the record are
compared) gave ``SIGNOFF PASS ullswater_pae: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` in 12 minutes. Its figures against S8:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S8
     - H3
   * - setup at ss, func and shift
     - +0.072, +21.899 ns
     - +0.254, +21.874 ns
   * - hold at ff, func and shift
     - +0.021, +0.021 ns
     - +0.044, +0.040 ns
   * - worst slew at ss
     - 1.148 ns
     - 1.082 ns
   * - clk_core at the port registers (clock report)
     - 3.065 to 3.383 ns
     - 3.065 to 3.380 ns
   * - clk_core skew, all registers (clock report)
     - 0.515 ns
     - 0.508 ns
   * - port timing, worst setup and hold
     - 3.155, 0.025 ns
     - 3.169, 0.049 ns
   * - cells, power
     - 35,248, 84.459 mW
     - 35,281, 84.462 mW

The clock, port and Gray-bus figures of H3 are from the project's own
scripts on H3's database with sign-off's parasitics of H3 (clock report 18
of 18, port timing 10 of 10, Gray buses 16 of 16); the scan shift,
four-state, known-risk and floorplan checks were not run on it, nor was
``make handoff``. Hold at ff now lies on ``cap1_data[10]`` into capture
lane 1 in shift and on ``g_lane[2].u_expander.remaining[15]`` into
``config_word[15]``'s scan input in func. Setup at ss gained 0.18 ns
because the round's full reroute moved the head-take path's wires again;
it is not a property of the round's cells. The hold round is still not
part of ``make signoff``: release 1.0 is S8's database, and a flow with
the round needs a whole ``make signoff`` of its own.

Run S9 is ``make signoff`` of commit b33ceb4, which moved the electrical
round's antenna loop and antenna count into procedures shared with the
hold round, in a clean checkout with an empty home folder, in one
uninterrupted run beside H2 and H3. It took 95 minutes and gave S8's
result: ``SIGNOFF PASS`` with 28 passed, the base netlist with the same
checksum, the electrical round's router counts pass for pass (17,742 to
none in eight passes, then antenna rounds 802 to 0 and 133 to 0), the
known-risk outputs byte for byte, and every line of the project's own
checks the same (scan shift, four-state, Gray buses, clock report, port
timing, known risks, floorplan). Its hand-off views have S8's checksums
except for the GDS and the three SPEF files, which carry the date they
were written: the SPEF files differ in their ``*DATE`` line alone, and
the GDS in the dates of its library and structure records alone (its
records compared one by one with those dates set aside).

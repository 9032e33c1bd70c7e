Function repairs and the SRAM clock branch: release 1.3 (S19, S20)
===================================================================

Directed inputs on release 1.2's RTL (commit 28a9152) showed three faults at
the ports, each with an input that the interface document allows. All three
are in release 1.1's RTL as well, so we mended them in the base RTL and laid
the block out again, since the scheduler carries no spare cells. The frame
close change stays a patch and a metal-only stage on the new routed database,
as in release 1.2. This record covers the mends, the bench run that shows
them, the clock tree change that the new layout carries, the clock report's
open item, and the whole runs S19 and S20.

The three faults
----------------

**A stale ready (design review J1).** The deskew voids the poll flags of the
records in flight when a new WAIT is loaded, but it clears them through a
register, at the end of the load cycle. A record released in that very cycle
still read the old flag, so a poll of WAIT A raised ``ready`` with A's parity
while WAIT B was loaded. With B two cycles long, that ready reached the
scheduler while WAIT C, of A's parity, was in its WAIT, and C completed
without ``cpl_fail`` on a DUT that had never answered it. The mend adds
``!wait_loaded`` to the ready register's term in ``pae_deskew``.

**Descriptors run in a capture restart (J2).** Nothing kept the scheduler from
issuing into a lane that had stopped: a WAIT at its limit still raised
``last_next``, and a one-cycle descriptor counted as a free slot, so queued
WAITs ran out their limits with no poll, CONFIG, VOID and HOLD of length 0
ran inside the restart, and an issue in the last cycle of the poll in
progress took its strobe. Blocking issue while ``capture_state`` is not RUN
was not enough, because an issue decided in the cycle before the stop reached
the expander still went through. The deskew now gives the scheduler
``lane_run``, its next state compared with RUN, and the scheduler issues only
while it is 1. A descriptor issued two cycles before the stop reaches the
expander on a running lane and starts its first bus cycle, and everything
behind it waits in the queue.

**A select during a flush (J3).** The expander takes its strobe phase from the
set in force in every cycle, and the drain does not cover a restart's flush,
so a select could change the phase inside a flush bus cycle: two strobes one
cycle apart, or none, and then a third flush bus cycle. A select now waits in
the ingress while any lane's ``flush_near`` is 1: the lane is in FLUSH, or in
HOLD while the expander is still stopping or the hold count has reached 12.
The new set reaches the expanders four cycles after the select leaves the
ingress, and the hold count needs three more cycles to start a flush, so a
flush runs wholly under one set. The cost is a longer drain for a select that
meets a flush, by up to the flush's two bus cycles.

The repairs run
---------------

The bench holds at most twelve runs, and the project had eleven, so the three
cases share one run, ``repairs`` (``model/gen_cases.py``, ``case_repairs``),
with a sequence of its own for each fault on every lane:

* ``stale_ready``: on PARALLEL, SPI, I2C and JTAG at ratio 2, 16 rounds of a
  WAIT A (ended by a limit of 6 or 12, or ready at its first poll with a limit
  of 40), a HOLD of 0 to 12 cycles, a CONFIG with a limit of 2 and three
  WAITs, with level, stretch and returned polls in turn;
* ``restart_queue``: a SHIFT with six WAITs and a SHIFT queued behind it and
  ``rst_capN_n`` in its fourth bus cycle for 150 cycles, a ratio 8 SHIFT with
  a run of six one-cycle descriptors behind it (HOLD 0, VOID, a CONFIG of
  another protocol), and a limit that ends on the strobe of the poll in
  progress with a SHIFT queued;
* ``flush_select``: two sets whose strobe phases differ, on JTAG, SPI,
  PARALLEL and I2C at ratios 2 and 3, with the select swept so that the set
  would change in every cycle of a flush, in both directions, and pin
  electronics that answer at 105 ns, so that two strobes one cycle apart
  leave them no time for the second edge.

The bench stops a run after its first errors, so the whole run shows only the
first fault on release 1.2's RTL. To see each part fail, the mended RTL was
run with one mend taken out at a time (scratch copies, ``signoff run
--only design,bench``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``repairs``
   * - release 1.1 and 1.2 (commit bb5c6be)
     - ``BENCH ERROR cycle 209: lane 0 descriptor 6: cpl_fail 0 disagrees
       with its vectors``
   * - mended, without the ready mend
     - the same, cycle 209
   * - mended, without ``lane_run``
     - ``BENCH ERROR cycle 1539: lane 0 vector mismatch``
   * - mended, without ``flush_near``
     - ``BENCH ERROR cycle 3447: bench pin electronics of lane 0 cannot
       answer a strobe within 108 ns``
   * - mended (commit ae1869d)
     - passes; all 12 runs pass in 16 s

The other eleven cases are byte-identical to those of release 1.2, and the
model is unchanged.

The frame close patch
---------------------

``eco/frame_close.patch`` was rebased on the new files. In the patched copy
``frame_close`` takes the twelfth run in place of ``repairs`` and carries its
three sequences after its own. The patched bench passes on the mended RTL
with the change (12 runs, 18 s), and on release 1.2's RTL (commit 28a9152
with the patch's RTL hunk) it fails with ``BENCH ERROR cycle 5280: lane 0
descriptor 13: cpl_fail 0 disagrees with its vectors``.

The SRAM clock branch
---------------------

Release 1.1's tree missed the 0.6 ns skew over flops and SRAM clock pins
(0.622 ns in S16) because the lane 2 queue SRAM's ``clk0`` sat behind five
of the tree builder's delay buffers and arrived after the latest flop. The
tree builder balances the SRAM branch to its own estimate. ``post_cts.tcl``
now measures each SRAM clock pin after the early-branch rounds, and where
one arrives later than 0.15 ns before the latest register it bypasses the
delay buffer nearest the pin, one a round, unless an SRAM pin would then come
before the earliest register. On the mended RTL's tree, at the placement
estimate:

.. code-block:: text

   [INFO FLW-0850] g_lane[0].u_queue.u_sram.u_macro/clk0 at 3.129 ns, latest register 3.248 ns: bypassed delaybuf_21_clk_core
   [INFO FLW-0850] g_lane[1].u_queue.u_sram.u_macro/clk0 at 3.200 ns, latest register 3.248 ns: bypassed delaybuf_9_clk_core
   [INFO FLW-0850] g_lane[3].u_queue.u_sram.u_macro/clk0 at 3.440 ns, latest register 3.248 ns: bypassed delaybuf_4_clk_core
   [INFO FLW-0850] g_lane[3].u_queue.u_sram.u_macro/clk0 at 3.249 ns, latest register 3.248 ns: bypassed delaybuf_3_clk_core
   [INFO FLW-0853] SRAM clock pins 2.925 2.991 3.084 3.049 3.047 2.924 ns, registers 2.916 to 3.248 ns

The clock report's open item
----------------------------

Its row in ``tb/pending`` matched the check's name alone, so it covered all
22 items of the clock report. A row is now keyed ``CHECK/ITEM`` and lists the
figure up to which the item's miss stands open (``scripts/checks_common.tcl``).
Any other failure, a miss past the figure, a row on an item that passed and a
row without an item fail the check. Two new bad inputs of ``make
check-faults`` show it: a late SRAM clock together with a late lane 1 capture
register, against a list that covers the skew item, fails on ``rclk1,
capture registers`` while the skew item shows OPEN, and a late SRAM clock
against a list up to 0.6 ns fails past the figure. On the placed tree of the
mended RTL (before the SRAM step) the plain report passed 22 of 22 and failed
only on the then stale row.

Runs S19 to S21
---------------

**S19** (commit d0afee3, then 658ab0e, clean checkout, empty home folder) was
the first layout of the repaired RTL. It stopped in the ECO stage's ports
round: for the first time no port register was late, and the round returned
at the top level of its script, which OpenROAD refuses. The round now writes
the database unchanged, and the run went on from there. The base level gave
``SIGNOFF PASS`` (28 passed, setup +0.075 ns at ss, hold +0.052 ns at ff),
and the clock report measured 0.435 ns of skew over flops and SRAM clock
pins, but the vector port registers came out at 2.938 to 3.051 ns, under the
3.0 ns floor of their window, 0.06 ns below their placement estimate, while
the descriptor ports came out 0.09 ns above theirs.

The frame close stage then stopped on its own check: the router had jogged
lane 2's fail net through met4 where met2 was full. Restricting the router to
met1 to met3 was refused (the SRAM pins lie on met4, GRT-0029), and a second
spare for the lane moved the jog to lane 1. With the stage passing over a
spare whose route climbed, the third attempt kept the change's nets on met1
to met3, but sign-off's ``frozen`` check still failed on met4: lane 0's fail
net lost a met3-met4 via of its original route when its wire was destroyed,
and a moved clock net gained one. The frame close level now lets met4 and
via3 change, keeps via4 and met5 frozen, and on that database gave ``SIGNOFF
PASS`` (29 passed).

**S20** (commit 92a3c1b) added the port leaf step to the tree. At the
placement estimate it lifted 36 leaves by 0.20 ns, and after routing the
port windows were 3.183 to 3.292 ns and 3.069 to 3.231 ns, with the skew over
flops and SRAM pins at 0.413 ns. The base level passed, and the frame close
level failed only on ``frozen`` met4, since its clone predated that change.

**S21** (commit 29e34a1, release 1.3) is the release run: one uninterrupted
``make signoff`` from a clean checkout with an empty home folder, 104
minutes, exit status 0. Both final databases have S20's checksums.

.. code-block:: text

   SIGNOFF PASS ullswater_pae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ullswater_pae-frame_close: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   clock_report: 22 passed, 0 failed   (each level)
   pass  clk_core, flops and SRAM clock pins      5121 sinks, insertion 2.913 / 3.127 / 3.324 ns, skew 0.411 ns
   handoff_manifest: 29 files in build/handoff/manifest.txt

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2, S18 (frame close)
     - release 1.3, S21 (frame close)
   * - setup at ss, func (ns)
     - +0.267
     - +0.342
   * - hold at ff, func / shift (ns)
     - +0.056 / +0.054
     - +0.083 / +0.054
   * - skew, flops and SRAM clock pins (ns)
     - 0.622
     - 0.411
   * - port windows (ns)
     - 3.032 to 3.369
     - 3.069 to 3.293
   * - nets routed by the change, other nets moved
     - 35, 18
     - 37, 21
   * - mutants, coverage
     - 28/30, 18/20, 99.56%, 96.86%
     - 28/30, 18/20, 99.56%, 96.89%

After S21, ``make check-faults`` on its base database passed 9 of 9: the
combined late SRAM and capture clocks failed on ``rclk1, capture registers``
with the listed skew item OPEN at 1.236 ns, and the late SRAM clock against
a list up to 0.6 ns failed past the figure. Not run on S21: ``signoff run
--release``, the antenna survey (so the diodes on nets that need none were
not counted) and mutants with ``--seed 2``. The frame close level's
synthesis for its equivalence proof gives 29,146 cells against the base's
28,546; the cause was not read. CI19, on commit 29e34a1 from a clean clone
with an empty home folder, passed 17 of 17.

Selects at ratios 5 to 80
-------------------------

The locked testbench now lets a select's drain end up to 16 + 4 x (2 x 80 +
6) + 80 = 760 cycles after the lanes have drained, for the flushes that it
waits for; every other drain keeps its 16 cycles. Commit 54fad3e copies it
into ``tb/`` and extends ``flush_select`` to ratios 5 to 80 on every lane.
No RTL, constraint or flow file changed, and no layout run was made.

First attempt, the ratio 2 and 3 trial (lane idle, a level WAIT behind the
select) at ratios 5 to 80: on lane 0 (JTAG) at ratio 17 the bench stopped
with ``BENCH ERROR cycle 9069: lane 0 strobe is ambiguous for the bench
(test case fault)``. Its two remaining candidates were the second flush bus
cycle and the second poll of the WAIT after an earlier flush, whose vectors
are the same idle vectors with a strobe. With a WAIT that moves the clock pin
(stretch on JTAG, returned clock on the others) that point passed, and the
bench stopped on lane 0 at ratio 80 with ``more than 64 timing candidates
(test case fault)``, with the select due 7 cycles before the flush, so that
the set whose strobe is in the last phase was in force through it.

Single-ratio cases (scratch copies, the bench built by ``signoff``'s own
command line) found where the bench follows an idle lane: up to ratio 64 on
JTAG and SPI and up to 16 on PARALLEL and I2C, and in the frame close level's
patched bench up to 13 and 10. Beyond those it stops with ``more than 64
timing candidates (test case fault)`` at the first trial. It lets an idle
lane's flush start anywhere from 16 cycles after the release to 115 cycles
after the fall, and keeps a candidate for every start whose strobe has not
yet shown; on PARALLEL and I2C four candidates that differ only in fields
that the idle vectors do not show stand for each start. With the lane paused
in a WAIT whose limit ends in the restart, the bench knows when the lane
stopped, lets the flush start only within 16 to 30 cycles of the release,
and passed every ratio from 5 to 80 on every lane in both benches.

So ``flush_select`` runs, at each ratio of each lane, the paused trials, and
the idle trials up to those ratios, each with the select due 7, 6 and 1
cycles before the flush, in the first, second, middle and last cycle of each
flush bus cycle and after the flush.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input, at commit 54fad3e
     - Result
   * - ``make bench``
     - ``bench 19 of 19 items passed``; ``repairs`` 1,565 records,
       125,483 cycles, 628 capture resets
   * - ``make frame-close-bench``
     - ``bench 19 of 19 items passed``; ``frame_close`` 2,146 records,
       112,139 cycles
   * - ``make function`` and ``make coverage`` at commit 9e5e076
     - mutants 28 of 30 and 18 of 20 in control logic, lines 99.56%,
       branches 96.89%, as in S21
   * - release 1.2's RTL (28a9152), ``repairs``
     - ``BENCH ERROR cycle 209: lane 0 descriptor 6: cpl_fail 0 disagrees
       with its vectors``
   * - select hold taken out of the ingress, ``repairs``
     - ``BENCH ERROR cycle 3447: bench pin electronics of lane 0 cannot
       answer a strobe within 108 ns``, as before the extension
   * - select held only through the first 6 flush cycles (mutant of the
       deskew's ``flush_near``), ``repairs`` before the extension
     - ``BENCH PASS``
   * - the same mutant, ``repairs`` and ``frame_close``
     - ``BENCH ERROR cycle 8194: lane 0 vector mismatch``, and cycle 13421

The mutant runs used scratch copies of the RTL with the bench compiled by
``signoff``'s own Verilator command line; they are not kept.

Head to vector behind other beats
---------------------------------

Commit 4dee979 brings the interface document's head-to-vector row, the
paragraph under Fixed latencies and the Lane beat sentence on a dependency
on the lane's previous descriptor to what release 1.3's RTL does when
earlier beats hold a beat in the ingress. No RTL, bench, case, constraint or
flow file changed, and no layout run was made.

The inputs were scratch cases written with the case generator's ``Case``
class and run at commit 0d0bf2d on a copy of the locked bench built by
``signoff``'s own Verilator command line. The copy prints each beat's
acceptance cycle, the ingress's state in every cycle (``desc_ready``, entry
stage waiting for free entries, entries left, beats leaving the skid buffer,
words to the queues) and the four lanes' vectors, and runs on after an
error. Neither the cases nor the copy is kept. Every lane runs PARALLEL at
ratio 2, the scoreboard depth is 48 and cycles count ``clk_core`` edges of
one run. In the table, head instant means the document's new definition.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - A lane 2 SHIFT without a dependency accepted in cycle 182, while the
       49th dependent lane 1 HOLD waits for a free entry behind 48 others
     - First vector in cycle 495; the earlier beat waited in 305 cycles after
       the acceptance, so the head instant is 490 and the figure 5. The
       locked bench stops with ``BENCH ERROR cycle 190: lane 2 head to
       vector: record 55, accepted at cycle 182 into an idle lane, misses
       its cycle``
   * - Ordering rule lane 1 on lanes 0 and 3; two lane 1 SHIFTs with three
       entries each accepted in cycles 87 and 88; a lane 2 SHIFT with a
       dependency on its completed predecessor in cycle 89
     - ``desc_ready`` 0 in 90 and 91, the second SHIFT's entries hold it
       two more cycles, head instant 96, first vector 102 (6); bench passes
   * - The same with one lane 1 SHIFT, the lane 2 SHIFT accepted right
       after it in cycle 213 with ``desc_ready`` staying 1
     - Two cycles behind the three entries, head instant 218, first vector
       224 (6). The locked bench stops with ``BENCH ERROR cycle 222: lane 2
       head to vector: record 11, accepted at cycle 213 into an idle lane,
       misses its cycle``
   * - A lane 2 SHIFT with a dependency on its completed predecessor,
       accepted in cycle 2187 right after 61 cycles of ``desc_ready`` 0,
       in which a lane 1 HOLD waited for free entries with two lane 3
       SHIFTs of two entries each behind it; ``desc_ready`` 0 again in 2188
     - First vector 2198. Acceptance + 3 + 1 with the four-cycle rule of
       the previous text gives 2197; the last lane 3 SHIFT still had two
       entries left in one cycle, so the head instant is 2192 and the
       figure 6
   * - Scoreboard full on lane 1's waits; lane 2 SHIFT S1 of 16 bus cycles,
       then S2 depending on S1, which waits for a free entry until S1
       completes
     - S1's last vector 215, S2's first 220 (5). The locked bench stops
       with ``BENCH ERROR cycle 219: lane 2 vector mismatch``, expecting 4
   * - Rule lane 2 on lanes 0 and 1, whose HOLDs complete in the same
       cycle; a lane 2 SHIFT with a dependency on its completed predecessor,
       the pulses from 7 cycles after its acceptance to 2 cycles before it
     - Pulses 4 cycles after the acceptance, one after the head instant: 7
       cycles, since the second entry is dropped in the cycle in which it
       is due and still takes that cycle. Pulses 3 cycles after, in the
       head instant: 6, the second entry dropped before it is due
   * - A lane 2 SHIFT depending on a lane 3 HOLD while the scoreboard is
       full, the HOLD's length stepped over 22 values around the cycle in
       which free entries come
     - 19 inputs ended the wait by the target's completion: first vector 6
       cycles after its ``cpl_credit`` pulse. 3 ended it by free entries
       and started 5 cycles after the pulse
   * - Four random runs of 1,504 to 4,629 beats, rules changed every 150
       beats, three of them with bursts of 30 to 55 waiters on long HOLDs
     - 1,679 SHIFTs without entries found their lane idle: all exactly 5
       after the head instant (42 of them held by ``desc_ready`` 0 or a
       waiting beat). 2,466 with ``dep_valid`` or under a rule: 1,621
       exactly 5 plus their entry cycles, at least one, after the head
       instant (33 held by ``desc_ready`` 0 or an earlier beat's entries),
       845 started 5 cycles after the last pulse of a target still
       outstanding

In the random runs a lane counted as idle when its previous descriptor's
``cpl_credit`` pulse came at least two cycles before the word reached the
queue, and each beat's entry cycles were read from the ingress, not worked
out from the document's rule. The bench copy reported a test case fault
(more than 64 timing candidates) early in three of these runs and ran on;
the figures come from the printed ports and ingress state, not from the
bench's verdict. Its first vector mismatch in each of the three, read
through, was a descriptor that names the lane the bench had lost, started
right behind its predecessor on a target completed 53 cycles before its
acceptance, or 5 cycles after its target's ``cpl_credit`` pulse. No input
was found where a beat on an idle lane came later than these figures or its
targets allow.

The locked bench holds a beat that meets an idle lane to acceptance + 3
plus the cycles of ``desc_ready`` 0, and a dependency on the lane's
previous descriptor to 4 cycles after its last vector, so it stops on
three of the inputs above. None of the project's cases carries them.

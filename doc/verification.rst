Ullswater-PAE verification
==========================

The engine is verified at its ports by one self-checking testbench,
``ullswater_pae_tb`` in ``tb/ullswater_pae_tb.sv``. It plays the sender, the
pin electronics and the devices on every lane, and checks every output in
every cycle against the interface document (Ullswater-PAE interface). Each
run reads one case, ``tests/cases/NAME.hex``, chosen with ``+test=NAME``. The
cases are written by ``python3 model/gen_cases.py`` (``make cases``) from the
reference model ``model/pae_model.py``. A case holds the sender's commands
(beats, pauses, resets, pin-electronics settings) and, for every lane beat,
the model's record: the descriptor's vectors, its targets, its expected
outcome and the idle vectors around it. The generator must be run again after
any change to the model or to a case.

The model fixes what a lane shows and in which order, and the bench fixes
when. Where the interface document leaves timing free, the lane checker keeps
every timing that the document allows (a candidate) and drops each one that
the port contradicts. A lane fails when no candidate is left. Everything else
is exact. The signoff command builds the bench with Verilator and runs it
once for each ``+test=`` argument. A run passes when it ends with
``BENCH PASS``.

How the bench checks
--------------------

Each lane's 32 bits of ``vec_state`` are compared in every cycle, idle cycles
included, with the model's vectors for that lane's descriptors in acceptance
order. The rules held exactly are these:

* Descriptors of a lane follow each other with no gap when the next one is
  queued and free to start, one-cycle descriptors (CONFIG, VOID, HOLD 0)
  included. The exception is the slip behind short descriptors. For every
  descriptor the model takes the run of one- and two-cycle descriptors right
  before it in its lane's order, counts the one-cycle ones k, and writes
  k - 1 into the record. The bench lets the descriptor start from the cycle
  after its predecessor's last vector to k - 1 cycles later, and with k of 0
  or 1 there is no gap. A WAIT counts by the length that the model expects,
  so a WAIT with a limit of 1 or 2 is a two-cycle member of a run. The rule
  is read per descriptor, so in a run of six one-cycle descriptors the third
  to the sixth and the one after the run each have their own allowance.
* A descriptor that depends on the one right before it in its lane starts 1
  to 4 cycles after that one's last vector. Other dependencies start after
  the target's last vector, within the bench's own bound below.
* A descriptor that meets an idle, running lane with an empty queue, with no
  drain pending and without being held in the skid register by a low
  ``desc_ready``, is at the port 5 cycles after its head instant
  (acceptance + 3). A beat with ``dep_valid`` set, or under a rule that
  names a lane with an outstanding descriptor, takes 6, also when its target
  has already completed.
* A WAIT ends 5 cycles after the ready instant (strobe at the port + 14), and
  the next descriptor starts 6 cycles after it. A WAIT that no ready ends
  lasts exactly ``wait_limit`` cycles (1 taken as 2, 0 as 65,536). Where the
  ready instant falls in the last 6 cycles of the limit, the bench keeps both
  ends (the limit, or 5 cycles after the ready instant) and accepts either
  ``cpl_fail``, but the WAIT must complete once and the descriptor behind it
  must run in full.
* Poll, flush and idle cycles show the vectors of the interface document. A
  poll cut by a ready shows no strobe in its last cycle. A WAIT ended by its
  limit on a strobe phase shows the strobe unless the next descriptor starts
  in the following cycle, and the bench keeps both outcomes until that cycle
  decides.
* ``cpl_credit`` and ``cpl_fail`` come in lane order, agree with the model
  (VOID, WAIT ended by its limit) and with what the vectors showed.
* ``vec_tset`` is the set in force and changes only to the next selected set.
  Every descriptor's vectors carry the set in force at its acceptance.
* ``desc_ready``, ``cpl_credit``, ``cpl_fail`` and ``vec_valid`` are 0 while
  ``rst_core_n`` is low and for two cycles after. ``vec_valid`` rises at the
  fifth rising edge of ``clk_core`` after ``rst_core_n`` rises.
* After a timing-set write, a select or a rules beat, ``desc_ready`` is 0 from
  the next cycle until every earlier lane beat has completed. It may rise in
  the cycle of the last ``cpl_credit`` pulse, not before.

The devices answer each poll from their program (ready from poll k, never, or
from the k-th poll after a capture restart) and build every sample from the
pin levels at the port, so a driven pin reads as driven. Samples of strobes
that are not polls look ready (all ones), so a sample paired with the wrong
strobe record ends a WAIT early and is seen. The pin electronics gives one
``rclkN`` edge per strobe cycle, 1 to 9 cycles after the cycle began, at the
lane's own offset and a random phase, with ``capN_data`` changing 1.0 to 9.0
ns after the previous edge, edges at least 20 ns apart and 10 ns high.

The generator marks the descriptors that a case means to meet an idle lane.
If the bench did not hold one of them to the exact head-to-vector figure, the
run fails, so that a change to the case cannot quietly turn the check off. A
run prints how many descriptors each lane held to 5 and to 6 cycles. In the
bench run below these were 296 at 5 cycles (68, 73, 78 and 77 on lanes 0 to
3) and 154 at 6 cycles (38, 38, 39 and 39).

Every check was seen to fail on a bad input, with the fault put into a copy of
the bench or of a case under ``build/``. For the head-to-vector check these
were a case in which one record's ``dep_valid`` flag was cleared, one in which
a record was given an outstanding rule target, and bench copies with either
figure moved by one cycle. Each failed with ``head to vector`` and the record
and its acceptance cycle. A bench copy that holds a dependency on the lane's
previous descriptor to 3 cycles fails ``deps``, ``mix_a`` and ``mix_b`` at
cycles 111, 5,858 and 19,226, where the RTL starts it 4 cycles after the last
vector. For the slip behind short descriptors, a bench copy that allows one cycle
less (k - 2) was run on ``config`` cases that each hold one run of the
directed section on one lane. It fails 20 of the 24 with ``vector mismatch``
at cycles 3,479 to 3,482, where the RTL starts the SHIFT behind the run k - 1
cycles late, and the bench itself passes all 24. The four that the copy passes
are the runs of six, because there the slack of the one-cycle descriptors
inside the run adds up to more than the 5 cycles that the RTL shows.
The generator was seen to refuse a case in which the either-outcome WAITs of
``handshake`` were not marked, and one with a device that answers from the
16th poll after a restart, which the bench cannot count.

Runs
----

Cycles and runtimes are from the signoff bench run
``build/signoff/tb6-bench`` (``--only lock,design,bench``) on the working tree
after commit ec355e4, with the bench and cases described here. The RTL has not
changed since commit 71fa8a0. Each run uses Verilator 5.046 on one thread. Cycles
are taken from the simulated time at the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 14 64 11 11

   * - Run
     - What it covers
     - Cycles
     - Runtime
   * - ``workload``
     - One descriptor on each idle lane (head to vector), then sustained
       traffic on all four lanes (SPI ratio 2, JTAG 3, I2C 4, PARALLEL 2,
       2,930 descriptors). After a 61-cycle HOLD the sender runs 1,600
       cycles at exactly 4 cycles a descriptor (one beat every cycle), then
       longer descriptors and WAITs ready after 0 to 2 polls, at lane offsets
       of 1.5 to 8.5 cycles. Fill below 1000 per mille fails the run. Prints
       fill, head to vector and ready to resume, and gives the activity for
       power.
     - 6,250
     - 0.25 s
   * - ``handshake``
     - WAITs of every kind (ready level with both codes, clock stretch on
       I2C and PARALLEL, returned clock on JTAG and PARALLEL), ready after 0
       to 13 polls, back-to-back WAITs whose late polls are ready, a ready
       pin that the engine drives, limits of 1, 37, 300, 611 and 0, a limit
       expiring beside three running lanes, and last cycles on the strobe
       phase ended by a ready or by the limit. Then, on every lane, WAITs
       ready from poll 0, 1 or 2 on with a never-ready WAIT queued behind
       (directly or behind a SHIFT), WAITs ready at their first poll followed
       by a never-ready WAIT with a limit of 1 to 15 and another with 30, and
       ready instants in each of the last 6 cycles of the limit with nothing,
       a WAIT or a SHIFT queued behind. Last, on every lane at ratio 19,
       WAITs ended by a ready on the strobe phase, with a SHIFT queued and
       with nothing queued.
     - 4,870
     - 0.32 s
   * - ``lanes``
     - Ratios 2, 3, 7 and 13 with offsets from 1 to 9 cycles, then the
       offsets reversed and strobes on the falling phase. 88 WAITs, each
       ready at its k-th poll, among SHIFT strobes whose samples look ready.
     - 2,330
     - 0.13 s
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic twice, with the lane clocks
       running and lane 0's 512 credits spent behind a WAIT, and with the
       clocks stopped during WAITs. A beat and an ``rclkN`` edge in the first
       cycle after each reset. Credits, sequence numbers from 0, rules and
       the set in force return to their reset values, and the table keeps
       its contents.
     - 1,830
     - 0.08 s
   * - ``cap_reset``
     - Each ``rst_capN_n`` alone in mid-traffic, twice per lane (lane clock
       running and stopped), asserted up to 0.05 ns before a ``clk_core``
       edge, with an ``rclkN`` edge in the first cycle after release, and the
       shortest pulse (24.1 ns) on lane 1. The other lanes' WAITs keep exact
       timing. After each restart a WAIT answered only from its second poll
       after the restart, a WAIT that spans a restart, and one whose limit
       ends inside it.
     - 4,500
     - 0.13 s
   * - ``deps``
     - Dependency chains, own-lane and forward dependencies, dependencies on
       completed descriptors and on a VOID, 60 waiters on one target, 40
       random dependencies, sequence numbers past 4096 and both edges of the
       2048 window. Every lane's dependencies with the scoreboard filled by
       0, 12, 24 and 36 waiters of another lane, in two passes 16 sequence
       numbers apart. A WAIT alone on an idle lane with a SHIFT 1 to 4 cycles
       behind it, and pairs released by a dependency with the second one
       queued. On every lane, beats accepted in each cycle from 10 before to
       3 after their target's last vector. Queued dependencies on the lane's
       previous descriptor. Sent VOIDs that wait for a dependency and for a
       rule. Last, on every idle lane, a plain beat (5 cycles) and beats with
       ``dep_valid`` set on a completed, an own-lane and a forward target
       (6 cycles). Then, on every lane, a plain SHIFT and a dependent SHIFT
       sent behind 48 waiters that fill the scoreboard, to a lane whose queue
       is busy.
     - 27,100
     - 0.99 s
   * - ``ordering``
     - Ordering rules under traffic (one, three and all pairs, own-lane bits
       ignored), rule changes and their drains, rules with dependencies that
       need several entries, rules filling the scoreboard. On every lane,
       under the rule (N, N+1), a beat that depends on an older lane N+1
       SHIFT with a HOLD queued behind it, accepted in each cycle from 10
       before to 3 after that SHIFT's last vector. Last, on every idle lane, a
       beat under a rule whose named lane has nothing outstanding (5 cycles),
       one with ``dep_valid`` set as well (6 cycles), and one behind the
       named lane's outstanding HOLD.
     - 5,080
     - 0.18 s
   * - ``config``
     - Defaults after reset, ratios 0, 1, 81 and 127 clamped, every
       protocol, timing-set writes in both half orders under traffic, selects
       and drains, rewriting the set in force, reserved beats, ignored bits
       set, 24 random protocol and ratio changes, SPI frames across HOLD and
       WAIT, JTAG TMS. Then, on every lane, CONFIG, VOID, HOLD 0 and the VOID
       of a forward dependency between queued SHIFTs, alone and two, three
       and five in a row, first with the queue idle and then while the sender
       keeps writing the lane's queue. Last, on every lane at ratio 2, short
       runs written just before they run, with three beats behind them: two,
       three and six one-cycle descriptors, and the mixed runs HOLD 0, SHIFT
       of 2 cycles, HOLD 0, then CONFIG, WAIT of 2 cycles, CONFIG, then
       HOLD 0, HOLD 1, HOLD 0. The SHIFT behind each run starts k - 1 cycles
       late.
     - 4,830
     - 0.17 s
   * - ``extremes``
     - Lanes at ratio 80 beside lanes at ratio 2 whose edges are crowded to
       exactly 20 ns, WAITs on every lane, strobe phase 79 and strobe on the
       falling phase.
     - 1,750
     - 0.10 s
   * - ``mix_a``, ``mix_b``
     - 900 random beats each: every descriptor kind, random dependencies
       (some forward), rule changes, timing-set writes and selects, reserved
       beats, protocol and ratio changes up to 80, sender pauses and random
       lane offsets.
     - 23,900 and 33,800
     - 0.80 s and 0.96 s

Every run passes. The eleven runs take 3.39 s of simulation together, against
the 40 s that signoff allows for all of them. The bench check, with its
Verilator build, took 41 s, and the design check 4 s. In the last section of
``config`` the SHIFT behind each run starts exactly k - 1 cycles later than it
would with no gaps (1, 2 and 5 cycles behind two, three and six one-cycle
descriptors, 1 behind each mixed run), on every lane, as the small sweeps
under ``build/tb5/`` had shown.

Review cases
------------

The cases of the design review (Design review) that the bench covers are
checked in these places.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Where it is checked
   * - R1
     - ``deps``, ``mix_a`` and ``mix_b``: dependencies by implicit sequence
       number across every lane.
   * - R2
     - ``config``: both halves of a timing-set entry in either order.
   * - R3, R5
     - ``workload``: fill of 1000 per mille over the window that ends when
       the first lane runs out, and no gap between descriptors.
   * - R4
     - ``lanes``: each WAIT is ready at exactly its k-th poll across ratios
       and offsets.
   * - R6
     - ``deps``: forward dependencies become VOIDs with ``cpl_fail`` that
       keep their sequence numbers.
   * - R7
     - ``config`` and ``ordering``: ratio and protocol changes in queue
       order, drains for writes, selects and rule changes.
   * - R8
     - ``handshake``: credits returned on completion and WAITs ended by
       their limit with ``cpl_fail``.
   * - R9
     - ``core_reset`` and ``cap_reset``: resets with the lane clocks running
       and stopped, and exact pairing after the restart.
   * - C1
     - ``handshake``: lane 0's WAIT is ready only from poll 13, 50 cycles in.
       Every WAIT with k above 0 in ``lanes``, ``extremes`` and the mixes.
   * - C2
     - ``extremes``: ratio 80 and ratio 2 lanes side by side, with WAITs
       ready at given polls on all of them.
   * - C3
     - ``cap_reset``: lane 0 at ratio 4 with 100 ns pin-electronics delay.
       After each restart a WAIT ready only at its second poll after the
       restart must end exactly.
   * - C4
     - ``cap_reset``: assertions 0.05 to 0.1 ns before a ``clk_core`` edge
       while other lanes' WAITs complete. RTL simulation cannot show
       metastability, so the synchronizer itself is left to the crossings
       check.
   * - C5
     - ``config``: a 301-cycle HOLD under set 17, a select of set 200, then a
       lane 1 descriptor, which must wait for the drain and carry set 200.
   * - C6
     - ``core_reset``: lane 0's 512 credits spent behind a WAIT that is
       never ready, the sender blocked, then a core reset. The sender
       restores its credits, restarts at sequence 0 and sends in the first
       cycle after.
   * - D1, D2, D4
     - ``handshake`` (and ``extremes`` for D2): back-to-back WAITs with
       ready late polls, no strobe in a poll's cut last cycle, limit 1.
   * - D5
     - ``deps``, ``mix_a`` and ``mix_b``: a VOID that the sender writes
       waits for its dependency and its rules.

R10 to R15 are covered by the scan shift simulation and the physical checks,
not by this bench.

Random starts
-------------

Signoff's gate-level runs start from three random states and from all ones,
and the bench sets all of its own state before use. On the RTL the same is
emulated with a Verilator build under ``build/`` made with ``--x-assign unique
--x-initial unique`` and run with ``+verilator+rand+reset+2
+verilator+seed+N``, or ``+verilator+rand+reset+1`` for all ones. With the
bench and cases before the last ``config`` section, on the RTL of commit
71fa8a0, every run passes for seeds 1 to 12 and from all ones. The present
cases have so far run from all ones only, in the mutant check. Signoff's mutant check also repeats every
run without a mutant from an all-ones start, and all passed in the run under
Mutants. On the RTL before the fix of case D3 the same build failed ``lanes``
for seeds 3, 6, 9 and 10, so the emulation reaches that fault. It must be run
again whenever ``pae_capture`` or ``pae_deskew`` changes.

Mutants
-------

These results are from ``signoff run --only mutants -j 4`` on the RTL of
commit 223b431 with the stimulus of the commit that added the last sections
of ``deps`` and ``handshake``. The check took 229 s with four threads, and every run passed
again from an all-ones start without a mutant. On the same tree the bench
check passed all eleven runs in 32 s with its build,
and the coverage check (43 s) reached 99.6% of the
RTL's lines (679 of 682) and 96.5% of its branches (277 of 287).

Commit 223b431 rewrote the scoreboard's entries, and the draw moved with the
rewritten expressions, so the numbers below are not those of earlier runs. On
that RTL, before the last sections of ``deps`` and ``handshake`` were added,
the same check caught 27 of 30 and 17 of
20. The two sections catch mutants 32 and 109, and lengthen ``deps`` to 27,100
cycles (0.99 s) and ``handshake`` to 4,870 (0.32 s).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Draw
     - Caught
     - Bar
     - Not counted
   * - all modules
     - 28 of 30 (93.3%)
     - 85%
     - 2 proved equivalent, 1 set aside
   * - control logic
     - 18 of 20 (90%)
     - 70%
     -

Signoff also set aside 6 mutants without proof and drew others in their
place, because each changed only a RAM's idle pins, unused reads or word
order, or scan mode.

Mutant 32 clears the hold flag of lane 1's second write register in the
ingress. A word that moves up from that register then goes to its queue before
its scoreboard entries are made. The interface document makes a beat that
needs more entries than are free wait in the ingress (Ordering rules), and its
descriptor must still not start before its target's last vector (Lane beat).
The last section of ``deps`` fills all 48 entries with waiters on a 320-cycle
HOLD of another lane. It then sends a plain SHIFT and a SHIFT that depends on
that HOLD to a lane whose queue is busy behind a HOLD, so that the plain one
waits a cycle for the queue's port and the dependent one lands in the second
register. With the mutant, lane 1's dependent SHIFT starts at cycle 25,894,
right behind the plain one and 201 cycles earlier than without the mutant,
while its target is still running, and the run fails with ``vector
mismatch``. The section runs on every lane. Scratch copies of the RTL with
the flag of any one lane's second register held at 0 fail ``deps`` in the
same way.

Mutant 109 takes ``wait_done`` out of the cut of a poll in lane 2's expander.
A WAIT that a ready ends on the strobe phase, with nothing issued behind it,
then shows its strobe in its last cycle, where the interface document
(Handshake waits) wants none. ``handshake`` had this case on lane 0 only. Its
last section runs it on every lane at ratio 19, where the last cycle (ready
instant + 5, so strobe + 19) is the strobe phase of the next poll, once with a
SHIFT queued behind and once with nothing queued. Only the second shows the
mutant, because a queued SHIFT issues in that cycle and cuts the poll by
itself. With the mutant, lane 2 shows the strobe at cycle 4,739 and the run
fails.

Four survivors remain. None of them changes anything that a legal input can
show at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no port shows it
   * - 8
     - Lane 1's write-pointer synchronizer, core side, loses the reset of
       its output flop.
     - Its first flop is still reset, so the output follows it to 0 at the
       first ``clk_core`` edge of a reset. The lane's core half stays in
       reset longer than that, and nothing reads the pointer until it is out.
   * - 9
     - Lane 1's clock mux has its test-clock input stuck at 0.
     - That input is selected only with ``test_mode`` at 1. Function in test
       mode is not specified, and scan shift is the scan simulation's job.
   * - 96
     - Bit 10 of the waiter distance of scoreboard entry 32 is stuck at 0.
     - A valid entry's waiter and every descriptor between it and its lane's
       head are accepted and not yet issued, so not completed. A sender has
       at most 512 descriptors of a lane outstanding (interface document,
       Descriptor word), so the waiter is at most 511 places behind the
       head, and the distance, which lags the head by one issue, is at most
       512. Bit 10 is therefore 0 in every valid entry. A sender that
       overdraws its credits gets no further, because the lane's queue and
       its two write registers hold fewer than 520 descriptors. The
       interface document leaves that sender's outcome undefined, so no test
       is written for it. Signoff's proof, which starts from zeros, does not
       decide this mutant, since the bound rests on hundreds of cycles of
       history.
   * - 99
     - Lane 3's head is taken as carrying the ``waits`` flag in the issue
       decision.
     - The issue differs only when lane 3's head is valid, a valid entry
       names it as waiter, and its bit 29 is 0. The ingress loads a beat's
       entries from the same two terms (its dependency and its rules) from
       which it sets bit 29 of the word that it queues, replacing the
       sender's bit, and a pending entry can only be dropped after that. A
       waiter distance names exactly the head descriptor, so an entry never
       names a head without the flag, for any input. A scratch copy of the
       scheduler that counts such cycles found 61,980 lane
       cycles with a blocked head over the eleven runs, every one with the
       flag set.

Release 1.2: frame close
------------------------

Release 1.2's bench is the patched copy that ``make frame-close-source``
builds from ``eco/frame_close.patch``. Its model closes a lane's SPI frame
after a descriptor that fails. A WAIT whose outcome is decided only at run
time (a ready instant in the last 6 cycles of the limit, or a limit that can
run out during a capture restart) leaves the frame undecided, and every
record until a SHIFT settles it carries two sets of vectors. The bench keeps
both as candidates and drops the one that the observed ``cpl_fail``
contradicts. The model refuses a second such WAIT while a frame is still
undecided, and a protocol change inside an open frame, as in release 1.1.

The twelfth run, ``frame_close``, runs all four lanes in two passes (SPI at
ratios 2, 5 and 11 beside PARALLEL, I2C and JTAG lanes) through these
sequences on every lane:

* a failed WAIT in an open frame with a SHIFT right behind it (CS_n stays 0),
  and with a HOLD between them (CS_n 1, then a new frame);
* a VOID that the sender writes, with a HOLD or a SHIFT behind it, and the
  VOIDs that replace descriptors with a forward dependency;
* a WAIT that ends ready inside a frame, and a failed WAIT and a VOID with no
  frame open;
* a ready instant in each of the last six cycles of the limit, inside an open
  frame with a HOLD behind;
* a ``rst_capN_n`` on each lane during a WAIT whose limit runs out in the
  restart, and during HOLDs and VOIDs, with an ``rclkN`` edge in the first
  cycle after it ends;
* ``rst_core_n`` while every lane holds an open frame, then a transfer on
  every lane at once.

It has 698 records, about 5,200 cycles, and 22 frames decided at run time
(17 closed by ``cpl_fail`` and 5 kept open). Release 1.1's RTL fails it at the
first HOLD behind a failed WAIT (``BENCH ERROR cycle 143: lane 0 vector
mismatch``), and fails ``mix_a`` and ``mix_b`` the same way, while the
patched RTL passes all twelve runs in 1.74 s of simulation. Five hand-made
mutants of the new clear term were each caught by ``frame_close``.

On the patched RTL, ``signoff run signoff/ullswater_pae_frame_close.toml
--only mutants,coverage`` caught 28 of 30 mutants and 18 of 20 in control
logic (the same four survivors as release 1.1, none in the changed logic)
and reached 99.56% of lines and 96.86% of branches, against release 1.1's
99.56% and 96.52%. With ``--seed 2`` it caught 27 of 30 and 15 of 20, where
release 1.1's bench catches 26 of 30 and 13 of 20. A reachable survivor of
that draw (bit 6 of a waiter distance) led to a new last section of ``deps``
with 48 deep waiters in every scoreboard entry. Eight other survivors of
``--seed 2`` are not answered yet.

Function repairs
----------------

The twelfth run of the base bench, ``repairs``, covers the three faults of
design review J1 to J3 on every lane: WAITs of limit 2 behind an earlier
WAIT's releases, descriptors queued into a capture restart, and selects
that meet a restart flush (run record "Function repairs and the SRAM clock
branch"). ``flush_select`` changes the set between one whose strobe is in
phase 0 and one whose strobe is in the last phase, so that a change inside a
flush bus cycle gives it two strobes or none:

* at ratios 2 and 3, a select that would come into force in every cycle of
  the flush, in both directions, with the lane idle;
* at ratios 5 to 80 on every lane (JTAG 5, 6, 9, 17, 40, 64 and 80; SPI 5,
  7, 12, 24, 55, 72 and 80; PARALLEL 5, 8, 13, 16, 31, 47, 79 and 80; I2C 5,
  10, 14, 16, 20, 36, 66 and 80), a select that would come into force 7, 6
  and 1 cycles before the flush, in the first, second, middle and last cycle
  of each flush bus cycle, and in the cycle after the flush. At each ratio
  the lane is paused in a WAIT whose limit ends in the restart, and up to
  ratio 64 on JTAG and SPI and ratio 16 on PARALLEL and I2C it is also idle
  (13 and 10 in the frame close level's copy). A WAIT that moves the
  clock pin follows each select.

The run has 1,565 records and 125,483 cycles; ``make bench`` and ``make
frame-close-bench`` pass 19 of 19 (run record, section "Selects at ratios 5
to 80"). Release 1.2's RTL fails it at cycle 209, and the mended RTL with
any one of the three fixes taken out fails it in that fix's sequence. A select held only through the
first 6 cycles of a flush (a hand-made mutant in a scratch copy) passes the
ratio 2 and 3 part and fails the run at cycle 8,194 and ``frame_close`` at
cycle 13,421. In the frame close level's patched copy, ``frame_close`` takes
the twelfth run and carries the same sequences. In run S21 the mutant check
caught 28 of 30 and 18 of 20 in control logic at both levels, and coverage
reached 99.56% of lines and 96.89% of branches.

Writing these sequences showed where the bench is loose, and these points
stand:

* It checks the two-cycle spacing of strobes only through its pin
  electronics, which cannot answer two strobes one cycle apart within 108 ns
  when their delay is long. ``flush_select`` sets 105 ns for that reason.
  With edges about 40 ns after their strobe cycle the old fault passes.
* A first flush bus cycle with no strobe passes as a later start of the
  flush, and a set change inside the second flush bus cycle makes the bench
  expect a second strobe one cycle after the first.
* Up to about four one-cycle descriptors may start after a restart begins
  before the bench objects, and a poll that leaves the lane's clock pin at
  its idle level looks like a stopped lane apart from its strobe, so a
  missing strobe on the poll in progress is seen only with returned or
  stretch polls, which ``restart_queue`` uses.
* It lets an idle lane's flush start anywhere in about 95 cycles. Under a
  select that meets that flush it keeps more than its 64 timing candidates
  and stops with ``more than 64 timing candidates (test case fault)`` from
  ratio 65 on JTAG and SPI and from ratio 17 on PARALLEL and I2C (from 14
  and 11 in the frame close level's copy), for example on lane 0 at ratio
  80 with the select due 7 cycles before the flush. A WAIT whose polls show
  only idle vectors right after such a flush makes it stop with ``strobe
  is ambiguous for the bench (test case fault)``, on lane 0 at ratio 17.
  ``flush_select`` therefore follows each select with a WAIT that moves the
  clock pin and runs the idle lane only up to those ratios; with the lane
  paused the bench knows when the lane stopped and follows every ratio.
* The patched bench of the frame close level still accepts a WAIT that
  shows no poll when it starts as a restart begins, which the mended RTL no
  longer does.

The bench's own bounds
----------------------

Where the interface document gives no figure, the bench uses these bounds.
They are chosen loose enough for any design that meets the document and
tight enough to catch a lost or stuck descriptor.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Bound
   * - Start of a dependent descriptor after its target's last vector,
       unless the target is the lane's previous descriptor
     - within 9 cycles
   * - Start of a descriptor that meets a busy lane
     - within 12 cycles of its acceptance, plus the cycles in which
       ``desc_ready`` was low
   * - A target whose ``cpl_credit`` pulse is within 4 cycles of a beat's
       acceptance
     - counts as outstanding or not, so that beat may take 5 or 6 cycles
   * - Head to vector of a beat that may need two scoreboard entries
     - 6 to 9 cycles
   * - Pause of a lane after ``rst_capN_n`` asserts
     - within 9 cycles, plus one bus cycle for an idle lane or a HOLD
   * - Start of the flush after the pause or the release
     - 16 to 26 cycles
   * - Resume of a paused descriptor after the flush
     - within 4 cycles
   * - ``cpl_credit`` against the descriptor's last vector at the port
     - 2 cycles before to 4 cycles after
   * - Rise of ``desc_ready`` after a drain's last completion
     - within 16 cycles, and after a select's within 760 cycles
       (16 + 4 x (2 x 80 + 6) + 80), for the flushes that it waits for
   * - ``desc_ready`` low outside drains, with no scoreboard entry
       outstanding
     - at most 3 cycles

What the bench does not check
-----------------------------

* Scan. ``test_mode`` and ``scan_en`` stay 0, ``scan_in`` is random and
  ``scan_out`` is not read.
* ``vec_state`` and ``vec_tset`` while ``vec_valid`` is 0.
* Capture data other than the pin that a WAIT watches, which never reaches a
  port.
* Samples later than the capture contract allows, and senders that overdraw
  their credits. The interface document leaves both undefined.
* Which outcome a WAIT takes when its ready instant falls in the last 6
  cycles of its limit, where either is allowed. The generator refuses such
  WAITs except where a case marks them (the last section of ``handshake``).
* Polls of a WAIT with a ready-from-poll-k device across a capture reset,
  because the outcome depends on which samples the reset drops. WAITs that
  span a restart use a device that answers only after it.
* The scoreboard depth and the number of entries. The bench sees the stalls
  but cannot hold ``desc_ready`` to falling at most two beats after a beat
  that waits for entries, or see that a dependency and a rule on one target
  make two entries, because the interface document does not give the depth.
  A beat lost to an overfull skid buffer would still show in the lane
  checks.
* When a HOLD, CONFIG or VOID that meets an idle lane starts, because it
  shows only idle vectors. It is held to the same window, which bounds the
  descriptor behind it.
* The exact figure of a beat under a rule whose named lane is still running
  a descriptor. It waits for that descriptor, and the bench holds it to at
  least 6 cycles and to its own bound after the target.

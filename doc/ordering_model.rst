Ordering model
==============

The ordering protocol of the engine (dependency classification, scoreboard
allocation and free, issue, handshake waits and the drain for configuration)
is checked with two small Murphi models, written from the specification
beside the scheduler's RTL. The messages model lets every unit act in any order, so that it finds
races that do not depend on timing. The pipeline model steps the issue
pipeline one core cycle at a time, with the registers and the stalls that the
specification gives, so that it finds the hazards that come from reading a
register one cycle before it is written. Both are run with rumur by
``make model`` (the fragment ``model/model.mk``), which builds each verifier
with ``cc -O2 -mcx16 -pthread``, runs it for at most five minutes with four
threads, and fails on any error, uncovered case or time-out.

The models are at the smallest size at which requests collide: two lanes, two
scoreboard entries, sequence numbers modulo 4 with a forward window of 2, and
two or three credits per lane in place of 512. Fields that a register does not
use are undefined, and the scoreboard keeps its valid entries at the low
indices, so that the states do not multiply.

Messages model
--------------

``model/murphi/messages.m`` holds the sender, the ingress, the scoreboard, the
scheduler, one expander and one deskew per lane. The sender sends a lane beat
against a credit (SHIFT or WAIT, with no dependency or with any of the eight
lane and sequence pairs), a timing-set beat (write or select, which drain
alike) or an ordering-rules beat (any of the four rule sets). The ingress
accepts and classifies a beat in one step and then makes its entries one step
at a time, so that a completion can fall between the classification and an
entry. A WAIT polls, its sample comes back ready or not, and the WAIT ends by
a ready or by its limit, in either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ownership
     - Every valid entry names an outstanding target and a waiter that has
       not been issued. A leaked entry (one whose target has completed) fails
       at once.
   * - order
     - Each descriptor carries the completions of every lane that it still
       owes (checker state, counted from the sender's numbers). It must owe
       none when it starts. Lanes complete in acceptance order, and a select
       or a rule change takes effect only with every lane empty.
   * - credits
     - A credit that would take the sender past its allowance is an error,
       and credits plus outstanding descriptors stay constant.
   * - waits
     - A ready may end a WAIT only if it answers a poll of that WAIT.
   * - deadlock
     - In every state either the engine is empty or one of these steps is
       possible: an entry, a configuration taking effect, a running
       descriptor ending, or an issue. Each shrinks the work left, so the
       stream can always drain once the sender stops.

The messages model leaves out the wait parity (a WAIT's end removes its
records and its ready, so no stale ready is left for a parity to reject), the
``cpl_fail`` bit, the skid buffer, CONFIG and HOLD descriptors (which order
like SHIFT), resets and the capture restart, and lanes beyond two.

Pipeline model
--------------

``model/murphi/pipeline.m`` has one rule, the core cycle, which computes every
register from the registers of the cycle before. Its stages follow the
specification's pipeline table: B (classification), W (one entry per cycle),
the lane queue with its head in the D register, the issue decision at I from
registered inputs only, E with ``last_next``, ``idle``, ``in_wait`` and the
parity taken from the expander's registers, the ``complete`` pulse in the
cycle after the last vector, and the deskew with a ready register in the
scheduler. The sender may offer a beat in every cycle, and the device answers
each released poll ready or not.

Lane 0 is the waiting lane, with three credits: its beats may depend on any
of lane 1's four numbers, and the rule "lane 0 waits for lane 1" is either set
or clear for the whole run. Lane 1, with two credits, never waits. A beat is a
SHIFT of two cycles, a WAIT with a limit of one cycle, or a WAIT with a limit
of six. Every WAIT cycle carries a poll, which covers every ratio because the
answers are free. The deskew latency from the V stage to the deskew's ready
register is 2 cycles instead of 16. Each lane's numbers are shifted so that
its completed count stays at 0, which changes no distance.

Besides the checks of the messages model, the pipeline model checks:

* an ``issue`` never ends a descriptor before its last vector (no double
  issue);
* a ``wait_done`` ends only the WAIT whose poll was answered, and one that
  finds no WAIT belongs to a WAIT that has just ended at its limit;
* a descriptor of two or more cycles whose successor is at D and not blocked
  is followed with no gap, a one-cycle descriptor with one idle cycle, and a
  taken ready is followed by the next descriptor's first vector two cycles
  after the scheduler's ready register (the specification's r+3);
* no descriptor computes its first vector before the cycle after its target's
  last vector.

Deadlock is found by rumur's stuttering check. Lane 1 never waits and a leaked
entry fails the ownership check at once, so a deadlock leaves a state from
which no cycle changes anything, which that check reports. Seven cover
properties make sure that the cases the checks are about are reached (a full
scoreboard, an entry written as its target completes, a ready in the last
cycle of the limit, a WAIT ending with polls in flight, and others).

The pipeline model leaves out dependencies of lane 1 and dependencies on a
lane's own descriptors (both are in the messages model), changes of the
ordering rules and timing-set beats, the SRAM path of the lane queue (a word
goes straight to the head buffer, the shortest path and so the tightest for
entries), the skid buffer, the V, M and P stages (equal for every lane, so the
order at E is the order at the port), resets and the capture restart.

Results
-------

Measured with rumur 2025.02.02 and gcc 12, four threads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 11,763,200
     - 44,559,040
     - 103 to 119 s
     - no error
   * - pipeline
     - 4,586,860
     - 21,600,344
     - 183 to 190 s
     - no error

Rumur's liveness property was tried for deadlock and dropped, because its
proof pass after the search ran far past five minutes on both models. The
pipeline model was cut to fit: with both lanes sending dependencies it passed
13 million states in five minutes without finishing, so lane 1 became a lane
that never waits.

Decisions
---------

The specification left these points open, or stated them in a way that the
models showed to be wrong. The models implement the choice given here, and
the specification now carries the choice marked for each. Where the
specification took another route to the same end, the models check the
route they implement and leave the other to the testbench.

#. Each scoreboard entry is checked again in the cycle in which W writes it,
   against completed counts that include that cycle's completions, and is not
   made if its target has completed. Classifying at B against such counts is
   not enough, because W writes the entries in later cycles. Taken.
#. The queue write of a beat goes with its last entry, not its first. The word
   waits in the W register until then. Taken, with the queue write one cycle
   after the last entry.
#. A dependency on a descriptor of the same lane makes no entry. The target
   can still be running when the waiter's issue is decided, and its free is
   seen three cycles later, so an entry stalls the lane. Not taken: the
   specification keeps the entry and states the gap of up to 3 cycles, which
   the models do not check.
#. The scheduler makes no decision for a lane, neither an issue nor taking a
   ready, in a cycle in which its own issue register for that lane is set,
   because the expander's flags in that cycle still describe the descriptor
   that this issue ends. Taken.
#. ``last_next`` is also set in the only cycle of a one-cycle descriptor,
   which gives a single idle cycle after it. Not taken: the scheduler decodes
   a one-cycle descriptor as it issues it and issues again in the next cycle,
   so no idle cycle follows at all, and a WAIT limit of 1 is taken as 2. The
   pipeline model still checks the single idle cycle, so that path is left to
   the testbench.
#. A ``wait_done`` that finds no WAIT in progress is dropped. This happens
   when the ready is taken in the last cycle of the WAIT's limit with no next
   descriptor. The WAIT has then completed once, with ``cpl_fail``. Taken.
#. When a WAIT completes, the deskew clears the poll flag of every strobe
   record of that lane and of the ready that it registers in that cycle.
   Taken in another form: the deskew clears them when the next WAIT is loaded
   (its parity toggles), which covers case 8 below as well.
#. A VOID makes no entries for the ordering rules, since it has nothing to
   order. Taken for the VOID that replaces a forward dependency. A VOID that
   the sender writes waits like any descriptor.
#. The scheduler's "taken" flag is cleared when it issues the lane's next
   descriptor. Taken.

Counterexamples and tests
-------------------------

Each case below was found by a model run against the specification as
written, or with one of the decisions above removed, and becomes a directed
case in the named bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 12 48 35

   * - Case
     - Model
     - Trace
     - Test
   * - 1
     - pipeline
     - A WAIT is issued to an idle lane with a SHIFT queued behind it. In the
       cycle of its issue the lane still shows ``idle``, so the SHIFT is
       issued too and the WAIT ends after one vector (decision 4).
     - ``deps``: on every lane, a WAIT alone on the idle lane with a SHIFT
       accepted 1 to 4 cycles after it, and WAIT and SHIFT pairs released by
       a dependency with the second one queued long before. The first must
       show all of its bus cycles, and the second must follow it with no gap.
   * - 2
     - both
     - Lane 0 depends on lane 1's descriptor, which is in its last vector
       when lane 0's beat is at B. The entry is written in the cycle of the
       target's ``complete``, the free misses it, and lane 0 waits for ever
       (decision 1).
     - ``deps``: on every lane, a beat that depends on another lane's SHIFT
       of 8 cycles, accepted in each cycle from 10 before to 3 after that
       SHIFT's last vector. The waiter must start after the last vector and
       within 9 cycles of it, and every credit must return.
   * - 3
     - both
     - With the rule "lane 1 waits for lane 0" set, a lane 1 beat also depends
       on an older lane 0 descriptor. Its queue write goes with the first
       entry, and the lane issues before the second entry exists, so it starts
       while lane 0's last descriptor is running (decision 2).
     - ``ordering``: under the rule (N, N+1), a beat into idle lane N that
       depends on an older lane N+1 SHIFT, accepted in each cycle from 10
       before to 3 after that SHIFT's last vector, with a HOLD queued behind
       the SHIFT. Its first vector must follow the last vector of that HOLD,
       lane N+1's last accepted descriptor.
   * - 4
     - pipeline
     - A VOID (one cycle) is followed by a queued SHIFT, which starts after
       two idle cycles instead of one (decision 5).
     - ``config``: a CONFIG, a VOID, a HOLD 0 and the VOID of a forward
       dependency, each alone and then two, three and five in a row, between
       SHIFTs that are all queued, on every lane, first with the queue idle
       and then while the sender keeps writing the lane's queue. The next
       descriptor must follow with no gap after one or two of them, and may
       start one cycle late after three or more, never later. ``handshake``:
       a WAIT with a limit of 1 runs exactly 2 cycles, and the queued
       descriptor behind it follows with no gap.
   * - 5
     - pipeline
     - A SHIFT of two cycles is followed by a descriptor that depends on it
       in the same lane. The entry holds it until the free, a gap of three
       cycles (decision 3).
     - ``deps``: on every lane, queued dependencies on the lane's previous
       descriptor (a SHIFT of 2 cycles, a chain, a HOLD 0, a WAIT ended by a
       ready, and a WAIT as the waiter). Each must start 1 to 4 cycles after
       its target's last vector. Every run holds every such dependency to
       this figure.
   * - 6
     - pipeline
     - A WAIT is ended by a ready, with a SHIFT queued. The next poll's ready
       is in the scheduler's register in the cycle of the issue and is taken
       again, so a ``wait_done`` reaches the SHIFT. A queued WAIT would be
       ended by it (decision 4).
     - ``handshake``: on every lane, a WAIT whose device answers ready from
       poll 0, 1 or 2 on, followed directly or behind a SHIFT by a queued
       WAIT whose device never answers. That WAIT must run exactly to its
       limit and complete with ``cpl_fail``.
   * - 7
     - pipeline
     - A ready is taken in the last cycle of a WAIT's limit with nothing
       queued. The ``wait_done`` reaches an idle lane (decision 6).
     - ``handshake``: on every lane, a ready instant in each of the last 6
       cycles of the limit, with nothing queued, a returned-clock WAIT queued
       and a SHIFT queued. Either outcome is accepted (the limit, or 5 cycles
       after the ready instant, with either ``cpl_fail``), with exactly one
       ``cpl_credit`` pulse, and the queued descriptor must run in full.
   * - 8
     - pipeline
     - WAIT A (limit 6) ends on its first poll, WAIT B (limit 1) follows and
       WAIT C after it. A later poll of A comes back ready while C runs, with
       the same parity, and ends C after two vectors. The run found it after
       6.9 million states and 320 s (decision 7).
     - ``handshake``: on every lane, a WAIT ready at its first poll with
       later polls in flight, then a WAIT with a limit of 1, 2, 3, 5, 8, 11 or
       15, then a WAIT with a limit of 30, both never ready. Late readies of
       the first come back during the third for limits up to 8, and during
       the second for 11 and 15. Both must end exactly at their limits with
       ``cpl_fail``.
   * - 9
     - messages
     - A select takes effect while a lane is still running (the drain
       condition removed).
     - ``config``: a select of set 200 sent behind a HOLD of 301 cycles on
       lane 0 under set 17, then a lane 1 descriptor. Every vector of the
       HOLD must carry set 17, ``desc_ready`` must stay low until it
       completes, and the lane 1 descriptor must carry set 200.

All nine cases pass on the RTL of commit 71fa8a0, in the signoff bench run
of 20 December 2026 on the working tree after commit 5ceca75 (output
``build/signoff/tb5-bench``). A dependency on the lane's previous descriptor
starts exactly 4 cycles after its last vector, within the interface
document's bound (Lane beat), and after three one-cycle descriptors the next
one starts at most a cycle late. Small cases outside the committed runs show
that the lane can fall further behind after one-cycle descriptors when its
queue was written shortly before, a cycle after only two of them and two
after three, which the interface document does not allow (Ullswater-PAE
verification, Runs).

Each model was also seen to fail on faults seeded into scratch copies of its
final form: cases 1, 2, 4 and 8, and an issue decision without the ``idle``
term (reported as a deadlock), for the pipeline model, and cases 2, 3 and 9
and a WAIT end that keeps its strobe records for the messages model.

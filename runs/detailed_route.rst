Detailed routing and the first full sign-off runs (R2 to R4, P5, P6, S1, S2)
============================================================================

All runs start from the P4 placement and the C10 clock tree unless the row
says otherwise, with 8 threads for the flow's own stages. The RTL is that of
commit efdce62 throughout.

Where the violations lie (R2)
-----------------------------

R1's detailed routing was repeated on the same global-route database with
the router's marker file written after its second pass. The passes repeat
exactly at 8 threads (6,383 violations at 30% of the first pass both times).

::

    [INFO DRT-0199]   Number of violations = 32606.
    [INFO DRT-0199]   Number of violations = 19020.
    [INFO DRT-0199]   Number of violations = 17489.

The marker file after the second pass holds 14,637 markers. 8,523 are met1
shorts, and 8,260 of them are between two signal nets, so neither the
supply rails nor the antenna diodes of R1 are the cause. 76% of all markers
lie in one box, x 700 to 1700 um and y 600 to 1050 um, which is the
scheduler's block at the centre of the band. Most met1 shorts are
0.14 um squares centred on met2 tracks, where a via landing meets another
net's met1 wire. The scheduler's scoreboard compares every entry with the
head and completion counts of all four lanes, so about 150 broadcast nets
reach all 48 entries. Most hot spots that global routing worked on in its
19 extra iterations lie in this block too. The router's third pass removed
only 8% of what was left. At that rate about a hundred violations would
still stand after the flow's 64 passes, which would take some 15 hours at
14 minutes a pass (an extrapolation, not a run).

Three changes tried (P5, R3, P6)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - P5
     - placement density 0.35 in place of 0.50
     - global routing ended with 10 overflows after 30 extra iterations,
       at the band's south edge in front of the SRAM data pins, and
       wirelength rose from 2.97 to 3.16 m; clk_core reached 3.47 ns at a
       port register (window 3.0 to 3.4); rejected
   * - R3
     - layer adjustment 0.6 on met1 and 0.45 on met2 (from 0.45 and 0.35)
     - global routing did not clear its overflow in 30 extra iterations and
       dropped the root clock net's wide-spacing rule; stopped and rejected
   * - P6
     - routability-driven global placement at density 0.50
     - the placer inflated the congested cells by 4% and 1%; global routing
       cleared its overflow after 16 extra iterations (21.3% of the
       resources used, against 19.8%); clk_core reached 3.52 ns at a port
       register; detailed routing (6 threads) left 27,265 and then 14,161
       violations, against 32,606 and 19,020 for the base placement

Spreading the cells (P5) did not relieve the scheduler, because its wires
grow with the spread, and it pushed logic into the approaches of the
SRAM data pins. Taking more of met1 away from global routing (R3) left the
scheduler's block short of tracks even for global routing. Both
alternatives also moved port registers far enough from the tree's leaves
that clk_core left its insertion window, which the base placement meets.

P6 is the only change that helped the router, by a quarter after two
passes, which is still far from convergence, and it breaks the insertion
window. None of the three is taken.

The base run (R4)
-----------------

The flow now stops the detailed router after three passes
(``DETAILED_ROUTE_END_ITERATION = 2`` in ``flow/config.mk``) and skips the
antenna repair after it, so that the database reaches the GDS and a full
sign-off run (S1) from one ``make signoff``. Global routing was run again
because its hook script changed (the layer adjustments became a flow
setting with the same values) and gave the same result as R1. The router's
passes repeated those of R2 exactly:

::

    [INFO DRT-0199]   Number of violations = 17489.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0      0   2972      0    740      0    429      4
    Short                0      0  11102      1   1510      0    531    115

The final stage extracted the database, wrote the netlist and streamed the
GDS in about 4 minutes. There is no metal fill in the block, since sign-off
runs no density rules on it.

The full sign-off run (S1)
--------------------------

``signoff run signoff/ullswater_pae.toml --record`` on the R4 database took
40 minutes at 6 jobs, most of it in drc (2,421 s) and lvs (1,116 s). Its
verdict was ``SIGNOFF FAIL``, because the pending list still named the
checks that now pass, and every remaining miss follows from the routing:

::

    OPEN  routing      4 of 18 items passed, 557 s
    OPEN  antenna      0 of 1 items passed, 226 s
    OPEN  slack        41 of 42 items passed, 458 s
            fail setup/func/ss_100C_1v60: -0.39303 ns (at least 0),
            u_scheduler.entry_valid[18]$_DFF_PN0_/Q to g_lane[3].u_queue.read_pointer[8]$_DFFE_PN0P_/D;
            5 of 16387 endpoints miss, by 1.004 ns in all
    OPEN  clocks       20 of 22 items passed, 566 s
    OPEN  electrical   11 of 19 items passed, 454 s
    OPEN  lvs          10 of 11 items passed, 1116 s
    OPEN  drc          3 of 14 items passed, 2421 s

.. list-table:: S1, every check
   :header-rows: 1
   :widths: 20 80

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, parasitics, corners,
       power (85.6 mW at tt on the workload), ir (0.24% on each rail),
       sdc, constrained, exceptions
   * - open
     - routing (5,972 shorts, 13,083 router markers), drc (4,017 markers),
       lvs (813 shorts), antenna (63 nets), slack (setup -0.393 ns at ss),
       electrical (525 slew and 43 capacitance misses at ss), clocks (one
       clock pin at 150.78 ps against 150 at tt)
   * - recorded
     - ``runs/signoff.csv``, the first record of the main figures

Hold passes at every corner in both modes, but thinly at the fast corner:
+0.013 ns in func and +0.003 ns in shift, both from ``scan_in[7]`` to
``u_ingress.kept_data[123]``. The port budgets and the skew at the port
registers pass at all three corners (clk_core 0.285 ns at ss against 0.5).
The setup misses run from the scheduler's block to lane 3's queue through
the detoured routes, and most slew misses lie on nets of the same block
and on the timing-set SRAM's address and data pins. The clk_core skew miss
of the project's clock report comes from the same block: its registers
are the latest (3.62 ns at ss), lane 3's expander counters the earliest
(2.88 ns), and 595 of the 5,081 register clock pins lie more than 0.6 ns
after the earliest (read in a separate STA session on S1's parasitics).

The project's own checks on S1's parasitics gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift simulation
     - pass, 8 chains of 759 to 763 flops
   * - four-state check
     - pass, every control output known in all 406 cycles
   * - Gray-bus report
     - pass, all 16 buses, at most 1.21 ns of delay and 0.42 ns of spread
       (lane 1 read pointer, ss)
   * - clock report
     - clk_core 3.015 to 3.368 ns at the port registers (pass), skew over
       all 5,075 registers 0.738 ns against 0.6 (fail), lane trees 1.37 to
       1.49 ns with at most 0.05 ns of skew, shift hold +0.236 ns at ss and
       +0.003 ns at ff
   * - port timing
     - pass, worst setup 3.068 ns (descriptor inputs, ss), worst hold
       0.013 ns (test inputs, ff)

``make handoff`` on the same database wrote the views in 4.5 minutes
(sessions of 139, 62 and 70 s). Its port summary uses the flow's own
OpenRCX extraction, so its figures differ from sign-off's by up to 0.14 ns
(``desc_valid`` setup 3.204 ns against 3.068).

The same from a clean checkout (S2)
-----------------------------------

``make signoff`` ran on a fresh clone of commit 951cfed with an empty home
folder, from synthesis on, in 2 hours 20 minutes, beside other runs. Its
final database is byte for byte that of R4 (the same checksum), and the
files that are not flow inputs (the pending list and ``runs/signoff.csv``)
were brought to commit 2bf706a before its sign-off step began. The verdict
was:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ullswater_pae (not signed off): 22 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every open item is on the pending list, and every figure matched S1's
record. The lock check is not applicable outside the project's own
checkout. The project's own checks gave the same results as on S1 (the
clock report failing on skew alone), and the hand-off views were written.
The Makefile of that commit stopped ``make checks`` at the clock report, so
the port timing summary was run by hand afterwards (10 of 10 passed, the
same figures); ``make signoff`` now runs every check with ``make -k``.

What comes next
---------------

Routing has to converge before any other figure means much. The scheduler's
scoreboard is the cause, so the next runs work on that block alone: more
room for it in the band, padding of its cells only, or a layout of the
scoreboard's broadcast buses that the router can follow. Each must keep
clk_core inside its window, which both alternatives above broke. The thin
hold margins at ff and the one clock pin over its slew limit are left until
the routing is clean, since rerouting moves them.

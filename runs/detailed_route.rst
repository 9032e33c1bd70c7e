Detailed routing and the first full sign-off run (R2 to R4, P5, P6, S1)
=======================================================================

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
19 extra iterations lie in this block too. The router's third pass removed only 8% of what
was left, so at about 14 minutes a pass it would not finish in 64 passes.

Two changes that spread the block (P5, R3, P6)
----------------------------------------------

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
       cleared its overflow after 16 extra iterations (19.8% to 21.3% of
       the resources); clk_core reached 3.52 ns at a port register; see
       below for its detailed routing

Spreading the cells (P5) did not relieve the scheduler, because its wires
grow with the spread, and it pushed logic into the approaches of the
SRAM data pins. Taking more of met1 away from global routing (R3) left the
scheduler's block short of tracks even for global routing. Both
alternatives also moved port registers far enough from the tree's leaves
that clk_core left its insertion window, which the base placement meets.

The base run (R4)
-----------------

The flow now stops the detailed router after three passes
(``DETAILED_ROUTE_END_ITERATION = 2`` in ``flow/config.mk``) and skips the
antenna repair after it, so that the database reaches the GDS and a full
sign-off run (S1) from one ``make signoff``. Its violations are listed in
``signoff/pending``.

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

Ullswater-PAE release notes
===========================

Release 1.1
-----------

Release 1.1 is commit b41bab1 (b41bab1d53b299ece9d3dc59e9bdb42a9117b93a).
It keeps release 1.0's RTL, constraints, floorplan, power grid, placement
and clock tree, and changes the flow after the clock tree (flow 1.1, the
default ``make signoff``). Run S16, the release run, is ``make signoff`` of
that commit in one uninterrupted run, from a clean checkout with an empty
home folder and an empty build folder, with ``--record``: it gave
``SIGNOFF PASS`` with 28 checks passed and ``tb/pending`` empty, and every
one of the project's own checks passed (scan shift 9 of 9, four-state 12
of 12, Gray buses 16 of 16, clock report 18 of 18, port timing 10 of 10,
known-risk figures 3 of 3, floorplan 69 of 69, hand-off views with 29
files). It took 96 minutes, with another whole run on the machine for
its first hour. The record is the run record "Area and margin recovery for
release 1.1", section "Release runs (S11 to S16)". Release 1.0 stays
buildable with ``make signoff PAE_FLOW=1.0``.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Antenna diodes. The repair on the global routes inserts no diode and
  uses jumpers at a 5% ratio margin measured on this design, SRAM inputs
  driven from more than 100 um get a buffer beside the pin, diodes come
  only from the repair on the detailed routes, and a first ECO round takes
  the diodes off every net that keeps the rules without them. The routed
  database carries 504 diodes against 3,622.
* Electrical repair ahead of routing. Slew, capacitance and fan-out are
  repaired at both corners after global routing, so the base routed
  database has no electrical miss and the electrical ECO round, with its
  whole reroute, is gone.
* Hold. Hold is repaired after global routing in both modes, and a hold
  round after routing, with each corner extracted on the kit's rules,
  repairs the capture inputs that shift mode times against ``clk_core``.
* Port registers. A ports round moves late port registers to earlier clock
  leaves on an extraction of the routed database (in S16 the completion
  fail flags ``u_ingress.cpl_fail[1]`` and ``[3]``).
* ECO routing. The rounds are ``diodes``, ``root``, ``ports`` and ``hold``.
  A round whose router call stops on ``DRT-1231`` runs again with that
  pin's net rerouted, so each round routes only what it changed; in S16
  the four rounds took 34 minutes.

Sign-off figures of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from S16; the README's target table gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - S16, release 1.1
     - S8, release 1.0
   * - setup at ss, func and shift
     - 0
     - +0.267 ns, +21.85 ns
     - +0.072 ns, +21.90 ns
   * - hold at ff, func and shift
     - 0
     - +0.056 ns, +0.054 ns
     - +0.021 ns, +0.021 ns
   * - clk_core insertion at the port registers
     - 3.0 to 3.4 ns
     - 3.032 to 3.369 ns
     - 3.065 to 3.383 ns
   * - clk_core skew over all registers
     - 0.6 ns
     - 0.548 ns
     - 0.515 ns
   * - Gray buses, worst delay and spread at ss
     - 10 ns, 2.0 ns
     - 2.212 ns, 1.255 ns
     - 1.29 ns, 0.47 ns
   * - static IR drop, worse rail
     - 3% per rail
     - 0.32%
     - 0.32%
   * - die
     - 1.5:1, at most 4,190,000 um2
     - 2481.7 x 1661.9 um
     - 2481.7 x 1661.9 um
   * - cells without fill, taps and macros
     - about 29,000 synthesized
     - 32,924, of which 504 antenna diodes
     - 35,248, of which 3,622 antenna diodes
   * - standard-cell area, utilization
     - 46% at the start
     - 357,913 um2, 47.50%
     - 355,054 um2, 47.43%
   * - power, workload at tt
     - none
     - 84.66 mW, 36.50 mW of it in the six SRAMs
     - 84.46 mW, 36.50 mW in the SRAMs
   * - ``make signoff`` duration
     - none
     - 96 minutes
     - 106 minutes

The hand-off views were rebuilt by ``make handoff`` from S16's database;
their manifest is ``runs/S16_handoff_manifest.txt``.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* 193 of the 504 diodes sit on 58 nets that keep the antenna rules
  without them (runs/S16_antenna_survey.txt), most of them put back by the
  diodes round's own repair after it routed those nets again.
* The shift-mode hold repair after global routing puts delay cells on Gray
  pointer bits, so the worst spread is 1.255 ns against the 2.0 ns budget
  (0.47 ns in 1.0).
* The ``clk_core`` port window is met with about 0.03 ns at each end
  (3.032 and 3.369 ns).
* SRAM timing and power rest on the kit's typical-only views, scaled to
  each corner, so every figure that involves an SRAM is an estimate.

Release 1.0
-----------

Release 1.0 hands ``ullswater_pae``, the arbitration engine of one 64-pin
quadrant, to chip integration as a hardened sky130hd block at 83.3 MHz with
six SRAM macros. Release 1.0 is commit c287db9
(c287db914ee9c90a5eeb2aeb72b46ac2b2c1a337). A clone may carry a local tag
for it, but the commit is what identifies the release. Run S8, the release
run, is ``make signoff`` of that commit in one uninterrupted
run, from a clean checkout with an empty home folder and an empty build
folder: it gave ``SIGNOFF PASS`` with 28 checks passed and nothing
pending, and every one of the project's own checks passed. Its figures
equal those of run S7, the first ``SIGNOFF PASS``, line by line (runs
record "Routing closure", section "The release run (S8)"). The design
content of c287db9 is that of commit a072b5c, which S7 built; the commits
between them change documents, run records and the hold round's script,
which ``make signoff`` does not run. Of the later commits, b33ceb4 moved
the ECO rounds' antenna loop into a procedure shared with the hold round,
and run S9, the whole of ``make signoff`` of b33ceb4, gave S8's verdict
and figures again; the others change documents, run records and the hold
round.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes every view into ``build/handoff`` with a manifest
of checksums. The manifest of S8's views is kept in
``runs/S8_handoff_manifest.txt``. A later whole run, S9, wrote views with
the same checksums except for the GDS and the three SPEF files, which
carry the date they were written; apart from those dates they were the
same (runs record "Routing closure", S9).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS and abstract LEF
     - the routed block, pins on their edges, met1 to met4 obstructions,
       supply pins on met5
   * - netlists
     - with and without physical cells
   * - Liberty
     - one view each at ss, tt and ff, compared with the port summary
   * - SPEF
     - sign-off's extraction at each corner
   * - SDC
     - ``func`` and ``shift``, resolved so that no procedure of the sign-off
       tool is needed, each read back into a fresh timing session
   * - port timing summary
     - setup and hold slack of every interface at each corner
   * - scan description
     - each chain's ports, length and order, the lockup latches and the
       shift conditions

The documents that go with it are the specification, the interface
document, the integration notes, the verification plan and the sign-off
analysis of the known risks.

Sign-off figures
~~~~~~~~~~~~~~~~

Every figure is from S8, and each equals S7's. The README's target table gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - S8
   * - setup at ss, func and shift
     - 0
     - +0.072 ns, +21.90 ns
   * - hold at ff, func and shift
     - 0
     - +0.021 ns, +0.021 ns
   * - clk_core insertion at the port registers
     - 3.0 to 3.4 ns
     - 3.065 to 3.383 ns
   * - clk_core skew over all registers
     - 0.6 ns
     - 0.515 ns
   * - Gray buses, worst delay and spread
     - 10 ns, 2.0 ns
     - 1.29 ns, 0.47 ns
   * - static IR drop
     - 3% per rail
     - 0.32%
   * - die
     - 1.5:1, at most 4,190,000 um2
     - 2481.7 x 1661.9 um
   * - power, workload at tt
     - none
     - 84.5 mW, counted as in the specification (Power)

Known limits
~~~~~~~~~~~~

SRAM timing and power rest on the kit's typical-only views, scaled to each
corner, so every figure that involves an SRAM is an estimate. Setup at ss
(+0.072 ns on the lane 0 queue's head-take path), hold at ff (+0.021 ns)
and the top of the port window (3.383 ns against 3.4) are met with little
margin. The block holds about 29,000 synthesized cells where the
requirements expected about 35,000, because the plan's units at full size
need no more (Ullswater-PAE specification, Scoreboard size).

# Ullswater-PAE

Ullswater-PAE is the protocol-aware multi-bus arbitration engine of a tester
pattern controller. It turns a 64-bit descriptor stream into tester vectors
for one 64-pin quadrant: four lanes queue their descriptors in 512x32 SRAMs,
expand them as PARALLEL, SPI, I2C or JTAG bus cycles at core-to-bus ratios of
2 to 80, and a merger emits one 136-bit vector word per core cycle. DUT
responses return on four recovered clocks, pass an elastic buffer each, and
are paired with the bus cycles that caused them so that handshake waits
resume with a fixed latency. A flop-based scoreboard enforces cross-lane
ordering. The block is one flat level, `ullswater_pae`, in SystemVerilog,
taken through OpenROAD-flow-scripts on sky130hd at 83.3 MHz (12.0 ns), with
six SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed database of run S16 (release 1.1), drawn by `make picture`
(scripts/layout_boxes.tcl and scripts/layout_picture.py), with standard cells coloured by
unit: scheduler purple, ingress cyan, expanders blue, lane queues brown,
deskew red, capture green, merger orange; SRAM data pins red, control pins
blue; soft blockages hatched. Release 1.0's picture is runs/S8_routed.png.

**Status: release 1.1 is commit b41bab1, signed off in run S16
(`SIGNOFF PASS`).** `make signoff` builds the block from its RTL to the
GDS, with the detailed router run to zero violations and four ECO rounds on
the routed database, and runs every check. S16 is the whole of `make
signoff` of commit b41bab1 in one uninterrupted run, in a clean checkout
with an empty home folder and an empty build folder, with `--record`:
sign-off gave `SIGNOFF PASS` with 28 checks passed and `tb/pending` empty,
and every one of the project's own checks passed (scan shift 9 of 9,
four-state 12 of 12, Gray buses 16 of 16, clock report 18 of 18, port
timing 10 of 10, known-risk figures 3 of 3, floorplan 69 of 69, hand-off
views with 29 files). Every figure below is S16's unless a row names
another run. S15, `make signoff ECO_ACCESS_RESTART=1` of the commit
before (dcd09a6) in a clean checkout, gave the same final database and
the same figures.

Flow 1.1 repairs slew, capacitance and hold before detailed routing,
buffers SRAM inputs driven from afar, keeps antenna diodes to the detailed
routes, and runs the ECO rounds `diodes` (diodes off the nets that keep the
rules without them), `root` (root delay), `ports` (late port registers to
earlier clock leaves on extracted wires) and `hold`. A round that meets the
router's `DRT-1231` runs again with that pin's net rerouted, so each round
routes only what it changed. `make signoff PAE_FLOW=1.0` still builds
release 1.0, commit c287db9 (c287db914ee9c90a5eeb2aeb72b46ac2b2c1a337),
signed off in run S8. Commit 081124d, the 1.1 flow without that restart,
also passed as a whole (run S11, 202 minutes, 609 diodes); S12 to S15 are
the runs beside it (runs/recovery.rst).

| Figure | S8, release 1.0 | S16, release 1.1 |
|---|---|---|
| Antenna diodes | 3,622 (2,492 on 325 nets that keep the rules without them) | 504 (193 on 58 such nets) |
| Cells without fill, taps and macros | 35,248 | 32,924 |
| Standard-cell area, sign-off utilization | 355,054 um2, 47.43% | 357,913 um2, 47.50% |
| Slew and capacitance misses before any ECO round | 209 and 16 at ss | none (base database identical to S10's, where `signoff run --only electrical` passed 19 of 19) |
| Setup at ss, func | +0.072 ns | +0.267 ns |
| Hold at ff, func and shift | +0.021 ns, +0.021 ns | +0.056 ns, +0.054 ns |
| clk_core port window | 3.065 to 3.383 ns | 3.032 to 3.369 ns |
| Power, workload at tt | 84.46 mW | 84.66 mW |
| `make signoff` duration | 106 minutes | 96 minutes, beside another whole run for its first 60 |

Both runs have the same die (4,124,387 um2) and the same placement and
clock tree.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 | S16 bench |
| Queue head to vector port | at most 9 cycles | 5 (6 with a dependency) | S16 bench, worst over all runs |
| Ready to resume | at most 7 cycles | 6 | S16 bench, worst over all runs |
| Issue decision | one cycle | one cycle from registered inputs | RTL, pipeline model |
| Setup at ss, both modes | 0 | +0.267 ns in func, +21.85 ns in shift | S16 |
| Hold at ff, both modes | 0 | +0.056 ns in func, +0.054 ns in shift | S16 |
| Port budgets | as specified | every interface met at ss and ff, worst setup 2.545 ns, worst hold 0.056 ns (descriptor inputs) | port timing on S16 |
| Starting utilization | 46% | 46.05% | floorplan check on S16 |
| Outline | 1.5:1, wider than tall, die at most 4,190,000 um2 | die 2481.7 x 1661.9 um (4,124,387 um2), core 2461.5 x 1640.2 um | S16 |
| Cells | about 35,000 in the requirements, about 29,000 in the corrected plan | 28,687 synthesized at SCOREBOARD_DEPTH 48 (standard cells; Yosys counts 28,693 with the six SRAMs), 32,924 in the routed database without fill, taps and macros (logic, buffers, the clock tree and 504 antenna diodes) | S16 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | S16 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 96.5% of branches | S16 |
| Gray-bus delay and spread | under 10 ns and 2.0 ns | all 16 buses, at most 2.212 ns and 1.255 ns (at ss) | Gray report on S16 |
| clk_core insertion at port registers | 3.0 to 3.4 ns | 3.032 to 3.369 ns | clock report on S16 |
| clk_core skew | 0.6 ns | 0.548 ns over all 5,111 registers | clock report on S16 |
| Lane clock insertion and skew | under 3.0 ns, 0.5 ns | 1.354 to 1.477 ns, at most 0.030 ns | clock report on S16 |
| Scan shift hold | 0 | +0.261 ns at ss, +0.054 ns at ff | clock report on S16 |
| Static IR drop | 3% per rail, with 4 mW per SRAM | 0.32% on VSS, 0.31% on VDD, at the power below | S16 |
| Power, workload at tt | none | 84.66 mW, of which 36.50 mW in the six SRAMs (Liberty power plus 4 mW each) | S16 |
| Global routing | no overflow | 0 overflow | S16 |
| Detailed routing | no violations | 0, after each ECO round's routing | S16 |
| DRC, LVS | clean | clean | S16 |
| Antennas | clean | clean, with 504 diodes, 193 of them on nets that keep the rules without them (open) | S16 |
| Slew and capacitance at every corner | the kit's limits, 1.5 ns at SRAM pins | no miss; worst slew 1.028 ns at ss | S16 |

Sign-off counts each SRAM at its Liberty power on the workload (2.32 mW for
a lane queue, 1.61 mW for a timing-set SRAM in S16) and adds the 4 mW per
SRAM of the locked limits on top. The IR drop is computed at that same
power, so it is conservative against the specification's 4 mW per SRAM.
By group, S16's 84.66 mW is 22.29 mW in the clock network, 21.70 mW in
sequential cells, 4.16 mW in combinational cells and 36.50 mW in the
macros (S8: 22.28, 21.74, 3.93 and 36.50 of 84.46 mW).

Runs are named in [runs/runs.rst](runs/runs.rst). S16 is `make signoff`
of commit b41bab1 in a clean checkout with an empty home folder, the whole
flow in one run, with `--record`, so runs/signoff.csv holds its figures.
S8 is the same command on commit c287db9 (release 1.0). The clock,
Gray-bus and port figures come from the project's own scripts on the
extracted parasitics of the run named. SRAM timing and power rest on the
kit's typical-only views, so every figure that involves an SRAM is an
estimate.

## Closed and open

Closed: the specification (doc/specification.rst and doc/interface.rst), the
design review table with the findings on the first full pass
(doc/design_review.rst), the ordering-protocol models (doc/ordering_model.rst,
`make model`), the RTL of every unit at full size, the reference model and the
self-checking testbench (doc/verification.rst), the integration notes
(doc/integration.rst), constraints for both modes, the flow to a routed GDS
with the floorplan, power grid, scan chains, clock trees, SRAM interface
registers and spare cells of the plan, the ECO stage on the routed
database, the hand-off views (`make handoff`), the analysis of the known
risks on S16 (doc/risk_analysis.rst, `make risk-report`), `make signoff` and
the closure to `SIGNOFF PASS` (runs/closure.rst), release 1.0
(doc/release_notes.rst, commit c287db9, run S8) and release 1.1 (commit
b41bab1, run S16; runs/recovery.rst). Of the findings on release 1.0
(doc/design_review.rst), G2 (electrical repair ahead of routing), G3 (hold
at ff at least +0.040 ns in both modes), G4 (releases named by their
commit) and G5 (power as sign-off counts it) are closed, and G1's count
target (at most 1,000 diodes) is met. CI runs the bench,
coverage and mutants, the flow through placement, `signoff run --early` and
the floorplan check.

**RTL freeze.** The RTL was frozen at commit efdce62. Commit 223b431 changed
the scheduler after freeze, for a reason from a report: R4's router markers
put three quarters of the violations in the scheduler's block, where the
scoreboard's lane counts fanned out to all 48 entries. The entries now count
distances, with every port cycle-exact to efdce62 (an induction proof at
depth 48, runs/closure.rst). The RTL is frozen again at 223b431.

Open. Nothing stands in `tb/pending`. These are weaknesses and
unfinished work:

- G1's second target is not met: in S16, 193 of the 504 diodes sit on 58
  nets that keep the antenna rules without them
  (runs/S16_antenna_survey.txt). 53 of those nets are nets whose diodes
  the diodes round took off: routed again without them they broke a rule,
  the repair after routing put diodes back and routed them once more, and
  the last route needs none. Four attempts are recorded in
  runs/recovery.rst; removing diodes without routing their nets again is
  the next one;
- the shift-mode hold repair after global routing pads Gray pointer bits
  (a 1.23 ns delay cell on bit 3 of lane 1's write pointer), because in
  shift mode the crossing is a same-clock path. Every bus stays within the
  budgets, but the worst spread rose from 0.47 ns (S8) to 1.255 ns against
  2.0; the synchronizers' first stages, on no scan chain, should be kept
  out of that repair;
- the port window margin is small: the vector registers start at 3.032 ns
  against 3.0 and the descriptor and completion registers end at 3.369 ns
  against 3.4 (`u_ingress.beat[2]` and `cpl_fail[0]`, with no earlier
  clock leaf within 400 um);
- hold at ff is +0.054 ns in shift mode and +0.056 ns in func, from the
  hold round after routing; the capture inputs, which shift mode times
  against `clk_core`, are seen by no repair before routing;
- sign-off's own `clock_skew_ns` figure reads 0.615 ns in S16 (0.587 ns in
  S8), above the specification's 0.6 ns, where the project's clock report,
  the measure of that target, gives 0.548 ns over the same registers (each
  register midway between its early and late arrival). Sign-off sets that
  figure no bar and passed; how it computes it was not read, so the gap
  between the two measures is not explained;
- per-net layer assignment of long nets, asked for in G1, is not done: the
  installed global router has none.

The requirements sized the block at about 35,000 cells. The RTL implements
every unit of the plan at full size, and at the largest accepted scoreboard
depth (48) synthesis gives 28,687 standard cells and the six SRAMs, so the specification corrects the
plan to about 29,000 (doc/specification.rst, Scoreboard size). No logic was
added to reach a size.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and the
sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.
`make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test: function on the RTL, the flow through placement, the early sign-off checks and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make function` | bench and mutants |
| `make synth`, `make floorplan`, `make place` | the flow, with a database saved after each stage in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | the flow to `6_final.gds` |
| `make signoff` | the flow to the GDS, then `signoff run` (every check, both modes, all corners), the project's own checks, the floorplan check and the hand-off views |
| `make handoff` | GDS, abstract LEF, one Liberty view per corner, netlist, SPEF, both SDCs and a port timing summary per corner, in `build/handoff` |
| `make picture` | the layout picture of the final database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, supplies, routing layers and scan chains on the placed database |
| `make checks` | scan shift simulation, four-state check, Gray-bus, clock and port timing reports, known-risk figures |
| `make eco` | ECO stages on the routed database, as a flow variant (`ECO_ROUNDS`: `electrical` slew and capacitance repair, `diodes` off the nets that keep the antenna rules without them, `root` delay and antenna diodes, `hold` repair, `ports` late port registers to earlier leaves) |
| `make route-pictures` | router markers and global-route usage by layer for one flow variant, in `runs/` |
| `make antenna-survey` | the nets that carry antenna diodes on a routed database (`SURVEY_ODB`), with loads, lengths and whether each breaks a rule without them |
| `make signoff PAE_FLOW=1.0` | the same with release 1.0's flow (runs/closure.rst) |
| `make signoff ECO_ACCESS_RESTART=0` | the same, with a whole reroute in place of the ECO rounds' restart after the router's `DRT-1231`, as commit 081124d ran in S11 (runs/recovery.rst) |
| `make eco-hold-selftest` | the hold round's placement check after its antenna rounds, on a routed database and on a bad input |
| `make check-faults` | each of the project's own checks on its deliberate bad input |
| `make model` | the two Murphi models of the ordering protocol |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` holds every generated file and is never committed; make it a link
to a cache folder if you like.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file |
| `tb/` | the top-level testbench (locked) and the open items (`tb/pending`) |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated test inputs and deliberate bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and Tcl hooks (floorplan, grid, scan, clock) |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and locked limits; open items stand in `tb/pending` |
| `doc/` | specification, interface, design review, ordering model, verification, integration notes, risk analysis, release notes |
| `runs/` | run table, run records, layout pictures |

Each figure in this file names the run that made it, and each run record
names its commit.

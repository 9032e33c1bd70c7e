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

The picture is the routed database of runs S7 and S8 (the same picture), drawn by `make picture`
(scripts/layout_boxes.tcl and scripts/layout_picture.py), with standard cells coloured by
unit: scheduler purple, ingress cyan, expanders blue, lane queues brown,
deskew red, capture green, merger orange; SRAM data pins red, control pins
blue; soft blockages hatched.

**Status: release 1.0 is commit c287db9
(c287db914ee9c90a5eeb2aeb72b46ac2b2c1a337), signed off in run S8
(`SIGNOFF PASS`).** `make signoff` builds the block from its RTL to the
GDS, with the detailed router run to zero violations and an ECO stage on
the routed database (a slew and capacitance round, then a root-delay and
antenna round), and runs every check. S8, the release run, is the whole of
`make signoff` of commit c287db9 in one uninterrupted run, in a clean
checkout with an empty home folder: sign-off gave `SIGNOFF PASS` with 28
checks passed and `tb/pending` empty, and every one of the project's
own checks passed. Its figures equal S7's line by line (runs/closure.rst,
"The release run (S8)"). Later commits change documents, run records and
the hold round, which `make signoff` does not run, and commit b33ceb4
moved the ECO rounds' antenna loop into a shared procedure; S9, the same
whole run on b33ceb4, gave S8's verdict and figures again. The block is one level, so its own timing is flat timing.

**Flow 1.1, not released.** Commit c6f62f3 added a second flow, chosen by
`PAE_FLOW=1.1`, that repairs slew, capacitance and hold before detailed
routing, buffers SRAM inputs driven from afar, and keeps antenna diodes to
the detailed routes and to the nets that need them (runs/recovery.rst).
S10, its whole `make signoff` from a clean checkout, gave `SIGNOFF PASS`,
but the project's clock report failed: the descriptor and completion
registers reach 3.426 ns against the 3.4 ns port window. The default flow
is therefore still 1.0, and every figure in the target table is S8's. On
copies of S10's database, a round that moves late port registers to
earlier clock leaves on extracted wires (trial Q1) brought the window to
3.034 to 3.335 ns, and the hold round (trial H4) shift hold to +0.050 ns.
Flow 1.1 now lists both rounds after S10's two; no whole run has included
them yet.

| Figure | S8, release 1.0 | S10, flow 1.1 |
|---|---|---|
| Antenna diodes | 3,622 (2,492 on 325 nets that keep the rules without them) | 558 (324 on 106 such nets) |
| Cells without fill, taps and macros | 35,248 | 32,967 |
| Standard-cell area, sign-off utilization | 355,054 um2, 47.43% | 357,941 um2, 47.50% |
| Slew and capacitance misses before any ECO round | 209 and 16 at ss | none |
| Setup at ss, func | +0.072 ns | +0.195 ns |
| Hold at ff, func and shift | +0.021 ns, +0.021 ns | +0.059 ns, +0.037 ns |
| clk_core port window | 3.065 to 3.383 ns | 3.040 to 3.426 ns (fails) |
| Power, workload at tt | 84.46 mW | 84.64 mW |
| `make signoff` duration | 106 minutes | 105 minutes |

Both runs have the same die (4,124,387 um2) and the same placement and
clock tree.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 | S8 bench |
| Queue head to vector port | at most 9 cycles | 5 (6 with a dependency) | S8 bench, worst over all runs |
| Ready to resume | at most 7 cycles | 6 | S8 bench, worst over all runs |
| Issue decision | one cycle | one cycle from registered inputs | RTL, pipeline model |
| Setup at ss, both modes | 0 | +0.072 ns in func, +21.90 ns in shift | S8 |
| Hold at ff, both modes | 0 | +0.021 ns in func and in shift | S8 |
| Port budgets | as specified | every interface met at ss and ff, worst setup 3.155 ns, worst hold 0.025 ns | port timing on S8 |
| Starting utilization | 46% | 46.05% | floorplan check on S8 |
| Outline | 1.5:1, wider than tall, die at most 4,190,000 um2 | die 2481.7 x 1661.9 um (4,124,387 um2), core 2461.5 x 1640.2 um | S8 |
| Cells | about 35,000 in the requirements, about 29,000 in the corrected plan | 28,687 synthesized at SCOREBOARD_DEPTH 48 (standard cells; Yosys counts 28,693 with the six SRAMs), 35,248 in the routed database without fill, taps and macros (logic, buffers, the clock tree and 3,622 antenna diodes) | S8 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | S8 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 96.5% of branches | S8 |
| Gray-bus delay and spread | under 10 ns and 2.0 ns | all 16 buses, at most 1.29 ns and 0.47 ns | Gray report on S8 |
| clk_core insertion at port registers | 3.0 to 3.4 ns | 3.065 to 3.383 ns | clock report on S8 |
| clk_core skew | 0.6 ns | 0.515 ns over all 5,111 registers | clock report on S8 |
| Lane clock insertion and skew | under 3.0 ns, 0.5 ns | 1.367 to 1.473 ns, at most 0.033 ns | clock report on S8 |
| Scan shift hold | 0 | +0.189 ns at ss, +0.021 ns at ff | clock report on S8 |
| Static IR drop | 3% per rail, with 4 mW per SRAM | 0.32% on VSS, 0.31% on VDD, at the power below | S8 |
| Power, workload at tt | none | 84.5 mW, of which 36.5 mW in the six SRAMs (Liberty power plus 4 mW each) | S8 |
| Global routing | no overflow | 0 overflow | S8 |
| Detailed routing | no violations | 0, after eight passes of the ECO stage's reroute | S8 |
| DRC, LVS | clean | clean | S8 |
| Antennas | clean | clean | S8 |
| Slew and capacitance at every corner | the kit's limits, 1.5 ns at SRAM pins | no miss; worst slew 1.148 ns at ss | S8 |

Sign-off counts each SRAM at its Liberty power on the workload (2.32 mW for
a lane queue, 1.61 mW for a timing-set SRAM in S8) and adds the 4 mW per
SRAM of the locked limits on top. The IR drop is computed at that same
power, so it is conservative against the specification's 4 mW per SRAM.

Runs are named in [runs/runs.rst](runs/runs.rst). S8 is `make signoff`
of commit c287db9 in a clean checkout with an empty home folder, the whole
flow in one run; S7 was the same command on commit a072b5c over the flow
stages of S6, a clean checkout of commit 83722d4, and gave the same
figures. S8 ran with `--record`, so runs/signoff.csv holds its figures,
unchanged from S7's. The clock, Gray-bus and port figures
come from the project's own scripts on the extracted parasitics of the run
named. SRAM timing and power rest on the kit's typical-only views, so every
figure that involves an SRAM is an estimate.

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
risks on S7, whose outputs S8 repeated byte for byte (doc/risk_analysis.rst, `make risk-report`), `make signoff` and
the closure to `SIGNOFF PASS` (runs/closure.rst), and release 1.0
(doc/release_notes.rst, commit c287db9, run S8). Of the findings on
release 1.0 (doc/design_review.rst), G4 (releases named by their commit)
and G5 (power as sign-off counts it) are closed; G1 to G3 are flow 1.1,
which is built and measured but not released. CI runs the bench,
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

- flow 1.1 is not released. Its run S10 misses the port window at the
  descriptor and completion registers (3.426 ns against 3.4). The clock
  tree is 1.0's, and the routed clock wires moved that group 0.05 ns later
  and the vector group 0.026 ns earlier, so the tree's own skew in the
  descriptor group (0.231 ns) has to come down first, starting with the
  completion fail flags `u_ingress.cpl_fail[3]` and `[1]` on late leaves
  inside the scheduler's block. Trial Q1 moved those two and passed the
  clock report; a whole `make signoff PAE_FLOW=1.1` with the ports and
  hold rounds is the next run;
- in S10, 324 of the 558 diodes sit on nets that keep the antenna rules
  without them: the repair after routing judges a route, adds diodes and
  routes the net again, and the new route often needs none. Three
  attempts, recorded in runs/recovery.rst, did not close this;
- in S10, hold at ff in shift mode is +0.037 ns, under the 0.040 ns aimed
  at, on the capture inputs, which shift mode times against `clk_core`
  and which no repair before routing sees. The hold round after routing
  added five delay cells on those inputs in trial H4 (+0.050 ns);
- in S10 both ECO rounds rerouted the whole design after the router
  stopped on `DRT-1231` at one pin (21 and 26 minutes);

- setup at ss is thin: +0.072 ns from `u_scheduler.entry_valid[39]` to
  `g_lane[0].u_queue.read_pointer[7]`, the queue's head-take path. It was
  +0.168 ns before the slew round, whose full reroute moved it;
- hold at ff is thin too, +0.021 ns from the scheduler's lane 2 word
  register into `g_lane[2].u_expander.config_word[21]`, and the hold-repair
  round (`make eco ECO_ROUNDS=hold`, flow/scripts/eco_hold.tcl) is not part
  of `make signoff`. On a copy of S8's database, with the antenna rounds
  that it lacked before, the round gave `SIGNOFF PASS` in trial H3: 21
  delay cells, hold at ff +0.040 ns, setup at ss +0.254 ns. A flow with the
  round needs a whole `make signoff` of its own before a release can carry
  it (runs/closure.rst, trials H1 to H3);
- the port window margin is thin: the descriptor and completion registers
  reach 3.383 ns against 3.4, and the vector registers start at 3.065 ns
  against 3.0;
- the slew and capacitance round computes pin access only after its change,
  so the router reroutes the whole design (67 minutes at 8 threads in S7);
  with pin access first it left 603 violations at resized cells.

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
| `make signoff PAE_FLOW=1.1` | the same with flow 1.1 (runs/recovery.rst) |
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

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

The picture is the routed database of run R4, drawn by `make picture`
(scripts/layout_boxes.tcl and scripts/layout_picture.py), with standard cells coloured by
unit: scheduler purple, ingress cyan, expanders blue, lane queues brown,
deskew red, capture green, merger orange; SRAM data pins red, control pins
blue; soft blockages hatched.

**Status: not signed off.** `make signoff` builds the GDS and runs every
check, but the detailed router does not converge in the scheduler's block.
The flow stops it after three passes. `make signoff` on a clean checkout
(run S2) ends in `SIGNOFF OPEN`: 22 checks pass, and the routing, DRC, LVS,
antenna, setup, electrical and clock slew misses that remain all follow
from the routing and stand in `signoff/pending` (see Open). The block
is one level, so its own timing is flat timing.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 | S1 bench |
| Queue head to vector port | at most 9 cycles | 5 (6 with a dependency) | S1 bench, worst over all runs |
| Ready to resume | at most 7 cycles | 6 | S1 bench, worst over all runs |
| Issue decision | one cycle | one cycle from registered inputs | RTL, pipeline model |
| Setup at ss, both modes | 0 | -0.393 ns, 5 endpoints, TNS -1.004 ns | S1 |
| Hold at ff, both modes | 0 | +0.013 ns in func, +0.003 ns in shift | S1 |
| Port budgets | as specified | every interface met at ss and ff, worst setup 3.068 ns | port timing on S1 |
| Starting utilization | 46% | 46.1% | P3 floorplan |
| Outline | 1.5:1, wider than tall | die 2497.8 x 1672.8 um, core 2477.6 x 1651.0 um | P3 |
| Cells | about 35,000 planned | 28,727 synthesized at SCOREBOARD_DEPTH 48 | P3 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | S1 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 96.5% of branches | S1 |
| Gray-bus delay and spread | under 10 ns and 2.0 ns | all 16 buses, at most 1.21 ns and 0.42 ns | gray report on S1 |
| clk_core insertion at port registers | 3.0 to 3.4 ns | 3.015 to 3.368 ns | clock report on S1 |
| clk_core skew | 0.6 ns | 0.738 ns over all registers, 0.285 ns over port registers | clock report and S1 |
| Lane clock insertion and skew | under 3.0 ns, 0.5 ns | 1.37 to 1.49 ns, at most 0.05 ns | clock report on S1 |
| Scan shift hold | 0 | +0.236 ns at ss, +0.003 ns at ff | clock report on S1 |
| Static IR drop | 3% per rail | 0.24% on each rail | S1 |
| Power, workload at tt | none | 85.6 mW (SRAMs at 4 mW each) | S1 |
| Global routing | no overflow | 0 overflow | R4 |
| Detailed routing | no violations | 17,489 after three passes (stopped) | R4 |
| DRC, LVS, antennas | clean | 4,017 DRC markers, 813 shorts, 63 nets | S1 |

Runs are named in [runs/runs.rst](runs/runs.rst). S1 is `signoff run` on
the R4 database of commit 951cfed, whose RTL is that of commit efdce62, and
S2 the same from a clean checkout, with the same database and figures;
P3 is the placement of that RTL. The clock, Gray-bus and port figures come
from the project's own scripts on S1's extracted parasitics. SRAM timing and
power rest on the kit's typical-only views, so every figure that involves
an SRAM is an estimate.

## Closed and open

Closed: the specification (doc/specification.rst and doc/interface.rst), the
design review table (doc/design_review.rst), the ordering-protocol models
(doc/ordering_model.rst, `make model`), the RTL of every unit at full size,
the reference model and the self-checking testbench (doc/verification.rst),
the integration notes (doc/integration.rst), constraints for both modes, the
flow to a GDS with the floorplan, power grid, scan chains and clock trees of
the plan, the hand-off views (`make handoff`) and `make signoff`. CI runs the
bench, coverage and mutants, the flow through placement, `signoff run
--early` and the floorplan check.

**RTL freeze.** The RTL is frozen at commit efdce62. No report of S1 asks
for an RTL change so far. A later change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Open, each listed in `signoff/pending` with its figure:

- detailed routing: the router leaves 17,489 violations after three passes,
  three quarters of them in the scheduler's block, where the scoreboard's
  broadcast buses crowd met1 and met2 (runs/detailed_route.rst);
- from that: 4,017 DRC markers, 813 LVS shorts, 63 antenna nets, setup at
  -0.393 ns on 5 endpoints, 525 slew and 43 capacitance misses at ss, and
  one clock pin 0.78 ps over its slew limit at tt;
- clk_core skew over all registers, 0.738 ns against 0.6 (the port
  registers meet their window and their own skew);
- the cell count below the planned 35,000 (below).

Hold at the fast corner passes with only 3 ps in shift and 13 ps in func,
and is listed here as a weakness rather than a miss.

The plan sized the block at about 35,000 cells. The RTL implements every unit
of the plan at full size, and at the largest accepted scoreboard depth (48)
synthesis gives 28,727 cells. The plan's per-unit estimates for the
configuration, lane queues, timing-set table, merger and expanders were above
what their function needs. No logic was added to reach a size.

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
| `make gds` | the flow to `6_final.gds`, with the router stopped after three passes |
| `make signoff` | the flow to the GDS, then `signoff run` (every check, both modes, all corners), the project's own checks, the floorplan check and the hand-off views |
| `make handoff` | GDS, abstract LEF, one Liberty view per corner, netlist, SPEF, both SDCs and a port timing summary per corner, in `build/handoff` |
| `make picture` | the layout picture of the final database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, supplies, routing layers and scan chains on the placed database |
| `make checks` | scan shift simulation, four-state check, Gray-bus, clock and port timing reports |
| `make check-faults` | each of the project's own checks on its deliberate bad input |
| `make model` | the two Murphi models of the ordering protocol |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` holds every generated file and is never committed; make it a link
to a cache folder if you like.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file |
| `tb/` | the top-level testbench |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated test inputs and deliberate bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and Tcl hooks (floorplan, grid, scan, clock) |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, ordering model, verification, integration notes |
| `runs/` | run table, run records, layout pictures |

Each figure in this file names the run that made it, and each run record
names its commit.

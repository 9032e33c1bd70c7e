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

![Placed layout](runs/placed.png)

The picture is the placed database of run P3, drawn by `make picture`
(scripts/layout_boxes.tcl and scripts/layout_picture.py), with standard cells coloured by
unit: scheduler purple, ingress cyan, expanders blue, lane queues brown,
deskew red, capture green, merger orange; SRAM data pins red, control pins
blue; soft blockages hatched.

**Status: not signed off.** The design is placed at 12.0 ns, its clock trees
meet their windows on placement estimates, and global routing has no
overflow. Detailed routing does not yet converge, so there is no GDS and no
full `signoff` run (see Open).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 | bench `workload` |
| Queue head to vector port | at most 9 cycles | 5 (6 with a dependency) | bench, worst over all runs |
| Ready to resume | at most 7 cycles | 6 | bench, worst over all runs |
| Issue decision | one cycle | one cycle from registered inputs | RTL, pipeline model |
| Placed setup at ss, func, ideal clocks | no worse than -0.6 ns | +1.199 ns, TNS 0 | P3 |
| Placed hold at ff, ideal clocks | 0 | +0.147 ns | P3 |
| Starting utilization | 46% | 46.1% | P3 floorplan |
| Outline | 1.5:1, wider than tall | die 2497.8 x 1672.8 um, core 2477.6 x 1651.0 um | P3 |
| Cells | about 35,000 planned | 28,727 synthesized at SCOREBOARD_DEPTH 48 | P3 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants, CI1 |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 96.5% of branches | signoff coverage on commit 71fa8a0 |
| Gray-bus delay and spread | under 10 ns and 2.0 ns | all 16 buses within, placement estimate | gray report on C10 |
| clk_core insertion and skew | 3.0 to 3.4 ns, 0.6 ns | 3.17 to 3.36 ns at the port registers, 0.55 ns, placement estimate | clock report on C10 |
| Lane clock insertion and skew | under 3.0 ns, 0.5 ns | 1.40 to 1.52 ns, 0.04 ns, placement estimate | clock report on C10 |
| Scan shift hold | 0 | +0.138 ns at ss, +0.005 ns at ff, placement estimate | clock report on C10 |
| Global routing | no overflow | 0 overflow, setup +0.987 ns at ss, hold +0.050 ns at ff | R1 |
| Detailed routing | no violations | stopped after two passes at 19,020 | R1 |
| Static IR drop | 3% per rail | not run yet | |
| Routed timing, DRC, LVS, antennas | sign-off | not run yet | |

Runs are named in [runs/runs.rst](runs/runs.rst). P3 is the placement of
the RTL at commit efdce62, CI1 the CI script on a clean clone of commit
46c0b0b, C10 the clock tree on the P4 placement (chains ending on reset
flops) and R1 its global route. C10 and R1 figures use parasitics estimated
from placement, so none of them is a sign-off figure. The bench figures come
from CI1 and were the same in CI2.

## Closed and open

Closed: the specification (doc/specification.rst and doc/interface.rst), the
design review table (doc/design_review.rst), the ordering-protocol models
(doc/ordering_model.rst, `make model`), the RTL of every unit at full size,
the reference model and the self-checking testbench (doc/verification.rst),
the integration notes (doc/integration.rst),
constraints for both modes, and the flow through placement with the
floorplan, power grid and scan chains of the plan. CI runs the bench,
coverage and mutants, the flow through placement, `signoff run --early` and the floorplan
check.

Open, each listed in `signoff/pending` with its figure:

- detailed routing: the first attempt (R1) was stopped after two passes with
  19,020 violations, most of them met1 shorts near the antenna diodes;
- the GDS, parasitic extraction and every sign-off check that needs them;
- clock insertion, skew and shift hold measured with extracted parasitics
  (the shift hold margin at ff is 5 ps on estimates);
- the cell count below the planned 35,000 (below).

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

# Ullswater-PAE

Ullswater-PAE is the protocol-aware multi-bus arbitration engine of a tester
pattern controller. It turns a 64-bit descriptor stream into tester vectors
for one 64-pin quadrant. Four lanes queue their descriptors in 512x32 SRAMs
and expand them as PARALLEL, SPI, I2C or JTAG bus cycles at core-to-bus
ratios of 2 to 80, and a merger emits one 136-bit vector word per core
cycle. DUT responses return on four recovered clocks and are paired with
the bus cycles that caused them, so handshake waits resume after a fixed
latency. A flop-based scoreboard enforces cross-lane ordering. The block
is one flat level, `ullswater_pae`, written in SystemVerilog and taken
through OpenROAD-flow-scripts on sky130hd at 83.3 MHz (12.0 ns) with six
SRAM macros.

![Routed layout of release 1.2, run S18](runs/frame_close_routed.png)

Release 1.2's routed database (run S18), drawn by `make picture
PICTURE_SPARES=1`, with cells coloured by unit: scheduler purple, ingress
cyan, expanders blue, lane queues brown, deskew red, capture green and
merger orange. The four spare cells that the frame close change uses are
magenta. SRAM data pins are red, control pins blue and soft blockages
hatched. Release 1.1's picture is [runs/routed.png](runs/routed.png).

## Status

| Release | Commit | Sign-off level | Run | Result |
|---|---|---|---|---|
| 1.2 | 28a9152 | `ullswater_pae` (release 1.1's database, rebuilt) | S18 | `SIGNOFF PASS`, 28 passed |
| 1.2 | 28a9152 | `ullswater_pae-frame_close` (the metal-only change) | S18 | `SIGNOFF PASS`, 29 passed |
| 1.1 | b41bab1 | `ullswater_pae` | S16 | `SIGNOFF PASS`, 28 passed |

Release 1.2 adds one change to 1.1 as a metal-only ECO: a descriptor that
completes with `cpl_fail` closes its lane's open SPI frame. S18 is one
uninterrupted `make signoff` of commit 28a9152 from a clean checkout with
an empty home folder (118 minutes). It rebuilt 1.1's routed database, with
the same checksum as S16's, made the change on it, signed off both levels
and ran every project check on both databases. Every check passed except
the clock report's skew over flops and SRAM clock pins, which is open in
`tb/pending` (below). Only `SIGNOFF PASS` from the `signoff` command counts
as signed off. The [release notes](doc/release_notes.rst) give each
release's changes and figures, and the [run table](runs/runs.rst) every run.

## Targets

Figures of the frame close level in S18 (commit 28a9152); where release 1.1
differs, its S16 figure (commit b41bab1) follows.

| Target | Specification | Release 1.2, S18 |
|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 |
| Queue head to vector port, worst bench run | at most 9 cycles | 5, or 6 with a dependency |
| Ready to resume, worst bench run | at most 7 cycles | 6 |
| Setup at ss, func and shift | 0 | +0.267 ns, +21.85 ns |
| Hold at ff, func and shift | 0 | +0.056 ns, +0.054 ns |
| Port budgets at ss and ff | as specified | all met, worst setup 2.545 ns, worst hold 0.056 ns |
| Outline, starting utilization | 1.5:1, at most 4,190,000 um2, 46% | die 2481.7 x 1661.9 um (4,124,387 um2), 46.05% |
| Cells | about 29,000 synthesized | 28,749 synthesized (1.1: 28,687), 32,924 placed |
| Metal-only change | no cell added, moved, removed or resized | 0, 0, 0, 0; 35 nets routed, 18 of them not of the change |
| Mutants caught, coverage | 26 of 30 and 14 of 20, 90% | 28 of 30 and 18 of 20, 99.6% of lines, 96.9% of branches (1.1: 96.5%) |
| Gray buses, delay and spread | under 10 ns, 2.0 ns | at most 2.212 ns, 1.255 ns |
| clk_core insertion at port registers | 3.0 to 3.4 ns | 3.032 to 3.369 ns |
| clk_core skew, flops and SRAM clock pins | 0.6 ns | **0.622 ns, missed** (0.548 ns over the flops alone) |
| Lane clocks, insertion and skew | under 3.0 ns, 0.5 ns | 1.354 to 1.480 ns, at most 0.030 ns |
| Scan shift hold, ss and ff | 0 | +0.261 ns, +0.054 ns |
| Static IR drop | 3% per rail | 0.32% |
| Power, workload at tt | none | 84.66 mW, 36.50 mW of it in the SRAMs |
| DRC, LVS, antennas, router violations | clean | clean, 504 diodes |
| Slew and capacitance | the kit's, 1.5 ns at SRAM pins | met |

The bench rows come from the testbench, the clock, Gray-bus and port rows
from the project's own scripts on sign-off's parasitics, and the rest from
sign-off. SRAM timing and power rest on the kit's typical-only views, so
every figure that involves an SRAM is an estimate. Power and IR drop count
each SRAM at its Liberty power plus 4 mW (specification, Power).

## Open

- The clk_core skew over the flops and SRAM clock pins is 0.622 ns against
  0.6 ns (specification, Clock insertion). The lane 2 queue SRAM's clock
  pin sits behind five delay buffers; the fix changes the base tree.
- The frame close change moved 18 nets beside it; holding them failed
  (run record "Frame close", trials F2 and F3).
- A SHIFT right behind a failed descriptor shows no cycle of CS_n high.
- 193 of the 504 diodes sit on nets that need none.
- Hold padding from the shift-mode repair raises the Gray-bus spread to
  1.255 ns.
- The clk_core port window is met with about 0.03 ns at each end.
- Long nets get no layer assignment of their own.

## Use

The tools needed are the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module in
`$PYTHON_EXE` and the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd`
and `sky130_sram_macros`. `make model` also needs the Debian package
`rumur`. Generated files go to `build/`, which is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: bench, flow through placement, early and floorplan checks |
| `make bench`, `make function` | the bench on the RTL, then with mutants |
| `make synth`, `floorplan`, `place`, `gds` | the flow up to that stage |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | both levels: the whole flow, the frame close change, `signoff run`, the project's checks and the hand-off |
| `make frame-close`, `make frame-close-bench` | the change on the routed database, and the patched bench |
| `make eco PAE_FLOW=1.0` | release 1.0's routed database, by its flow |
| `make eco ECO_ACCESS_RESTART=0` | release 1.1's database with a whole reroute in each ECO round, as in run S11 |
| `make eco` | the ECO rounds named in `ECO_ROUNDS` |
| `make handoff` | the hand-off views, in `build/handoff` |
| `make checks`, `make check-floorplan` | the project's own checks, and the floorplan and scan targets |
| `make check-faults`, `make eco-hold-selftest` | those checks, and the hold round's, on bad inputs |
| `make picture`, `route-pictures`, `antenna-survey` | layout picture, routing pictures, antenna survey |
| `make model`, `make cases` | the Murphi models, and `tests/cases` from the reference model |

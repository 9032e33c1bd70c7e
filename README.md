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

![Routed layout of release 1.3, run S21](runs/release_1_3_routed.png)

Release 1.3's routed database with the frame close change (run S21), drawn
by `make picture PICTURE_SPARES=1`, with cells coloured by unit: scheduler
purple, ingress cyan, expanders blue, lane queues brown, deskew red, capture
green and merger orange. The four spare cells that the frame close change
uses are magenta. SRAM data pins are red, control pins blue and soft
blockages hatched.

## Status

| Release | Commit | Sign-off level | Run | Result |
|---|---|---|---|---|
| 1.3 | 29e34a1 | `ullswater_pae` (the repaired RTL, laid out again) | S21 | `SIGNOFF PASS`, 28 passed |
| 1.3 | 29e34a1 | `ullswater_pae-frame_close` (the metal-only change on it) | S21 | `SIGNOFF PASS`, 29 passed |
| 1.2 | 28a9152 | both levels | S18 | `SIGNOFF PASS` at both |

Release 1.3 mends three faults of 1.2's function (a stale ready that ended a
later WAIT, descriptors issued into a capture restart, a select that came
into force during a restart flush) and lays the block out again, since the
scheduler carries no spare cells. Release 1.2's frame close change stays a
patch and a metal-only stage on the new routed database. S21 is one
uninterrupted `make signoff` of commit 29e34a1 from a clean checkout with
an empty home folder (104 minutes), which built the base database,
made the change on it, signed off both levels, ran every project check on
both databases and wrote the hand-off views. Every project check passed on both databases, and `tb/pending` is empty. Only
`SIGNOFF PASS` from the `signoff` command counts as signed off. The
[release notes](doc/release_notes.rst) give each release's changes and
figures, and the [run table](runs/runs.rst) every run.

## Targets

Figures of the frame close level in S21 (commit 29e34a1).

| Target | Specification | Release 1.3, S21 |
|---|---|---|
| Vector fill, sustained workload | 1000 per mille | 1000 |
| Queue head to vector port, worst bench run | at most 9 cycles | 5, or 6 with a dependency |
| Ready to resume, worst bench run | at most 7 cycles | 6 |
| Setup at ss, func and shift | 0 | +0.342 ns, +21.858 ns |
| Hold at ff, func and shift | 0 | +0.083 ns, +0.054 ns |
| Port budgets at ss and ff | as specified | all met, worst setup 2.814 ns, worst hold 0.083 ns |
| Outline | 1.5:1, at most 4,190,000 um2 | die 2481.24 x 1661.92 um (4,123,622 um2) |
| Cells | about 29,000 synthesized | 28,546 synthesized, 32,579 placed |
| Metal-only change | no cell added, moved, removed or resized | 0, 0, 0, 0; 37 nets routed, 21 of them not of the change |
| Mutants caught, coverage | 26 of 30 and 14 of 20, 90% | 28 of 30 and 18 of 20, 99.6% of lines, 96.9% of branches |
| Gray buses, delay and spread | under 10 ns, 2.0 ns | at most 2.312 ns, 1.197 ns |
| clk_core insertion at port registers | 3.0 to 3.4 ns | 3.069 to 3.293 ns |
| clk_core skew, flops and SRAM clock pins | 0.6 ns | 0.411 ns |
| Lane clocks, insertion and skew | under 3.0 ns, 0.5 ns | 1.359 to 1.505 ns, at most 0.047 ns |
| Scan shift hold, ss and ff | 0 | +0.273 ns, +0.054 ns |
| Static IR drop | 3% per rail | 0.32% |
| Power, workload at tt | none | 83.94 mW, 36.50 mW of it in the SRAMs |
| DRC, LVS, antennas, router violations | clean | clean, 481 diodes |
| Slew and capacitance | the kit's, 1.5 ns at SRAM pins | met |

The bench rows come from the testbench, the clock, Gray-bus and port rows
from the project's own scripts on sign-off's parasitics, and the rest from
sign-off. SRAM timing and power rest on the kit's typical-only views, so
every figure that involves an SRAM is an estimate. Power and IR drop count
each SRAM at its Liberty power plus 4 mW (specification, Power).

## Open

- The frame close change moved 21 nets beside it, against the target that
  only its own nets be routed.
- The locked bench follows an idle lane's restart flush under a select only
  up to ratio 64 on JTAG and SPI and 16 on PARALLEL and I2C (13 and 10 in the
  frame close copy); at every ratio up to 80, selects meet the flush of a
  lane paused in a WAIT (verification document, Function repairs).
- The locked bench holds a beat that meets an idle lane to acceptance + 3
  plus its cycles of `desc_ready` 0, and a dependency on the lane's previous
  descriptor to 4 cycles after its last vector. Where earlier beats hold a
  beat in the ingress with `desc_ready` 1, or such a dependency waits for a
  free scoreboard entry, the engine keeps the interface document's figures
  and the bench stops; no case carries these inputs (run record of the
  function repairs, Head to vector behind other beats).
- A SHIFT right behind a failed descriptor shows no cycle of CS_n high.
- Unneeded antenna diodes were not counted on this layout (193 of 504 in
  release 1.1), and hold padding from the shift-mode repair keeps the
  Gray-bus spread at 1.197 ns.
- Long nets get no layer assignment of their own.
- The frame close change's own scripts and patch run at this commit; release
  1.2's run of them is commit 28a9152.

## Use

The tools needed are the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module in
`$PYTHON_EXE` and the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd`
and `sky130_sram_macros`. `make model` also needs the Debian package
`rumur`. Generated files go to `build/`, which is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: bench, frame close bench, flow through placement, early and floorplan checks |
| `make bench`, `make function` | the bench on the RTL, then with mutants |
| `make synth`, `floorplan`, `place`, `gds` | the flow up to that stage |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | both levels: the whole flow, the frame close change, `signoff run`, the project's checks and the hand-off |
| `make frame-close`, `make frame-close-bench` | the change on the routed database, and the patched bench |
| `make eco` | the ECO rounds named in `ECO_ROUNDS` |
| `make eco PAE_FLOW=1.0`, `make eco ECO_ACCESS_RESTART=0` | release 1.0's flow settings, and a whole reroute in each ECO round, on the present RTL; release 1.0's own database is built at commit c287db9 and run S11's at 081124d |
| `make handoff` | the hand-off views, in `build/handoff` |
| `make checks`, `make check-floorplan` | the project's own checks, and the floorplan and scan targets |
| `make check-faults`, `make eco-hold-selftest` | those checks, and the hold round's, on bad inputs |
| `make picture`, `route-pictures`, `antenna-survey` | layout picture, routing pictures, antenna survey |
| `make model`, `make cases` | the Murphi models, and `tests/cases` from the reference model |

# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/clock_tree_mouths.png" width="320" alt="hme after the clock tree on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. Figures are from commit `83a602c`
(floorplan, placement, clock tree and global routing) and the runs named in
the table. CI passed on `83a602c` in a fresh clone in 23 minutes, beside a
detailed routing run.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | CI run of `83a602c` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | CI run of `83a602c` |
| Bench runs | 12 pass, under 40 s together | 12 pass, 12.8 s | `runs/2026-12-23-bench.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | both bars passed, 6 survivors | CI run of `83a602c` |
| Line and branch coverage | 90% | 99.86% and 99.67% | CI run of `83a602c` |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make fourstate` |
| Core clock, slow corner, placed | 7.142 ns, WNS no worse than -0.36 ns | WNS 0.00 ns | `runs/2026-12-24-channel-mouths.rst` |
| Core clock, slow corner, after the tree | 7.142 ns | WNS 0.00 ns (placement wires) | `runs/2026-12-24-channel-mouths.rst` |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Scan chains | 8, balanced within one flop | 8 of 1,681 and 1,680 flops, shift simulation passes on the placed netlist | `runs/2026-12-23-placed-repair.rst` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Macro area | at least 632,900 um2 | 632,995 um2 | `runs/2026-12-23-first-synthesis.rst` |
| Global routing overflow | 0 | 0 after 16 rounds | `runs/2026-12-24-channel-mouths.rst` |
| Setup and hold with global-routing wires | 0 | setup -0.09 ns (8 endpoints), hold -0.79 ns (fast) | `runs/2026-12-24-channel-mouths.rst` |
| Detailed routing violations | 0 | 505 after 14 rounds (stopped), 1,485 after a 6-round run | `runs/2026-12-24-channel-mouths.rst` |
| DRC, LVS, IR drop, transition, routed slack | see the specification | not reached: no GDS | `runs/2026-12-24-channel-mouths.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model with its tables and cases, full-size RTL of every unit, the bench with
its workload figures, coverage and mutants, the four-state simulation, the
floorplan, grid, scan stitching, placement and clock tree with the timing
bar met, global routing without overflow, and the flow stages and sign-off
configuration through GDS.

Open:
- Detailed routing has not converged. The full run was stopped with 505
  violations after 14 rounds, most of them Metal2 spacing and shorts among
  the dense cells between the contexts and the multiply-add. A six-round run
  ended with 1,485. Its final report step stopped on the notch's system
  obstructions (`ODB-1111`), so no final DEF, no GDS and no full sign-off
  run exist yet (run record 2026-12-24 channel mouths). Every open sign-off
  item and project check is listed in `signoff/pending`.
- The clock tree was built on straight-line wires, and its routed nets
  detour round the macros, so after global routing some flops and the third
  parameter macro are clocked up to 1 ns late at the fast corner. The flow's
  repair left hold at -0.79 ns on one scan input.
- The tree reaches the macros about 0.5 ns after most registers at the slow
  corner, the opposite of the early macro clock that review finding R10 asks
  to consider. The hold slack at 60 ps on a routed base is not measured yet.
- Six mutants survive (listed in `runs/2026-12-23-bench.rst`); two of them
  touch cases that the interface guide does not define (review items S7
  and S8).
- Core Metal5 straps were tried and removed (see the plan, Power grid).
- The design is about 2.5 times the planned cell count; the locked limits
  still state the planned 32,000 with a ceiling of 64,000, which the
  sign-off size bar (1.5 times) still allows.
- The trial ECO at 60 ps and 0.8 ns is not built.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/hme.toml` means signed off. It
also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 and the IHP SG13G2 kit
in `$PDK_ROOT`.

The design is one flat level, so there is no script for flat timing across
levels.

## Test command

    make ci

This runs the model and its fault check, `signoff run signoff/hme.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation with its
bad-input test, the flow through placement, `signoff run --early` on the
placed database, and the floorplan and layout checks with their bad-input
tests. CI calls it through `.ci/run`.

Other targets: `make model`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish` (fill, final report and
GDS), `make layout` (all of them), `make bench`, `make scan-shift-placed`,
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

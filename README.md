# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_six_rounds.png" width="320" alt="GDS of hme after six rounds of detailed routing, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The full sign-off run exists once, on a
database whose detailed routing was stopped after six rounds, so it fails on
routing, DRC, LVS, antennas and timing (run record 2026-12-24 first
sign-off). Figures are from that run and the runs named in the table. Its
database comes from the flow of commit `83a602c` with detailed routing
stopped after six rounds, its final views and GDS from the final step of
commit `a4bee46`, and the run used the constraints and sign-off
configuration of commit `dc0ce4f`. CI passed
on commit `6c31156` in a fresh clone in 17 minutes. The commits after it
change only flow stages after placement, which CI does not run, documents,
run records and the pending list. A later layout run with the tree step of
that commit is described below and in `runs/2026-12-24-clock-pockets.rst`;
it produced no routed database.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-24-first-signoff.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass, 12.8 s | `runs/2026-12-23-bench.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | both bars passed, 6 survivors | sign-off run |
| Line and branch coverage | 90% | 99.86% and 99.67% | CI run of `fc6b17c` |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the six-round database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 69.2% (fails) | sign-off run |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops, shift simulation passes on the routed netlist | sign-off run |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0 after 21 rounds with the present settings | `runs/2026-12-24-clock-pockets.rst` |
| Detailed routing violations | 0 | 1,038 after six rounds (487 spacing, 551 shorts) in the sign-off run's database; 597 after 13 rounds in the later run | sign-off run, `runs/2026-12-24-clock-pockets.rst` |
| DRC, LVS | clean | 275 DRC hits and 80 shorts, all in the unfinished Metal2 routing | sign-off run |
| Antennas | clean | 208 nets (repair after detailed routing left out in that run) | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -1.61 ns over the unfinished routing (294 endpoints) | sign-off run, corrected constraints |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.26 ns at a parameter macro's mask inputs (60 endpoints) | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (9,967) | 79 and 113 | `make project-checks` on the same database |
| Hold buffers | at most 10% of cell area | 2.0% | `make project-checks` on the same database |
| Static IR drop | 3% per rail | passes | sign-off run |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, gate-level simulation and equivalence, the four-state
simulation, the floorplan, grid and IR drop, scan stitching and the shift
simulation, placement and clock tree with the timing bar met, global routing
without overflow, the flow stages through GDS (with the project's own final
step), and one full sign-off run in both modes at every corner.

Open:
- Detailed routing has not converged. The six-round database behind the
  sign-off run has 1,038 violations, nearly all Metal2 among the densest
  cells. A later run (commit `4344d98`) with smaller tree buffers, buffers at
  the macro stacks' open ends for clock wires that would otherwise detour
  round the stacks, and global routing that reserves 40% of Metal2 and 30%
  of Metal3 closed global routing without overflow, but detailed routing
  still had 597 violations after 13 rounds, in the same bins, and was
  stopped. After placement 32 bins of 50 um are above 80% cell density, and
  after the tree and its repair 220. A lower placement density and global
  cell padding were tried and did not help.
- The repair stage on the routed database (`flow/route_repair.tcl`) has not
  completed. Its test on the six-round database repaired hold with 277
  buffers, but its incremental global routing had not finished after about
  three hours on one thread and was stopped. The flow now makes no repair
  after global routing, where its incremental routing stopped on congestion
  (GRT-0232), so slews, setup and hold after the tree are repaired only in
  that stage.
- Hold at the fast corner misses by 0.26 ns at the third parameter macro,
  whose clock net detours round the stack, and the tree reaches the macros
  about 0.5 ns after most registers at the slow corner, the opposite of the
  early macro clock that review finding R10 asks to consider.
- The clock tree's latency at the slow corner spreads from 1.4 to 4.7 ns on
  placement wires, because the tree builder places some branch buffers
  inside a channel between macros while their other loads lie outside it.
  The hold repair after the tree absorbs this with 571 buffers, which add
  to the density above.
- Port register skew (0.65 ns against 0.5) and clock slew at the typical
  corner (236 ps against 150) miss on a few `u_coupling` registers.
- Utilization over the L is 69.2% after routing, above the floorplan check's
  window.
- Six mutants survive (listed in the sign-off run's notes); two of them
  touch cases that the interface guide does not define (review items S7
  and S8).
- The design is about 2.5 times the planned cell count; the locked limits
  still state the planned 32,000 with a ceiling of 64,000, which the
  sign-off size bar (1.5 times) still allows.
- The trial ECO at 60 ps and 0.8 ns is not built.
- Every open sign-off item and project check is listed in `signoff/pending`
  with its figure.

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
`make cts`, `make grt`, `make route`, `make route-repair`, `make finish` (final
views and GDS), `make layout` (all of them), `make bench`, `make scan-shift-placed`,
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

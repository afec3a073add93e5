# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_eleven_rounds.png" width="320" alt="GDS of hme after eleven rounds of detailed routing, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The latest full sign-off run is on a
database whose detailed routing stopped after its eleven rounds with 452
violations, and which has had no timing repair since the clock tree (run
record 2026-12-24 tree density). That database comes from the flow of
commit `c850123`, with the tree settings of commit `ada6aba`, and its final
views from `make finish FINISH_FROM=5_route`. The run fails on routing, DRC,
LVS, antennas, slews and timing, and also on every check that reads the
final netlist back, because the open-end clock buffers and their nets shared
names. Commit `1aa77c6` fixes those names, and no layout has been built with
it yet. The figures below come from that run and the runs named in the
table. CI passed on commit `1aa77c6` in a fresh clone, with an empty HOME,
in 19 minutes. The commits after it change only the routed repair stage,
documents, run records and the pending list.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-24-tree-density.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20, 4 survivors | sign-off run |
| Line and branch coverage | 90% | passes, 5 of 5 items | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | could not read the netlist (names fixed since) | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 64.8% | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation could not compile the netlist (names fixed since) | `runs/2026-12-24-first-signoff.rst`, `make project-checks` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0, with 60.1% of Metal2 in use | `runs/2026-12-24-tree-density.rst` |
| Detailed routing violations | 0 | 452 after eleven rounds (323 spacing, 129 shorts) | sign-off run |
| DRC, LVS | clean | 76 DRC hits and 35 shorts, all in the unfinished Metal2 routing | sign-off run |
| Antennas | clean | 177 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -5.32 ns with no repair since the tree (734 endpoints); -0.13 ns after the routed repair's repairs, before rerouting | sign-off run; scratch run in the same record |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.54 ns (121 endpoints), no repair since the tree | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,580) | 127 and 220 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 1.82% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | not run (the power check could not read the netlist) | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | trial on the six-round database: 1.06% changed, setup -7.86 ns after routing | `runs/2026-12-24-tree-density.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching, placement and clock tree with the timing bar met, global
routing without overflow, the flow stages through GDS (with the project's
own final step), the ECO stage and its constraints, and full sign-off runs
in both modes at every corner. Gate-level simulation, equivalence, IR drop
and the shift simulation passed on the six-round database (run record
2026-12-24 first sign-off) and could not run on the latest one.

Open:
- Detailed routing has not converged. The latest run (eleven rounds, run
  record 2026-12-24 tree density) ends with 452 violations, nearly all
  Metal2 among the context registers and at x 600, y 1,100 um. A clock tree
  root of size 8 in place of 16 cut the tree from 146,000 to 101,000 um2
  and the 50 um bins above 80% cell density from 220 to 164, and the
  rounds converged faster (689 before at the same round), but the same
  bins remain.
- The routed repair (`flow/route_repair.tcl`) has never written a
  database. It now estimates the nets that it changes from global routes,
  reroutes the nets whose wires the router cannot read again (DRT-1010),
  and inserts the antenna diodes. Its repairs took the eleven-round
  database to -0.13 ns setup and +0.05 ns hold in a scratch run. A run of
  the whole stage then rerouted 10,480 nets, and its first routing round
  stood at 458,288 violations at 30%, so it was stopped.
- The sign-off run's netlist could not be read by Yosys, Verilator or the
  power check, because each open-end clock buffer and its net shared a
  name. The tree step is fixed (commit `1aa77c6`), and the layout has to be
  built again to rerun those checks and the scan shift simulation.
- In the functional mode, hold from `scan_lockup_latch` into scan inputs of
  `u_exp` misses by up to 1.20 ns at the slow corner. The flow's constraints
  leave that path to the shift mode, so no repair has seen it.
- The clock tree's latency at the slow corner spreads from 2.9 to 4.7 ns on
  placement wires, because the tree builder places some branch buffers
  inside a channel between macros while their other loads lie outside it.
  The tree also reaches the macros later than most registers, the opposite
  of the early macro clock that review finding R10 asks to consider.
- Port register skew (0.53 ns against 0.5) and clock slew at the typical
  corner (622 ps against 150) miss on a few registers.
- Four mutants survive. Working through the RTL found no input that exposes
  them: an extra pending bit that the next issue needs anyway
  (`hme_microcode.sv:91`), a divide pipeline that empties within the reset
  length (`hme_divide.sv:50`), a capture register that every use reloads
  (`hme_sequencer.sv:515`), and an exponential table read on idle cycles
  (`hme_exp.sv:343`). Review item S8 (how soon `FAB_STATUS.CORE_RESET`
  clears) is still undefined in the interface guide.
- The ECO (`make eco`) runs to its GDS, but its only trial, on the
  six-round base and before it used global-route estimates, ended with
  -7.86 ns of setup after routing. Its sign-off run (`make eco-signoff`)
  has not been made.
- The design is about 2.5 times the planned cell count; the locked limits
  still state the planned 32,000 with a ceiling of 64,000, which the
  sign-off size bar (1.5 times) still allows.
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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-repair`, `make finish` (final
views and GDS), `make layout` (all of them), `make eco` and `make eco-signoff`
(the ECO revision on a routed base), `make bench`, `make scan-shift-placed`,
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

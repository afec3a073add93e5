# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_clock_designed.png" width="320" alt="GDS of hme after the route clean stage, built by the committed flow with the designed clock tree, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

The design is **not signed off**. The latest full sign-off run gives
`SIGNOFF OPEN`: 25 checks pass, routing, DRC, LVS and port skew among them,
and antennas, slack, clock-pin slew and slews stay open, each listed in
`signoff/pending`. Every project check passes on the same database. It was
built by the committed flow from synthesis (flow folder `flow_s4`) with the
clock tree designed from the floorplan: taps at the macro channels, the
macros on buffers of their own about 0.7 ns ahead of their capture flops,
the corridors beside the stacks kept free of cells, clock nets on Metal4 and
Metal5, and tie cells shared after placement. Detailed routing converged to
no violation in seven rounds, and the route clean stage routed the antenna
diodes to no violation. The run was made with `--record` on commit
`3d0eeb6` (run record 2026-12-26 clock distribution, which also holds the
first such database, `flow_s2`, recorded on `836cf36`). The figures below
come from that run and the runs named in the table. CI passed on commit
`3d0eeb6` in a fresh clone, with an empty HOME, in 17 minutes; the commits
after it change documents, the run records and `signoff/pending`.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-26-clock-distribution.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20, 3 survivors | sign-off run |
| Line and branch coverage | 90% | 99.86% and 99.67% | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Die area | at most 5,255,200 um2 | 5,255,189 um2 | sign-off run |
| Utilization over the L, routed | check window 45 to 65% | 62.9% | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `make project-checks` |
| Cells | about 32,000 planned | 79,493 logic cells at 11 contexts | sign-off run |
| Global routing overflow | 0 | 0, with 58.1% of Metal2 in use | `runs/2026-12-26-clock-distribution.rst` |
| Detailed routing violations | 0 | 0 after seven rounds, 0 after the antenna diodes | `runs/2026-12-26-clock-distribution.rst` |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 13 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -0.765 ns (67 endpoints, TNS -16.08 ns) | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.074 ns (19 endpoints); -0.085 ns typical, -0.124 ns slow | sign-off run |
| Register clock skew, slow corner, extracted | 0.3 ns from the mean (plan), at most 1% outside | 53 of 13,327 outside (0.4%), insertion 2.910 to 3.658 ns | `make clock-skew` |
| Macro clock lead over capture flops | 0.5 to 0.9 ns (plan) | 0.735 to 0.860 ns | `make clock-skew` |
| Port register skew, slow corner | 0.5 ns | 0.250 ns | sign-off run |
| Clock-pin slew, typical corner | 150 ps | 257 ps on 16 pins | sign-off run |
| Slew, slow corner | 1.2 ns | 71 pins over (worst 1.834 ns) | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (9,934) | 19 and 51 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 0.31% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | VDD and VSS 0.066% | sign-off run |
| Power, workload activity | none set | 30.8 mW (clock 14.2 mW) | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | not run on this database; on an earlier one, 1.01% changed before its routing, not signed off | `runs/2026-12-25-fanout-split.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement, the clock tree designed
from the floorplan with its own skew check, global routing without
overflow, the repair on the global routes, detailed routing to no
violation, the antenna diodes routed without violation, the flow stages
through GDS (with the project's own final step), the ECO stage and its
constraints, and full sign-off runs in both modes at every corner. On the
latest database, gate-level simulation, equivalence, the RTL match,
structure, crossings, routing, DRC, LVS, port skew, power, IR drop and
parasitics pass.

Open:
- Setup misses by 0.765 ns at the slow corner on 67 endpoints (TNS
  -16.08 ns), in the sequencer's operand, state and retire registers and
  the host read path. The repair before routing saw -0.27 ns: the long
  signal wires extract about 20% above their global-route estimate, and no
  repair runs on the routed wires. A calibrated estimate was tried before
  routing and not routed (run record 2026-12-26 clock distribution).
- Hold misses by 0.074 ns at the fast corner on 19 endpoints and by 0.124
  ns at the slow corner on 7, all on scan links into the multiply-add's
  pipeline.
- Clock-pin slew at the typical corner: 257 ps on 16 pins, on leaf nets of
  the tree builder in the multiply-add's gated trees; in `flow_s2` the
  worst joined a flop 1,400 um from its other loads.
- Antennas (13 nets) and slews over 1.2 ns at the slow corner (71 pins,
  the worst on nets that carry diodes). A routed repair of these is not
  yet a stage of `make layout`.
- The clock nets are routed on their own layers, but not ahead of the
  signal nets.
- The routed hold repair and the ECO do not yet reroute the nets that cross
  their new cells, which the route clean stage now does for its diodes.
- The ECO has not been run on this database, and its sign-off run (`make
  eco-signoff`) has not been made.
- Three mutants survive; the bench record gives the argument for each.
- The design is about 2.5 times the planned cell count; the locked limits
  state it as measured, with the planned 32,000 and a ceiling of 64,000,
  which the sign-off size bar (1.5 times) still allows.
- Every open sign-off item is listed in `signoff/pending` with its figure.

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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-clean`, `make finish` (final
views and GDS), `make layout` (all of these), `make route-repair` (outside `make layout`), `make eco` and `make eco-signoff`
(the ECO revision on a routed base), `make bench`, `make scan-shift-placed`,
`make clock-skew` (clock arrivals on the extracted wires against the plan's
budgets), `make area-classes` (cell area by class),
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

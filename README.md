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

## Status

The design is **not signed off**. The latest full sign-off run gives
`SIGNOFF OPEN`: 25 checks pass, routing, DRC, LVS and port skew among them,
and antennas, slack, clock-pin slew and slews stay open, each listed in
`signoff/pending`. It is on a database that the committed flow built from
synthesis (flow folder `flow_s2`) with the clock tree designed from the
floorplan: taps at the macro channels, the macros on buffers of their own
0.7 ns ahead of their capture flops, the corridors beside the stacks kept
free of cells, and clock nets on Metal4 and Metal5. Detailed routing
converged to no violation in eight rounds, and the route clean stage routed
the antenna diodes to no violation. The run was made with `--record` on
commit `836cf36` (run record 2026-12-26 clock distribution). The figures
below come from that run and the runs named in the table. CI passed on
commit `19a8135` in a fresh clone, with an empty HOME, in 19.5 minutes; the
commits after it change the routing rounds, documents and the bench's
`ahb` run. The shared tie cells (commit `033ca0c`) are not in that
database.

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
| Utilization over the L, routed | check window 45 to 65% | 64.9% | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `make project-checks` |
| Cells | about 32,000 planned | 79,493 logic cells at 11 contexts | sign-off run |
| Global routing overflow | 0 | 0, with 58.0% of Metal2 in use | `runs/2026-12-26-clock-distribution.rst` |
| Detailed routing violations | 0 | 0 after eight rounds, 0 after the antenna diodes | `runs/2026-12-26-clock-distribution.rst` |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 16 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -0.767 ns (49 endpoints, TNS -9.66 ns) | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.051 ns (12 endpoints); -0.058 ns typical, -0.080 ns slow | sign-off run |
| Register clock skew, slow corner, extracted | 0.3 ns from the mean (plan), at most 1% outside | 267 of 13,327 outside (2.0%), insertion 2.934 to 3.695 ns | `make clock-skew` |
| Macro clock lead over capture flops | 0.5 to 0.9 ns (plan) | 0.707 to 0.913 ns | `make clock-skew` |
| Port register skew, slow corner | 0.5 ns | 0.336 ns | sign-off run |
| Clock-pin slew, typical corner | 150 ps | 256 ps on 14 pins | sign-off run |
| Slew, slow corner | 1.2 ns | 73 pins over (worst 1.566 ns) | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,341) | 14 and 56 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 0.29% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | VDD 0.065%, VSS 0.065% | sign-off run |
| Power, workload activity | none set | 30.6 mW (clock 14.1 mW) | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | not run on this database; on the previous one, 1.01% changed before its routing, not signed off | `runs/2026-12-25-fanout-split.rst` |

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
- Setup misses by 0.767 ns at the slow corner on 49 endpoints (TNS
  -9.66 ns), in the sequencer's operand and retire registers and the host
  read path. The repair before routing saw -0.35 ns: the long signal wires
  extract about 20% above their global-route estimate (run record
  2026-12-26 clock distribution), and no repair runs on the routed wires.
- Hold misses by 0.051 ns at the fast corner on 12 endpoints and by 0.080
  ns at the slow corner on 4, all on scan links from the exponential unit's
  pipeline into the multiply-add's, whose clocks arrive early after routing.
- On the extracted wires, 267 registers lie more than 0.3 ns from the mean
  clock arrival (the plan allows 1%), and one macro pair leads its capture
  flops by 0.913 ns against 0.9 (`make clock-skew` fails).
- Clock-pin slew at the typical corner: 256 ps on 14 pins, on one leaf net
  of the tree builder that joins a flop 1,400 um from its other loads.
- Antennas (16 nets) and slews over 1.2 ns at the slow corner (73 pins,
  many on nets that carry diodes). A routed repair of these is not yet a
  stage of `make layout`.
- The clock nets are routed on their own layers, but not ahead of the
  signal nets.
- The routed hold repair and the ECO do not yet reroute the nets that cross
  their new cells, which the route clean stage now does for its diodes.
- The ECO has not been run on this database, and its sign-off run (`make
  eco-signoff`) has not been made.
- The flow with shared tie cells (flow folder `flow_s4`) was being routed
  at the end of this work; its figures are not in the table.
- Three mutants survive; the bench record gives the argument for each.
- The design is about 2.5 times the planned cell count; the locked limits
  state it as measured, with the planned 32,000 and a ceiling of 64,000,
  which the sign-off size bar (1.5 times) still allows.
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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-clean`, `make finish` (final
views and GDS), `make layout` (all of these), `make route-repair` (outside `make layout`), `make eco` and `make eco-signoff`
(the ECO revision on a routed base), `make bench`, `make scan-shift-placed`,
`make clock-skew` (clock arrivals on the extracted wires against the plan's
budgets), `make area-classes` (cell area by class),
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

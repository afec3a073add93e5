# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_fanout_split.png" width="320" alt="GDS of hme after the clean passes of the route clean stage, built by the committed flow, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The latest full sign-off run gives
`SIGNOFF OPEN`: 25 checks pass, routing, DRC and LVS among them, and
antennas, slack, clocks and slews stay open, each listed in
`signoff/pending`. It is on a database that the committed flow builds from
the placed database on (flow folder `flow_q2`): the tree stage with the
repeated fanout split, global routing, the repair on the global routes,
eleven rounds of detailed routing (138 violations) and the clean passes of
the route clean stage (1 left, a Metal3 short that the sign-off's routing,
DRC and LVS checks do not find). The stage's diodes on the routed wires
left 111 violations, so it kept the database from before them. The run was
made with `--record` on commit `6c6a641` (run record 2026-12-25 fanout
split and the committed flow's record). The figures below come from that
run and the runs named in the table. CI passed on commit `da1d324` in a
fresh clone, with an empty HOME, in 15 minutes; the commits after it change
documents and the clean passes of the route clean stage and the ECO, which
CI does not run.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-25-fanout-split.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20, 4 survivors | sign-off run |
| Line and branch coverage | 90% | passes, 5 of 5 items | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 65.8%, fails | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `make project-checks` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0, with 59.8% of Metal2 in use | `runs/2026-12-25-fanout-split.rst` |
| Detailed routing violations | 0 | 1 after the route clean stage (138 after eleven rounds) | `runs/2026-12-25-fanout-split.rst` |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 235 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -1.167 ns (110 endpoints, TNS -21.7 ns) | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.204 ns (57 endpoints); -0.182 ns at slow | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,521) | 57 and 106 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 1.78% | `make project-checks` on the sign-off database |
| Port register skew, slow corner | 0.5 ns | 0.573 ns, 36 of 311 over | sign-off run |
| Static IR drop | 3% per rail | VDD 0.24%, VSS 0.40% | sign-off run |
| Power, workload activity | none set | 31.5 mW | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | 1.01% changed, hold met at 60 ps, setup -1.167 ns as in the base, 201 pins over 0.8 ns, before its routing; not signed off | `make eco` on the sign-off database, `runs/2026-12-25-fanout-split.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement and clock tree with the
timing bar met, global routing without overflow, the repair on the global
routes, detailed routing with the route clean stage (no violation left on
the two databases before this one, one on this one), the flow stages
through GDS (with the project's own final step), the ECO stage and its
constraints, and full sign-off runs in both modes at every corner.
On the latest database, gate-level simulation, equivalence, the RTL match,
structure, crossings, routing, DRC, LVS, power, IR drop and parasitics
pass.

Open:
- Setup misses by 1.167 ns at the slow corner on 110 endpoints (TNS
  -21.7 ns). The worst path is the context pick into the operand bus,
  whose launching context register's clock arrives 1.04 ns after the
  operand register's. Hold misses by 0.204 ns at the fast corner on 57
  endpoints and by 0.182 ns at the slow corner on 26, where capture clocks
  arrive up to 0.9 ns after launch clocks. Both come from the spread of
  register clock arrivals. On the routed wires of the committed flow's
  previous database, 609 registers, nearly all behind the macro stacks'
  open ends, arrived more than 0.6 ns after the mean. Two trials that hung them on earlier nets were not kept (run
  record 2026-12-25 fanout split).
- No repair runs on the routed wires. The routed repair (`make
  route-repair`) rerouted more than a thousand nets on an earlier database
  and did not converge, so `make layout` does not run it. A routed hold
  repair with every other cell locked rerouted 617 nets and left 515
  violations, mostly Metal2 shorts, that clean passes did not reduce.
  Rerouting converges for a few dozen nets (the route clean stage).
- Antennas (235 nets). Diodes on the routed wires went on all of them, but
  their rerouted nets kept 111 violations, Metal2 shorts at the new diodes
  between each diode's net and a net whose wire crosses it, so the route
  clean stage kept the database from before the diodes. The clean passes
  now also route the local nets around each violation again. A trial pass
  of that kind took 123 violations after the diodes to none, but the
  stage's own run on the same database stayed at 103 and was stopped, so
  the database of record does not have it.
  Slews over 1.2 ns (36 pins).
- Port register skew (0.573 ns against 0.5 at the slow corner, 36 of 311
  port registers, the worst one early) and clock-pin slew at the typical
  corner (186 ps against 150 on 5 pins).
- The route clean stage left one router violation (a Metal3 short between
  two signal nets) through its three passes. The sign-off's routing, DRC
  and LVS checks pass on that database.
- Utilization over the L on the routed database is 65.8%, over the
  floorplan check's window of 45 to 65%.
- Four mutants survive. Working through the RTL found no input that exposes
  them: an extra pending bit that the next issued operation waits for
  anyway (`hme_microcode.sv:91`), a divide pipeline that empties within the
  reset length (`hme_divide.sv:50`), a capture register that every use reloads
  (`hme_sequencer.sv:515`), and an exponential table read on idle cycles
  (`hme_exp.sv:343`).
- The ECO (`make eco`) on this database changed 1.01% of the instances and
  met hold at 60 ps before routing, with setup at -1.167 ns as in the base
  and 201 pins over 0.8 ns. Its reroute of 2,455 nets falls slowly, as on
  the previous databases, and its sign-off run (`make eco-signoff`) has not
  been made.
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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-clean`, `make finish` (final
views and GDS), `make layout` (all of these), `make route-repair` (outside `make layout`), `make eco` and `make eco-signoff`
(the ECO revision on a routed base), `make bench`, `make scan-shift-placed`,
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

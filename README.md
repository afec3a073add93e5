# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_tree_without_rule.png" width="320" alt="GDS of hme after the route clean stage, with a clock tree without the spacing rule, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The latest full sign-off run gives
`SIGNOFF OPEN`: 25 checks pass, routing, DRC and LVS among them, and
antennas, slack, clocks and slews stay open, each listed in
`signoff/pending`. It is on the database that the flow of commit `7261cc2`
builds with `make layout` from the floorplan on: the clock tree without the
tree builder's doubled-spacing rule, every wire estimate at the sign-off's
capacitance per corner, the repair on the global routes, eleven rounds of
detailed routing (90 violations) and the route clean stage (0). The run was
made with `--record` while the commits up to `6770fb1` landed, which change
only the views that the final step writes beside the database (run record
2026-12-25 tree without spacing rule). The figures below come from that run
and the runs named in the table. CI passed on commit `00224ee` in a fresh
clone, with an empty HOME, in 17 minutes; the commits after it change only
run records and the pending list.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-25-tree-without-spacing-rule.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20, 4 survivors | sign-off run |
| Line and branch coverage | 90% | passes, 5 of 5 items | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 66.3%, fails | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `make project-checks` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0, with 60.4% of Metal2 in use | `runs/2026-12-25-tree-without-spacing-rule.rst` |
| Detailed routing violations | 0 | 0 after the route clean stage (90 after eleven rounds) | `runs/2026-12-25-tree-without-spacing-rule.rst` |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 208 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -1.52 ns (268 endpoints, TNS -139.7 ns) | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.187 ns (63 endpoints); -0.227 ns at slow | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,536) | 64 and 108 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 2.67% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | VDD 0.41%, VSS 0.29% | sign-off run |
| Power, workload activity | none set | 32.3 mW | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | not run on this database; trial on the six-round database: 1.06% changed | `runs/2026-12-24-tree-density.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement and clock tree with the
timing bar met, global routing without overflow, the repair on the global
routes, detailed routing to zero violations with the route clean stage, the
flow stages through GDS (with the project's own final step), the ECO stage
and its constraints, and full sign-off runs in both modes at every corner.
On the latest database, gate-level simulation, equivalence, the RTL match,
structure, crossings, routing, DRC, LVS, power, IR drop and parasitics
pass.

Open:
- Setup misses by 1.52 ns at the slow corner. The worst path carries three
  hold delay cells (3.07 ns) that the repair on the global routes put on a
  segment it shares with a short path, so the hold repair must stop spending
  the setup slack of shared segments. The coupling macros' read data
  captures miss by about as much.
- Hold misses by 0.187 ns at the fast corner on 63 endpoints and by 0.227 ns
  at the slow corner on 38.
- The routed repair (`make route-repair`) rerouted 1,762 nets on the last
  database with nominal estimates and ended with 2,429 router violations and
  setup at -3.40 ns, so `make layout` no longer runs it. Rerouting does
  converge for a few dozen nets (the route clean stage).
- Antennas (208 nets), slews over 1.2 ns (132 pins), capacitance (27 pins,
  most of them parameter macro data outputs against their 64 fF limit).
- The clock tree's latency spreads where branches enter the macro channels
  through their mouths; port register skew (1.44 ns against 0.5) and clock
  slew at the typical corner (518 ps against 150) miss on a few registers.
- Utilization over the L on the routed database is 66.3%, over the
  floorplan check's window of 45 to 65%.
- Four mutants survive. Working through the RTL found no input that exposes
  them: an extra pending bit that the next issue needs anyway
  (`hme_microcode.sv:91`), a divide pipeline that empties within the reset
  length (`hme_divide.sv:50`), a capture register that every use reloads
  (`hme_sequencer.sv:515`), and an exponential table read on idle cycles
  (`hme_exp.sv:343`).
- The ECO (`make eco`) has not been run since its rerouting changed, and its
  sign-off run (`make eco-signoff`) has not been made.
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

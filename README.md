# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_guides.png" width="320" alt="GDS of hme in the run of record flow_s7, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

Neither revision is **signed off**. The base's run of record (flow folder
`flow_s7`, `signoff run signoff/hme.toml -D flow=flow_s7 --record`) passes
every check but two: setup misses by 0.134 ns on 6 endpoints and 5 clock
pins see 169 ps against 150 ps at the typical corner. Antennas, slews,
hold, routing, DRC, LVS, port skew and IR drop pass, and every project
check passes on that database. `flow_s7` took the placement, clock tree
and global routes of `flow_s5` (scripts of commit `ab5c3ac`); the repair
on the global routes, detailed routing, the route clean stage and the final
step ran with the scripts of commits `c5a51dd` and `4a5b3da` (run record
2026-12-26 full guides). A routed repair on it (`flow_s8`, run record
2026-12-26 routed rounds) mended the clock-pin slew but lost setup
(-0.202 ns) and left 27 slew pins and 3 clock buffers over their limits,
so it is not the run of record and stays out of `make layout`.

A clean `make layout` of commit `fadfa88` in a fresh clone (`clean1`)
reached GDS in 4 h 30 min at six threads on a shared machine, with no
router violation. Its own final report reads -0.26 ns of setup (TNS
-2.20 ns) and +0.06 ns of hold; it had no full sign-off run.

The ECO revision is now made on the base of record in rounds: `make
eco` repairs the routed base, and a second round repairs the routed ECO on
its own extracted wires (run record 2026-12-26 routed rounds). On `flow_s7`
(`flow_e4`: first round of commit `fadfa88`, second round of commit
`0a0ce4b`) the second round took setup at 60 ps from -0.250 ns to
+0.069 ns and the pins over 0.8 ns from 27 to 6 (worst 0.844 ns, scan
enables of clock gates), with hold met at 60 ps at every corner and 0.37%
of the instances changed (`make eco-checks`: 266 added with the diodes,
149 resized, no macro, flop, port or clock tree cell). Its sign-off run was
killed by the out-of-memory killer after 21 of its checks; setup, hold and
the frozen cells had passed, and the slews and the base's clock-pin slew
(179 ps) had not. It has no verdict and no hand-off views.

A third round on a copy (`flow_e4b`, commit `071fb97`) took the last 6
pins under 0.8 ns. A sign-off run of its timing, slews, antennas, clocks and
frozen cells passed all of them (setup +0.074 ns, hold +0.061 ns at the
fast corner at 60 ps, no pin over 0.8 ns, frozen cells kept) except the
base's clock-pin slew, and `make eco-checks` passes (0.38% changed, hold
buffers 3.10%). Its bench, DRC, LVS and the other checks were not run, and
it has no hand-off views yet. The ECO revision with a full sign-off run and hand-off views is still
`flow_e1`, made on the previous base `flow_s5a` (run record 2026-12-26 full
guides), which fails on setup (-0.141 ns), 168 pins over 0.8 ns and the
clock-pin slew.

CI passed on commit `2805786` in a fresh clone with an empty HOME, in 23
minutes while an ECO round and two check runs shared the machine; the
commits after it change documents, records and `signoff/pending`, none of
what CI runs. The RTL is frozen (see the plan, RTL freeze). Its files are
unchanged since commit `04cbe8f`.

| Target | Goal | Base, `flow_s7` | ECO, `flow_e4b` |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | not run |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | not run |
| Bench runs | 12 pass | 12 pass | not run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | - |
| Line and branch coverage | 90% | 99.86% and 99.67% | not run |
| Gate-level bench, equivalence, RTL match | pass | pass | not run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks (`make project-checks`) | - |
| Starting utilization over the L | 52% | 52.3% (`runs/2026-12-24-channel-mouths.rst`) | same outline |
| Die area | at most 5,255,200 um2 | 5,255,189 um2 | 5,255,189 um2 |
| Cells | about 32,000 planned | 79,493 logic cells at 11 contexts, 112,084 placed | 274 added to the base's 112,097 (`make eco-checks`) |
| Routing, DRC, LVS | clean | pass, 0 router violations | 0 router violations; DRC and LVS not run |
| Antennas | clean | 0 nets | 0 nets |
| Setup, slow corner, extracted | met | -0.134 ns (6 endpoints, TNS -0.54 ns) | +0.074 ns |
| Hold, extracted | met at fast, typical and slow with 40 ps (base) or 60 ps (ECO) | +0.081, +0.151 and +0.235 ns | +0.061, +0.129 and +0.217 ns |
| Register clock skew, slow corner | 0.3 ns from the mean (plan), at most 1% outside | 16 of 13,327 outside, insertion 2.985 to 3.677 ns (`make clock-skew`) | tree unchanged |
| Port register skew, slow corner | 0.5 ns | 0.211 ns | 0.211 ns |
| Clock-pin slew, typical corner | 150 ps | 169 ps on 5 pins | 179 ps on 5 pins (base's tree) |
| Slew, slow corner | 1.2 ns (base), 0.8 ns (ECO) | 0 pins over | 0 pins over |
| Hold endpoints at 40 ps and at 60 ps | fit the ECO's 4% | 0 and 0 (worst +0.030 and +0.010 ns, `make hold-margin`) | - |
| Hold buffers | at most 10% of cell area | 3.10% (`make check-hold-share`) | 3.10% (`make eco-checks`) |
| Instances changed by the ECO | at most 4% | - | 0.38% in `make eco-checks` (274 added with the diodes, 157 resized, none moved); 0.42% in the sign-off, which also counts 64 moved cells |
| Static IR drop | 3% per rail | 0.069% | not run |
| Power, workload activity | none set | 30.2 mW (clock 13.4 mW) | not run |

Figures are from the sign-off runs named above unless the row names a
project check; the project checks ran on `flow_s7` with the scripts of
commit `4a5b3da`, and `make eco-checks` on `flow_e4b` with those of commit
`3dfc9b5`. The ECO's column comes from the sign-off run of its timing,
slews, antennas, clocks and frozen cells (`--only`) and `make eco-checks`.
Its first round took 2 h 24 min at six threads, its second 1 h 14 min and
its third 1 h 43 min at four, with other runs on the machine.

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement, the clock tree designed
from the floorplan with its own skew check, global routing without
overflow, the repair on the global routes, detailed routing to no
violation, antennas and slews on the base, hold at every corner in both
revisions, the flow stages through GDS (with the project's own final
step), rerouting on a routed database without detours (guide files), the
hand-off views with their read-back check, the integration notes, the
ECO stage with its hold program, change check and sign-off run, and the
ECO's second round on its own extracted wires, which closes its setup.

Open:
- Setup misses by 0.134 ns on 6 endpoints of the base, the context pick
  into the sequencer's operand registers. The tree clocks those operand
  registers 0.70 ns earlier than the context registers that launch the
  path.
- The global-route estimate still differs from the extraction by up to
  0.46 ns on the worst setup endpoints, so the repair before routing
  cannot close the last of it alone.
- 5 clock pins over 150 ps at the typical corner in the base, on a leaf
  net whose buffer lies 650 um from its registers. The routed repair moves
  such buffers (123 ps on `flow_s8`), but that run lost setup and slews.
- The routed repair (`make route-repair`) is not part of `make layout`. On
  `flow_s8` its new buffers on the nets that pass the fanout limit only
  through diodes routed to 1.41 ns of slew, its clock splits left three
  parent buffers at a fanout of 9, and its setup repair lost 0.23 ns
  between its estimates and the routed wires. Inside the tool, its timing
  repair stops with signal 11 unless a slew repair has changed the netlist
  first; the cause was not found.
- The ECO revision has no complete sign-off run and no hand-off views on
  the base of record. Its three rounds on `flow_s7` (`flow_e4b`) were run
  one by one and not yet as one `make eco`, and the clock-pin slew of the
  base's tree cannot be mended by an ECO that keeps the tree in place.
- A clean `make layout` is worse than the run of record (setup -0.259 ns on
  22 endpoints, 1 antenna net, 4 slew pins, 21 clock pins over 150 ps), and
  `make signoff` has not been run from a clean checkout, so no release run
  exists.
- Three mutants survive; the bench record gives the argument for each.
- The design is about 2.5 times the planned cell count; the locked limits
  state it as measured, with the planned 32,000 and a ceiling of 64,000.
- Every open sign-off item is listed in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/hme.toml` means signed off. It
also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with scipy (the ECO's
hold program), and the IHP SG13G2 kit in `$PDK_ROOT`.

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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-clean`,
`make route-repair` (one routed repair round), `make route-rounds` (three rounds, each
on the one before), `make finish` (final views and GDS), `make layout`
(all of these), `make eco` and `make eco-signoff` (the ECO revision on a
routed base), `make eco-checks` (the ECO's changed share and frozen cells
against its base), `make handoff` (GDS, LEF, Liberty per corner, netlist,
SPEF and SDC of both revisions, read back by `make check-handoff`),
`make bench`, `make scan-shift-placed`, `make clock-skew` (clock arrivals on
the extracted wires against the plan's budgets), `make area-classes` (cell
area by class), and `make signoff`, which rebuilds both revisions from a
clean checkout to GDS, runs the sign-off command on each, the project's own
checks (`make project-checks`, `make eco-checks`) and the hand-off views.
It takes hours and stays out of CI.

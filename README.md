# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_second_round.png" width="320" alt="GDS of hme in the run of record flow_s10 (RTL before the mends), on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

The design is not signed off. The RTL of commit `588880e` mends two faults
(run record 2026-12-27 RTL mends): a host read of the limb state in flight
across the state bank flip was answered from the other bank's capture
register, and a fabric reset cleared the bridge's request fields while the
core could still capture them. The bench tests both (commit `8d32300`). No
layout of the mended RTL meets setup yet, neither revision of the current
design has a full sign-off run, and no `make signoff` from a clean checkout
has finished (no release run). `signoff/pending` is empty.

The first clean `make layout` of the mended RTL (run `rel3`, commit
`588880e`) routed without violation, but its route clean database read
-0.468 ns of setup at sign-off, on a path through 39 repair buffers in
series that the repair on the global routes had strung. The routed repair
rounds cannot remove buffers, and after two rounds setup read -0.462 ns.
Since commit `7a6e7f7` a session of its own after that repair removes such
chains, routes the design again and repairs once more. On a copy of
`rel3`'s database this took the estimate on the global routes from
-0.81 ns to -0.20 ns (TNS -3.90 to -0.84 ns), but no database made this way
has been routed yet. A `make signoff` of commit `7a6e7f7` from a clean
clone (run `rel6`, eight threads) gave the same -0.20 ns on the global
routes and was stopped at the start of detailed routing. Its build folder
keeps the stamps of every stage up to the repair on the global routes, so
`make signoff` in that clone goes on from detailed routing. The figures are
in run record 2026-12-27 RTL mends.

The last runs of record were made on the RTL before the mends, and their
layout figures in the table below describe that design:

- Base `hme`: `signoff run signoff/hme.toml -D flow=flow_s10 --record` gave
  `SIGNOFF PASS hme: 29 passed` on commit `b3ebf02`, and every project
  check passed on that database.
- ECO revision `hme_eco`: `make eco` on `flow_s10` (`flow_e5`) and
  `signoff run signoff/hme_eco.toml -D flow=flow_e5 -D base=flow_s10
  --record` gave `SIGNOFF PASS hme_eco: 30 passed` on commit `9a9ec2c`, and
  `make eco-checks` passed on it.

`flow_s10` was built in stages from earlier runs' databases, not by one
`make layout` (run record 2026-12-27 second routed round). Those databases
are no longer on the build machine.

CI passed on commit `8d32300` in a fresh clone with an empty HOME, in 18
minutes while the layout run shared the machine, on commit `08344c1` in
17 minutes, and on commit `7a6e7f7` in 15 minutes. The RTL is frozen (see the plan, RTL freeze)
with its files as of commit `588880e`.

| Target | Goal | Current RTL, commit `8d32300` | Base, `flow_s10`, earlier RTL | ECO, `flow_e5`, earlier RTL |
|---|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | 32 | 32 |
| Strobe to last Norton beat, beat 0 one cycle after the strobe | at most 1,350 cycles | 1,348 | 1,348 | 1,348 |
| Bench runs | 12 pass | 12 pass | 12 pass | 12 pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 |
| Line and branch coverage | 90% | 99.86% and 99.67% | 99.86% and 99.67% | 99.86% and 99.67% |
| Gate-level bench, equivalence, RTL match | pass | not run | pass | pass |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks (`make fourstate`) | pass, 17 checks (`make project-checks`) | - |
| Starting utilization over the L | 52% | same outline | 52.3% (`runs/2026-12-24-channel-mouths.rst`) | same outline |
| Die area | at most 5,255,200 um2 | same outline | 5,255,189 um2 | 5,255,189 um2 |
| Cells | about 32,000 planned | 98,523 instances after placement (`rel3`) | 79,493 logic cells at 11 contexts, 112,153 placed | 202 added to the base's 112,166 with the diodes, 140 resized (`make eco-checks`) |
| Routing, DRC, LVS | clean | 0 violations after detailed routing (`rel3`); DRC and LVS not run | pass, 0 router violations | pass, 0 router violations |
| Antennas | clean | 2 nets, route clean (`rel3_clean`) | 0 nets | 0 nets |
| Setup, slow corner, extracted | met | -0.468 ns at route clean (`rel3_clean`) | +0.067 ns | +0.092 ns |
| Hold, extracted | met at fast, typical and slow with 40 ps (base) or 60 ps (ECO) | +0.080 ns at the fast corner, route clean (`rel3_clean`) | +0.081, +0.141 and +0.235 ns | +0.060, +0.129 and +0.215 ns |
| Register clock skew, slow corner | 0.3 ns from the mean (plan), at most 1% outside | not measured yet | 49 of 13,327 outside, insertion 2.980 to 3.759 ns (`make clock-skew`) | tree of `flow_s10` unchanged |
| Port register skew, slow corner | 0.5 ns | not measured yet | 0.213 ns | 0.214 ns |
| Clock-pin slew, typical corner | 150 ps | 176 ps on 5 pins, route clean (`rel3_clean`) | 123 ps | 123 ps |
| Slew, slow corner | 1.2 ns (base), 0.8 ns (ECO) | 0 pins over 1.2 ns, route clean (`rel3_clean`) | 0 pins over (worst 1.077 ns) | 0 pins over (worst 0.779 ns) |
| Hold endpoints at 40 ps and at 60 ps | fit the ECO's 4% | not measured yet | 0 and 0 (worst +0.029 and +0.009 ns, `make hold-margin`) | - |
| Hold buffers | at most 10% of cell area | not measured yet | 3.10% (`make check-hold-share`) | 3.10% (`make eco-checks`) |
| Instances changed by the ECO | at most 4% | not measured yet | - | 0.30% in `make eco-checks` (202 added with the diodes, 140 resized, none moved); 0.34% in the sign-off, which also counts 54 moved cells |
| Static IR drop | 3% per rail | not measured yet | 0.069% | 0.069% |
| Power, workload activity | none set | not measured yet | 30.2 mW | 30.2 mW |

The current RTL's column comes from `signoff run signoff/hme.toml --only
lock,design,bench,coverage,mutants` and `make fourstate` on commit
`8d32300`, and from the layout run `rel3` (the flow of commit `588880e`,
before the chain removal) where a row names it. The other
columns are from the sign-off runs named above unless the row names a
project check; the project checks ran on `flow_s10` with the scripts of
commit `b3ebf02`, and `make eco-checks` on `flow_e5` with those of commit
`9a9ec2c`.

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, the flow stages through GDS (with
the project's own final step), the routed repair in rounds on extracted
wires, the ECO in rounds, the hand-off views with their read-back check,
and the integration notes. On the earlier RTL every sign-off check of both
revisions passed on their runs of record.

Open:
- Neither revision of the current RTL has a routed database that meets
  setup or a full sign-off run, and no `make signoff` from a clean checkout
  has finished, so the design is not signed off and there is no release
  run.
  Whether the chain removal closes setup after routing is not known yet;
  on `rel3` the rounds did not converge, and on the earlier clean layout
  `clean1` they did not either (-0.335, -0.077 and -0.145 ns after rounds
  one to three, run record 2026-12-27 second routed round).
- `remove_buffers` stops OpenROAD with signal 11 in
  `GlobalRouter::removeNet` in a session whose repair has added nets, so the
  chain removal has a session of its own; its second repair still leaves
  8 chain cells on `rel3`'s database.
- Inside OpenROAD, the routed repair's timing repair stops with signal 11
  unless a slew repair has changed the netlist first; the cause was not
  found, and a round in which the slew repair changes nothing would fail.
- The ECO's hold program had no short path to work on at `flow_s10`, whose
  hold already met 60 ps; it was last exercised on earlier bases
  (`flow_e1`).
- Three mutants survive; the bench record gives the argument for each.
- The design is about 2.5 times the planned cell count; the locked limits
  state it as measured, with the planned 32,000 and a ceiling of 64,000.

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
It keeps each layout stage and the ECO while their stamps match the content
of their inputs (`make kept-layout`), so a run that stopped goes on where
it stopped.
It takes hours and stays out of CI.

# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_second_round.png" width="320" alt="GDS of hme in the run of record flow_s10, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

Both revisions pass the sign-off command on their runs of record, but the
design is not signed off, because that takes one `make signoff` from a
clean checkout and none has been run (no release run). `signoff/pending`
is empty.

- Base `hme`: `signoff run signoff/hme.toml -D flow=flow_s10 --record` gave
  `SIGNOFF PASS hme: 29 passed` on commit `b3ebf02`, and every project
  check passes on that database (`make project-checks` and `make
  handoff-base`, same commit).
- ECO revision `hme_eco`: `make eco` on `flow_s10` (`flow_e5`, commit
  `175e570`, with its GDS from commit `9a9ec2c`) and `signoff run
  signoff/hme_eco.toml -D flow=flow_e5 -D base=flow_s10 --record` gave
  `SIGNOFF PASS hme_eco: 30 passed` on commit `9a9ec2c`; `make eco-checks`
  passes on it.

`flow_s10` was built in stages, not by one `make layout`. It took the
placement, clock tree and global routes of `flow_s5` (scripts of commit
`ab5c3ac`), the repair on the global routes, detailed routing, the route
clean stage and the final step of `flow_s7` (commits `c5a51dd` and
`4a5b3da`, run record 2026-12-26 full guides), the first routed repair
round of `flow_s8` (commit `7061d28`, run record 2026-12-26 routed rounds)
and a second round (commit `100ab26`, run record 2026-12-27 second routed
round). The second round took setup from -0.203 ns to +0.067 ns, the slew
pins over 1.2 ns from 27 to none and the clock buffers over the fanout
limit from 3 to none, and kept the first round's clock-pin slew of 123 ps.
`make layout` now runs three such rounds (`make route-rounds`, commit
`e3f8ac2`); a round on a database that meets its targets passes it on
unchanged. A clean `make layout` with the rounds has not been run. On a
copy of the earlier clean `make layout` (`clean1`) the rounds closed its
slews, antennas and clock pins but not its setup, which read -0.145 ns on
1 endpoint after the third round, with one hold miss of 15 ps (run record
2026-12-27 second routed round).

On `flow_s10` the base already meets hold at 60 ps, so the ECO only
repaired transitions. Its first round met every target once routed, and
both later rounds changed nothing.

CI passed on commit `9a9ec2c` in a fresh clone with an empty HOME, in 21
minutes while other runs shared the machine. The RTL is frozen (see the
plan, RTL freeze). Its files are unchanged since commit `04cbe8f`.

| Target | Goal | Base, `flow_s10` | ECO, `flow_e5` (on `flow_s10`) |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | 32 |
| Strobe to last Norton beat, beat 0 one cycle after the strobe | at most 1,350 cycles | 1,348 | 1,348 |
| Bench runs | 12 pass | 12 pass | 12 pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 |
| Line and branch coverage | 90% | 99.86% and 99.67% | 99.86% and 99.67% |
| Gate-level bench, equivalence, RTL match | pass | pass | pass |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks (`make project-checks`) | - |
| Starting utilization over the L | 52% | 52.3% (`runs/2026-12-24-channel-mouths.rst`) | same outline |
| Die area | at most 5,255,200 um2 | 5,255,189 um2 | 5,255,189 um2 |
| Cells | about 32,000 planned | 79,493 logic cells at 11 contexts, 112,153 placed | 202 added to the base's 112,166 with the diodes, 140 resized (`make eco-checks`) |
| Routing, DRC, LVS | clean | pass, 0 router violations | pass, 0 router violations |
| Antennas | clean | 0 nets | 0 nets |
| Setup, slow corner, extracted | met | +0.067 ns | +0.092 ns |
| Hold, extracted | met at fast, typical and slow with 40 ps (base) or 60 ps (ECO) | +0.081, +0.141 and +0.235 ns | +0.060, +0.129 and +0.215 ns |
| Register clock skew, slow corner | 0.3 ns from the mean (plan), at most 1% outside | 49 of 13,327 outside, insertion 2.980 to 3.759 ns (`make clock-skew`) | tree of `flow_s10` unchanged |
| Port register skew, slow corner | 0.5 ns | 0.213 ns | 0.214 ns |
| Clock-pin slew, typical corner | 150 ps | 123 ps | 123 ps |
| Slew, slow corner | 1.2 ns (base), 0.8 ns (ECO) | 0 pins over (worst 1.077 ns) | 0 pins over (worst 0.779 ns) |
| Hold endpoints at 40 ps and at 60 ps | fit the ECO's 4% | 0 and 0 (worst +0.029 and +0.009 ns, `make hold-margin`) | - |
| Hold buffers | at most 10% of cell area | 3.10% (`make check-hold-share`) | 3.10% (`make eco-checks`) |
| Instances changed by the ECO | at most 4% | - | 0.30% in `make eco-checks` (202 added with the diodes, 140 resized, none moved); 0.34% in the sign-off, which also counts 54 moved cells |
| Static IR drop | 3% per rail | 0.069% | 0.069% |
| Power, workload activity | none set | 30.2 mW | 30.2 mW |

Figures are from the sign-off runs named above unless the row names a
project check. The project checks ran on `flow_s10` with the scripts of
commit `b3ebf02`, and `make eco-checks` on `flow_e5` with those of commit
`9a9ec2c`. The ECO's first round took 2 h 20 min at five threads with other
runs on the machine, and its two later rounds, which changed nothing, a few
minutes each. The base's second routed round took 1 h 37 min at six
threads.

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement, the clock tree designed
from the floorplan with its own skew check, global routing without
overflow, the repair on the global routes, detailed routing to no
violation, the routed repair in rounds on extracted wires, every sign-off
check of the base on its run of record (`SIGNOFF PASS`), the ECO in rounds
on the base of record with every sign-off check passing (`SIGNOFF PASS`),
its change count and frozen cells, the flow stages through GDS (with the
project's own final step), rerouting on a routed database without detours
(guide files), the hand-off views with their read-back check, and the
integration notes.

Open:
- No `make signoff` from a clean checkout has been run, so neither revision
  is signed off and no release run exists. A clean `make layout` took
  4 h 30 min at six threads before the rounds were added, and each round
  takes about 1 h 40 min, so the whole run needs more than one working
  session on this machine. `make signoff` keeps the stages whose content
  stamps match, so a run can go on in a later session from the same
  clone.
- `flow_s10` was built in stages from earlier runs' databases. On the
  earlier clean `make layout` (`clean1`) the rounds do not converge: setup
  read -0.335, -0.077 and -0.145 ns after rounds one to three, on the
  context pick into the operand registers, and one scan input missed hold
  by 15 ps at the fast corner after the third. A clean `make layout` would
  therefore most likely miss setup unless its tree and placement come out
  as in `flow_s5`.
- Inside OpenROAD, the routed repair's timing repair stops with signal 11
  unless a slew repair has changed the netlist first; the cause was not
  found, and a round in which the slew repair changes nothing would fail.
- The ECO's hold program had no short path to work on at `flow_s10`, whose
  hold already meets 60 ps; it was last exercised on earlier bases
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

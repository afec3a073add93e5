# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/release_base.png" width="320" alt="GDS of the base of hme in the release run rel6, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

Both revisions of the current RTL are signed off on the release run
`rel6` (run record 2026-12-27 release run), from the working checkout,
where the lock is compared:

- Base `hme`: `signoff run signoff/hme.toml -D flow=rel6 --record` gave
  `SIGNOFF PASS hme: 29 passed`. The base is a `make signoff` of commit
  `7a6e7f7` from a clean clone at eight threads, taken on from detailed
  routing at commit `a3be49b`, which changes documents only. Every check of
  `make project-checks` passed on it.
- ECO revision `hme_eco`: `make eco` of commit `bac5c08` on that base, and
  `signoff run signoff/hme_eco.toml -D flow=rel6 -D base=rel6 --record`
  gave `SIGNOFF PASS hme_eco: 30 passed`. `make eco-checks` passed on it.

No single `make signoff` run has produced both revisions. Commit `bac5c08`
changes the ECO's rounds, and every layout stage's stamp takes the digest
of the flow and ECO scripts, so a `make signoff` of `bac5c08` or later
rebuilds the base, which has not been run.

The RTL is frozen (see the plan, RTL freeze) with its files as of commit
`588880e`, which mends two faults of the earlier RTL (run record
2026-12-27 RTL mends). The mends were taken by a new layout, not by an ECO
of the earlier base, so there is no RTL patch under `eco/`.
`signoff/pending` is empty.

The bench gained the case `far_addends` (addends far below their products)
at commit `6ceb0d8`, after the sign-off runs above (run record 2026-12-28
bench case with far addends). At that commit `signoff run signoff/hme.toml
--only lock,design,bench,coverage,mutants` passed, with the same three
survivors. The gate-level bench has not run the new case.

CI passed on commit `2bd8817` in a fresh clone with an empty HOME, in 21
minutes.

| Target | Goal | Base, `rel6` | ECO revision, `rel6` |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | 32 |
| Strobe to last Norton beat, beat 0 one cycle after the strobe | at most 1,350 cycles | 1,348 | 1,348 |
| Bench runs | 12 pass | 12 pass | 12 pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 |
| Line and branch coverage | 90% | 99.86% and 99.67% | 99.86% and 99.67% |
| Gate-level bench, equivalence, RTL match | pass | pass | pass |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks (`make project-checks`) | - |
| Starting utilization over the L | 52% | 52.3% (run record 2026-12-24 channel mouths) | same outline |
| Die area | at most 5,255,200 um2 | 5,255,189 um2 | 5,255,189 um2 |
| Cells | about 32,000 planned | 78,673 cells without buffers and ties (sign-off `size`), 109,299 in the routed database | 298 added and 164 resized of the base's 109,312 (`make eco-checks`) |
| Routing, DRC, LVS | clean | pass, 0 router violations | pass, 0 router violations |
| Antennas | clean | 0 nets | 0 nets |
| Setup, slow corner, extracted | met | +0.014 ns | +0.166 ns |
| Hold, extracted | met at fast, typical and slow with 40 ps (base) or 60 ps (ECO) | +0.071, +0.130 and +0.264 ns | +0.071, +0.146 and +0.261 ns |
| Register clock skew, slow corner | 0.3 ns from the mean (plan), at most 1% outside | 18 of 13,328 outside, insertion 2.932 to 3.598 ns (`make clock-skew`) | tree of the base unchanged |
| Port register skew, slow corner | 0.5 ns | 0.299 ns | 0.307 ns |
| Clock-pin slew, typical corner | 150 ps | 123 ps | 123 ps |
| Slew, slow corner | 1.2 ns (base), 0.8 ns (ECO) | 0 pins over 1.2 ns | 0 pins over 0.8 ns (worst 0.771 ns) |
| Hold endpoints at 40 ps and at 60 ps | fit the ECO's 4% | 0 and 0 (worst +0.071 and +0.051 ns, `make hold-margin`) | - |
| Hold buffers | at most 10% of cell area | 3.37% (`make check-hold-share`) | 3.36% (`make eco-checks`) |
| Instances changed by the ECO | at most 4% | - | 0.42% in `make eco-checks`; 0.48% in the sign-off, which also counts 85 moved cells |
| Static IR drop | 3% per rail | 0.072% (VDD), 0.068% (VSS) | 0.072% (VDD), 0.068% (VSS) |
| Power, workload activity | none set | 30.95 mW | 30.96 mW |

The figures come from the sign-off runs named above unless a row names a
project check. The project checks of the base ran in the release run's
clone at commit `a3be49b`, and `make eco-checks` at commit `bac5c08`.

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, the flow stages through GDS (with
the project's own final step), the routed repair in rounds on extracted
wires, the ECO in rounds, the hand-off views with their read-back check,
the integration notes, and the sign-off of both revisions on the mended
RTL.

Open:
- No single `make signoff` from a clean checkout has produced both
  signed-off revisions (see above).
- `remove_buffers` stops OpenROAD with signal 11 in
  `GlobalRouter::removeNet` in a session whose repair has added nets, so the
  chain removal has a session of its own. Its second repair still leaves
  8 chain cells.
- Inside OpenROAD, the routed repair's timing repair stops with signal 11
  unless a slew repair has changed the netlist first; the cause was not
  found, and a round in which the slew repair changes nothing would fail.
- The base's setup margin is thin (+0.014 ns, on the context pick into
  `u_sequencer.fma_c[8]`).
- `make signoff` needs scipy for the ECO's hold program, and on a machine
  without it the ECO stops in its first session, after some minutes of
  work, and not at the start.
- Three mutants survive; the bench record gives the argument for each.
- The gate-level bench has not run the `far_addends` case, since the
  sign-off runs of record came before it.
- The design has about 2.5 times the specification's estimate of 32,000
  cells. The locked limits plan 64,000, and the sign-off's size bar of 1.5
  times that passes at 78,673.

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

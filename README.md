# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_calibrated.png" width="320" alt="GDS of hme in the run of record flow_s5a, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.
The [Arowana-HME integration notes](doc/integration.rst) are for the chip team that places the block.

## Status

The design is **not signed off**. The run of record (flow folder
`flow_s5a`) gives `SIGNOFF OPEN` on its own figures: 25 checks pass,
routing, DRC, LVS, port skew, IR drop, equivalence and the gate-level bench
among them, and antennas, setup slack, clock-pin slew and slews stay open,
each listed in `signoff/pending`. It was built from the placement and clock
tree of the previous record (`flow_s4`, commit `3d0eeb6`) by the scripts of
commit `ab5c3ac`: the repair on the global routes with the estimate
calibrated to the extraction, detailed routing, and the route clean stage,
finished from `5_5_clean` before the routed repair (run record 2026-12-26
routed repair). That is what `make layout` now builds: the routed repair
made the database worse in three trials and is no longer part of it, and
the later fixes to the rerouting change only which neighbours the antenna
diodes reroute. The sign-off run with `--record` was started on commit
`4fc1caa`. The figures
below come from `signoff run signoff/hme.toml -D flow=flow_s5a` and `make
project-checks` on that database unless the table names another run. CI
passed on commit `4fc1caa` in a fresh clone with an empty HOME, in 28
minutes while two routing runs shared the machine; the commits after it do
not change what CI runs.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off run |
| Line and branch coverage | 90% | 99.86% and 99.67% | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 26 checks | `make project-checks` |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Die area | at most 5,255,200 um2 | 5,255,189 um2 | sign-off run |
| Cells | about 32,000 planned | 79,493 logic cells at 11 contexts, 112,370 placed | sign-off run |
| Detailed routing violations | 0 | 0 | sign-off run |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 23 nets (ratios 208 to 231 against 200) | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -0.456 ns (10 endpoints, TNS -1.44 ns) | sign-off run |
| Hold, extracted, 40 ps | met at fast, typical and slow | +0.089, +0.151 and +0.250 ns | sign-off run |
| Register clock skew, slow corner | 0.3 ns from the mean (plan), at most 1% outside | 16 of 13,327 outside (0.1%), insertion 3.004 to 3.683 ns; macros lead their capture flops by 0.638 to 0.850 ns | `make clock-skew` |
| Port register skew, slow corner | 0.5 ns | 0.196 ns | sign-off run |
| Clock-pin slew, typical corner | 150 ps | 176 ps on 6 pins | sign-off run |
| Slew, slow corner | 1.2 ns | 50 pins over (worst 1.596 ns) | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances | 0 and 0 (worst +0.049 and +0.029 ns at the fast corner) | `make project-checks` |
| Hold buffers | at most 10% of cell area | 3.09% (3,564 delay cells) | `make project-checks` |
| Static IR drop | 3% per rail | 0.069% | sign-off run |
| Power, workload activity | none set | 30.2 mW (clock 13.4 mW) | sign-off run |
| ECO at 60 ps and 0.8 ns | setup and hold met, no pin over 0.8 ns, at most 4% changed | before routing: 0.31% changed (172 added, 180 resized), setup +0.023 ns and hold met on the estimates, 126 pins over 0.8 ns; routing not finished | `make eco` on `flow_s5a`, `runs/2026-12-26-routed-repair.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement, the clock tree designed
from the floorplan with its own skew check, global routing without
overflow, the repair on the global routes, detailed routing to no
violation, the antenna diodes routed without violation, hold at every
corner, the flow stages through GDS (with the project's own final step),
the hand-off views with their read-back check, the integration notes, the
ECO stage with its hold program and change check, and full sign-off runs in
both modes at every corner.

Open:
- Setup misses by 0.456 ns at the slow corner on 10 endpoints, the
  sequencer's operand registers behind the context pick. The calibrated
  estimate agrees with the extraction on hold within 0.08 ns but not on
  setup, where it is 0.5 ns optimistic on these registers and 0.9 ns
  pessimistic on the exponential unit's table address.
- The routed repair (`make route-repair`) met its targets on its own
  estimates in three trials and made each routed database worse: long
  nets, and clock nets above the split leaf nets, routed again among the
  finished wires detoured by up to seven times their length. With local
  neighbours only, diode-only fanout held and clock nets on every layer,
  two clock nets still grew sevenfold, and the cause is not found. It is
  not part of `make layout`.
- 23 antenna nets, 50 slew pins over 1.2 ns and 6 clock pins over 150 ps.
- The clock nets are routed on their own layers, but not ahead of the
  signal nets.
- The ECO revision is not signed off. On `flow_s5a` its repair changed
  0.31% of the instances and left 126 pins over 0.8 ns; its routing was
  still in the clean passes after the diodes when the runs were stopped,
  so it has no final views, no `make eco-signoff` run and no hand-off
  views yet.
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
`make route-repair`, `make finish` (final views and GDS), `make layout`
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

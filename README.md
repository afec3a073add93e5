# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_macro_clocks_ahead.png" width="320" alt="GDS of hme after the route clean stage, with the macro clocks ahead of the registers, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The latest full sign-off run gives
`SIGNOFF OPEN`: 25 checks pass, routing, DRC and LVS among them, and
antennas, slack, clocks and slews stay open, each listed in
`signoff/pending`. It is on a database (flow folder `flow_n`) whose clock
tree hangs the macro clock pins ahead of the tree builder's delay chains,
built from the placed database of the run before it with the tree stage of
commit `3ddf752`, the repair on the global routes, eleven rounds of
detailed routing (83 violations) and the clean passes of the route clean
stage (0). The committed flow adds placement, port-clock and antenna steps
that this database does not have; the record says which. The run was made
with `--record` on commit `42f97e0` (run record 2026-12-25 macro clocks
ahead of the registers). The figures below come from that run and the runs
named in the table. CI passed on commit `4c8ba52` in a fresh clone, with an
empty HOME, in 21 minutes; the commits after it change the route clean
stage, which CI does not run, and documents.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-25-macro-clocks-ahead.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20, 4 survivors | sign-off run |
| Line and branch coverage | 90% | passes, 5 of 5 items | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 65.6%, fails | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `make project-checks` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0, with 59.7% of Metal2 in use | `runs/2026-12-25-macro-clocks-ahead.rst` |
| Detailed routing violations | 0 | 0 after the route clean stage (83 after eleven rounds) | `runs/2026-12-25-macro-clocks-ahead.rst` |
| Routing, DRC, LVS | clean | pass | sign-off run |
| Antennas | clean | 205 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -0.832 ns (108 endpoints, TNS -21.2 ns) | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.164 ns (89 endpoints); -0.419 ns at slow | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,545) | 89 and 167 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 1.61% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | VDD 0.42%, VSS 0.40% | sign-off run |
| Power, workload activity | none set | 31.0 mW | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | 1.16% changed, hold met at 60 ps, setup -0.485 ns, 201 pins over 0.8 ns, before its routing; not signed off | `make eco` on the sign-off database, `runs/2026-12-25-macro-clocks-ahead.rst` |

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
- Setup misses by 0.832 ns at the slow corner on 108 endpoints. The worst
  paths run from the parameter macros' capture flops to the host's read
  data through a chain of size-1 and size-2 fanout buffers. The coupling
  macros' reads, the worst paths of the run before, now pass, since the
  macro clock pins no longer sit behind the tree builder's delay chains.
- Hold misses by 0.164 ns at the fast corner on 89 endpoints and by
  0.419 ns at the slow corner on 58, worst into the scan inputs of the
  parameter capture flops.
- No repair runs on the routed wires. The routed repair (`make
  route-repair`) rerouted more than a thousand nets on an earlier database
  and did not converge, so `make layout` does not run it. Rerouting does
  converge for a few dozen nets (the route clean stage).
- Antennas (205 nets). Diodes on the routed wires took the count from 208
  nets to 24 in a trial on the previous database, but on this one their
  rerouted nets kept 59 violations, so the route clean stage keeps the
  database from before the diodes when that happens. Slews over 1.2 ns (185 pins) and capacitance (30 pins,
  most of them macro data outputs against their 64 fF limit).
- Port register skew (1.06 ns against 0.5 at the slow corner) and clock
  slew at the typical corner (575 ps against 150 on 12 pins). The committed
  flow also moves late port flops to earlier nets (`flow/port_clocks.tcl`)
  and sets the read capture flops at their macro pins. On the database that
  it builds (flow folder `flow_p`, not recorded), one port register stays
  over the skew limit (0.91 ns) instead of 63, capacitance passes and 32
  pins miss the slew limit instead of 185, but setup is -0.894 ns (205
  endpoints), two clock buffers drive 10 and 11 loads against the fanout
  limit of 8. Its sign-off run passes the same 25 checks, routing, DRC and
  LVS among them, and fails only the record check, since the record is
  `flow_n`'s.
- Utilization over the L on the routed database is 65.6%, over the
  floorplan check's window of 45 to 65%.
- Four mutants survive. Working through the RTL found no input that exposes
  them: an extra pending bit that the next issue needs anyway
  (`hme_microcode.sv:91`), a divide pipeline that empties within the reset
  length (`hme_divide.sv:50`), a capture register that every use reloads
  (`hme_sequencer.sv:515`), and an exponential table read on idle cycles
  (`hme_exp.sv:343`).
- The ECO (`make eco`) on the sign-off database changed 1.16% of the
  instances and met hold at 60 ps before routing, with setup at -0.485 ns
  and 201 pins over 0.8 ns; its routing had not finished, and its sign-off
  run (`make eco-signoff`) has not been made.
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

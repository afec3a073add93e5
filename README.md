# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/routed_repair_before_routing.png" width="320" alt="GDS of hme after the repair on the global routes and eleven rounds of detailed routing, on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks, resets, scan, floorplan and power grid) and `doc/interface.rst`
(ports, streams, registers and the outcome where requests meet).
`doc/design_review.rst` keeps the review table. Run records are in `runs/`.

## Status

The design is **not signed off**. The latest full sign-off run is on a
database that was repaired on its global routes and then routed for eleven
rounds, which left 649 violations, and that has had no repair on its routed
wires (run record 2026-12-25 repair before routing). It was built by the flow
of commit `1e9b976` from the clock tree of commit `1aa77c6`, its final views
come from `make finish FINISH_FROM=5_route`, and the sign-off run was made on
commit `7e287e5`. Gate-level simulation,
equivalence, the RTL match, structure, crossings, power, IR drop and
parasitics pass on it, and it fails on routing, DRC, LVS, antennas, slack,
clocks and slews. The figures below come from that run and the runs named in
the table. CI passed on commit `7e287e5` in a fresh clone,
with an empty HOME, in 18 minutes. The commits after it change only the
routed repair stage, documents, run records and the pending list.

The RTL is frozen (see the plan, RTL freeze). Its files are unchanged since
commit `04cbe8f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | sign-off run, `runs/2026-12-25-repair-before-routing.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,348 | sign-off run |
| Bench runs | 12 pass, under 40 s together | 12 pass | sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20, 4 survivors | sign-off run |
| Line and branch coverage | 90% | passes, 5 of 5 items | sign-off run |
| Gate-level bench, equivalence, RTL match | pass | pass | sign-off run |
| Control outputs known after reset (Icarus) | no X or Z | pass, 17 checks | `make project-checks` on the sign-off database |
| Starting utilization over the L | 52% | 52.3% | `runs/2026-12-24-channel-mouths.rst` |
| Utilization over the L, routed | check window 45 to 65% | 65.6%, fails | `make project-checks` on the sign-off database |
| Scan chains | 8, balanced within one flop | 1,681 and 1,680 flops; shift simulation passes on all eight | `runs/2026-12-24-first-signoff.rst`, `make project-checks` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Global routing overflow | 0 | 0, with 60.2% of Metal2 in use | `runs/2026-12-25-repair-before-routing.rst` |
| Detailed routing violations | 0 | 649 after eleven rounds (424 spacing, 225 shorts) | `runs/2026-12-25-repair-before-routing.rst` |
| DRC, LVS | clean | 106 DRC hits and 44 shorts, all in the unfinished Metal2 and Metal3 routing | sign-off run |
| Antennas | clean | 279 nets | sign-off run |
| Setup, slow corner, extracted | 7.142 ns | -1.28 ns (342 endpoints), repaired on global routes only | sign-off run |
| Hold, fast corner, extracted | 40 ps uncertainty | -0.30 ns (69 endpoints) | sign-off run |
| Hold endpoints at 40 ps and at the ECO's 60 ps | fit 4% of instances (10,550) | 94 and 135 | `make project-checks` on the sign-off database |
| Hold buffers | at most 10% of cell area | 2.42% | `make project-checks` on the sign-off database |
| Static IR drop | 3% per rail | VDD 0.34%, VSS 0.42% | sign-off run |
| Power, workload activity | none set | 32.6 mW | sign-off run |
| ECO at 60 ps and 0.8 ns | setup met, at most 4% changed | not run on this database; trial on the six-round database: 1.06% changed | `runs/2026-12-24-tree-density.rst` |

Closed: the specification and interface guide, the bit-accurate reference
model, full-size RTL of every unit, the bench with its workload figures,
coverage and mutants, the four-state simulation, the floorplan and grid,
scan stitching and the shift simulation, placement and clock tree with the
timing bar met, global routing without overflow, the repair on the global
routes, the flow stages through GDS (with the project's own final step),
the ECO stage and its constraints, and full sign-off runs in both modes at
every corner. On the latest database, gate-level simulation, equivalence,
the RTL match, structure, crossings, power, IR drop and parasitics pass.

Open:
- Detailed routing has not converged. The latest run (eleven rounds, run
  record 2026-12-25 repair before routing) ends with 649 violations, nearly
  all Metal2 among the context registers (x 200 to 400 um, y 700 to
  1,000 um) and at x 600 to 700, y 1,100 um. The repair on the global
  routes added 985 buffers in those bins, and the rounds converged more
  slowly than before (452 after the same rounds without it).
- The routed repair (`make route-repair`) has not yet written a database.
  A second detailed route in a new session used to route every net again
  over its own wires, and it now routes only the nets without wires
  (`flow/reroute.tcl`). Three of its runs on the latest database stopped,
  the last because the extraction in the same session rewrote the wires.
  The extraction now runs in its own session, and the fourth run wrote
  a database. Its timing is worse than before the repair (setup -2.37 ns,
  hold -1.28 ns, slews up to 3.73 ns), because the rerouted nets took
  detours through the full bins, and its antenna step found 1,686 more nets
  without wires than it had changed. It ended with 2,472 router violations,
  and a partial sign-off run on it found 58 open nets.
- Setup misses by 1.28 ns at the slow corner on the pick path, and hold by
  0.30 ns at the fast corner, on the latest database, which has had no repair
  on its routed wires. The hold repair of the routed repair and of the
  repair on the global routes takes back every buffer it inserts, for a
  cause not yet found.
- Antennas (279 nets), slews over 1.2 ns (207 pins), capacitance (36 pins)
  and the coupling macros' 64 fF output limit wait for the routed repair.
- The clock tree's latency at the slow corner spreads from 2.9 to 4.7 ns on
  placement wires (run record 2026-12-24 tree density), because the tree
  builder places some branch buffers inside a channel between macros while
  their other loads lie outside it. At the fast corner the parameter capture
  flops get their clock at 1.64 ns and context 6's registers at 2.82 ns,
  which causes hold misses there. The tree also reaches the macros later than most
  registers, the opposite of the early macro clock that review finding R10
  asks to consider.
- Port register skew (0.82 ns against 0.5 on `u_coupling.norton_address`)
  and clock slew at the typical corner (391 ps against 150) miss on a few
  registers.
- Utilization over the L on the routed database is 65.6%, over the
  floorplan check's window of 45 to 65%.
- Four mutants survive. Working through the RTL found no input that exposes
  them: an extra pending bit that the next issue needs anyway
  (`hme_microcode.sv:91`), a divide pipeline that empties within the reset
  length (`hme_divide.sv:50`), a capture register that every use reloads
  (`hme_sequencer.sv:515`), and an exponential table read on idle cycles
  (`hme_exp.sv:343`).
- The ECO (`make eco`) now reroutes as the routed repair does, but it has
  not been run since, and its sign-off run (`make eco-signoff`) has not been
  made.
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
`make cts`, `make grt`, `make grt-repair`, `make route`, `make route-repair`, `make finish` (final
views and GDS), `make layout` (all of them), `make eco` and `make eco-signoff`
(the ECO revision on a routed base), `make bench`, `make scan-shift-placed`,
and `make signoff`, which rebuilds everything from a clean checkout to GDS,
runs the full sign-off and then the project's own checks
(`make project-checks`). It takes hours and stays out of CI.

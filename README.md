# Arowana-HME

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us step it integrates the winding voltages that the
network solver sends, forms the flux of up to 32 transformer limbs, solves
their Jiles-Atherton field with exactly three Newton iterations, and returns
a Norton conductance and history current for up to 64 windings. It is one flat
block, `hme`, in IHP SG13G2 at 140 MHz, with 13 single-port SRAM macros in an
L-shaped outline.

<img src="runs/images/placed_ci.png" width="320" alt="Placed hme on its L-shaped die">

The specification is in `doc/plan.rst` (function, arithmetic, memories,
clocks and resets) and `doc/interface.rst` (ports, streams, registers and
the outcome where requests meet). `doc/design_review.rst` keeps the review
table.

## Status

Figures are from commit `82bd8ca` and its CI run (11 contexts; the
arithmetic-helper move in `751d2db` does not change function) and the runs
named in the table. The design is **not
signed off**. Its bench passes at full size with the step deadline met, and
it is placed on its designed floorplan, but placed timing is far from the
clock and nothing after placement is built.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Limbs per step (workload) | 32 | 32 | `runs/2026-12-23-bench.rst` |
| Strobe to last Norton beat | at most 1,350 cycles | 1,347 | `runs/2026-12-23-bench.rst` |
| Bench runs | 12 pass | 12 pass | `runs/2026-12-23-bench.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | both bars passed, 8 survivors | `runs/2026-12-23-bench.rst` |
| Core clock, slow corner, placed | 7.142 ns, WNS no worse than -0.36 ns | WNS -8.22 ns | `runs/2026-12-23-placed-ci.rst` |
| Fast-corner hold, placed, ideal clocks | 0 ns | -0.24 ns | `runs/2026-12-23-placed-ci.rst` |
| Starting utilization over the L | 52% | 52% (63.2% after placement) | `runs/2026-12-23-placed-ci.rst` |
| Cells | about 32,000 planned | 79,137 logic cells at 11 contexts | `runs/2026-12-23-bench.rst` |
| Macro area | at least 632,900 um2 | 632,995 um2 | `runs/2026-12-23-first-synthesis.rst` |
| Static IR drop, transition, scan, DRC, LVS | see the specification | not built yet | |

Closed: the specification and interface guide, the bit-accurate reference
model with its tables and cases, full-size RTL of every unit, the floorplan
(a rectilinear L die set by coordinates, macros placed by query), the grid,
scan flop replacement and placement, the floorplan check, and an early
sign-off run on the placed database with no failure.

Open: placed timing (the retire path of the sequencer, see
`runs/2026-12-23-placed-ci.rst`), the bench's run time (44 s against 40 s), eight surviving mutants that need better tests (listed in `runs/2026-12-23-bench.rst`), coverage,
scan stitching, clock trees, routing and everything after it.
Every open sign-off item is listed in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/hme.toml` means signed off. It
also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

This runs the model and its fault check, `signoff run signoff/hme.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the
placed database, and the floorplan check with its bad-input test. CI calls it
through `.ci/run`. Other targets: `make model`, `make synth`, `make
floorplan`, `make place`, `make check-floorplan`, `make bench`.

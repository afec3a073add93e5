Run table
=========

Every run that decided something has a record in this folder. Figures are
from the run named in the first column, on the commit given in its record.
Slack is at the slow corner (setup) and the fast corner (hold) unless the
record says otherwise. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area
   * - `2026-12-23-first-synthesis <2026-12-23-first-synthesis.rst>`_
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,118,901 um2 of cells, about 70,000 logic cells
   * - `2026-12-23-placed-trial <2026-12-23-placed-trial.rst>`_
     - detailed placement
     - -8.79
     - -5,688.37
     - -0.25
     - -
     - -
     - 92,542 cells, 62.3% over the L
   * - `2026-12-23-placed-ci <2026-12-23-placed-ci.rst>`_
     - detailed placement, 11 contexts
     - -8.22
     - -9,167.44
     - -0.24
     - -
     - -
     - 105,395 instances, 63.2% over the L
   * - `2026-12-23-bench <2026-12-23-bench.rst>`_
     - RTL bench, 12 of 12 runs at 11 contexts
     - -
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-23-placed-repair <2026-12-23-placed-repair.rst>`_
     - detailed placement with setup repair, scan stitched
     - -0.04
     - -0.06
     - -0.22 (ideal clocks)
     - -
     - -
     - 60.9% over the L, box 2,292.48 x 2,292.36 um
   * - `2026-12-23-first-full-pass <2026-12-23-first-full-pass.rst>`_
     - clock tree, global routing with overflow
     - -0.08 (after the tree)
     - -0.08
     - +0.02 (fast, after the tree)
     - about 700 grid cells after 20 rounds, not converged
     - -
     - 4,920 clock buffers, 1,962 hold cells
   * - `2026-12-24-channel-mouths <2026-12-24-channel-mouths.rst>`_, try 6
     - clock tree, global routing stopped
     - -0.71 (after the tree)
     - -2.09
     - +0.05 (fast, after the tree)
     - 4,949 edges after 20 rounds, stopped
     - -
     - upright south pairs
   * - `2026-12-24-channel-mouths <2026-12-24-channel-mouths.rst>`_, try 9
     - global routing with repair
     - -0.09 (global-routing wires)
     - -0.2 (endpoint TNS)
     - -0.79 (fast, global-routing wires)
     - 0 after 16 rounds
     - -
     - 61.0% over the L after placement
   * - `2026-12-24-channel-mouths <2026-12-24-channel-mouths.rst>`_, detailed routing
     - detailed routing, not converged
     - -
     - -
     - -
     - 0
     - 505 after 14 rounds (stopped), 1,485 after 6 rounds
     - no GDS (final report stopped, ODB-1111)
   * - `2026-12-24-first-signoff <2026-12-24-first-signoff.rst>`_, six-round database
     - GDS and full sign-off run, failed
     - -6.71 (-1.61 with corrected constraints)
     - -
     - -0.26 (fast, extracted)
     - 0
     - 1,038 by the router's check, 275 in the GDS
     - 2,043,762 um2 of cells, 69.2% over the L
   * - `2026-12-24-first-signoff <2026-12-24-first-signoff.rst>`_, smaller tree buffers
     - global routing, repair stopped (GRT-0232)
     - +0.03 (after the tree)
     - 0.00
     - +0.05 (fast, after the tree)
     - 0 after 20 rounds at 0.45 and 0.35
     - -
     - 2,542,075 um2 of cells and macros after the tree
   * - `2026-12-24-clock-pockets <2026-12-24-clock-pockets.rst>`_, open-end buffers, global route only
     - detailed routing, stopped after 13 rounds
     - +0.04 (after the tree)
     - 0.00
     - +0.02 (fast, after the tree)
     - 0 after 21 rounds at 0.40 and 0.30
     - 597 after 13 rounds, all Metal2 and Metal3
     - 220 bins above 80% cell density after the tree, 32 after placement
   * - `2026-12-24-tree-density <2026-12-24-tree-density.rst>`_, size-8 tree root, eleven rounds
     - GDS and full sign-off run without the routed repair, failed
     - -5.32 (slow, extracted, no repair since the tree)
     - -824
     - -0.54 (fast, extracted)
     - 0
     - 452 by the router's check, 76 in the GDS
     - 1,875,470 um2 of cells, 64.8% over the L, 164 bins above 80% after the tree
   * - `2026-12-25-repair-before-routing <2026-12-25-repair-before-routing.rst>`_, repair on the global routes, eleven rounds
     - GDS and full sign-off run without the routed repair, failed
     - -1.28 (slow, extracted)
     - -95.5
     - -0.30 (fast, extracted)
     - 0
     - 649 by the router's check, 106 in the GDS
     - 1,905,764 um2 of cells, 65.6% over the L
   * - `2026-12-25-tree-without-spacing-rule <2026-12-25-tree-without-spacing-rule.rst>`_, tree without the spacing rule, eleven rounds (``flow_i0``)
     - GDS and full sign-off run without the routed repair, failed
     - -1.64 (slow, extracted)
     - -93.8
     - -0.169 (fast, extracted)
     - 0
     - 24 by the router's check; DRC clean, 4 LVS shorts
     - 1,902,100 um2 of cells, 65.5% over the L
   * - `2026-12-25-tree-without-spacing-rule <2026-12-25-tree-without-spacing-rule.rst>`_, sign-off capacitance in every estimate, route clean stage (``flow_m``)
     - GDS and full sign-off run, open on antennas, slack, clocks and slews
     - -1.52 (slow, extracted)
     - -139.7
     - -0.187 (fast, extracted), -0.227 (slow)
     - 0
     - 0 after the route clean stage (90 after eleven rounds); routing, DRC and LVS pass
     - 1,932,600 um2 of cells, 66.3% over the L
   * - `2026-12-25-macro-clocks-ahead <2026-12-25-macro-clocks-ahead.rst>`_, macro clock pins ahead of the tree's delay chains, from the last run's placement (``flow_n``)
     - GDS and full sign-off run, open on antennas, slack, clocks and slews
     - -0.83 (slow, extracted)
     - -21.2
     - -0.164 (fast, extracted), -0.419 (slow)
     - 0
     - 0 after the route clean stage (83 after eleven rounds); routing, DRC and LVS pass
     - 1,905,800 um2 of cells, 65.6% over the L
   * - `2026-12-25-macro-clocks-ahead <2026-12-25-macro-clocks-ahead.rst>`_, committed flow from placement: capture flops at the macro pins, port flops balanced (``flow_p``)
     - GDS and full sign-off run without record, open on antennas, slack, clocks and slews
     - -0.894 (slow, extracted)
     - -47.3
     - -0.169 (fast, extracted), -0.264 (slow)
     - 0
     - 148 after eleven rounds, 1 after the clean passes; routing, DRC and LVS pass
     - 2,526 hold buffers (2.14%) after the repair on the global routes
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, committed flow from ``flow_p``'s placement with the repeated fanout split (``flow_q``, views in ``flow_q2``)
     - GDS and full sign-off run with record, open on antennas, slack, clocks and slews
     - -1.167 (slow, extracted); -0.32 on the global routes
     - -21.7
     - -0.204 (fast, extracted), -0.182 (slow)
     - 0
     - 138 after eleven rounds, 1 after the clean passes; routing, DRC and LVS pass
     - 1,915,200 um2 of cells, 65.8% over the L; 2,085 hold buffers (1.78%)
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, trial: late registers to the mean on ``flow_p``'s global routes (``flow_rt``)
     - repair on the global routes, not kept
     - -0.95 (global routes)
     - -65.7
     - -0.21 (global routes)
     - -
     - -
     - 110 balancing buffers
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, trial: late registers to the mean in the tree stage (``flow_r``)
     - repair on the global routes, not kept
     - -0.58 (global routes)
     - -11.8
     - -0.25 (global routes)
     - 0
     - -
     - 94 balancing buffers
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, trial: hold repair on ``flow_p``'s routed wires (``flow_ph2``)
     - reroute of 617 nets, stopped at 515 violations
     - -
     - -
     - -0.128 (repair's own estimate)
     - -
     - 515 after five rounds and two clean passes
     - about 300 hold buffers
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, trial: diodes on ``flow_q``'s routed wires, then one clean pass with the local nets around each violation (``flow_qs``)
     - route clean, kept as a change to the clean passes
     - -
     - -
     - -
     - -
     - 123 after the diodes' rounds, 0 after the pass
     - 235 diode nets
   * - `2026-12-25-fanout-split <2026-12-25-fanout-split.rst>`_, committed route clean stage with the local nets, on a copy of ``flow_q`` (``flow_q3``)
     - route clean, stopped in its second pass after the diodes
     - -
     - -
     - -
     - -
     - 1 after the first clean passes, 103 after the diodes and one pass with the local nets
     - 231 diode nets
   * - `2026-12-26-clock-distribution <2026-12-26-clock-distribution.rst>`_, trial: the designed tree stage on the record's placement (``flow_s1``)
     - tree stage, three tries (the last after the fix that takes ``A_CLK`` by name)
     - -0.92 before the stage's repair
     - -
     - -0.20 before the stage's repair
     - -
     - -
     - 4 registers more than 0.3 ns from the mean, macros 0.73 to 0.80 ns ahead (placement estimate)
   * - `2026-12-26-clock-distribution <2026-12-26-clock-distribution.rst>`_, committed flow from synthesis with the designed tree, corridors blocked and clock nets on Metal4 and Metal5 (``flow_s2``)
     - GDS and full sign-off run with record, open on antennas, slack, clocks and slews
     - -0.767 (slow, extracted); -0.35 on the global routes
     - -9.66
     - -0.051 (fast, extracted), -0.080 (slow)
     - 0
     - 0 after eight rounds of detailed routing, 0 after the diodes; routing, DRC and LVS pass
     - 1,878,470 um2 of cells, 64.9% over the L; 0.29% hold buffers; 16 antenna nets
   * - `2026-12-26-clock-distribution <2026-12-26-clock-distribution.rst>`_, trial: global placement's repair buffers not kept (``flow_s3``)
     - placement, stopped in the repair after the resize step
     - -0.91 (placement estimate, when stopped)
     - -235
     - -
     - -
     - -
     - 17,407 buffers inserted by the resize step, against 801
   * - `2026-12-26-clock-distribution <2026-12-26-clock-distribution.rst>`_, committed flow with shared tie cells (``flow_s4``)
     - GDS and full sign-off run with record, open on antennas, slack, clock-pin slew and slews; every project check passes
     - -0.765 (slow, extracted); -0.27 on the global routes
     - -16.08
     - -0.074 (fast, extracted), -0.124 (slow)
     - 0
     - 0 after seven rounds of detailed routing, 0 after the diodes; routing, DRC and LVS pass
     - 1,800,197 um2 of cells, 62.9% over the L; 10,911 tie cells removed; 13 antenna nets
   * - `2026-12-26-clock-distribution <2026-12-26-clock-distribution.rst>`_, trial: slow-corner wire estimate 15% higher and hold repaired to 150 ps (``flow_s5``)
     - repair on the global routes, not routed, not committed
     - -0.68 (calibrated global-route estimate)
     - -13.68
     - +0.09 (global routes)
     - 0
     - -
     - 907 hold buffers
   * - `2026-12-26-routed-repair <2026-12-26-routed-repair.rst>`_, trial: the routed repair on ``flow_s4``'s cleaned database (``flow_r1``)
     - GDS, no sign-off run
     - -2.28 (slow, extracted, flow's report); +0.020 on the repair's own estimates
     - -46.64
     - -0.04 (flow's report)
     - -
     - 321 left by the repair's route after 17 rounds, 0 after two clean passes and the diodes
     - 306 cells changed, 2,053 nets rerouted; 888 long nets grew by 78,381 um
   * - `2026-12-26-routed-repair <2026-12-26-routed-repair.rst>`_, calibrated estimate and hold to 150 ps before routing, then the routed repair (``flow_s5``)
     - GDS, no sign-off run
     - -0.70 (flow's report); -0.456 before the routed repair
     - -7.49
     - -0.10 (flow's report); +0.089 before the routed repair
     - 0
     - 0 after six rounds, 0 after the routed repair's clean passes
     - 84 cells changed by the routed repair; two clock nets grew from 232 and 159 um to 1,724 and 1,368 um
   * - `2026-12-26-routed-repair <2026-12-26-routed-repair.rst>`_, ``flow_s5`` finished before the routed repair (``flow_s5a``), run of record until ``flow_s7``
     - GDS and full sign-off run, open on antennas, slack, clock-pin slew and slews; every project check passes
     - -0.456 (slow, extracted); -0.68 on the calibrated global routes
     - -1.44
     - +0.089 (fast), +0.151 (typical), +0.250 (slow)
     - 0
     - 0 after six rounds of detailed routing, 0 after the diodes; routing, DRC and LVS pass
     - 1,881,852 um2 of cells; 3.09% hold buffers; 23 antenna nets
   * - `2026-12-26-routed-repair <2026-12-26-routed-repair.rst>`_, trial: the routed repair with local neighbours only, diode-only fanout held and clock nets on every layer (``flow_s6``)
     - GDS, no sign-off run
     - -0.79 (flow's report); +0.021 on the repair's own estimates
     - -1.25
     - -0.19 (flow's report)
     - 0
     - 0 after the repair's route, two clean passes and the diodes
     - 34 cells changed, 144 nets rerouted; two clock nets grew from 232 and 159 um to 1,730 and 1,364 um
   * - `2026-12-26-full-guides <2026-12-26-full-guides.rst>`_, ECO of commit ``3728197`` on ``flow_s5a``, routing finished from its antenna step (``flow_s5a`` ECO)
     - GDS and ECO sign-off run, failing on antennas, slack, clocks and slews
     - -0.398 (slow, extracted, 60 ps and 0.8 ns); +0.023 on the ECO's estimates
     - -2.47
     - -0.055 (fast), -0.001 (typical)
     - 0
     - 0 after two clean passes, the diodes and two more passes
     - 0.31% changed by the ECO; 81 rerouted nets grew by 41,013 um; 253 pins over 0.8 ns
   * - `2026-12-26-full-guides <2026-12-26-full-guides.rst>`_, experiment: 40 long nets of ``flow_s5a`` routed again with and without a guide file
     - detailed route of the 40 nets, not kept
     - -
     - -
     - -
     - -
     - 0 both ways after five rounds
     - 22,581 um with the file's guides, 31,448 um with their own global routes, 22,897 um in the base
   * - `2026-12-26-full-guides <2026-12-26-full-guides.rst>`_, per-layer estimate, two diode rounds and guide files (``flow_s7``), run of record
     - GDS and full sign-off run, open on setup and clock-pin slew
     - -0.134 (slow, extracted); -0.31 on the per-layer global-route estimate
     - -0.54
     - +0.081 (fast), +0.151 (typical), +0.235 (slow)
     - 0
     - 0 after the router's own rounds, 0 after two rounds of diodes; routing, DRC and LVS pass
     - 1,876,636 um2 of cells; 0 antenna nets; 0 slew pins over 1.2 ns
   * - `2026-12-26-full-guides <2026-12-26-full-guides.rst>`_, ECO of commit ``4a5b3da`` on ``flow_s5a`` with guide files (``flow_e1``)
     - GDS and ECO sign-off run, failing on slack, clocks and slews
     - -0.141 (slow, extracted, 60 ps and 0.8 ns); +0.011 on the ECO's estimates
     - -0.35
     - +0.057 (fast), +0.123 (typical), +0.217 (slow) at 60 ps
     - 0
     - 0 after two clean passes, the diodes and three more passes
     - 0.34% changed (204 added, 180 resized); 168 pins over 0.8 ns; 0 antenna nets
   * - `2026-12-26-full-guides <2026-12-26-full-guides.rst>`_, ECO of commit ``615789f`` on ``flow_s7`` (``flow_e2``)
     - GDS and a sign-off run of timing, slews, antennas and frozen cells only
     - -0.274 (slow, extracted, 60 ps and 0.8 ns); +0.015 on the ECO's estimates
     - -0.87
     - +0.058 (fast), +0.125 (typical), +0.208 (slow) at 60 ps
     - 0
     - 0 after three clean passes, the diodes and one more pass
     - 0.27% changed (162 added, 142 resized); 89 pins over 0.8 ns; 0 antenna nets
   * - `2026-12-26-routed-rounds <2026-12-26-routed-rounds.rst>`_, routed repair with guide files on ``flow_s7`` (``flow_s8``)
     - GDS and full sign-off run, failing on slews and fanout
     - -0.202 (slow, extracted); +0.031 on the repair's estimates
     - -0.60
     - +0.080 (fast), +0.145 (typical), +0.230 (slow)
     - 0
     - 0 after one clean pass and two rounds of diodes
     - 1,877,231 um2 of cells; 27 slew pins over 1.2 ns; 3 clock buffers at fanout 9; clock-pin slew 123 ps
   * - `2026-12-26-routed-rounds <2026-12-26-routed-rounds.rst>`_, second ECO round on ``flow_e2`` (``flow_e2r``)
     - GDS, no sign-off run
     - -0.047 (slow, the ECO's report on fresh extraction); +0.063 on the round's estimates
     - -
     - +0.060 (fast), +0.125 (typical), +0.206 (slow) at 60 ps
     - 0
     - 0 after three clean passes and one diode
     - 45 added and 20 resized in the round; 0 pins over 0.8 ns
   * - `2026-12-26-routed-rounds <2026-12-26-routed-rounds.rst>`_, ECO of commit ``fadfa88`` and a second round on ``flow_s7`` (``flow_e4``)
     - GDS; sign-off run killed by the out-of-memory killer after 21 checks
     - +0.069 (slow, the ECO's report on fresh extraction), setup passed in the sign-off; -0.250 after the first round
     - -
     - +0.060 (fast), +0.130 (typical), +0.217 (slow) at 60 ps
     - 0
     - 0 after one clean pass
     - 0.37% changed in ``make eco-checks`` (266 added with the diodes, 149 resized); 6 pins over 0.8 ns (worst 0.844 ns); clock-pin slew 179 ps
   * - `2026-12-26-routed-rounds <2026-12-26-routed-rounds.rst>`_, clean ``make layout`` of commit ``fadfa88`` (``clean1``)
     - GDS in 4 h 30 min at six threads; a sign-off run of timing, slews, antennas and clocks only
     - -0.259 (slow, extracted, 22 endpoints); -0.61 after the repair on the global routes
     - -2.20
     - +0.056 (fast), +0.105 (typical), +0.184 (slow)
     - 0
     - 0 after two rounds of diodes (211 and 8 nets)
     - 1 antenna net (ratio 204.9); 4 slew pins over 1.2 ns; clock-pin slew 239 ps on 21 pins
   * - `2026-12-26-routed-rounds <2026-12-26-routed-rounds.rst>`_, third ECO round on ``flow_e4`` (``flow_e4b``)
     - GDS and a sign-off run of timing, slews, antennas, clocks and frozen cells only
     - +0.074 (slow, extracted, 60 ps and 0.8 ns)
     - 0
     - +0.061 (fast), +0.129 (typical), +0.217 (slow) at 60 ps
     - 0
     - 0 after one clean pass and one diode
     - 0.38% changed in ``make eco-checks`` (274 added, 157 resized); 0 pins over 0.8 ns; clock-pin slew 179 ps
   * - `2026-12-27-second-routed-round <2026-12-27-second-routed-round.rst>`_, second routed repair round on ``flow_s8`` (``flow_s10``)
     - GDS and full sign-off run, ``SIGNOFF PASS``
     - +0.067 (slow, extracted); +0.150 on the round's estimates
     - 0
     - +0.081 (fast), +0.141 (typical), +0.235 (slow)
     - 0
     - 0 after three clean passes and one diode
     - 1,877,701 um2 of cells; 0 slew pins over 1.2 ns; clock-pin slew 123 ps
   * - `2026-12-27-second-routed-round <2026-12-27-second-routed-round.rst>`_, full ECO sign-off run of ``flow_e4b`` on ``flow_s7``
     - sign-off run, ``SIGNOFF OPEN`` on the base's clock-pin slew; hand-off views
     - +0.074 (slow, extracted, 60 ps and 0.8 ns)
     - 0
     - +0.061 (fast), +0.129 (typical), +0.217 (slow) at 60 ps
     - 0
     - 0; DRC and LVS pass
     - 0.42% changed in the sign-off (255 added, 157 resized, 64 moved); clock-pin slew 179 ps
   * - `2026-12-27-second-routed-round <2026-12-27-second-routed-round.rst>`_, two routed repair rounds on the clean ``make layout`` ``clean1`` (``flow_c1r``)
     - GDS and a sign-off run of timing, slews, antennas, parasitics and clocks only
     - -0.077 (slow, extracted, 2 endpoints); -0.335 after the first round
     - -0.12
     - -0.007 (fast, 1 endpoint)
     - 0
     - 0 after the clean passes and the diodes of each round
     - 0 slew pins over 1.2 ns; 0 antenna nets; clock-pin slew within 150 ps
   * - `2026-12-27-second-routed-round <2026-12-27-second-routed-round.rst>`_, ``make eco`` on ``flow_s10`` (``flow_e5``)
     - GDS, hand-off views and full sign-off run, ``SIGNOFF PASS``
     - +0.092 (slow, extracted, 60 ps and 0.8 ns)
     - 0
     - +0.060 (fast), +0.129 (typical), +0.215 (slow) at 60 ps
     - 0
     - 0 after three clean passes and diodes on 11 nets
     - 0.30% changed in ``make eco-checks`` (202 added, 140 resized); 0.34% in the sign-off with 54 moved; 0 pins over 0.8 ns
   * - `2026-12-27-second-routed-round <2026-12-27-second-routed-round.rst>`_, third routed repair round on ``flow_c1r``
     - GDS and a sign-off run of timing, slews, antennas, parasitics and clocks only
     - -0.145 (slow, extracted, 1 endpoint); +0.018 on the round's estimates
     - -0.15
     - -0.015 (fast, 1 endpoint)
     - 0
     - 0 after one clean pass and the diodes
     - 0 slew pins over 1.2 ns; 0 antenna nets; clock-pin slew within 150 ps
   * - `2026-12-27-rtl-mends <2026-12-27-rtl-mends.rst>`_, clean ``make layout`` of the mended RTL (``rel3``), route clean database taken to GDS (``rel3_clean``)
     - route clean, GDS, and a sign-off run of antennas, parasitics, slack, clocks and electrical checks only
     - -0.468 (slow, extracted, 9 endpoints)
     - -1.22
     - +0.080 (fast)
     - 0
     - 0 router violations; 2 antenna nets
     - 98,523 instances after placement; clock-pin slew 176 ps on 5 pins
   * - `2026-12-27-rtl-mends <2026-12-27-rtl-mends.rst>`_, two routed repair rounds on ``rel3``
     - second routed round, stopped in the third
     - -0.462 (slow, extracted, 8 endpoints, the round's own reading); -0.590 after the first
     - -2.16
     - +0.074 (fast)
     - 0
     - 0 after the clean passes and diodes
     - 0 slew pins over 1.2 ns after the second round, 33 after the first
   * - `2026-12-27-rtl-mends <2026-12-27-rtl-mends.rst>`_, repair-buffer chains removed in a session of their own (``chaintest`` on ``rel3``'s database, then ``rel6``, commit ``7a6e7f7``)
     - repair on the global routes; ``rel6`` stopped at the start of detailed routing
     - -0.20 (slow, global-route estimate); -0.81 with the chains
     - -0.84
     - +0.12 (both corners, estimate)
     - 0
     - -
     - 45 chain cells removed, 8 left after the second repair
   * - `2026-12-27-release-run <2026-12-27-release-run.rst>`_, route clean of ``rel6`` taken to GDS (``rel6_clean``)
     - route clean, GDS, and a sign-off run of antennas, parasitics, slack, clocks and electrical checks only
     - +0.003 (slow, extracted)
     - 0
     - +0.099 (fast)
     - 0
     - 0 router violations; 0 antenna nets
     - clock-pin slew 184 ps on 5 pins
   * - `2026-12-27-release-run <2026-12-27-release-run.rst>`_, base of ``rel6`` (``make signoff`` of ``7a6e7f7``, three routed rounds)
     - GDS, ``SIGNOFF PASS hme: 29 passed``
     - +0.014 (slow, extracted)
     - 0
     - +0.071 (fast)
     - 0
     - 0 router violations; DRC and LVS pass; 0 antenna nets
     - 1,839,890 um2 of cells, 109,299 standard cells; 30.95 mW
   * - `2026-12-27-release-run <2026-12-27-release-run.rst>`_, ECO revision of ``rel6`` (``make eco`` of ``bac5c08``)
     - GDS, ``SIGNOFF PASS hme_eco: 30 passed``
     - +0.166 (slow, extracted)
     - 0
     - +0.071 (fast, 60 ps)
     - 0
     - 0 router violations; DRC and LVS pass; 0 antenna nets
     - 298 cells added and 164 resized (0.42%); 0 pins over 0.8 ns
   * - `2026-12-28-far-addends <2026-12-28-far-addends.rst>`_
     - RTL bench, 12 of 12 runs with the ``far_addends`` case
     - -
     - -
     - -
     - -
     - -
     - -

2026-12-25 tree without the spacing rule
========================================

Detailed routing of the last run ended its eleven rounds with 649
violations, in the same context register bins as every run before it. This
record covers the cause, the change to the clock tree, the routed database
that followed and its full sign-off run, two placement trials that were
stopped, and the trials on the routed repair.

Cause
-----

``scripts/route_violations.py`` on the last run's report (flow folder
``flow_h``)::

    Route violations: 649
         401  Metal Spacing on Metal2
         164  Short on Metal2
          43  Short on Metal3
     ...
         439  touch a clock tree net

The 439 involve 56 tree nets, and 53 of them carry a non-default rule
(``CTS_NDR_*``, Metal2 width 0.20 um and spacing 0.42 um). The tree builder
gives such a rule to the upper half of every tree's levels unless told
otherwise, 564 nets in this design. Those are the first levels of the gated
branches of the context registers, which run through the densest bins
(``clknet_1_0_0_u_sequencer.g_context[6].u_context.phi_clock`` alone had
43 violations).

The bins themselves fill up at the tree. In 50 um bins of the placed
database, the worst bins rose by 15 to 24 points between placement and the
tree (x 300 um, y 800 um: 70% placed, 94% after the tree), and cell area
grew from 1,728,235 to 1,871,347 um2 there, with clock buffers and the
tree stage's hold buffers.

Change
------

The tree is built with ``-apply_ndr none`` (``CTS_ARGS``, commit
``770e63a``). A trial on the kit's ``gcd`` example gave 0 nets with a rule
with the option and 2 without it.

The run (flow folder ``flow_i``) starts from the placed database of the
last run, that is the tree of commit ``1aa77c6``, whose placement scripts
are unchanged since. The tree, global routing, the repair on the global
routes and detailed routing are new.

.. list-table::
   :header-rows: 1

   * - Stage
     - Last run (``flow_h``)
     - This run (``flow_i``)
   * - global routing
     - 0 overflow, Metal2 60.2%, 8 minutes
     - 0 overflow, Metal2 59.7%, Metal3 60.6%, 7 minutes
   * - repair on the global routes, setup WNS / TNS, hold WNS (ns)
     - -0.26 / -5.26, -0.72
     - -0.60 / -3.59, -0.12
   * - detailed routing, 11 rounds
     - 2 hours 3 minutes at 12 threads
     - 50 minutes at 10 threads
   * - violations after rounds 0, 3, 5, 10
     - 94,329, 7,893, 1,996, 649
     - 76,060, 2,933, 393, 24

The 24 that remain are 23 Metal5 shorts at x 829 to 861 um, y 1,762 um and
1,905 to 1,910 um, where wires leave the mouths of the parameter macros'
channels over the macro edges, and one Metal2 short at x 743 um, y 1,720 um.
None touches a tree net. The repair buffers of the global-route stage
(``net55510``, ``net55732``, ``net56020``) are on most of them.

Sign-off run
------------

``signoff run signoff/hme.toml -j 6 -D flow=flow_i0 --record`` on commit
``fe3b979``, on ``make finish FINISH_FROM=5_route`` of the routed database
(a copy named ``flow_i0``), that is without the routed repair::

    SIGNOFF FAIL hme (not signed off): 22 passed; failed: drc; open: routing, antenna, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Last run
     - This run
   * - routing (sign-off check)
     - 158 spacing and 210 short hits, 73 shorted pairs
     - 1 Metal2 and 23 Metal5 short hits, 13 shorted pairs
   * - DRC
     - 106 (M2.b 93, M3.b 9, M2.a 4)
     - clean; the check fails only on its stale pending row
   * - LVS
     - 44 shorts
     - 4 shorts
   * - antennas
     - 279 nets
     - 256 nets, worst ratio 279 against 200
   * - setup, slow corner, func
     - -1.28 ns, 342 endpoints
     - -1.64 ns, 271 endpoints, TNS -93.8 ns
   * - hold, fast / typical / slow corner, func
     - -0.30 / -0.21 / -0.13 ns
     - -0.169 / -0.064 / -0.067 ns (28, 11, 7 endpoints)
   * - slew pins over 1.2 ns, slow
     - 207, worst 2.39 ns
     - 258, worst 2.44 ns (``g_context[9].u_context.p5[0]/D``)
   * - capacitance pins, slow
     - 36
     - 36, worst 380 fF at ``fanout55976/X``, ``A_DOUT[31]`` 109 fF against 64
   * - port register skew, slow / typical
     - 0.82 ns
     - 0.90 ns (65 of 311) / 0.54 ns (9)
   * - clock-pin slew, typical
     - 391 ps on 38 pins
     - 590 ps on 27 pins (``g_context[6].u_context.p2[6]``)
   * - static IR drop, VDD / VSS
     - 0.34% / 0.42%
     - 0.28% / 0.36%
   * - power
     - 32.6 mW
     - 32.4 mW

Shift setup now passes. The worst setup path runs from
``u_sequencer.retire_select[0]`` to ``u_sequencer.state_write_data[7]``,
and it carries two hold delay cells that the repair on the global routes
inserted on a segment that it shares with a short path::

    0.7220   10.6400 v hold56596/X (sg13g2_dlygate4sd3_1)
    0.6503   11.3534 ^ hold56597/X (sg13g2_dlygate4sd3_1)
    ...
   -1.6416   slack (VIOLATED)

On the flow's own extraction of the same database the routed repair
reported -1.15 ns before any change, against -1.64 ns at sign-off. The
flow's estimates and its extraction used the nominal capacitance, while the
sign-off times the slow corner at 1.12 and the fast corner at 0.88 times
it. The next run therefore gives every estimate and the routed extraction
the sign-off's capacitance per corner (commit ``9eef474``,
``flow/wire_rc.tcl``).

The worst fast-corner hold path runs from ``u_host.host_write_data[43]`` to
``u_sequencer.param_write_data[43]``. On placement estimates of the global
routing database, the tree's latency at the fast corner spreads from 1.40
to 2.44 ns and at the slow corner from 2.88 to 4.67 ns, latest at
``u_coupling.winding_write_data[45]`` in the eastern stack.

Project checks
--------------

``make project-checks FLOW_WORK=build/flow_i0``: the four-state simulation,
layout check, hold share (2.25% of cell area), hold margin, scan shift
through all eight chains and ECO constraint check pass, and each self-test
fails on its bad input. The hold margin on the flow's nominal extraction is
62 endpoints below zero at 40 ps (worst -0.211 ns) and 126 at 60 ps,
against 10,556 changes. The floorplan check fails on utilization over the
L, 65.5% against its window of 45 to 65%.

The same checks on ``flow_m`` (``make project-checks FLOW_WORK=build/flow_m``)
pass in the same way, with hold buffers at 2.67% of cell area, scan shift
through all eight chains, and a hold margin on the fast corner's extraction
of 64 endpoints below zero at 40 ps (worst -0.187 ns) and 108 at 60 ps,
against 10,536 changes. The floorplan check fails on utilization over the
L, 66.3%.

Sign-off capacitance in the flow
--------------------------------

A second run (flow folder ``flow_m``) rebuilt placement, the tree, global
routing and its repair, and detailed routing with every estimate at the
sign-off's capacitance per corner (``flow/wire_rc.tcl``, commit
``9eef474``), from the same floorplan. Its repair on the global routes also
ran with the 50% antenna ratio margin (commit ``bdeb2e7``), and its route
clean stage and final views are those of commit ``7261cc2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nominal estimates (``flow_i``)
     - Sign-off capacitance (``flow_m``)
   * - after the tree's repair, setup WNS / TNS, hold (ns)
     - +0.05 / 0.00, +0.04
     - -1.28 / -110.88, +0.01
   * - global routing
     - 0 overflow, Metal2 59.7%
     - 0 overflow, Metal2 60.4%
   * - repair on the global routes, setup WNS / TNS, hold (ns)
     - -0.60 / -3.59, -0.12
     - -1.26 / -97.93, -0.13
   * - detailed routing, violations after rounds 0, 3, 5, 10
     - 76,060, 2,933, 393, 24
     - 79,724, 3,688, 609, 90
   * - route clean
     - 15 nets, 0 violations after six rounds
     - 44 nets, 0 violations after five rounds

The worst setup endpoint after the tree and after the repair on the global
routes is the capture flop of a coupling macro's read data
(``u_coupling.gen_capture[1].coupling_word[29]``, from ``A_DOUT[29]``),
which had +0.14 ns at sign-off in ``flow_i``. No cell on that path can be
resized. The 90 violations of detailed routing lie at the mouths of the
parameter macros' channels, as the 24 of ``flow_i`` do.

Full sign-off runs after the route clean stage
----------------------------------------------

Both routed databases went through ``make route-clean`` and ``make finish``
and a full sign-off run. ``flow_m`` is what the flow of commit ``7261cc2``
builds, and its run was made with ``--record`` (``runs/signoff.csv``)::

    SIGNOFF OPEN hme (not signed off): 25 passed; open: antenna, slack, clocks, electrical

.. image:: images/routed_tree_without_rule.png
   :width: 400
   :alt: GDS of flow_m after the route clean stage

The run on ``flow_i3`` (nominal estimates) passed the same 25 checks and
left the same four open. Routing, DRC and LVS now pass on both.

.. list-table::
   :header-rows: 1

   * - Check
     - Nominal estimates (``flow_i3``)
     - Sign-off capacitance (``flow_m``)
   * - routing, DRC, LVS
     - pass
     - pass
   * - antennas
     - 256 nets
     - 208 nets
   * - setup, slow corner, func
     - -1.63 ns, 274 endpoints, TNS -93.8 ns
     - -1.52 ns, 268 endpoints, TNS -139.7 ns
   * - hold, fast / typical / slow corner, func
     - -0.170 / -0.066 / -0.070 ns (28, 10, 7 endpoints)
     - -0.187 / -0.172 / -0.227 ns (63, 43, 38 endpoints)
   * - slew pins over 1.2 ns, slow
     - 258, worst 2.44 ns
     - 132, worst 1.80 ns
   * - capacitance pins, slow
     - 36
     - 27, worst 180 fF at a parameter macro's ``A_DOUT[50]``
   * - port register skew, slow
     - 0.90 ns (65 of 311)
     - 1.44 ns (63 of 311)
   * - clock-pin slew, typical
     - 590 ps on 27 pins
     - 518 ps on 10 pins
   * - static IR drop, VDD / VSS
     - 0.28% / 0.36%
     - 0.41% / 0.29%
   * - power
     - 32.4 mW
     - 32.3 mW
   * - cell area
     - 1,902,100 um2
     - 1,932,600 um2

The sign-off capacitance in the flow took the slews, capacitances and
antennas down and the worst setup slack up, but left more hold endpoints
and a wider port register skew. The worst setup path of both runs starts at
``u_sequencer.retire_select[0]`` and ends at ``state_write_data``, with hold
delay cells on it. In ``flow_m`` there are three of them, 3.07 ns together,
and the last drives 157 fF::

    1   157.3323    0.8198    1.5160   12.6472 v hold60823/X (sg13g2_dlygate4sd3_1)
                                       -1.5207   slack (VIOLATED)

All three were inserted by the repair on the global routes; the tree's
database has none of them. On placement estimates of that stage's database
the path misses setup by 1.08 ns, of which the three cells account for
2.57 ns of delay, and they sit between
repeaters on an 800 um route from the logic at y 1,410 um to the
``state_write_data`` register beside the limb-state macros at y 2,196 um::

    0.006    0.070    0.667    9.272 v hold60821/X (sg13g2_dlygate4sd3_1)
    0.033    0.063    0.161    9.433 v place45392/X (sg13g2_buf_4)
    0.048    0.273    0.860   10.293 v hold60822/X (sg13g2_dlygate4sd3_1)
    0.086    0.056    0.244   10.537 v place45391/X (sg13g2_buf_16)
    0.087    0.466    1.044   11.581 v hold60823/X (sg13g2_dlygate4sd3_1)
                            -1.078   slack (VIOLATED)

So the hold repair put its delay on a segment that a setup-critical path
shares with a short one. The hold repair has to stop spending the setup
slack of shared segments before setup can close.

Trials that were stopped
------------------------

A lower placement density (``PLACE_DENSITY=0.58``) did not spread the
register arrays. The placer raised it itself::

    [WARNING GPL-0302] Target density 0.5800 is too low for the available free area.
    Automatically adjusting to uniform density 0.6200.

The 90th percentile of bin density after placement went from 74.3% to
73.4%, and the trial was stopped at the tree.

Context registers in the channels of the western stack get their clock
through a channel mouth. A trial moved every context cell that global
placement had put inside a stack (182 cells) to just outside the stack's
nearest open side. After the tree, setup was -0.31 ns (TNS -5.68 ns)
against +0.05 ns, and global routing still had overflow after 63 extra
rounds, at the mouth of the western strip (x 0 to 72 um, y 1,757 to
1,778 um) and at the eastern stack's channel mouths. The trial was stopped
and the change was not kept.

A third trial repeated the repair on the global routes of ``flow_m`` with
the hold repair in a pass of its own that keeps 0.5 ns of setup slack
(``repair_timing -hold -setup_margin 0.5``) instead of 0.05 ns. On the
global-route estimates, setup stayed at -1.26 ns (TNS -97.2 against
-97.9 ns), because the worst endpoint is the coupling macro's read capture,
and hold got worse, -0.29 against -0.13 ns, at
``u_sequencer.state_write_data[18]``, which the repair then left alone.
``state_write_data[17]`` ended at -0.43 ns. The trial was not routed and
the change was not kept. A larger setup margin alone does not move the
hold delay off the shared segment; it only stops the repair there.

Routed repair
-------------

The routed repair ran on this database at 8 threads (``make route-repair``,
with the extraction of commit ``fe3b979``). On the flow's nominal extraction
it started at -1.15 ns setup (TNS -21.0 ns) and -0.21 ns hold, and changed
1,750 nets (166 buffers and 242 resized cells for slews, 12 buffers, 51
resized cells and 35 pin swaps for setup, 11 hold buffers). Rerouting them
and 12 nets of router violations, and then 286 nets with new antenna diodes,
gave:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 1,762 nets of the repair
     - 22,145
     - 2,338
     - 2,078
     - 1,362
     - 1,230
     - 1,182
   * - 286 nets after the diodes
     - 28,880
     - 3,994
     - 3,504
     - 2,513
     - 2,443
     - 2,429

It ended at -3.40 ns setup (TNS -185.25 ns) and -0.41 ns hold on its own
extraction, worse than its input, as on the last run's database. Rerouting
more than a thousand nets among fixed wires does not converge in this
design, so ``make layout`` no longer runs the routed repair.

Route clean
-----------

A new stage (``flow/route_clean.tcl``, ``make route-clean``) reroutes only
the nets of the router's last violations and leaves every other wire and
cell as it is. On this database it rerouted 13 nets::

    [INFO DRT-0199]   Number of violations = 529.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.

The first round passes over the whole die and counts more than the 24 that
the database had, and the later rounds remove them. A partial sign-off run
(``--only routing,drc,lvs,antenna,slack``, flow folder ``flow_i1``) on its
final views found 1 routing short and 1 LVS short, both the Metal2 short
between ``_198121_/Y`` and ``_198121_/B1`` (an ``sg13g2_a22oi_1``), a clean
DRC, 255 antenna nets, and setup and hold as before (-1.64 and -0.170 ns).
The stage looked up the report's net names without their escapes and so
missed every net with brackets, ``u_sequencer.g_context[8].u_context.p4[15]``
among them. That is fixed (commit ``8348952``).

A second version also mirrored each cell whose own pins short, so that
``_198121_`` would present its pins elsewhere, and rerouted its five nets
with the 13 (flow folder ``flow_i2``). Its rounds gave 633, 100, 51, 34, 27
and 23 violations, 19 of them Metal2 shorts around the mirrored cell, so
mirroring was taken out again (commit ``7261cc2``).

The stage of that commit, with the escaped names and without mirroring,
rerouted 15 nets on the same database (flow folder ``flow_i3``)::

    [INFO DRT-0199]   Number of violations = 564.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

Two trials on the last run's routed database, in sessions of their own:

- With its 3,611 nets with extended wire points kept and 285 nets taken out,
  the first routing round read every wire and ended with 1,230 violations,
  without DRT-1010. The routed repair and the ECO now keep those nets'
  wires (commit ``fe3b979``), which had added 3,527 rerouted nets.
- ``repair_antennas`` with every cell locked found 279 nets, inserted 524
  diodes and removed the wires of exactly those 279 nets. It is therefore
  not the source of the 1,686 nets without wires that the last record's
  antenna step found.

Not run
-------

The ECO and its sign-off run were not made on either database. The routed
repair was not run on ``flow_m``. The mirror trial of the route clean stage
had no sign-off run. The hold margin of ``flow_i0`` was measured on the
flow's nominal extraction, and that of ``flow_m`` on its fast-corner
extraction.

2026-12-25 repair before routing and rerouting
==============================================

The last run's routed repair never wrote a database. Its first routing round
stood at 458,288 violations at 30%, and the database it started from had had
no timing repair since the tree. This record covers the cause of that
collision, the two changes that followed (a repair stage on the global
routes and a rerouting step that routes only the nets without wires), and
the first layout built with the open-end clock buffer names of commit
``1aa77c6``.

Cause of the collision
----------------------

The track assignment of the routed repair's detailed route reported as many
wires as a first route of the whole design::

    routed repair:  [INFO DRT-0157] Number of guides:     1000233
                    [INFO DRT-0184] Done with 310956 vertical wires in 7 frboxes and 481773 horizontal wires
    first route:    [INFO DRT-0157] Number of guides:     965580
                    [INFO DRT-0184] Done with 309702 vertical wires in 7 frboxes and 479234 horizontal wires

A detailed route in a new session routes every net that has a global route,
and it also keeps the wires that it reads, so each net was routed a second
time over its own wires. The trial ECO of the last record rerouted every
net in the same way.

The global routes of every net that keeps its wires are now removed before
detailed routing (``flow/reroute.tcl``). Three trials on the eleven-round
database of run record 2026-12-24 tree density, each with 293 nets taken
out (every 400th signal net), gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Round 0
     - Round 1
     - Round 2
     - Round 3
   * - global routes of the kept nets removed
     - 5,346
     - 4,712
     - 4,698
     - 4,674
   * - same, and the 564 tree nets with a non-default rule rerouted
     - 10,174
     - stopped
     - -
     - -
   * - same as the first, and the rule removed from the kept nets
     - 864
     - 281
     - 261
     - stopped

Of the 4,674 violations of the first trial, 3,591 were between a tree net
and its own buffer, most of them Metal1 spacing (``srcs: net:clknet_0_...
inst:clkbuf_2_1_0_...``). The router checks a net that it does not route
with its non-default rule's spacing and without the pin access that the
rule's first route used. On the kit's small ``gcd`` example the same
pattern showed with one net rerouted (25 violations, 1 with the rule
removed). The kept nets now lose the rule, and their wires keep the rule's
spacing. The third trial ended its third round below the 452 violations of
the database that it started from.

The same trials showed that a second ``detailed_route`` in the same session
routes the whole design again as well (``gcd``: 2,130 wires in track
assignment for 18 changed nets), so the repair cannot simply run inside the
routing stage.

Repair on the global routes
---------------------------

With no repair between the tree and detailed routing, the routed repair had
to change 7,588 nets. A stage after global routing now repairs slews, setup
and hold on the global-route estimates (``flow/grt_repair.tcl``). Its first
version opened the global routes before the slew repair and stopped in the
24,000th net::

    [ERROR GRT-0183] Net net55546: heap underflow during 3D maze routing.

The routes are now opened after the slew repair, as the flow's own stage
does. Global routing of the tree before it ended without overflow, with
60.2% of Metal2 and 61.1% of Metal3 in use, in 8 minutes. On the tree of commit ``1aa77c6`` (flow folder ``flow_h``):

.. list-table::
   :header-rows: 1

   * - Global routes
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Worst slew (ns)
   * - before the repair
     - -3.28
     - -448.23
     - -1.08
     - 5.26 (``place45008/A``)
   * - after the repair
     - -0.26
     - -5.26
     - -0.72
     - 1.89 (``place48985/A``)

The slew repair inserted 660 buffers in 428 nets and resized 393 cells, and
the setup repair inserted 325 buffers and resized 684 cells. The incremental
route ended without overflow, and its antenna repair inserted 34 diodes.

The hold miss that remains is between the parameter capture flops and the
context registers of context 6, where the clock arrives 1.18 ns later at the
fast corner::

    1.639  u_sequencer.g_param[0].capture[45]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    1.931  u_sequencer.g_context[6].u_context.p1[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    2.822  clock network delay at u_sequencer.g_context[6].u_context.p1[13]$_DFF_P_/CLK
    -0.719 slack (VIOLATED)

That is the latency spread of the tree that earlier records describe.

Detailed routing
----------------

Eleven rounds at 12 threads took 2 hours 3 minutes (96 minutes for the
last record's database). The repair buffers sit in the same dense bins, so
the rounds converged more slowly:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 2
     - 3
     - 5
     - 7
     - 9
     - 10
   * - last record (no repair before routing)
     - 72,041
     - 32,111
     - 4,242
     - 1,397
     - 806
     - 535
     - 452
   * - this run
     - 94,329
     - 48,225
     - 7,893
     - 1,996
     - 1,075
     - 766
     - 649

Of the 649, 424 are spacing and 225 shorts, 565 of them on Metal2. The
same bins hold most of them: x 200 to 400 um, y 700 to 1,000 um among the
context registers (about 300) and x 600 to 700 um, y 1,100 um (127).

Routed repair
-------------

Three runs of the routed repair on this database stopped:

- In the slew repair, on the global routes read back from the guides
  (``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'place41319/X' and net 'net41318' ... found route to 4 pins, expected 5``).
- With placement estimates but the global routes still open for change, in
  the setup repair (``[ERROR GRT-0703] No segment was found in the routing
  that connects to the pin position.``).
- With placement estimates and a fresh global route of only the nets
  without wires (5,555 nets), the first routing round stood at 1,587,200
  violations at 80% and was stopped. A copy of the stage that stopped after
  that round reported 2,068,014, nearly all min-area, spacing and shorts on
  single nets that had kept their wires. A probe then showed that the
  extraction at the head of the stage rewrites the wires in memory
  (``net49182`` went from 234 wire codes to 91). The trials of the first
  section ran no extraction, which is why they routed cleanly.

The extraction now runs in a session of its own (``flow/route_extract.tcl``,
``make route-repair`` runs both). The repair then reports, on the extracted
wires, -0.77 ns setup (TNS -19.8 ns) and -0.35 ns hold, and it changed 1,892
nets: 185 buffers and 255 resized cells for slews, then 52 resized cells,
2 buffers and 33 pin swaps for setup, with 7 buffers removed. Its hold
repair ended at -0.197 ns (``Unable to repair all hold checks within
margin``), and its last line reports only the buffers of its last pass
(``Inserted 4 hold buffers`` in the repair on the global routes). This
record first read that line as the repair taking its buffers back. A later
count of the ``hold`` instances in the databases shows that both repairs
kept them: 2,087 to 2,823 in the repair on the global routes and 2,823 to
3,154 in the routed repair. What stops the worst endpoints has not been
looked at.

With the extraction in its own session, the stage wrote its database in 43
minutes at 10 threads. The violations after each of its six rounds, and of
the six rounds that route the nets of its antenna diodes:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 5,555 nets of the repair
     - 37,264
     - 3,627
     - 2,973
     - 1,423
     - 1,288
     - 1,220
   * - 2,016 nets after the diodes
     - 33,475
     - 4,524
     - 3,836
     - 2,536
     - 2,485
     - 2,472

The antenna step found 330 nets and inserted 683 diodes, but 2,016 nets had
no wires when it routed them again. Why the other 1,686 had lost their wires
was not found. On fresh extraction the result is worse than the database it
started from::

    Routed repair: slack after
    worst slack max -2.37
    worst slack min -1.28
    tns max -202.77
    u_sequencer.g_param[0].u_param.u_macro/A_DIN[2]    0.60    2.82   -2.23 (VIOLATED)

The rerouted nets into the parameter macros and among the context registers
took detours through the full bins, and slews reach 3.73 ns. Only the
antenna check improved, from 279 nets to 32 by the router's own count. That
database is not the sign-off database.

Sign-off run
------------

``signoff run signoff/hme.toml -j 6 -D flow=flow_h0 --record`` on
``make finish FINISH_FROM=5_route``, that is the eleven-round database
without the routed repair, on commit ``7e287e5``. The database was built by
the flow of commit ``1e9b976`` from the tree of commit ``1aa77c6``:

.. list-table::
   :header-rows: 1

   * - Check
     - Last record (eleven rounds, no repair)
     - This run
   * - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics
     - failed on the clock buffer names
     - pass (each reports only its stale pending row)
   * - static IR drop
     - not run
     - VDD 0.34%, VSS 0.42%
   * - power
     - not run
     - 32.6 mW
   * - setup, slow corner, func
     - -5.32 ns, 734 endpoints
     - -1.28 ns, 342 endpoints, TNS -95.5 ns
   * - hold, fast corner, func
     - -0.54 ns
     - -0.30 ns, 69 endpoints
   * - hold, slow corner, func
     - -1.20 ns (lockup latch into ``u_exp``)
     - -0.13 ns, 7 endpoints, worst at ``u_norton1`` ``A_DIN[31]``
   * - routing (sign-off check)
     - 221 rule hits, 39 shorts
     - 158 spacing and 210 short hits, 73 shorted net pairs
   * - DRC
     - 76
     - 106 (M2.b 93, M3.b 9, M2.a 4)
   * - LVS shorts
     - 35
     - 44
   * - antennas
     - 177 nets
     - 279 nets
   * - slew pins over 1.2 ns, slow
     - 1,683
     - 207
   * - port register skew
     - 0.53 ns
     - 0.82 ns (``u_coupling.norton_address``)

The lockup latch hold miss is gone, because the functional mode now bounds
that path as a crossing (commit ``4959186``). Slack, routing, DRC, LVS,
antennas, clocks and electrical checks stay open. The worst setup path runs
from a context's operation register to ``u_sequencer.fma_a[3]``, the pick
path.

Project checks
--------------

``make project-checks`` on the same database: the four-state simulation,
layout check, hold share (2.42% of cell area), hold margin (94 endpoints
below zero at 40 ps and 135 at 60 ps, against 10,550 changes), scan shift
(eight chains of 1,680 and 1,681 flops, all 4,096 bits back on each) and the
ECO constraint check pass, and each self-test fails on its bad input. The
floorplan check fails on utilization over the L, 65.6% against its window of
45 to 65%, after the repairs' 985 buffers.

Not run
-------

The ECO and its sign-off run were not made on this database. The routed
repair's database had only a partial sign-off run (``--only
slack,electrical,antenna,clocks,routing,drc,lvs``) on commit ``146fbff``,
which confirmed the figures of the stage's own report:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the routed repair
     - After it
   * - setup, slow corner, func
     - -1.28 ns, 342 endpoints
     - -3.01 ns, 461 endpoints, TNS -348.4 ns
   * - hold, fast corner, func
     - -0.30 ns, 69 endpoints
     - -1.12 ns, 121 endpoints
   * - slew pins over 1.2 ns, slow
     - 207
     - 665, worst 4.17 ns
   * - antennas
     - 279 nets
     - 32 nets
   * - port register skew
     - 0.82 ns
     - 0.84 ns
   * - routing (sign-off check)
     - 0 open nets, 210 short hits, 158 spacing hits
     - 58 open nets, 801 short hits (476 shorted pairs), 176 spacing hits,
       62 Metal1 min-area hits

Its DRC and LVS checks were stopped unfinished at landing. The 58 open nets
(``_109827_``: ``_191514_/B`` on Metal1 does not reach ``_191534_/A``) and
the Metal1 shorts and min-area hits, which no earlier database had, suggest
the diode step's rerouting as their cause. That has not been checked.


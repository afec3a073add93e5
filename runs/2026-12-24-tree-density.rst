2026-12-24 tree density and the routing stages
===============================================

Detailed routing of the last run stalled in the bins where the clock tree
and the hold buffers had raised cell density above 80%. This record covers
the cause in the tree's cell choice, the change, the routing stages that
were changed on the way, and the run that followed.

Cause
-----

A count of the tree database (``4_cts.odb`` of the flow at commit
``6c31156``) by instance name gave 4,914 clock tree cells and 145,978 um2,
of which 2,054 were ``sg13g2_buf_16`` (45.4 um2 each). None of the settings
asked for that size below the root. The names show where they are::

    sg13g2_buf_16 clkbuf_N_N__f_u_sequencer.g_context[N].u_context.second_clock  256
    sg13g2_buf_16 clkbuf_N_N__f_u_sequencer.g_context[N].u_context.first_clock   224
    sg13g2_buf_16 clkbuf_N_N__f_u_divide.stageN_clock                           120
    sg13g2_buf_8  clkbuf_N_N_N_u_sequencer.g_context[N].u_context.second_clock   304

The tree builder uses the root's cell for the first level of every gated
branch, and the design has one branch for every clock gate. In the 50 um
bins at 80% or more after the tree, clock cells took 53,937 um2 and hold
buffers 7,544 um2.

Change
------

The root is now an ``sg13g2_buf_8`` (``CTS_ARGS`` in ``flow/config.mk``).
Three trees were built from the same placed database with the same repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock cells (um2)
     - Hold buffers added
     - Setup, hold after repair (ns)
     - Bins at 80% or more, tap cells left out
   * - size-16 root (as before)
     - 145,978
     - 571
     - +0.04, +0.02
     - 217
   * - size-16 root, size-4 trunk buffers
     - 129,104
     - 1,160
     - -0.08, +0.03
     - 219
   * - size-8 root (adopted)
     - 100,790
     - 498
     - +0.05, +0.04
     - 164

The bin counts in the table come from a scratch count that also leaves out
tap cells. ``scripts/density_bins.tcl``, which counts them, gives 220 for
the size-16 root and 164 for the size-8 root. The latency of ``core_clk`` at the slow corner on placement wires is 2.88 to
4.67 ns with the size-8 root and 2.89 to 4.71 ns before. Size-4 trunk
buffers lengthened the tree's stages, and the repair answered with twice
the hold buffers, so that trial was dropped. Of those 164 bins, 145 are
at 80 to 90%, 19 at 90 to 100% and none at 100% or more (before: 177, 38
and 5).

.. image:: images/density_size8_root.png
   :width: 368

The picture is drawn as in run record 2026-12-24 clock pockets, from the
adopted tree database. The context registers still hold most of the red
bins.

Global routing of the adopted tree closed with no overflow, at 60.1% on
Metal2 and 61.2% on Metal3, in 6 minutes, and its antenna repair ended with
no violation. Timing on global-route wires, before any repair, against the
tree of the last run on the same script::

    SIZE-8 ROOT   worst slack max -3.20  tns -494.97  min -1.50 (slow)  -1.27 (fast)
    SIZE-16 ROOT  worst slack max -3.43  tns -343.73  min -1.30 (slow)

The worst setup path in both runs through a 0.367 pF net in ``u_coupling`` (an
``sg13g2_o21ai_1`` with a 5.48 ns output slew), which the routed repair is
meant to buffer.

Detailed routing
----------------

Detailed routing of the adopted tree ran its eleven rounds (0 to 10) at 12
threads in 96 minutes, beside other jobs. The violations after each round,
against the run with the size-16 root (rounds 0 to 10 of run record
2026-12-24 clock pockets, repeated exactly up to round 9 by the trial that
is described under routing stages below):

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - size-16 root
     - 71,760
     - 4,796
     - 2,419
     - 1,538
     - 1,290
     - 1,103
     - 937
     - 799
     - 689
   * - size-8 root
     - 72,041
     - 4,242
     - 2,032
     - 1,397
     - 1,117
     - 806
     - 638
     - 535
     - 452

The last rounds took 7, 10 and 15 minutes, against 10, 11 and 20 minutes
before. Of the 452 that remain, 323 are Metal2 spacing and 129 shorts, 441
of them on Metal2. The 100 um squares with the most are at x 600, y 1,100
(67) and among the context registers at x 200 to 400, y 800 to 1,000 (112),
the same places as before.

.. image:: images/routed_eleven_rounds.png
   :width: 450

The picture is the GDS of this database, written by ``make finish
FINISH_FROM=5_route`` (no routed repair) and drawn by
``scripts/render_gds.py``.

Routing stages
--------------

Two faults of the routing stages were found on the way.

The flow's antenna repair after detailed routing runs the router again with
the same arguments, so with ten or more rounds it repeats every round up to
three times before the stage writes its database. The first detailed-routing
trial of this run was started with the flow's loop still on, and it would
have gone on for hours past the end of its rounds. That trial was stopped at
round 9 with 799 violations, on the same course as the last run (71,760,
34,280, 32,051, 4,796, 2,419, 1,538, 1,290, 1,103, 937, 799). The flow's
loop is now off, detailed routing stops after ten rounds, and
``flow/route_repair.tcl`` inserts the diodes and routes them in bounded
rounds of its own.

``flow/route_repair.tcl`` had never run to its end. A trial on the
six-round database of run record 2026-12-24 first sign-off with one
rerouting round repaired 507 slew, 46 fanout and 18 capacitance violations,
74 setup endpoints and 276 hold endpoints (277 hold buffers), and then
stopped in detailed routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2214.72, 420) end=(2214.915, 420.77), layer Metal2 on net net73
    Error: route_repair.tcl, 106 DRT-1010

The 73 nets named by these errors end at macro or port pins, and every one
of them has extended wire points (``POINT_EXT``) in the database, which
3,537 nets have in all. In the database they are orthogonal, so the fault
is in how the router reads them back. Running the router again on the same
database without any change did not show the error in its first round. The
stage now removes the wires of every net with extended points before it
routes, and the second trial passed the point where the first had
stopped.

Both trials repaired with wire-load models for the nets that they changed
(EST-0027), since only the SPEF was loaded. The stage now estimates every
net from the global routes and then reads the SPEF over them, so that only
changed nets carry estimates. A scratch run of that order on the same
database, up to and including the repairs, gave::

    EXTRACTED WIRES          worst slack max -1.02  min -0.28
    AFTER SLEW REPAIR        worst slack max -1.43  min -0.49
    AFTER SETUP AND HOLD     worst slack max -0.39  min -0.49
    repair_timing took 38 s

Hold repair took 275 endpoints down to one, ``u_coupling.winding_enable[1]``
at its scan input, where it stood at -0.488 ns through every pass. The
worst hold slack had fallen from -0.28 to -0.49 ns in the slew repair, and
the cause was not traced.

On this run's database the estimates stopped once the split of clock
buffers over the fanout limit changed nets from Tcl: with EST-0104 when the
split came between the estimates and the repairs, and with EST-0005 when it
came before the incremental global route. The split now follows the
repairs. A scratch run of the stage up to the end of its repairs then gave::

    Routed repair: slack before
    worst slack max -4.33
    worst slack min -0.51
    tns max -517.75
    [INFO RSZ-0039] Resized 639 instances.
    [INFO RSZ-0038] Inserted 763 buffers in 735 nets.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    Routed repair head: after repair
    worst slack max -0.13
    worst slack min 0.05
    tns max -1.12

The whole stage was then started on this run's database. It passed
legalization (check_placement clean) and removed the wires of 7,588 nets
for the repair and 2,892 for their extended points, with 4 cells removed.
Its detailed routing showed no DRT-1010, but its first round stood at
458,288 violations at 30%, against 13,428 at the same point of the stage's
first route, and it was stopped there at landing. The stage has still not
written a database. The next step is to find why so many changed nets
collide, for example by counting the violations by net, and to reroute
fewer nets, since every cell that the repair resized or added takes all of
its nets with it.

Trial ECO
---------

``make eco`` (``eco/hme_eco.tcl``) was run once on a copy of the six-round
database, with its SPEF, under ``constraints/hme_eco_func.sdc`` (60 ps hold
uncertainty, 0.8 ns transition limit) at three threads. Detailed routing
was given two as its end round, to prove that the stage ends and writes its
database. Figures from the stage's log:

.. list-table::
   :header-rows: 1

   * - Point in the ECO
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Pins over 0.8 ns
   * - base, before repair
     - -1.017 (92 endpoints)
     - -0.301 (113 endpoints)
     - 1,497
   * - after slew and hold repair, estimated wires
     - -0.893 (74)
     - +0.050 (0)
     - 427
   * - after routing, fresh extraction
     - -7.855 (499)
     - -0.026 (1)
     - 1,983

The ECO added 871 cells and resized 401 (17 of them to slower variants on
shared short paths) out of 119,852 instances, 1.06% against the 4% limit,
and moved no macro, flop or clock tree cell. Hold buffers are 2.40% of cell
area against 10%. The result is still not usable. The worst path after
routing runs through a size-1 buffer that the slew repair added for a
fanout miss, which drives a 0.64 pF net spread over 492 by 476 um with a
4.0 ns slew. With the base's SPEF loaded the tool has no estimate for the
nets that it changes, and it fell back to wire-load models (EST-0027), so
the repair did not see that wire. The routed repair showed the same
warning, and both stages now read the SPEF over global-route estimates, as
described above. The unfinished routing also counts: detailed
routing left 8,192 violations after three rounds, since it reworks the
base's own, and 238 nets break antenna rules.

The ECO has not been run again since that change.

The end of ``make eco`` (final views and GDS) was run by hand after a late
edit of the script's change report, and the whole target has not been run
again since.

Sign-off run
------------

``signoff run signoff/hme.toml -j 6 -D flow=flow_g --record`` was run on the
final views of this database, written by ``make finish FINISH_FROM=5_route``
without the routed repair. It ended::

    SIGNOFF FAIL hme (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical

The seven checks that read the final netlist back all stopped on one fault
of the tree step::

    final.v:351375: ERROR: Cannot add cell `\clkbuf_mouth_0' because a signal with the
    same name was already created at final.v:14846.7-14846.21!

``flow/clock_pockets.tcl`` gave each open-end buffer and its new net the
same name. The parasitics check found those 56 nets without parasitics,
most likely for the same reason, and the project's scan shift simulation could not compile
the netlist. The step now names the nets ``clknet_mouth_N``, and a tree
built again with it has no name shared by a net and an instance, but no
routed layout has been built with it. The main figures of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Six-round database (run record 2026-12-24 first sign-off)
     - This database
   * - routing, by the sign-off's rules
     - 1,038 router violations
     - 221 rule hits, 39 shorts
   * - DRC
     - 275
     - 76 (M2.b 64, M2.a 6, M3.b 6)
   * - LVS shorts
     - 80
     - 35
   * - antenna nets
     - 208
     - 177
   * - setup, slow corner (ns)
     - -1.61 (with the repair after global routing)
     - -5.32 (no repair since the tree)
   * - hold, fast corner, functional (ns)
     - -0.26
     - -0.54
   * - cell area (um2)
     - 2,043,760
     - 1,875,470

``make project-checks`` on the same database: the four-state simulation,
the floorplan, layout, hold share and hold margin checks and their
self-tests passed, with utilization over the L at 64.8% (window 45 to 65%),
hold buffers at 1.82% of cell area, and 127 and 220 endpoints below zero
hold at 40 and 60 ps (4% of the 264,502 instances is 10,580). The scan
shift simulation and its self-test failed on the netlist names above.

Not run or not checked
----------------------

The second trial of the routed repair on the six-round database, and the
run of the whole stage on this run's database, were both stopped in their
first rerouting round, and the stage has not yet written a repaired
database. The sign-off run above is on
the unrepaired database, so its timing, slew and antenna figures show the
state before any repair after the tree.

2026-12-24 clock entry into the macro stacks
=============================================

The tree with size-4 and size-8 trunk buffers closed at placement wires, but
global routing of the same database showed 975 hold endpoints (worst
-1.41 ns) and 724 setup endpoints, and the timing repair after global
routing did not finish. This record covers the cause, the change to the
tree step, and the run that followed.

Cause
-----

A scratch run loaded the tree database (``4_cts.odb`` of the flow at
commit ``fc6b17c``), reported timing on placement wires, routed it globally
with the flow's settings, and reported again. The clock latency of
``core_clk`` at the slow corner went from 1.44 to 3.85 ns on placement
wires to 1.42 to 5.18 ns on global-route wires::

    PLACEMENT WIRES       worst slack max  0.01   min  0.02
    GLOBAL ROUTING WIRES  worst slack max -3.10   min -1.41

The worst hold path ends on a capture flop of the third parameter macro,
and its clock path has one stage of 1.18 ns at the fast corner::

    0.091    1.776 ^ clkbuf_1_0_0_u_sequencer.g_param[2].capture_clock/X (sg13g2_buf_8)
    1.183    2.959 ^ clkbuf_3_0_0_u_sequencer.g_param[2].capture_clock/X (sg13g2_buf_8)

The tree builder had placed the gate of that register group and the first
buffers below it in the channel between the first two parameter macros
(y = 1,920 um), while the registers lie below the third macro
(y = 1,740 um). The wire between them is 336 um on placement wires, but
the macros block Metal1 to Metal4, so the router took it out of the
channel's open end and round the stack. Of the 1,636 clock nets that were
compared, 29 were longer than 300 um and more than twice their half
perimeter after global routing. They all enter or leave a channel of one of
the two stacks, or the strip between a stack and the core edge.

Change
------

``flow/clock_pockets.tcl`` runs after the tree, ahead of the repair. For
every clock net it checks each load against its driver: where neither
L-shaped wire between them avoids every macro, the load is driven through a
new ``sg13g2_buf_8`` just outside the channel's or strip's open end that
gives the shortest path. The placement estimate, and so the repair after
the tree, then sees the detour. On the tree database the step added 56
buffers at 11 open ends.

Three other ways were tried in scratch runs on the placed database and
dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency on placement wires (ns)
     - Latency on global-route wires (ns)
     - Outcome
   * - Tree as built
     - 1.44 to 3.85
     - 1.42 to 5.18
     - 1.2 ns stages hidden from the repair
   * - Clock gates moved to their registers before the tree
     - 1.44 to 3.75
     - 1.43 to 5.60
     - the tree builder moves the gates back
   * - A buffer at each open end before the tree
     - 1.93 to 5.55
     - not routed
     - the builder balanced each buffer's subtree with chains of up to 18
       delay buffers, 637 in all
   * - A buffer at each open end after the tree (adopted)
     - 1.44 to 4.71
     - 1.42 to 5.61
     - the estimate shows the detours

The adopted step still leaves a latency spread of more than 3 ns, because
the builder places some branch buffers inside a channel and their other
loads outside it. That is a fault of the tree's topology, which this step
does not change.

The flow's functional constraints also stopped timing the lockup latch
against ``core_clk``. There the two clocks are asynchronous, so the latch's
falling edge was timed against a ``core_clk`` edge at the same instant, and
the repair padded a hold miss of 0.85 ns that no mode has. Sign-off times
the path in the shift mode.

Global routing
--------------

The tree step of commit ``6c31156`` on the same placement took 82 seconds,
with 571 hold buffers, and closed on placement wires::

    Clock pockets: 11 open ends, 56 buffers at them
    worst slack max 0.04
    worst slack min 0.02

Global routing closed without overflow in 21 rounds (Metal2 60.3%, Metal3
61.1%). On its wires the repair found 671 setup endpoints and ended at
-0.46 ns with 51 left, in 6 minutes. It then found 728 hold endpoints
(TNS -64.8 ns, against -133.9 ns before the change). The hold repair stood
at one endpoint, ``u_sequencer.param_write_data[34]/SCD`` at -0.90 ns, for
over 20 minutes, since every buffer that it adds is routed again at once,
and that run was stopped. A second run from the same tree database left hold
out and repaired setup only. Its incremental global route after the setup
repair ran for 40 minutes and then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The flow now skips the repair after global routing
(``SKIP_INCREMENTAL_REPAIR = 1``). Global routing alone took 4 minutes, with
no overflow and no antenna violations, and detailed routing starts from it.
Slews, setup and hold are repaired once, on the extracted routed wires
(``flow/route_repair.tcl``), whose incremental global route now runs at most
20 rounds and leaves any overflow to the detailed router.

Detailed routing
----------------

Detailed routing started from that global route at 14 threads, bounded at
30 rounds (commit ``4344d98``). Violations by round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
   * - This run
     - 71,760
     - 34,280
     - 32,051
     - 4,796
     - 2,419
     - 1,290
     - 937
     - 689
     - 597
   * - Run of the channel-mouth floorplan (0.25 on Metal2 and Metal3)
     - 96,607
     - 57,827
     - -
     - -
     - -
     - 1,485 (round 5)
     - -
     - -
     - 505 (round 13)

The first rounds were faster and cleaner, but the tail is no better than
before. After round 12 all 597 violations were Metal2 spacing (430) and
shorts (155) with 12 on Metal3, and the report of round 5 put them in the
same place as before: 1,538 markers, of which the 100 um squares at
x 200 to 400 um and y 700 to 1,000 um held 592 (the context registers) and
the square at x 600, y 1,100 held 132. The rounds took 11 minutes at
round 10 and 20 minutes at round 12, with two placement trials beside
them. The run had not reached its 30 rounds when this record was written,
and it was stopped there, so no routed database came out of it and no
sign-off run was made on it.

Density after the tree
----------------------

Cell density in 50 um bins (fill cells left out), counted by
``scripts/density_bins.tcl`` on the databases of this run:

.. list-table::
   :header-rows: 1

   * - Database
     - Bins at 80 to 90%
     - at 90 to 100%
     - at 100% and over
     - Setup and hold after the tree (ns)
   * - after placement
     - 32
     - 0
     - 0
     - -
   * - after the tree and its repair
     - 177
     - 38
     - 5
     - +0.04, +0.02
   * - trial, placement density 0.55 in place of 0.65
     - 144
     - 39
     - 3
     - -0.24, +0.04
   * - trial, one site of padding on each side of every cell in global placement
     - 136
     - 90
     - 32
     - -2.58, -0.25

.. image:: images/density_after_tree.png
   :width: 368

The picture shows the tree database, one pixel square for each bin: blue
up to 80%, red from 80%, dark red from 100%, white for empty bins and the
macros. It was drawn by ``scripts/density_map.py`` from the output of
``scripts/density_bins.tcl``.

The tree, its 56 open-end buffers and the 571 hold buffers land in bins
that placement left at 70 to 80%, mostly among the context registers, and
those are the bins where the router stalls. A lower global density target
moved few cells out of them and cost setup, and global padding made the
hot bins denser still. Neither was adopted. The next step is to reserve
room for the tree inside the context array itself, for example by a
partial placement blockage over it.

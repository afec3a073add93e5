2026-12-24 channel mouths: global routing without overflow
==========================================================

The first full pass stopped at global routing with about 700 overflowing
grid edges over the south macro stack (``runs/2026-12-23-first-full-pass.rst``).
This record follows four more floorplans to a global route without
overflow. Every flow stage ran with 12 threads. The short global-routing
trials below ran in a scratch session on a saved database, with the flow's
layer adjustments and 1 to 15 congestion rounds (``global_route
-allow_congestion``), which takes seconds instead of the flow's 25 minutes.

Cause
-----

The earlier record took Metal5 to be free over the macros, since their
abstracts obstruct only Metal1 to Metal4. The global router does not see it
so. Deleting one 64x64 macro from a saved database raised the Metal5
resources by about 13,000 track-edges, nearly every Metal5 track over it,
and a copy of the macro's abstract without its Metal4 obstruction raised
them by 146,000 for the eleven 64x64 macros, with the overflow of a first
round falling from 19,390 to 26. An abstract whose Metal4 obstruction was
one rectangle over the whole macro still blocked Metal5. So the router
blocks the layer above a macro's top obstruction, and no route crosses a
macro in this flow. (The abstract copies served only this diagnosis. The
flow reads the kit's abstracts.)

That makes a channel's two ends its only way out. In the first pass the
south stack was flush with the east edge and the west stack with the west
edge, so each channel had one 80 um mouth.

Tries
-----

6. **Upright south pairs** (commit ``83a602c``'s parent, not kept). The
   three south pairs stood on end (``R90`` and ``MXR90``) in the southeast
   corner, so that their channels opened north onto the solver port. Every
   cell west of the stack was then on the far side of a macro from the
   channels that it talked to. Global routing gave 4,685 overflowing edges
   after 10 rounds and 4,949 after 20, nearly all horizontal over the
   upright macros, and was stopped. The placement of that try also showed
   the slew fault below.

7. **Slew margin** (same floorplan, placement and tree only). The worst
   path of try 6 after the tree was the pick into ``u_sequencer.fma_b``,
   at -0.71 ns, where two size-1 gates drove 240 um wires::

       1    0.058    1.184    0.822    8.412 ^ _204547_/Y (sg13g2_a221oi_1)
       1    0.052    0.748    0.813   10.572 v _204614_/Y (sg13g2_nand3_1)

   ``SLEW_MARGIN = 35`` makes every ``repair_design`` hold slews 35% under
   the 1.2 ns limit, which is also near the ECO's 0.8 ns. On the same
   floorplan, setup after placement went from -0.27 to -0.16 ns and after
   the tree from -0.71 ns (TNS -2.09) to -0.35 ns (TNS -1.01).

8. **South corridor** (flat south pairs again, 60 um from the east edge,
   channels 100 um high, tie cells moved to their pins). A tie cell drives
   each unused test input of a macro, and global placement had spread
   1,792 of them out of the capped channels, often to the far side of the
   macro. A script now sets each one just outside its pin. The south stack
   was then clean, and the 277 overflowing edges after 15 rounds were all
   vertical over the west stack, for example the parameter write data from
   below the third parameter macro to the pair above it.

9. **West corridor** (the west stack 60 um from the west edge as well).
   One overflowing edge after 15 rounds on the placed database.

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan
     - Setup after placement / tree (ns)
     - Overflowing edges (rounds)
   * - first pass, try 5
     - flat stacks flush with the outer edges
     - -0.04 / -0.74
     - 1,300 (10), about 700 (20 to 80)
   * - 6
     - upright south pairs
     - -0.27 / -0.71
     - 4,685 (10), 4,949 (20)
   * - 7
     - as 6, slew margin 35%
     - -0.16 / -0.35
     - not routed
   * - 8
     - south corridor, 100 um channels, tie cells at their pins
     - 0.00 / -0.02
     - 277 at placement, 341 after the tree (15)
   * - 9
     - and a west corridor
     - 0.00 / 0.00
     - 1 at placement (15)

The flow's own global route of try 9 follows below.

Global routing of try 9
-----------------------

``make grt`` on the tree of try 9 (commit ``83a602c``) reached zero overflow
in its 16th round::

    Metal2          647808        365400           56.41%             0 /  0 /  0
    Metal3          764417        451488           59.06%             0 /  0 /  0
    Metal4          844560        247839           29.35%             0 /  0 /  0
    Metal5          971195        193585           19.93%             0 /  0 /  0
    Total          3227980       1258312           38.98%             0 /  0 /  0

With wires from global routing, setup read -0.34 ns over 797 endpoints, and
the flow's repair brought it to -0.09 ns over 8. Hold at the fast corner
read -1.05 ns over 748 endpoints. The repair, which reroutes every net that
it touches, took 40 minutes and left -0.79 ns (TNS -1.48 ns), on the scan
input of ``u_coupling.winding_enable[1]``. A scratch session on the tree's
database with the same global route shows the cause: that flop's clock
arrives at 2.57 ns against 1.58 ns at the flop that drives it, because the
tree was built on straight-line wires and its routed nets detour round the
macros. The same lateness shows at the third parameter macro, whose input
hold read -0.96 ns before the repair. Antenna repair after global routing
left 3 nets and 4 pins.

Detailed routing
----------------

``make route`` started from this database at 12 threads. The violations
after each round were::

    96607 57827 53531 8100 3743 2154 1485 955 798 715 571 563 505

The first rounds took 15 to 17 minutes each and the later ones 5 to 10, on
fewer threads, since few regions were left. The 2,154 left after round 5
were nearly all Metal2 spacing and shorts, and two thirds of them lay between
x = 100 and 400 um and y = 700 and 1,000 um, the dense cells between the
contexts and the multiply-add. The global-routing adjustments (0.25 on
Metal2 and Metal3, 0.05 above) had left Metal2 56% full there, and the
kit's notes suggest more room on Metal2 for a faster detailed route.

The run was stopped at the end of the session with 505 violations after
round 14, so it never converged. A second run of the same database, with six
rounds and no antenna repair after routing, ran beside it. It ended with
1,485 violations and wrote ``5_route.odb`` and ``6_final.odb``. Its final
report step then stopped at the flow's own deletion of routing obstructions::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: final_report.tcl, 16 ODB-1111

That deletion reaches the notch's obstructions, which OpenROAD makes for
the rectilinear die. So the step wrote no ``6_final.def``, and without it
the GDS merge failed (``Unable to open file ... 6_final.def``). Neither run
produced a GDS, and the full sign-off run was not started.

Next steps:

* Give Metal2 more room in global routing, in steps between 0.25 and the
  kit notes' 0.65, judged in short global-routing trials, so that detailed
  routing converges.
* Write the final DEF without the flow's obstruction deletion (a step of
  the project's own in place of the stock report step), then stream the
  GDS.
* Balance the clock tree against the routed detours round the macros, and
  repair the remaining hold on the routed database as a scripted ECO stage.

Utilization
-----------

The project's floorplan check on the floorplan and the tree of try 9::

    117595 cells, 2013627 um2; 13 macros, 632996 um2; L core 3869989 um2
    FAIL  utilization over the L is 68.4% (45 to 65%)
    starting utilization over the L is 52.3% from 94645 synthesized cells of 1389520 um2

The starting figure meets the specification's 52%. After the tree, with
clock, hold and repair buffers, the figure is 68.4%, over the check's own
window of 45 to 65%, which CI applies to the placed database (61.0% there).

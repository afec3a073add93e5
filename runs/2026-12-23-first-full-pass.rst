2026-12-23 first full pass: clock tree and global routing
=========================================================

This record follows the placed design of ``runs/2026-12-23-placed-repair.rst``
through the clock tree and into global routing. Every stage ran with
12 threads (``make cts``, ``make grt``). Timing below is the flow's own view
(wires from placement or global routing, both corners loaded) unless a line
says it came from a report session of one corner.

Clock tree
----------

The tree is built with clusters of at most 8 sinks and trunk buffers every
100 um, because the kit's fanout limit of 8 binds clock nets too. The flow's
own repair after the tree is skipped, and the project's hook
(``flow/cts.tcl``) reads the constraints again with the tree built, then
repairs setup and hold at both corners with 50 ps margins.

The first tree showed that the flow-only bound on ``scan_en`` (one core
period) drove the repair. With propagated clocks, its tree of 13,000 scan
enable and clock-gate test pins had 4.5 ns from the west-edge pin, and
repair chased those paths::

    0* | ... |   -4.136 |  -20.3 |  -850.8 | 3793 | u_fma.u_stage1_gate.u_cell/SCE

and put hold delay cells on datapath paths that shared a driver with short
scan links. The bound is now the shift mode's 40 ns period less its 8 ns
input budget. After that change the tree on the placement of ``04cbe8f``
gave:

============================================== =============
Figure (``4_cts.odb``, one corner a session)    Value
============================================== =============
Setup WNS / TNS, slow corner                    -0.08 / -0.08 ns
Hold WNS, slow / fast corner                    +0.07 / +0.02 ns
Clock buffers                                   4,920 and 439 load cells
Hold delay cells (``hold*``)                    1,962, +1.2% area
Register clock latency, slow corner             3.23 to 4.17 ns
Macro clock pin latency, slow corner            about 3.9 to 4.05 ns
Worst macro read path, slow corner              +0.42 ns
Worst macro input hold, slow corner             +0.07 ns after repair
============================================== =============

``scripts/measure_hold_margin.tcl`` on the same database, with wires
estimated from placement (no routed database exists), gave at the fast
corner::

    hold at 40 ps: worst slack 0.023 ns, 0 endpoints below zero
    hold at 60 ps: worst slack 0.003 ns, 0 endpoints below zero
    4% of the 117101 instances is 4684 changes
    HOLD MARGIN PASS: 0 endpoints fail hold at 0.060 ns, at most 4684

The hold repair's 50 ps margin covers the ECO's 60 ps on this estimate. Its
bad-input run, at 600 ps, failed as it must (22,305 endpoints).

The tree clocks the macros about 0.5 ns after most registers. That is the
opposite of the earlier macro clock that review finding R10 considers: it
eats into the read path (+0.42 ns left) and adds input hold that the repair
fills with delay cells. The offset was not chosen on purpose in this pass.

Global routing
--------------

Global routing did not reach zero overflow in five tries, so detailed
routing was not started.

1. Layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above (the
   setting that halves detailed routing time on smaller IHP blocks): over
   6,000 overflowing cells of the routing grid after 10 extra iterations,
   falling slowly, nearly all vertical.
2. Adjustments of 0.3, 0.3 and 0.1: 5,550 at iteration 5 and 4,327 at
   iteration 25. The report showed capacity 0 and usage 1 or 2 in every
   column over the macro stacks::

       violation type: Vertical congestion
       comment: capacity:0 usage:1 overflow:1

   The nets were, for example, a repair buffer in the winding-state channel
   driving cells above the stack, and a winding-state capture flop placed
   in the Norton channel. Global placement sees no cost in a wire that
   crosses a macro, so it had mixed cells of different channels and of the
   datapath, and each such net needs a vertical track across macros that
   leave none.
3. The south stack moved into the southeast corner, flush with the south
   edge, so that no cell lies below it: 5,312 at iteration 5, the same
   picture.

4. An exclusive placement region for each channel, holding only the cells
   wired straight to its two macros (2,770 cells), made after global
   placement with the cells moved to their side of each fence. Regions made
   before global placement made it diverge (``GPL-0304``, target density
   -0.0000 in every channel region), and fence edges off the site grid
   failed the placement check (``DPL-0008``). Clock and repair buffers that
   landed over the macros then lay beyond the detailed placer's window from
   any free row (158 failures, ``DPL-0036``), and a window of 800 x 400 um
   let the placer carry cells so far that slow-corner setup after the tree
   fell to -10.10 ns. Global routing gave 15,240 overflowing cells at
   iteration 5, now also at the channel mouths. The fences were removed.

5. The southeast corner as in try 3, adjustments of 0.25, 0.25 and 0.05,
   and 80 rounds (commit ``ab5634c``, with its own placement and tree:
   setup WNS -0.74 ns and TNS -3.63 ns after the tree). Overflow fell to
   1,300 at round 10 and then held at about 700 to 840. At each stall the
   router dropped the non-default rule of one clock net and started its
   rounds again (``GRT-0273``). The west stack was then clean but for 17
   cells, and the rest lay over the upper half of the south stack::

       Counter({('V', capacity 0): 639, ('H', capacity 0): 40, ('H'): 23})

   These are nets between the coupling and Norton channels and cells above
   the stack, which placement put there because it does not count the
   detour through the channel's open end.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflowing grid cells (round)
   * - 1
     - adjustments 0.65, 0.5, 0.15
     - over 6,000 (10)
   * - 2
     - adjustments 0.3, 0.3, 0.1
     - 5,550 (5), 4,723 (15), 4,327 (25)
   * - 3
     - south stack in the southeast corner
     - 5,312 (5), 3,028 (10), 2,387 (15)
   * - 4
     - channel fences
     - 15,240 (5)
   * - 5
     - southeast corner, adjustments 0.25, 0.25, 0.05, 80 rounds
     - 1,300 (10), 693 (20), about 700 to 840 after that

The next step is to keep the cells that a channel's macros talk to near the
channel's open end in placement, for example with an inclusive region over
each channel and the area in front of its mouth, so that no net has a
reason to cross a stack. Detailed routing starts only once global routing
shows no overflow.

Scan chains
-----------

``make scan-shift-placed`` on the placed database of try 5 traced eight
chains of 1,681 and 1,680 flops (13,443 in all, the lockup latch in chain 0)
and shifted 4,096 bits through all of them::

    scan shift: chain 0: pass, 4096 bits returned after 1681 cycles
    ...
    SCAN SHIFT PASS

Not reached in this pass: detailed routing, antennas, fill, GDS, the full
``signoff run`` in both modes at every corner, DRC, LVS, IR drop, the scan
shift simulation of the routed netlist, the hold-buffer share and the hold
slack at 60 ps on the routed base. Each stays open in ``signoff/pending``.

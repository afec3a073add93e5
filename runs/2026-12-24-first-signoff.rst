2026-12-24 first sign-off run
=============================

The channel-mouth floorplan (``runs/2026-12-24-channel-mouths.rst``) was
routed for six rounds of detailed routing, and that database was taken to a
GDS and through the whole sign-off command in both modes at the slow,
typical and fast corners, with drc and lvs. The routing is unfinished, so
the run fails, but it shows every class of violation at once. This record
covers the final step that made the GDS possible, what the run found, and
the changes that followed.

.. image:: images/routed_six_rounds.png
   :width: 450

The picture is the GDS of the six-round database, drawn by
``scripts/render_gds.py``.

Final views
-----------

The flow's own final step deletes every routing obstruction before it
writes the DEF, and stopped on the notch::

    write_db .../6_final.odb
    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The database makes those obstructions itself for the rectilinear die.
``flow/final.tcl`` now replaces that step. It keeps the 18 obstructions that
the notch owns, removes any others, and writes the DEF, the netlist and the
SPEF. ``make finish`` runs it and then the flow's GDS merge, which took 1.5
minutes on this database::

    Final views: removed 0 routing obstructions, kept 18 that the notch owns
    [INFO RCX-0045] Extract 119555 nets, 750854 rsegs, 750854 caps, 1240525 ccs

Sign-off run
------------

``signoff run signoff/hme.toml -j 6 -D flow=flow_drt6 --record`` took 23
minutes on the database of the six-round run (flow settings and constraints
of commit ``dc0ce4f``, with the final step above)::

    SIGNOFF FAIL hme (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros,
    grid, power, ir, corners, parasitics, sdc, constrained, exceptions, record; open: structure,
    crossings, routing, antenna, drc, lvs, slack, clocks, electrical

Every check in the failed list failed only because it passed under a
pending row, which the command asks to remove. The figures that the run
wrote to ``runs/signoff.csv`` include 2,043,762 um2 of cells, 45.5 mW at the
workload, and 32 limbs a step with the last Norton beat at cycle 1,348.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the six-round database
     - Cause
   * - routing
     - 487 spacing and 551 short violations, nearly all Metal2
     - six rounds of detailed routing only
   * - drc
     - M2.b 241, M3.b 17, M4.b 11, M2.a 6
     - the same unfinished routing
   * - lvs
     - 80 shorts
     - the same
   * - antenna
     - 208 nets, worst ratio 257 on Metal4
     - that run left out the antenna repair after detailed routing
   * - slack, func setup
     - -6.71 ns on ``scan_in[0]`` into a ``fab_clk`` flop
     - constraints: ``scan_in[0]`` counted from ``core_clk``
   * - slack, shift hold
     - -2.20 ns on ``u_bridge.u_core_sync.first_stage[0]/D``, 65 endpoints
     - constraints: the shift mode had no bridge exceptions
   * - slack, func hold
     - -0.26 ns at the fast corner, ``A_BM`` of the third parameter macro
     - the macro's clock net detours round the stack
   * - clocks
     - port skew 0.65 ns (14 port registers), clock slew 236 ps on 9 pins
     - tree built on straight-line wire estimates
   * - electrical
     - 138 slew and 29 capacitance misses, one fanout of 16
     - unfinished routing, and the ``fab_clk`` root buffer
   * - structure
     - ``ahb_htrans[0]`` unread
     - not listed
   * - crossings
     - the shift-mode reset entry matched nothing
     - the command does not search the shift mode

Fixes from the run
------------------

- ``constraints/hme_func.sdc`` and ``constraints/hme_shift.sdc`` now count
  ``scan_in[0]`` from ``fab_clk``, since chain 0 starts on the ``fab_clk``
  flops. The scan inputs keep their setup and hold checks with ``scan_en``
  held at 0, so the path was real. ``flow/scan_stitch.tcl`` stops if the
  ``fab_clk`` flops ever fall to another chain.
- The shift mode sources the bridge exceptions too. With ``scan_en`` at 1 the
  synchronizers and bridge fields capture nothing through their D inputs,
  and the two trees differ by about 2.5 ns.
- ``signoff/hme.toml`` lists ``ahb_htrans[0]`` as an unread input (the slave
  treats NONSEQ and SEQ alike, and IDLE and BUSY alike) and drops the
  shift-mode reset crossing entry, which the command never searches.
- ``scripts/check_layout.tcl`` had been run only on placed databases. On a
  routed one it stopped at a router patch (``dbWireDecoder getRect`` takes
  reference arguments that Tcl cannot pass), and its self-test found no net
  without wires to plant on. Both are fixed.

With these, a second run of ``slack``, ``sdc``, ``constrained``,
``exceptions``, ``structure`` and ``crossings`` on the same database passed
``structure`` and ``crossings``, removed the scan and shift failures, and
left setup at -1.61 ns on the pick into ``u_sequencer.fma_a`` (294
endpoints, over unfinished routing) and hold at -0.26 ns at the parameter
macro (60 endpoints at the fast corner, the same in shift).

Project checks
--------------

``make project-checks`` on the six-round database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation and its self-test
     - pass, and the self-test fails as it must
   * - floorplan check
     - fails on one item: utilization over the L is 69.2% (window 45 to 65%)
   * - layout check (notch, layers)
     - pass after the fix above; its self-test caught every planted shape
   * - hold-buffer share
     - 2,564 hold buffers, 41,688 um2, 2.0% of cell area (limit 10%)
   * - hold margin (review R10)
     - 79 endpoints fail hold at 40 ps (worst -0.281 ns) and 113 at 60 ps
       (worst -0.301 ns), against 9,967 that the ECO may change
   * - scan shift through all eight chains
     - pass, chains of 1,680 and 1,681 flops; the self-test caught a cut in chain 3

The scan shift simulates the netlist, so it cannot see the routing shorts.

Cause of the routing stall
--------------------------

Cell area counted from the databases of that run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and macro area (um2)
     - Clock buffers
   * - after placement
     - 2,361,219
     - -
   * - after the tree and its repair
     - 2,646,623
     - 5,325, 241,542 um2
   * - after global routing and repair
     - 2,676,758
     - 5,325

In 50 um bins, 329 bins were above 80% cell density after global routing,
against 32 after placement, and the violations of the six-round run sit in
the densest of them (x 200 to 400 um, y 700 to 1,000 um, 1,100 of the 1,485
violations). The tree builder had chosen ``sg13g2_buf_16`` for every level,
a tenth of the cell area, and most of those buffers sit in the register
arrays of the contexts. Global routing had also left Metal2 56% used with
an adjustment of 0.25.

Trials for the next run, in scratch sessions:

- Tree on the placed database with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``,
  a ``sg13g2_buf_16`` root, ``sg13g2_buf_4`` sink buffers and a buffer every
  200 um: 146,000 um2 of tree against 244,000, latency 2.80 to 3.83 ns
  against 3.08 to 4.06 ns at the slow corner.
- Global routing from the tree database, 30 rounds at most: 0.45 on Metal2,
  0.35 on Metal3 and 0.05 above closed with no overflow in 24 rounds, with
  Metal2 64% used of fewer tracks. 0.55, 0.40, 0.10 and 0.65, 0.50, 0.15
  did not close in 30 rounds and were stopped.

Both are in ``flow/config.mk`` and ``flow/route.tcl``. The next step,
``flow/route_repair.tcl``, repairs slew, setup and hold on the extracted
routed wires and reroutes the changed nets before the final views.

Runs with the new settings
--------------------------

The placement of the channel-mouth run was kept, and the tree was built
again with the smaller buffers. Cell and macro area after the tree and its
repair fell from 2,646,623 to 2,542,075 um2, with 4,277 tree buffers of
142,153 um2 and 1,525 hold cells. Setup was +0.03 ns and hold +0.05 ns with
placement wires. That tree left 11 root buffers driving 16 sub-branches
each, against the fanout limit of 8, so ``flow/clock_fanout.tcl`` now
splits them after the tree. A second build of the tree with it split all 11,
with the same slack.

Global routing at 0.45 on Metal2 and 0.35 on Metal3 closed with no overflow
in 20 rounds, but the timing repair that follows it reroutes each change,
and that stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING EST-0165] Exception during parasitic update: GRT-0232.

Trials on the tree database then closed in 18 rounds at both 0.40 and 0.35
on Metal2 (0.30 on Metal3). ``flow/route.tcl`` now sets 0.40 and 0.30.
Global routing with them, on the tree with split root buffers, closed with
no overflow in 22 rounds (Metal2 60% used). Its timing repair then started
from 724 setup and 975 hold endpoints, hold worst at -1.41 ns on scan inputs
of the parameter flops, whose clock nets detour round the west stack. Each
hold buffer is rerouted at once, so the repair went at about ten endpoints
every few minutes::

    Iter | Removed | Resized | Inserted | ... |  WNS    |   TNS    | Endpoint
       0 |       0 |       0 |        0 | ... |  -1.405 | -133.882 | u_sequencer.param_write_data[36]$_DFF_P_/SCD
      70 |       0 |      96 |        0 | ... |  -0.896 |  -92.345 | u_sequencer.param_write_data[36]$_DFF_P_/SCD

That run had not finished when this record was written. A tree built with
``-obstruction_aware``, to follow the detours, was identical to the plain
one: the option is obsolete in this OpenROAD (``CTS-0128``). The same
trial showed a hold path in the flow's functional constraints from
``scan_lockup_latch`` (``fab_clk``) into a ``core_clk`` flop's scan input
(-0.85 ns with global-routing wires). The flow leaves ``scan_en`` free, so
the repair sees that shift path in the functional mode as well.

The repair stage on the routed database was tried on the six-round
database. It repaired hold with 277 buffers and rerouted 6,381 nets after
legalization, but its incremental global routing ran on one thread for about
three hours, disabling the non-default rules of clock nets to relieve
congestion, and was stopped. That database had been routed with adjustments
of 0.25, while the stage read the new ones, which may explain the
congestion. The stage stays untested to its end.

Not run or not checked here: the kit's extra DRC rules (left out, as in a
release run of this size), and the stricter antenna deck of the kit notes.

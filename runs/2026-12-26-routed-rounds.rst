2026-12-26 routed repair and second ECO round
=============================================

The run of record ``flow_s7`` missed setup by 0.134 ns on 6 endpoints and
the clock-pin slew on 5 pins, and the ECO on it (``flow_e2``) met its
repair's estimates and then read -0.274 ns of setup and 89 pins over
0.8 ns once routed. Both are repairs on estimated nets that detailed
routing then changes. This record takes the routed repair back into use
with the guide files of run record 2026-12-26 full guides, and gives the
ECO a second round on its own extracted wires. These databases were built:

- ``flow_s8``: the routed repair and final step of commit ``7061d28`` on
  ``5_5_clean`` of ``flow_s7``.
- ``flow_e2r``: the second round of commit ``1e31860`` on the routed ECO
  ``flow_e2``.
- ``flow_e4``: the first round of commit ``fadfa88`` on ``flow_s7``, the
  first whole ``make eco`` with the slew buffers.
- ``flow_e5``: ``make eco`` of commit ``7061d28`` (both rounds) on
  ``flow_s8``.
- ``clean1``: ``make layout`` of commit ``fadfa88`` in a fresh clone.

Routed repair
-------------

The routed repair now writes its database with the changed nets open
(``5_6_repair_open``), and the guides, route and route clean steps route
them as they do the ECO's. Its first session on ``flow_s7`` stopped at the
setup repair's first move::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) ...

Without pin swaps it stopped in the same way at a resize
(``odb::dbInst::swapMaster``). Sessions cut short after the repairs showed
which steps mattered:

=================================================== ===================
Session on ``5_5_clean`` of ``flow_s7``             repair_timing
=================================================== ===================
Diode-fanout nets held, slew repair, timing repair  signal 11
The same with the guides of all nets cleared        signal 11
The same, read with read_db instead of load_design  signal 11
No nets held, slew repair, timing repair            ran, +0.031 ns
No nets held, timing repair alone                   signal 11
The same without placement estimates                signal 11
The same with every instance locked                 signal 11
A resize from Tcl, then the timing repair           stopped, EST-0104
=================================================== ===================

The timing repair ran only after a slew repair that had changed the
netlist. Held, the 31 nets that pass the fanout limit only through diodes
leave the slew repair nothing to do on ``flow_s7``, whose slews all pass.
The cause inside the tool was not found. The repair therefore no longer
holds those nets (the slew repair put 41 buffers on them), and the setup
repair, which only resizes and adds buffers, resized 26 cells for +0.031
ns on its estimates. Hold was unchanged at +0.092 ns (fast) on the repair's
corners.

The clock net of ``u_fma.out_tag[3]`` to ``[7]`` ran 650 um from its
buffer to five registers within 30 um of each other. The split of the
earlier stage took two of them to a copy and left three on the far buffer,
so a buffer more than 200 um from one close group of its loads (all within
100 um of their centre) now moves to them. Six other leaf nets were split
as before.

Second ECO round
----------------

On the routed ECO ``flow_e2`` the second round read the first round's final
views and their extraction, held the same cells and repaired slews (with
the slew buffers), setup and hold::

    ECO before the repair
      setup at the slow corner  -0.275 ns, 8 endpoints below zero
      transitions               89 pins over their limit, worst slack -0.498 ns
    ECO: 34 buffers on outputs over 0.72 ns that the slew repair passed over
    ECO after the second round
      setup at the slow corner  0.063 ns, 0 endpoints below zero
      transitions               0 pins over their limit, worst slack 0.025 ns

It added 45 buffers and resized 20 cells, 0.06% of the instances.

Routed, with three clean passes and one diode, the round read::

    ECO after routing, on fresh extraction
      setup at the slow corner  -0.047 ns, 4 endpoints below zero
      hold at the fast corner   0.060 ns, 0 endpoints below zero
      hold at the typ  corner   0.125 ns, 0 endpoints below zero
      hold at the slow corner   0.206 ns, 0 endpoints below zero
      transitions               0 pins over their limit, worst slack 0.028 ns

The round's own new nets lost 0.11 ns between its estimates and the routed
wires, about a third of what the first round's lost (0.29 ns), so the
round's setup margin (``ECO_ROUND_SETUP_MARGIN``) went from 0.05 to
0.15 ns. No sign-off run was made on ``flow_e2r``.

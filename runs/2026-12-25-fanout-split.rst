2026-12-25 fanout split and the committed flow's record
=======================================================

The last record came from a database (``flow_n``) that the committed flow
does not build, and the database that the committed flow did build
(``flow_p``) had two tree buffers over the fanout limit and ended its repair
on the global routes at -0.65 ns against ``flow_n``'s -0.30 ns. This record
covers the fix of the fanout split, the run of the committed flow from
``flow_p``'s placement that followed, its sign-off run with ``--record``,
a constraint fix that the run found, and three trials that were not kept.

Cause and fix
-------------

The port flops' balancing in the tree stage adds a buffer for each group of
late port flops on an earlier net of the branch. Those buffers are added
before the fanout split, and the split halved each net once, so a mouth net
that carried 20 loads was left with 10 and 11 (``clkbuf_mouth_13`` and its
copy in the sign-off run of ``flow_p``). ``flow/clock_fanout.tcl`` now
repeats its pass until no tree buffer drives more than 8 loads, naming each
further copy apart (commit ``3c97fc3``)::

    Clock fanout: pass 1 split 14 buffers that drove more than 8 loads
    Clock fanout: pass 2 split 2 buffers that drove more than 8 loads
    Clock fanout: pass 3 split 0 buffers that drove more than 8 loads

Flow folder ``flow_q`` is ``flow_p``'s placed database taken through the
committed tree stage, global routing, the repair on the global routes,
detailed routing and the route clean stage, at six threads.

.. list-table::
   :header-rows: 1

   * - Stage (setup WNS / TNS, hold WNS, ns)
     - ``flow_p`` (single split)
     - ``flow_q`` (repeated split)
   * - tree, before repair
     - -1.30, hold -1.55
     - -1.32, hold -1.56
   * - tree, after repair
     - -0.31 / -0.42, hold -0.11
     - -0.11, hold +0.04
   * - global routing
     - 0 overflow, Metal2 60.1%
     - 0 overflow, Metal2 59.8%
   * - repair on the global routes, before
     - -4.12 / -427.02, hold -1.27
     - -2.83 / -317.89, hold -0.67
   * - repair on the global routes, after
     - -0.65 / -43.06, hold -0.02
     - -0.32 / -6.20, hold -0.05
   * - hold buffers after the tree stage / after the repair on the global routes
     - 1,392 / 2,526 cells
     - 1,422 / 2,085 cells (1.24% / 1.78% of cell area)
   * - detailed routing, eleven rounds
     - 148 violations
     - 138 violations, 1 hour 33 minutes
   * - clean passes of the route clean stage
     - 1 (Metal5 short)
     - 1 (Metal3 short, ``net58129`` against ``net55552``)

The worst setup endpoints on the global routes of ``flow_q`` are the
multiply-add's first stage (``u_fma.stage1_merged_carry``,
``u_fma.operand_x``), the operand registers ``u_sequencer.fma_b`` and the
host read data, none worse than -0.32 ns.

The first clean pass took 69 nets in 138 violations and left one short,
which the second and third passes took (2 nets each) and which came back
each time. The diodes of the route clean stage then
went on 235 nets, and their rerouting left 111 violations after its first
clean pass (see Not run or not finished).

Sign-off run
------------

The views were written from ``5_5_routed``, the database after the clean
passes, in a copy of the flow folder (``flow_q2``, ``make finish
FINISH_FROM=5_5_routed``), while the diode passes of ``flow_q`` went on.
That is the database that the stage keeps whenever the diodes' routes leave
more violations than before them.

A first run on commit ``3c97fc3`` found the setup miss in scan shift that
the constraint fix below removed. The run of record is ``signoff run
signoff/hme.toml -j 8 -D flow=flow_q2 --out build/signoff/q2r --record`` on
commit ``6c6a641``::

    SIGNOFF OPEN hme (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two runs differ only in shift-mode setup, which passes in the second.

.. image:: images/routed_fanout_split.png
   :width: 320
   :alt: GDS of flow_q2 after the clean passes of the route clean stage

.. list-table::
   :header-rows: 1

   * - Item
     - ``flow_n`` (last record)
     - ``flow_p`` (committed flow before the fix)
     - ``flow_q2`` (this run)
   * - setup, slow corner
     - -0.832 ns, 108 endpoints, TNS -21.2 ns
     - -0.894 ns, 205 endpoints, TNS -47.3 ns
     - -1.167 ns, 110 endpoints, TNS -21.7 ns
   * - hold, fast / typical / slow corner
     - -0.164 (89) / -0.274 (58) / -0.419 (58) ns
     - -0.169 (60) / -0.206 (27) / -0.264 (23) ns
     - -0.204 (57) / -0.118 (38) / -0.182 (26) ns
   * - setup in shift mode
     - passes
     - passes
     - passes (-0.223 ns on 7 endpoints from ``core_rst_n`` before the constraint fix)
   * - port register skew, slow corner
     - 1.06 ns, 63 of 311 over
     - 0.91 ns, 1 of 311 over
     - 0.57 ns, 36 of 311 over
   * - clock-pin slew, typical
     - 575 ps on 12 pins
     - 609 ps on 5 pins
     - 186 ps on 5 pins
   * - slew / capacitance / fanout over limit
     - 185 / 30 / 0 pins
     - 32 / 0 / 2 pins
     - 36 / 0 / 0 pins
   * - antennas
     - 205 nets
     - 285 nets
     - 235 nets
   * - routing, DRC, LVS, gate-level bench, equivalence
     - pass
     - pass
     - pass
   * - power (workload, typical) / IR drop VDD, VSS
     - 31.0 mW / 0.42%, 0.40%
     - not compared
     - 31.5 mW / 0.24%, 0.40%

Worst setup path (slow corner, extracted)::

    4.276 ^ u_sequencer.g_context[5].u_context.operation[21]$_DFFE_PP_/CLK
    7.663 v place46150/X (sg13g2_buf_4)     456 fF
    8.616 ^ _206765_/Y (sg13g2_o21ai_1)
   11.124 v u_sequencer.fma_b[4]$_DFF_P_/D
   10.411 ^ u_sequencer.fma_b[4]$_DFF_P_/CLK (next edge, 3.233 ns latency)
   -1.167   slack (VIOLATED)

This is the context pick into the operand bus. The launching context
register's clock arrives 1.04 ns after the operand register's, and one
size-4 buffer drives 456 fF of routed wire. The worst hold path at the fast
corner is the reverse case, ``u_host.host_write_mask[23]`` into
``u_sequencer.param_write_mask[23]``, whose capture clock arrives 0.90 ns
after its launch clock. Both come from the spread of register clock
arrivals. On the global routes of ``flow_p``, 592 of 13,340 registers
arrived more than 0.5 ns after the mean of 3.47 ns, the latest at 6.14 ns,
and on its extracted routed wires 609 arrived more than 0.6 ns after the
mean of 3.55 ns, all but ten of them in the coupling unit and the sequencer.
Their branches pass a mouth buffer at each open end of a stack that they
cross, and the routed wires of those mouth nets carry two to three times
their placement estimate (``clkbuf_mouth_22``: 147 fF estimated, 457 fF
extracted).

Constraint fix
--------------

The shift-mode miss runs from ``core_rst_n`` through the bypass of its
synchronizer, which ``test_mode`` selects, and 14 buffer stages of the
reset tree to ``u_sequencer.state_write[0]``, 7.04 ns against the one core
period that bounded both reset pins in both modes. In scan shift only the
25 MHz shift clock captures those resets, so each mode file now sets the
bound (commit ``6c6a641``): one core period in ``func``, unchanged, and one
shift period in ``shift``. The flow times only ``func``, so the database is
unchanged by it.

Trials not kept
---------------

Late registers to the mean, on the global routes (flow folder ``flow_rt``,
from ``flow_p``'s global routes). A new procedure gave each group of
registers, or clock gate standing for its registers, more than 0.4 ns after
the mean of all register clocks a buffer on an earlier net of its branch,
as the port flops' balancing does. Its first pass took the late registers
from 592 to 247 and the latest from 6.14 to 4.13 ns. Setup before the
repair went from -4.12 to -4.34 ns (TNS -427 to -488 ns) and hold from
-1.27 to -0.60 ns, and after the repair the result was -0.95 ns, TNS
-65.7 ns and hold -0.21 ns, against -0.65 ns, -43.1 ns and -0.02 ns without
it. The tree stage's repair had been done against the skew that the
balancing then took away. A second pass loaded the trunks with the first
pass's buffers and left more registers late than before it, and the repair
in the same session stopped on ``EST-0104`` (inconsistent parasitics state)
after the nets had changed under the global-route estimates from Tcl.

Late registers to the mean, in the tree stage before its repair (flow folder
``flow_r``, from ``flow_q``'s placement). One pass moved 428 sinks to 94 new
buffers on the placement estimate, and the late registers went from 309 to
331, with the mean from 3.65 to 3.75 ns. The repair on the global routes
ended at -0.58 ns, TNS -11.8 ns and hold -0.25 ns, against ``flow_q``'s
-0.32, -6.2 and -0.05 ns. The buffer and wire delays that the procedure
assumes (0.30 ns and 0.4 ps/um) miss the load that its buffers add to the
trunk nets.

Hold repair on the routed wires (flow folder ``flow_ph2``, from ``flow_p``'s
``5_5_routed`` with its slow and fast extraction). ``repair_timing -hold``
with every other cell locked found 284 endpoints below its 50 ps margin and
inserted about 300 hold buffers, and stopped at -0.128 ns on
``u_sequencer.fma_b[14]``, where setup allows no more delay. The 617 nets
that it touched were rerouted and left 515 violations after five rounds,
480 of them Metal2 shorts. Two clean passes took 491 nets each and ended
at 515 again, the same symptom as the diodes' routes. A version without
the locking changed 591 cells and rerouted 1,128 nets and was stopped.

Local nets in the clean passes
------------------------------

On the diode database of ``flow_qs`` (123 violations after the diodes'
five rounds), a trial pass took the 111 nets of the violations and also the
408 nets whose pins lie within a 50 um box that comes within 1.5 um of a
violation, and routed the 519 nets again::

    Trial: 111 nets in violations and 408 short nets near them rerouted
    [INFO DRT-0199]   Number of violations = 3093.
    [INFO DRT-0199]   Number of violations = 166.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The clean passes of the route clean stage and of the ECO now take those
local nets as well (``flow/reroute.tcl``, ``remove_local_wires_near``).
The committed stage with this change was then run on a copy of ``flow_q``
(flow folder ``flow_q3``) and did not repeat the trial's result. Its first
clean passes left the same Metal3 short (one violation through three
passes, with 22 and then 11 local nets). The diodes went on 231 nets and
their rounds ended at 103 violations, and the first clean pass with the
local nets (90 nets in violations and 339 around them) ended at 103 again::

    Rerouting: pass 1 of 5_5_final takes 90 nets in 103 router violations and 339 local nets around them
    [INFO DRT-0199]   Number of violations = 103.

The run was stopped in its second pass to land this record, so no
database came from it. Why the same kind of pass cleared the trial's
violations and not these was not found.

ECO on this database
--------------------

``make eco FLOW_WORK=build/flow_q2`` with the committed ECO script, figures
from its log (slow corner setup, hold at 60 ps, transitions against
0.8 ns)::

    ECO before the repair
      setup at the slow corner  -1.167 ns, 110 endpoints below zero
      hold at the fast corner   -0.224 ns, 107 endpoints below zero
      transitions               1417 pins over their limit, worst slack -0.664 ns
    ECO: 36 of 266 gates on short paths slowed by a slower variant
    ECO after the hold repair
      setup at the slow corner  -1.167 ns, 63 endpoints below zero
      hold at the fast corner   0.050 ns, 0 endpoints below zero
      hold at the slow corner   0.108 ns
      transitions               201 pins over their limit, worst slack -0.443 ns
      changed share                          1.01% of instances, limit 4%
      hold buffer share                      2.22% of cell area, limit 10%
    ECO: 2455 nets rerouted for the ECO

Its reroute fell slowly over its first ten rounds and was stopped to land
this record, as on the previous databases::

    28,155  3,315  3,023  2,076  1,862  1,791  1,747  1,718  1,694  1,676

The run never reached its clean passes, so the local nets around the
violations were not tried on it.

Project checks
--------------

``make project-checks FLOW_WORK=build/flow_q2``: the four-state simulation
(17 checks), the layout check, the hold buffer share (1.78% of cell area),
the hold margin (57 endpoints below zero at 40 ps and 106 at the ECO's
60 ps, against 4% of the instances, 10,521) and the scan shift simulation
of all eight chains pass, and each self-test fails on its planted input.
The floorplan check fails on utilization over the L, 65.8% against its
window of 45 to 65%.

Not run or not finished
-----------------------

- The route clean stage of ``flow_q`` ran its diode passes after the views
  of ``flow_q2`` had been written from ``5_5_routed``. Its three clean
  passes after the diodes stayed at 111 violations, so it kept
  ``5_5_routed``, and its own views (``make finish`` in ``flow_q``) come
  from the same database as those of ``flow_q2``::

      Route clean: 235 nets rerouted with antenna diodes
      Route clean: 111 router violations left after the diodes
      Route clean: the database before the diodes is kept

- The diode step was run again on ``5_5_routed`` in a copy (flow folder
  ``flow_qs``, 235 diode nets, 123 violations after its five rounds). Each
  of the first twelve violations in its report is a Metal2 short at a new
  diode cell, between the diode's own net and another net whose wire
  crosses the cell (``ANTENNA_918`` on ``net56236`` against ``_104731_``,
  ``ANTENNA_898`` on ``net49080`` against
  ``u_sequencer.g_context[3].u_context.h0[23]``). Rerouting the two nets of
  each violation gives the same short again, so the neighbours that keep
  their wires leave the pair no other way to the diode's pin. The hold
  repair's shorts were not examined in the same way.
- No repair runs on the routed wires.
- The ECO's reroute on this database was stopped after ten rounds, and the
  ECO's sign-off run has not been made.

2026-12-25 macro clocks ahead of the registers
==============================================

The last run's worst setup paths were the coupling macros' reads, which
missed by 1.51 ns, and a path whose three hold delay cells had been put on
a long wire. This record covers the cause of both in the clock tree, the
change to the tree, the changes made with it to placement, the port
registers' clocks and the route clean stage, and the two routed databases
that followed.

Cause
-----

The read path of the coupling macro in the last run (flow folder
``flow_m``, slow corner, extracted)::

    5.266 ^ u_coupling.u_coupling1.u_macro/A_CLK
   10.874 ^ u_coupling.u_coupling1.u_macro/A_DOUT[29]
   11.207 ^ u_coupling.gen_capture[1].coupling_word[29]$_DFF_P_/D
   10.131 ^ u_coupling.gen_capture[1].coupling_word[29]$_DFF_P_/CLK (next edge)
   -1.513   slack (VIOLATED)

The macro's clock arrived 2.3 ns after its capture flop's. Its clock path
runs through nine ``delaybuf_*`` buffers, which the tree builder inserts to
balance the latency of its branches (``CTS-0036 inserted 179 delay
buffers``). The builder treats a macro clock pin as a branch with no
latency below it and gives it the most delay. After the tree, the stage's
pocket entry then puts a buffer at a stack mouth between chain members that
lie in the channels, so the chain runs back and forth across the east stack
(``delaybuf_97`` at x 1,843 um, ``clkbuf_mouth_14`` at x 1,424 um,
``delaybuf_98`` at x 1,836 um). The mean macro clock arrival was 4.32 ns
against 3.65 ns at the registers (tree stage, slow corner, placement
estimate), the reverse of the plan, which hangs the macros on an earlier
branch.

The option ``-delay_buffer_derate 0`` of the tree builder was tried first.
It left the count at 179, so the balancing that inserts these buffers does
not follow it.

Changes
-------

- ``flow/cts.tcl`` moves each macro clock pin to the net ahead of its delay
  chain and removes the delay buffers that are left without loads (13 pins,
  63 buffers). The macros' mean arrival went to 3.00 ns against 3.65 ns at
  the registers.
- ``flow/port_clocks.tcl`` hangs the port flops that arrive more than
  0.3 ns after the port registers' mean on an earlier net of their own
  branch, through a new buffer at each group's centre. Three passes took
  the latest one from 1.28 ns to 0.14 ns after the mean at the tree stage.
- The placement hook sets each flop that takes a macro data output into
  its D pin just outside that pin (751 flops, all within 33 um after
  legalization, against up to 330 um before).
- The scan enable trees drive their upper levels with ``sg13g2_buf_16``
  instead of ``sg13g2_buf_4``, since those nets ended at 1.8 ns of slew.
- The repair on the global routes runs ``repair_design`` again after the
  timing repair, whose hold cells had left slews of up to 1.69 ns.
- The route clean stage takes the nets of each pass's violations in turn,
  up to three passes, and then inserts antenna diodes on the routed wires,
  routes their nets and cleans again. The ECO script ends with the same
  clean passes.

Two databases were built from the placement of the last run's flow. Flow
folder ``flow_n`` has only the tree change, from the last run's placed
database. Flow folder ``flow_p`` has every change above, from placement on.

Tree and global routes
----------------------

Figures are from the stage logs, setup WNS / TNS and hold WNS in ns at the
worst corner of each stage's estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Last run (``flow_m``)
     - Tree change only (``flow_n``)
     - All changes (``flow_p``)
   * - tree, before repair
     - -1.43, hold -2.88
     - -1.06, hold -1.20
     - -1.30, hold -1.55
   * - tree, after repair
     - -1.28 / -110.88, hold +0.01
     - +0.01 / 0.00, hold +0.04
     - -0.31 / -0.42, hold -0.11
   * - global routing
     - 0 overflow, Metal2 60.4%
     - 0 overflow, Metal2 59.7%
     - 0 overflow, Metal2 60.1%
   * - repair on the global routes, before
     - -3.61 / -282.54, hold -1.01
     - -3.80 / -184.53, hold -0.66
     - -4.12 / -427.02, hold -1.27
   * - repair on the global routes, after
     - -1.26 / -97.93, hold -0.13
     - -0.30 / -4.51, hold +0.05
     - -0.65 / -43.06, hold -0.02
   * - hold buffers after the tree stage
     - 2,720 cells, 2.34% of cell area
     - 1,535 cells, 1.34%
     - 1,392 cells, 1.21%
   * - hold buffers after the repair on the global routes
     - 3,161 cells, 2.67% of cell area
     - 1,874 cells, 1.61%
     - 2,526 cells, 2.14%

Hold buffers are counted in each database by ``scripts/check_hold_share.tcl``.
The message of commit ``3ddf752`` gives 308 hold buffers for the tree stage
of ``flow_n``, which is the count of the repair's last pass in its log
(``RSZ-0032``), not of the database.

The tree stage found 2,868 hold endpoints in ``flow_m``, 1,900 in
``flow_n`` and 1,616 in ``flow_p``. ``flow_p`` nevertheless started its
repairs further behind on both setup and hold, and its tree stage ended
0.107 ns short of hold at ``u_coupling.norton_slot`` (``SCD``). It differs
from ``flow_n`` in four changes at once, and which of them costs the slack
was not isolated. The port flops that move to an earlier net launch their
paths earlier and capture them earlier, which is one candidate.

Detailed routing and route clean
--------------------------------

Both databases were routed for eleven rounds, ``flow_n`` at five threads in
2 hours 12 minutes and ``flow_p`` at eight threads in about 2 hours, side by
side with each other and with other runs.

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 10
   * - ``flow_m`` (last run)
     - 79,724
     - 42,721
     - 38,987
     - 3,688
     - 855
     - 90
   * - ``flow_n``
     - 77,886
     - 40,519
     - 37,938
     - 2,328
     - 886
     - 83
   * - ``flow_p``
     - 86,639
     - 48,577
     - 44,670
     - 4,470
     - 1,190
     - 148

On ``flow_n`` the first clean pass took the 83 violations (44 nets) to 0.
The routed antenna check then found 205 nets, and diodes were inserted on
all of them. Their routing took 1,184 nets off their wires, and the clean
passes after it stopped at 59 violations, most of them Metal2 shorts beside
new diodes::

    Rerouting: pass 1 of 5_5_final takes 57 nets in 58 router violations
    [INFO DRT-0199]   Number of violations = 59.
    Rerouting: pass 2 of 5_5_final takes 58 nets in 59 router violations
    [INFO DRT-0199]   Number of violations = 59.

The same steps on the last run's routed database (a copy in ``flow_m2``)
took the antennas from 208 nets to 24, and 77 violations were left that one
more pass cleared. The stage now keeps the database from before the
diodes when their routes end with violations (commit ``9ba6a64``). The
database of ``flow_n`` was made by the clean passes alone, which is what
that fallback keeps.

Sign-off run
------------

``signoff run signoff/hme.toml -j 6 -D flow=flow_n --out build/signoff/n
--record``, started on commit ``42f97e0``::

    SIGNOFF OPEN hme (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. image:: images/routed_macro_clocks_ahead.png
   :width: 320
   :alt: GDS of flow_n after the route clean stage

.. list-table::
   :header-rows: 1

   * - Item
     - Last run (``flow_m``)
     - This run (``flow_n``)
   * - setup, slow corner
     - -1.52 ns, 268 endpoints, TNS -139.7 ns
     - -0.832 ns, 108 endpoints, TNS -21.2 ns
   * - hold, fast / typical / slow corner
     - -0.187 (63) / -0.172 (43) / -0.227 (38) ns
     - -0.164 (89) / -0.274 (58) / -0.419 (58) ns
   * - port register skew, slow / typical / fast
     - 1.44 / 0.95 / 0.68 ns
     - 1.06 / 0.68 ns / passes
   * - clock-pin slew, typical
     - 518 ps on 10 pins
     - 575 ps on 12 pins
   * - slew over 1.2 ns / capacitance over limit, slow corner
     - 132 / 27 pins
     - 185 / 30 pins
   * - antennas
     - 208 nets
     - 205 nets
   * - routing, DRC, LVS, gate-level bench, equivalence
     - pass
     - pass
   * - power (workload, typical) / IR drop VDD, VSS
     - 32.3 mW / 0.41%, 0.29%
     - 31.0 mW / 0.42%, 0.40%

Worst setup path (slow corner, extracted)::

    4.193 ^ u_sequencer.g_param[1].capture[25]$_DFF_P_/CLK
    4.861 ^ u_sequencer.g_param[1].capture[25]$_DFF_P_/Q
    6.735 ^ fanout58687/X (sg13g2_buf_1)     slew 0.872
    7.892 ^ fanout58685/X (sg13g2_buf_1)
   10.561 ^ u_host.request_read_data[25]$_DFF_P_/D
   -0.832   slack (VIOLATED)

The capture flop's output drives the operand path and the host read
multiplexer through wire buffers and a chain of size-1 and size-2 fanout
buffers. The worst hold paths run from ``u_sequencer.param_enable[2]``
into the scan input of the parameter capture flops, which sit on their own
gated branch. The coupling macros' reads, which were the worst paths of the
last run, no longer appear among the failing endpoints.

Project checks
--------------

``make project-checks FLOW_WORK=build/flow_n``: the four-state simulation
(17 checks), the layout check, the hold buffer share (1.61% of cell area),
the hold margin (89 endpoints below zero at 40 ps and 167 at the ECO's
60 ps, against 4% of the instances, 10,545) and the scan shift simulation
of all eight chains pass, and each self-test fails on its planted input.
The floorplan check fails on utilization over the L, 65.6% against its
window of 45 to 65%.

Not run or not finished
-----------------------

- The database of ``flow_n`` is not one that the committed flow builds from
  a clean checkout. Its placement is the last run's, from the placement
  scripts before commit ``e66cb5f``, its tree stage ran at commit
  ``3ddf752`` before the port flops' balancing was added, its repair on the
  global routes ran before the second slew repair, and its route clean
  stage was the clean passes alone (``exp`` script in the build folder),
  which is what commit ``9ba6a64`` keeps when the diodes' routes leave
  violations.
- ``flow_p``, which the committed flow builds from placement on, was
  routed (148 violations after eleven rounds). The first clean passes left
  one Metal5 short (``net58406`` against
  ``u_sequencer.g_context[0].u_context.param0_word[63]``) through all three
  passes, so the fallback to the database before the diodes did not apply.
  Diodes went on 285 nets (40 nets still broke the rule after them), and
  the clean passes after them stopped at 80 violations. The stage wrote
  ``5_5_clean`` and then stopped with ``invalid command name ".odb"`` at its
  last line; the script had been edited on disk while it ran, and the
  committed script has no such line. The fallback as committed after this run keeps ``5_5_routed``
  instead (one short), and the views were written from it
  (``make finish FINISH_FROM=5_5_routed``).
- No repair runs on the routed wires in either database.

ECO on this database
--------------------

``make eco FLOW_WORK=build/flow_n`` with the committed ECO script, figures
from its log (slow corner setup, fast corner hold at 60 ps)::

    ECO after the hold repair
      setup at the slow corner  -0.485 ns, 50 endpoints below zero
      hold at the fast corner   0.050 ns, 0 endpoints below zero
      transitions               201 pins over their limit, worst slack -0.497 ns
      changed share             1.16% of instances, limit 4%
      hold buffer share         2.11% of cell area, limit 10%
    ECO: 2764 nets rerouted for the ECO

The base's setup at the slow corner was -0.832 ns on the same parasitics,
and the slew repair to 0.8 ns also shortened the worst paths. The reroute
of 2,764 nets was stopped after nine of its twenty rounds, to land this
record, with the violations still falling slowly::

    28,043  3,945  3,701  2,494  2,243  2,135  2,071  2,017  1,997

The same slow fall ended the ECO trial on the previous database, so an
ECO that changes this many nets will need fewer changed nets or its clean
passes (which this run did not reach) to converge. The ECO's sign-off run
was not made.

Sign-off of the committed flow's database
-----------------------------------------

``signoff run signoff/hme.toml -j 12 -D flow=flow_p --out build/signoff/p``
on ``flow_p`` from ``5_5_routed``, without ``--record``::

    SIGNOFF FAIL hme (not signed off): 25 passed; failed: record; open:
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults

The one failure is the record check, since ``runs/signoff.csv`` holds the
record of ``flow_n``. Routing, DRC and LVS pass, so the router's one
remaining Metal5 short is not a short in the GDS or the extracted netlist;
why the router reports it was not looked into.

.. list-table::
   :header-rows: 1

   * - Item
     - ``flow_n`` (tree change only)
     - ``flow_p`` (committed flow)
   * - setup, slow corner
     - -0.832 ns, 108 endpoints, TNS -21.2 ns
     - -0.894 ns, 205 endpoints, TNS -47.3 ns
   * - hold, fast / typical / slow corner
     - -0.164 (89) / -0.274 (58) / -0.419 (58) ns
     - -0.169 (60) / -0.206 (27) / -0.264 (23) ns
   * - port register skew, slow / typical
     - 1.06 ns (63 of 311 over) / 0.68 ns
     - 0.91 ns (1 of 311 over, ``u_sequencer.state_address[3]``) / 0.63 ns
   * - clock-pin slew, typical
     - 575 ps on 12 pins
     - 609 ps on 5 pins
   * - slew / capacitance over limit, slow corner
     - 185 / 30 pins
     - 32 / 0 pins
   * - fanout over 8
     - none
     - 2 tree buffers, ``clkbuf_mouth_13`` (10) and its split copy (11)
   * - antennas
     - 205 nets
     - 285 nets

The capture flops at the macro pins removed every capacitance miss, and the
port flops' balancing left one port register over the skew limit instead of
63. The worst setup path of ``flow_p`` runs from
``u_sequencer.retire_select[1]`` to ``u_sequencer.retire_g[2]``. The fanout
misses come from the port flops' new buffers, which add loads to a mouth
net before the fanout split, and the split halves a net only once.

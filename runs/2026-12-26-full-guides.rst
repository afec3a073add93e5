2026-12-26 full guides and per-layer estimate
=============================================

The routed repair and the ECO had each met their targets on their own
estimates and then lost them in routing: the ECO on the run of record
(``flow_s5a``) went from +0.023 ns of setup on its estimates to -0.398 ns
routed. This record finds the cause with a directed experiment, fixes it in
the rerouting of every stage, and replaces the slow corner's single
estimate factor with one factor a layer. Four databases were built with
the scripts of commits ``c5a51dd`` to ``615789f``:

- ``flow_s5a`` ECO, first routing: the ECO of commit ``3728197`` on the run
  of record, its routing finished from its antenna step's database.
- ``flow_e1``: the ECO of commit ``4a5b3da`` on the same base.
- ``flow_s7``: the placement, tree and global routes of ``flow_s5``, the
  repair on the global routes with the per-layer estimate (commit
  ``c5a51dd``), detailed routing, and the route clean stage and final step
  of commit ``4a5b3da``. This is the new run of record.
- ``flow_e2``: the ECO of commit ``615789f`` on ``flow_s7``.

The ECO's first routing
-----------------------

The first routing of the ECO on ``flow_s5a`` ended with no router
violation, and its sign-off run (``signoff run signoff/hme_eco.toml -D
flow=flow_s5a -D base=flow_s5a``) failed on antennas, slack, clocks and
slews::

    fail setup/func/slow_1p08V_125C: -0.39767 ns (at least 0), ... to u_sequencer.fma_tag[19]$_DFF_P_/D; 15 of 28592 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.054927 ns (at least 0), u_sequencer.g_context[5].u_context.p9[25]$_DFF_P_/Q
         to u_sequencer.g_context[10].u_context.p7[16]$_DFF_P_/SCD; 2 of 28534 endpoints miss
    fail slew/func/typ_1p20V_25C: 411.69 ps (at most 150), u_sequencer.g_context[10].u_context.p7[21]$_DFF_P_/CLK; 12 of 13444 pins over
    fail slew/func/slow_1p08V_125C: 253 pins over; worst place56176/A 1.664 ns (at most 0.8)

Its frozen cells, its changed share (0.38% counted by the sign-off) and its
goals passed. A net-by-net comparison of routed length between the base and
the ECO found 81 nets of unchanged pins that grew by more than 200 um,
41,013 um in all, among them the clock net
``clknet_5_18__leaf_u_sequencer.g_context[10].u_context.second_clock``
(394 um to 1,302 um) behind the hold miss and the clock-pin slew. The
ECO's global route had routed 925 nets::

    Metal2          154485          6208            4.02%
    Total          1720266         44211            2.57%
    [INFO GRT-0014] Routed nets: 925

The global router takes only the nets without wires, and sees the tracks of
the routed nets as free. The guides of the open nets therefore ran through
regions that the finished wires fill, and the detailed router went round
them.

Experiment
----------

On a copy of the base's routed database, the wires of the 40 nets that grew
most in the ECO were removed and the nets routed again in two ways, each
through five rounds of detailed routing: with global routes of the open
nets alone, as every stage had done, and with the guides of one global
route of every net on the same cells, written to a file in a session that
removes all wires first (3 min 56 s of global routing) and read back with
``read_guides``.

========================================= ============ ===========
Routed length of the 40 nets              Total (um)   Violations
========================================= ============ ===========
Base database                             22,897       0
ECO, first routing (with 884 other nets)  49,243       0
Open nets' own global routes              31,448       0
Guides from a global route of every net   22,581       0
========================================= ============ ===========

With the file's guides the clock net came to 409 um and the slew net
``net53592`` to 812 um, against 1,907 um in the base.

Fix
---

``flow/reroute.tcl`` has a new procedure, ``write_full_guides``, which
removes every wire, routes every net globally with the global routing
stage's settings and writes the guides to a file. It runs in a session that
writes no database (the ``guides`` step of ``flow/route_clean.tcl``). The
guides depend only on the cells and their nets, so one file serves every
pass on the same cells. ``route_open_nets`` reads the file and drops the
guides of the nets that keep their wires. The route clean stage writes one
file for the routed database and another after the diodes, which are now
inserted in one session (``_antenna_open``) and routed in the next (the
``route_open`` step). The ECO's repair session writes ``6_repair_open``,
and the guides and route steps take it into ``6_repair_routed`` before the
route clean steps. The ECO no longer holds the nets that pass the fanout
limit only through diodes, since their buffers' wires were held back for
the same detours. The routed repair's own first route still takes the open
nets' global routes alone.

Two other changes went into ``flow_s7``:

- The slow corner's wire estimate takes a factor for each layer. A
  least-squares fit of the slow SPEF of ``flow_s5a`` against the routed
  length per layer of its 12,250 nets of 200 um or more gave 1.14, 1.12,
  1.29 and 2.28 times the kit flow's values on Metal2 to Metal5, against
  one factor of 1.288 before. Metal5 signals run beside the grid's straps.
  Before the repair, the global routes of ``flow_s7`` read -1.15 ns with the
  new estimate, against -1.39 ns for the same database with the old one.
- The antenna diodes aim 10% under the rule's ratio, and a second round
  follows once the first round's routes are clean. Of the 23 nets left on
  ``flow_s5a``, 11 had diodes that were too few and 12 had been broken by
  the reroute after the diodes.

Base: ``flow_s7``
-----------------

The repair on the global routes ended at -0.31 ns (TNS -2.3 ns, 11
endpoints) on the per-layer estimate, against -0.68 ns on ``flow_s5``.
Detailed routing left no violation after its own rounds. The route clean
stage wrote the guides of ``5_route``, needed no clean pass, put diodes on
248 nets in its first round (their route left 92 violations and one more
pass none), and on 5 nets in its second round (26, then 7, 2 and none
after three passes)::

    Route clean: round 1 puts diodes on 248 nets
    Route clean: round 2 puts diodes on 5 nets
    [INFO ANT-0002] Found 0 net violations.
    Route clean: 0 router violations left

The sign-off run (``signoff run signoff/hme.toml -D flow=flow_s7
--record``, scripts of commit ``4a5b3da``) gave ``SIGNOFF FAIL`` only
because the pending rows for antennas and slews had nothing left to cover;
with those rows removed the run is open on setup and clock-pin slew::

    PASS  antenna: 0 nets break an antenna rule
    PASS  slew/func/slow_1p08V_125C: 0 pins over
    fail setup/func/slow_1p08V_125C: -0.13357 ns (at least 0), u_sequencer.g_context[4].u_context.operation[21]$_DFFE_PP_/Q
         to u_sequencer.fma_b[2]$_DFF_P_/D; 6 of 28592 endpoints miss, by 0.5381 ns in all
    fail slew/func/typ_1p20V_25C: 169.08 ps (at most 150), u_fma.out_tag[6]$_DFF_P_/CLK; 5 of 13444 pins over

================================ ======================= =======================
Sign-off figure                  ``flow_s5a``            ``flow_s7``
================================ ======================= =======================
Setup, slow corner               -0.456 ns, 10 endpoints -0.134 ns, 6 endpoints
Setup TNS                        -1.44 ns                -0.54 ns
Hold, fast / typical / slow      +0.089 / +0.151 /       +0.081 / +0.151 /
                                 +0.250 ns               +0.235 ns
Antenna nets                     23                      0
Slew pins over 1.2 ns            50 (worst 1.596 ns)     0
Clock-pin slew, typical          176 ps on 6 pins        169 ps on 5 pins
Port register skew               0.196 ns                0.211 ns
Cell area                        1,881,852 um2           1,876,636 um2
Wire length                      8,946,106 um            8,851,127 um
Power (workload)                 30.16 mW                30.21 mW
IR drop, worse rail              0.069%                  0.069%
================================ ======================= =======================

.. image:: images/routed_guides.png
   :width: 420
   :alt: GDS of flow_s7 on its L-shaped die

The worst setup path is the context pick, as before. It launches from a
context register at 3.533 ns of clock and is captured by the operand
register ``u_sequencer.fma_b[2]`` at 2.830 ns (9.972 - 7.142), so the
tree gives this path 0.70 ns less than the cycle. That spread belongs to
the clock distribution and is left open.

The 20 worst endpoints each way compare the global-route estimate of
``5_1_grt`` with the extraction of the final database (project script
``scripts/report_endpoint_slack.tcl``).

================================ ==================== ====================
Extracted minus estimated slack  ``flow_s5``          ``flow_s7``
================================ ==================== ====================
Setup, 20 worst extracted        up to 0.51 ns worse  -0.22 to +0.46 ns,
                                                      8 within 0.1 ns
Setup, 20 worst estimated        up to 0.96 ns better +0.14 to +0.76 ns
Hold, 20 worst each way          within 0.08 ns       -0.08 to +0.04 ns
================================ ==================== ====================

The estimate now errs on the safe side for setup on most endpoints, but the
exponential unit's table address (``u_exp.table_address``, -0.36 ns
estimated, +0.09 to +0.18 ns extracted) still holds the repair at its
worst endpoint, so C3 stays open.

ECO: ``flow_e1``
----------------

The ECO of commit ``4a5b3da`` on ``flow_s5a`` changed 384 instances, 0.34%
of the base's 112,383 (204 added, 180 resized, none moved), with no macro,
flop or clock tree cell among them. The hold program took three short
paths over six segments and put three delay cells on them. Its repair ended
at +0.011 ns of setup on its estimates. After routing with the new guides
its own report read::

    ECO after routing, on fresh extraction
      setup at the slow corner  -0.141 ns, 4 endpoints below zero
      hold at the fast corner   0.057 ns, 0 endpoints below zero
      hold at the typ  corner   0.123 ns, 0 endpoints below zero
      hold at the slow corner   0.217 ns, 0 endpoints below zero
      transitions               168 pins over their limit, worst slack -0.453 ns

================================ ======================= =======================
ECO sign-off figure (60 ps,      First routing           ``flow_e1``
0.8 ns)                          (``flow_s5a`` ECO)
================================ ======================= =======================
Setup, slow corner               -0.398 ns, 15 endpoints -0.141 ns, 4 endpoints
Hold, fast / typical             -0.055 / -0.001 ns      met at every corner
Antenna nets                     1                       0
Slew pins over 0.8 ns, slow      253 (worst 1.664 ns)    168 (worst 1.253 ns)
Clock-pin slew, typical          412 ps on 12 pins       174 ps on 5 pins
Frozen cells, goals              pass                    pass
================================ ======================= =======================

The project's change check (``make eco-checks`` against ``flow_s5a``)
passes: 267 instances added (the ECO's 204 and the diodes of its route
clean steps) and 180 resized, 0.40% of the base's 112,383, no macro, port,
flop or clock tree cell changed, and hold buffers at 3.09% of the cell area
in both revisions. Its self-test fails on the planted moved flop, resized
clock buffer and 4.50% share, as it must.

The hand-off views of both (``make handoff-base`` on ``flow_s7`` and
``make handoff-eco`` on ``flow_e1``) were written and read back by ``make
check-handoff``: 38 checks passed on each. The project checks (``make
project-checks``) all passed on ``flow_s7``: four-state simulation (17
checks), floorplan (41) and layout (8) checks, hold buffers at 3.10% of
cell area, no hold endpoint below zero at 40 ps or 60 ps, clock skew with
16 of 13,327 registers more than 0.3 ns from the mean, and scan shift
through all eight chains, each with its self-test.

The ECO took 2 h 18 min at six threads, from 13:20 to 15:39, while two
other runs and CI shared the machine. Most of the 168 slew pins are flop
outputs and the gates beside them (``u_coupling.gen_capture[1].norton_word[19]``
and the scan input of the next flop at 1.20 ns), nets that the base had
already left over its own 1.2 ns limit and that the ECO's slew repair did
not buffer. A session on the ECO's final database with its extraction and
the ECO's settings ran ``repair_design`` again: it counted 102 slew
violations where the sign-off counts 168 pins, repaired 96 nets, and left
the net of ``u_coupling.gen_capture[1].norton_word[19]`` (191 fF on a
size-1 flop, 1.20 ns) untouched, so 142 pins stayed over. Why the repair
does not count these nets was not found. In a second session on the same
database, a buffer beside every output still over 0.72 ns
(``eco/slew_buffers.tcl``) took the 168 pins to 11 with 80 buffers, and
the estimated setup stayed at -0.14 ns. ``eco/hme_eco.tcl`` now runs that
step after its slew repair, followed by a second slew repair; it has not
yet run in a whole ``make eco``. On
``flow_s7``, where the repair before routing left no pin over 1.2 ns, the
ECO's repair session counted 276 pins over 0.8 ns before its repair (worst
0.97 ns) and 55 after it, with hold met at 60 ps at every corner before any
hold repair (fast corner +0.061 ns).

ECO on the new base: ``flow_e2``
--------------------------------

The first ECO on ``flow_s7`` (commit ``e2eef4f``) stopped after its setup
repair (+0.015 ns on its estimates, 55 pins left over 0.8 ns) with ``ECO
FAIL: the hold program did not solve``: no path was short at 60 ps, and the
solver refused the empty program. ``eco/hold_lp.py`` now writes an empty
solution in that case (commit ``615789f``), and the ECO ran again from the
start at twelve threads in 1 h 10 min. It changed 304 instances, 0.27% of
the base's 112,097 (162 added, 142 resized), and no path needed hold
delay. Its routing ended with no router violation and no antenna, 10 nets
taking diodes. A sign-off run of the timing, electrical, antenna, frozen
and goal checks only (``--only``, so no sign-off) gave::

    fail setup/func/slow_1p08V_125C: -0.2744 ns (at least 0), u_sequencer.g_context[2].u_context.ready$_SDFF_PN0_/Q
         to u_sequencer.fma_c[14]$_DFF_P_/D; 8 of 28592 endpoints miss, by 0.8748 ns in all
    fail slew/func/slow_1p08V_125C: 89 pins over; worst ANTENNA_737/A 1.298 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 170.26 ps (at most 150), u_fma.out_tag[6]$_DFF_P_/CLK; 5 of 13444 pins over
    PASS  antenna      1 of 1 items passed
    PASS  frozen       5 of 5 items passed

Hold passed at 60 ps at every corner (+0.058, +0.125 and +0.208 ns). The
goals check could not run, since their bench figures come from checks that
the partial run left out. The ECO's setup repair met its estimates, and the
routed result is 0.14 ns worse than the base on the context pick, so the
estimate of the changed nets still misses the extraction there. This run
predates the buffer step for outputs that the slew repair passes over.

Not run or not checked
----------------------

- ``make layout`` from a clean checkout was not run. ``flow_s7`` took its
  placement, tree and global routes from ``flow_s5``, built by the scripts
  of commit ``ab5c3ac``, whose placement and tree stages estimated wires
  with the single factor. A clean build now places and builds the tree on
  the per-layer estimate.
- The routed repair (``make route-repair``) was not run again with the
  guides. Its first route still takes the open nets' global routes alone.
- The ECO on ``flow_s7`` has only a partial sign-off run (see below), so
  its DRC, LVS, bench and hand-off views were not checked.

2026-12-27 Release run of the mended RTL
========================================

``rel6`` is a ``make signoff`` from a clean clone of commit ``7a6e7f7``,
the first commit whose flow removes the repair-buffer chains after the
repair on the global routes (run record 2026-12-27 RTL mends). It ran at
eight threads, the default of ``flow/config.mk``. Its stages through the
repair on the global routes ran at 17:07 to 17:35, and the run was then
stopped. The same clone was moved to commit ``a3be49b``, which changes only
documents and run records, and ``make signoff`` went on from detailed
routing at 17:59, since every stamp up to the repair on the global routes
matched its inputs.

Layout
------

============================== ============ ===================================
Stage                          Ended        Figures
============================== ============ ===================================
Synthesis to the clock tree    17:21        as ``rel3``, 98,523 instances
                                            after placement
Repair on the global routes    17:35        -1.18 to -0.81 ns, then 45 chain
                                            cells removed, routed again and
                                            repaired to -0.20 ns (TNS
                                            -0.84 ns), hold +0.12 ns
Detailed routing               18:32        0 violations, 29 min
Route clean                    19:01        0 router violations after one
                                            pass, diodes on 109 and then 2
                                            nets
Round 1                        19:40        60 cells changed
Round 2                        20:07        12 cells changed
Round 3                        20:08        nothing to repair
Final views and GDS            20:10        ``6_final.gds``
============================== ============ ===================================

Each round's first lines give its reading of the extracted wires of the
database before it::

    Routed repair: before                       (5_5_clean, before round 1)
      setup at the slow corner  0.003 ns, 0 endpoints below zero
      hold at the fast corner   0.099 ns
    Routed repair: 5 clock nets with slow register pins, 0 tree buffers over the fanout limit
    Routed repair: before                       (5_7_clean, before round 2)
      setup at the slow corner  -0.170 ns, 1 endpoints below zero
      hold at the fast corner   0.069 ns
      slews                     11 pins over their limit
    Routed repair: 5_9_clean meets setup, hold, slews and the clock limits, so it passes on unchanged

Round 1 split the five clock nets whose register pins were slow and mended
30 nets over the fanout limit of 8 with 43 buffers, which cost setup
(-0.679 ns on ``u_sequencer.retire_j[14]``) until 14 cells were sized up.
It met +0.157 ns on its estimates, and once routed its buffers left 11 pins
at up to 1.22 ns and the context pick into ``u_sequencer.fma_c[8]`` at
-0.170 ns. Round 2 sized up 4 cells and added 7 buffers, which took that
path to +0.117 ns on its estimates and +0.014 ns routed. Without the chains
of repair buffers the rounds converged, where on ``rel3`` they had not.

============================== ============ ============ ============ ============
Round's own reading            route clean  round 1      round 2      round 3
============================== ============ ============ ============ ============
Setup, slow corner             +0.003 ns    -0.170 ns    +0.014 ns    (no change)
Hold, fast corner              +0.099 ns    +0.069 ns    +0.071 ns
Slew pins over 1.2 ns          0            11           0
Clock nets with slow pins      5            0            0
============================== ============ ============ ============ ============

The route clean database was also taken to GDS (``make finish
FINISH_FROM=5_5_clean``, flow folder ``rel6_clean``) and given a sign-off
run of antennas, parasitics, slack, clocks and electrical checks. Only the
clock-pin slew failed there::

    FAIL  clocks       14 of 16 items passed, 479 s
            fail slew/func/typ_1p20V_25C: 184.09 ps (at most 150), u_fma.stage3_tag[36]$_DFF_P_/CLK; 5 of 13445 pins over
    figures: period_ns=7.142 setup_slack_ns=0.002667 hold_slack_ns=0.099462

.. image:: images/release_base.png
   :width: 480
   :alt: GDS of the base of rel6 on its L-shaped die

The picture is the base's ``6_final.gds``, drawn by
``scripts/render_gds.py``.

Sign-off of the base
--------------------

Inside the clone, ``make signoff`` ran ``signoff run signoff/hme.toml``
after the ECO had stopped (see below). Every check passed except
``record``, because the figures had moved from those of the earlier base
of record, and ``lock`` had nothing to compare, since the clone has no lock
folder beside it::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 1.8399e+06, recorded as 1.8777e+06 (within 3.76e+04)
            fail excepted_endpoints: 1722, recorded as 1804 (within 0.02)
            fail power_mw: 30.951, recorded as 30.233 (within 0.605)
            fail wire_length_um: 8.2918e+06, recorded as 8.8617e+06 (within 1.77e+05)
    SIGNOFF FAIL hme (not signed off): 28 passed; failed: record

That run was stopped at the ECO's sign-off. The base was then signed off
from the working checkout at the same commit, where the lock is compared,
with the clone's flow folder linked as ``build/rel6``::

    signoff run signoff/hme.toml -j 6 -D flow=rel6 --record --out build/signoff/hme_rel6
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  drc          3 of 3 items passed, 926 s
    PASS  lvs          12 of 12 items passed, 842 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.8399e+06 wire_length_um=8.2918e+06 power_mw=30.951 period_ns=7.142 setup_slack_ns=0.01446 hold_slack_ns=0.071408 ...
    SIGNOFF PASS hme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make project-checks`` in the clone passed every check, and each check's
bad-input run failed as it must:

================================ =============================================
Check                            Result on the base of ``rel6``
================================ =============================================
``fourstate``                    17 checks pass
``check-floorplan``              41 checks pass
``check-layout``                 8 checks pass
``check-hold-share``             hold buffers 3.37% of the cell area
``hold-margin``                  worst +0.071 ns at 40 ps and +0.051 ns at
                                 60 ps, 0 endpoints below zero
``scan-shift``                   8 chains, 4,096 bits each after 1,680 cycles
``clock-skew``                   18 of 13,328 core_clk registers more than
                                 0.3 ns from the mean, insertion 2.932 to
                                 3.598 ns, port registers within 0.206 ns
``check-eco-sdc``                2 files
================================ =============================================

ECO revision
------------

The ECO stopped in its first session, since the machine's Python had no
scipy for the hold program::

    ModuleNotFoundError: No module named 'scipy'
    ECO FAIL: the hold program did not solve

scipy 1.17.1 was installed from PyPI with pip, and the ECO was run again in
the clone at eight threads, with its stage stamp written by the same
commands as in ``make signoff``, while the base's sign-off ran beside it.

The first ``make eco`` (flow of commit ``a3be49b``) ran from 20:14 to
22:05, when it was stopped in its third round:

============================== ============ ============ ============
ECO reading, slow and fast     before       round 1      round 2
                               the repair   routed       routed
============================== ============ ============ ============
Setup, slow corner             +0.014 ns    +0.182 ns    +0.174 ns
Hold at 60 ps, fast corner     +0.051 ns    +0.051 ns    +0.051 ns
Pins over 0.8 ns               336          17           7
============================== ============ ============ ============

The base met hold at 60 ps already, so the hold program found one short
path over two segments and inserted one delay cell. The first round changed
0.31% of the instances (191 added, 153 resized) and the second 0.02%. After
the second round 7 pins were still over 0.8 ns, and the third round runs
the same steps as the second, so it was stopped::

    place49807/A                            0.80    0.94   -0.14 (VIOLATED)
    ANTENNA_822/A                           0.80    0.94   -0.14 (VIOLATED)
    ...
    _161424_/A2                             0.80    0.89   -0.09 (VIOLATED)

All seven are loads of ``net55160``, which runs from ``wire55161``, an
``sg13g2_buf_8`` at (304, 967) um, to a buffer near it and to seven loads
about 400 um to the south-west at (137 to 142, 564 to 790) um, four of them
antenna diodes. The driver's own slew is within the limit, so the ECO's
buffers on slow outputs passed it over, and the tool's slew repair left the
net as it was in both rounds. Commit ``bac5c08`` adds a step to both ECO
rounds that moves the loads over the limit of such a net to a
``sg13g2_buf_4`` at their centre. In a scratch session on the second
round's database the step found 2 nets at the margin's 0.72 ns and took
9 s.

The clone was moved to ``bac5c08`` and ``make eco`` was started again at
22:06 on the same base. In its first session the new step added 67
buffers, and the estimates read no pin over the limit::

    ECO: 40 buffers on outputs over 0.72 ns that the slew repair passed over
    ECO: 67 buffers among loads over 0.72 ns on nets whose drivers are within it
    ECO after the slew repair
      setup at the slow corner  0.185 ns, 0 endpoints below zero
      hold at the fast corner   0.029 ns, 0 endpoints below zero
      transitions               0 pins over their limit, worst slack 0.080 ns
      changed share                            0.38% of instances, limit 4%
      hold buffer share                        3.36% of cell area, limit 10%

It ended at 23:40, in 1 h 34 min at eight threads. The first round added
258 cells (the new step's buffers, the diodes and one delay cell of the
hold program) and resized 153, 0.38% of the base's instances. Its changed
nets routed with 486 router violations, which three clean passes took to
none, and diodes went on 8 nets. It then read +0.119 ns of setup and
+0.050 ns of hold at 60 ps, with 4 pins over 0.8 ns, all on the net of the
flop ``u_sequencer.g_param[1].capture[61]``, whose own output read
0.96 ns, and two buffers over the fanout limit of 8 (``load_slew61046`` at
10 and ``fanout60848`` at 9). The second round added 23 cells (4 on slow
outputs and 5 among far loads) and resized 11, 0.03%, and its result
routed clean after one pass, with diodes on 2 nets. The third round found
nothing to change:

============================== ============ ============ ============
ECO reading on extracted wires before        round 1      round 2
                               the repair   routed       routed
============================== ============ ============ ============
Setup, slow corner             +0.014 ns    +0.119 ns    +0.166 ns
Hold at 60 ps, fast corner     +0.051 ns    +0.050 ns    +0.071 ns
Hold at 60 ps, typical corner  +0.110 ns    +0.107 ns    +0.146 ns
Hold at 60 ps, slow corner     +0.244 ns    +0.239 ns    +0.261 ns
Pins over 0.8 ns               336          4            0
============================== ============ ============ ============

The ECO was signed off from the working checkout against the base::

    signoff run signoff/hme_eco.toml -j 8 -D flow=rel6 -D base=rel6 --record --out build/signoff/hme_eco_rel6
    PASS  electrical   19 of 19 items passed, 236 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  frozen       5 of 5 items passed, 309 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.16599 hold_slack_ns=0.071451 ... eco_changed_share=0.0048483 eco_cells_added=281 eco_cells_resized=164 eco_cells_moved=85
    SIGNOFF PASS hme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst transition is 0.771 ns at ``_192542_/B``. ``make eco-checks`` in
the clone passed (298 cells added and 164 resized of the base's 109,312,
0.42%, no macro, flop, port or clock tree cell changed, hold buffers 3.36%
of the cell area, and the shift simulation through every chain of the ECO's
netlist), and its bad-input run failed as it must. ``make handoff-eco``
wrote the ECO's views, and ``make check-handoff`` passed its 38 checks on
them.

No single ``make signoff`` made both revisions. The base comes from the
flow of ``7a6e7f7`` and the ECO from that of ``bac5c08``, and the stamps of
every layout stage take the digest of both the flow and the ECO scripts, so
a ``make signoff`` of ``bac5c08`` would lay out the base again. The base's
stages do not call the new step, but that run has not been made.

What was not run
----------------

``make handoff-base`` in the clone wrote the base's views, and
``make check-handoff`` passed its 38 checks on them. CI passed on commit
``bac5c08`` in a fresh clone with an empty HOME in 16 minutes, while the
ECO ran beside it. It was not run on the commit that records this run,
which changes documents, run records and ``scripts/report_port_timing.tcl``
only. That script gave the port path slacks of the integration notes on the
base's ``6_final.odb`` and ``6_final_slow.spef``. In its session
``set_timing_derate`` changed no slack, so its figures have no derate.

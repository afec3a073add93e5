2026-12-26 routed repair and calibrated estimates
=================================================

The run of record before this one (2026-12-26 clock distribution, flow
folder ``flow_s4``) met every router and tree target but missed setup by
0.765 ns on 67 endpoints and hold by 0.074 ns on 19, with 71 slew pins and
16 clock pins over their limits. The repair before routing had seen
-0.27 ns, and nothing repaired the routed wires. This record covers two
changes, each judged on the extracted wires: a routed repair stage in
``make layout``, and a wire estimate calibrated to the extraction. Two
databases were built:

- ``flow_r1``: the cleaned routed database of ``flow_s4`` (``5_5_clean``)
  taken through the new routed repair, the first trial of the stage.
- ``flow_s5``: the placement and tree of ``flow_s4``, the repair on the
  global routes with the calibrated estimate and a hold margin of 150 ps,
  then detailed routing, the route clean stage, the routed repair and the
  final step, all with the committed scripts. This is the new run of
  record.

Diagnosis
---------

The estimate that the repair before routing used was scaled to the
sign-off's corners but otherwise nominal. On ``flow_s4`` the nets that the
global routes put over 30 fF extracted at 1.07 to 1.21 times their
estimate (run record 2026-12-26 clock distribution), so every long path
was repaired against too little wire. Short nets extract below their
estimate, so hold was repaired against too much, and the margin of 50 ps
left 19 endpoints below zero.

The clock-pin slews came from leaf nets of the tree builder that join a few
registers far from the rest. A session on ``flow_s4`` listed the register
clock pins over 0.2 ns at the slow corner, for example::

    SEQPIN u_fma.stage2_tag[2]$_DFF_P_/CLK 0.355 net clknet_5_8_0_u_fma.stage2_clock
    SEQPIN u_fma.stage3_tag[7]$_DFF_P_/CLK 0.320 net clknet_4_8__leaf_u_fma.stage3_clock
    SEQPIN u_coupling.norton_write_g[10]$_DFF_P_/CLK 0.271 net clknet_3_3_0_u_coupling.norton_g_clock

``clknet_5_8_0_u_fma.stage2_clock`` has its buffer at y = 1,115 um, two
loads at y = 1,686 to 1,690 um and four at y = 435 to 491 um. A slow pin of
0.355 ns read 257 ps at the typical corner in the sign-off, against 150 ps.

Fix
---

``flow/route_repair.tcl`` (``make route-repair``, now part of ``make
layout``) extracts the cleaned database in a session of its own, repairs
slews, setup and hold on the extracted wires with placement estimates for
the nets that it changes, legalizes the changed cells with every other
cell locked, and routes their nets and every net whose Metal1 or Metal2
crosses them in one detailed route. The route clean passes then take its
violations, diodes and fill (``5_6_repair`` into ``5_7``). The same stage
splits each clock net whose register pins see more than 0.19 ns at the slow
corner: a copy of its buffer on the same input drives the farther of two
clusters of its loads. The split comes after the timing repair, which
stopped with ``EST-0104 inconsistent parasitics state`` when the nets had
been split before it.

``flow/wire_rc.tcl`` now estimates the slow corner at 1.288 times the
nominal capacitance (1.12 for the corner and 1.15 for the long nets'
excess), and the repair before routing aims at 150 ps of hold.

Results
-------

The first trial, ``flow_r1``, read well on its own estimates and badly once
routed. The repair session printed::

    Routed repair: before
      setup at the slow corner  -0.765 ns, 67 endpoints below zero
      hold at the fast corner   -0.074 ns
      slews                     71 pins over their limit
    Routed repair: after the repair, with changed nets estimated
      setup at the slow corner  0.020 ns, 0 endpoints below zero
      hold at the fast corner   0.030 ns
      slews                     13 pins over their limit
    Routed repair: 306 cells added, resized or moved, 6 removed; 697 nets rerouted for them and 1356 nets that cross them

Its detailed route went from 22,768 violations to 334 in six rounds and
then stayed at 321 for ten more (25 minutes); two clean passes took them to
none. The final report of ``flow_r1`` read -2.28 ns of setup (TNS
-46.64 ns) and slews up to 2.48 ns. A comparison of every net's routed
length before and after the stage found the cause::

    total flow_s4 8,968,339 um, flow_r1 9,098,085 um
    nets that changed length: 2,351
    span up to 50 um:    570 nets, +836 um
    span 50 to 200 um:   893 nets, +9,385 um
    span over 200 um:    888 nets, +78,381 um
    net48554    590.0 ->  2911.2 um
    net47853    565.3 ->  2303.3 um

Long nets that were routed again among the fixed wires of a finished
database detoured by up to four times their length. Most of them were only
neighbours of a changed cell, taken by the halo that the diodes needed. The
repair had also split 32 nets that pass the fanout limit only through their
antenna diodes, with ``sg13g2_buf_1`` cells up to 400 um from their loads.
The ECO, which routes its changes the same way, showed the same effect on
``flow_s4``: 6,814 nets routed again, 0.5 m more wire, and setup from
-0.111 ns estimated to -2.898 ns extracted.

``flow_s5`` changed far less. Its extracted wires before the routed repair
already read -0.456 ns (10 endpoints, TNS -1.44 ns) and +0.089 ns of hold,
and the repair changed 84 cells. The stage still left it worse (-0.70 ns,
hold -0.10 ns): two clock nets above the split leaf nets, routed again on
Metal4 and Metal5 alone, grew from 232 um and 159 um to 1,724 um and
1,368 um. The run of record is therefore ``flow_s5a``, the same database
finished from ``5_5_clean`` before the routed repair (``make finish
FINISH_FROM=5_5_clean``).

Three fixes followed in the rerouting procedures: only nets whose pins lie
within 50 um are taken as neighbours of a new cell, nets over the fanout
limit only through diodes are held during the repairs, and rerouted clock
nets may use every signal layer. The third trial, ``flow_s6``, took
``flow_s5a``'s cleaned database through the stage with those fixes. It
changed 34 cells and rerouted 109 of their nets and 35 neighbours, and
routed clean, but its final report read -0.79 ns of setup and -0.19 ns of
hold. The same two clock nets grew again, from 232 um to 1,730 um and from
159 um to 1,364 um, with every layer open to them, so the layers were not
the cause; the cause was not found::

    total flow_s5a 9,128,151 um, flow_s6 9,134,210 um
    clknet_3_6_0_u_fma.stage4_clock       231.5 ->  1729.8 um
    clknet_4_4_0_u_sequencer.g_context[10].u_context.second_clock   159.2 ->  1363.8 um

After three trials, each changing less than the one before, the routed
repair is taken out of ``make layout``, and the final views come from the
route clean stage. The stage and its fixes stay for ``make route-repair``.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 worst setup and hold endpoints of ``flow_s5`` on its extracted wires
(``scripts/report_endpoint_slack.tcl`` on ``5_5_clean`` with its slow and
fast extraction), against the same endpoints on the calibrated global-route
estimate that the repair used (``5_1_grt``), in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Global routes
     - Extracted
     - Difference
   * - setup
     - ``u_sequencer.fma_a[8]$_DFF_P_/D``
     - 0.052
     - -0.456
     - -0.508
   * - setup
     - ``u_sequencer.fma_b[2]$_DFF_P_/D``
     - -0.469
     - -0.298
     - +0.171
   * - setup
     - ``u_sequencer.fma_a[18]$_DFF_P_/D``
     - 0.061
     - -0.182
     - -0.243
   * - setup
     - ``u_sequencer.fma_a[31]$_DFF_P_/D``
     - 0.109
     - -0.125
     - -0.234
   * - setup
     - ``u_sequencer.fma_b[3]$_DFF_P_/D``
     - -0.005
     - -0.125
     - -0.120
   * - setup
     - ``u_sequencer.fma_c[4]$_DFF_P_/D``
     - 0.063
     - -0.106
     - -0.169
   * - setup
     - ``u_sequencer.fma_a[26]$_DFF_P_/D``
     - 0.154
     - -0.098
     - -0.252
   * - setup
     - ``u_sequencer.state_write_data[59]$_DFF_P_/D``
     - 0.128
     - -0.025
     - -0.153
   * - setup
     - ``u_sequencer.fma_a[1]$_DFF_P_/D``
     - 0.102
     - -0.015
     - -0.117
   * - setup
     - ``u_sequencer.fma_tag[19]$_DFF_P_/D``
     - 0.031
     - -0.011
     - -0.042
   * - setup
     - ``u_sequencer.fma_c[17]$_DFF_P_/D``
     - 0.220
     - 0.000
     - -0.220
   * - setup
     - ``u_sequencer.fma_b[1]$_DFF_P_/D``
     - 0.071
     - 0.001
     - -0.070
   * - setup
     - ``u_sequencer.fma_tag[10]$_DFF_P_/D``
     - 0.122
     - 0.022
     - -0.100
   * - setup
     - ``u_sequencer.fma_c[9]$_DFF_P_/D``
     - 0.476
     - 0.023
     - -0.453
   * - setup
     - ``u_sequencer.retire_g[7]$_DFFE_PP_/D``
     - 0.170
     - 0.033
     - -0.137
   * - setup
     - ``u_sequencer.fma_b[18]$_DFF_P_/D``
     - 0.173
     - 0.040
     - -0.133
   * - setup
     - ``u_sequencer.fma_b[9]$_DFF_P_/D``
     - 0.047
     - 0.041
     - -0.006
   * - setup
     - ``u_sequencer.fma_b[5]$_DFF_P_/D``
     - -0.014
     - 0.044
     - +0.058
   * - setup
     - ``u_sequencer.fma_a[29]$_DFF_P_/D``
     - 0.568
     - 0.057
     - -0.511
   * - setup
     - ``u_sequencer.fma_b[12]$_DFF_P_/D``
     - 0.132
     - 0.066
     - -0.066
   * - hold
     - ``u_fma.out_tag[35]$_DFF_P_/SCD``
     - 0.165
     - 0.089
     - -0.076
   * - hold
     - ``u_exp.host_stage[2]$_SDFF_PN0_/SCD``
     - 0.162
     - 0.100
     - -0.062
   * - hold
     - ``u_divide.stage_valid[3]$_SDFF_PN0_/SCD``
     - 0.154
     - 0.103
     - -0.051
   * - hold
     - ``u_fma.out_tag[26]$_DFF_P_/SCD``
     - 0.176
     - 0.107
     - -0.069
   * - hold
     - ``u_port.u_volt_buffer.skid_valid$_SDFFE_PP0P_/SCD``
     - 0.181
     - 0.110
     - -0.071
   * - hold
     - ``u_coupling.a_s2_tag[9]$_DFF_P_/SCD``
     - 0.168
     - 0.113
     - -0.055
   * - hold
     - ``u_fma.out_tag[40]$_DFF_P_/SCD``
     - 0.180
     - 0.115
     - -0.065
   * - hold
     - ``u_divide.stage_valid[8]$_SDFF_PN0_/SCD``
     - 0.164
     - 0.115
     - -0.049
   * - hold
     - ``u_sequencer.g_context[10].u_context.q[9]$_DFF_P_/SCD``
     - 0.160
     - 0.116
     - -0.044
   * - hold
     - ``u_sequencer.g_context[1].u_context.current[9]$_DFF_P_/SCD``
     - 0.165
     - 0.118
     - -0.047
   * - hold
     - ``u_sequencer.state_write_data[41]$_DFF_P_/SCD``
     - 0.182
     - 0.119
     - -0.063
   * - hold
     - ``u_sequencer.g_context[8].u_context.p3[18]$_DFF_P_/SCD``
     - 0.167
     - 0.119
     - -0.048
   * - hold
     - ``u_coupling.a_s1_tag[9]$_SDFF_PP1_/SCD``
     - 0.169
     - 0.121
     - -0.048
   * - hold
     - ``u_divide.stage_valid[1]$_SDFF_PN0_/SCD``
     - 0.175
     - 0.121
     - -0.054
   * - hold
     - ``u_sequencer.state_write_data[30]$_DFF_P_/SCD``
     - 0.174
     - 0.122
     - -0.052
   * - hold
     - ``u_coupling.u_coupling1.u_macro/A_DIN[23]``
     - 0.157
     - 0.124
     - -0.033
   * - hold
     - ``u_sequencer.fma_tag[35]$_DFF_P_/SCD``
     - 0.172
     - 0.125
     - -0.047
   * - hold
     - ``u_exp.stage6_exponent[5]$_DFF_P_/D``
     - 0.154
     - 0.125
     - -0.029
   * - hold
     - ``u_sequencer.g_context[10].u_context.q[25]$_DFF_P_/SCD``
     - 0.172
     - 0.125
     - -0.047
   * - hold
     - ``u_sequencer.g_context[7].u_context.p10[18]$_DFF_P_/SCD``
     - 0.164
     - 0.125
     - -0.039

Hold agrees within 0.08 ns. Setup does not: the sequencer's operand
registers read up to 0.51 ns worse extracted, while the 20 worst endpoints
on the global routes (the exponential unit's table address, from -0.682 ns)
read 0.57 to 0.96 ns better extracted. One scale for every net cannot serve
both, so C3 stays open; the routed repair was meant to close the rest.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_s4`` (before)
     - ``flow_s5a`` (run of record)
   * - setup, slow corner (WNS, endpoints, TNS)
     - -0.765 ns, 67, -16.08 ns
     - -0.456 ns, 10, -1.44 ns
   * - hold, fast / typical / slow
     - -0.074 / -0.085 / -0.124 ns
     - met at every corner
   * - clock-pin slew, typical corner
     - 257 ps on 16 pins
     - 176 ps on 6 pins
   * - slews over 1.2 ns, slow corner
     - 71 pins (worst 1.834 ns)
     - 50 pins (worst 1.596 ns)
   * - antenna nets
     - 13
     - 23 (ratios 208 to 231 against 200)
   * - router violations
     - 0
     - 0

The GDS of ``flow_s5a``, rendered by ``scripts/render_gds.py``:

.. image:: images/routed_calibrated.png
   :width: 480

ECO revision on the run of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` ran on ``flow_s5a`` with the hold program (the plan's ECO
revision section), its own hold margin of 50 ps and the rerouting fixes
above. Its repair session printed::

    ECO before the repair
      setup at the slow corner  -0.456 ns, 10 endpoints below zero
      hold at the fast corner   0.069 ns, 0 endpoints below zero
      hold at the typ  corner   0.131 ns, 0 endpoints below zero
      hold at the slow corner   0.230 ns, 0 endpoints below zero
      transitions               675 pins over their limit, worst slack -0.796 ns
    ECO after the setup repair
      setup at the slow corner  0.023 ns, 0 endpoints below zero
      hold at the fast corner   0.043 ns, 0 endpoints below zero
      transitions               126 pins over their limit, worst slack -0.796 ns
    Hold program: 2 segments take delay, 0.000 ns by resizing and 0.026 ns by delay cells, cost 0.103
      added 172, resized 180, moved 0, removed 0
      changed share                          0.31% of instances, limit 4%
      hold buffer share                      3.09% of cell area, limit 10%
      macros, flops and tree cells changed   0

The base already holds 60 ps of hold uncertainty, so the hold program had
two short paths and its delay cells fixed no endpoint below zero. The slew
repair left 126 pins over 0.8 ns, the worst at ``place56176/A`` (1.596 ns),
on nets that it could not buffer. The first two trials of the program's
factor measurement failed on this base: once with no gate on the short
paths, and once with OpenSTA stopping on signal 11 when other hold paths
were walked for gates, so the factors measured on ``flow_s4`` are used
where no segment is a gate. Before that, on ``flow_s4``, the program had 943
segments and 597 path rows, solved in 0.02 s, and its 429 delay cells and 29
resizes fixed 49 of the 51 endpoints below zero; that ECO's routed result
missed setup by 2.898 ns, because 6,814 nets were routed again.

The session routed 732 changed nets and 193 local neighbours once (398
violations left after eight rounds), two clean passes took them to none,
and 36 nets took diodes (8 violations left). The clean passes after the
diodes were still running (239 violations after the first round of the
first pass) when the runs were stopped to land this work, so the ECO has no
routed figures, no final views and no sign-off run yet.

Hand-off
~~~~~~~~

``make handoff-base`` on ``flow_s5a`` wrote the base's views and its check
read them back::

    112383 instances with signal pins, 249 ports, box 2292.48 by 2292.36 um, notch from (1146.24, 1146.18)
    ok    hme.v holds 112383 instances, the database 112383 with signal pins
    HANDOFF CHECK PASS: 38 checks



Not done or not met
-------------------

- Setup misses by 0.456 ns on 10 endpoints of the sequencer's operand
  registers, and 50 pins exceed 1.2 ns of slew.
- 23 antenna nets remain after one round of routed diodes; the route clean
  stage runs the antenna repair once.
- The clock nets are not routed ahead of the signal nets.
- The calibrated estimate is pessimistic in the exponential unit and
  optimistic in the sequencer, so the repair before routing works on the
  wrong endpoints in part.
- The routed repair made each of its three trial databases worse; the
  detour of two rerouted clock nets in the third is not explained.
- The ECO on ``flow_s5a`` left 126 pins over 0.8 ns on its estimates, and
  its routing, final views, ``make eco-signoff``, ``make check-eco-changes``
  on its result and ``make handoff-eco`` were not run to the end.
- No sign-off run was made of ``flow_r1``, ``flow_s5`` or ``flow_s6``; their
  figures are the flow's own final reports.

2026-12-27 RTL mends and a new layout
=====================================

Two faults were found in the RTL after the base and the ECO revision had
passed the sign-off command on their runs of record (``flow_s10`` and
``flow_e5``). Both are mended in commit ``588880e``, the bench tests each of
them (commit ``8d32300``), and the base is laid out again from the mended
RTL with a clean ``make layout``. This record gives the faults, the tests
before and after the mends, and the layout run.

Limb state read across the bank flip
------------------------------------

A host read that the sequencer starts with ``host_go`` enables the macro of
the bank that ``state_bank`` selects in that cycle. The bank's capture
register loads two cycles later, and ``host_done`` hands ``state_word`` to
the host registers one cycle after that. ``state_word`` chose the capture
register by the ``state_bank`` of the answer cycle, so a read in flight when
the solver port flipped the bank was answered from the other bank's capture
register, which still held the last word that its macro had read. With
back-to-back reads this happened about once a step, at every core count.
Reads of the winding state and of the Norton outputs were correct, because
the coupling unit carries the bank with each host read.

The sequencer now keeps the bank whose capture register was loaded last
(``state_capture_bank``) and answers from it. The contexts' state loads go
through the same select. They never straddle a flip, since the flip follows
the step's last retire.

The test is part of the bench's ``collide`` run. A lead-in step gives the
cycle of the last Norton beat, and host reads of the limb state are then
issued from 30 to 22 cycles before it, one core cycle apart and one step
each, at 8 cores and twice at 1 core, with an active limb and one outside
the active core. Each answer must equal the word as read before the step or
after it.

Fabric reset and the bridge's request fields
--------------------------------------------

The bridge cleared its four request field registers (direction, address,
write data and byte mask) asynchronously from ``fab_reset_n``. The core side
sees the request through a two-flop synchronizer without reset, so it still
sees the request for up to three ``core_clk`` edges after ``fab_rst_n``
falls, and the host registers can capture the fields in that time. A reset
near the capture edge could therefore take some field bits old and some
cleared, and the core could perform a write to another address with partly
cleared data. A zero-delay simulation shows only the orderly cases.

The field registers are loaded on every request before it rises, so they
now have no reset. An assertion in the bridge fires whenever a field
changes while the core side sees the request. The test is part of the
bench's ``bridge`` run: a fabric reset of 4 ``fab_clk`` cycles is swept in
quarter core cycles from 25.0 to 64.3 ns into a write of ``0x4`` to
``STATUS``, which clears an armed overrun, and the write must be performed
whole or not at all.

Tests before and after
----------------------

The bench of commit ``8d32300`` on the RTL before the mends (commit
``2127d93`` with the bridge's assertion added, ``tb/run_bench.sh``)::

    FAIL test=collide,seed=3: ERROR [410000 ns, core cycle 57534] limb state read at 107c issued 1320 cycles after the strobe at 8 cores: c2adb1ac, expected 3fb6a397 or 3fb647ed
    FAIL test=reset_fab,seed=4: [219649000] %Error: hme_bridge.sv:137: Assertion failed in hme_tb.dut.u_bridge: 'assert' failed.
    FAIL test=bridge,seed=6: [226598000] %Error: hme_bridge.sv:137: Assertion failed in hme_tb.dut.u_bridge: 'assert' failed.
    9 passed, 3 failed in 31 s

In ``reset_fab`` an existing fabric reset, 593 cycles after a strobe,
already trips the assertion. In ``bridge`` the first failing point is the
reset 37.495 ns into the write, the first point at which the core sees the
request. Before the mend the bank-flip reads failed at offsets 1,319 to
1,321 after the strobe at 8 cores and 374 to 376 at 1 core.

On the mended RTL all twelve runs pass in 30 s. The reset sweep performs the
write at 16 points and drops it at 7, and the bank-flip answers change from
the old bank to the new one between offsets 1,321 and 1,322 at 8 cores and
376 and 377 at 1 core.

The sweeps also showed a fault in the bench's own AHB master, which drove
an address phase through a fabric reset that fell just before its address
edge. The slave then performed a write with stale data after the release.
The master now ends such a transfer without driving the bus, as AHB-Lite
asks of a master while ``fab_rst_n`` is low.

Layout of the mended RTL
------------------------

``flow_s10`` and ``flow_e5`` were made on the RTL before the mends, and
their databases are no longer on the build machine, so an ECO of the base
could not be used for the mends. The base is laid out again by ``make model
kept-layout`` (the layout part of ``make signoff``) at eight threads, in a
clone of commit ``588880e`` (run ``rel3``). Its build folder keeps the stage
stamps, and the commits after ``588880e`` change only the bench and the
documents, which are not among the stages' inputs.

The run started at 12:55 and reached the route clean stage's database at
15:22, with these figures from its own logs:

============================== ============ ===================================
Stage                          Ended        Figures
============================== ============ ===================================
Synthesis                      12:58        2,790,059 um2 in its area report
Placement                      13:08        98,523 instances
Clock tree and its repair      13:19        setup +0.048 ns (margin 0.05),
                                            hold +0.150 ns
Global routing                 13:26        no overflow after extra iterations
Repair on the global routes    13:38        setup -1.18 to -0.81 ns (TNS
                                            -342.5 to -3.9 ns), hold +0.15 ns
Detailed routing               14:49        0 violations, 1 h 05 min
Route clean                    15:22        diodes on 179 nets, then on 4;
                                            setup -0.468 ns (9 endpoints),
                                            hold +0.080 ns, 0 slew pins
============================== ============ ===================================

The route clean figures are the first routed repair round's own reading of
the extracted wires. That round then repaired setup to +0.079 ns on its
estimates (worst endpoint ``u_coupling.u_lane_a.out_result[5]``, short of
its 150 ps margin), split four clock nets with slow register pins, and
changed 133 cells.

Sign-off reading of the route clean database
--------------------------------------------

A copy of the route clean database was taken to GDS (``make finish
FINISH_FROM=5_5_clean``, flow folder ``rel3_clean``) and given a sign-off
run of antennas, parasitics, slack, clocks and electrical checks only::

    FAIL  antenna      0 of 1 items passed, 65 s
            fail nets: 2 nets break an antenna rule: net51024 on Metal2 at u_sequencer.g_context[1].u_context.p5[6]$_DFF_P_/D (ratio 319.86, at most 200.00), clknet_5_23_0_u_sequencer.g_context[7].u_context.second_clock on Metal2 at u_sequencer.g_context[7].u_context.p7[23]$_DFF_P_/CLK (ratio 215.36, at most 200.00)
    PASS  electrical   19 of 19 items passed, 228 s
    FAIL  slack        38 of 39 items passed, 231 s
            fail setup/func/slow_1p08V_125C: -0.46793 ns (at least 0), u_coupling.u_lane_a.stage3_sticky$_DFF_P_/Q to u_coupling.u_lane_a.out_result[5]$_SDFF_PP0_/D; 9 of 28590 endpoints miss, by 1.215 ns in all
    FAIL  clocks       14 of 16 items passed, 498 s
            fail slew/func/typ_1p20V_25C: 175.79 ps (at most 150), u_fma.stage3_tag[36]$_DFF_P_/CLK; 5 of 13445 pins over

.. image:: images/rtl_mends_route_clean.png
   :width: 480
   :alt: GDS of rel3_clean, the route clean database of the mended RTL

The picture is the GDS of ``rel3_clean``, drawn by ``scripts/render_gds.py``.
Hold read +0.080 ns at the fast corner. The setup figure equals the routed
repair round's own reading. The rounds are meant to mend the antennas and
the clock pins, as they did on ``clean1``.

Chains of repair buffers
------------------------

The worst path runs from ``stage3_sticky`` of the coupling unit's lane A
through three gates and then 39 ``sg13g2_buf_1`` cells in series
(``rebuffer60390`` to ``rebuffer60428``), which take about 5.6 ns of its
7 ns, into ``out_result[5]``. The cells are absent from ``4_cts.odb`` and
``5_1_global.odb`` and present in ``5_1_grt.odb``, so the repair on the
global routes strung them. That database holds 45 rebuffer cells that drive
only another rebuffer cell, against none after the clock tree. The
placement repair already removed such chains and repaired again, but the
repair on the global routes did not. The routed repair round cannot remove
them, since it keeps buffer removal out of its changes, and on its own
estimates it reached only +0.079 ns with ``out_result[5]`` still worst.

Commit ``b8b5418`` moved the chain search to ``flow/rebuffer_chains.tcl``
and made the repair on the global routes remove the chains and repair
again. Every flow script is a stage input, so a new clean run (``rel4``,
``make signoff`` in a clone of ``b8b5418``, eight threads) was started. Its
placement database was byte for byte that of ``rel3``. It stopped in the
repair on the global routes at the first removal::

    Global-route repair: pass 1 finds 45 rebuffer cells that drive only another rebuffer cell
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

A trial session on ``rel3``'s ``5_1_grt.odb`` found the way through. With
the global routes open (``global_route -start_incremental``) the removal
runs, but ``-end_incremental`` gives the merged net of the chain's driver a
route of 56,969 guides, and the next estimate read 23 pF on that net and
-184.24 ns. A full ``global_route`` after it left the net 7 guides, and the
estimate then read -0.29 ns (TNS -2.36 ns) with no further repair, against
-0.81 ns (TNS -3.90 ns) with the chains:

============================== ============== ===============================
Estimate on the global routes  ``5_1_grt``    chains removed, routed again
============================== ============== ===============================
Setup WNS                      -0.81 ns       -0.29 ns
Setup TNS                      -3.90 ns       -2.36 ns
============================== ============== ===============================

Commit ``08344c1`` therefore removed the chains with the routes open,
routed the whole design again and repaired, for up to three passes. Its
clean run (``rel5``, ``make signoff`` in a clone of ``08344c1``, eight
threads) stopped at the same removal, with the same stack through
``GlobalRouter::removeNet``. The trial had loaded ``5_1_grt.odb`` into a new
session, while in the flow's session ``repair_timing`` had added nets first.

Commit ``7a6e7f7`` puts the removal in a session of its own. The repair on
the global routes is back to its form of ``588880e`` and writes
``5_1_repaired.odb``, and ``flow/grt_chains.tcl`` reads that, removes the
chains with the routes open, routes the whole design again, repairs setup,
hold, slews and antennas, and writes ``5_1_grt.odb``. Run on a copy of
``rel3``'s ``5_1_grt.odb`` as ``5_1_repaired.odb`` (flow folder
``chaintest``, six threads), it read::

    Global-route chains: 45 rebuffer cells drive only another rebuffer cell
    worst slack max -0.81
    Global-route chains: removed and routed again
    worst slack max -0.29
    Global-route chains: 8 chain cells after the second repair
    Global-route chains: slack after
    worst slack max -0.20
    worst slack min 0.12
    tns max -0.84

============================== ================ ============================
Estimate on the global routes  ``rel3``         ``chaintest``
============================== ================ ============================
Setup WNS                      -0.81 ns         -0.20 ns
Setup TNS                      -3.90 ns         -0.84 ns
Hold WNS, both corners         +0.15 ns         +0.12 ns
Chain cells left               45               8
============================== ================ ============================

The worst endpoint after the second repair is the exponential unit's table
address, whose paths read 0.57 to 0.96 ns better once extracted in earlier
runs (run record 2026-12-26 routed repair). The second repair strung a few
new chain cells, which this stage leaves in place. ``chaintest`` was not
routed.

Rounds on rel3
--------------

``rel3`` ran two routed repair rounds before it was stopped at 16:43, while
its third round routed its changes, to free the machine. Each figure is the next round's
own reading of the extracted wires:

============================== =============== =============== ===============
Figure                         route clean     after round 1   after round 2
============================== =============== =============== ===============
Setup, slow corner             -0.468 ns (9)   -0.590 ns (9)   -0.462 ns (8)
Setup TNS                      -1.21 ns        -3.25 ns        -2.16 ns
Hold, fast corner              +0.080 ns       +0.073 ns       +0.074 ns
Slew pins over 1.2 ns          0               33              0
============================== =============== =============== ===============

The rounds reached +0.079 and +0.151 ns on their own estimates (the second
ending on the context pick into ``u_sequencer.fma_b[11]``) and lost it
again once routed, so on this database they do not converge either. The
worst routed paths after each round were not read.

What was not run
----------------

No gate-level bench, equivalence, DRC, LVS or IR drop run was made on any
database of the mended RTL, and no ECO. The bench's coverage and mutants
were run on the mended RTL (``signoff run signoff/hme.toml --only
lock,design,bench,coverage,mutants``, commit ``8d32300``): 29 of 30 mutants
and 18 of 20 in control logic caught, the same three survivors as before,
and 99.86% of lines and 99.67% of branches.

A clean ``make signoff`` of ``7a6e7f7`` (``rel6``, eight threads) was
started at 17:07. Its stages through global routing gave the databases of
``rel3`` again, and its repair on the global routes and chain session read
the same figures as ``chaintest`` (-0.20 ns, TNS -0.84 ns, hold +0.12 ns, 8
chain cells left). It was stopped at 17:42, at the start of detailed
routing, so that the work could land. Its stamps cover every stage up to
the repair on the global routes, so ``make signoff`` in its clone goes on
from detailed routing.

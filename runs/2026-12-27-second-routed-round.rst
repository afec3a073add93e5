2026-12-27 second routed repair round
=====================================

The routed repair's first round on the run of record ``flow_s7``
(``flow_s8``, run record 2026-12-26 routed rounds) mended the clock-pin
slew and lost setup (-0.202 ns), 27 slew pins and three clock buffers at a
fanout of 9, because the nets that it changed were only estimated while it
repaired. The ECO met the same loss with a second round on its own
extracted wires. This record gives the routed repair such rounds and runs
the second one on ``flow_s8``. These databases were built:

- ``flow_s10``: ``make route-repair ROUTE_REPAIR_FROM=5_7_clean
  ROUTE_REPAIR_STEM=5_8 ROUTE_REPAIR_TO=5_9`` of commit ``100ab26`` on a
  copy of ``flow_s8``'s ``5_7_clean``, then ``make finish
  FINISH_FROM=5_9_clean``, at six threads.
- ``flow_c1r``: the same rounds, the first from ``5_5_clean``, on a copy of
  the clean ``make layout`` of commit ``fadfa88`` (``clean1``), to see
  whether they close a database that did not come from ``flow_s5``.
- ``eco_e4b``: the full ECO sign-off run and the hand-off views of
  ``flow_e4b`` (three ECO rounds on ``flow_s7``), which had only a partial
  run before.

Changes to the round
--------------------

The round now takes its clean database and its output names from make
variables (``ROUTE_REPAIR_FROM``, ``ROUTE_REPAIR_STEM``,
``ROUTE_REPAIR_TO``), so a second round reads the first round's routed
and extracted result. Two causes from ``flow_s8`` were fixed in it:

- Outputs that the slew repair passes over get a buffer beside their driver
  (``flow/slew_buffers.tcl``, moved from ``eco/``), as in the ECO.
- After its clock copies, the round splits every tree buffer that drives
  more than 8 loads, as the clock tree stage does, so a copy hung on a
  parent buffer's net with 8 loads no longer leaves it at 9. Antenna diodes
  on a routed clock net are not counted as loads, since the sign-off does
  not count them.

Second round on ``flow_s8``
---------------------------

The round read ``flow_s8``'s extracted wires::

    Routed repair: before
      setup at the slow corner  -0.203 ns, 9 endpoints below zero
      hold at the fast corner   0.089 ns
      hold at the slow corner   0.230 ns, 0 endpoints below zero
      slews                     27 pins over their limit
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
    Routed repair: 0 buffers on outputs over 1.08 ns that the slew repair passed over
    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    Routed repair: after the repair, with changed nets estimated
      setup at the slow corner  0.150 ns, 0 endpoints below zero
      slews                     0 pins over their limit
    Clock fanout: pass 1 split 3 buffers that drove more than 8 loads
    Routed repair: 58 cells added, resized or moved, 0 removed; 131 nets rerouted for them and 57 nets that cross them

The changed nets routed with 57 violations. The clean passes left 13, 21
and then none (the second pass met a pair of Metal2 shorts between two
original nets at one pin, which the third pass cleared), and one diode
round of one net routed clean. The round took 1 h 37 min at six threads,
with two other runs on the machine.

The sign-off run (``signoff run signoff/hme.toml -D flow=flow_s10
--record``) passed every check. It failed only because the pending rows
``hme:slack`` and ``hme:clocks`` had nothing left to cover::

    PASS  electrical   19 of 19 items passed, 459 s
    FAIL  slack        39 of 40 items passed, 464 s
            fail pending/*: nothing fails under the pending row hme:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 719 s
            fail pending/*: nothing fails under the pending row hme:clocks: remove the row
    SIGNOFF FAIL hme (not signed off): 27 passed; failed: slack, clocks

Both rows were removed, and the run was made again on the same database.

================================ ======================= ======================= =======================
Sign-off figure                  ``flow_s7``             ``flow_s8`` (round 1)   ``flow_s10`` (round 2)
================================ ======================= ======================= =======================
Setup, slow corner               -0.134 ns, 6 endpoints  -0.202 ns, 9 endpoints  +0.067 ns
Hold, fast / typical / slow      +0.081 / +0.151 /       +0.080 / +0.145 /       +0.081 / +0.141 /
                                 +0.235 ns               +0.230 ns               +0.235 ns
Slew pins over 1.2 ns            0                       27 (worst 1.406 ns)     0 (worst 1.077 ns)
Fanout over 8                    0                       3 clock buffers at 9    0
Clock-pin slew, typical          169 ps on 5 pins        123 ps                  123 ps
Port register skew, slow         0.211 ns                0.214 ns                0.213 ns
Antenna nets, router violations  0, 0                    0, 0                    0, 0
Static IR drop                   0.069%                  -                       0.069%
Cell area                        1,876,636 um2           1,877,231 um2           1,877,701 um2
================================ ======================= ======================= =======================

The worst setup path is still the context pick,
``u_sequencer.g_context[3].u_context.operation[21]`` into
``u_sequencer.fma_b[2]``, now at +0.067 ns. Hold buffers stay at 3.10% of
cell area (``make check-hold-share`` on ``flow_s10``).

.. image:: images/routed_second_round.png
   :width: 480
   :alt: GDS of flow_s10 on its L-shaped die

The picture is the GDS of ``flow_s10``, drawn by ``scripts/render_gds.py``.

Rounds in make layout
---------------------

``make layout`` now runs three rounds (``make route-rounds``) between the
route clean stage and the final step. A round whose database meets setup,
hold and the slew limit on its extracted wires, with no slow clock net and
no tree buffer over the fanout limit, copies it on unchanged. A third round
on ``flow_s10`` did so::

    Routed repair: before
      setup at the slow corner  0.067 ns, 0 endpoints below zero
      hold at the fast corner   0.090 ns
      hold at the slow corner   0.235 ns, 0 endpoints below zero
      slews                     0 pins over their limit
    Routed repair: 5_9_clean meets setup, hold, slews and the clock limits, so it passes on unchanged

An ECO round on a routed ECO that meets setup, hold at 60 ps and the 0.8 ns
limit likewise changes nothing and leaves the views of the round before. On
a copy of ``flow_e4b``'s final views it read all three met and wrote no
open database, so make skipped its routing.

ECO sign-off on ``flow_s7``
---------------------------

The full ECO sign-off run of ``flow_e4b`` (``signoff run
signoff/hme_eco.toml -D flow=flow_e4b -D base=flow_s7 --record``) passed
29 checks, the bench, coverage, mutants, equivalence, DRC, LVS and IR drop
among them, and was open only on the clock-pin slew of its base's tree::

    PASS  frozen       5 of 5 items passed, 482 s
    OPEN  clocks       14 of 16 items passed, 573 s
            fail slew/func/typ_1p20V_25C: 179.35 ps (at most 150), u_fma.out_tag[6]$_DFF_P_/CLK; 5 of 13444 pins over
    SIGNOFF OPEN hme_eco (not signed off): 29 passed; open: clocks

It counted 255 cells added, 157 resized and 64 moved, 0.42% of the base's
instances. ``make handoff-eco`` wrote its views, and ``make check-handoff``
passed its 38 checks on them.

Rounds on the clean make layout
-------------------------------

The same rounds ran on a copy of ``clean1``, the clean ``make layout`` of
commit ``fadfa88``, whose placement and tree did not come from
``flow_s5`` (``flow_c1r``, first and second round of commit ``100ab26``):

============================== ================ ================ ===============
Figure                         ``clean1``       after round 1    after round 2
============================== ================ ================ ===============
Setup, slow corner, routed     -0.259 ns (22)   -0.335 ns (9)    -0.077 ns (2)
Setup on the round's estimates -                +0.129 ns        +0.053 ns
Hold, fast corner              +0.056 ns        +0.047 ns        -0.007 ns (1)
Slew pins over 1.2 ns          4                33               0
Clock pins over 150 ps         21               -                0
Antenna nets                   1                0                0
============================== ================ ================ ===============

The first column and the last are from sign-off runs of timing, slews,
antennas, parasitics and clocks only (``--only``); the middle one is the
second round's own reading of its extracted wires. The first round moved
one clock buffer 743 um to its loads and split 15 clock nets, and changed
236 cells. It lost 0.46 ns of setup between its estimates and the routed
wires, against 0.23 ns on ``flow_s7``, and it changed more than three
times as many cells (236 against 70). The second round's setup repair stopped at +0.053 ns,
short of its 150 ps margin, on the context pick into
``u_sequencer.fma_a[26]``, and the hold repair left one scan input
(``u_fma.stage2_nan``) 7 ps short at the fast corner::

    fail setup/func/slow_1p08V_125C: -0.076521 ns (at least 0), u_sequencer.g_context[1].u_context.operation[24]$_DFFE_PP_/Q to u_sequencer.fma_a[26]$_DFF_P_/D; 2 of 28589 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.007256 ns (at least 0), u_sequencer.state_address[10]$_DFF_P_/Q to u_fma.stage2_nan$_DFF_P_/SCD; 1 of 28531 endpoints miss
    PASS  clocks       16 of 16 items passed, 434 s

A third round (commit ``e3f8ac2``) read -0.077 ns and -0.007 ns and
reached +0.018 ns of setup and +0.001 ns of hold on its estimates. Its
routing was stopped when the build disk filled, and it was routed again
from its open database. Routed, it had lost ground on both::

    fail setup/func/slow_1p08V_125C: -0.14535 ns (at least 0), u_sequencer.g_context[3].u_context.operation[23]$_DFFE_PP_/Q to u_sequencer.fma_b[24]$_DFF_P_/D; 1 of 28589 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.014797 ns (at least 0), u_sequencer.state_address[10]$_DFF_P_/Q to u_fma.stage2_nan$_DFF_P_/SCD; 1 of 28531 endpoints miss

So on this database the rounds do not converge: setup went from -0.259 ns
to -0.335, -0.077 and -0.145 ns, each round ending short of its margin on
the context pick into the operand registers, whose clock the tree of
``clean1`` brings early. The rounds mend slews, antennas and clock pins
there, but a clean ``make layout`` with three rounds would still miss
setup and hold by these amounts unless its tree and placement come out as
in ``flow_s5``. This is the main open item for the release run.

ECO on the base of record
-------------------------

``make eco`` of commit ``175e570`` ran on ``flow_s10`` (``flow_e5``, at five
threads, 2 h 20 min). The base already met hold at 60 ps at every corner
(+0.060 ns fast, ``make hold-margin``: worst +0.009 ns with the ECO's
uncertainty in the base's run), so the hold program found no short path
and the ECO's work was the transition limit::

    ECO before the repair
      setup at the slow corner  0.067 ns, 0 endpoints below zero
      hold at the fast corner   0.060 ns, 0 endpoints below zero
      transitions               322 pins over their limit, worst slack -0.277 ns
    [INFO RSZ-0034] Found 299 slew violations.
    [INFO RSZ-0039] Resized 140 instances.
    [INFO RSZ-0038] Inserted 123 buffers in 197 nets.
    ECO: 62 buffers on outputs over 0.72 ns that the slew repair passed over
    ECO: 0 short paths over 0 segments

The first round changed 0.29% of the base's instances (185 added, 140
resized, none moved) and routed with 435 violations, which three clean
passes took to none, and diodes on 11 nets. Once routed it read::

    ECO after routing, on fresh extraction
      setup at the slow corner  0.092 ns, 0 endpoints below zero
      hold at the fast corner   0.062 ns, 0 endpoints below zero
      hold at the typ  corner   0.129 ns, 0 endpoints below zero
      hold at the slow corner   0.215 ns, 0 endpoints below zero
      transitions               0 pins over their limit, worst slack 0.021 ns

Both later rounds therefore found every target met and changed nothing.
Before commit ``9a9ec2c`` a round that changed nothing also wrote no GDS,
so ``make eco-round`` of that commit was run once more on ``flow_e5`` to
write it.

The first sign-off run of ``flow_e5`` stopped after eight minutes when the
build disk filled (``OSError: [Errno 28] No space left on device``), and
so did the third round on ``flow_c1r`` and a CI run. Old work folders were
removed and the runs were made again.

The second sign-off run of ``flow_e5`` (``signoff run signoff/hme_eco.toml
-D flow=flow_e5 -D base=flow_s10 --record``) passed every check::

    PASS  slack        39 of 39 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 607 s
    PASS  frozen       5 of 5 items passed, 652 s
    SIGNOFF PASS hme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ========================== ==========================
Figure                         Base ``flow_s10``          ECO ``flow_e5``
============================== ========================== ==========================
Setup, slow corner             +0.067 ns                  +0.092 ns
Hold, fast / typical / slow    +0.081 / +0.141 /          +0.060 / +0.129 /
                               +0.235 ns at 40 ps         +0.215 ns at 60 ps
Worst transition, slow corner  1.077 ns (limit 1.2)       0.779 ns (limit 0.8)
Clock-pin slew, typical        123 ps                     123 ps
Instances changed              -                          0.30% (``make eco-checks``),
                                                          0.34% (sign-off, 54 moved)
Hold buffers                   3.10% of cell area         3.10% of cell area
============================== ========================== ==========================

The sign-off counts 54 moved cells that ``make eco-checks`` does not. The
project's check counts a cell as moved only when its master is unchanged
and its place or orientation differs, so a resized cell that the legalizer
also shifted counts there only as resized. That is the likely cause of the
difference, which was not traced cell by cell. ``make eco-checks`` passed
(no macro, flop, port or clock tree cell changed, scan shift passes on the
ECO's netlist), and ``make handoff-eco`` wrote views that passed ``make
check-handoff``.

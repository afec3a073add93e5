2026-12-26 routed repair and second ECO round
=============================================

The run of record ``flow_s7`` missed setup by 0.134 ns on 6 endpoints and
the clock-pin slew on 5 pins, and the ECO on it (``flow_e2``) met its
repair's estimates and then read -0.274 ns of setup and 89 pins over
0.8 ns once routed. Both are repairs on estimated nets that detailed
routing then changes. This record takes the routed repair back into use
with the guide files of run record 2026-12-26 full guides, and gives the
ECO a second round on its own extracted wires. These databases were built:

- ``flow_s8``: the routed repair of commit ``7061d28`` on ``5_5_clean`` of
  ``flow_s7``, routed and finished with the scripts of commit ``ae29301``.
- ``flow_e2r``: the second round of commit ``1e31860`` on the routed ECO
  ``flow_e2``.
- ``flow_e4``: ``make eco`` of commit ``fadfa88`` on ``flow_s7``, the first
  whole ECO with the slew buffers, and then ``make eco-round`` of commit
  ``0a0ce4b`` (second round, 50 ps of setup margin).
- ``flow_e4b``: a copy of ``flow_e4`` after its second round, and ``make
  eco-round`` of commit ``071fb97`` (a third round, 150 ps of margin).
- ``clean1``: ``make layout`` of commit ``fadfa88`` in a fresh clone, to see
  the whole flow with the per-layer estimate from synthesis on.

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

Base: ``flow_s8``
-----------------

The routed repair's changed nets routed with 121 violations in their
first route, none after one clean pass, and two rounds of diodes (2 nets,
then 1) routed clean. The sign-off run (``signoff run signoff/hme.toml -D
flow=flow_s8 --record``) mended the clock-pin slew and lost setup and
slews::

    fail setup/func/slow_1p08V_125C: -0.20227 ns (at least 0), u_sequencer.g_context[2].u_context.ready$_SDFF_PN0_/Q
         to u_sequencer.fma_c[14]$_DFF_P_/D; 9 of 28592 endpoints miss, by 0.5984 ns in all
    fail slew/func/slow_1p08V_125C: 27 pins over; worst ANTENNA_737/A 1.406 ns (at most 1.2)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_coupling.norton_g_clock/X 9 (at most 8)
    SIGNOFF FAIL hme (not signed off): 26 passed; failed: clocks, electrical; open: slack

(``clocks`` failed only because its pending row had nothing left to
cover.)

================================ ======================= =======================
Sign-off figure                  ``flow_s7``             ``flow_s8``
================================ ======================= =======================
Setup, slow corner               -0.134 ns, 6 endpoints  -0.202 ns, 9 endpoints
Setup TNS                        -0.54 ns                -0.60 ns
Hold, fast / typical / slow      +0.081 / +0.151 /       +0.080 / +0.145 /
                                 +0.235 ns               +0.230 ns
Slew pins over 1.2 ns            0                       27 (worst 1.406 ns)
Fanout over 8                    0                       3 clock buffers at 9
Clock-pin slew, typical          169 ps on 5 pins        123 ps, none over
Port register skew               0.211 ns                0.214 ns
Antenna nets, router violations  0, 0                    0, 0
Cell area                        1,876,636 um2           1,877,231 um2
================================ ======================= =======================

Three causes, read from the reports:

- The 41 buffers that the slew repair put on the nets over the fanout
  limit only through diodes were estimated short. Routed, the worst drives
  the capture gates' ``SCE`` pins and their diodes at 1.41 ns. The same net
  (``fanout65902``) read 1.65 ns after the ECO's first round on ``flow_s7``.
- Each split clock net hangs a copy of its buffer on the buffer's input,
  and three of those input nets already had 8 loads.
- The setup repair's +0.031 ns on its estimates became -0.202 ns on the
  context pick into ``u_sequencer.fma_c[14]``, the path that the ECO's
  first round also lost most on.

``flow_s7`` therefore stays the base of record, and the routed repair stays
out of ``make layout``. Its setup margin is now 0.15 ns (commit
``b9b4fdf``). A second routed repair on ``flow_s8`` was started and stopped
before its repair ended, to leave the machine to the ECO; it has no result.
The split's fanout and the held diode-fanout nets are open.

ECO on ``flow_s7``: ``flow_e4`` and ``flow_e4b``
------------------------------------------------

The first round of ``flow_e4`` is the first whole ``make eco`` with the
slew buffers. Its slew repair inserted 162 buffers in 223 nets and the slew
buffer step 60 more, and its setup repair resized 6 cells, for +0.015 ns on
its estimates: 0.32% of the base's 112,097 instances changed (222 added,
142 resized), no hold repair was needed, and hold buffers stayed at 3.10%
of cell area. Routed, its own report read -0.250 ns on 7 endpoints and 27
pins over 0.8 ns (worst 1.68 ns on a fanout buffer of the slew repair), so
the slew buffers took the routed slew misses from 89 (``flow_e2``) to 27.

The second round (50 ps of margin) added 26 cells and resized 12, read
+0.072 ns on its estimates, and routed with 42 violations in its first
route and none after one pass::

    ECO after routing, on fresh extraction
      setup at the slow corner  0.069 ns, 0 endpoints below zero
      hold at the fast corner   0.060 ns, 0 endpoints below zero
      hold at the typ  corner   0.130 ns, 0 endpoints below zero
      hold at the slow corner   0.217 ns, 0 endpoints below zero
      transitions               6 pins over their limit, worst slack -0.044 ns

The sign-off run on ``flow_e4`` (``signoff run signoff/hme_eco.toml -D
flow=flow_e4 -D base=flow_s7 --record``) was killed by the kernel's
out-of-memory killer after 21 of its checks, while four other runs shared
the machine, so it has no verdict and no record. The checks that finished
passed except these::

    FAIL  slack: nothing fails under the pending row hme_eco:slack: remove the row
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_sequencer.g_context[7].u_context.u_gate_x.u_cell/SCE 0.844 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 179.36 ps (at most 150), u_fma.out_tag[6]$_DFF_P_/CLK; 5 of 13444 pins over

Setup and hold at 60 ps therefore pass on the sign-off's own extraction,
and the frozen cells pass. The six slow pins are the scan enables of
clock gates, on a net that the round's estimate had kept under 0.72 ns.
The clock-pin slew belongs to the base's tree, which the ECO may not move.
.. image:: images/eco_rounds.png
   :width: 420
   :alt: GDS of the ECO flow_e4 on the L-shaped die of flow_s7

``make eco-checks`` against ``flow_s7`` passed on ``flow_e4``::

    changed share                                  0.37%                              4%
    hold buffers in the ECO                        3567, 3.10% of cell area           10%
    ECO CHANGES PASS: 9 checks
    SCAN SHIFT PASS

It counts 266 added cells (the diodes of the routing among them) and 149
resized, none moved, and no macro, flop, port or clock tree cell changed.

``flow_e4b`` takes a third round (150 ps of margin) on a copy of
``flow_e4``: 2 more slew buffers, +0.091 ns and no pin over 0.8 ns on its
estimates.

Clean ``make layout``: ``clean1``
---------------------------------

``make layout`` of commit ``fadfa88`` ran in a fresh clone from synthesis
to GDS in 4 h 30 min at six threads, with three other runs on the machine:
synthesis 3 min, global placement 5 min, the tree 13 min, global routing
10 min, detailed routing 2 h 1 min. The repair on the global routes went
from -1.77 to -0.61 ns (``flow_s7``: -1.15 to -0.31 ns), detailed routing
and the route clean stage left no violation, and the diodes took two rounds
(211 and 8 nets). A sign-off run of timing, slews, antennas and clocks only
(``signoff run signoff/hme.toml --only
antenna,parasitics,slack,clocks,electrical``) read::

    fail nets: 1 nets break an antenna rule: u_sequencer.g_context[0].u_context.param0_word[15] on Metal2 ... (ratio 204.90, at most 200.00)
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _225087_/B1 1.253 ns (at most 1.2)
    fail setup/func/slow_1p08V_125C: -0.25876 ns (at least 0), u_sequencer.g_context[7].u_context.operation[24]$_DFFE_PP_/Q
         to u_sequencer.fma_a[19]$_DFF_P_/D; 22 of 28589 endpoints miss, by 2.199 ns in all
    fail slew/func/typ_1p20V_25C: 238.87 ps (at most 150), u_fma.stage2_tag[2]$_DFF_P_/CLK; 21 of 13444 pins over

So the flow rebuilds the design from its committed files, and the clean
build is worse than the run of record on every open item: its placement
and tree differ from those of ``flow_s5``, which ``flow_s7`` reused, and
the context pick is again the worst path. Checks left out of that run
(bench, DRC, LVS and the rest) were not run on ``clean1``.

Routed with one clean pass and one diode, the third round read +0.074 ns
of setup and no pin over 0.8 ns on the ECO's own report. A sign-off run of
timing, slews, antennas, parasitics, clocks and frozen cells only
(``signoff run signoff/hme_eco.toml -D flow=flow_e4b -D base=flow_s7
--only antenna,parasitics,slack,clocks,electrical,frozen``) read::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 179.35 ps (at most 150), u_fma.out_tag[6]$_DFF_P_/CLK; 5 of 13444 pins over

================================ ======================= =======================
ECO figure (60 ps, 0.8 ns)       ``flow_e4``, two rounds ``flow_e4b``, three
================================ ======================= =======================
Setup, slow corner               +0.069 ns (ECO report)  +0.074 ns (sign-off)
Hold, fast / typical / slow      +0.060 / +0.130 /       +0.061 / +0.129 /
                                 +0.217 ns               +0.217 ns
Pins over 0.8 ns                 6 (worst 0.844 ns)      0
Clock-pin slew, typical          179 ps on 5 pins        179 ps on 5 pins
``make eco-checks``              0.37% (266 added, 149   0.38% (274 added, 157
                                 resized)                resized)
Sign-off frozen count            -                       255 added, 157 resized,
                                                         64 moved (0.42%)
Hold buffers, base and ECO       3.10% and 3.10%         3.10% and 3.10%
================================ ======================= =======================

``make eco-checks`` passed on ``flow_e4b`` (9 checks, scan shift through
all chains). The sign-off counts 64 moved cells that the project's check
does not, as on ``flow_e1``. The only open item of the ECO revision is the
base's clock-pin slew. The checks left out of that run (bench, DRC, LVS,
equivalence, IR drop and the rest) were not run on ``flow_e4b``, and it
has no hand-off views yet.

Not done
--------

- A full ECO sign-off run, ``make handoff-eco`` and a three-round ``make
  eco`` from the start: ``flow_e4b`` is the first round of ``fadfa88`` and
  two rounds run one by one.
- The base's setup and clock-pin slew, and the routed repair's faults
  listed above.

2026-12-26 clock distribution designed from the floorplan
=========================================================

In the run of record (2026-12-25 fanout split, flow folder ``flow_q2``) the
worst setup path launched at 4.276 ns of clock latency and captured at
3.233 ns, and the worst hold paths were the same spread the other way round.
The tree came from the builder and five procedures that patched it
afterwards. This record covers the redesign of the tree stage from the
floorplan, its review, and the run of the committed flow from the same
synthesis (flow folder ``flow_s2``), with ``flow_s1`` as the trial on the
record's placement.

Diagnosis
---------

``scripts/report_clock_skew.tcl`` was written first and run on the record's
databases at the slow corner::

    flow_q2, tree stage, placement estimate
    CLOCK core_clk registers 13327 unknown 0 insertion min 2.978 mean 3.652 max 5.256
    CLOCK core_clk spread 2.277 (1% to 99%: 1.090), 1292 registers more than 0.3 ns from the mean
    flow_q2, 6_final.odb with its slow-corner extraction
    CLOCK core_clk registers 13327 unknown 0 insertion min 2.906 mean 3.507 max 5.418
    CLOCK core_clk spread 2.513 (1% to 99%: 1.638), 2338 registers more than 0.3 ns from the mean

The spread was already there on the placement estimate, so the tree itself
was unbalanced before any wire was routed. Three causes were found:

- The builder counts clock gates with the macros and clusters them 4 at a
  time within 1,569 um (``CTS-0029``), and the 13 macros sat on that tree
  with the gates. The first level of the gated trees therefore had long
  nets, and the balancing delay chains were built against macros.
- Every channel between two macros is reached only through its ends, while
  the builder joins its buffers as if wires could cross the macros. The
  mouth buffers added after the tree moved the detour into the estimate but
  left the branches unbalanced.
- The corridors between the stacks and the edges held 99 context registers
  (west) and 54 registers of the Norton lane (east). A clock wire reaches a
  corridor only around a stack.

The clock wire of the record extracted at 188 pF against 153 pF estimated
(median 1.18 times a net, up to 3.7 times on nets that leave a channel), and
132 pF of the estimate was in the gated trees. Copying each clock gate beside
its registers was worked out on the record's placement and rejected: the
datapath is placed bit by bit, so one gate's nearest registers lie about
30 um apart, and at most 6 registers within 40 um for each copy takes 7,078
copies (8 within 400 um still takes 1,856).

Fix
---

The tree stage now sets up the sinks before the builder and adds nothing to
its tree afterwards but the macros' own buffers (the plan's section on the
clock tree). Each channel, and the strip in front of each lone macro, gets a
tap at its open side; gates whose registers lie there are moved among them;
the macro clock pins are off the clock while the builder runs; the builder
clusters gates and taps like registers (8 within 60 um); afterwards each
macro pair gets a buffer at its clock pins whose input moves along its tap's
branch until the macros lead their capture flops by 0.7 ns. The corridors
are hard placement blockages. Clock nets are routed, and estimated, on
Metal4 and Metal5. The mouth buffers, the move of macro pins ahead of the
delay chains and the port register balancing were removed; the fanout split
stays.

Before building it, the plan was given with the requirements to a reviewer
who had no part in it. Its ten findings are K1 to K10 in the review table.
Three were acted on in the design: the taps' trees must be balanced (the
builder does it, with delay buffers ahead of the taps), the macros' lead
must be set by measurement and not by geometry, and the macros need a buffer
of their own rather than two pins on a tree net. The trial on the record's
placement also found a fault of its own: the first version took the macros'
``A_BIST_CLK`` pins for their clock, since both pins are clock pins, so the
tie-off of the test clock was lost and the builder balanced the macros again
(macro clock 0.06 to 0.7 ns after the capture flops). The stage now takes
``A_CLK`` by name.

Results before routing
----------------------

``flow_s2`` starts from the record's synthesis, with the corridors blocked,
and runs the committed stages at four threads; ``flow_q`` is the record's
run of the stages before them. Clock figures are from
``scripts/report_clock_skew.tcl`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_q`` / ``flow_q2`` (record)
     - ``flow_s2``
   * - ``core_clk`` insertion after the tree, placement estimate (min, mean, max, ns)
     - 2.978, 3.652, 5.256
     - 2.695, 3.001, 3.349
   * - registers more than 0.3 ns from the mean, and 1% to 99% spread, placement estimate
     - 1,292, 1.090 ns
     - 2, 0.338 ns
   * - the same on the global routes
     - 2,241, 1.532 ns (insertion 2.789 to 5.594)
     - 18, 0.405 ns (insertion 2.741 to 3.418)
   * - registers behind the taps, against the mean, global routes
     - no taps
     - -0.129 to +0.031 ns
   * - macros ahead of their capture flops, global routes
     - 0.31 to 1.10 ns
     - 0.72 to 0.83 ns
   * - port registers, farthest from their mean, global routes
     - 0.591 ns
     - 0.113 ns
   * - ``fab_clk`` spread, global routes
     - 0.154 ns
     - 0.133 ns
   * - tree stage, before its repair (setup, hold, ns)
     - -1.32, -1.56
     - -1.04, -0.11
   * - tree stage, after its repair
     - -0.11, +0.04 (1,173 hold buffers)
     - -0.20, +0.05 (235 hold buffers)
   * - global routing
     - 0 overflow; Metal2 59.8%, Metal3 60.5%, Metal4 34.5%, Metal5 23.4%
     - 0 overflow; Metal2 58.0%, Metal3 56.6%, Metal4 33.5%, Metal5 20.4%
   * - repair on the global routes, before (setup WNS / TNS, hold)
     - -2.83 / -317.89, -0.67
     - -1.32 / -168.82, -0.01
   * - repair on the global routes, after
     - -0.32 / -6.20, -0.05
     - -0.35 / -1.07, +0.05
   * - hold buffers after that repair
     - 2,085 cells, 34,047 um2
     - 336 cells, 5,487 um2
   * - cell area after that repair, utilization over the L
     - 1,915,212 um2, 65.8%
     - 1,876,554 um2, 64.8%

Cells inserted into a routed database
-------------------------------------

Every repair that inserted cells into a routed database (the diodes, a
routed hold repair, the ECO) left Metal2 shorts between the new cell's net
and a neighbour whose wire crosses the cell. A directed experiment on a copy
of the record's ``5_5_routed.odb`` (exp folder ``c5``, four threads) took
out the fill, inserted 20 ``sg13g2_antennanp`` and 10 ``sg13g2_buf_1`` at
15 of the densest and 15 of the sparsest of 1,200 sampled sink pins,
legalized them with every other cell locked, and routed the 30 changed nets
with the stage's own procedure. Before routing, each new pin was checked for
a free Metal2 track over its full height.

It left 21 violations, all Metal2 shorts. Every one lay between a new net
and a net that had kept its wires and crossed the new cell, and every pin
without a free track had them, against exactly the net that the check had
named; no pin with a free track had any. The rounds went 132, 37, 33, 23,
23, 21, and ``0 of 1271 kept nets within 5 um of a new cell changed``: the
router never moves a net that keeps its wires, since it has no guides. With
the wires of every net that has a Metal1 or Metal2 shape within 0.5 um of a
new cell removed as well (85 more nets), the same experiment went 967, 44,
20, 0.

The trial that had cleared 123 such violations and the stage's run that
stayed at 103 differed in one way: the trial's pass was the first detailed
route of its session. In ``flow_q3``'s log, the first pass after the diodes
started at ``Completing 10% with 103 violations``, and its report held the
same 103 nets and boxes as the diodes' own report. On a small design, a
second route in one session reported every violation of the first twice
(25 and then 50), and a new session reported 25. The route clean stage now
runs each pass in a session of its own.

On the record's routed database, the committed procedures with that change
found 235 antenna nets, inserted 431 diodes and rerouted 1,064 nets that
crossed them: 19,815, 1,036, 644, 21, 5 and 5 violations in the rounds, and
none after one pass in a new session. The fill step's ``check_antennas``
then still found 22 nets with 27 pins over the rule, which were not looked
into. The timing after that reroute was not checked. The route clean stage
as a whole was first run on ``flow_s2`` (below).

Routing and sign-off
--------------------

Detailed routing converged by itself for the first time: 67,518, 35,305,
32,147, 1,469, 69, 6, 6 and 0 violations in eight rounds, 59 minutes at
eight threads (the record's run: 83,281, 44,126, 41,176, 3,651 in its first
four rounds and 138 after eleven, 1 hour 33 minutes at six threads). The
route clean stage then had nothing to clean, put diodes on 229 nets that
broke the antenna rule and routed them with the 887 nets whose wires crossed
the diodes, which left 5 violations, and one pass in a new session left
none, so the database with the diodes was kept.

``signoff run --record`` on commit ``836cf36``, on ``flow_s2``'s database
(``build/signoff/s2``)::

    SIGNOFF OPEN hme (not signed off): 25 passed; open: antenna, slack, clocks, electrical
    fail setup/func/slow_1p08V_125C: -0.76714 ns (at least 0), u_coupling.host_s3_source[0]$_DFF_P_/Q to u_host.request_read_data[17]$_DFF_P_/D; 49 of 28589 endpoints miss, by 9.66 ns in all
    fail hold/func/fast_1p32V_m40C: -0.051139 ns (at least 0), u_exp.stage4_tag[7]$_DFF_P_/Q to u_fma.stage3_tag[39]$_DFF_P_/SCD; 12 of 28531 endpoints miss, by 0.2232 ns in all
    fail slew/func/typ_1p20V_25C: 256.2 ps (at most 150), u_fma.stage3_tag[7]$_DFF_P_/CLK; 14 of 13444 pins over
    fail nets: 16 nets break an antenna rule: net56571 on Metal3 at u_sequencer.state_write_data[58]$_DFF_P_/D (ratio 227.97, at most 200.00), ...

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``flow_q2`` (record of 2026-12-25)
     - ``flow_s2``
   * - setup, slow corner (WNS, endpoints, TNS)
     - -1.167 ns, 110, -21.7 ns
     - -0.767 ns, 49, -9.66 ns
   * - hold, fast / typical / slow (WNS, endpoints)
     - -0.204 (57) / -0.118 (38) / -0.182 (26)
     - -0.051 (12) / -0.058 (7) / -0.080 (4)
   * - port register skew
     - 0.573 ns, fails
     - 0.336 ns, passes
   * - clock-pin slew, typical corner
     - 186 ps on 5 pins
     - 256 ps on 14 pins
   * - slew over 1.2 ns, slow corner
     - 36 pins
     - 73 pins
   * - antenna nets
     - 235
     - 16
   * - clock latency (sign-off's mean), power, IR drop
     - 3.34 ns, 31.5 mW, VDD 0.24% VSS 0.40%
     - 3.18 ns, 30.6 mW (clock 14.1 mW), VDD 0.065% VSS 0.065%
   * - cell area, utilization over the L
     - 1,915,212 um2, 65.8%
     - 1,878,470 um2, 64.9%
   * - hold buffers (share of cell area), hold endpoints at 40 and 60 ps
     - 1.78%, 57 and 106
     - 0.29%, 14 and 56
   * - detailed routing
     - 138 after eleven rounds, 1 after the clean passes
     - 0 after eight rounds, 0 after the diodes
   * - mutants (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

``make project-checks`` on the database passes except the new
``clock-skew``. On the extracted wires at the slow corner (``make
clock-skew``)::

    CLOCK core_clk registers 13327 unknown 0 insertion min 2.934 mean 3.340 max 3.695
    CLOCK core_clk spread 0.761 (1% to 99%: 0.605), 267 registers more than 0.3 ns from the mean
    CLOCK fab_clk spread 0.120 (1% to 99%: 0.119), 0 registers more than 0.3 ns from the mean
    PORTS core_clk registers 141 mean 3.245 farthest from the mean 0.144
      FAIL  core_clk: 267 of 13327 registers more than 0.3 ns from the mean
      FAIL  a macro leads its capture flops by 0.913 ns, outside 0.5 to 0.9 ns

The record's database gave 2,338 registers more than 0.3 ns from the mean
and a spread of 1.638 ns from 1% to 99%. Of the 267 left, 169 are early, in
the exponential and divide units beside the tables (their taps' registers
0.26 and 0.34 ns before the mean), and 98 are late, among the context
registers. The macros lead their capture flops by 0.707 to 0.913 ns. The
check's own bad-input run (``make clock-skew-selftest``: three delay cells
ahead of one third-level buffer) failed as it must, with 611 registers
outside.

The same flow with shared tie cells
-----------------------------------

``flow_s4`` is the committed flow with the tie cells shared (commit
``033ca0c``) from ``flow_s2``'s floorplan. Placement removed 10,911 tie
cells and ended at 0.00 ns; the repair on the global routes ended at
-0.27 ns / TNS -1.36 ns, hold +0.05 ns, with no overflow. Detailed routing
ran at twelve threads: 67,110, 34,268, 31,807, 1,589, 163, 6 and 0
violations in seven rounds. The route clean stage put diodes on 183 nets,
and one pass after them left no violation. ``signoff run --record`` on
commit ``3d0eeb6`` (``build/signoff/s4``)::

    SIGNOFF OPEN hme (not signed off): 25 passed; open: antenna, slack, clocks, electrical
    fail setup/func/slow_1p08V_125C: -0.76523 ns (at least 0), u_sequencer.g_context[4].u_context.operation[20]$_DFF_PP_/Q to u_sequencer.fma_b[10]$_DFF_P_/D; 67 of 28589 endpoints miss, by 16.08 ns in all
    fail hold/func/fast_1p32V_m40C: -0.073818 ns (at least 0), u_divide.stage1_dividend[29]$_DFF_P_/Q to u_fma.stage2_tag[2]$_DFF_P_/SCD; 19 of 28531 endpoints miss, by 0.2743 ns in all
    fail slew/func/typ_1p20V_25C: 257.08 ps (at most 150), u_fma.stage2_tag[2]$_DFF_P_/CLK; 16 of 13444 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``flow_s2``
     - ``flow_s4`` (shared tie cells)
   * - setup, slow corner (WNS, endpoints, TNS)
     - -0.767 ns, 49, -9.66 ns
     - -0.765 ns, 67, -16.08 ns
   * - hold, fast / typical / slow (WNS, endpoints)
     - -0.051 (12) / -0.058 (7) / -0.080 (4)
     - -0.074 (19) / -0.085 (9) / -0.124 (7)
   * - port register skew
     - 0.336 ns
     - 0.250 ns
   * - clock-pin slew, typical corner
     - 256 ps on 14 pins
     - 257 ps on 16 pins
   * - slew over 1.2 ns, slow corner; antenna nets
     - 73 pins; 16
     - 71 pins; 13
   * - cell area, utilization over the L
     - 1,878,470 um2, 64.9%
     - 1,800,197 um2, 62.9%
   * - power, clock latency
     - 30.6 mW, 3.18 ns
     - 30.8 mW, 3.14 ns
   * - ``make clock-skew``: registers more than 0.3 ns from the mean
     - 267 of 13,327, fails
     - 53 of 13,327, passes (spread 0.501 ns from 1% to 99%)
   * - hold endpoints at 40 and 60 ps; hold buffers
     - 14 and 56; 0.29%
     - 19 and 51; 0.31%

Every project check passes on ``flow_s4``'s database (``make
project-checks``), the clock skew check among them: insertion 2.910 to
3.658 ns at the slow corner, the macros 0.735 to 0.860 ns ahead of their
capture flops, the port registers within 0.174 ns of their mean.
``flow_s4`` is the database of record from here on.

Estimate against extraction
---------------------------

``scripts/report_endpoint_slack.tcl`` gave the 20 worst setup and hold
endpoints on the extracted wires, and the same endpoints on the global-route
estimate of ``5_1_grt.odb``, from which detailed routing started:

.. list-table::
   :header-rows: 1

   * - Endpoint (setup, slow corner)
     - extracted
     - global routes
   * - ``u_host.request_read_data[17]/D``
     - -0.767
     - +0.089
   * - ``u_sequencer.fma_b[29]/D``
     - -0.629
     - +0.173
   * - ``u_sequencer.retire_j[9]/D``
     - -0.560
     - +0.107
   * - ``u_sequencer.fma_a[26]/D``
     - -0.469
     - +0.066
   * - ``u_sequencer.state_write_data[46]/D``
     - -0.405
     - +0.086
   * - ``u_sequencer.fma_c[26]/D``
     - -0.398
     - +0.503
   * - ``u_sequencer.retire_g[9]/D``
     - -0.394
     - +0.334
   * - ``u_sequencer.state_write_data[9]/D``
     - -0.324
     - +0.264
   * - ``u_sequencer.state_write_data[19]/D``
     - -0.315
     - +0.181
   * - ``u_sequencer.fma_a[29]/D``
     - -0.288
     - +0.163
   * - ``u_sequencer.fma_a[27]/D``
     - -0.285
     - +0.053
   * - ``u_sequencer.fma_c[23]/D``
     - -0.285
     - +0.375
   * - ``u_sequencer.fma_c[27]/D``
     - -0.278
     - +0.253
   * - ``u_sequencer.state_write_data[43]/D``
     - -0.276
     - +0.164
   * - ``u_sequencer.fma_b[10]/D``
     - -0.259
     - +0.112
   * - ``u_host.request_read_data[30]/D``
     - -0.256
     - +0.084
   * - ``u_host.request_read_data[25]/D``
     - -0.226
     - +0.109
   * - ``u_sequencer.fma_b[24]/D``
     - -0.193
     - +0.126
   * - ``u_sequencer.state_write_data[39]/D``
     - -0.188
     - +0.119
   * - ``u_sequencer.fma_b[17]/D``
     - -0.186
     - +0.113

The 20 worst hold endpoints, all scan inputs of the multiply-add's pipeline
and of the context registers but for two macro data inputs, read 0.06 to
0.17 ns less on the extracted wires than on the estimate (worst -0.080
against +0.076 at ``u_fma.stage2_tag[28]/SCD``). So the estimate and the
extraction agree within about 0.1 ns for hold but not for setup, where they
differ by 0.30 to 0.90 ns.

The path into ``u_sequencer.fma_b[29]`` shows where: its launch clock
arrives 0.27 ns later on the extracted wires (3.324 against 3.056 ns) and
its capture clock about 0.15 ns later, but its data path takes 7.016 ns
against 6.319 ns. The difference is on a few long nets driven by small
gates: ``_192521_`` (``sg13g2_o21ai_1``) drives 62 fF against 44 fF
estimated, 0.884 against 0.657 ns, and ``_192665_`` (``sg13g2_nor2_2``)
141 fF against 112 fF. Over a tenth of the signal nets, the extracted wire
capacitance is 0.54 times the estimate for nets estimated under 10 fF, 0.89
for 10 to 30 fF, 1.07 for 30 to 100 fF and 1.21 above 100 fF: the global
routes overstate short nets and understate long ones, and the long ones
carry the critical paths. The clock wires now agree better: the tree's
registers moved by 0.34 ns on average from the placement estimate to the
extraction, and by at most 0.1 ns against each other for most taps.

Cell area
---------

``scripts/report_area_classes.tcl`` (``make area-classes``) splits the
cell area and its growth by class; the plan's Size section gives the
record's growth by class. On ``flow_s2`` the repair on the global routes
ended at 1,876,554 um2 (record: 1,915,212), with 5,487 um2 of hold buffers
(record: 34,047) and the same 105,000 um2 of clock tree. Two causes of the
growth were tried on ``flow_s2``'s floorplan:

- Tie cells: synthesis gives every flop without a reset a tie cell of its
  own, 15,145 cells and 110,000 um2. Sharing one tie cell among up to 8
  pins in a 40 um square after global placement removed 10,911 of them
  (about 79,000 um2) in ``flow_s4``, whose placement ended at 0.00 ns, and
  whose repair on the global routes ended at -0.27 ns / TNS -1.36 ns, hold
  +0.05 ns, with no overflow. It is committed, and ``flow_s4`` was being
  routed when this record was written.
- Global placement's repair buffers (13,266 cells, 130,000 um2): without
  them (``GPL_KEEP_OVERFLOW = 0``, ``flow_s3``) the resize step after
  placement inserted 17,407 buffers in 3,985 nets in place of 801, and the
  repair after it stood at -0.91 ns / TNS -235 ns when it was stopped. They
  are kept.

The slew margin of 35% costs 474 buffers and 7,400 um2 at the resize step
against a margin of 0, and it keeps 418 nets under the ECO's 0.8 ns, so it
stays; the plan gives the reason.

Surviving mutants
-----------------

Of the four survivors of the record's mutant check, the exponential table's
enable stuck at 1 now changes a specified outcome (the interface guide
states that a table is never read in an idle cycle and what a table write
answers), and the ``ahb`` run catches it. The bench record gives the
argument for the other three. Sign-off's mutant check on ``flow_s2`` counted 29 of 30 and 18 of 20.

.. image:: images/routed_clock_designed.png
   :width: 420
   :alt: GDS of flow_s2 after the route clean stage, with the corridors beside the two stacks free of cells

A calibrated estimate, tried before routing
-------------------------------------------

``flow_s5`` took ``flow_s4``'s floorplan through placement, the tree and
the repair on the global routes with two changes that were not committed:
the slow corner's wire capacitance estimated 15% higher (1.288 in place of
1.12 times the kit's values) and hold repaired to 150 ps in place of 50 ps.
The repair then saw -1.39 ns / TNS -333.6 ns before and -0.68 ns / TNS
-13.68 ns after, with hold +0.09 ns and 907 hold buffers (242 in
``flow_s4``). It was not routed, so whether the repair then meets what the
sign-off reads is not known.

What was not done
-----------------

- The clock nets are routed on their own layers but not before the signal
  nets; the router takes all nets together.
- The estimate of long signal wires was not calibrated to the extraction in
  the committed flow, so the repair before routing still sees 0.3 to 0.9
  ns less than the sign-off on the worst setup paths; the calibrated trial
  (``flow_s5``) was not routed.
- A leaf net of the builder's tree for the multiply-add's third stage joins
  one flop 1,400 um from its other four loads (0.324 pF), which gives the
  256 ps clock-pin slew. The builder made that net; nothing after it moved
  the flop.
- The early registers beside the tables and the late context registers
  (267 in all) were not corrected.
- No repair runs on the routed wires, so the 73 slew pins (on nets that
  now carry diodes), the 16 antenna nets and the last setup and hold misses
  remain.
- The ECO was not run on this database.

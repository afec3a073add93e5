Arowana-HME integration notes
=============================

``hme`` is the transformer hysteresis engine of the power-system simulator.
Once every 10 us step it takes the winding voltages from the network solver
and returns a Norton conductance and history current for up to 64 windings.
It is one flat hard block in IHP SG13G2 with 13 SRAM macros and an L-shaped
outline. The solver sits in the notch of the L, against the two inner edges
that carry the stream pins, and the host reaches the block through a 32-bit
AHB-Lite slave. The register map, stream formats and reset behaviour are in
the interface guide (Arowana-HME interface).

Both revisions are signed off on the current RTL. The layout figures in
this guide come from the release run ``rel6`` (run record 2026-12-27
release run), whose base and ECO revision each gave ``SIGNOFF PASS``, and
they are the base's unless a table names the ECO revision.

Outline
-------

The die is a box of 2,292.48 um by 2,292.36 um (5,255,189 um2) with its
northeast quarter removed, which leaves 3,941,392 um2 for the L. That
quarter, the notch, lies outside the block and holds no rows, cells, wires
or supply straps. Coordinates are in micrometres from the block's lower-left
corner, as read from the base of the release run ``rel6``.

============ ===============================================================
Shape        Coordinates (um)
============ ===============================================================
Box          (0, 0) to (2,292.48, 2,292.36)
Notch        (1,146.24, 1,146.18) to (2,292.48, 2,292.36)
Outline      (0, 0), (2,292.48, 0), (2,292.48, 1,146.18), (1,146.24, 1,146.18),
             (1,146.24, 2,292.36), (0, 2,292.36)
Core (rows)  (7.68, 7.56), (2,284.80, 7.56), (2,284.80, 1,141.56),
             (1,138.56, 1,141.56), (1,138.56, 2,283.12), (7.68, 2,283.12)
============ ===============================================================

The solver abuts the two inner edges of the notch. Keep the pin spans on the
west and south edges free of other blocks, with room for your routes. The
east and north edges carry no pins, and you can abut them.

================== ================================= =======================
Edge               Extent (um)                       Pins
================== ================================= =======================
Notch, vertical    x = 1,146.24, y above 1,146.18    voltage stream
Notch, horizontal  y = 1,146.18, x above 1,146.24    Norton stream
South              y = 0                             AHB-Lite and fab_clk
West               x = 0                             core_clk, core_rst_n, strobe, test, scan
East               x = 2,292.48, y below 1,146.18    none
North              y = 2,292.36, x below 1,146.24    none
================== ================================= =======================

Pins
----

Pins on horizontal edges are on Metal2, and pins on vertical edges are on
Metal3. Each pin shape is 0.2 um wide and 0.8 um deep and touches its edge.
Positions are pin centres along the edge. A bus runs from bit 0 at its first
position to its top bit at the last, one pitch apart.

Notch edges, 3.84 um pitch:

===================== ===== ========== ========================
Pin                   Dir   Layer      Position (um)
===================== ===== ========== ========================
``volt_valid``        in    Metal3     y = 1,166.34
``volt_first``        in    Metal3     y = 1,170.12
``volt_ready``        out   Metal3     y = 1,173.90
``volt_data[63:0]``   in    Metal3     y = 1,177.68 to 1,419.60
``norton_valid``      out   Metal2     x = 1,166.40
``norton_first``      out   Metal2     x = 1,170.24
``norton_ready``      in    Metal2     x = 1,174.08
``norton_data[63:0]`` out   Metal2     x = 1,177.92 to 1,419.84
===================== ===== ========== ========================

South edge at a 3.84 um pitch and west edge at a 7.56 um pitch:

===================== ===== ===== ========================
Pin                   Dir   Edge  Position (um)
===================== ===== ===== ========================
``ahb_haddr[15:0]``   in    south x = 949.92 to 1,007.52
``ahb_hsel``          in    south x = 1,011.36
``ahb_htrans[1:0]``   in    south x = 1,015.20 to 1,019.04
``ahb_hwrite``        in    south x = 1,022.88
``ahb_hsize[2:0]``    in    south x = 1,026.72 to 1,034.40
``ahb_hready``        in    south x = 1,038.24
``fab_rst_n``         in    south x = 1,042.08
``fab_clk``           in    south x = 1,045.92
``ahb_hreadyout``     out   south x = 1,049.76
``ahb_hresp``         out   south x = 1,053.60
``ahb_hrdata[31:0]``  out   south x = 1,057.44 to 1,176.48
``ahb_hwdata[31:0]``  in    south x = 1,180.32 to 1,299.36
``scan_in[7:0]``      in    west  y = 458.64 to 511.56
``scan_en``           in    west  y = 519.12
``test_mode``         in    west  y = 526.68
``core_rst_n``        in    west  y = 534.24
``step_strobe``       in    west  y = 541.80
``core_clk``          in    west  y = 549.36
``scan_out[7:0]``     out   west  y = 556.92 to 609.84
===================== ===== ===== ========================

Port timing
-----------

The block was closed with an ``sg13g2_buf_4`` driving every input, clocks
included, and 10 fF on every port. Every output comes from a flop, and input
transitions count against the block's transition limit (see `Revisions`_).

The budgets below are external delays, the part of the cycle that belongs to
your side of the pin. They count from the mean clock arrival at the block's
port registers, so the block's insertion delay does not shorten them (see
`Clocks`_). An input may arrive up to its maximum after that edge, and the
path from an output to your capture flop, setup included, may take up to its
maximum. Every minimum is 0 ns, so an input must not change before that edge,
and an output changes no earlier than it.

================================================ ========= ======= ========
Ports                                            Clock     Input   Output
================================================ ========= ======= ========
``volt_valid``, ``volt_first``, ``volt_data``,   core_clk  2.6 ns
``norton_ready``
``volt_ready``, ``norton_valid``,                core_clk          2.6 ns
``norton_first``, ``norton_data``
``step_strobe``                                  core_clk  3.2 ns
``ahb_*`` inputs                                 fab_clk   7.0 ns
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` fab_clk           7.0 ns
``scan_en``, ``scan_in[7:1]``                    core_clk  2.6 ns
``scan_in[0]``                                   fab_clk   2.6 ns
``scan_out[7:0]``                                core_clk          2.6 ns
================================================ ========= ======= ========

In the shift mode every port has 8.0 ns in both directions, a fifth of the
40 ns shift period. The reset pins are asynchronous (see `Resets`_). On the
base of ``rel6`` the sign-off finds no failing path in either mode or at
any corner, and its least setup slack on a path to an output is 2.625 ns
(``scan_out[7]``, slow corner). On a path from an input the least setup
slack is 0.350 ns (``norton_ready``) and the next 0.387 ns
(``step_strobe``), both at the slow corner, from
``scripts/report_port_timing.tcl`` on the flow's extraction without the
sign-off's 5% derate, which reads the output path at 2.699 ns.

Supply
------

VDD and VSS enter the block on vertical TopMetal1 straps, which are its
supply pins. The straps are 2.5 um wide and alternate between the two nets
every 18.9 um, so straps of one net are 37.8 um apart. The first VSS strap is
centred at x = 27.68 um and the first VDD strap at x = 46.58 um. Straps in
the west arm run the height of the core, from about y = 7 um to 2,283 um, and
those below the notch end at y = 1,144.54 um. There are 61 VDD straps and 60
VSS straps, and one of the VDD straps is a 133 um stub between the two tables
at x = 660.38 um.

Inside the block, Metal1 rails run along the rows and join the TopMetal1
straps through via stacks. Horizontal Metal5 straps, 2 um wide at a 20 um
pitch for each net, cover each macro and join its supply pins to the
TopMetal1 straps. Signals are routed on Metal2 to Metal5. TopMetal2 is left
empty for the chip, and you connect the straps from your own TopMetal2 grid.

The specification allows a static drop of 3% of the supply on each rail, and
because the drops of your grid and of the block add, the 3% is split between
the two levels. The sign-off run of the base of ``rel6`` measured the
block's share from its TopMetal1 straps, taken as ideal supplies, at the
workload's power of 30.95 mW per block at the typical corner. That leaves
your grid 3% less the figures below, 2.92% on each rail, up to the straps
of each block.

======= ============ =============== ======================================
Rail    Worst drop   Share of 1.2 V  Location (um)
======= ============ =============== ======================================
VDD     0.863 mV     0.072%          hold buffer at (353.00, 1,735.34)
VSS     0.815 mV     0.068%          repair buffer at (54.68, 1,753.62)
======= ============ =============== ======================================

Clocks
------

=========== ===================== ================================ ==============
Clock       Pin (um)              Functional mode                  Shift mode
=========== ===================== ================================ ==============
core_clk    west, y = 549.36      140 MHz (7.142 ns)               25 MHz (40 ns)
fab_clk     south, x = 1,045.92   70 MHz (14.285 ns), asynchronous 25 MHz, in
                                                                   phase
=========== ===================== ================================ ==============

In the functional mode the two clocks can come from unrelated sources.
Every crossing between them lies inside the block and goes through two-flop
synchronizers, so you need no timing relation between them. In the shift
mode both pins must carry the same 25 MHz shift clock in phase. The block
assumes a setup uncertainty of 0.215 ns on core_clk, 0.429 ns on fab_clk and
1.2 ns in the shift mode.

Each clock tree starts at its pin. Balance your clock to the solver's flops
and to the AHB master against the pin plus the block's insertion delay,
which is the mean arrival at the port registers below. Any difference comes
out of the port budgets. The figures are from the sign-off run of the base
of ``rel6``.

==================== ==================== ====================
Corner               core_clk             fab_clk
==================== ==================== ====================
slow_1p08V_125C      3.127 ns             0.724 ns
typ_1p20V_25C        1.958 ns             0.456 ns
fast_1p32V_m40C      1.305 ns             0.306 ns
==================== ==================== ====================

At the slow corner the 310 core_clk port registers lie within 0.299 ns of
their mean and the 90 fab_clk port registers within 0.089 ns, against a
budget of 0.5 ns. Over all 13,328 core_clk registers the insertion delay
runs from 2.932 ns to 3.598 ns at the slow corner on the extracted wires
(``make clock-skew`` on the base of ``rel6``, run record 2026-12-27
release run).

Resets
------

Both resets are active low and asynchronous at the pins, so neither needs a
timing relation to a clock, and the block bounds the spread of their release
inside itself. The interface guide gives the full behaviour (Arowana-HME
interface, Resets), and the block plan the reasons (Arowana-HME block plan,
Clocks and resets).

============== ========================== ============================ ===================
Reset          Logic enters reset         Logic leaves reset           Minimum length
============== ========================== ============================ ===================
``core_rst_n`` on the 2nd or 3rd core_clk on the 2nd or 3rd core_clk   16 core_clk cycles,
               edge after the pin falls   edge after the pin rises     core_clk running
``fab_rst_n``  at once                    on the 2nd or 3rd fab_clk    4 fab_clk cycles,
                                          edge, through ``reset_sync`` bus idle
============== ========================== ============================ ===================

Between the release at a pin and the release of the logic behind it, no
port accepts a transfer. ``volt_ready`` and ``norton_valid`` stay low, the
AHB slave inserts wait states, and a strobe is counted as an overrun. The
memories keep their contents through either reset, but the host must write
``CTRL`` again after a core reset.

Scan and test
-------------

``test_mode`` is a static pin. Hold it low in functional operation. When it
is high, both reset synchronizers are bypassed, so each reset pin acts on its
registers directly. ``scan_en`` selects the scan input of every flop and
opens every clock gate. Hold it low in functional operation, as the sign-off
does when it times the functional mode.

To shift, set ``test_mode`` and ``scan_en`` high and put the 25 MHz shift
clock on both clock pins. Each ``scan_in`` bit drives one of eight chains,
which hold 1,681 and 1,680 flops, 13,443 in all, and each chain ends at the
``scan_out`` bit of the same number. Chain 0 starts with the fab_clk flops
and passes into the core_clk flops through a lockup latch
(``sg13g2_dllrq_1``), which holds the bit for half a shift period and adds
no shift cycle. That is why ``scan_in[0]`` is timed against fab_clk and the
other scan inputs against core_clk. Keep ``fab_rst_n`` high while you shift,
because it clears the fab_clk registers asynchronously in either mode. Only
the shift is covered, since the sign-off has no capture mode and the shift
simulation does not test capture.

Views
-----

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/hme`` for the base and ``build/handoff/hme_eco`` for the ECO
revision. Both folders hold the same file names, and the LEF abstract marks
the notch as outside the block.

======================================================== ======================
File                                                     Contents
======================================================== ======================
``hme.gds``                                              layout
``hme.lef``                                              abstract
``hme.v``                                                netlist
``hme_slow.lib``, ``hme_typ.lib``, ``hme_fast.lib``      timing models
``hme_slow.spef``, ``hme_typ.spef``, ``hme_fast.spef``   parasitics
``hme_func.sdc``, ``hme_shift.sdc``                      constraints by mode
======================================================== ======================

============ ===================== ========== =============
View         Corner                Supply     Temperature
============ ===================== ========== =============
``slow``     slow_1p08V_125C       1.08 V     125 C
``typ``      typ_1p20V_25C         1.20 V     25 C
``fast``     fast_1p32V_m40C       1.32 V     -40 C
============ ===================== ========== =============

Each Liberty view is written for its corner in a session of its own, from
the constraints without the ports' driving cells, so you add your own
drivers at the chip level. The kit's extraction rules are nominal,
so the block's extraction scales the wire capacitance by 1.12 at the slow
corner and 0.88 at the fast corner. The kit has no -40 C view of the SRAM
macros, and the flow takes their 1.32 V, -55 C view at the fast corner.

``make check-handoff`` reads every view back, the LEF and Liberty views in
OpenROAD and the netlist against the database's instance count, and fails
on a missing or empty view. It passed its 38 checks on the views of each
revision of ``rel6`` (``make handoff-base`` and ``make handoff-eco``).

Revisions
---------

The ECO revision is the base's routed layout with hold and slews repaired to
tighter limits. It has the same RTL, and it keeps the base's SRAM macros,
ports, pins, outline, flops and clock tree in place, so the two revisions
fit the same place in your floorplan. It may add, resize, move or remove at
most 4% of the base's instances, and its hold buffers stay within 10% of the
cell area.

====================== =============================== ===============================
Item                   Base (``hme``)                  ECO revision (``hme_eco``)
====================== =============================== ===============================
Hold uncertainty       40 ps                           60 ps
Transition limit       1.2 ns                          0.8 ns
Sign-off               ``SIGNOFF PASS`` (``rel6``)     ``SIGNOFF PASS`` (``rel6``)
====================== =============================== ===============================

The constraints of the ECO revision carry the 60 ps and 0.8 ns that the
extended-temperature stepping asks for, so take the ECO revision for that
stepping. The documents of this project name no other stepping and give no
temperature range for either revision, so take the ranges from the chip's
specification.

On the base of ``rel6`` no endpoint misses hold at 40 ps or at 60 ps
(``make hold-margin``, worst +0.071 and +0.051 ns), so the ECO's work there
was mainly the transition limit. It changed 0.42% of the instances (298
added with the routing's diodes and 164 resized, no macro, flop, port or
clock tree cell), its hold buffers are 3.36% of the cell area, and it meets
setup (+0.166 ns), hold at 60 ps at every corner (+0.071 ns at the fast
corner) and the 0.8 ns transition limit.

Open items
----------

Both revisions pass every check of the sign-off command, among them setup,
hold at every corner, routing, DRC, LVS, antennas, slews, clock limits,
port skew and IR drop. No single ``make signoff`` from a clean checkout has
produced both of them yet, since the ECO's rounds changed after the base
was laid out. ``signoff/pending`` is empty.

================ ============================== ==============================
Item             Base, ``rel6``                 ECO revision, ``rel6``
================ ============================== ==============================
Setup            +0.014 ns at the slow corner   +0.166 ns at the slow corner
Hold, fast       +0.071 ns with 40 ps           +0.071 ns with 60 ps
Clock-pin slew   123 ps against 150 ps at the   123 ps, on the base's tree
                 typical corner
Slews            none over 1.2 ns               none over 0.8 ns
================ ============================== ==============================

Arowana-HME block plan
======================

Arowana-HME is the transformer hysteresis engine of a real-time power-system
simulator. Every 10 us simulation step it takes the winding voltages from the
network solver, integrates the winding flux linkages, forms the flux of each
transformer limb through a coupling matrix, solves the Jiles-Atherton field of
up to 32 limbs with exactly three Newton iterations each, and returns a Norton
conductance and history current for up to 64 windings. The block is one flat
level named ``hme`` in IHP SG13G2, with 13 single-port SRAM macros in an
L-shaped outline. This guide describes how the engine works, how you drive it,
and how it is built. The ports, registers and stream formats are tabulated in
the interface guide (Arowana-HME interface).

Function
--------

Topology
~~~~~~~~

The engine models up to eight transformer cores. Every core has four limbs
and eight windings, so a full step covers 32 limbs and 64 windings. Limb
``l`` belongs to core ``l / 4``. Winding ``w`` belongs to core ``w / 8`` and
has position ``w % 8`` in its core. Every limb has eight coupling
coefficients, one for each winding position of its core. You select the
number of active cores (1 to 8) in the ``CTRL`` register, and a step then
covers the first ``4 * cores`` limbs and ``8 * cores`` windings.

Step
~~~~

A step runs in four overlapping phases.

1. Intake. Each winding voltage ``v`` is integrated by the trapezoidal rule
   with the history term ``h`` kept from the previous step, and the history
   term of the next step is formed at once::

       lambda = fma(half_dt, v, h)
       h_next = fma(half_dt, v, lambda)

   ``half_dt`` is the ``HALF_DT`` register (half the simulation step, in the
   units that the host chooses).

2. Flux. The flux of limb ``l`` in core ``k`` is a chain of eight
   multiply-adds over the core's winding positions, in position order and
   starting from +0::

       phi = +0
       for j in 0..7: phi = fma(C[l][j], lambda[8k + j], phi)

3. Newton solve. Every limb runs a fixed list of 36 multiply-add issues
   (see `Limb operation list`_), with exponentials and divides chained behind
   some of them. It produces the new field ``H``, magnetization ``M``,
   irreversible magnetization ``Mirr``, and two Norton terms of the limb, the
   conductance term ``g`` and the current term ``j``.

4. Norton sums. The Norton conductance ``G`` and history current ``J`` of
   winding position ``j`` in core ``k`` are chains over the core's limbs in
   limb order, each starting from +0::

       G = +0, J = +0
       for l in 4k..4k+3: G = fma(C[l][j], g[l], G)
                          J = fma(C[l][j], j[l], J)

Because every chain has a fixed order, the results are independent of the
order in which the hardware happens to schedule limbs. The reference model
computes exactly the same operations and is bit-accurate.

Jiles-Atherton formulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine solves the implicit relation between the limb flux and the limb
field. It works in scaled units chosen by the host: the field variable ``H``
is the limb magnetomotive force, so the limb current term needs no further
scale, and the host folds the limb length, area and turns into the
parameters. With the flux scale ``b = phi * flux_scale`` the equation is::

    f(H) = H + M(H) - b = 0
    M(H) = c * Man(H) + (1 - c) * Mirr_old
    Man(H) = Ms * (2 / (1 + exp(-y)) - 1)
    y = (2 / a) * (H + alpha * M_old)

The anhysteretic curve uses the hyperbolic-tangent form of the Langevin
function, ``Man = Ms * tanh(y / 2)``. It has the Langevin function's
saturation and odd symmetry, and it is computed from one exponential and one
divide with no singular point at zero field, so a limb that starts from a
demagnetized state needs no special case. The effective field uses the
magnetization of the previous step, and the irreversible magnetization is
updated once per step after the solve::

    Mirr = Mirr_old + (Man - Mirr_old) * |H - H_old| / k

Because the irreversible magnetization is updated after the solve, the
update is stable only while ``(1 - c) * (Man - Mirr) / k`` stays below the
slope ``f'(H)``, whatever the step size. Choose ``k`` and ``c`` with that
margin. A core of very high permeability breaks it, and its field then
alternates in sign from step to step. The update always moves ``Mirr``
towards ``Man``, whichever way the field moves.

The Newton slope is ``f'(H) = 1 + s * (w - (w/2) * s)`` with
``s = 2 / (1 + exp(-y))`` and ``w = 2 c Ms / a``. The solve starts from the
previous step's field and takes exactly three Newton iterations, so the step
time does not depend on the data. The limb's Norton terms are its
differential conductance and the current of its linearization at zero flux::

    g = kg / f'(H)
    j = H - g * phi

Limb parameters
~~~~~~~~~~~~~~~

Every limb has twelve parameter slots, of which eleven are used. The host
computes them from the physical constants.

===== ==================== ===================================
Slot  Name                 Value
===== ==================== ===================================
P0    ``two_over_a``       2 / a
P1    ``two_alpha_over_a`` 2 alpha / a
P2    ``c_ms``             c Ms
P3    ``w``                2 c Ms / a
P4    ``half_w``           c Ms / a
P5    ``one_minus_c``      1 - c
P6    ``flux_scale``       flux to field scale
P7    ``kg``               conductance scale
P8    ``ms``               Ms
P9    ``inv_k``            1 / k
P10   ``c``                c
P11   reserved             not read by the engine
===== ==================== ===================================

Limb operation list
~~~~~~~~~~~~~~~~~~~

Every limb context has nine working registers: ``H``, ``H0``, ``MIRR``,
``PHI``, ``Q``, ``K``, ``X``, ``T`` and ``R``. At load, ``H`` and ``H0``
receive the old field, ``Q`` the old magnetization, ``MIRR`` the old
irreversible magnetization and ``PHI`` the new flux. The list below is the
microcode, in issue order. ``fma(a, b, c)`` is ``a * b + c`` with one
rounding, ``-b`` and ``-c`` flip the sign of an operand, ``|a|`` clears it.
``exp(...)`` and ``div(n, ...)`` are chained behind the multiply-add in the
same issue: the multiply-add result goes straight into the exponential unit,
or into the divide unit as the divisor, with ``n`` carried alongside as the
dividend.

====== ============================================== ==========================
Issue  Operation                                      Meaning
====== ============================================== ==========================
0      ``Q = fma(Q, -P1, +0)``                        -(2 alpha / a) M_old
1      ``K = fma(MIRR, P5, -P2)``                     (1 - c) Mirr_old - c Ms
2      ``X = exp(fma(H, -P0, Q))``                    exp(-y)
3      ``K = fma(PHI, -P6, K)``                       constant part of f
4      ``R = fma(H, 1.0, K)``                         H + constant part
5      ``X = div(2.0, fma(X, 1.0, 1.0))``             s
6      ``T = fma(X, -P4, P3)``                        w - (w/2) s
7      ``R = fma(X, P2, R)``                          f(H)
8      ``T = div(R, fma(X, T, 1.0))``                 Newton step f / f'
9      ``H = fma(T, -1.0, H)``                        new field
10+7i  ``X = exp(fma(H, -P0, Q))``                    exp(-y)
11+7i  ``R = fma(H, 1.0, K)``                         H + constant part
12+7i  ``X = div(2.0, fma(X, 1.0, 1.0))``             s
13+7i  ``T = fma(X, -P4, P3)``                        w - (w/2) s
14+7i  ``R = fma(X, P2, R)``                          f(H)
15+7i  ``T = div(R, fma(X, T, 1.0))``                 Newton step f / f'
16+7i  ``H = fma(T, -1.0, H)``                        new field
24     ``X = exp(fma(H, -P0, Q))``                    exp(-y) at the solution
25     ``K = fma(H0, -1.0, H)``                       H - H_old
26     ``K = fma(|K|, P9, +0)``                       abs(H - H_old) / k
27     ``X = div(2.0, fma(X, 1.0, 1.0))``             s
28     ``T = fma(X, -P4, P3)``                        w - (w/2) s
29     ``R = fma(X, P8, -P8)``                        Man
30     ``T = div(P7, fma(X, T, 1.0))``                g
31     ``Q = fma(MIRR, -1.0, R)``                     Man - Mirr_old
32     ``R = fma(R, P10, +0)``                        c Man
33     ``MIRR = fma(Q, K, MIRR)``                     Mirr
34     ``R = fma(MIRR, P5, R)``                       M
35     ``K = fma(T, -PHI, H)``                        j
====== ============================================== ==========================

Issues 2 to 23 are the three Newton iterations (``i`` = 0, 1 for the
second and third). The order starts every exponential and divide as early as
its operands allow, which shortens a limb's dependency chain. At retire the context writes
``H``, ``M`` (from ``R``), ``Mirr`` (from ``MIRR``) and the flux to the limb
state, and passes ``g`` (from ``T``) and ``j`` (from ``K``) to the Norton
sums. A limb takes exactly 36 issues, so 32 limbs take 1,152 issue slots of
the 1,400 cycles of a step.

Arithmetic
----------

All arithmetic is IEEE 754 binary32 with these rules, which the reference
model follows to the bit.

* Subnormal inputs are read as zero of the same sign. A result whose
  magnitude after rounding is below 2^-126 is flushed to zero of the same
  sign.
* Every NaN result is the canonical quiet NaN ``0x7FC00000``.
* Overflow gives infinity of the result's sign.

Multiply-add
~~~~~~~~~~~~

``fma(a, b, c)`` computes ``a * b + c`` exactly and rounds once to nearest,
ties to even, with an unbounded exponent range, and then applies the flush and
overflow rules. An exact zero sum is +0 unless both the product and ``c`` are
negative zeros. ``inf * 0`` and the sum of opposite infinities give NaN.

Divide
~~~~~~

``div(n, d)`` uses a 16-bit reciprocal seed and a second-order correction.
With ``N`` and ``D`` the 24-bit significands of ``n`` and ``d`` (hidden bit
set), the steps are, in integer arithmetic::

    r0    = RECIP[D[22:15]]                      16 bits
    e     = (2^39 - D * r0) >> 15                signed, arithmetic shift
    q0    = (N * r0) >> 14
    e2    = (e * e) >> 24
    s     = e + e2
    q     = q0 + ((q0 * s) >> 24)                arithmetic shift

For the seed table below, ``q`` lies in [2^24, 2^26). For other table
contents, the result follows these steps only while ``e`` and ``s`` fit in
17 bits signed and ``q`` lies in [2^24, 2^26), and is otherwise not defined.
If ``q >= 2^25`` the significand is ``q >> 2``
with two round bits and the exponent is ``En - Ed + 127``, otherwise it is
``q >> 1`` with one round bit and the exponent ``En - Ed + 126``. The
significand is rounded to nearest, ties to even, on those bits alone, and a
carry out of rounding increments the exponent. The seed table holds
``RECIP[i] = floor(2^25 / (513 + 2i) + 1/2)``, the reciprocal of
``1 + (i + 0.5) / 256`` scaled by 2^16. Special operands: a NaN operand,
``0 / 0`` and ``inf / inf`` give NaN, ``x / 0`` gives infinity, ``x / inf``
and ``0 / x`` give zero, ``inf / x`` gives infinity, each with the sign
``sign(n) xor sign(d)``. The relative error is below 2^-21.

Exponential
~~~~~~~~~~~

``exp(x)`` reduces to base 2 in fixed point and uses a 256-entry table of
``2^(i/256)`` with a second-order polynomial for the remainder::

    X  = trunc(|x| * 2^24), negated if x < 0       32-bit signed
    T  = (X * 1549082005) >> 30                     floor; log2(e) * 2^30
    n  = T >> 24                                    floor
    i  = T[23:16]
    r  = T[15:0]
    u  = (r * 45426) >> 16                          ln(2) * 2^16
    p  = u + ((u * u) >> 25)
    m  = EXP[i] + ((EXP[i] * p) >> 24)

For the table below, ``m`` lies in [2^31, 2^32). For other table contents,
the result follows these steps only while ``m`` lies in [2^31, 2^32), and is
otherwise not defined. The significand is ``m >> 8`` rounded to
nearest, ties to even, on ``m[7:0]``. A carry out of rounding gives the
significand 2^23 and increments ``n``. The result exponent is ``n + 127``.
The table holds ``EXP[i] = floor(2^31 * 2^(i/256) + 1/2)``. Special operands:
NaN gives NaN, ``+inf`` and any ``x >= 128`` give +inf, ``-inf`` and any
``x <= -128`` give +0, and an exponent outside 1 to 254 gives +inf or +0.

Microarchitecture
-----------------

=============== =========================================== ================
Unit            Job                                         Latency
=============== =========================================== ================
Sequencer       contexts, microcode, pick, load and retire  pick 1 cycle
Multiply-add    FP32 fused multiply-add                     5 stages
Divide          seed read, correction, rounding             10 stages
Exponential     reduction, table read, rounding             7 stages
Coupling unit   intake, flux, Norton sums, two FMA lanes
Solver port     streams, strobe, overrun, step counter
AHB-Lite slave  registers and host memory access            fab_clk
=============== =========================================== ================

Limb sequencer
~~~~~~~~~~~~~~

The sequencer holds ``NUM_CONTEXTS`` limb contexts. Each has the nine working
registers, the eleven parameters, a program counter into the operation list,
a pending bit per working register, and the limb number. A context's next
operation is ready when none of its source registers and not its destination
register is pending. Every cycle the pick chooses one ready context in
round-robin order and drives its four operands (``a``, ``b``, ``c`` and the
carried dividend) onto the operand bus, registered at the end of the same
cycle. The destination's pending bit is set at issue and cleared when the
result is written back. An operation that ends in the multiply-add writes back
6 cycles after its pick, one with an exponential 13 cycles after, and one with
a divide 16 cycles after, so the register file has a write port for each of
the three result buses.

A free context loads the next limb whose flux is ready: two state words from
the limb-state bank of the step's parity and six parameter words, 2 from each
parameter macro. When issue 35 has been written back, the context retires
its limb, in limb order: it writes two state words to the other bank and
passes ``g`` and ``j`` to the coupling unit. Retiring in limb order keeps the
Norton chains in a fixed order.

A dependency chain of one limb, from load to retire, is about 243 cycles
alone and about 280 when contexts compete for the pick. The pipeline stays
busy only if ``NUM_CONTEXTS * 36`` clearly exceeds that chain, and 32 limbs
should fill the contexts in whole rounds. ``NUM_CONTEXTS`` is 11, the
smallest value that meets the 1,350-cycle deadline in the workload run (8
contexts reach 24 limbs in time, 9 and 10 are slower than 8). The margin is
2 cycles, so no stage may be added to the multiply-add, exponential or divide
pipelines without adding contexts.

Coupling unit
~~~~~~~~~~~~~

The coupling unit has two multiply-add lanes. Lane A runs intake (two issues
per winding) and flux (eight per limb). Lane B runs the Norton sums (sixteen
per limb) as read-modify-write operations on the Norton bank: the first limb
of a core adds to +0 without a read, the others read the winding's word, add
their terms and write it back. The intake of a core waits until the flux of
the previous core has been formed, and flux waits when the four-entry flux
queue to the sequencer is full. Per step, lane A issues 128 + 256 times and
lane B 512 times at 32 limbs.

Solver port
~~~~~~~~~~~

The port takes voltage beats through a two-entry skid buffer, and streams a
core's eight Norton beats as soon as the Norton sums of the core's last limb
are written. The port reads the Norton bank only in cycles in which lane B
does not access it.

Step schedule
~~~~~~~~~~~~~

At 11 contexts, 32 limbs, 64 windings and 8 coefficients a limb, the first
flux is ready 64 cycles after the strobe, and the sequencer then issues in
almost every cycle. With voltage beats as fast as ``volt_ready`` allows and
``norton_ready`` high, the last Norton beat is accepted 1,347 ``core_clk``
edges after the edge that samples the strobe when beat 0 comes with the
strobe, and each cycle that beat 0 comes later adds one. The 1,350-cycle
deadline therefore holds when beat 0 arrives no later than 3 cycles after
the strobe. The bench's workload run sends beat 0 one cycle after the
strobe and reads 1,348.

Size
~~~~

The first synthesis gave about 70,000 logic cells at 8 contexts and 79,137
at 11. The plan's estimate of 32,000 cells is replaced by these figures. Each
multiply-add pipeline is about 6,100 cells, and each context about 2,800.
Without the buffers that ABC inserts, and with the tie cells that the flops
without reset need, the synthesized cells took 1,380,853 um2 on the RTL of commit cfb64f1. At 52%
starting utilization over the L, cells and the 632,995 um2 of macros need
3,872,000 um2 of core, which is a box of 2,292.48 um by 2,292.36 um with its
northeast quarter removed. The RTL of commit 04cbe8f synthesizes to 94,645
cells of 1,389,520 um2 in the first floorplan database, which gives 52.3%
in that box.
An earlier box of 2,236.80 um by 2,236.92 um was sized from the cell area
without tie cells and gave 54.7%.

The cell area grows by about a third from the first floorplan database to
the routed one. In the run of record 2026-12-25 fanout split it grew from
1,389,520 um2 to 1,915,212 um2, by class (``make area-classes``):

==================================================== ===========
Class                                                Growth, um2
==================================================== ===========
Scan flops in place of plain flops (13,443)          195,128
Buffers of timing-driven global placement's repair   133,768
Clock tree buffers                                   105,210
Hold buffers                                         34,047
Slew, capacitance and fanout repair                  24,158
Scan chain buffers and the lockup latch              17,021
Timing repair buffers and resized cells              10,810
Antenna diodes                                       3,821
Port buffers                                         1,686
Three clock gate copies, less seven tie cells        41
==================================================== ===========

Every repair of slews holds them 35% under the 1.2 ns limit, at 0.78 ns,
so that the ECO's 0.8 ns limit needs no change of its own. At the resize
step after placement that margin costs 474 buffers and 7,400 um2, against
419 nets left over 0.8 ns without it. The buffers of global placement's
repair are kept, because without them the resize step inserted 17,407
buffers in place of 801. The tie cells that hold the reset pins of the
flops without a reset (15,145 cells and 110,000 um2 from synthesis) are
shared after global placement, up to 8 pins within a 40 um square, which
removes about 10,900 of them and 79,000 um2.

The floorplan check holds the routed utilization over the L to 45 to 65%.
The upper end leaves room for the ECO: 4% of the instances, about 5,000
cells, mostly delay cells of about 15 um2, add about 2 points, and the
ECO's changes must be placed among the base's cells without moving them.

Memories
--------

All memories are single-port IHP macros behind the wrappers ``sram_64x64``,
``sram_256x32`` and ``sram_256x16``. A wrapper ties the BIST inputs inactive
and ``A_DLY`` to 1, drives the bit mask from logic, and asserts that the
macro never sees a read and a write in one cycle.

================= ==================== ========================================
Memory            Macros               Word layout
================= ==================== ========================================
Limb state        ``limb_state0/1``    word 2l: H [31:0], M [63:32];
                                       word 2l+1: Mirr [31:0], flux [63:32]
Winding state     ``winding_state0/1`` word w: lambda [31:0], h [63:32]
Parameters        ``param0..2``        macro m, word 2l+h: P(4m+2h) [31:0],
                                       P(4m+2h+1) [63:32]
Coupling          ``coupling0/1``      macro m, word 2l+h: C[l][4m+2h] [31:0],
                                       C[l][4m+2h+1] [63:32]
Norton outputs    ``norton0/1``        word w: G [31:0], J [63:32]
Exponential table ``exp_table``        word i: EXP[i]
Reciprocal seeds  ``recip_table``      word i: RECIP[i]
================= ==================== ========================================

The limb-state, winding-state and Norton memories are ping-pong banks. A step
reads the state bank of the step's parity and writes the other. The state
bank select flips when the step's last limb has retired and its Norton sums
are written. The Norton select flips when the step's last Norton beat has
been accepted. A strobe that arrives before both have happened is an overrun.

Host access
~~~~~~~~~~~

The host reaches every memory through the AHB-Lite slave and the bridge. A
host read is served in the first cycle in which the datapath leaves that
macro free, and returns the current contents. A host write to any memory is
held while a step is computing, and is written once the step's last limb has
retired and its Norton sums are written (``STATUS.BUSY`` clear), so
the next step sees every write that completed before its strobe. Host access
to the limb state and winding state goes to the bank that the next step
reads, and host access to the Norton outputs goes to the bank of the last
finished step.

Clocks and resets
-----------------

``core_clk`` runs at 140 MHz (7.142 ns, 1,400 cycles a step) and ``fab_clk``
at 70 MHz, asynchronous to it. In the ``shift`` mode both clock ports carry
the 25 MHz shift clock.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a plain two-flop synchronizer, and every
register of the core domain is reset synchronously from its output. The core
reset is synchronous in both directions because an asynchronous clear would
change macro address and enable pins at an arbitrary time, inside the macros'
hold window, and could corrupt the contents that the host has loaded. The
core logic enters reset on the second or third rising edge of ``core_clk``
after the pin falls, and leaves it on the second or third edge after the pin
rises. ``core_clk`` must run during the reset. The minimum length of
``core_rst_n`` is 16 ``core_clk`` cycles, long enough for the fabric side of
the bridge to see the reset, drop its request and be seen to drop it.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` is asserted asynchronously and released through ``reset_sync``.
Its minimum length is 4 ``fab_clk`` cycles with the bus idle. The slave's
address-phase registers and ``ahb_hreadyout`` have no reset. They are cleared
by the idle bus during the reset, and they capture a transfer whose address
phase falls in the release window, so that transfer is answered with wait
states and carried out once the logic leaves reset.

Release window
~~~~~~~~~~~~~~

Between a reset's release at its pin and the release of the logic behind it
(at most 3 cycles of the domain's clock), no port accepts a transfer. The AHB
slave inserts wait states, ``volt_ready`` and ``norton_valid`` stay low, and a
strobe there is counted as an overrun. The strobe is recorded by a three-flop
history register without reset, so a strobe sampled on the edge that
releases the core logic or on either of the two edges before it is counted
as an overrun, and one in the next cycle is ignored because ``CTRL.ENABLE``
is then clear.

Scan
~~~~

Scan uses eight chains balanced to within one flop, stitched by placement.
``test_mode`` bypasses both reset synchronizers and ``scan_en`` enables every
clock gate. The one chain that holds the ``fab_clk`` flops passes into the
``core_clk`` flops through a lockup latch (``sg13g2_dllrq_1``).

Scan chains
^^^^^^^^^^^

Every flop is replaced by ``sg13g2_sdfrbpq_1`` before the power grid is
built. The chains are stitched after global placement and before detailed
placement by ``flow/scan_stitch.tcl``. It sorts the ``core_clk`` flops by
height into eight bands, one for each chain, and orders each band as a
serpentine over rows about 30 um high. The bands are cut so that every chain
holds the same number of flops to within one, counting the ``fab_clk`` flops
that lead chain 0, so chain 0's band holds that many fewer ``core_clk``
flops. Of the four ways through a band, the one whose ends lie nearest the
chain's pins is taken. At 11 contexts the 13,443 flops of both clocks give
chains of 1,681 and 1,680 flops.

All ``fab_clk`` flops lead chain 0 in a serpentine of their own. The last of
them passes into the ``core_clk`` flops through ``scan_lockup_latch``
(``sg13g2_dllrq_1``), which is placed at that flop, is clocked by its clock
net and is open while the clock is low. Its ``RESET_B`` is tied high. The
latch adds no shift cycle and holds the bit for half a shift period against
skew between the two clock trees.

A chain, and the ``fab_clk`` run ahead of the latch, must never end on the
first stage of a synchronizer (``first_stage`` in ``sync_cell`` or
``stages[0]`` in ``reset_sync``), because the crossing check fails it. Such
a flop changes place with the nearest earlier flop that is not a first stage.

Each ``scan_in`` pin drives its chain through a buffer at the pin, and the
last flop drives ``scan_out`` through a buffer that replaces the tie cell
left by synthesis. The scan enable pins of a chain hang on a buffer tree of
their own, eight loads to a buffer, built in chain order from the buffered
``scan_en`` pin. The buffers are ``sg13g2_buf_1`` at the flops,
``sg13g2_buf_4`` one level up and ``sg13g2_buf_16`` above that, where a
buffer drives loads up to a millimetre apart.

The stitching stops the flow if a flop is left off the chains, if a scan
input is already driven, if a ``scan_out`` pin is not tied, or if a flop is
clocked from anything but ``core_clk`` or ``fab_clk``. It writes the order
of every chain to ``scan_chains.txt`` in the flow's results folder, for
reports only. ``make scan-stitch-selftest`` runs it again on the placed
database, which it must refuse.

Shift simulation
^^^^^^^^^^^^^^^^

You run ``make scan-shift`` to check the chains of the final netlist, or
``scripts/scan_shift_sim.py NETLIST`` for any other netlist. The script
traces each chain from ``scan_in`` to ``scan_out`` through scan data pins,
buffers, inverters and latches in the netlist alone. It fails if a scan flop
is on no chain, if two lengths differ by more than one, or if a run ends on
a synchronizer's first stage. It then builds the netlist with the bench
``tb/scan_shift_tb.sv`` in Verilator. Yosys writes the cell models from the
kit's typical Liberty at run time, the bench holds the model of the clock
gate, and the SRAM macros are black boxes.

With ``test_mode`` and ``scan_en`` at 1 and both clock pins on one 25 MHz
clock, 4,096 bits are shifted into all eight chains at once. They start with
64 ones, 64 zeros and 32 alternations, and go on with pseudo-random bits and
runs of 8 to 80 equal bits. Every ``scan_out`` must return its chain's bits
exactly one chain length later, and the script ends with ``SCAN SHIFT PASS``
or ``SCAN SHIFT FAIL``. ``make scan-shift-selftest`` ties the scan input of
the middle flop of chain 3 to 0 in a copy of the netlist, and passes only if
chain 3 and no other fails.

The simulation has no delays, so shift timing and hold are left to the
static timing of the shift mode. It does not test capture.

Floorplan
---------

The die is the 2,292.48 um by 2,292.36 um box with its northeast quarter
removed at (1,146.24, 1,146.18), carried through the flow as a rectilinear
polygon, so the notch has no rows, cells or grid. The core is 7.56 um inside
the die on every edge. The box is set by coordinates and not by a
utilization setting, and the project's floorplan check computes utilization
over the L (see Size).

=================== ====================================================
Region              Contents
=================== ====================================================
West arm, north     limb-state pair, parameter pair and the third
                    parameter macro, flush with the north edge, 60 um
                    from the west edge
South arm, east     winding-state, coupling and Norton pairs, flush with
                    the south edge, 60 um from the east edge, the
                    Norton pair nearest the notch
Southwest quadrant  exponential and reciprocal tables on the south edge,
                    the multiply-add, divide and exponential logic above
                    them, the contexts toward the centre
Inner corner        solver port and coupling unit, density capped at 45%
                    within 240 um of the corner
=================== ====================================================

The two macros of a pair face each other across a channel with their pins
toward it, and each pair has the same bit at the same x. Pairs are 20 um
apart back to back. The third parameter macro faces south, toward the
datapath, and the tables face north.

The macros block Metal1 to Metal4. Global routing also takes each macro to
block Metal5, the layer above its top obstruction, so no signal crosses a
macro in this flow, and every route leaves a channel through one of its
ends. Each stack therefore stands 60 um from the edge that it faces, and
the corridor of rows there gives every channel a second mouth. The west
arm's channels are 80 um high. The south arm's pairs carry more nets, so
their channels are 100 um high. Nothing is placed above the west stack or
below the south stack.

A 30 um soft blockage keeps each channel mouth free of cells in global
placement, and the channels and the strip above the tables are capped at
50% density to leave room for the hold delay at the macro inputs. Rows are
cut 10 um around every macro. The cells that tie a macro's unused test
inputs are moved next to their pins after global placement, because the
placer would otherwise spread them to the far side of the macro. Every flop
that takes a macro data output straight into its D pin is moved next to that
pin at the same step. A read arrives 5.15 ns after the macro clock at the
slow corner and the outputs drive at most 64 fF, while global placement had
left these flops up to 330 um from their pins.

Pins are placed by script on the track grid, 3.84 um apart, from the inner
corner outward.

================================== ===========================================
Pins                               Edge and layer
================================== ===========================================
``volt_*``                         vertical inner edge of the notch, Metal3
``norton_*``                       horizontal inner edge of the notch, Metal2
``ahb_*``, ``fab_clk``,            south edge east of the tables, Metal2
``fab_rst_n``
``core_clk``, ``core_rst_n``,      west edge below the sequencer macros,
``step_strobe``, ``test_mode``,    Metal3, 7.56 um apart
``scan_*``
================================== ===========================================

Power grid
----------

VDD and VSS run on Metal1 rails along the rows and on vertical TopMetal1
straps 2.5 um wide, one net every 18.9 um (37.8 um between straps of one
net), which are the block's supply pins. The stacks from the rails up to
TopMetal1 use two cuts a level, so each blocks few vertical routing tracks.
Straps narrower than 2.5 um take no via from the macros' Metal5 straps.

Over every macro, horizontal Metal5 straps 2 um wide at a 20 um pitch cross
the macro's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and join the TopMetal1 straps.

Metal5 straps across the standard-cell area were tried and removed, because
each one cut the via stacks of the rails within two rows of it, and those
rails were then left without any connection (``PDN-0179``). TopMetal2 is
left empty for the chip. The static drop must stay within 3% on each rail at
the workload's power.

Clock tree
----------

Sinks
~~~~~

``core_clk`` clocks 13,327 flops, 203 clock gates and the 13 macros, and
``fab_clk`` clocks the 116 registers of the AHB slave and its half of the
bridge. Most core flops sit behind a clock gate, and the datapath is placed
bit by bit, so each bit of a context register lies beside the same bit of
the operand bus and one gate's 32 to 192 registers spread over the whole
context array. In the run of record 2026-12-25 fanout split the median gated
net spanned 1,000 um (half perimeter), and the gated nets' trees held 132 pF
of the 153 pF of estimated clock wire. Copying each gate beside its
registers was worked out on that placement and rejected: with at most 6
registers within 40 um for each copy, it takes 7,078 copies, because the
nearest registers of one gate lie about 30 um apart. Each gate therefore
keeps its own tree, and the builder balances the gated trees against the
rest.

Budget
~~~~~~

The ``core_clk`` pin is on the west edge at y = 549 um. The longest clock
route runs from it to the far ends of the west stack's channels, which a
wire reaches only through their east mouths: about 2,500 um to the mouth and
790 um along the channel. With a buffer every 200 um, at about 0.15 ns for
each buffered segment at the slow corner, that takes about 2.5 ns, and the
leaf level and a clock gate add about 0.5 ns. The tree is designed for about
3 ns of insertion delay at the slow corner, the same for every register.

=================================== ======================================
Item                                Budget at the slow corner
=================================== ======================================
Insertion delay, ``core_clk``       about 3 ns
Register skew, ``core_clk``         0.3 ns from the mean, macros apart
Port registers                      within 0.5 ns of their mean arrival
Macro clock offset                  0.6 to 0.8 ns ahead of the capture
                                    flops
Clock-pin transition                150 ps at the typical corner
Loads per tree buffer or gate       8 at most, the kit's fanout limit
=================================== ======================================

The setup uncertainty is 3% of the period, 0.214 ns, and sign-off derates
every cell and wire by 5% on the unshared part of the launch and capture
clock paths. Two registers that share the tree down to their leaf region
lose about 0.05 ns to that derate, and two at opposite ends of the L, which
share only the first part of the trunk, lose about 0.2 ns. A skew of 0.3 ns
keeps the tree's total cost under 0.75 ns of the 7.142 ns cycle. The port
budgets count from the mean clock arrival at the registers, so the
insertion delay itself does not shorten them.

A macro read arrives 5.15 ns after the macro clock, so a macro clock at the
register mean leaves about 1.6 ns for the capture flop. The data inputs need
0.85 to 1.03 ns of hold at the slow corner and about 0.4 ns at the fast
corner, and their setup is negative, but ``A_MEN`` and ``A_WEN`` need 0.32
and 0.45 ns of setup. An earlier macro clock adds to the read's margin and
takes the same amount off the input hold and off the enables' setup. The
offset of 0.7 ns keeps every enable path at least 5.7 ns long, takes most
of the data inputs' hold at the slow corner, and about half of it at the
fast corner, where the rest is repaired with delay cells (see the design
review's finding on the early macro clock).

Structure
~~~~~~~~~

The clock tree stage works in three steps around the builder
(``clock_tree_synthesis``):

1. Before the builder (``flow/clock_tree.tcl``), each macro channel gets a
   tap, an ``sg13g2_buf_8`` at the mouth that faces the logic, which drives
   every clock sink inside the channel. The tree reaches the tap without
   crossing a macro, and the builder makes the channel's own tree inside
   the channel. The third parameter macro and the two tables get a tap of
   the same kind beside their pins, which drives the sinks of the 60 um
   strip in front of them. A clock gate whose registers lie, at least 90%
   of them, in one channel or strip is moved to their centre, so that it
   hangs on the tap too. The macro clock pins are taken off the clock, so
   that the builder neither balances them nor delays them.
2. The builder makes one tree for each clock over the taps, the clock gates
   and the ungated flops, with leaf clusters of 8 within 60 um,
   ``sg13g2_buf_4`` and ``sg13g2_buf_8`` every 200 um, and an
   ``sg13g2_buf_8`` root. It balances the gated trees and the taps' trees
   against the flops.
3. After the builder (``flow/cts.tcl``), each pair of macros, or lone
   macro, gets an ``sg13g2_buf_8`` at the middle of its clock pins. Its
   input starts on the tap's input net and moves one tree buffer at a
   time, down the tap's own tree while the macros lead their capture flops
   by more than 0.7 ns, or up the branch while they lead by less, and stops
   within 0.1 ns of that offset. The builder lets its root drive 16
   branches, so
   ``flow/clock_fanout.tcl`` then splits any tree buffer with more than 8
   loads into copies on the same input.

The 60 um corridors between the stacks and the edges that they face give
every channel a second mouth for signal routes, but the tree reaches them
only around a stack. No register belongs there: in the run of record the
west corridor held 99 context registers and the east corridor 54 registers
of the Norton lane, none with a pin in the corridor. Both corridors are
hard placement blockages.

Routing of the clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~

Clock nets are routed on Metal4 and Metal5, which carry about a third of
the demand of Metal2 and Metal3, so that a clock wire has fewer neighbours
and its extracted capacitance stays near the estimate. Every stage's
estimate uses the mean of those two layers' values for clock wires
(``flow/wire_rc.tcl``). The tree's nets get no non-default rule, because
the doubled spacing rule left 439 of 649 routing violations in the context
array (run record 2026-12-25 tree without spacing rule).

Measurement
~~~~~~~~~~~

``scripts/report_clock_skew.tcl`` reports, for each clock, the insertion
delay, the spread of the register arrivals with the macros set apart, the
registers behind each tap, each macro's offset from its capture flops, and
the spread of the port registers. The clock tree stage prints it on the
placement estimate, and ``make clock-skew`` on the extracted routed wires
at the slow corner. That check fails when more than 1% of a clock's
registers lie more than 0.3 ns from its mean, when a port register lies more
than 0.5 ns from the port registers' mean, or when a macro leads its capture
flops by less than 0.5 ns or more than 0.9 ns.

Routing and final views
-----------------------

Global routing reserves 40% of Metal2 and 30% of Metal3 for pin access and
5% of Metal4 and Metal5. The flow's own repair inside global routing is off,
because each buffer that it adds is routed again at once and its incremental
routing stopped on congestion. The project's stage after it
(``flow/grt_repair.tcl``, ``make grt-repair``) repairs slews, setup and hold
on the global-route estimates first and only then routes the changed nets
incrementally and repairs their antennas. Its antenna repair gives a net its
diode once the global routes reach half the allowed ratio. In the run of
record 2026-12-25 tree without spacing rule, 256 nets that had passed on
their global routes broke the rule on their routed wires, at a median of
1.3 times the allowed ratio. The global routes
before the repair are kept as ``5_1_global``, so that a change to the repair
starts from them.

The timing repair can string single-fanout repair buffers in series, and
they stay on the path once it is routed (39 of them, about 5.6 ns, on one
path of the coupling unit in run ``rel3``, run record 2026-12-27 RTL
mends). A second session (``flow/grt_chains.tcl``) therefore removes every
``rebuffer`` cell that drives only another one, routes the whole design
again, because the incremental router gives a merged net a route over tens
of thousands of GCells, and repairs once more. The placement repair removes
such chains in the same way.

Every stage estimates its wires with the kit flow's layer values, and
``flow/wire_rc.tcl`` scales their capacitance to the sign-off's corners,
1.12 times at the slow corner and 0.88 times at the fast corner. The kit's
extraction rules are nominal, so the routed extraction is scaled in the same
way and written as one SPEF per corner. At the slow corner each layer takes
the capacitance that this design extracts. A least-squares fit of the slow
SPEF of ``flow_s5a`` against the routed length per layer of its 12,250 nets
of 200 um or more gives these factors on the kit flow's values.

======== ======================= ============================
Layer    Slow corner estimate    Fit on the slow SPEF
======== ======================= ============================
Metal2   1.14                    1.93e-4 pF/um
Metal3   1.12                    2.05e-4 pF/um
Metal4   1.29                    2.15e-4 pF/um
Metal5   2.28                    1.96e-4 pF/um
======== ======================= ============================

Metal5 is the layer that the kit flow's values understate most, because
its signals run beside the grid's Metal5 straps. A single factor of 1.288
on every layer had left long Metal4 and Metal5 nets (the pick's select
lines and broadcast write data) up to 0.5 ns optimistic and Metal2 and
Metal3 paths up to 0.96 ns pessimistic (run record 2026-12-26 routed
repair). Short nets extract below their estimate, so the fast corner keeps
the sign-off's figure on every layer, and hold is repaired to 150 ps
instead, since the 20 worst hold endpoints read 0.06 to 0.17 ns worse
extracted (run record 2026-12-26 clock distribution).

Detailed routing runs until no violation is left, within 16 rounds, and the
rows are filled with plain fill cells. With the clock on Metal4 and Metal5 it
left none after eight rounds (run record 2026-12-26 clock distribution).
The route clean stage (``flow/route_clean.tcl``) then routes the nets of any
violations that the router left again, in the way described below for the routed
repair, and leaves every other wire and cell in place. Each pass takes the
nets of the previous pass's violations, and with them every net whose pins
lie within 50 um and come within 1.5 um of a violation. Each pass runs in a
session of its own, because a second detailed route in one session starts
from the first one's violations and reports them again: a pass after the
diodes in one session reported the diodes' 103 violations a second time,
where the same pass as the first route of a session left none. The passes
stop when no violation is left, after three at most.

Every net that a pass routes again takes its global route from a guide
file. The global router takes only the nets without wires and sees the
tracks of the routed nets as free, so the guides of the open nets alone ran
through full regions, and long nets and clock nets routed again came out two
to seven times their length. A session of its own (the ``guides`` step)
therefore removes every wire, routes every net globally with the global
routing stage's settings and writes the guides. They depend only on the
cells and their nets, so one file serves every pass on the same cells, and
the pass reads it and drops the guides of the nets that keep their wires.
On 40 long nets of the run of record, routed again among the other wires,
the file's guides gave 22,581 um against 22,897 um in the database, and the
open nets' own global routes 31,448 um (run record 2026-12-26 full guides).

The stage then removes the fill, checks the antenna rule on the routed
wires and inserts diodes, sized for 10% under the rule's ratio, on the nets
that break it. It writes them open as ``_antenna_open``, makes the guides
on that database, routes the open nets (the ``route_open`` step) and runs
up to three more passes. A second round of diodes follows when the first
one's routes end clean. In the run of record one round at the ratio itself
left 23 nets, 11 of them with diodes that were too few and 12 that the
reroute after the diodes had broken. The router never moves a net that
keeps its wires, so a neighbour's Metal2 across a new diode's pin left the
diode's net no access point without a short. Every local net (pins within
50 um) with a Metal1 or Metal2 shape within 0.5 um of a new diode is
therefore routed again with the diodes' nets, and a long net that blocks a
pin is taken by a later pass from its violation. On a copy of an earlier
record's routed database, 30 cells inserted at known places left 21 Metal2
shorts without that step and none with it (run record 2026-12-26 clock
distribution). When more violations are left after the diodes than before
them, the stage keeps the database from before the diodes, since shorts
are worse than antennas. The final views come from its database.

The routed repair (``flow/route_repair.tcl``, ``make route-repair``)
repairs slews, setup and hold on the extracted wires of a cleaned
database, and ``make layout`` runs it in rounds (``make route-rounds``,
three by default), each on the routed and extracted result of the one
before. The routed wires are extracted first in a session of their own
(``flow/route_extract.tcl``), since extraction rewrites the wires in memory
and a detailed route after it in the same session found two million
violations. The repair reads the extracted wires over placement estimates,
which serve only the nets that it changes. Global-route estimates would
rest on routes read back from the guides, which miss a pin of some nets.
A round whose database already meets setup, hold, the slew limit and the
clock limits below passes it on unchanged.

The repair aims at 150 ps of setup and 30 ps of hold above the limits and
at 10% below the slew limit, since only the nets that it changes are
estimated. The setup repair only resizes cells and adds buffers, as the
ECO does. Outputs that the slew repair passes over get a buffer beside
their driver, as in the ECO. The nets that pass the fanout limit only
through antenna diodes are repaired too, although the sign-off does not
count diodes as loads. With them held, and also with the timing repair
first, the timing repair stopped the session on ``flow_s7`` at its first
move (signal 11 in the global router's callback), and it ran through after
a slew repair that had changed the netlist. A round in which the slew
repair changes nothing can therefore stop in the same way, and ``make``
then fails.

A single round does not close the design, because the nets that it
changes are estimated. In the release run (``rel6``, run record 2026-12-27
release run) the first round split five clock nets with slow register pins
and buffered 30 nets over the fanout limit, met +0.157 ns on its estimates
and routed to -0.170 ns with 11 pins at up to 1.22 ns. The second round
changed 12 cells and routed to +0.014 ns, and the third found nothing to
repair. That database passes every sign-off check.

Every other cell is locked while the new and resized cells are
legalized. The nets of every added, resized or moved cell lose their
wires, and so does every net with a Metal1 or Metal2 shape within 0.5 um
of such a cell, as for the diodes. A round writes
``<stem>_repair_open``, and the open nets are routed with a guide file
made on it, in the same three sessions as the ECO's changes (see ECO
revision), into ``<stem>_repair``. The route clean steps then take it into
``<to>_clean``. The rounds read ``5_5_clean``, ``5_7_clean`` and
``5_9_clean`` and write ``5_7_clean``, ``5_9_clean`` and ``5_11_clean``,
which is copied to ``5_rounds_clean``, and ``make finish`` writes the
final views from that.

The same stage mends the clock nets whose register pins see more than
0.19 ns of transition at the slow corner, which is about the sign-off's
150 ps at the typical corner. The tree builder joined a few registers to
leaf nets that span up to 1,200 um. Each such net keeps its buffer for the
loads near it, and a copy of the buffer on the same input drives the
farther of two clusters of its loads from their centre, so every register
keeps its number of stages. When the loads form one group, all within
100 um of their centre, and the buffer lies more than 200 um from it, the
buffer itself moves to that centre. In ``flow_s7`` the leaf net of
``u_fma.out_tag[3]`` to ``[7]`` ran 650 um from its buffer to five
registers within 30 um of each other, which read 170 ps at the typical
corner, and a split in two clusters left three of them on the far buffer. These changes come
after the timing repair, which stops on inconsistent parasitics once nets
have been changed from Tcl, so their effect on the clock arrivals is seen
first on the extracted wires of the next round. Each copy hangs on its
buffer's input net, so every tree buffer that then drives more than 8
loads is split again, as in the clock tree stage.

The final views are written by ``flow/final.tcl`` and not by the flow's own report step, which stops on the notch's obstructions.

``make signoff`` takes longer than a working session on the build machine,
so it keeps every layout stage, and the ECO, whose stamp in
``build/flow/stamps`` matches the digests of the project's flow sources, of
the database that the stage starts from and of the databases that it wrote
(``scripts/stage_digest.py``, ``make kept-layout``). A run that ended
part-way goes on at the first stage whose inputs or outputs differ, and a
changed script runs every stage again. File dates play no part, since a new
checkout dates every source anew.

ECO revision
------------

The ECO revision raises the hold uncertainty to 60 ps and lowers the
transition limit to 0.8 ns on the routed base, with the RTL unchanged. It
may add, resize or move at most 4% of the instances, and hold buffers stay
within 10% of cell area. Before the base is handed off, a trial ECO is run on the
routed base at 60 ps and 0.8 ns, at the slow and the fast corner and in both
modes, and it counts every change that it needs: hold at the macro inputs
(1.03 ns slow and about 0.4 ns fast for ``A_DIN``), hold on the bank selects,
and every net between 0.8 ns and 1.2 ns of transition. The base is improved
until that count fits 4%. The ECO's own constraints carry 60 ps and 0.8 ns,
so that the sign-off judges the ECO by them and not by the base figures.

Running the ECO
~~~~~~~~~~~~~~~

The ECO is a script on the base's routed database. The base's RTL, scripts
and constraints stay as they are, so that ``make layout`` still rebuilds the
base. You run the ECO with ``make eco``. It reads ``6_final.odb`` and the
nominal, slow and fast extraction (``6_final.spef``, ``6_final_slow.spef``
and ``6_final_fast.spef``) from the results folder that ``ECO_BASE`` names,
and writes its own results into the flow variant ``eco`` of the work folder.

============================= ==============================================
Variable                      Meaning
============================= ==============================================
``ECO_BASE``                  results folder of the routed base, by default
                              the one that ``make layout`` writes
``ECO_WORK``                  work folder of the ECO, by default
                              ``build/flow``
``ECO_VARIANT``               flow variant of the ECO, by default ``eco``
``ECO_SLEW_MARGIN``           percent below 0.8 ns that the slew repair aims
                              for, by default 10
``ECO_HOLD_MARGIN``           hold slack in ns that the hold repair aims for,
                              by default 0.05
``ECO_ROUTE_END_ITERATION``   rounds of the first detailed route of the
                              changes, by default 8
``ECO_ROUND_SETUP_MARGIN``    setup slack in ns that the later rounds aim
                              for, by default 0.15
``ECO_ROUNDS``                rounds after the first, by default 2
============================= ==============================================

``eco/hme_eco.tcl`` reads the base with ``constraints/hme_eco_func.sdc`` at
the slow, typical and fast corners. The typical corner is added to the
flow's two for this script, on the nominal extraction, because the hold
target covers it. The script removes the fill and locks every instance in
place. The flops and clock gates may take no other size, and the clock nets
and the buffers that drive them are left untouched. Slews are then repaired
to 0.8 ns, less the margin above. The tool's slew repair passes over some
outputs that the sign-off counts: on the final database of ``flow_e1`` it
counted 102 violations against the sign-off's 168 pins and left the nets of
size-1 flops as they were. Every output still over the limit then gets a
``sg13g2_buf_4`` beside it that drives all of its loads, and the slew
repair runs once more on the new nets. On that database the buffers took
the 168 pins to 11 with 80 cells. In ``make eco`` on ``flow_s7``
(``flow_e4``) it added 60 buffers, and after routing 27 pins were left
over 0.8 ns, against 89 without the step (``flow_e2``); the worst, 1.68 ns,
was on a fanout buffer of the slew repair whose routed wire its estimate
had missed, which the second round takes. A net whose driver is within the
limit can still leave far loads over it through a long wire, which neither
step changes (on the ECO of ``rel6`` a net of about 500 um from an
``sg13g2_buf_8`` kept 7 pins at up to 0.94 ns through two rounds). The
loads over the limit therefore move to a ``sg13g2_buf_4`` at their centre.
The slew repair's buffers can lengthen the
worst setup path (by 18 ps on ``flow_s4``), so the tool's setup repair then
works on that path alone, since the ECO may leave setup no worse than the
base's. Hold is repaired last, to 60 ps of uncertainty with a hold margin
of 50 ps (``ECO_HOLD_MARGIN``), while setup keeps the flow's setup margin of
50 ps. The repair before routing keeps 150 ps against the error of the
global-route estimate, which the ECO's extracted wires do not have.

Hold program
^^^^^^^^^^^^

Hold is repaired by a linear program over the segments that the short paths
share, after section 4 of "A Path-Oriented Approach for Reducing Hazards in
Asynchronous Designs" (Yu and Subrahmanyam), "The Hazard-Avoidance
Procedure". A delay on a segment that many short paths share serves all of
them at once, and a segment can take no more delay than the setup slack of
every long path through it allows.

A segment is the output net of a gate on a short path, or the arc into the
endpoint of a short path. The short paths are the three worst paths into
every endpoint whose hold slack is below the 50 ps margin at the fast,
typical or slow corner. Each segment ``s`` takes a delay in ns at the slow
corner, split into a part ``r`` from a slower variant of its gate and a part
``b`` from a delay cell::

    minimize    sum over s of   r(s) + 4 b(s)       (4.2 b(s) on an output net)
    such that   sum over s on p of   k(c) (r(s) + b(s))  >=  0.05 - slack(p, c)
                                        for every short path p at corner c
                r(s) + b(s)  <=  max(0, setup(s) - 0.05)
                0 <= r(s) <= R(s),   b(s) >= 0

Here ``setup(s)`` is the worst setup slack at the slow corner through the
segment, that is the slack of the gate's output pin or of the endpoint, and
``R(s)`` is the most delay that a slower variant of the gate adds within
that bound and the slew limit. ``R(s)`` is zero for flops, macros, clock
cells and endpoint arcs. Each variant is tried on the design and its delay
measured before the program is written. ``k(c)`` turns delay at the slow
corner into delay at corner ``c``. It is one factor per corner, measured in
the session as the median ratio of a gate's delay on its short path at
``c`` to its delay on its long path at the slow corner, over the gates of
the segments, so it includes the derating of 5%.

A delay cell costs four times as much as a resize per ns, because it is a
new instance with a net to route, and its area counts as hold buffer. A cell
on an output net costs a little more than one ahead of a single endpoint,
since it also delays the net's other loads. A net shared by two short paths
therefore still wins over two endpoint cells.

``eco/hold_lp.py`` solves the program with the HiGHS solver of scipy. Before
it does, every path whose segments cannot reach its requirement even at
their bounds is listed in the log and dropped, and the tool's own hold
repair takes it. Every coefficient is positive, so the segments at their
bounds then meet every remaining path, and the program always has a
solution. The ECO stops when the solver fails.

The delays are then turned into cells. A gate with a resize delay takes the
least slow of its measured variants whose delay covers it. A segment with a
delay cell part takes a cell that steps up from ``sg13g2_buf_1`` through
the three delay cells until its measured delay covers that part. Every path
row has positive coefficients, so rounding a delay up can never leave a
path short that the program met. Only the setup bound can break, and the
least covering choice spends the least of it. Each choice is therefore
checked against the setup slack and the slew limit on the changed design
and steps down a size when it fails, and a path that is left short goes to
the next step.

The tool's ``repair_timing -hold`` then takes the paths that are still
short, with the same margins. The change report gives the endpoints below
zero that each part fixed.

Checks and routing
^^^^^^^^^^^^^^^^^^

Only the new and resized cells are legalized, so no other cell moves. The
script then counts the changes against the instances of the base, fill
cells left out. It stops with an error before any routing when more than 4%
of them are added, resized, moved or removed, when hold buffers take more
than 10% of cell area, when a macro, flop or clock tree cell has changed, or
when setup at the slow corner is below zero and worse than the base's.
Hold buffers are counted as in ``make check-hold-share``, every cell named
``hold<N>`` with the base's included, together with every cell that the ECO
turned into a delay cell.

Otherwise the wires of every net whose pins changed are removed, and with
them the wires of every local net (pins within 50 um) with a Metal1 or
Metal2 shape within 0.5 um of an added, resized or moved cell, as the route
clean stage does for its diodes. The session writes ``6_repair_open``. A
second session makes the guides of every net on it, and a third routes the
open nets with them into ``6_repair_routed`` (see Routing and final
views). On ``flow_s5a`` the ECO's changed nets routed with their own
global routes grew by 41,013 um on 81 nets, and its setup went from
+0.023 ns on the estimates to -0.398 ns after routing (run record
2026-12-26 full guides). The route clean steps of the base then take
``6_repair_routed`` into ``6_eco_clean``, with the same guide file for
their passes. ``make eco`` copies ``6_eco_clean`` to ``6_1_fill``, writes
the final views with ``flow/final.tcl``, and a session of the script
reports setup, hold and slews at the three corners on their extraction.

Second round
^^^^^^^^^^^^

The first round repairs on estimates of the nets that it changes, and
those estimates can be short. On ``flow_s7`` its routed result read
-0.274 ns of setup against +0.015 ns on the estimates, where a new
``sg13g2_buf_1`` drove 106 fF of routed wire on the worst path, and 89
pins over 0.8 ns. Later rounds (``eco/second_round.tcl``, ``ECO_ROUNDS`` of
them) therefore read the final views of the round before and their
extraction, hold the same cells, and repair slews (with the same buffers on outputs that the slew
repair passes over and among far loads), setup with 150 ps of margin
(``ECO_ROUND_SETUP_MARGIN``) and hold. Every net then carries its extracted wires, and only the round's
own changes are estimated. Its changes are legalized, counted and routed in
the same way as the first round's, from ``6_round_open`` through
``6_round_routed`` to ``6_eco2_clean``, and the final views, their report
and the GDS are written again. ``make eco-round`` runs a round alone on
the ECO's current final views. A round on final views that already meet
setup, hold at 60 ps and the 0.8 ns limit changes nothing, writes so in its
change report and leaves the views as they are. On the base of ``rel6`` the
first round routed to 4 pins over 0.8 ns on one flop's net and two buffers
over the fanout limit, the second took both and routed clean, and the third
changed nothing (run record 2026-12-27 release run). On the routed ECO of ``flow_s7``
(``flow_e2r``, with 50 ps of margin) the round added 45 buffers and resized
20 cells (0.06% of the instances) and took setup from -0.275 ns to
+0.063 ns on its estimates and 89 pins over 0.8 ns to none. Routed, it
read -0.047 ns on 4 endpoints and no pin over 0.8 ns, so its own new nets
had lost 0.11 ns, and the margin is now 150 ps.

====================================== ========================================
Result in the ECO's variant            Contents
====================================== ========================================
``logs/.../6_eco.log``                 setup, hold and slews before the repair
                                       and after each repair, and every choice
                                       of the hold program
``logs/.../6_eco_report.log``          setup, hold and slews after the first
                                       round's routing
``logs/.../6_round.log``               the last round's repairs
``logs/.../6_eco2_report.log``         setup, hold and slews after the last
                                       round that changed cells
``reports/.../6_repair_changes.rpt``   instances added, resized, moved and
                                       removed, their share against 4%, the
                                       hold buffer share against 10%, the size
                                       and solve time of the hold program, and
                                       the endpoints that each part of the
                                       hold repair fixed
``reports/.../6_changes_round_N.rpt``  the changes of round N, from 2
``results/.../6_repair_hold.*``        the hold program and its solution
``results/.../6_final.*``              database, netlist, DEF, SPEF and GDS
====================================== ========================================

The repair judges setup and hold on the base's extracted wires, and the
nets that it changes are estimated until they are routed. The figures after
routing come from fresh extraction. The functional constraints leave
``scan_en`` free in the flow, so the repair also covers the shift paths,
and the sign-off judges the shift mode on its own.

``make check-eco-sdc`` reads both ECO constraint files, with the files that
they source, and fails unless each sets 60 ps of hold uncertainty on every
clock and a maximum transition of 0.8 ns on the design. ``make eco`` runs it
first, and ``make check-eco-sdc-selftest`` shows it failing on a copy with
the base's 40 ps. ``signoff/hme_eco.toml`` is the ECO's sign-off
configuration. It includes the locked limits, takes the ECO constraints as
its modes, and compares the ECO's layout with the base's routed database,
where only sizes and buffers may differ and the ports, pins, outline and
clock tree must stay. Its goals record the cells added, resized and moved,
and hold their sum with the cells removed to 4% of the base's instances. ``make eco-signoff`` runs it, with ``ECO_FLOW`` and
``ECO_BASE_FLOW`` naming the work folders of the ECO and the base under
``build/``.

Change checks
~~~~~~~~~~~~~

``make check-eco-changes`` compares the ECO's ``6_final.odb`` with the
base's and fails when more than 4% of the base's instances, fill and tap
cells left out, are added, resized, moved or removed, or when the hold
buffers that ``make check-hold-share`` counts exceed 10% of cell area in
either revision. It also fails when a macro, flop, latch, clock gate or
other cell that drives a clock net has moved, changed size or gone, or when
a port's pins differ, and you can name other databases with
``ECO_CHECK_BASE`` and ``ECO_CHECK_DB``. ``make check-eco-changes-selftest``
shows it failing on a copy of the base with one flop moved, one clock buffer
resized and 4.5% of the instances changed.

Hand-off views
--------------

Each routed revision is handed to the chip as a folder of views, which
``flow/handoff.tcl`` writes from the revision's final results
(``6_final.*``). None of them is committed.

=============== ======================= ===========================================
View            Files                   Source
=============== ======================= ===========================================
Layout          ``hme.gds``             copy of ``6_final.gds``
Abstract        ``hme.lef``             ``write_abstract_lef``, with the
                                        obstructions written again over the L
Netlist         ``hme.v``               ``write_verilog`` on the final database,
                                        without the fill cells
Timing models   ``hme_slow.lib``,       ``write_timing_model``, one OpenROAD
                ``hme_typ.lib``,        session per corner
                ``hme_fast.lib``
Parasitics      ``hme_slow.spef``,      copies of the final extraction, the
                ``hme_typ.spef``,       typical one unscaled (``6_final.spef``)
                ``hme_fast.spef``
Modes           ``hme_func.sdc``,       the revision's mode constraints read on
                ``hme_shift.sdc``       the final database and written flat
=============== ======================= ===========================================

The abstract covers the L on Metal1 to Metal5 and TopMetal1, and gives the
L again on the OVERLAP layer, so the notch lies outside the block. The
abstract as the tool writes it obstructs the notch on every layer, because
the database keeps obstructions over the notch of the rectilinear die, and
its bloated form covers the whole box on every layer, TopMetal2 included.
The script therefore replaces the obstructions and keeps the pins as they
are: the signal pins on Metal2 and Metal3 at the edges, and VDD and VSS as
the TopMetal1 straps. TopMetal2 stays free for the chip. Note that the
obstructions also cover the pins, as in the tool's bloated abstract, and
that the size in the LEF is still the box.

The models describe the functional mode with ``scan_en`` held low, as the
sign-off reads it. Each is written in a session that loads only its
corner's libraries, because with several corners loaded the fast model
would take the slow corner's clock-to-output. The standard cells come from
the kit flow's copies of the Liberty files that the flow and the sign-off
read (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C), and the
memories from the views that the flow configuration names. The models are
timed on the flat functional constraints without the driving cell, the port
delays, the port loads and the clock uncertainty. The driving cell would be
counted into every arc, and the rest are for the chip to set. The 5% timing
derates stay.

The netlist leaves out the fill cells, which have supply pins only, and
keeps the antenna diodes, whose pins are in the SPEF and the GDS. It has no
supply connections.

=================================== ==============================================
Target                              Result
=================================== ==============================================
``make handoff``                    both folders, and it stops before writing
                                    anything when the ECO's database is missing
``make handoff-base``               ``build/handoff/hme`` from the base's results
                                    (``HANDOFF_DIR``)
``make handoff-eco``                ``build/handoff/hme_eco`` from the ECO's
                                    results (``HANDOFF_ECO_DIR``)
``make check-handoff``              the views of ``HANDOFF_CHECK_DIR`` read back
                                    against the database ``HANDOFF_CHECK_ODB``,
                                    by default the base's
``make check-handoff-selftest``     the check on a copy with an empty typical
                                    model and a netlist cut five instances short
=================================== ==============================================

The check fails on a missing or empty view. It reads the abstract and
requires the database's ports as pins, the box as its size, no obstruction
or pin in the notch and an OVERLAP outline of exactly the L's area. It reads
each model and requires the corner's voltage and temperature, the pins
``core_clk`` and ``fab_clk``, and an arc from ``core_clk`` on every stream
pin. It links the netlist on the kit's LEF files and requires as many
instances as the database has instances with signal pins. The SPEF, GDS and
SDC files are checked by their headers and clocks only. Each hand-off target
runs the check on its own folder, and the check prints
``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL`` on its last line.

RTL freeze
----------

The RTL is frozen with its files as of commit ``588880e``, the last commit
that changed them. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that
reason. The freeze was declared after global routing closed without
overflow and before detailed routing converged, and before the trial ECO
(see ECO revision), which changes no RTL.

The freeze fixes the outline: the 2,292.48 um by 2,292.36 um box
(5,255,189 um2, or 3,941,392 um2 for the L), at 52.3% starting utilization
over the L-shaped core. That is 1,389,520 um2 of synthesized cells without
ABC's buffers, tie cells included, and 632,995 um2 of macros, over
3,869,989 um2 of core, in the floorplan of commit ``83a602c`` (run record
2026-12-24 channel mouths).

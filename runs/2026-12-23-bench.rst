2026-12-23 bench and the number of contexts
===========================================

The top-level bench (``tb/hme_tb.sv``) was run with ``tb/run_bench.sh``
(Verilator 5.046, ``--assert``, kit SRAM models) and through
``signoff run signoff/hme.toml --only lock,design,bench``.

At 8 contexts
-------------

On commit ``8f11680`` (``NUM_CONTEXTS`` 8), eleven of the twelve runs pass.
Values are bit-exact against the reference model wherever a step completes,
no RTL assertion fired, and the review cases that the bench covers passed:
reads of every memory kind during a step, writes held until the step ends
(462 to 630 wait states, seen by the next step and not the running one),
resets in each cycle of a bridged transfer (63 cases), strobes and AHB
accesses in both release windows, core resets at random phases with every
host-loaded memory read back intact, and realignment on ``volt_first`` after
a core reset ten beats into a step.

``+test=workload`` fails on throughput::

    last Norton beat 1400 cycles after the strobe, 24 limbs in time,
    core ends 495 568 800 873 1045 1118 1384 1400
    FIGURE limbs_per_step 24
    FIGURE norton_cycles 1400

The last cores finish about 50 cycles after the 1,350-cycle deadline. With
strobes exactly 1,400 cycles apart, the next strobe then arrives before the
last beat and is an overrun, the step is skipped, and every later beat
differs from the model (``step 1 Norton beat 0: got 41fd0a353efdb775,
expected 41fe7c643eff1a0a``). That overrun is the specified behaviour. Its
cause is the schedule.

Choice of ``NUM_CONTEXTS``
--------------------------

The sequencer's unit bench measured the cycles from the strobe to the last
retire with limbs offered as fast as the coupling unit forms them: 8 contexts
gave 1,321 with the reordered operation list, and 9 and 10 were slower than
8, because 32 limbs leave them a short last round. The top-level workload
run at 11 contexts (the same bench, built with ``NUM_CONTEXTS`` 11) gave::

    FIGURE limbs_per_step 32
    FIGURE norton_cycles 1346
    BENCH PASS

11 is therefore the smallest value, and the one nearest 32,000 cells, that
meets the 1,350-cycle deadline. It is the default from this run on. Its
margin is 4 cycles, so any stage added to the multiply-add, exponential or
divide pipelines breaks the deadline.

=============== ======================= =========================
Contexts        Logic cells (synthesis) Workload
=============== ======================= =========================
8               70,343                  24 limbs, 1,400 cycles
11              79,137                  32 limbs, 1,346 cycles
=============== ======================= =========================

At 11 contexts
--------------

On commit ``82bd8ca`` (``NUM_CONTEXTS`` 11), ``signoff run signoff/hme.toml
--only lock,design,bench`` passed every one of the twelve runs::

    PASS  design       14 of 14 items passed, 5 s
    bench              16 of 17 items passed, 136 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_limbs_per_step=32 bench_norton_cycles=1347

The one item that failed was the pending row for the bench itself, which
was then removed. The command counts 1,347 cycles where the bench's own
build counted 1,346, because the fabric clock starts at a random phase.

Open
----

* The twelve runs take 44 s together in the sign-off command, over the 40 s
  it asks for. The reset runs are the longest.
* The bench's C++ compile takes about 9 minutes in the bench's own build.
* Coverage has not been run.

Mutants
-------

``signoff run signoff/hme.toml --only mutants`` on the 11-context RTL of
``82bd8ca`` passed both bars in 592 s on 6 cores (``PASS mutants 2 of 2
items``). CI's run on ``751d2db`` passed again in 564 s, with seven of the
same survivors (the exponential adder term was not drawn there). Eight
mutants survived in one run or the other, and each needs a better test:

* ``hme_microcode.sv:91``: a source-pending bit of a context's decoded
  operation stuck at 1 (the scoreboard then waits longer, which changes
  timing but not values).
* ``hme_leading_zeros.sv:27`` in lane B and ``hme_fma_multiplier.sv:82`` in
  lane B: single bits in the normalizer and multiplier tree that the Norton
  sums never exercise.
* ``hme_exp.sv:81``: one carry-tree term of the exponential's adder.
* ``hme_divide.sv:121``: the divide's pipeline valid bits not cleared by the
  core reset.
* ``hme_sequencer.sv:496``: the parameter capture enable on a write cycle.
* ``hme_coupling.sv:295``: lane A's activity bit reset value.
* ``hme_exp.sv:414``: the exponential table enable stuck at 1.

CI runs the mutants from this run on.

Later the same day
------------------

On commit ``fba2dbb`` the bench reads back only what it knows and restores
only what it changed, and the twelve runs took 12.8 s together in the
sign-off command (27.4 s before on this machine). A generated case,
``norton_sums``, now catches the two lane B mutants. CI's run of
``ab5634c`` passed coverage (99.86% of lines, 99.67% of branches) and both
mutant bars, with six survivors:

* ``hme_pick.sv:21``: one context's ready bit in the pick's priority mask,
  which matters only when context 10 is the only one ready, or contexts 1
  and 10 are. No run reaches that state.
* ``hme_microcode.sv:91``: a pending bit stuck at 1 on an operand that every
  such operation waits for anyway, so issue order and timing are unchanged.
* ``hme_divide.sv:50``: the divide's valid bits not cleared by the core
  reset, which a reset of the specified 16-cycle minimum empties anyway.
* ``hme_sequencer.sv:515``: the parameter capture enable on a write cycle;
  the kit's RAM model holds its output during a write.
* ``hme_coupling.sv:295``: lane A's activity bit after reset, seen only for
  a marked beat in the strobe's own cycle, which the interface guide does
  not define (review item S7).
* ``hme_exp.sv:343``: the exponential table enable, seen only in
  ``ahb_hrdata`` after a table write, which the interface guide does not
  define.

The first two need a test that reaches the state, and the last two need the
interface guide to define the outcome first.

Survivors of the full sign-off
------------------------------

The last full sign-off run passed both mutant bars, with 29 of 30 mutants
caught over all modules and 17 of 20 in control logic, and left four
survivors. Three of them change no output under any input that the
interface guide allows. The fourth changed ``ahb_hrdata`` in the data phase
of a table write, which the interface guide now defines (Arowana-HME
interface, Responses).

``hme_microcode.sv:91`` sets bit 0 of the decoded ``needs`` of context 7,
the bit of ``H``. The pending bit of ``H`` is set only by issues 9, 16 and
23, which write ``H``, and the operation after each of them (issues 10, 17
and 24) reads ``H`` as its ``a`` operand, so it needs ``H`` already. A
context issues in program order, and no other operation is decoded while
``H`` is pending. A load starts with no bit pending, because a context is
freed only after every result of its limb is written back, and the core
reset clears the bits. The entry past issue 35 writes ``H`` and needs it
too. The ready flag, and with it every pick, is the same in every reachable
state. This corrects the earlier note that the mutant needs a test.

``hme_divide.sv:50`` leaves the divide's ten valid bits out of the core
reset. The operand bus and the multiply-add's valid bits are cleared on the
first reset edge, so the divide's input valid is low from the second reset
cycle on and its valid bits are empty 11 cycles into the reset. With the
16-cycle minimum of ``core_rst_n`` and two or three synchronizer cycles at
each end, the core logic stays in reset for at least 15 cycles. A quotient
that leaves the divide during the reset can write only the ``X`` or ``T``
register of a context, and a new limb writes both (issues 2 and 6) before
it reads them (issues 5 and 8). The seed table's enable and capture have
resets of their own. Only a reset shorter than the specified minimum could
bring a stale quotient to a running context.

``hme_sequencer.sv:515`` also enables a parameter capture register in the
cycle after a host write. That register is read only by a context in the
two load cycles and by the host path in the cycle that ends a host read,
and each of these follows the capture of its own read. A write is never
started in the two read cycles of a load, so its capture comes at the
earliest on the edge that ends the second load cycle, where the context
still takes the old value. A host write cannot start before the previous
host read has ended. The extra capture
can therefore show only in the data phase of a later write to the same
parameter memory, which the interface guide leaves undefined. It would load
whatever the macro drives after a write with ``A_REN`` low. The kit's model
changes ``A_DOUT`` only on a read, and every read is captured in the next
cycle, so the register reloads the value that it holds. No run with the
kit's models can tell the mutant apart.

``hme_exp.sv:343`` holds the exponential table enabled in every cycle. The
macro then reads the address of its last access on every idle cycle and
the capture register follows it, so a write that comes after another table
write answers with the entry that the earlier write left, instead of the
entry of the table's last read.
``+test=ahb`` now reads one entry of each table, writes two other entries,
and checks that both writes answer with the entry read. With the mutant
applied by hand to a copy of the RTL, that run fails on the second write,
which answers with the first written entry (the entry read, XOR
``0x0F0F``), and the other eleven runs pass::

    ERROR [261000 ns, core cycle 36582] second table write at 2110 answers 96942238, expected the last read 96942d37
    BENCH FAIL

With the new check in ``+test=ahb``, ``signoff run signoff/hme.toml --only
lock,design,bench,mutants`` (3 threads) passed all twelve runs and drew the
same mutants::

    PASS  bench        16 of 16 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 407 s
    98,control,caught,test=ahb,rtl/hme_exp.sv:343: u_exp.table_enable stuck at 1

============================ ======================= =======================
Mutant bar                   Before                  After
============================ ======================= =======================
All modules (at least 85%)   29 of 30, 1 survivor    29 of 30, 1 survivor
Control logic (at least 70%) 17 of 20, 3 survivors   18 of 20, 2 survivors
============================ ======================= =======================

The survivors left are the first three above, and no run that keeps to the
interface guide can catch them. Coverage and the gate-level runs were not
repeated with the new check.

Arowana-HME design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below states
the failing case that was worked through the plan, its severity, what changed,
and the test or run in this repository that covers it. Findings R1 to R11
come from the first review and S1 to S8 from a second review of the plan.
K1 to K10 come from a review of the redesigned clock distribution, given
only the requirements and the plan. C1 to C6 are faults that a review of the
run of record 2026-12-25 fanout split found in the implementation.

The bench runs named below are the ``+test=`` runs of ``tb/hme_tb.sv``.
Which of them pass on the current design is recorded in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One pick a cycle for every operation, exponential and divide included,
       needs 42 issues a limb and overruns the 1,350-cycle deadline at 32
       limbs.
     - serious
     - Exponentials and divides are chained behind a multiply-add and take
       no pick slot. The operation list has exactly 36 issues.
     - ``workload`` run (``norton_cycles``, ``limbs_per_step``) and the
       sequencer's assertion on issues per limb.
   * - R2
     - With every input straight into a flop, ``ahb_hreadyout`` and the
       Norton valid learn of a transfer a cycle late, giving stale reads or
       repeated beats.
     - serious
     - Inputs may pass through logic before their first flop. Outputs come
       from flops and no input reaches an output combinationally.
     - ``ahb`` run (zero-wait OKAY to IDLE, bridged read wait states,
       two-cycle ERROR) and ``streams`` run (``norton_ready`` toggling every
       cycle, no repeated or lost beat).
   * - R3
     - Tied-on bit masks let a 32-bit write to one half of a 64-bit word
       overwrite the other half, and byte writes to tables overwrite whole
       entries.
     - serious
     - Masks come from the half-word and byte-lane decode. Sizes above a word
       and misaligned accesses get ERROR.
     - ``ahb`` run (both halves in either order, byte and halfword writes to
       the tables).
   * - R4
     - A transfer in the first cycles after a reset's pin release reaches
       logic still held by its synchronizer and is lost.
     - serious
     - No port accepts a transfer in the release window. The slave inserts
       wait states, the streams hold ready and valid low, and a strobe is
       counted as an overrun.
     - ``window`` run (an AHB access and a strobe in each cycle of the window
       after each reset alone and both together).
   * - R5
     - Bank selects that flip at every strobe send last beats from the wrong
       bank and retire limbs into the bank they read.
     - serious
     - Each select advances when its own work is finished. An early strobe
       is an overrun and the step is skipped.
     - ``streams`` run (``norton_ready`` held low across the next strobe,
       ``volt_valid`` paused mid-step, strobe in mid-step).
   * - R6
     - One coupling lane with two dependent issues per winding starts the
       last contexts late and ends the step near cycle 1,400.
     - serious
     - Trapezoidal intake with the history term, one issue per winding for
       the flux linkage. Two lanes, core by core.
     - ``workload`` run.
   * - R7
     - Norton sums started after the last limbs retire end near cycle 1,397.
     - serious
     - Each limb's Norton terms are added when it retires.
     - ``workload`` run.
   * - R8
     - The coupling unit writes a Norton bank while the port reads it, and
       the macro writes through.
     - minor
     - The writer has priority and the port reads in free cycles.
     - Assertions in the coupling unit, active in every bench run.
   * - R9
     - The ECO configuration would be judged at the base's 1.2 ns and 40 ps.
     - serious
     - The ECO's SDC carries 60 ps and 0.8 ns.
     - ``make check-eco-sdc`` and its self-test in ``make project-checks``.
       The ECO sign-off run (``make eco-signoff``) has not been made.
   * - R10
     - An early macro clock does not remove input hold, and pins left near
       40 ps reopen at 60 ps beyond the ECO's change limit.
     - minor
     - Macro input hold is repaired with budgeted delay, and fast-corner hold
       is measured at 60 ps before the freeze.
     - ``make hold-margin`` on a routed database. On the database of run
       record 2026-12-26 clock distribution (flow folder ``flow_s4``), 19
       endpoints fail hold at 40 ps (worst -0.074 ns) and 51 at 60 ps
       (worst -0.094 ns), on the fast corner's extraction, against the
       9,934 changes that 4% of its instances allows. The macros lead their
       capture flops by 0.735 to 0.860 ns at the slow corner there, and hold
       buffers take 0.31% of the cell area. The database has had no repair
       on its routed wires, and the ECO has not been run on it.
   * - R11
     - A box sized by a utilization setting gives arms narrower than a macro.
     - minor
     - The box is set by coordinates and utilization is computed over the L.
     - CI floorplan check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous core reset clears the flops at the macro pins inside
       the macros' hold window and can corrupt host-loaded contents.
     - serious
     - The core domain resets synchronously from a two-flop synchronizer, so
       macro pins change only at clock edges. The minimum reset length
       counts the synchronizer cycles.
     - ``reset_core`` run (core resets at random phases while the engine
       runs, then every host-loaded memory is read back).
   * - S2
     - After a core reset mid-stream or a skipped step, voltage beats are
       taken for the wrong windings, since beats are identified only by
       order.
     - serious
     - ``volt_first`` and ``norton_first`` mark the first beat of a step.
       With no intake open, beats are discarded. After an accepted strobe,
       beats are discarded until the mark.
     - ``reset_core`` and ``streams`` runs (reset after ten beats, and an
       overrun step, each followed by a checked step).
   * - S3
     - Measuring only fast-corner hold at 60 ps before the freeze misses
       slow-corner hold of the macro inputs and the 0.8 ns transition limit.
     - serious
     - A trial ECO at 60 ps and 0.8 ns, at both corners and in both modes,
       is run on the routed base before hand-off, and the base is improved
       until all changes fit 4%.
     - Trial ECO (``make eco``) on the six-round base, in the functional
       mode only (run record 2026-12-24 tree density). It changed 1.06% of
       instances, but setup after its routing was -7.86 ns, so it is not
       yet a result. The RTL freeze was declared without it, because the
       ECO changes no RTL. On ``flow_s5a`` no endpoint misses hold at 60 ps
       and 675 pins exceed 0.8 ns at the slow corner; the ECO changed 0.31%
       of the instances before routing and left 126 of those pins (run
       record 2026-12-26 routed repair). Its routing was not finished.
   * - S4
     - An AHB address phase in the first cycle after ``fab_rst_n`` release,
       with ``ahb_hready`` high, is not recorded, and the transfer is lost.
     - serious
     - The address-phase registers and ``ahb_hreadyout`` have no reset and
       are cleared by the idle bus. A transfer captured in the window is
       answered with wait states and carried out after release.
     - ``window`` run (address phase in each window cycle with
       ``ahb_hready`` driven high by another slave).
   * - S5
     - A host write during a step splits one step's calculation or is lost
       to the ping-pong.
     - serious
     - Host writes to any memory are held while a step computes, and state
       writes go to the bank that the next step reads.
     - ``collide`` run (writes during a step, checked against the step and
       the next).
   * - S6
     - ``norton_first`` was unknown from reset to the first Norton beat,
       because it was the top bit of the skid buffer's gated data register,
       which has no reset.
     - minor
     - That bit has its own reset flop on the ungated clock with the load
       enable.
     - Four-state Icarus simulation (``make fourstate``).
   * - S7
     - A beat marked ``volt_first`` in the same cycle as the strobe is taken
       as beat 0 of the new step, while the interface guide says that beats
       with no intake open are discarded. The guide does not define that
       cycle.
     - minor
     - The interface guide now states that a beat in the cycle of an
       accepted strobe is taken by the intake that the strobe opens.
     - ``streams`` runs (a step whose beat 0 is driven in the cycle of its
       strobe, checked against the model).
   * - S8
     - ``FAB_STATUS.CORE_RESET`` reads 1 for up to three ``fab_clk`` cycles
       after a fabric reset while the core runs, because the core's reset
       state reaches the fabric through a synchronizer that the fabric reset
       clears.
     - minor
     - The interface guide now states that, while ``core_rst_n`` stays high,
       the bit clears on the 2nd ``fab_clk`` edge after the edge that
       releases the fabric logic, and that a read whose address phase ends
       on or before that edge returns 1.
     - ``window`` run (a ``FAB_STATUS`` read with its address phase on each
       edge from the fabric release to the one after the clearing edge,
       expecting 1 up to the clearing edge and 0 after it).

Clock distribution review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A channel tap at the mouth has about 1.1 ns of tree below it, and if
       the builder does not balance through the taps, the channel flops
       land 0.8 to 1.1 ns after the others and scan links into a channel
       miss hold.
     - serious
     - The builder balances the taps' trees against the flops with delay
       buffers ahead of the taps. The clock tree stage reports the
       registers behind each tap against the clock's mean.
     - Clock tree stage report and ``make clock-skew`` (run record
       2026-12-26 clock distribution).
   * - K2
     - Joining the macros to their tap's input gives a lead fixed by
       geometry, 0.3 to 1.1 ns, outside the 0.5 to 0.8 ns window.
     - serious
     - The macro buffer moves along the tap's branch until the lead is
       within 0.1 ns of 0.7 ns.
     - Clock tree stage report and ``make clock-skew``, which fails outside
       0.5 to 0.9 ns.
   * - K3
     - Two macro clock pins joined to a tree net add about 100 fF of wire
       that the builder never saw, a fanout of 10 and a typical transition
       near 0.2 ns.
     - serious
     - A buffer of the macros' own, at the middle of their clock pins, adds
       one load to the tree net, and the fanout split runs after it.
     - Sign-off fanout and clock-pin slew checks.
   * - K4
     - Chain 0 appears to be 68 flops longer than the others, since the
       ``fab_clk`` flops lead it.
     - serious
     - No change to the design: the bands are cut so that every chain, the
       ``fab_clk`` flops included, holds 1,680 or 1,681 flops. The plan now
       says so.
     - ``make scan-shift`` (chain lengths and a flush through every chain).
   * - K5
     - ``A_MEN`` and ``A_WEN`` need 0.32 and 0.45 ns of setup, so the early
       macro clock costs the enable paths more than the plan stated.
     - minor
     - The budget takes the offset of 0.7 ns from those pins, which leaves
       every enable path at least 5.7 ns.
     - Sign-off setup at the slow corner.
   * - K6
     - Copies of the clock gates beside their registers take 2,200 or more
       ``sg13g2_slgcp_1`` and 68,000 um2 that the plan did not count.
     - minor
     - Copying was dropped: on the placement of the run of record it takes
       7,078 copies, and each gate keeps its own tree.
     - The placement trial in run record 2026-12-26 clock distribution.
   * - K7
     - The longest clock route depends on the height of the ``core_clk``
       pin, which the plan did not fix.
     - minor
     - The plan gives the pin at y = 549 um and derives the insertion delay
       from the farthest sink.
     - CI floorplan check (pin sides) and ``make clock-skew``.
   * - K8
     - Thousands of clock gate copies have no match by name in the
       equivalence check.
     - minor
     - Moot, since the gates are not copied.
     - Sign-off ``equiv``.
   * - K9
     - The skew script measures only the slow corner and only against the
       capture flops, so the typical clock-pin transition and the launching
       registers' hold at the macros are not measured there.
     - minor
     - Those stay with the sign-off's clock-pin slew and hold checks, which
       run at every corner, and the script's report says what it measures.
     - Sign-off timing and slew checks.
   * - K10
     - With 3 ns of insertion delay, an output leaves 0.8 ns from the port
       register to the pin.
     - minor
     - No change: the port budgets count from the mean clock arrival at the
       registers, which the constraints take after the tree is built.
     - Sign-off port budget and skew checks.

Review of the run of record
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The worst setup path launches 1.04 ns after it captures, and 609
       registers arrive more than 0.6 ns after the mean behind the stacks'
       open ends, which also gives the worst hold misses.
     - serious
     - The tree stage is designed from the floorplan: taps at the channels'
       open sides, macros on buffers of their own at a measured lead,
       corridors free of cells, clock nets on Metal4 and Metal5.
     - Run record 2026-12-26 clock distribution and ``make clock-skew``: 53
       of 13,327 registers more than 0.3 ns from the mean on the extracted
       wires of ``flow_s4`` (267 on ``flow_s2``), against 2,338 on the
       record's database; the check passes on ``flow_s4``.
   * - C2
     - Five procedures patch the builder's tree, each for the last one's
       symptom, and the mouth nets extract at two to three times their
       estimate.
     - serious
     - The mouth buffers, the move of macro pins ahead of the delay chains
       and the port balancing are removed; the fanout split stays.
     - Run record 2026-12-26 clock distribution (port skew 0.250 ns in the
       sign-off run of ``flow_s4``, passing).
   * - C3
     - The repair before routing ends at -0.32 ns while the sign-off reads
       -1.167 ns.
     - serious
     - Clock wires are estimated on their routing layers, the slow corner's
       estimate takes each layer's capacitance from a fit to the extracted
       wires (Metal5 2.28 times the kit flow's value), and hold is repaired
       to 150 ps before routing. ``make layout`` then runs the routed
       repair in rounds, each on the extracted wires of the round before,
       so only the last round's own changes are estimated. The ECO repairs
       in rounds in the same way.
     - Run record 2026-12-26 full guides: -0.134 ns (6 endpoints) in
       sign-off on ``flow_s7``, against -0.456 ns on ``flow_s5a`` and
       -0.765 ns on ``flow_s4``. The 20 worst hold endpoints agree within
       0.08 ns; the 20 worst extracted setup endpoints lie -0.22 to
       +0.46 ns from the estimate (8 within 0.1 ns), and the estimate's own
       worst endpoints read 0.14 to 0.76 ns better extracted. Not fixed.
       Run record 2026-12-26 routed rounds: the routed repair on
       ``flow_s7`` read +0.031 ns on its estimates and -0.202 ns routed
       (``flow_s8``); the ECO's second round on ``flow_s7`` took setup at
       60 ps from -0.250 ns to +0.069 ns routed (``flow_e4``). Run record
       2026-12-27 second routed round: a second round on ``flow_s8`` read
       +0.150 ns on its estimates and +0.067 ns in sign-off, where every
       check passes (``flow_s10``). Run record 2026-12-27 release run: on a
       clean ``make signoff`` of the mended RTL (``rel6``) the rounds read
       +0.003, -0.170 and +0.014 ns, and the base signs off at +0.014 ns.
   * - C4
     - Detailed routing was stopped after ten rounds and never converged.
     - serious
     - The routing stage runs until no violation is left, within 16 rounds.
     - Run record 2026-12-26 clock distribution: no violation after eight
       rounds on ``flow_s2`` and seven on ``flow_s4``.
   * - C5
     - Cells inserted into a routed database leave Metal2 shorts that
       rerouting the pair recreates, and a trial and the stage disagreed.
     - serious
     - Local nets whose wires cross a new cell are rerouted with it, every
       pass of the route clean stage runs in a session of its own, and the
       routed repair and the ECO use the same steps. Every rerouted net
       takes its global route from a guide file made on all nets of the
       same cells.
     - Run record 2026-12-26 clock distribution: 21 shorts to none on 30
       inserted cells; 229 and 183 diode nets routed to no violation in
       ``flow_s2`` and ``flow_s4``. Run record 2026-12-26 full guides: the
       global router had routed the open nets alone and seen the routed
       tracks as free; with guides from one global route of every net, 40
       long nets routed again came to 22,581 um against 31,448 um, and
       ``flow_s7`` routed 253 diode nets in two rounds to no violation and
       no antenna.
   * - C6
     - Cell area grows 38% to the routed database, and the 65% bound on
       routed utilization has no stated reason.
     - minor
     - The growth is split by class in the plan's Size section, tie cells
       are shared after placement, and the bound is given its reason there.
     - ``make area-classes``; run record 2026-12-26 clock distribution
       (10,911 tie cells removed in ``flow_s4``, routed utilization 62.9%).


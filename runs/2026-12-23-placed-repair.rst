2026-12-23 placed timing closed to the 5% bar
=============================================

This record covers the runs that took placed slow-corner setup from
-8.22 ns to -0.04 ns: an RTL change of the retire, setup repair after
detailed placement, an RTL change of the pick, and timing-driven global
placement. The last run is ``make synth floorplan place`` on commit
``04cbe8f`` (its RTL equals ``8ee2bf7``), with 6 threads, in about
7 minutes from the floorplan. Figures come from ``scripts/report_placed.tcl``
on the placed database (ideal clocks, wires estimated from placement, 5%
derates, the specification's uncertainty) unless the table says otherwise.

.. image:: images/placed_pass.png
   :width: 480

Macros are green, flops orange and other cells blue.

Retire and repair
-----------------

On the RTL of the CI run (``cfb64f1``), without timing repair, the worst
path ran from the retire count through the same-cycle retire select into the
11-way result multiplexer (arrival 15.73 ns). Most of its delay was long
chains of ``sg13g2_buf_1`` that ``repair_design`` had built for fanout::

    6    0.155    0.979    0.775    1.069 ^ fanout25715/X (sg13g2_buf_1)
    8    0.126    0.798    0.889    1.959 ^ fanout25713/X (sg13g2_buf_1)
    ...
                                    -9.158   slack (VIOLATED)

Before the tree, the flow had repaired only slew, capacitance and fanout.
``repair_timing -setup`` on that placed database took WNS to -0.44 ns
(about 10 minutes on 4 threads), so the repair became a flow step
(``flow/place_repair.tcl``, run after detailed placement). The retire
candidate and select were also made flops (commit ``a563f4f``), which removes
the retire path.

The pick
--------

With the retire fixed and repair in the flow, the worst paths moved to the
pick: a context's scoreboard, its ready term, the pick's ten-stage priority
chain, and the 11-way operand multiplexer into ``fma_a``, ``fma_b``,
``fma_c`` and ``fma_tag``. The repair also strung up to 13 single-fanout
``rebuffer`` cells in series on those paths (1.6 ns). Stripping those chains
and repairing again (211 cells) took WNS only from -1.43 ns to -1.18 ns,
with TNS from -825 ns to -28 ns. Each context's ready flag is now a flop
loaded from the next state, which gives the same value in the same cycle,
and the priority masks are formed in parallel (commit ``ab8c03f``). The pick
still completes in one cycle.

Global placement was also made timing-driven, and the scan chains are now
stitched in the same run (see the plan, section Scan chains). The box grew
to 2,292.48 x 2,292.36 um for 52% starting utilization with the measured
cell area.

Results
-------

======================================= ========== ========== ===========
Figure                                  cfb64f1    a563f4f    04cbe8f
======================================= ========== ========== ===========
Setup repair at placement               none       flow step  flow step
Setup WNS, slow corner (ns)             -9.16      -1.18 [1]_ -0.04
Setup TNS, slow corner (ns)             -6,635     -28.5 [1]_ -0.06
Hold WNS, slow corner (ns)              -0.58      -0.56      -0.55
Setup WNS, fast corner (ns)             \+0.97     -          \+2.25
Hold WNS, fast corner (ns)              -0.24      -          -0.22
Utilization over the L                  63.2%      -          60.9%
Starting utilization over the L         -          -          52.3%
======================================= ========== ========== ===========

.. [1] After the second repair with the rebuffer chains stripped, in a
   session of its own on the flow's placed database.

The worst remaining path of ``04cbe8f`` ends at the exponential unit's
rounding stage (``u_exp.stage6_fraction[7]``, slack -0.04 ns), inside the 5%
bar of -0.36 ns. Hold is not repaired before the tree.

Checks on the ``04cbe8f`` placed database: ``make check-floorplan`` gave
``FLOORPLAN CHECK PASS: 40 checks``, and ``signoff run --early`` passed sdc
(23 of 23), constrained (19 of 19) and exceptions (3 of 3). The early run
first failed sdc on the scan ports, which now have an input and output delay
in ``func`` but no budget entry; ``signoff/hme.toml`` gives them the
streams' 2.6 ns, and the run passed.

Not checked here: anything after placement (see the first full pass).

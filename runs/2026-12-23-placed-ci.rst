2026-12-23 placed, 11 contexts
==============================

CI's run (``bash .ci/run`` in a fresh clone) of the commit that removed the
bench's pending row, whose RTL equals ``82bd8ca``: ``NUM_CONTEXTS``
11, box 2,236.80 x 2,236.92 um. The whole CI run took about 27 minutes:
model, bench through the sign-off command, synthesis, floorplan, grid, scan
replacement, placement, the early sign-off run and the floorplan check. Timing
from ``scripts/report_placed.tcl`` as in the placed trial.

.. image:: images/placed_ci.png
   :width: 480

Results
-------

============================== ==================================
Figure                         Value
============================== ==================================
Placed instances               105,395 (fill and taps excluded)
Utilization over the L         63.2% after placement (52% planned)
Setup WNS, slow corner         -8.22 ns
Setup TNS, slow corner         -9,167.44 ns
Hold WNS, slow corner          -0.58 ns
Setup WNS, fast corner         +0.94 ns
Hold WNS, fast corner          -0.24 ns
``signoff run --early``        SIGNOFF PARTIAL: sdc 23 of 23,
                               constrained 19 of 19, exceptions 3 of 3
``check-floorplan``            PASS, 40 checks
Floorplan check on a bad input FAIL as intended (a cell moved into
                               the notch)
============================== ==================================

The worst setup path is the same as in the placed trial, from
``u_sequencer.retired_count[4]`` to ``u_sequencer.state_write_data[39]``
(arrival 14.79 ns against 6.57 ns required). Three more contexts add fanout
to the retire select and make the total negative slack grow from 5,688 ns to
9,167 ns while the worst path improves slightly with the larger box.

The second worst core_clk endpoint is the scan enable of a clock gate in the
bridge (``u_bridge.u_field_gate.u_cell/SCE``, slack -0.50 ns). The flow
leaves ``scan_en`` free with a bound so that shift paths get hold repair, and
that bound is tighter than the tree from the west-edge pin to the gate. It
does not exist in sign-off's ``func`` mode, where ``scan_en`` is held at 0.

The fix of the retire path described in the placed trial record is the next
change. The 5% timing bar (WNS no worse than -0.36 ns) is not met.

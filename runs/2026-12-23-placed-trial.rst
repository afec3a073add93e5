2026-12-23 placed trial
=======================

Commit ``8f11680``, ``NUM_CONTEXTS`` 8, ``make place`` with 8 threads in
about 15 minutes (synthesis, floorplan, grid, scan replacement, global and
detailed placement). Timing from ``scripts/report_placed.tcl`` on
``3_place.odb``: ideal clocks, wires estimated from placement, 5% derates
and the specification's uncertainty.

.. image:: images/placed_trial.png
   :width: 480

The picture comes from ``scripts/dump_layout.tcl`` and
``scripts/plot_layout.py``. Macros are green, flops orange and other cells
blue.

Results
-------

============================== ==================================
Figure                         Value
============================== ==================================
Die                            L, box 2,139.84 x 2,139.48 um
Cells after placement          92,542 (1.47 mm2)
Utilization over the L         62.3% (52% at the floorplan)
Setup WNS, slow corner         -8.79 ns
Setup TNS, slow corner         -5,688.37 ns
Hold WNS, slow corner          -0.59 ns
Setup WNS, fast corner         +0.74 ns
Hold WNS, fast corner          -0.25 ns
``check-floorplan``            PASS, 40 checks
``signoff run --early``        SIGNOFF PARTIAL, no failure
============================== ==================================

OpenROAD carried the L as a rectilinear die, so rows, pins on the inner
edges of the notch and the grid all follow it without a blockage.

Worst path
----------

The worst setup path starts at the sequencer's retire counter and ends at
the limb-state write data::

    u_sequencer.retired_count[2]/Q        0.285
    fanout21365/X (sg13g2_buf_1)          0.851
    _155269_/Y (sg13g2_a22oi_1)           3.808
    _155281_/Y (sg13g2_nand4_1)           5.778
    fanout14887/X (sg13g2_buf_1)          7.176
    fanout14690/X (sg13g2_buf_1)         12.236
    _156446_/Y (sg13g2_o21ai_1)          14.394
    u_sequencer.state_write_data[40]/D   15.368   slack -8.79

The counter is compared with the limb number of every context, the match
selects one context, and the selected context's six result registers are
multiplexed onto the write data in the same cycle. The logic is about a
dozen levels, but almost every stage is a size-1 cell driving a fanout of
8 with a slew near 1 ns, because no timing repair has run at this stage.

Diagnosis and next step
-----------------------

Two causes add up. The flow has not yet run ``repair_timing`` (it runs
after the clock tree), so cells keep their synthesis sizes. The retire
select is also formed and used in one cycle across eight contexts. The fix
planned for the next run is in the RTL: register the context that holds the
next limb in order (it is known as soon as that limb finishes), so that the
write-data multiplexer starts from a flop. The flow will also repair timing
after global placement, so that a placed run is judged with sized cells.

Not checked in this run: clock tree, routing, scan chains (flops are scan
flops, chains are not stitched), hold repair, and the shift mode's timing.

chlorite_btp placed
===================

The top was placed with ORFS's placement stage (timing-driven and
routability-driven global placement, repair of slew, capacitance and fanout,
detailed placement) on the floorplan of ``top_floorplan.rst``, at 8 threads,
from commit b6aaafb with the top's flow files from the work tree. Clocks are
ideal, the slow corner sets setup, and the partitions are timed by their
provisional views, so every figure here is an estimate.

First run: scan_en unbuffered
-----------------------------

The first placement left ``scan_en`` driving all 6,868 scan flops of the top
straight from its pin. Fanout repair leaves a port net under case analysis
alone, so the placed database had 6,926 slew violations, all on scan enables:

.. code-block:: text

   u_snapshot_buffer.slot_0[487]$_DFF_P_/SCE    2.51  193.12 -190.61 (VIOLATED)
   max slew violation count 6926
   [WARNING GRT-0281] Net scan_en has a large fanout of 6873 terminals.

``flow/chlorite_btp/place.tcl`` now puts a buffer on ``scan_en`` and on
``test_mode`` beside their pins after global placement, and
``flow/chlorite_btp/resize.tcl`` frees both from case analysis before repair,
as the partition's flow does. The first attempt with the buffer alone still
left 6,926 violations, because repair skips a net held at a constant. With
both, repair inserted 1,248 buffers in 20 nets and one slew violation is left,
on the select pin of the core reset's test mux (2.71 ns against 2.51 ns).

The global router was also started on this placement for its congestion, and
was stopped after 13 of its 50 extra passes, about 5 minutes in, to free the
threads for the second run.

Runs after the fix
------------------

The second run added the buffers and then only repeated repair and detailed
placement on its global placement. The third run started from the floorplan
again, after the SRAM grid's fix of ``top_floorplan.rst``, with all of
``flow/chlorite_btp/`` as it stands, and is the placement of record.

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  887 overflow: 0.166 HPWL: 4071677455
   [INFO GPL-1014] Final placement area: 979885.45 (+20.22%)
   detailed place report_wns   wns max -1.88
   detailed place report_tns   tns max -163.01
   setup violation count 246

====================================== ============= ============= =============
Figure                                 First run     Second run    Third run
====================================== ============= ============= =============
setup WNS, slow corner, ideal clocks   -1.72 ns      -1.70 ns      -1.88 ns
setup TNS                              -135.47 ns    -134.33 ns    -163.01 ns
failing setup endpoints                224           214           246
slew violations                        6,926         1             2
standard cells                         58,741        59,969        59,984
standard cell area (um2)               894,105       903,061       903,435
design area, cells and macros (um2)    6,752,113     6,761,069     6,761,442
====================================== ============= ============= =============

The top's cells take 45% of the area left to them (the core less the
partitions, the SRAMs and the notch, 2.00 mm2). Global placement ended at an
overflow of 0.17, after the placer detected divergence and went back to its
best snapshot. On the placed database, ``flow/check_stage.tcl`` finds the
macros legal and fixed, the placement legal and every instance joined to the
VDD and VSS grids. It fails ``check_setup`` in both modes, as expected, on
``rst_core_n`` and ``rst_reg_n``, which have a ``set_max_delay`` bound and no
input delay because they are asynchronous, and on the four partitions'
``rst_core_n`` pins, whose provisional model has a check on the rising edge
only.

Worst paths
~~~~~~~~~~~

Every failing endpoint is in the tracking arithmetic or the power reduction,
and the paths are deep. The plan allows 25 to 30 gate levels a stage.

============ ===== =========================================== ================================
Slack (ns)   Depth Endpoint                                    Start
============ ===== =========================================== ================================
-1.876       39    inverse square root seed table, seed[1]     normalize unit, norm_low_half
-1.609       45    vector scaler, component 1 rounded[45]      component 1 partial sum
-1.583       41    vector scaler, component 1 rounded[44]      component 1 partial sum
============ ===== =========================================== ================================

Of the 246 failing endpoints, 116 are in the vector scaler, 70 in the
normalize unit and its inverse square root, 34 in the CORDIC, 22 in the power
reduction and 4 in the angle estimator's sine unit. In the first run the worst
path went from the weight store's readback select across the hub to the
scaler's partial products, with two long wires (0.76 ns and 1.57 ns on single
gates), but most of its 8.47 ns were its 28 levels of logic. The seed table's
inputs pass 36 to 40 levels and the scaler's rounding stages 41 to 46.
Placement alone cannot recover these, and the plan's margin at global
placement is -0.37 ns.

Where the logic went
~~~~~~~~~~~~~~~~~~~~

The hub between the SRAM rows is 355 um tall and cannot hold the top's logic,
which is three times its estimate. The placer spread it over the arm and the
spine:

======================= ===== ===== =========== ===========
Cells                   Arm   Hub   Upper spine Lower spine
======================= ===== ===== =========== ===========
unnamed logic (46,218)  46%   27%   13%         12%
tracking loop flops     38%   24%   21%         15%
snapshot buffer         100%  0     0           0
result FIFO             0     100%  0           0
spine stages            0     0     two stages  two stages
======================= ===== ===== =========== ===========

The snapshot buffer sits at the west end of the arm beside its pins, and the
result FIFO at the east end of the hub beside the result ports, as planned.

Congestion
~~~~~~~~~~

The global router was run on the third placement with ten passes to remove
overflow, as a measure only (the flow's own global route comes after the
clock tree):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          190214        129133           67.89%             1 /  6 / 18568
   Metal3          327374        185222           56.58%             7 /  1 / 7219
   Metal4          466463        177877           38.13%             1 / 12 / 15180
   Metal5          549915        118562           21.56%             8 /  1 / 1589
   TopMetal1          84173         22000           26.14%             1 /  3 / 2225
   Total          1618139        632794           39.11%            18 / 23 / 44781
   [INFO GRT-0018] Total wirelength: 5884797 um

Of the 24,126 overflow in the router's congestion report, most lies where
there is no capacity at all: over ``u_part2`` (9,242), over the notch (6,975)
and over ``u_part0`` and ``u_part1`` (3,211), where the abstract blocks Metal1
to TopMetal1 whole. The router ran nets across them because the logic in the
arm reaches the upper spine only through the 200 um spine beside ``u_part2``,
whose own overflow is 2,175, almost all vertical. The hub has 1,746, the lower
spine 712 and the arm 65. The partition's abstract is written with its
occupied layers bloated, so even TopMetal1 between the partition's supply
straps is closed to the top.

A trial of ``repair_timing -setup`` on the second run's database was stopped
after 7 minutes without finishing its first pass, and gave no figure.

What follows
------------

* The tracking loop needs fewer levels a stage: the inverse square root's
  seed lookup, the vector scaler's partial product and rounding stages, the
  CORDIC step and the power reduction's split add. That is an RTL change.
* The hub must grow or the tracking loop must have a place of its own: about
  1.5 mm2 at 60% density, against the hub's 0.6 mm2.
* The partition abstract should leave TopMetal1 open between its supply
  straps, so that top-level buses can cross the partitions.

Not checked
-----------

Hold, the clock tree, shift-mode timing beyond the early run, the top's scan
chains (not stitched at the top), the grid's drop, and detailed routing. The
partition's timing rests on provisional views from its clock-tree database.

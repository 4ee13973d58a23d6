chlorite_btp first synthesis
============================

The top was synthesized with the flow's settings (``flow/chlorite_btp/config.mk``:
slang front end, flat, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow
corner, 7.41 ns) from the RTL of commit b6aaafb, with the top's flow files
from the work tree. The four partitions are black boxes read from the
partition's Liberty view. No routed partition existed yet, so the views are
provisional ones that ``flow/chlorite_btp/partition_views.tcl`` wrote into
``build/flow/chlorite_btp/partition_provisional/`` from the partition's clock
tree database (``4_cts.odb``). Every figure that depends on the partition's
timing is therefore an estimate.

Failures on the way
-------------------

================================================ ==============================================
Failure                                          Fix
================================================ ==============================================
slang: unknown module                            The partition's own RTL was read as well. The
``RM_IHPSG13_2P_256x32_c2_bm_bist``, from        flow now reads the top's files less those that
``rtl/sram_2p_256x32.v``                         only the partition uses
                                                 (``flow/chlorite_btp/top_files.py``).
hierarchy: ``cov_partition`` has no parameter    The same cause: slang passed ``BEAMS`` to the
``BEAMS``                                        blackboxed partition, whose view has none.
================================================ ==============================================

Spine registers merged
----------------------

The first netlist had 151 flops in ``u_spine0``, ``u_spine2`` and ``u_spine3``
and 260 in ``u_spine1``. The four stages take the same hub registers, so flat
synthesis merged every equal register into one copy, which would then drive all
four partitions from one place and undo the spine stage beside each
partition. ``SYNTH_KEEP_MODULES`` now keeps the four ``spine_stage`` instances
as modules of their own, and each holds its 267 flops.

Cell counts
-----------

Logic cells are all standard cells less buffers and ties, as in the
specification's planned size. ABC's buffers are removed at the floorplan.

========================= ================= ======================
Count                     Merged spine      Spine kept (current)
========================= ================= ======================
all standard cells        85,918            86,451
buffers                   43,717            43,793
ties                      2                 6
logic cells               42,199            42,652
flops                     6,518             6,877
clock gates               54                54
macros                    4 + 4 partitions  4 + 4 partitions
========================= ================= ======================

The top's own logic is 42,652 cells against the planned 14,000, about three
times the plan and 28,652 cells over it. The specification's limit of 28,000
cells lets the synthesized netlist hold 42,000 logic cells, so the top is 652
cells over what the ``size`` check will accept.

The plan's register counts (snapshot slots 1,024, result FIFO 1,024, hub and
spine stages about 1,900, calibration 384) already suggested nearer 18,000
cells. The flops came out as planned (6,877, of which the snapshot buffer holds
1,126, the FIFO 1,038 and the four spine stages 1,068). The excess is the
tracking arithmetic. By their writer's count the normalize unit and angle
estimator take about 22,000 cells between them. A hierarchical synthesis of the
same RTL, with every module kept (``FLOW_VARIANT=hier``, which maps less well
than the flat run and gives 71,326 logic cells), shares the cells as follows:

========================== =========== ======= ========
Unit                       Logic cells Share   Flops
========================== =========== ======= ========
normalize unit             20,615      29%     405
angle estimator            19,748      28%     415
vector scaler              10,661      15%     275
rest of the track loop     2,413       3%      541
snapshot buffer            4,226       6%      1,126
result FIFO                2,718       4%      1,038
weight generator           2,255       3%      200
dwell sequencer            2,095       3%      490
register file and port     1,749       2%      563
other units                4,846       7%      1,857
========================== =========== ======= ========

So about three quarters of the top's logic sits in the tracking loop, which the
14,000-cell estimate did not size. Its multipliers (the inverse square root,
the vector scaler, and the angle estimator's calibration rotation and phase
gradient, four products each) are built from Booth partial products,
carry-save trees and prefix adders, and the squarer from a carry-save tree.

.. code-block:: text

   Chip area for module '\chlorite_btp': 4106992.492600
        4 2.02E+05   RM_IHPSG13_1P_64x64_c2_bm_bist
        4  2937690   cov_partition
    33617 2.44E+05   sg13g2_buf_1

The top's standard cells take about 663,000 um2 without buffers, before the
scan swap and the tie cells that every flop without reset receives at the
floorplan (6,848 ties were inserted there).

Constraints
-----------

``signoff run signoff/chlorite_btp.toml --early`` on this netlist:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 36 s
   PASS  constrained  12 of 12 items passed, 37 s
         note: there is no Liberty yet for cov_partition (no lib given), so its paths,
         unconstrained endpoints and unclocked registers were not judged
   PASS  sdc          21 of 21 items passed, 37 s
   figures: exceptions=16 excepted_endpoints=3026 max_delays_ns=27.41
   SIGNOFF PARTIAL chlorite_btp (not signed off): 4 passed

The first run failed ``sdc`` for want of ``[[timing.port]]`` entries for the
clock, reset and test pins and for the functional pins in the shift mode,
which ``signoff/chlorite_btp.toml`` now gives.

A second run, from a scratch copy of the configuration whose
``cov_partition`` entry named the provisional abstract and Liberty, also timed
the paths into and out of the partitions:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 34 s
         note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  sdc          21 of 21 items passed, 34 s
   figures: timed_endpoints=17456 exceptions=16 excepted_endpoints=3026 max_delays_ns=27.41

Not checked
-----------

The ``size`` and ``crossings`` checks were not run. The committed
configuration names no partition view until the routed partition's views
exist, so its own early run does not judge the partition's paths. The figures from
the hierarchical run are shares, not the flat counts.

cov_partition placed at BEAMS = 3
=================================

The partition was taken through synthesis, floorplan and placement at 7.41 ns
with ``make place-cov_partition`` (8 threads), from commit 4a20470. Scan flops,
the clock gate, 5% OCV and 3% setup uncertainty were in from the first run;
clocks are ideal until the tree is built.

Floorplan
---------

The die is sized from the synthesized area (``flow/cov_partition/die_area.tcl``):

.. code-block:: text

   die_area: cells 280423 um2, scan growth 26897 um2, macros 385067 um2
   die_area: 738484 um2 expected after scan, tree and repair (15% growth)
   die_area: DIE_AREA 0 0 1416.96 997.92, CORE_AREA 4.80 3.78 1412.16 994.14

The die is 1,416.96 x 997.92 um, a little narrower than the planned 1,480 um,
because the partition came out smaller at ``BEAMS`` = 3 than at 4. The two SRAMs
of a strip are then only about 1.3 um apart. The placement keep-out in front of
each pin edge is three rows (11.34 um) deep: deep enough to leave about 27
Metal3 tracks for the SRAM pins' escapes, and shallow enough to keep the RAM
output registers next to the pins. The 281 ports are on Metal3 along the west
edge, and the four scan chains hold 463, 463, 463 and 464 flops.

Result
------

.. code-block:: text

   Design area 709568 um^2 51% utilization.
   detailed place report_wns   wns max 0.00
   detailed place report_worst_slack   worst slack max 0.22

================================ ======== ===== ==========================================
Worst setup paths                Slack    Depth Unit
================================ ======== ===== ==========================================
lane 0 product, multiply stage 2 +0.219   32    final add of the carry-save product
lane 0 row accumulate            +0.303   36    30-bit accumulator
lane 1 row accumulate            +0.309   29    30-bit accumulator
diagonal maximum                 +0.457   19    compare and select
lane 2 multiply stage 1          +0.515   21    Booth partial products and reduction
================================ ======== ===== ==========================================

Placed setup slack is positive at the slow corner, well inside the placement
margin of -0.37 ns. The utilization of 50.9% (cells and macros over the core)
rose to 52.7% after the clock tree and hold repair, in a trial of the next
stage. The logic gathers in the west three quarters of the band, near the
ports; the east end of the band is nearly empty, which leaves room to shrink
the width later.

Not checked here: hold (no tree yet), shift-mode timing beyond check_setup,
and congestion, which global routing will show.

Integration notes
=================

These notes are for placing Chlorite-BTP in the terminal ASIC. The ports,
registers and result words are in the interface document, and the floorplan
and clocking in the plan.

Hand-off views
--------------

``make`` builds every view from the committed files into ``build/``:

================================ =====================================================
View                             Made by
================================ =====================================================
top netlist and GDS              the top's flow, ``flow/chlorite_btp/``
partition LEF abstract and GDS   the partition's flow, ``flow/cov_partition/``
partition Liberty, one a corner  the partition's flow, each corner in its own session
SPEF                             ``signoff`` extracts it afresh for each corner
SDC                              ``constraints/``, one file for each level and mode
================================ =====================================================

None of these is committed. The partition's Liberty views are written one
corner per session, because with several corners loaded the fast view takes the
slow corner's clock-to-output delay and hides hold misses at the top.

Clocks and resets
-----------------

``clk_core`` (135 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each other.
Enter ``clk_core`` on the notch edge next to the spine. Both resets can come from
any source, asynchronously; each is released through its own synchronizer, so
you need no reset sequencing between the two domains. In scan shift both clocks
must run at 20 ns in phase, with ``scan_en`` and ``test_mode`` at 1.

Port timing
-----------

=========== ========== ==========================================================
Ports       Budget     Driven or loaded by
=========== ========== ==========================================================
snap_*      4.1 ns     the channelizer, on the west edge of the arm
res_*       2.6 ns     the beam-steering controller in the notch
reg_*       9 ns       the controller, on ``clk_reg``
scan_*      5 ns       the test controller, in scan shift only
=========== ========== ==========================================================

The budgets count from the mean clock arrival at the block's port registers.
Drive every input from a cell no weaker than ``sg13g2_buf_2``, and keep the load
on each output to 10 fF (20 fF on ``snap_ready``).

Power
-----

The top's grid is TopMetal2 straps over TopMetal1, joined to the partitions'
TopMetal1 pins. The static drop limit of 2.5% is shared as 1.0% at the top and
1.5% inside each partition, so feed the TopMetal2 straps from the chip grid
along their whole length. The drop has not been computed yet.

The notch
---------

The northeast notch, 1,480 x 2,030 um, is kept free of cells and wiring on every
layer for the beam-steering controller. The plan puts ``res_*`` and ``reg_*`` on
its inner edges; the present floorplan puts them on the die's east edge at the
hub's height, beside the notch, because the flow places pins on the die
boundary only.

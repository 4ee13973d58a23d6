chlorite_btp floorplan
======================

The top's floorplan was built with ORFS's floorplan stage from the netlist of
``top_synth.rst`` and the scripts in ``flow/chlorite_btp/`` (work tree, on
commit b6aaafb). The partitions are placed from their provisional abstract,
1,416.96 x 997.92 um, which is narrower than the plan's 1,480 um because the
partition was built at ``BEAMS`` = 3.

Result
------

.. code-block:: text

   die_area: partition 1416.96 x 997.92 um, arm 481.64 um tall
   die_area: DIE_AREA 0 0 3102.24 3522.96, CORE_AREA 4.80 3.78 3097.44 3519.18
   floorplan: arm 483.84 um tall, spine 200.48 um wide, channel 37.80 um, hub 487.62 um tall
   floorplan: notch (1622.24, 1489.32) to (3102.24, 3522.96) blocked for placement and on 7 routing layers
   floorplan: 257 ports on Metal3 along the west edge, 1136.10 to 1351.14 um
   floorplan: 257 ports on Metal5 along the west edge, 1136.52 to 1351.56 um
   floorplan: 143 ports on Metal3 along the east edge, 1186.08 to 1305.36 um
   spine: 267 flops of u_spine0 placed beside u_part0, in 64 rows, up to 84.00 um from its edge

========================== ========================= ==============================
Item                       Plan                      Floorplan
========================== ========================= ==============================
die                        about 3,240 x 3,520 um    3,102.24 x 3,522.96 um
notch                      1,480 x 2,030 um          1,480.00 x 2,033.64 um
west column                u_part0, arm, u_part2,    the same, all MY
                           u_part3, all MY
arm                        at least 400 um           483.84 um
spine                      about 200 um              200.48 um (258.72 at u_part1)
u_part2 to u_part3         40 um channel at most     37.80 um, no cells
hub                        above u_part1             487.62 um tall, four SRAMs
snap_* pins                arm, west edge            y 1,136.10 to 1,351.56 um
res_*, reg_* pins          notch's south inner edge  die's east edge, hub height
clk_core                   notch edge by the spine   north edge, over the spine
========================== ========================= ==============================

The die is as wide as one partition, the spine and the notch, so it came out
138 um narrower than planned. The partitions fill the west column from the
core's corner up, and the arm takes what is left, 483.84 um. The channel
between ``u_part2`` and ``u_part3`` is ten rows, the widest whole number of
rows within 40 um, and carries a placement blockage. The notch's rows are cut
back to its west edge, and it is blocked for placement and for every routing
layer from Metal1 to TopMetal2.

The four weight-store SRAMs stand in two rows of two at the east end of the
hub, 20.16 um apart, the upper row in R0 against the notch and the lower row
in MX on ``u_part1``, so that all their pins face the 355 um band between
them. Each has a three-row placement keep-out along its pin edge, and the rows
in the gaps between them are removed.

The snapshot ports alternate between Metal3 and Metal5, each on every second
track, and span 215 um at the middle of the arm. The notch's inner edges lie
inside the die, and ports there were not tried, so the result and register
ports sit on the die's east edge between the two SRAM rows, at the hub's
height, instead of on the notch's inner edge. ``clk_core`` and ``rst_core_n`` enter on the north edge over the
spine, beside the notch, with the scan outputs. The scan inputs and test
controls are on the south edge under the spine.

Each spine stage's flops are placed by ``flow/chlorite_btp/spine.tcl`` in the
row of the partition pin that they serve and fixed there, within 84 um of the
partition's port edge.

Failures on the way
-------------------

========================================== ==================================================
Failure                                    Fix
========================================== ==================================================
``get_clocks -to is not a known keyword``  The scan swap deletes and recreates every flop,
in 2_1_floorplan.sdc, at the macro step    so exceptions that named flops lost their -from
                                           objects. The crossing exceptions now run from
                                           clock to clock, which holds exactly the
                                           crossing's paths.
PDN-0215 on TopMetal2                      The platform gives TopMetal2 no tracks.
                                           pdn.tcl adds them for pdngen and pdn_done.tcl
                                           removes them again.
PDN-0179 on Metal1 between the SRAMs       The rows in the 20 um gaps between the SRAMs,
                                           which no strap reached, are cut.
GPL-0304 at the first global placement     Exclusive regions around the spine stages and
                                           the snapshot buffer made the placer diverge,
                                           and held only the tie cells, because the scan
                                           swap had replaced the flops. The spine flops are
                                           now placed by script, and the snapshot buffer is
                                           left to the placer beside its pins.
MPL-0050, fixed cell in the macro area     The spine flops are placed after the macro
                                           step, in the tapcell stage's hook.
PSM-0069 on VDD, found after placement:    The array supply pins fill only the top 19 um
VDDARRAY! of the upper SRAM row            of each macro, and with straps of one net every
unconnected                                22.68 um none crossed them in R0. The SRAM grid's
                                           straps now repeat every 11.34 um.
========================================== ==================================================

The grid was checked on the database: no Metal5 grid shape lies in the
snapshot pin band across the arm, 94 TopMetal2 straps cross the die, and each
partition has about 480 TopMetal1 to TopMetal2 vias on its supply pins. After
the SRAM grid's fix, ``check_power_grid`` finds every macro pin of VDD and VSS
connected.
pdngen warned 114 times that no via fitted where a TopMetal1 strap meets
``u_part1``'s edge.

Timing at the floorplan, with ideal clocks and before any repair of the
high-fanout nets:

.. code-block:: text

   floorplan final report_wns
   wns max -17.27
   Endpoint: u_peak.peak_beam[0]$_DFFE_PN0P_ (recovery check against rising-edge clock clk_core)
      909    4.20   26.10   19.25   19.50 ^ _144709_/X (sg13g2_mux2_1)

The worst path is the synchronized core reset, whose mux drives 909 flops
unbuffered, because the floorplan removes the synthesis buffers and leaves
fanout repair to placement.

Not checked
-----------

The floorplan check script of the partition was not run on the top. The grid's
drop was not analysed. Interior ports on the notch's edge were not tried.

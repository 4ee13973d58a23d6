Closure of both levels
======================

This record follows the top from top-signoff-2 (top-route-4, commit f871fff)
to its next whole sign-off run, and the partition through the flow changes
that both levels share.

Partition on the shared corner RC (part-route-7, part-signoff-6)
----------------------------------------------------------------

The wire RC of each corner (``flow/tech/rc_corners.tcl``) now serves both
levels. Before routing, the slow corner's capacitance is 1.12 times the
platform's nominal value and the fast corner's 0.88 times, as sign-off
extracts them; the typical corner and the per-layer correlation against
OpenRCX keep the nominal values. The partition's abstract also states the
antenna gate area behind each input and the diffusion area behind each
output (``flow/tech/abstract_antenna.tcl``: 142 inputs and 139 outputs). The
partition was rerun from synthesis on commit 62cae9f (part-route-7, eight
threads) and signed off whole (part-signoff-6):

.. code-block:: text

   views: antenna areas stated on 142 inputs and 139 outputs of the abstract
   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cov_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================== ============== ==============
Figure                              part-signoff-5 part-signoff-6
=================================== ============== ==============
setup slack, slow corner (ns)       +0.138         +0.169
hold slack, fast corner (ns)        +0.037         +0.068
cell area (um2)                     353,637        355,628
die area (um2)                      1,414,971      1,414,971
utilization after routing           52.96%         53.10%
placed cells                        -              26,034
static drop                         0.085%         0.109%
workload power, typical (mW)        35.6           35.8
=================================== ============== ==============

The die area is under the outline goal of 1,430,000 um2. The project's
checks on the new layout all passed: stage margins (every stage met, global
route -0.030 ns against -0.20, detailed route +0.435 ns), RC correlation
(worst Metal5 C at -4.9%, every layer within 5%), scan flush (463, 463, 463
and 464 flops), the four-state simulation of the netlist and the layout
measures (utilization 53.10%, within 51% to 55%).

At global route, the flow's metrics file gives -0.398 ns where the repair's
last report gives -0.030 ns. ORFS writes the stage's metrics before the route
hook (``flow/cov_partition/route.tcl``) repairs on the global routes, so the
stage margin check reads the repair's report.

Flat hold against the views on top-route-4
------------------------------------------

Every hold miss of flat-3 was an output port: ``scan_out[1]`` (-0.119 ns at
the fast corner), ``scan_out[2]``, ``snap_ready`` and ``res_valid``. None lies
inside or at the edge of a partition. The port budgets count from the
registers' mean clock arrival (``at_mean_arrival``). On the views the mean
takes in the top's registers only, while flat timing also counts the
partitions' flops, about four fifths of all registers. These were clocked
late, since ``repair_clock_nets`` had buffered the long nets to their clock
pins (five buffers, about 1.0 ns at the slow corner, on the branch to
``u_part0``). At the slow corner the partitions' pins saw the clock at 3.09
to 4.25 ns, against a register mean of 4.25 ns and an insertion delay of 1.35
ns inside the partition, so the flat mean moved late and with it every
output's hold budget:

.. code-block:: text

   Startpoint: scan_out_flop_1 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[1] (output port clocked by clk_core)
                      1.712 ^ scan_out_flop_1/CLK (sg13g2_dfrbpq_2)
                      1.883 ^ scan_out[1] (out)
                      1.951 ^ u_sequencer.maximum01[14]$_DFF_P_/CLK (reference pin)
                     -0.119   slack (VIOLATED)

The fix is at the clock tree. The partitions' clock pins no longer go to the
tree builder, which treated them as macro sinks. Each gets a buffer chain of
its own from the clock port (``flow/chlorite_btp/clock.tcl``), padded until
the pin's arrival at the slow corner equals the registers' mean less the
partition's insertion delay from its view. The plan gives the skew budget
(0.10 ns) and the tolerance between flat timing and the views (0.10 ns),
which ``make flat-timing`` now checks.

On the scratch trial of the new floorplan (placement and tree only, on the
partition's earlier views), the chains settled in three rounds and put each
partition's flops within 0.05 ns of the registers' mean:

.. code-block:: text

   clock: u_part0 flops at 3.849 ns slow (registers' mean 3.876, -0.027), 1.622 ns fast (mean 1.674, -0.052)
   clock: u_part1 flops at 3.852 ns slow (registers' mean 3.876, -0.023), 1.624 ns fast (mean 1.674, -0.050)
   clock: u_part2 flops at 3.888 ns slow (registers' mean 3.876, +0.012), 1.644 ns fast (mean 1.674, -0.030)
   clock: u_part3 flops at 3.910 ns slow (registers' mean 3.876, +0.035), 1.656 ns fast (mean 1.674, -0.018)
   clock: worst clock-pin slew 100.4 ps at the slow corner, u_power.hub_power[168]$_DFF_P_/CLK; 0 pins over 150 ps

Setup at the slow corner on top-route-4
---------------------------------------

All 17 failing endpoints of top-signoff-2 start at ``u_track.hub_valid``, a
drive-1 scan flop. Global placement put it beside its data source, the spine
flop ``u_spine0/hub_row_valid``, 780 um from its only loads in the hub, so
its output net ran 780 um. Nothing in the flow forbade that. The resizer
computes its own longest wire from the kit's strongest buffer (3,342 um,
longer than any net of the top), the Liberty slew limit is 2.5 ns, and the
path met the flow's setup target at global route. At sign-off's 1.12 times
capacitance the net carried 0.24 pF at 1.22 ns of slew.

The same cause gave the capacitance misses (``u_spine3/hub_pwr_data[12]``,
370 fF on a drive-1 spine flop) and the SRAM input slews: weak drivers on
long wires. Every repair of the top now runs with ``-max_wire_length 400``
(``flow/tech/repair.tcl``, with its derivation in the top's config). On the
scratch placement it found 1,274 long wires and inserted 4,362 buffers in
1,329 nets:

.. code-block:: text

   repair_design -verbose -cap_margin 15 -slew_margin 20 -max_wire_length 400
   [INFO RSZ-0037] Found 1274 long wires.
   [INFO RSZ-0038] Inserted 4362 buffers in 1329 nets.

Top floorplan and placement (top-route-5)
-----------------------------------------

The upper SRAM row of the weight store now stands 100 um below the notch,
and the result and register pins sit on the notch's inner edges from its
inner corner (``make ci-pins-chlorite_btp``):

.. code-block:: text

   floorplan: 66 ports on Metal4 along the notch's south edge, 1763.52 to 1825.92 um
   floorplan: 77 ports on Metal3 along the notch's west edge, 1808.10 to 1871.94 um
   check_top_pins: ok   66 result and register ports on the notch's south edge, 77 on its west edge
   check_top_pins: PASS

Placement drew the result FIFO (green in ``runs/chlorite_btp_place.png``)
to the corner, into the spine along the notch's west edge from the register
pins up to about 500 um above them. The rows under the notch's south edge
hold few cells, at the corner.
The longest repair wire buffered 1,254 long wires at placement (4,358
buffers in 1,311 nets), and detailed placement ended at +0.149 ns.

After the tree the partitions' chains settled in two rounds, and the
partitions' flops sat within the skew budget at both corners:

.. code-block:: text

   clock: u_part0 flops at 3.853 ns slow (registers' mean 3.849, +0.004), 1.624 ns fast (mean 1.662, -0.038)
   clock: u_part1 flops at 3.854 ns slow (registers' mean 3.849, +0.004), 1.624 ns fast (mean 1.662, -0.038)
   clock: u_part2 flops at 3.885 ns slow (registers' mean 3.849, +0.036), 1.643 ns fast (mean 1.662, -0.020)
   clock: u_part3 flops at 3.930 ns slow (registers' mean 3.849, +0.080), 1.663 ns fast (mean 1.662, +0.001)
   clock: worst clock-pin slew 91.5 ps at the slow corner, u_power.hub_power[165]$_DFF_P_/CLK; 0 pins over 150 ps

The first pass of the tree stage repaired setup to +0.12 ns, and its hold
repair of 1,671 endpoints then took it to -0.07 ns, under the stage's margin
of 0.00. A second setup repair after the hold repair (commit cac0510) left
+0.12 ns and hold at +0.08 ns.

Global route failed twice before it passed:

=================================== ========== ===============================================
Settings                            Overflow   Where
=================================== ========== ===============================================
as top-route-4                      6 gcells   x 1,397 to 1,800 um, y 972 to 1,030 um: the corners of u_part0, the lower SRAM row and u_part1
region adjustment at that corner    12,209     everywhere, inside the partitions too; Metal2 capacity read 3.7 million against 0.57 million
Metal2 to Metal5 derated 0.05 less  0          (commit 3b80cdc)
=================================== ========== ===============================================

Every bus to the two lower partitions passes the first spot, between
u_part0 and the lower SRAM row, and the long-wire buffers added pins there.
The repair at global route ended at -0.03 ns of setup, within the stage's
margin of -0.20 ns, but left hold at -0.09 ns on seven spine flops that
take a partition's output, for example:

.. code-block:: text

   Startpoint: u_part2 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_spine2/hub_diag_max[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
                      2.337 ^ u_part2/clk_core (cov_partition)
                      4.220 v u_part2/diag_max[15] (cov_partition)
                      4.532 ^ u_spine2/hub_diag_max[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                     -0.094   slack (VIOLATED), slow corner
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The partition's flops are clocked at the registers' mean, but the spine
flops beside u_part2 sit 0.68 ns later on the register tree. The hold ECO
stage (``flow/tech/eco_hold.tcl``) mends such endpoints with delay cells on
the routed database.

Detailed routing of top-route-5
-------------------------------

Detailed routing of top-route-5 converged slowly. After its iterations the
router counted 30,229, 13,525, 12,208, 1,656, 1,023, 835, 772, 740, 721,
587, 501 and 401 markers, and from the tenth iteration on each one took 10
to 15 minutes, most of it one worker on one region. The report after the
fifth iteration shows where:

.. code-block:: text

   286 Short          Metal4  signal against VDD or VSS
    48 Short          Metal5  signal against VDD or VSS
    47 Metal Spacing  Metal4  signal against an SRAM
    32 Cut Spacing    Via4    signal against VDD or VSS
   101 Metal Spacing  Metal2  signal against signal, at the junction above u_part1

   violation type: Short
     srcs: net:_12796_ net:VDD
     bbox = (1700.5400, 1001.7000) - (1700.7400, 1018.6450) on Layer Metal4
   violation type: Short
     srcs: net:norm_floor\[18\] net:VSS
     bbox = (1796.5350, 1683.6350) - (1796.7450, 1683.9250) on Layer Metal4

The Metal4 shorts lie within 20 um of an SRAM's edge, on its VDD! and VSS!
stripes. With the result FIFO and ports at the notch's corner, signals of
the normalize unit and the weight store now cross both SRAM rows, and the
router's wires strayed over the SRAMs' edges, most likely from guides whose
gcells straddle them. The 1 um band along each back edge (``sram_edges.tcl``) does
not cover the pin edges or the SRAMs themselves. The obstruction now covers
each SRAM whole on Metal4 (commit 1d8b7a2), so that the router crosses them
on Metal5 and TopMetal1 alone.

Partition rebuilt from an empty build
-------------------------------------

The partition was built again from an empty build folder at commit 12b829d
(part-route-8), with the flow inputs of part-route-7 unchanged, and signed
off with ``--record`` (part-signoff-7). Each figure repeated part-route-7 and
part-signoff-6:

.. code-block:: text

   finish report_worst_slack: worst slack max 0.44
   SIGNOFF PASS cov_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=1.415e+06 ... cell_area_um2=3.5563e+05 ... power_mw=35.84
            setup_slack_ns=0.16939 hold_slack_ns=0.067782 timed_endpoints=8416

Partition views at the corner's capacitance
-------------------------------------------

The partition's timing views were written from the flow's nominal extraction
at every corner, while sign-off reads the same extraction with a C_UNIT of
1.12 pF at the slow corner and 0.88 pF at the fast one. Timed on sign-off's
parasitics, the slow view's clock insertion reads 1.271 to 1.548 ns against
1.253 to 1.527 ns in the view, and the fast view's 0.576 to 0.731 ns
against 0.582 to 0.743 ns. A view earlier than the layout is the kind of
kindness that flat timing showed on hold at the top. ``views.tcl`` now reads
the extraction with the corner's C_UNIT, taken from the shared corner scales
(``flow/tech/rc_corners.tcl``). The typical view is unchanged byte for byte,
and the top is rebuilt on the new views from synthesis (top-route-6).

Top rebuilt on the corner views (top-route-6)
---------------------------------------------

The top was built again from synthesis at commit 7c5046b, on the partition
views of part-route-8 at each corner's capacitance, with eight threads. Up
to global route every stage met its margin, with more slack than
top-route-5 at global route and no hold miss left there:

================ ====== ==================== ====================
Stage            Margin top-route-5 (ns)     top-route-6 (ns)
================ ====== ==================== ====================
synthesis        +0.75  -                    +1.125
floorplan        +0.50  -                    +1.125
global placement -0.37  +0.149               +0.116
clock tree       0.00   +0.12, hold +0.08    +0.11, hold +0.08
global route     -0.20  -0.03, hold -0.09    +0.10, hold +0.01
================ ====== ==================== ====================

The partitions' chains put each partition's flops within the skew budget of
0.10 ns, and the tree's clock-pin slew stayed far under 150 ps:

.. code-block:: text

   clock: u_part0 flops at 3.871 ns slow (registers' mean 3.862, +0.008), 1.611 ns fast (mean 1.668, -0.057)
   clock: u_part1 flops at 3.876 ns slow (registers' mean 3.862, +0.014), 1.613 ns fast (mean 1.668, -0.055)
   clock: u_part2 flops at 3.914 ns slow (registers' mean 3.862, +0.052), 1.634 ns fast (mean 1.668, -0.034)
   clock: u_part3 flops at 3.919 ns slow (registers' mean 3.862, +0.056), 1.640 ns fast (mean 1.668, -0.027)
   clock: worst clock-pin slew 90.9 ps at the slow corner, u_track.u_normalize.norm_low_half[25]$_DFF_P_/CLK; 0 pins over 150 ps

Global routing ended with no overflow. Its antenna repair now counts the
partitions' inputs, whose gate areas the abstract states, and found 391
violations on its first round and none after the third:

.. code-block:: text

   [INFO GRT-0012] Found 391 antenna violations.
   [INFO GRT-0015] Inserted 221 diodes.
   [INFO GRT-0015] Inserted 10 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing counted 30,738, 13,588, 13,126, 1,570, 1,132, 888, 821,
800, 789, 685, 463, 391, 180, 149 and 129 markers after its first fifteen
passes, below top-route-5 from the twelfth on. The report after the tenth
pass (463 markers) puts most of them over the west half of the upper SRAM
row, where the nets of the result FIFO and the register port cross it to
the notch's corner, and at the junction above ``u_part0``:

.. code-block:: text

   76 at x 1,800 to 1,900, y 1,650 to 1,700   31 TopMetal1 spacing, 26 Metal5, 6 Metal4 at the SRAM's edge
   57 at x 1,700 to 1,800, y 1,000 to 1,050   16 TopMetal1 spacing, 24 Metal4 shorts to VDD and VSS
   57 at x 1,900 to 2,000, y 1,650 to 1,700   28 TopMetal1 spacing, 9 TopMetal1 shorts

   violation type: Metal Spacing
     srcs: net:net25852 net:net20396
     bbox = (1919.7600, 1628.7800) - (1920.4000, 1673.6800) on Layer TopMetal1

Each TopMetal1 spacing marker is 0.64 um wide. The flow's copy of the
technology LEF, whose tracks the shared setup took, gives TopMetal1 a pitch
of 2.28 um with a width and a spacing of 1.64 um (the kit's own technology
LEF gives 3.28 um),
so wires on neighbouring tracks stand 0.64 um apart, and global routing
counts every track as capacity. A trial global route from the same tree
with TopMetal1 tracks at 3.28 um (top-grt-7, not committed) moved the wire
off TopMetal1 (demand 2,426 against 7,620) and overflowed 45 gcells, all
at the junction between ``u_part0``, the lower SRAM row and ``u_part1``:

.. code-block:: text

   TopMetal1          78488          2426            3.09%             0 /  1 /  2
   Total          3243067        609623           18.80%             3 /  7 / 45
   [ERROR GRT-0116] Global routing finished with congestion.

The top's detailed routing was left to go on with the flow's tracks.

Where the top's routing stands
------------------------------

Detailed routing of top-route-6 went on past its fifteenth pass with 99, 91,
128, 99, 95, 88, 87, 83, 79, 79 and 260 markers, the last after the router
changed its rip-up strategy. It was stopped after that 26th pass. Two causes remain, and both need the next run:

- TopMetal1's tracks. The flow's pitch of 2.28 um puts neighbouring wires
  0.64 um apart against a spacing of 1.64 um, so global routing counts about
  1.4 times the layer's real capacity, and the detailed router's TopMetal1
  markers over the upper SRAM row are spacing faults between neighbours.
  Tracks at 3.28 um belong in the shared track setup
  (``flow/tech/make_tracks.tcl``), which rebuilds both levels; the
  partition routes no signal on TopMetal1.
- The spine's junction above ``u_part0``. The lower SRAM row spans x 1,628.64
  to 3,218.08 um, 172 um further west than ``u_part1``, so the spine narrows
  from 378 um between the partitions to 206 um beside the row, where every
  bus to the lower partitions and the hub's east-west nets meet. With true
  TopMetal1 capacity, global routing overflowed there (top-grt-7). The
  floorplan must widen that neck, for example by stacking the lower row's two
  SRAMs in two rows over ``u_part1``, before the track change can route.

The congestion report of top-grt-7 names 247 nets in its 34 overflowing
gcells, all horizontal congestion at y 979 to 1,030 um. Of the nets that
keep a unit's name, 32 belong to the tracking loop (``u_track``), which the
placer spread over both halves of the hub, west of the spine between
``u_part0`` and ``u_part2`` and east of it over ``u_part1``, so its nets cross
the spine at the junction. A placement region that keeps the tracking loop
east of the spine would take that traffic off the junction, and is the
other candidate for the next run.

A first trial of that region (top-place-8, not committed) put the tracking
loop's 3,329 instances that keep its name, its flops, in an inclusive region
over the east hub, from the floorplan of top-route-6, with the TopMetal1
tracks at 3.28 um. Global placement diverged and stopped:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The tracking loop's logic cells carry no unit name after flattening, so the
first trial held its flops alone. A second trial (top-place-9, not
committed) labelled each unnamed cell with the unit of most of its
neighbours, round by round, and put the 24,003 cells labelled ``u_track``
(323,003 um2) in the same region of 786,134 um2. It diverged the same way.
In both, the placer's grid for the region was 4 by 2 bins with an ideal bin
area of -98.6 um2, and the group's overflow stayed at 1.3332 from the first
iteration on:

.. code-block:: text

   [INFO GPL-0025] Ideal bin area:                -98.609 um^2
   [INFO GPL-0028] Bin count (X, Y):           4 ,      2
          0 |   1.3332 |  2.524244e+06 |   +0.00% |  6.17e-14 |  (track_group)
        240 |   1.3332 |  3.345527e+06 |   +0.30% |  6.62e-09 |  (track_group)

The placer did not spread the group at all, so the region's density setup,
and not its size, stopped both trials. Why it computes a negative bin area
was not found. The next run can try the region again with its own density
settings, or widen the junction in the floorplan instead.

Each is to be judged at global route, from a tree of the new floorplan,
before detailed routing starts again. The detailed routing of top-route-6
was stopped after its 26th pass, since neither cause can change within the
run.

TopMetal1 on its true tracks, and a clear spine (top-route-7, top-route-8)
--------------------------------------------------------------------------

The shared track setup now gives TopMetal1 the kit's own pitch and offset,
3.28 and 1.64 um, and the top's floorplan lays soft placement blockages over
the spine between ``u_part0`` and ``u_part1`` and beside the lower SRAM row's
west end (commit 619461c). The spine's flops stay, since they are placed
before the blockages act, and repair and clock buffers may still be
legalized there. The track change entered the platform's hash, so both
levels were rebuilt from synthesis.

The partition (part-route-9, commit 619461c) routes no signal on TopMetal1.
Its sign-off with ``--record`` (part-signoff-8) passed again, with slack a
few picoseconds apart from part-signoff-7:

.. code-block:: text

   SIGNOFF PASS cov_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.5563e+05 wire_length_um=1.0582e+06 power_mw=35.84
            setup_slack_ns=0.17285 hold_slack_ns=0.067463 timed_endpoints=8416

Its project checks on that build passed: scan flush, four-state on the RTL
and the netlist, stage margins, RC correlation, strict antenna, the hand-off
check and the layout measures.

A trial from top-route-6's netlist (top-grt-10, not committed) showed the
blockages at work: global placement left the spine between the two lower
partitions empty but for its flops, and the junction's overflow of top-grt-7
was gone. Global routing still overflowed, in 38 gcells, now all at the
notch's inner corner. top-route-7, the committed run on the new partition
views, repeated it (tree +0.11 ns, hold +0.08 ns; 44 gcells):

.. code-block:: text

   Metal3          812673        239552           29.48%             2 /  0 / 16
   Metal5          950082         63837            6.72%             4 /  0 / 22
   TopMetal1          78488          2467            3.14%             0 /  1 /  1
   Total          3243067        637782           19.67%             6 /  3 / 44
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report puts 32 of the 44 gcells at x 1,742 to 1,786 um and y
1,670 to 1,814 um: the west mouth of the result strip, between the upper SRAM
row's west end and the notch. The strip then held the register file (272
cells), the register port (105) and about 1,000 unnamed gates from x 1,629 to
2,190 um, and their nets to the hub went round the row's west end, since the
row can be crossed only on TopMetal1, whose capacity is now counted truly.
The strip was made 140 um tall instead of 100 (commit 38147d1). A trial at
180 um from the same netlist (top-grt-11, not committed) routed with no
overflow and +0.02 ns of setup after repair at global route.

top-route-8 (commit 38147d1) routed globally with no overflow (tree +0.12
ns, hold +0.08 ns), but ended its stage at -3.25 ns of setup and -0.32 ns of
hold. The worst path ran through an a221oi_1 that drove 0.227 pF at 4.4 ns
of slew into ``wire29506``, a repair buffer that the stage had put in the
row-less gap between the upper SRAMs and that legalization then moved away.
The stage listed 36 such buffers over the upper SRAM row and its gap, moved
up to 121 um:

.. code-block:: text

   route: wire29506 off the rows at (2430.2, 1602.7)
   max displacement          121.0 u
   worst slack max -3.25
   tns max -5.34
   worst slack min -0.32

The stage was given a second repair round on the legalized cells, before
antenna repair (commit 12849ef), and global route was run again from the same
tree. The second round found setup at -1.175 ns after legalization and
repaired it to -0.188 ns (one endpoint, ``u_part2/scan_in[1]``), with 350
buffers on 299 nets from ``repair_design`` and hold at +0.08 ns. The
incremental global route that followed then ran 25 minutes without a line of
output after taking 15 clock nets of the result FIFO off their non-default
rule, and was stopped. A complete global route in its place (a change of
the work tree, not committed) ran over 120 extra iterations in 15 minutes, again dropping the result FIFO's clock rules, and was stopped too.
Both point at the same corner as top-route-7: at 140 um the strip leaves the
mouth too little room once repair adds its buffers. top-grt-11, with the
strip at 180 um, had routed and repaired with no overflow and ended at +0.02
ns and hold +0.08 ns, with the single round.

The strip is now 180 um tall, and the second round runs only where the
legalization leaves setup below the stage's margin of -0.20 ns or hold
below zero (commit a3a8a97, run top-route-9).

Detailed routing of top-route-9
-------------------------------

top-route-9 (commit a3a8a97) left global route with no overflow, setup
+0.02 ns and hold +0.08 ns; legalization after repair moved 21 cells that
repair had put off the rows, up to 125.8 um, and left setup at +0.024 ns and
hold at +0.075 ns, so the second repair round did not run. Detailed routing
ran at 12 threads and reached no markers in its 14th pass, after 46 minutes:

.. code-block:: text

   28411, 11935, 11358, 739, 233, 120, 110, 110, 109, 47, 29, 21, 21, 0

Antenna repair then found 58 violations, and the router's second run cleared
its 755 markers in four passes; a third round found 2 and cleared 18 markers
in four passes. No TopMetal1 spacing fault and no short at the spine's
junction was left, which top-route-6 had not reached in 26 passes.

The hold ECO (``flow/tech/eco_hold.tcl``) read the routed database at
sign-off's extraction with setup at -0.343 ns and hold at -0.127 ns in the
functional mode. Its plan put 321 delay cells on 317 endpoints, but its
chain followed the new cells by name, and since ``insert_buffer`` had named
them otherwise, the second cell of four endpoints was never inserted
(``RSZ-3015``). Each cell now goes in front of the load pin itself (commit
89e9585). The mended ECO took hold to -0.007 ns and setup to -0.352 ns:

.. code-block:: text

   eco_hold: before: setup -0.343 ns (func), 3.756 (shift); hold -0.127 ns (func), -0.127 (shift)
   eco_hold: after: setup -0.352 ns (func), 3.747 (shift); hold -0.007 ns (func), -0.007 (shift)
   eco_hold: WARNING the ECO did not improve the database, which is left as it is

The ECO then kept the database only where setup lost nothing against its miss
before, so the 9 ps of setup threw the hold fix away. It now keeps an edit
that loses at most 0.02 ns of setup that already misses (commit 9a5d608).
The flow's final report on the database without the ECO read setup -0.23 ns
(TNS -0.54 ns), the worst path from ``u_part1`` into
``u_spine1/hub_row_data[6]`` at -0.12 ns in its own group. The setup miss is
not mended by the hold ECO and stays open for the next run.

Sign-off of top-route-9 (top-signoff-3)
---------------------------------------

The hold ECO with its two fixes (commit 9a5d608) kept its edit: 321 delay
cells took hold from -0.127 to -0.007 ns at the ECO's extraction, for 9 ps of
setup. The flow's final report then read setup -0.24 ns (TNS -0.57 ns). The
whole sign-off run on that database (``signoff run
signoff/chlorite_btp.toml -j 11``, not recorded) gave:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row chlorite_btp:clocks: remove the row
   OPEN  slack        35 of 39 items passed
           fail recovery/func/slow_1p08V_125C: -0.018699 ns ... u_core_reset.stage2_reg$_DFF_PN0_/Q to u_register_file.g_phase[12].phase[5]$_DFF_PN0_/RESET_B; 1 of 928 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.35173 ns ... u_weight_generator.element[0]$_DFFE_PN0P_/Q to u_weight_generator.fetch_calibration[4]$_DFF_P_/D; 14 of 14807 endpoints miss, by 2.381 ns in all
           fail hold/func/fast_1p32V_m40C: -0.006581 ns ... u_part1/row_data[32] to u_spine1/hub_row_data[32]$_DFF_P_/D; 3 of 14352 endpoints miss, by 0.01416 ns in all
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_weight_store.u_ram1_low.u_macro/A_DOUT[4] 67.44 fF (at most 64)
   OPEN  antenna      0 of 1 items passed
           fail nets: 7 nets break an antenna rule: row_data[136] on Metal3 at eco_hold_delay_3030269/A (ratio 213.48, at most 200.00), row_data[149] on Metal4 at hold30016/A (ratio 204.72, at most 200.00), net27368 on Metal3 at eco_hold_delay_9430333/A (ratio 210.45, at most 200.00) and 4 more
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 66 of 63411 loaded nets have no or partial parasitics (unrouted or open?): clock_feed_u_part0_1, clock_feed_u_part0_2, ...
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
           error run: yosys exited with 1: .../layout/final.v:178241: ERROR: Cannot add cell `\clock_feed_u_part0_1' because a signal with the same name was already created at .../layout/final.v:59454.7-59454.27!
   PASS  lock, design, size, placement, grid, bench, macros, corners, coverage, constrained, exceptions, sdc, routing, mutants, lvs

Against top-signoff-2 on top-route-4, the clock-pin slew at the typical
corner now passes (so its pending row goes), no pin is over its slew limit or
over 300 fF, setup misses by 0.352 ns on 14 endpoints instead of 0.595 ns on
17, and the spine's antenna net is gone. What is new:

- The clock feeds of the partitions (``clock.tcl``) gave each buffer and its
  output net one name. Verilog keeps instances and nets in one name space,
  so every check that reads the final netlist stopped, and the SPEF lost
  those 66 nets. The nets are named ``clock_feed_net_*`` from commit 56c11fc.
  The same fault stopped the project's scan flush and the layout measures'
  clock session on this build.
- The seven antenna nets all end at delay cells of the hold ECO, whose
  reroute comes after the last antenna repair.
- One SRAM output, ``u_ram1_low`` ``A_DOUT[4]``, drives 67.44 fF against the
  macro's 64 fF.
- Setup: the project's RC correlation on the routed top
  (``make rc-correlation RC_ODB=.../6_final.odb``) found the flow's per-layer
  wire capacitance 15.1% below OpenRCX on the top's signal nets, against
  under 5% on the partition:

.. code-block:: text

   rc_correlation: row         share%     flow_R      RCX_R    diff%     flow_C      RCX_C    diff%  verdict
   rc_correlation: Metal2       32.71     0.4600     0.4515     +1.9     0.1372     0.1619    -15.2  FAIL
   rc_correlation: Metal3       37.28     0.4400     0.4478     -1.7     0.1655     0.1825     -9.3  FAIL
   rc_correlation: Metal4       21.80     0.4400     0.4395     +0.1     0.1223     0.1795    -31.9  FAIL
   rc_correlation: Metal5        7.24     0.4400     0.4420     -0.5     0.1444     0.1661    -13.1  FAIL
   rc_correlation: TopMetal1     0.96     0.0110     0.0112     -1.6     0.1109     0.1479    -25.0  -
   rc_correlation: signal       93.20     0.4450     0.4424     +0.6     0.1480     0.1742    -15.1  FAIL

  The top's long buses run side by side along the spine and the hub, where
  coupling is far denser than in the partition on which the values were
  fitted, so repair at global route saw lighter loads than routing gave:
  +0.02 ns there, -0.236 ns in the flow's final report and -0.352 ns at
  sign-off. The stage margins check reads detailed route at -0.236 ns
  against 0.00 ns. The next run needs per-level wire capacitance for the
  top, fitted to this extraction, in the shared corner setup.

Sign-off's drc passed (3 of 3 items, 3,175 s; density not checked, the
partitions and SRAMs black boxes, the partition's own run passed), and the run
ended:

.. code-block:: text

   SIGNOFF FAIL chlorite_btp (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks; open: antenna, slack, electrical, record; not applicable: frozen, rebuilt, faults
   figures: ... die_area_um2=1.2318e+07 core_area_um2=1.2257e+07 cell_area_um2=1.0631e+06 wire_length_um=4.4036e+06 period_ns=7.41 setup_slack_ns=-0.35173 hold_slack_ns=-0.006581 timed_endpoints=31674

The pending rows for the netlist checks were written after the run started,
so it counts them as failed rather than open.

The project's other checks on this build: pins on the notch's edges
(``ci-pins-chlorite_btp``) and the scan_out proof passed; stage margins
missed at detailed route only; scan flush and layout measures failed on the
clock-feed names; RC correlation failed as above.

The top's own wire values (after top-signoff-3)
-----------------------------------------------

The shared corner setup (``flow/tech/rc_corners.tcl``) now reads a level's
own wire values after the platform's, from the file that ``LEVEL_WIRE_RC``
names. The top's (``flow/chlorite_btp/wire_rc_routed.tcl``) is the
extraction of top-route-9's routed layout as ``scripts/rc_correlation.tcl``
writes it, committed with its generator's header. ``make
rc-correlation-chlorite_btp`` holds the top's routed database to the
platform's values with the top's on top; on top-route-9 it passes, by
construction, since the values come from that same layout. The first routed
top built with them is the real test. A session on the top's clock-tree
database read Metal4 at 2.01e-04 pF/um at the slow corner (0.1795 fF/um
times 1.12). The partition sets no level file, and keeps the platform's
values. No layout has been built with this change yet: it rebuilds both
levels, since the corner setup is shared.

The release run (release-1, commit f7ea483)
-------------------------------------------

``make signoff`` ran once from a clean clone of commit f7ea483, with an
empty ``build/``, at the pinned thread counts (flow 8, the top's detailed
routing 12, sign-off ``-j 8``). The commit adds two things to the flow
of top-signoff-3: the hold ECO repairs the antennas of the nets that it
routes again, and ``scripts/signoff_all.py`` runs the partition's sign-off
and the project checks in a second slot beside the flow. It is the first
layout of both levels with the shared corner setup that reads a level's own
wire values (``LEVEL_WIRE_RC``), and of the top with its clock-feed nets
named apart. The run took 2.3 hours from start to summary.

The layouts are part-route-10 and top-route-10; the sign-off runs are
part-signoff-9 and top-signoff-4.

.. code-block:: text

   signoff_all: [1/21] final-cov_partition: 15.6 min, PASS
   signoff_all: [2/21] views-cov_partition: 0.8 min, PASS
   signoff_all: [4/21] signoff-cov_partition: 11.9 min, SIGNOFF PASS cov_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff_all: [3/21] final-chlorite_btp: 77.4 min, PASS
   ...
   chlorite_btp                  SIGNOFF FAIL chlorite_btp (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, antenna, power, ir, parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, faults
   flat-timing                   FAIL, exit 2
   strict-antenna-chlorite_btp   FAIL, exit 2
   15 of 18 passed

The clone lies outside the project's working folder, so sign-off found no
locked limits beside it and marked ``lock`` not applicable; the same files
pass ``lock`` in the working folder (CI's bench run).

Partition (part-route-10, part-signoff-9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition repeats part-signoff-8 exactly: setup +0.17285 ns, hold
+0.067463 ns, 21,318 synthesized cells, 26,034 placed, utilization 53.10%,
the same 16 figures (the partition sets no level wire file, so its flow
is unchanged). Its project checks passed: scan flush, four-state netlist,
stage margins, layout measures, RC correlation, strict antenna.

Top flow (top-route-10)
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   stage_margins: global placement: +0.074 ns against -0.37 ns, met
   stage_margins: clock tree: +0.050 ns against +0.00 ns, met (after the project's repair)
   route: after legalization, setup -0.216 ns, hold -0.024 ns
   route: second repair round
   stage_margins: global route: -0.120 ns against -0.20 ns, met (after the project's repair)
   [INFO DRT-0199]   Number of violations = 28797. ... 460. 91. 0.     (6 passes, then antenna rounds 883 ... 0 and 59 ... 0)
   eco_hold: before: setup 0.026 ns (func), 3.862 (shift); hold 0.003 ns (func), 0.003 (shift)
   eco_hold: 2 delay cells on 2 endpoints
   eco_hold: 0 antenna nets after 0 repair rounds
   eco_hold: 0 router markers after the ECO; hold 0.003 ns before, 0.036 after; setup 0.026 before, 0.027 after
   stage_margins: detailed route: +0.059 ns against +0.00 ns, met
   stage_margins: PASS chlorite_btp: every stage meets its margin

With the top's own wire values, repair at global route saw the routed
loads: the path that missed by 0.352 ns in top-signoff-3
(``u_weight_generator.element[0]`` to ``fetch_calibration[4]``) stood at
-0.79 ns in the stage's report before repair and was repaired there, and
one endpoint was left at -0.12 ns (``u_track.u_angle.rotated_i_held[16]``),
within the stage's margin. Global routing had no overflow. Detailed routing
reached no marker in 6 passes and its antenna rounds in 10 more, 30 minutes
at 12 threads (46 in top-route-9). ``make rc-correlation-chlorite_btp`` on
the routed top now agrees within 3.2% on every layer that it judges
(signal nets: C -0.2%, R -0.3%; Metal5 C +3.2%). The clock tree put the
partitions' flops within -0.041 to +0.076 ns of the top's register mean at
the slow corner, and the worst clock-pin slew at the tree's placement was
108.2 ps (slow corner).

Placed cells in the final databases: 64,299 at the top and 26,034 in each
partition, 168,435 in all, with 20 SRAM macros (4 at the top, 4 in each
partition); fill cells are not counted.

Top sign-off (top-signoff-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check that read the netlist ran this time (the clock-feed names no
longer collide), and each of them passed: rtl, structure, crossings, equiv,
power, ir, gatesim and parasitics. Setup (+0.027 ns), hold (+0.036 ns),
recovery, the SRAM output load, antenna, drc (2,914 s) and lvs passed too.
Eleven of the 13 failed checks failed only because their pending rows, all
written for top-signoff-3, had nothing left under them, and ``record``
because its row said that no run had been recorded, while this run wrote
the top's 18 figures to ``runs/signoff.csv``. The one real miss:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 264 s
           fail slew/func/typ_1p20V_25C: 158.35 ps (at most 150), u_register_file.g_phase[5].phase[8]$_DFF_PN0_/CLK; 1 of 6993 pins over
   figures: ... synth_cells=51044 die_area_um2=1.2318e+07 core_area_um2=1.2257e+07 cell_area_um2=1.0893e+06 wire_length_um=4.4541e+06 power_mw=222.07 period_ns=7.41 setup_slack_ns=0.027012 hold_slack_ns=0.035877 timed_endpoints=31674

The pin is a flop of the register file's gated phase registers, at
(1,788, 1,497) um, on a leaf net of seven sinks spread over 275 x 257 um
whose buffer stands at (1,765, 1,671): the tree's estimate at placement
gave every clock pin under 108 ps at the slow corner, and the routed wire
to this one came out longer. A second pin of the same kind
(``g_phase[0].phase[8]``) reads 138.5 ps. The clock ECO below mends both.

Sign-off's worst setup paths at the slow corner are the scan paths out of
the partitions' lockup latches, which open on the falling edge and so have
half a cycle in the functional mode: ``u_part3/scan_out[0]`` to
``u_power.split_sum[9]`` SCD at +0.027 ns, ``u_part2/scan_out[0]`` to
``u_part3/scan_in[0]`` at +0.035 ns.

Flat timing (flat-4, on top-route-10 and part-route-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   flat_timing: func slow    clk_core  flat setup -0.141  hold 0.236   views setup 0.027  hold 0.236
   flat_timing: func slow    clk_reg   flat setup  5.220  hold 0.265   views setup 3.729  hold 0.265
   flat_timing: func fast    clk_core  flat setup  1.372  hold 0.036   views setup 1.426  hold 0.036
   flat_timing: func fast    clk_reg   flat setup  6.566  hold 0.073   views setup 5.890  hold 0.073
   flat_timing: shift slow   clk_core  flat setup  5.776  hold 0.236   views setup 5.944  hold 0.236
   flat_timing: shift slow   clk_reg   flat setup  3.835  hold 0.265   views setup 3.863  hold 0.265
   flat_timing: shift fast   clk_core  flat setup  7.882  hold 0.036   views setup 7.965  hold 0.036
   flat_timing: shift fast   clk_reg   flat setup  7.049  hold 0.073   views setup 7.058  hold 0.073

Hold now agrees exactly in every mode and corner, where flat-3 on
top-route-4 read hold 0.108 to 0.119 ns below the views: the top's tree
clocks the partitions' flops within 0.08 ns of its own registers. Setup
disagrees in three places, which the check fails (tolerance 0.10 ns):

- clk_core at the slow corner, flat 0.168 ns below the views in both modes.
  The path is the scan path from ``u_part1``'s lockup latch through
  ``u_part1/scan_out[0]`` into ``u_part2``'s first scan flop
  (``u_bank.stored_i1[0]`` SCD): flat -0.141 ns in the functional mode,
  where the views give +0.153 ns for the same pins. The views are kinder by
  0.29 ns on it. The functional mode holds ``scan_en`` at 0, and ``make
  prove-scan-out`` proves that a partition's ``scan_out`` reaches only scan
  inputs whose enable is ``scan_en``, so the path carries no functional
  data; in the shift mode it has 5.8 ns. The views' kindness on the lockup
  latch's clock-to-output and the first flop's setup is not yet explained;
  the suspects are the views' treatment of the latch (a falling-edge
  flop in the view) and the derate of the partition's inner clock path,
  which a view folds into its arcs.
- clk_reg, flat up to 1.49 ns better than the views (the slow corner) and
  0.68 ns (the fast corner). The path is ``u_part3``'s lockup latch into the
  register port's scan flop under the crossing's ``set_max_delay``: flat
  times it from the latch, while the view's arc starts at the partition's
  clock pin and so carries the partition's inner clock insertion (about 1.5
  ns at the slow corner). The views are the pessimistic side here.

The check stays failed, as ``project:flat-timing`` in ``signoff/pending``.

Route ECO stages after release 1.0 (top-route-10, commit ba072a9)
-----------------------------------------------------------------

The top's route stage now ends with three scripted ECOs on the routed,
filled database, each timed as sign-off times the layout (OpenRCX with the
platform's rules, the slow corner's capacitance scaled by 1.12 and the
fast one's by 0.88, both modes; ``flow/tech/eco_timing.tcl``), each kept
only when the router leaves no marker and the timing gains:

1. ``eco_setup.tcl``: where setup is under 0.10 ns, the resizer's setup
   repair on the extracted wires, the changed cells legalized with every
   other cell locked and their nets routed again;
2. ``eco_clock.tcl``: with the typical corner loaded as well, a repeater of
   the tree's master halfway between each clock net's driver and its clock
   pins over 135 ps, the specification's bound being 150 ps at that corner;
3. ``eco_hold.tcl``: delay cells in front of hold endpoints under 0.03 ns,
   as before.

Each one repairs the antennas of the nets that it routes again (up to three
rounds). They ran on top-route-10's routed database, in the build that
release-1 left, with every earlier stage kept (its inputs' contents had not
changed):

.. code-block:: text

   eco_setup: before: setup 0.026 ns (func), 3.862 (shift); hold 0.003 ns (func), 0.003 (shift)
   eco_setup: 2 cells added or resized, 4 nets to route again
   eco_setup: 0 router markers after the ECO; setup 0.026 ns before, 0.121 after; hold 0.003 before, 0.002 after
   eco_clock: 2 of 7001 clock pins over 135 ps at the typical corner, worst 158.4 ps
   eco_clock: 2 repeaters inserted
   eco_clock: repeater input eco_clock_repeater_132554/A at 48.9 ps (typical)
   eco_clock: 0 of 7001 clock pins over 135 ps at the typical corner, worst 128.9 ps
   eco_clock: 0 router markers, 0 clock pins over the target after the ECO; setup 0.121 ns before, 0.121 after; hold 0.002 before, 0.003 after
   eco_hold: 2 delay cells on 2 endpoints
   eco_hold: 0 router markers after the ECO; hold 0.003 ns before, 0.036 after; setup 0.121 before, 0.121 after
   stage_margins: detailed route: +0.146 ns against +0.00 ns, met

The clock ECO's typical slew on the flagged pin, 158.4 ps, is the figure
that sign-off's clocks check gave (158.35 ps). The two ECOs were first
tried on a copy of the routed database in a scratch folder at 6 threads,
with the same cell and marker counts and the same slacks.

After the ECO stages, the top's project checks on the final database:
stage margins, layout measures, scan flush (4 chains of 3,579, 3,579, 3,579
and 3,667 flops), RC correlation, the pin check and the scan_out proof
passed. The strict antenna check gave the same 104 markers as on
release-1's GDS (56 beyond 1.1 times the limit, on the same six gates).
Flat timing (flat-5), on top-signoff-5's parasitics:

.. code-block:: text

   flat_timing: func slow    clk_core  flat setup -0.140  hold 0.236   views setup 0.121  hold 0.236
   flat_timing: func slow    clk_reg   flat setup  5.220  hold 0.268   views setup 3.729  hold 0.268
   flat_timing: func fast    clk_core  flat setup  1.372  hold 0.036   views setup 1.425  hold 0.036
   flat_timing: func fast    clk_reg   flat setup  6.566  hold 0.074   views setup 5.890  hold 0.074
   flat_timing: shift slow   clk_core  flat setup  5.777  hold 0.236   views setup 6.038  hold 0.236
   flat_timing: shift slow   clk_reg   flat setup  3.834  hold 0.268   views setup 3.863  hold 0.268
   flat_timing: shift fast   clk_core  flat setup  7.882  hold 0.036   views setup 7.965  hold 0.036
   flat_timing: shift fast   clk_reg   flat setup  7.049  hold 0.074   views setup 7.058  hold 0.074

The setup ECO repaired the view-timed scan path out of ``u_part3``'s
lockup latch (+0.027 ns before), so the views now give +0.121 ns, while the
flat worst path, out of ``u_part1``'s lockup latch into ``u_part2``, is
unchanged at -0.140 ns: the views give that path +0.153 ns, above the ECO's
margin, so the ECO did not touch it. The disagreement grew to 0.261 ns; the
cause is the same open item as in flat-4. ``make flat-timing`` now writes
the worst paths of each clock beside its log (``paths_MODE_CORNER.rpt``).

The top's sign-off on this database, top-signoff-5 (``signoff run
signoff/chlorite_btp.toml -j 11``, not recorded; the partition's run is
part-signoff-9):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 229 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=1.0894e+06 wire_length_um=4.4532e+06 power_mw=222.07 period_ns=7.41 setup_slack_ns=0.12066 hold_slack_ns=0.035776 timed_endpoints=31674 exceptions=20 excepted_endpoints=4112
   SIGNOFF PASS chlorite_btp: 31 passed; not applicable: frozen, rebuilt, faults

Every check passed, and the figures lie within 2% of release-1's rows in
``runs/signoff.csv``. The run was made in the working folder, so ``lock``
compared the locked limits and passed. This is the first SIGNOFF PASS of
the top; it rests on the build that release-1 left, with the route ECO
stages run again, and a clean ``make signoff`` at this flow has not been
run.

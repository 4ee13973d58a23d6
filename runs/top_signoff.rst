chlorite_btp to GDS and its first sign-off run
==============================================

Detailed routing to GDS (top-route-3)
-------------------------------------

Run top-route-3 (commit f49451f) restarted the top from top-route-2's clock
tree database, with two changes at global route.

Every marker that top-route-2's router had left lay within 50 um of the
lower-west SRAM's back edge (``u_weight_store.u_ram1_low``), where the macro
overhangs the spine and abuts ``u_part1``. The SRAM's supply pins are Metal4
stripes that run to both of its horizontal edges, and the router ended
Metal4 wires and via landings 0.145 um inside them:

.. code-block:: text

   violation type: Short
     srcs: net:net18932 net:VDD
     bbox = (1779.2600, 1001.7000) - (1779.4600, 1001.8450) on Layer Metal4

``flow/chlorite_btp/sram_edges.tcl`` now puts a 1 um Metal4 obstruction
along every SRAM back edge. Global-route antenna repair also keeps a 30%
ratio margin (``route.tcl``), since top-route-2 had found 107 violations
after its first detailed route.

================================= ============== ============== =========== =========
Step                              top-route-2    top-route-3    Diodes (3)  Time (3)
================================= ============== ============== =========== =========
global route, setup / hold (ns)   0.00 / +0.04   +0.01 / +0.04  17          7 min
first detailed route, markers     4              0              -           23 min
antenna rounds after routing      107, 17, 5,    116, 36, 9,    173, 52,    49 min
                                  5, ...         1, 0           16, 1
markers after the last round      14 (running)   0              -           -
================================= ============== ============== =========== =========

The route stage now ends with ``flow/tech/eco_drc.tcl``, a metal-only ECO of
any markers that the router leaves. On top-route-3 it found none and left
the database as it was. The GDS merge first stopped because the partition's
GDS was not among its inputs (``LEF Cell 'cov_partition' has no matching
GDS/OAS cell``); the final stage now passes the routed partition's GDS, and
its content enters the stage's hash.

First sign-off run of the top (top-signoff-1)
---------------------------------------------

``signoff run signoff/chlorite_btp.toml`` on top-route-3's database, every
check but ``drc``, ``bench``, ``coverage`` and ``mutants`` (run separately,
``-j 6``, configuration of commit 5450418). Most FAIL lines were the pending
rows written before the top had a database ("nothing fails under the pending
row"); the checks that found something:

============ ==================================================================
Check        Finding
============ ==================================================================
slack        setup -0.430 ns at the slow corner, 99 endpoints, TNS -14.75 ns,
             worst ``u_track.hub_valid`` to ``u_track.u_normalize.input_data``;
             hold -0.010 ns at the slow corner (``u_part1/pwr_data[24]`` to
             ``u_spine1``) and -0.005 ns at the fast (weight generator to SRAM
             ``A_DIN[0]``)
electrical   52 pins over their slew limit at the slow corner (SRAM ``A_REN``
             1.334 ns against 0.595), 32 pins over the capacitance limit
             (``u_spine3/hub_pwr_data[24]`` Q 498 fF against 300)
clocks       clock-pin slew 286.5 ps at the typical corner against 150, on two
             flops at the end of a 600 um tree net
ir           VDD drop 3.37%, VSS 2.83% (limit 1.0%), over the snapshot band of
             the arm
crossings    reset scheme of ``rst_core_n``: the core reset flag took the raw
             pin as its asynchronous set
structure    the top's lockup latch ``scan_lockup_register_3`` not listed
equiv, rtl   scan not listed as inserted, so the scan flops' next states and
             ``scan_out`` differed from the synthesized netlist and the RTL
levels       the partition's PASS predates the RTL change of commit dd20e36
============ ==================================================================

Sign-off's slow-corner extraction carries 12% more capacitance than nominal
and its fast one 12% less (``C_UNIT`` 1.12 and 0.88 pF in its SPEF files),
while the flow had estimated and extracted every corner at nominal. The
flow's own final report read setup +0.05 ns on the same database. The same
net shows it: ``u_track.hub_valid`` carries 293 fF nominal and 336 fF at
sign-off's slow corner, over the flop's 300 fF limit.

What changed for the next run (commits dd20e36, 01457d1, 025758c):

- RTL: the core reset flag is set by the synchronized reset, which asserts
  with the pin, so its flop is no longer a first synchronizer stage
  (runs/rtl_freeze.rst).
- Wire RC for each corner (``flow/chlorite_btp/rc_corners.tcl``): the
  platform's values with capacitance scaled by 1.12 at the slow corner and
  0.88 at the fast one. Slew and capacitance margins of 20% and 15%.
- A buffer beside every SRAM input driven from more than 300 um, as in the
  partition.
- The Metal5 keep-out that clears the snapshot pins' escape also kept the
  rail-to-TopMetal1 via stacks out of the whole band across the arm (no
  Via1 to TopVia1 between y = 1,300 and 1,500 um west of the spine), so the
  rails there were fed from the spine. It now covers the pins' first 60 um.
- ``repair_clock_nets -max_wire_length 300`` after the tree; hold margin
  0.08 ns.
- The spine flops, FIRM for global placement, are ordinary placed cells from
  repair on, since an upsized FIRM flop overlapped its abutting neighbour
  (DPL-0033).
- ``[[inserted]]`` scan and ``[[allow]]`` for the top's lockup latch in the
  sign-off configuration.

Project checks on top-route-3
-----------------------------

Scan flush on the final netlists (``make scan-flush-chlorite_btp``):

.. code-block:: text

   scan_flush: PASS, 4 chains of 3579, 3579, 3579, 3667 flops

Structural proof of the partitions' ``scan_out`` false path on the final
database (``PROVE_TOP_ODB=... make prove-scan-out``, the database that
top-signoff-1 read): PASS, every partition ``scan_out`` reaches only the next
partition's scan input or a top scan input, through diodes and repeaters.

Flat timing (``make flat-timing``), worst slack in ns by capture clock, the
partitions' netlists and parasitics read under each instance, against the
same top timed on the partitions' Liberty views. Run flat-1 read the flow's
nominal SPEF of both levels, run flat-2 sign-off's extraction of each corner:

=================== ========= ========= ========= ========= ======================
Mode, corner, clock flat-1    flat-2    flat-2    views     Note
                    setup     setup     hold      hold
=================== ========= ========= ========= ========= ======================
func slow clk_core  +0.054    -0.430    +0.147    -0.010    views' hold pessimistic
func fast clk_core  +1.394    +1.406    -0.005    -0.005    top-only path
func slow clk_reg   +4.973    +4.800    +0.247    +0.247
shift slow clk_core +6.035    +5.851    +0.147    -0.010
shift fast clk_core +7.642    +7.750    -0.005    -0.005
=================== ========= ========= ========= ========= ======================

With sign-off's parasitics, flat setup equals sign-off's (-0.430 ns). The
slow-corner hold miss on the path out of ``u_part1`` is the partition view's:
timed through the partition's netlist the path holds by +0.147 ns. The
fast-corner miss is on a top-only path and reads the same both ways.
The flat timing script now reads sign-off's extraction of each corner.

Strict antenna check of the GDS (``make strict-antenna-chlorite_btp``, about
20 minutes on one core): 60 markers, 52 of them within 1.1 times the rule's
ratio of 200 (at most 214.5), and one net over it, a gate inside ``u_part2``
beside its port edge at (1412.4, 2405.0), ratio 408 from Metal4 up, reached
by a top wire whose partition diode only a higher metal joins. The routed
partition alone gives no marker.

The kit's DRC deck through sign-off (run top-drc-1, ``signoff run
signoff/chlorite_btp.toml --only drc``, 47 minutes on 4 cores) passed on
top-route-3's GDS; its only failing item was the pending row written before
the top had a GDS. It checks the partitions and SRAMs as black boxes and
notes that density was not checked. One of its intermediate reports held a
Metal4 minimum-area marker (M4.d, 0.114 um2) at (1801.8, 524.6), a via
landing of ``u_part1`` beside its port edge whose via cells the black box
leaves out; it did not reach the verdict.

Second routed run (top-route-4)
-------------------------------

Run top-route-4 (commits 01457d1 to 2972055) reran the top from synthesis
with the changes above. Two stages stopped on the way and were mended:

- the place stage stopped on an upsized FIRM spine flop overlapping its
  neighbour (DPL-0033), so the spine flops are placed cells from repair on
  (025758c);
- the global-route stage stopped on three long-wire buffers that repair had
  put on ``u_part2``'s west edge, beyond the legalizer's window (DPL-0036),
  so that legalization searches the whole die and lists the cells off the
  rows (2972055).

============================ ============ ============ ============
Stage (slow corner, scaled)  Setup (ns)   Hold (ns)    Notes
============================ ============ ============ ============
placement                    +0.28        -            1,059 spine flops freed
clock tree                   +0.05        +0.07        44 long clock nets, 80 buffers
global route                 0.00         +0.06        no overflow; 71 SRAM inputs buffered
============================ ============ ============ ============

Detailed routing took 47 minutes to one marker, against 23 to none in
top-route-3: the new buffers crowd the spine where the SRAM rows overhang
it, and the last markers stayed at the west ends of the two western SRAMs
(``u_ram1_low`` and ``u_ram0_low``).

Antenna repair after routing then ran five rounds, finding 105, 39, 11, 5
and 2 nets and adding 144, 59, 14, 6 and 5 diodes; one net
(``spine_diag_max[86]``) was left. The route stage took 97 minutes in all.
The route ECO (``flow/tech/eco_drc.tcl``) rerouted the net of the router's
one remaining marker, a Metal5 short to VSS at (2723.7, 1000.2) beside
``u_ram1_high``'s back edge, and its antenna repair cleared the last antenna
net, but the marker stayed, so the ECO kept the routed database as it was.
Fill, the final report and the GDS followed. The flow's own final report,
on its nominal extraction, read setup -0.17 ns.

Second sign-off run (top-signoff-2)
-----------------------------------

``signoff run signoff/chlorite_btp.toml -j 11``, the whole run, on
top-route-4's database (commit f871fff), 55 minutes, drc (45 minutes) and
lvs passing. Its verdict was SIGNOFF FAIL: besides the open checks below,
the pending rows written after top-signoff-1 for equiv, rtl, structure,
crossings, ir and levels now had nothing under them, and were removed. Static
drop 0.36%, power 226 mW, worst hold +0.013 ns. Checks that passed this time and
failed in top-signoff-1: crossings, structure, equiv, rtl, ir, routing,
gatesim, power, macros and grid, besides bench, coverage and mutants. What
stays open:

============ ==================================================================
Check        Finding
============ ==================================================================
slack        setup -0.595 ns at the slow corner, 17 of 14,807 endpoints, TNS
             -4.25 ns, all from ``u_track.hub_valid``, whose
             ``sg13g2_sdfrbpq_1`` drives 0.24 pF at 1.22 ns of slew; hold met
             in every mode and corner
electrical   6 SRAM data pins over their slew limit at the slow corner
             (``u_ram1_low/A_DIN[53]`` 0.664 ns against 0.595), 15 pins over
             300 fF (``u_spine3/hub_pwr_data[12]`` Q 370 fF)
clocks       clock-pin slew 163.2 ps at the typical corner against 150, on 3 of
             6,993 pins
antenna      ``spine_diag_max[86]``, Metal2 ratio 428 against 200
============ ==================================================================

Project checks on top-route-4's final database: the scan flush passed on all
four chains (3,579, 3,579, 3,579 and 3,667 flops); the stage margins met
through global route and missed at detailed route (-0.172 ns nominal against
0.00); the layout measures passed, with the plain channel between
``u_part2`` and ``u_part3`` at 37.80 um.

The clock measures show a change from top-route-2: the partitions' flops now
land 0.48 to 1.59 ns after the top's register mean at the slow corner (0.21 to
0.81 ns at the fast), against 0.08 to 0.19 ns before. The likely cause,
not yet confirmed on the database, is ``repair_clock_nets``: it buffered 44
long clock nets after the tree, which may include the nets to the
partitions' clock pins, and so take back part of the early drive that the
tree gives each partition for its insertion delay. The next run should leave
those nets out of that repair. Sign-off's port-clock items and hold passed
with it.

Flat timing of top-route-4 (run flat-3, sign-off's extraction of both
levels), worst slack in ns:

=================== ========= ========= ========= =========
Mode, corner, clock flat      flat      views     views
                    setup     hold      setup     hold
=================== ========= ========= ========= =========
func slow clk_core  -0.595    -0.108    -0.595    +0.126
func fast clk_core  +1.209    -0.119    +1.484    +0.013
func slow clk_reg   +4.609    +0.349    +3.141    +0.349
shift slow clk_core +5.336    -0.108    +5.775    +0.125
shift fast clk_core +7.506    -0.119    +7.695    +0.013
=================== ========= ========= ========= =========

Setup agrees with sign-off. Hold does not: timed through the partitions'
netlists, clk_core misses hold by up to 0.119 ns, where the partitions'
Liberty views, which sign-off reads, show +0.013 ns. This fits the later
partition clocks above; the failing paths were not yet read when this was
written. It is listed in ``signoff/pending`` as the project's own open item ``project:flat-timing``.

Strict antenna check of top-route-4's GDS (``make
strict-antenna-chlorite_btp``): 154 markers, 88 within 1.1 times the rule's
ratio of 200, and 66 beyond it on 14 gate shapes, about seven nets: the
top's ``spine_diag_max[86]`` at ``u_sequencer.diag_hub[86]`` (ratio 432,
the net that sign-off's ``antenna`` check also reports), five gates inside
``u_part0`` and one inside ``u_part1`` beside their port edges (ratios 228
to 241), reached by top wires whose partition diodes only a higher metal
joins. top-route-3 had one such net. The diodes at the partitions' inputs
need a join on the lowest layer, which the flow does not yet enforce.

Integration notes
=================

Chlorite-BTP is delivered as one hard block, ``chlorite_btp``, an L-shaped
layout that holds four ``cov_partition`` instances and four weight-store SRAMs.
The beam-steering controller goes in the notch at its northeast corner. These
notes give what you need to place, power, connect and time the block in the
terminal ASIC. The ports, registers and result words are in the interface
document, and the structure behind the floorplan and clocks is in the plan.

The delivered layout is release-19's: ``make signoff SIGNOFF_RELEASE=1``
from a clean clone of commit 065ade8. Both levels gave SIGNOFF PASS, and
SIGNOFF PASS again with the release bars: the partition in part-signoff-26
and part-signoff-27, the top in top-signoff-23 and top-signoff-24. It
differs from the earlier release-17 (5f86a31) only in the top's Metal5
power straps (under Power). Every figure below is release-19's unless it
names another run, and the hand-off views and their timing table come from
that layout (run handoff-10, under Hand-off views).

Outline and notch
-----------------

All coordinates are in um, from the block's lower-left corner, and were
read from release-17's final database of the top; release-19 has the same
floorplan (its notch, read by ``make notch-clear``, and its die and core
areas are the same).

=========================== ======================================================
Item                        Value
=========================== ======================================================
bounding box                3,223.20 x 3,821.58
core area                   (4.80, 3.78) to (3,218.40, 3,817.80)
notch                       (1,743.20, 1,787.94) to (3,223.20, 3,821.58), 1,480.00 x 2,033.64
block area (the L)          9,307,929 um2
row height, site width      3.78, 0.48
=========================== ======================================================

The floorplan blocks the notch for placement and on every routing layer
from Metal1 to TopMetal2, and the abstract leaves it free on every layer.
The notch's south edge (``y`` = 1,787.94) and west edge (``x`` = 1,743.20)
are the block's inner edges, where the result and register pins sit.

Release-19's GDS, as release-17's, is not quite free along the notch's
south edge. The row under that edge runs on east of the notch's corner,
and its cells' edge
shapes, drawn past the cell outline as the library draws them for abutment,
reach into the notch from ``x`` 1,743.20 to 3,218.40: the ``VSS`` rail on
Metal1 up to ``y`` 1,788.16 (0.22 um into the notch), pSD up to 1,788.12,
Activ up to 1,788.09 and contacts up to 1,788.02. The abstract does not
show them. Keep the controller's shapes on those layers their spacing away
from that strip. No other shape of the block lies in the notch, apart from
the boundary layer (``prBoundary``, 189/4), whose one rectangle covers the
whole bounding box. ``make notch-clear``, which reads the merged GDS layer
by layer, lists these shapes and fails on release-19's layout.

Inside the block, the partitions are placed as follows:

========== ========== ============================================
Instance   Placement  Lower-left to upper-right
========== ========== ============================================
u_part0    MY         (4.80, 3.78) to (1,422.72, 1,001.70)
u_part1    R0         (1,800.48, 3.78) to (3,218.40, 1,001.70)
u_part2    MY         (4.80, 1,784.16) to (1,422.72, 2,782.08)
u_part3    MY         (4.80, 2,819.88) to (1,422.72, 3,817.80)
========== ========== ============================================

Pins
----

Every signal pin is a rectangle of minimum area with its outer end on an
edge: 0.72 x 0.20 um on Metal3 and Metal5 (horizontal), 0.20 x 0.72 um on
Metal4 (vertical). Pins of one group sit on every second routing track of
their layer, in the order given.

============================== ======== ======= =============================== ===================================================
Edge                           Layer    Count   Span                            Ports, in order
============================== ======== ======= =============================== ===================================================
west (``x`` = 0)               Metal3   257     ``y`` 1,285.10 to 1,500.34      ``snap_valid``, then ``snap_data`` even bits
west (``x`` = 0)               Metal5   257     ``y`` 1,285.94 to 1,501.18      ``snap_ready``, then ``snap_data`` odd bits
west (``x`` = 0)               Metal3   2       ``y`` 1,173.38 and 1,612.28     ``scan_out[0]`` below, ``scan_out[1]`` above the snapshot pins
notch south (``y`` = 1,787.94) Metal4   67      ``x`` 1,763.42 to 1,834.66      ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``, ``scan_out[2]``
notch west (``x`` = 1,743.20)  Metal3   78      ``y`` 1,808.00 to 1,879.60      ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_out[3]``
north (``y`` = 3,821.58)       Metal4   2       ``x`` 1,582.46 to 1,583.62      ``clk_core``, ``rst_core_n``
south (``y`` = 0)              Metal4   6       ``x`` 1,580.54 to 1,585.54      ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[3]``
============================== ======== ======= =============================== ===================================================

Bits run upwards on vertical edges and eastwards on horizontal ones. The
snapshot pins alternate between the two layers, so that each layer carries a
pin on every second track. The block's Metal5 grid has no strap over the
first 60 um in front of them, where their Metal5 wires leave eastwards. The result
and register pins start 20 um from the notch's inner corner, and
``scan_out[2]`` and ``scan_out[3]`` sit 18 tracks beyond the last result and
register pin.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
Its supply pins are horizontal TopMetal2 straps, 5.0 um wide, alternating
``VDD`` and ``VSS`` every 37.8 um (every 75.6 um for one net). There are 50
``VDD`` and 51 ``VSS`` straps. Below the notch each strap spans the core
width, ``x`` 4.80 to 3,218.40, and above the notch's south edge it stops at
``x`` 1,741.20, 2 um short of the notch. TopMetal2 is the kit's top layer, so
join the chip grid to both ends of every strap: on the block's west edge, on
its east edge below the notch, and on the notch's west edge above it.

Under the straps the block's grid is:

============ ====================================================================
Layer        Use
============ ====================================================================
TopMetal2    supply pins, 5.0 um straps every 37.8 um
TopMetal1    vertical straps, 2.2 um every 75.6 um per net, and the partitions' supply pins
Metal5       straps, 2.0 um every 75.6 um in the top's cell areas, each halfway between a VDD rail and the VSS rail above it; every 11.34 um over the weight-store SRAMs
Metal1       standard-cell rails
============ ====================================================================

Each partition joins the top's TopMetal2 straps through its own TopMetal1
supply pins (2.2 um vertical straps, 18 ``VDD`` and 19 ``VSS``). The static
drop limit of 2.5% is shared as 1.0% at the top and 1.5% inside each
partition, so the chip grid's own drop must be counted on top of these.
Sign-off's static drop, with ideal supplies on the supply pins:

============== ================================ ================================
Level          ``VDD``                          ``VSS``
============== ================================ ================================
chlorite_btp   0.420% (5.04 mV, ``wire30790``)  0.328% (3.93 mV, ``place20276``)
cov_partition  0.099% (1.18 mV, ``clkload1``)   0.091% (1.09 mV, a clock buffer)
============== ================================ ================================

The top's worst figure, on ``VDD``, is 42% of its share. The worst ``VSS``
figure sits at (2,254.53, 1,787.73), on the row under the notch's south edge
named under Outline and notch: the grid has no ``VSS`` rail along that
row's top edge east of the notch's corner, so its cells reach ``VSS``
through their own abutting rails. That row read 0.882% in release-17, where
the clock tree's first buffers stood on it, so the figure depends on the
placement. Budget the chip's drop against 0.420% at the top for this
layout.

The block's workload power is 221.1 mW at the typical corner (``power_mw``
of top-signoff-23). Sign-off counts each partition with its own run's
figure, 35.8 mW on the same workload (part-signoff-26), so the four
partitions take 143.0 mW of it and the top's own cells and weight-store
SRAMs the other 78.1 mW.

Keep-outs
---------

The abstract obstructs the whole L on Metal1 to TopMetal2, so the chip can
route neither signals nor its grid over the block. Reach the supply pins at
the strap ends and the signal pins from outside the L. The notch is free on
every layer for the beam-steering controller, except for the strip along its
south edge given under Outline and notch. The controller meets the result and
register pins at the notch's inner edges, on Metal4 along the south edge and
Metal3 along the west edge.

Clocks and resets
-----------------

============== =========== =========================== ==================================================
Port           Period      Pin                         Notes
============== =========== =========================== ==================================================
``clk_core``   7.41 ns     north edge, over the spine  Everything but the register-port handshake
``clk_reg``    20 ns       notch west edge             Asynchronous to ``clk_core``
``rst_core_n`` none        north edge, by ``clk_core`` Asserts asynchronously, released through a two-flop synchronizer on ``clk_core``
``rst_reg_n``  none        notch west edge             Asserts asynchronously, released through a two-flop synchronizer on ``clk_reg``
============== =========== =========================== ==================================================

``clk_core`` runs down the spine to the top's registers, and each partition
gets its own buffer chain that places its flops at the top registers' mean
arrival. On release-19's layout the ``clk_core`` register nearest that mean
is reached 3.82 ns (early) to 4.22 ns (late) after the pin at the slow
corner and 1.67 to 1.85 ns at the fast one, as the hand-off SDC states
(handoff-10); they rest on the partitions' timing views, as sign-off's
figures do. The two clocks need no phase or frequency relation, and the two
resets need no sequencing. While the core is in reset, ``snap_ready``
and ``res_valid`` are low and a register request waits without ``reg_ack``.

Port budgets
------------

Each budget is the time that your side takes, counted from a clock edge at
the mean clock arrival of the block's registers: up to the pin for an input,
and from the pin for an output. Inputs must be driven by a cell no weaker
than ``sg13g2_buf_2``.

=========================== ============ ======== ============================ =========
Ports                       Clock        Mode     Input and output delay (max) Load
=========================== ============ ======== ============================ =========
``snap_*``                  ``clk_core`` func     4.1 ns                       20 fF
``res_*``                   ``clk_core`` func     2.6 ns                       10 fF
``reg_*``                   ``clk_reg``  func     9.0 ns                       10 fF
``scan_*``                  ``clk_core`` both     5.0 ns                       10 fF
every functional port       both         shift    5.0 ns                       as above
=========================== ============ ======== ============================ =========

Every minimum delay is 0. The resets are bounded to one period of their own
clock from the pin (7.41 ns and 20 ns, 20 ns for both in shift) and have no
hold check.

The hand-off SDC writes each budget as a plain number for one corner. It is
the budget plus the clock arrival at the register nearest the mean, late
arrival for ``-max`` and early for ``-min``, added on inputs and subtracted on
outputs. The first lines of each file name that register and give its
arrivals. For release-19's partition (handoff-10), for example:

======== =========================================== ========= =========
Corner   Reference register                          Early     Late
======== =========================================== ========= =========
slow     ``u_power.weights[38]$_DFF_P_``             1.7270 ns 1.9088 ns
typical  ``u_accumulation.increment_i[16]$_DFF_P_``  1.0911 ns 1.2059 ns
fast     ``u_power.captured[24]$_DFFE_PP_``          0.7351 ns 0.8125 ns
======== =========================================== ========= =========

Scan and test mode
------------------

The block has four scan chains. Chain ``k`` runs from ``scan_in[k]`` through
chain ``k`` of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``, then
through the top's own segment ``k``, and ends in a top-level flop beside
``scan_out[k]``. Every partition chain ends in a lockup latch. The top's
segment 3 enters the ``clk_reg`` flops through a lockup latch on the top's
``clk_core`` (``scan_lockup_crossing_3``) and passes on to its core flops
through a lockup latch on ``clk_reg`` (``scan_lockup_register_3``). Both
latches are open on the low phase, so neither adds a shift cycle.

========= =================== ================== ===========
Chain     Partition chains    Length (flops)     ``scan_out``
========= =================== ================== ===========
0         4 x 463             3,579              west edge
1         4 x 463             3,579              west edge
2         4 x 463             3,579              notch south edge
3         4 x 464             3,667              notch west edge
========= =================== ================== ===========

The lengths were measured by ``make scan-flush-chlorite_btp`` on release-19's
final netlist, which shifted a pattern through every chain.

========== =========== ============= ==========================================
Mode       ``scan_en`` ``test_mode`` Clocks
========== =========== ============= ==========================================
functional 0           0             ``clk_core`` 7.41 ns, ``clk_reg`` 20 ns
scan shift 1           1             both 20 ns from one tester clock, in phase
========== =========== ============= ==========================================

``test_mode`` forces every clock gate open and bypasses both reset
synchronizers, so hold both resets inactive while you shift.

Hand-off views
--------------

Run the flow and sign-off of both levels first (``make signoff``), then::

    make handoff

It reads each level's final database and its last sign-off run as they
stand, runs no flow stage, and writes every view into
``build/handoff/LEVEL/``. A missing input fails the step that reads it. The
partition's views come first, because the top's read them. Nothing in
``build/`` is committed.

================================ ====================================================================
File                             Made by
================================ ====================================================================
``gds/LEVEL.gds``                A copy of the flow's ``6_final.gds``. The top's already merges the
                                 partitions' and the SRAMs' layouts.
``lef/LEVEL.lef``                Partition: the abstract that ``views-cov_partition`` writes, with
                                 TopMetal1 open between its supply pins and the antenna areas of its
                                 pins. Top: ``scripts/handoff_layout.tcl``, from
                                 ``write_abstract_lef -bloat_occupied_layers``, with the notch cut
                                 out of every obstruction, the L on the ``OVERLAP`` layer and the
                                 antenna areas of its pins, then read back and held to the notch.
``lib/LEVEL_CORNER.lib``         ``write_timing_model``, one corner a session, from the functional
                                 SDC without ``set_driving_cell``, written at seven input slews
                                 (0.01 to 1.6 ns) and joined by ``flow/tech/join_views.py`` into
                                 one view whose input setup and hold constraints are tables over
                                 the input's slew, each with the shift that the SDC's 5% derates
                                 give it (``write_timing_model`` alone gives scalars at one slew,
                                 without derates). Partition: the views that
                                 ``views-cov_partition`` writes from the flow's final SDC and
                                 extraction, on which the top was built and signed off. Top:
                                 ``scripts/handoff_liberty.tcl`` through
                                 ``flow/tech/slew_views.tcl``, from the resolved SDC on
                                 sign-off's parasitics.
``verilog/LEVEL.v``              ``write_verilog`` without the cells that have no signal pin
                                 (fill, taps). Antenna diodes stay, since the SPEF names them.
``verilog/LEVEL.pg.v``           ``write_verilog -include_pwr_gnd``, every cell included.
``spef/LEVEL_CORNER.spef``       Copies of the files that the level's sign-off run extracted. The
                                 copy fails unless that run read the same final database.
``sdc/LEVEL.MODE.CORNER.sdc``    ``scripts/handoff_sdc.tcl``: the mode's SDC read on the final
                                 database with sign-off's parasitics and the built tree, written
                                 by ``write_sdc``, with each reference pin replaced by its arrival.
================================ ====================================================================

``LEVEL`` is ``cov_partition`` or ``chlorite_btp``, ``CORNER`` is ``slow``
(1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C), and
``MODE`` is ``func`` or ``shift``. The SDC files read without the sign-off
command's helper file (``/opt/signoff/sdc.tcl``).

Two checks close the run. The first times each level in OpenSTA from the
hand-off netlist, SPEF and SDC alone (the top with the partition's Liberty),
in every mode and corner, fails on any loaded net without parasitics, and
prints the worst setup and hold slack beside sign-off's figures into
``build/handoff/LEVEL/timing.txt``. It fails when a figure differs from
sign-off's by more than 0.01 ns. The second fails when a view is missing or
empty. ``make handoff-bad`` shows it failing on an empty folder.

On release-19's final databases, ``make handoff HANDOFF_THREADS=8`` in the
release clone (run handoff-10, 37 minutes) built every view of both
levels, and each level timed from its views alone gave exactly sign-off's
figures (ns), against part-signoff-27 and top-signoff-24, the release runs
on the same databases:

============= ===== ====== ============ =============== =========== ==============
Level         Mode  Corner Setup, views Setup, sign-off Hold, views Hold, sign-off
============= ===== ====== ============ =============== =========== ==============
cov_partition func  slow   +0.405       +0.405          +0.220      +0.220
cov_partition func  typ    +1.505       +1.505          +0.120      +0.120
cov_partition func  fast   +1.964       +1.964          +0.053      +0.053
cov_partition shift slow   +3.300       +3.300          +0.220      +0.220
cov_partition shift typ    +3.739       +3.739          +0.120      +0.120
cov_partition shift fast   +3.993       +3.993          +0.053      +0.053
chlorite_btp  func  slow   +0.111       +0.111          +0.089      +0.089
chlorite_btp  func  typ    +0.919       +0.919          +0.043      +0.043
chlorite_btp  func  fast   +1.364       +1.364          +0.014      +0.014
chlorite_btp  shift slow   +0.000       +0.000          +0.089      +0.089
chlorite_btp  shift typ    +0.000       +0.000          +0.043      +0.043
chlorite_btp  shift fast   +0.000       +0.000          +0.014      +0.014
============= ===== ====== ============ =============== =========== ==============

The top's shift-mode setup of 0.000 ns is latch time borrowing between
``u_part3``'s lockup latch and the top's crossing latch, open on the same
phase, not a path at its limit (the README lists it).

The top's figures rest on the partition's timing views, as sign-off's do.

Limits
------

- Sign-off times the top with the partitions as their timing views, not
  flat, so every top figure on a path that enters a partition is an estimate.
  ``make flat-timing`` times the top flat and holds it to the views within
  0.10 ns. On release-19 it passed (flat-19): every figure lies within
  0.061 ns of the views', and the worst hold is +0.012 ns flat and
  +0.013 ns on the views at the fast corner.
  A path under ``set_max_delay -ignore_clock_latency`` that starts inside
  a partition cannot be timed alike on the views, whose output arcs from
  the clock pin hold the partition's inner clock insertion; the design has
  none, since scan chain 3 crosses into clk_reg from a top-level lockup
  latch, and flat timing would show a new one.
- The partition's timing views are written from the flow's own extraction
  with its capacitance scaled as sign-off scales it (1.12 at the slow
  corner, 0.88 at the fast one), one corner to a session.
- The resolved SDC numbers hold for this layout and one corner each. A new
  clock tree or new parasitics moves the reference register's arrival, so
  make them again with the layout.
- The timing views hold timing only, with no power data.
- The partition's abstract states the gate area behind each input pin and,
  on each pin, only the diffusion that the partition's own wire joins to
  the pin on the pin's layer or below. Every signal port of the partition
  has a diode beside it. In release-19's abstract (handoff-10), as in
  release-17's, 140 of the 141 non-clock inputs carry diffusion (not
  ``swp_exponent[0]``), and 135 of the 139 outputs (not ``diag_max[13]``, ``diag_max[17]``, ``row_data[19]`` and
  ``row_data[29]``). A partition's own wire joined to a pin is in no
  abstract, since OpenROAD's antenna check does not read a pin's metal
  area. The strict antenna check, a copy of the kit's deck that counts a
  diode only from the layer that joins it, run on each level's GDS, finds
  0 markers on release-19 at both levels; it stands in for sign-off's
  antenna check, which reads each partition through its abstract
  (``project:strict-antenna``, a ``tool:`` row).
- The top's own abstract (handoff-10) states no diffusion on 43 of its 103
  outputs: ``res_valid``, 39 of the ``res_data`` bits, ``reg_ack`` and
  ``reg_rdata[11]`` and ``[13]`` (release-17's, handoff-9: 45). The top
  joins their drivers to the pin only above the pin's layer. The chip's antenna repair sees those
  nets as driven without diffusion, which is the safe side; a gate of the
  beam-steering controller on such a net still sees the top's own wire on
  the pin's layer, which no abstract states.
- The SRAM timing comes from the kit's slow, typical and fast Liberty files,
  as the generated platform holds them. The platform's copy of the
  single-port SRAM gives its output load limit as ``"6.4e-14"`` against a
  unit of picofarads, where the kit's own file gives 0.064, so the flow and
  sign-off read a mended copy. The hand-off timing reads the platform's file,
  in which only that limit differs, and no slack depends on it.

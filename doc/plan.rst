Chlorite-BTP plan
=================

Chlorite-BTP is the beam acquisition and tracking processor of a phased-array
satellite terminal. It forms the 32 x 32 element-space covariance over a dwell
of 128 snapshots, scans a 256-beam grid on the frozen covariance, and tracks the
dominant source by power iteration. It is built in IHP SG13G2 at 135 MHz as a top
level, ``chlorite_btp``, with four identical hardened covariance partitions,
``cov_partition``. What you see at its ports and registers, and the arithmetic of
every result, are in the interface document. This document gives the structure,
the schedules, the budgets and the floorplan behind them.

Units
-----

Partition ``cov_partition`` (instances ``u_part0`` to ``u_part3``, partition ``p``
holding rows ``8p`` to ``8p + 7``):

======================= ========================================================================
Unit                    Function
======================= ========================================================================
accumulation lane       One read-modify-write of one complex entry per cycle into the half that
                        ``cfg_bank`` selects. The first snapshot of a dwell writes without reading.
covariance bank         Four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros: I0 and Q0 form half 0,
                        I1 and Q1 half 1. Port A reads, port B writes.
diagonal monitor        Running maximum of the eight diagonal entries of the dwell.
block scaler            Rounds each frozen 32-bit component to 12 bits with the group's exponent.
scan array              ``BEAMS`` lanes, each a 12 x 12 complex multiply and a row accumulator.
beam power              One shared multiplier forms ``Re(conj(w) y)`` for each lane at each row end
                        and sums it over the eight rows.
======================= ========================================================================

Top ``chlorite_btp``:

======================= ========================================================================
Unit                    Function
======================= ========================================================================
snapshot buffer         Two 512-bit slots. One streams to the partitions over 256 cycles while
                        the other accepts the next snapshot.
dwell sequencer         Counts snapshots, swaps the halves, computes the exponent, starts beam
                        groups and sweeps, keeps the FIFO reservation and the drop status.
weight generator        ``BEAMS`` phase accumulators, the calibration phase of each element and a
                        sine unit. Writes the next group's weights, or a run's starting vector,
                        into the idle weight-store buffer.
weight store            Four ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros. Two macros form one buffer
                        with a 128-bit word, so the buffers are read and written independently.
reduction and peak      Sums the four partial powers of each beam and tracks the grid's peak.
normalize unit          Squared norm, inverse square root, and one scaling multiply per element.
angle estimator         Calibration removal, phase gradient, 16-step CORDIC.
register port           Request/acknowledge handshake on ``clk_reg``, register file on ``clk_core``.
result FIFO             16 words of 64 bits in front of the result port.
spine                   One pipeline register stage beside each partition, in both directions.
======================= ========================================================================

Data flow and pipeline
----------------------

Accumulation
~~~~~~~~~~~~

The snapshot buffer streams entry ``a = 32r + j`` in cycle ``a`` of a snapshot,
with the column sample ``x(j)`` to every partition and the row sample ``x(8p + r)``
to partition ``p``. Every signal to a partition passes one hub register and one
spine register, so all four partitions run in lockstep. Inside the partition the
entry is registered at the pin, the product ``x(i) conj(x(j))`` is formed in two
stages while port A reads the old value, and the sum is written on port B. An
entry is written about five cycles after it is read. The entries of one snapshot
are distinct and the next read of an entry comes 256 cycles after its write, so
there is no read-after-write hazard and no bypass.

Scan read and row products
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beam group or a sweep reads all 256 entries of the frozen half in consecutive
cycles, each read carrying its half and exponent. Counted from the cycle in which
the address is at the partition pins:

======= ===================================================================
Cycle   Step
======= ===================================================================
0       address at the pin, captured by the input register
1       RAM address (the RAM captures at the end of the cycle)
2       RAM output (about 5.4 ns at the slow corner), captured by the output register
3       block scaler
4       first multiply stage (weights arrive at the pin in cycle 3)
5       second multiply stage
6       row accumulate
7       port register
8       ``row_valid`` and ``row_data`` at the pin
======= ===================================================================

The beam-power multiplier works through the lanes one after another at each row
end, so the partial powers leave the partition 12 to 11 + ``BEAMS`` cycles after
the last address of a group. Each RAM output is registered directly, without a
mux, because the clock-to-output delay leaves under 2 ns of the period.

Weight store schedule
~~~~~~~~~~~~~~~~~~~~~

Each buffer is a pair of single-port 64 x 64 macros. A buffer is either read
every cycle (the broadcast) or written (the weight generator, the row products or
the normalized vector), never both in one cycle. Word ``j`` of a grid buffer
holds the ``BEAMS`` weights of element ``j``, 24 bits each. In a tracking run, row
product ``y(i)`` is 60 bits and goes to the low macro at address ``i`` when
``floor(i / 8)`` is even and to the high macro otherwise.

In a grid, group ``g`` is broadcast from buffer ``g mod 2`` while the weight
generator writes group ``g + 1`` into the other buffer. The generator forms one
weight a cycle, so the 32 words take ``32 BEAMS`` cycles and 5 of pipeline (165
at ``BEAMS`` = 5), well inside the 256 cycles of a group, and the groups follow
each other without a gap.

In a tracking run one buffer holds the vector (V) and the other the row products
(Y) for the whole run. With ``P`` the cycle in which address 0 of a sweep is at
the partition pins:

=================== =============================================================================
Cycles              Weight store access
=================== =============================================================================
P + 2 + i           pass 1: ``v(i)`` leaves the normalize unit onto the broadcast and is written
                    into V at address ``i`` (sweep 1 reads V instead, after the weight generator
                    has written the steering vector)
P + 32 ... P + 255  passes 2 to 8 read V, except ``v(0)`` and ``v(1)``, which are served from two
                    registers loaded in pass 1, so the first read of pass 2 follows the last
                    write of pass 1
P + 41 + 32 r       the four row products of row ``r`` arrive at the hub; two are written into Y
                    at once, one per macro, and the other two one cycle later from a holding
                    register; all four also enter the squarer, one every second cycle
after the sweep     the normalize unit reads ``y(0)`` to ``y(31)`` back from Y, one a cycle
=================== =============================================================================

Power iteration budget
~~~~~~~~~~~~~~~~~~~~~~

The bound is 330 cycles from the first covariance read of one sweep to the first
read of the next. The sweep itself is 256 reads, which leaves 74 cycles.

=============================================================== ======
Segment                                                         Cycles
=============================================================== ======
last read to last row product at the partition pin              7
partition pin to hub (spine register, hub register)             2
square the last row's four products and add them into N         12
inverse square root (seed and two Newton-Raphson steps)         24
read back ``y(0)``, scale multiply, round                       5
hub to the partition multiplier (hub, spine, input register)    3
next sweep's first read ahead of ``v(0)`` (RAM, output, scaler) -3
total beyond the sweep                                          50
=============================================================== ======

A sweep therefore repeats every 306 cycles, with 24 cycles of margin. None of
the loop can be absorbed by more pipelining, because each stage waits for the
last product of the previous sweep.

The squarer squares one part of a row product per cycle, the in-phase part and
then the quadrature part, and the four products of a row take eight cycles.
Because the rows arrive 32 cycles apart, only the last row's four extra cycles
enter the loop. A squarer for both parts at once would take about 3,300 more
cells to save them.

The inverse square root registers its table seed, and then takes seven multiplies
of three cycles each: the partial products, the carry out of the low 14 bits, and
the upper 18 bits. The 32-bit carry of each product would otherwise take about 32
gate levels in one cycle. The scaler, the beam-power reduction and the CORDIC
split their adds in the same way, outside the loop or without adding cycles, as
described under `Pipeline depth`_.

Pipeline depth
~~~~~~~~~~~~~~

Each stage of the tracking arithmetic and of the beam-power reduction is held to
about 25 gate levels. Synthesis maps an adder whose result is not critical to the
whole design as a ripple carry, about one gate level per bit, so a wide add is
split at a register rather than left to a fast adder structure.

===================== ========================================================== ======================
Unit                  Split                                                      Cycles added
===================== ========================================================== ======================
vector scaler         46-bit rounding add: the low 23 bits, and the high 23 bits none
                      for both values of their carry, chosen in the shift stage
beam-power reduction  48-bit sum in 16-bit thirds: the low and the high third      none
                      (for both carries) in the first stage, the middle third in
                      the second
inverse square root   seed registered; each product resolved as the carry out    8, in the loop
                      of its low 14 bits and then its upper 18 bits
CORDIC                terms summed in carry-save form; x and y added in five     73 from the last
                      6-bit parts, one a cycle, lowest first                     term to the angle
===================== ========================================================== ======================

The CORDIC's extra cycles lie outside the loop, since the next vector comes at
least 256 cycles later.

Sizes
-----

A dwell is ``256 L`` cycles for ``L`` snapshots, 32,768 at the default 128. A
grid takes ``256 ceil(256 / BEAMS)`` read cycles (16,384 at ``BEAMS`` = 4), and at
every ``BEAMS`` from 2 to 5 it fits in a dwell: ``grid_cycles x BEAMS`` is at most
66,560. ``BEAMS`` is limited to 5 by the 128-bit weight word (``24 BEAMS`` bits).

Word widths follow from the arithmetic. A covariance component after 128
snapshots is below 2^23, so 32 bits leave room. Row products are 30 bits (a 25-bit
complex product summed over 32 columns), partial powers 46 bits in a 48-bit field,
and the squared norm 66 bits.

============== ================================= ==============================
Level          Planned                           Measured
============== ================================= ==============================
cov_partition  19,000 cells, 4 macros            see ``runs/``
chlorite_btp   14,000 cells, 4 macros            see ``runs/``
============== ================================= ==============================

The top's registers alone (snapshot slots 1,024, result FIFO 1,024, hub and
spine stages about 1,900, calibration 384) suggest nearer 18,000 cells than
14,000.

The planned size of the top's logic is corrected to 40,107 logic cells (all
standard cells less buffers and ties, the synthesis at RTL freeze), against
the 14,000 first planned. Three quarters of them are the tracking loop (the
normalize unit, the angle estimator and the vector scaler), whose multipliers
and wide adds the 330-cycle iteration bound fixes in width, and which the first
estimate sized by their registers alone. The
registers came out as planned (about 6,900 flops). The design is neither
padded nor cut to the first figure.

Clocks, resets and modes
------------------------

============ ========== ========== ===============================================
Clock        Port       Period     Domain
============ ========== ========== ===============================================
clk_core     clk_core   7.41 ns    everything but the register-port handshake
clk_reg      clk_reg    20 ns      register-port handshake, held request, read-data register
============ ========== ========== ===============================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 20 ns in
phase, with ``scan_en`` and ``test_mode`` at 1.

Each reset asserts asynchronously and releases through a two-flop synchronizer
in its own domain, bypassed in test mode. The partitions take the synchronized
core reset.

Register crossing
~~~~~~~~~~~~~~~~~

The crossing is a four-phase level handshake with a two-flop synchronizer in
each direction.

* On ``clk_reg``, the port takes a request when ``reg_req`` is high, the
  crossing is idle and the core is out of reset. It captures ``reg_write``,
  ``reg_addr`` and ``reg_wdata`` into flops without reset, loaded only when it
  issues the inner request, and raises the inner request. The core uses only
  these copies, so a register-port reset in mid-access can neither change nor
  invent a write.
* On ``clk_core``, the synchronized inner request starts the access. Read data
  is held in core flops without reset, and the core raises its acknowledge.
* On ``clk_reg``, the synchronized acknowledge loads the read-data register and
  raises ``reg_ack``. After ``reg_req`` falls, the inner request falls, the core
  drops its acknowledge, and the crossing is idle again once the synchronized
  acknowledge is low.
* The core reset sets a flag in the core that it holds for 8 cycles after the
  reset's release. The flag crosses into ``clk_reg`` through a two-flop
  synchronizer, so both of its edges are synchronized and no ``clk_reg`` flop is
  cleared asynchronously by the core reset. While the synchronized flag is high,
  the port lowers the inner request and waits, unless the acknowledge had
  already been seen, in which case the access completes with its held data.
* The core also keeps a flag that the core reset sets. A request that is still
  high when the core leaves reset is performed only after the core has seen it
  low once, so a request held across a core reset is performed at most once
  more.

Partition ports and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition input is captured in the first flop behind its pin, and every
output comes straight from a flop. The top drives each partition's clock pin
early by the partition's own insertion delay, so the partition's flops and the
top's spine registers see the same clock edge. The period is then shared as 60%
for the top and 40% for the partition:

================ ===================== ==================================================
Direction        Budget in the SDC     Inside the partition
================ ===================== ==================================================
inputs           4.45 ns input delay   pin to the first flop, about 3 ns less setup
outputs          4.45 ns output delay  flop to the pin, about 3 ns
================ ===================== ==================================================

The top's side is a spine register next to the partition's port edge, so its
4.45 ns covers a clock-to-output delay and at most a few hundred micrometres of
buffered wire.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of about 1,480 x 1,000 um, sized at first placement
for 53% utilization (standard cells and macros over the core, after scan, tree
and repair). Growth goes into the width, because the height sets the edge of the
arm. The four macros (702.83 x 136.97 um each) sit in two strips: I0 and Q0 abut
the north edge in R0, I1 and Q1 abut the south edge in MX, so every macro's pins
face the logic band between the strips. The I macros are on the west half and
the Q macros on the east half, so each component's adder and scaler sit between
its two macros, with the complex multipliers in the middle. A placement keep-out
band, free for routing, runs along each macro pin edge. The ports are on the
west edge, at the end of the band.

The partition routes on Metal1 to Metal5. Its grid is Metal1 rails joined
directly to TopMetal1 straps every 75.6 um, which carry the partition's supply
pins, and Metal5 straps over the four SRAMs, across their Metal4 supply pins.

Top
~~~

The top is an L of about 3,240 x 3,520 um with a 1,480 x 2,030 um notch at the
northeast corner for the beam-steering controller.

* The west column holds ``u_part0`` (bottom), the arm, ``u_part2`` and ``u_part3``,
  all in MY so that their port edges face east. The arm is at least 400 um tall,
  touches the west edge and holds the snapshot buffer next to the 514 ``snap_*``
  pins, which sit on Metal3 and Metal5 every second track with no Metal5 strap in
  that band.
* The spine, about 200 um wide, runs the full height east of the column. Every
  partition's port edge faces it, and each partition's spine registers sit in it
  beside the partition.
* ``u_part1`` sits in R0 at the bottom right, with its port edge facing the spine.
* The hub, above ``u_part1`` and taking in the spine at that height, holds the
  weight store (two rows of two macros at its east end, pins facing inward) and
  the rest of the top. The upper SRAM row stands 100 um below the notch, so that
  rows run under the notch's south edge. The result FIFO, the result port and
  the register port sit at the notch's inner corner. The 66 ``res_*`` pins are on
  Metal4 along the notch's south edge and the 77 register pins (``reg_*``,
  ``clk_reg``, ``rst_reg_n``) on Metal3 along its west edge, each band starting
  20 um from the corner, so that no SRAM lies between a pin and its flops.
* The channel between ``u_part2`` and ``u_part3`` is a plain 40 um channel.

The top routes signals up to TopMetal1 and uses TopMetal2 only for power. Its
grid is TopMetal2 straps over TopMetal1, joined to the partitions' TopMetal1
pins, with Metal1 rails and Metal5 straps in its own standard-cell areas and over
the weight-store SRAMs. The static drop limit of 2.5% is split as 1.5% inside a
partition and 1.0% at the top.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the north edge at the head of the spine, and its trunk
runs down the spine. The tree builder clocks the top's registers only, built
for the kit's fanout limit of 8, with ``sg13g2_buf_8`` as the root of each
tree: the builder puts the roots and upper levels at the centroid of their
sinks, the register file's corner by the notch, and ``sg13g2_buf_16`` roots
there took a sixth of that corner's area (runs/closure.rst, release-4 and
cts-probe-2). The weight-store SRAMs hang on the register
tree beside their nearest leaf buffers.

Each partition's clock pin is fed by a buffer chain of its own from the clock
port, down the spine and across to the pin, with a buffer at most every 250 um.
The chain is padded so that the pin's arrival at the slow corner equals the
top registers' mean arrival less the partition's insertion delay, the midpoint
of its timing view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (1.25
and 1.45 ns at the slow corner). The partition's flops are then clocked with the
top's registers on average. The padding buffers go out along one row and back
along the next, and each round of padding is timed on legalized positions,
since buffers stacked on one point and legalized afterwards were scattered in
the spine and came out up to 0.067 ns later than timed (cts-probe-2 against
cts-probe-3).

Skew budget between the partitions and the top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mean arrival at a partition's flops must lie within 0.10 ns of the top
registers' mean at the slow and the fast corner. Two things set the figure.

* The port budgets count from the registers' mean arrival. In flat timing the
  mean takes in the partitions' flops, about four fifths of all registers, so
  an offset ``d`` between the partitions and the top moves every port budget by
  about ``0.8 d`` against the same layout timed on the views. The port paths
  keep at least 0.1 ns of hold slack on the views, which a 0.10 ns offset
  leaves intact.
* A padding buffer adds about 0.12 ns at the slow corner, so the chain can
  place a pin to within half of that, and the partition's own tree spreads its
  flops over 0.2 ns about the midpoint.

Flat timing (``make flat-timing``) must then agree with timing on the views
within 0.10 ns, for the worst setup and hold slack of each clock, in both
modes at both corners.

Partition timing views
^^^^^^^^^^^^^^^^^^^^^^

The top reads each partition as a Liberty view of its final layout, one
corner to a session, written from its final SDC less the port drivers.
OpenSTA's ``write_timing_model`` gives each input's setup and hold
constraint as a scalar, worked out at one input slew and without the SDC's
derates, while the top drives some partition inputs through long wires and
derates the views' clock-to-output arcs but no constraint. Each view is
therefore written at seven input slews from 0.01 to 1.6 ns and joined into
one whose input constraints are tables over the input's slew, with the
shift that the 5% derates give each input's worst setup and hold slack
added (``flow/tech/join_views.py``). The top's timing then reads each
constraint at the slew that it computes on the pin, derated as flat timing
derates it. The views' clock-to-output arcs carry the partition's inner
clock insertion, so a path that ignores clock latency (the crossings'
``set_max_delay -ignore_clock_latency``) reads that insertion as data delay
on the views: pessimistic, by about 1.45 ns at the slow corner.

Test
----

Muxed-D scan with four chains in each partition and four at the top. Top chain
``k`` runs from ``scan_in[k]`` through chain ``k`` of ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3``, then through the top's own segment ``k``, and ends in
a plain top-level flop beside ``scan_out[k]``. Every partition chain ends in a
lockup latch. The top's segments are stitched by location after global
placement. Chains 0 and 1 run west from the spine through the arm and end on
the west edge, below and above the snapshot port. Chains 2 and 3 run east
through the hub and end at the notch's inner corner, beyond the result pins
and the register pins. The ``clk_reg`` flops are at the head of top segment 3, between two
lockup latches: ``scan_lockup_crossing_3`` on the top's ``clk_core`` ahead of
them, so that the chain's crossing into ``clk_reg`` starts at a top-level cell
(flat timing and the partitions' views then time it alike), and
``scan_lockup_register_3`` on ``clk_reg`` before the segment's core flops. Clock gates use the kit's scan-enabled gate cell behind a wrapper, and
``test_mode`` forces them on and bypasses the reset synchronizers.

Setup margins by stage
----------------------

Each stage of the flow must show at least the setup slack below at the slow
corner, on both levels, so that the final extracted timing closes. The margins
come from the estimates that each stage lacks: synthesis sees no wire, placement
sees no clock tree, and global routing reads about 0.6 ns pessimistic against the
extracted result on this kit.

=================== ======================== =========================================
Stage               Least setup slack        Reason
=================== ======================== =========================================
synthesis           +0.75 ns (10%)           wires and scan muxes still to come
floorplan           +0.50 ns                 port buffers in, no placement
global placement    -0.37 ns (5%)            repaired after the tree
clock tree          0.00 ns                  after repair with the propagated clock
global route        -0.20 ns                 estimates read pessimistic here
detailed route      0.00 ns                  extracted, as at sign-off
=================== ======================== =========================================

The synthesis and floorplan figures are estimates. The flow removes the
synthesis buffers at the floorplan and buffers high-fanout nets only at
placement, so the synthesized netlist first loses its synthesis buffers, and
each of these databases is then buffered for fanout, slew and capacitance by ``repair_design`` in a separate
session, without placement and so without wire, and then timed at the slow
corner with the functional constraints over every path group, recovery checks
included.

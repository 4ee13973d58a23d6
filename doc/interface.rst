Chlorite-BTP interface
======================

Chlorite-BTP forms the 32 x 32 element-space covariance of a phased-array
terminal over a dwell of snapshots, and then uses the frozen covariance in two
ways. Acquisition evaluates a 256-beam grid and reports every beam power and
the peak. Tracking runs power iteration and reports the angle error of the
dominant eigenvector. This document gives what you see at the ports and
registers, fully enough to verify the block from. The structure behind it is
in the plan.

Top-level ports
---------------

Every port is synchronous to ``clk_core`` unless the table says otherwise.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
clk_core       in    1       Core clock, 135 MHz (7.41 ns)
rst_core_n     in    1       Core reset, active low, asynchronous assertion
clk_reg        in    1       Register-port clock, 50 MHz, asynchronous to the core
rst_reg_n      in    1       Register-port reset, active low, asynchronous assertion
snap_valid     in    1       Snapshot valid
snap_data      in    512     Snapshot, 32 complex samples
snap_ready     out   1       Snapshot ready
res_valid      out   1       Result word valid
res_data       out   64      Result word
res_ready      in    1       Result ready
reg_req        in    1       Register request (``clk_reg``)
reg_write      in    1       1 for a write, 0 for a read (``clk_reg``)
reg_addr       in    8       Register index (``clk_reg``)
reg_wdata      in    32      Write data (``clk_reg``)
reg_ack        out   1       Register acknowledge (``clk_reg``)
reg_rdata      out   32      Read data, valid while ``reg_ack`` is high (``clk_reg``)
scan_en        in    1       Scan shift enable
test_mode      in    1       Test mode: clock gates on, reset synchronizers bypassed
scan_in        in    4       Scan chain inputs
scan_out       out   4       Scan chain outputs
============== ===== ======= ====================================================

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0.

Snapshot port
~~~~~~~~~~~~~

A snapshot is transferred only in a cycle in which ``snap_valid`` and
``snap_ready`` are both high, and ``snap_valid`` can fall again without a
transfer. Element ``e`` (0 to 31) occupies ``snap_data[16e+15:16e]``, with the
in-phase sample in the low byte and the quadrature sample in the high byte, both
two's complement.

The snapshot buffer has two slots. ``snap_ready`` is high while a slot is free,
so two snapshots can be taken back to back after an idle period, and with
``snap_valid`` held high the steady interval between accepted snapshots is 256
cycles. ``snap_ready`` does not depend on ``snap_valid`` in the same cycle.

You can hold ``snap_valid`` low between snapshots for any number of cycles,
also within a dwell. The covariance depends only on the snapshots and their
order, not on when they arrive.

Result port
~~~~~~~~~~~

A result word is transferred in a cycle in which ``res_valid`` and
``res_ready`` are both high. Once raised, ``res_valid`` stays high and
``res_data`` stays unchanged until the transfer. The words of one dwell come in
the order in which their work finished: the beam words in beam order, then the
peak word, then the track words in sweep order. Status words can come between
them. The port has a 16-word FIFO, and the sequencer starts no work whose words
could not enter it (see `Result FIFO reservation`_), so no word is ever lost or
overwritten, however long ``res_ready`` stays low.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge port on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold them until ``reg_ack`` rises.
2. The block performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises until it
   falls.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You can raise the next request in the cycle
   after ``reg_ack`` is seen low, and the port takes it no earlier than the
   fifth ``clk_reg`` edge after the one at which ``reg_ack`` fell.

An access takes 5 to 10 ``clk_reg`` cycles, counted from the last ``clk_reg``
edge before ``reg_req`` rises to the first edge that samples ``reg_ack`` high,
because the request and the acknowledge each cross a two-flop synchronizer.
Input and output delays are 9 ns against the 20 ns ``clk_reg`` period.

Registers
---------

``reg_addr`` is a register index, not a byte address. Reading an index that
the table does not list returns 0, and writing it has no effect. Writes to
read-only registers have no effect. Bits that the table does not list read as 0.

========= ============ ==== =========== ============================================================
Index     Name         Type Reset       Fields
========= ============ ==== =========== ============================================================
0x00      CTRL         RW   0x0000_0007 [0] GRID_EN, [1] TRACK_EN, [2] FOLLOW_PEAK
0x01      DWELL_LEN    RW   0x0000_0080 [7:0] snapshots per dwell
0x02      ITERATIONS   RW   0x0000_0008 [5:0] sweeps per tracking run
0x03      TRACK_BEAM   RW   0x0000_0000 [7:0] tracked beam
0x04      NORM_FLOOR   RW   0x0000_0001 [31:0] squared-norm floor, in units of 2^24
0x05      BEAMS        RO   BEAMS       [7:0] beams evaluated in parallel per partition
0x06      STATUS       RO   0x0000_0000 see below
0x07      PEAK         RO   0x0000_0000 [7:0] beam of the last peak word produced, [8] a peak exists
0x20-0x3F CAL_PHASE    RW   0x0000_0000 [11:0] calibration phase of element (index - 0x20)
========= ============ ==== =========== ============================================================

CTRL
  ``GRID_EN`` enables the grid scan after each swap. ``TRACK_EN`` enables the
  tracking run. ``FOLLOW_PEAK`` makes the block load ``TRACK_BEAM`` with the beam
  of each peak word as the peak word is produced.

DWELL_LEN
  Values below 2 act as 2, and values above 128 act as 128. The register reads
  back as written.

ITERATIONS
  The number of sweeps in each tracking run. The value 0 acts as 1.

TRACK_BEAM
  The beam whose steering vector starts each tracking run, and whose phase step
  is subtracted from the measured angle. A register write in the same cycle as
  a hardware update by ``FOLLOW_PEAK`` wins.

NORM_FLOOR
  A sweep whose squared norm ``N`` satisfies ``floor(N / 2^24) < max(NORM_FLOOR, 1)``
  ends the tracking run with a low-norm status word. Note that the first sweep
  of a run starts from a steering vector of element magnitude 2047, and later
  sweeps from a normalized vector of about 1024, so for the same covariance the
  first sweep's ``N`` is about four times that of the later ones.

STATUS
  ======= ================================================================
  Bits    Field
  ======= ================================================================
  [15:0]  completed dwells (wraps), updated at the swap
  [16]    active half (the half that accumulates)
  [21:17] exponent of the frozen half, updated 14 cycles after the swap
  [22]    a grid is in progress
  [23]    a tracking run is in progress
  [28:24] words in the result FIFO
  ======= ================================================================

  Bit 22 rises when the weight preparation of a grid starts, which can be
  during the last snapshot of its dwell, or at its swap if that comes first. It
  falls when the peak word is produced. If the next swap comes before the peak
  word, or ``GRID_EN`` is clear at the grid's own swap, the bit falls at that
  swap instead, or after the last read of a group that is still reading then.

CAL_PHASE
  The calibration phase ``c(j)`` of element ``j``, in units of 2 pi / 4096.

When register writes take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect in the core after the ``clk_reg`` edge that takes the
request and before ``reg_ack`` rises. Writes can meet running work, and the
outcome is as follows.

========================= =================================================================
Register                  Sampled
========================= =================================================================
CTRL.GRID_EN              at each swap, when the grid of the new frozen half would start
CTRL.TRACK_EN             when the tracking run of a dwell would start, or at a swap that
                          drops the run before it starts (see `Dropped work`_)
CTRL.FOLLOW_PEAK          when a peak word is produced
DWELL_LEN                 when the first snapshot of a dwell enters the accumulation stream
ITERATIONS, TRACK_BEAM    when a tracking run starts, and held for the whole run
NORM_FLOOR                at the norm check of each sweep
CAL_PHASE                 while the weight generator and the angle estimator run (see below)
========================= =================================================================

The weight generator reads ``CAL_PHASE`` while it writes the weights of each
beam group and the starting vector of each tracking run, and the angle
estimator reads it while it processes each vector. If you write ``CAL_PHASE``
while STATUS shows a grid or a tracking run in progress, each element of each
beam of the affected groups, and each element of the affected vectors, uses
either the old or the new phase, and which one is free. Write calibration
phases while both STATUS bits 22 and 23 are 0 for a defined result.

Result words
------------

Every result word is 64 bits. Bits [63:62] give its type.

======= =========== ==========================================================================
Type    Word        Fields
======= =========== ==========================================================================
0       beam power  [61:56] dwell tag, [55:48] beam, [47:0] beam power (signed)
1       grid peak   [61:56] dwell tag, [55:48] beam, [47:0] beam power (signed)
2       track angle [61:56] dwell tag, [55:48] tracked beam, [47:40] sweep, [39:32] norm shift,
                    [15:0] angle error (signed, units of 2 pi / 65536)
3       status      [61:56] dwell tag, [55:48] tracked beam, [47:40] sweep, [15:8] drop count,
                    [2] tracking dropped, [1] grid dropped, [0] low norm
======= =========== ==========================================================================

Unlisted bits are 0. The dwell tag is the number of the dwell, counted from 0
after the core reset, modulo 64, whose covariance the work used. The sweep
field counts the sweeps of a tracking run from 1.

A low-norm status word takes the place of the angle word of the sweep whose
norm was low. It has bit 0 set, bits 1 and 2 clear and a drop count of 0. A
drop status word has bit 1 and bit 2 set as described in `Dropped work`_, and
its drop count is the number of swaps that dropped work since the last drop
status word, saturating at 255. Its dwell tag is that of the last dwell whose
work was dropped, its tracked beam is the value of ``TRACK_BEAM`` at that swap,
and its sweep field is 0.

Computation
-----------

This section defines every result bit for bit. The reference model in
``model/`` implements it, and its functions carry the names used here.

Arithmetic conventions: all values are two's complement integers. ``>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``sat12(v)``
limits ``v`` to the range -2048 to 2047. ``conj`` negates the quadrature part.

Covariance
~~~~~~~~~~

Each snapshot ``x`` gives 1,024 products ``x(i) conj(x(j))``. For a dwell of
``L`` snapshots, entry ``(i, j)`` of the covariance is

.. code-block:: text

   RI(i, j) = sum over snapshots of xI(i) xI(j) + xQ(i) xQ(j)
   RQ(i, j) = sum over snapshots of xQ(i) xI(j) - xI(i) xQ(j)

Each component is kept in 32 bits and cannot overflow for ``L`` up to 128.

Block exponent
~~~~~~~~~~~~~~

``D`` is the largest diagonal entry ``RI(i, i)`` of the dwell, limited to
2^24 - 1. The exponent ``e`` is the smallest value from 0 up for which
``round_shift(D, e) <= 2047``, where ``round_shift(v, 0) = v`` and
``round_shift(v, e) = (v + 2^(e-1)) >> e`` for ``e > 0``. It lies between 0 and 14.

Every component of the frozen covariance is scaled to 12 bits as
``s = sat12(round_shift(c, e))``, computed in 33 bits.

Steering weights
~~~~~~~~~~~~~~~~

Phases are 12-bit values in units of 2 pi / 4096. The sine table holds
``T[k] = floor(2047 sin(2 pi (k + 0.5) / 1024) + 0.5)`` for ``k`` from 0 to 255.
For a phase ``p``, with ``q = p[11:10]`` and ``k = p[9:2]``:

.. code-block:: text

   sinT(p) =  T[k]        for q = 0
              T[255 - k]  for q = 1
             -T[k]        for q = 2
             -T[255 - k]  for q = 3
   cosT(p) = sinT((p + 1024) mod 4096)

The weight of beam ``n`` (0 to 255) at element ``j`` has phase
``theta = (16 n j + c(j)) mod 4096`` and is ``w(j) = cosT(theta) + i sinT(theta)``,
so beam ``n`` steers to an inter-element phase step of 2 pi n / 256.

Beam power
~~~~~~~~~~

With ``s(i, j)`` the scaled covariance and ``w`` the weights of beam ``n``, row
``i`` gives the row product ``y(i) = sum over j of s(i, j) w(j)``, exactly, in
30 bits for each component. The beam power is

.. code-block:: text

   P(n) = sum over i of  wI(i) yI(i) + wQ(i) yQ(i)

exactly. It is the real part of ``w^H s w`` and fits in 48 bits.

Grid and peak
~~~~~~~~~~~~~

A grid evaluates beams 0 to 255 in groups of ``BEAMS``. Group ``g`` holds
beams ``BEAMS g`` to ``BEAMS g + BEAMS - 1``, and beams from 256 up are not
evaluated or reported. The grid therefore has ``ceil(256 / BEAMS)`` groups and
takes ``256 ceil(256 / BEAMS)`` read cycles. The peak word carries the beam with
the largest power, and the lowest beam number among equal powers.

Power iteration
~~~~~~~~~~~~~~~

A tracking run starts from the steering weights ``v`` of beam ``TRACK_BEAM``.
Each sweep forms ``y = s v`` as above and then:

1. The squared norm ``N = sum over i of yI(i)^2 + yQ(i)^2`` is formed exactly.
   If ``floor(N / 2^24) < max(NORM_FLOOR, 1)`` the sweep gives a low-norm status
   word and the run ends.
2. ``t`` is the integer for which ``m = N / 4^t`` lies in [2^30, 2^32)
   (``m = N >> 2t``, or ``N << -2t`` for negative ``t``). Because every row
   product component is below 2^28, ``N`` is below 2^62 and ``t`` lies between
   -3 and 15.
3. The inverse square root of ``m / 2^32`` is formed in units of 2^-14. The seed
   is ``R = S[m >> 26]`` with ``S[k] = floor(2^14 / sqrt((k + 0.5) / 64) + 0.5)``,
   and two Newton-Raphson steps follow, each with ``M = m >> 16``:

   .. code-block:: text

      sq = (R R) >> 14
      p  = (M sq) >> 16
      h  = 49152 - p
      R  = (R h) >> 15

4. ``F = (R 46341) >> 16``, and the shift is ``sh = 17 + t`` (14 to 32).
5. Each element becomes ``v(i) = sat12((y(i) F + 2^(sh-1)) >> sh)`` for each
   component. The vector then has a norm of about 1024 sqrt(32).

The new vector starts the next sweep of the run and goes to the angle estimator.

Angle estimate
~~~~~~~~~~~~~~

For each new vector ``v``:

1. The calibration phase is removed, ``u(j) = v(j) exp(-i c(j))``:

   .. code-block:: text

      uI(j) = (vI cosT(c) + vQ sinT(c) + 1024) >> 11
      uQ(j) = (vQ cosT(c) - vI sinT(c) + 1024) >> 11

2. The phase gradient is ``g = sum over j from 0 to 30 of u(j+1) conj(u(j))``:
   ``gI = sum uI(j+1) uI(j) + uQ(j+1) uQ(j)`` and
   ``gQ = sum uQ(j+1) uI(j) - uI(j+1) uQ(j)``.
3. A 16-step CORDIC gives the angle of ``g`` in units of 2 pi / 65536. If
   ``gI < 0``, it starts from ``x = -gI``, ``y = -gQ``, ``z = 32768``, and
   otherwise from ``x = gI``, ``y = gQ``, ``z = 0``. For ``k`` from 0 to 15, with
   ``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]``:

   .. code-block:: text

      if y >= 0:  x, y, z = x + (y >> k), y - (x >> k), z + A[k]
      else:       x, y, z = x - (y >> k), y + (x >> k), z - A[k]

   The values are held in 36 bits, which never overflow.
4. The angle error is ``(z - 256 TRACK_BEAM) mod 65536``, read as a signed
   16-bit value. The norm shift field of the word is ``sh``.

Sequencing
----------

Dwells and swaps
~~~~~~~~~~~~~~~~

Snapshots are accumulated in the order they are accepted. The first snapshot
of a dwell overwrites the active half, and each later one adds to it. When the
last snapshot of the dwell has been accumulated, the halves swap: the active
half becomes the frozen half, and the next snapshot starts a new dwell in the
other half. The dwell number then increases by 1.

After each swap the block computes the exponent of the new frozen half and, if
``GRID_EN`` is set, scans its grid. When the grid is finished (its peak word is
produced), or directly if ``GRID_EN`` is clear, it starts a tracking run on the
same half if ``TRACK_EN`` is set. At the next swap, the groups and sweeps that
have started finish on their own half, and those that have not started are
dropped (see `Dropped work`_), because the new dwell then begins to write the
half that they would read.

With ``res_ready`` high, the groups of a grid follow each other with no gap, so a
grid takes ``256 ceil(256 / BEAMS)`` read cycles (16,384 at ``BEAMS`` = 4). A grid
starts within ``32 BEAMS + 100`` cycles of the later of its swap and the last
read of the grid group or tracking sweep that is running at the swap. The sweeps
of a run follow each other with at most 330 cycles from the first covariance
read of one sweep to the first read of the next.

Dropped work
~~~~~~~~~~~~

Work that has not started when the next swap comes is dropped. If groups of a
grid were dropped, the grid produces no peak word and the drop status has bit 1
set. If sweeps of a tracking run that has started were dropped, bit 2 is set. A
run that a swap drops before it starts, with its grid or after it, sets bit 2 if
``TRACK_EN`` is set at that swap, and not otherwise. A run that a low-norm
sweep ends drops nothing, even when that sweep was running at the swap. The drop
status stays pending until the FIFO has an entry beyond those reserved, and is
then written as one status word. Drops at later swaps before it is written add
to its bits and its drop count.

Result FIFO reservation
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps one count of the FIFO entries reserved by work that has
started and whose words are not yet in the FIFO. A beam group reserves one entry
for each beam it reports, and the last group of a grid one more for the peak
word. A sweep reserves one entry, for its angle word or its low-norm status. A
group or sweep starts only when the free entries, less those reserved, cover its
own reservation. A pending drop status is written before any new work starts.
Under back-pressure the grid and the sweeps therefore stall between groups and
between sweeps, and no word is lost.

Resets
------

Both resets assert asynchronously. Each is released through a two-flop
synchronizer in its own clock domain, so the logic of that domain leaves reset
at the second rising edge of its own clock after the reset input rises. The
clock must therefore run for a release to take effect. Below, edge ``n`` of a
clock is its ``n``-th rising edge after the reset input rises. A reset of one
domain alone leaves the other domain running.

Core reset (``rst_core_n``)
  Clears the register file to its reset values, the snapshot buffer, the
  covariance accumulation state, the sequencer and the result FIFO. Words in
  the FIFO and work in progress are lost. While the core is in reset,
  ``snap_ready`` and ``res_valid`` are low, and a register request is held
  without ``reg_ack``. The covariance memories are not cleared, and the first
  dwell after the reset starts in half 0 with dwell number 0.

  The core leaves reset at edge 2 of ``clk_core``. ``snap_ready`` rises at
  edge 3, so a snapshot that you hold on ``snap_valid`` across the release is
  taken at edge 4. The register port takes a request no earlier than the third
  ``clk_reg`` edge after ``clk_core`` edge 10, because the core holds a reset
  flag for 8 cycles after it leaves reset and the flag crosses a two-flop
  synchronizer. A request that you raise while the core is in reset and no
  access is in progress is taken at that edge. The flag reaches the port at
  the second ``clk_reg`` edge after ``rst_core_n`` falls, so a request that
  the port takes at the first or second edge after the fall is withdrawn
  and taken again no earlier than the eighth ``clk_reg`` edge after the
  fall. The ``reg_ack`` of a request raised during a core reset, or just
  after a short one, rises at ``clk_reg`` edge 9 to 12 after the release,
  depending on the phase between the two clocks and on when the request was
  taken (12 only for a withdrawn request).

  A register access that the core has not performed when the reset asserts is
  issued again after the reset and performed on the reset register file. An
  access that the core has performed is acknowledged once, with its original
  read data, even if the reset asserts before ``reg_ack`` rises. If the reset
  asserts within three ``clk_reg`` cycles of the core performing the access, the
  access can also be performed a second time after the reset, and a read then
  returns the data of that second access. In every case ``reg_ack`` rises
  exactly once for the request.

Register-port reset (``rst_reg_n``)
  Clears ``reg_ack`` and the handshake state on ``clk_reg``. The core keeps
  running with its registers unchanged. A request whose crossing into the core
  had already begun is performed once, with the address and data that were
  captured when it was issued, or not at all. It is never performed with the
  values that the requester drives during or after the reset.

  The port leaves reset at edge 2 of ``clk_reg`` and then lets the crossing
  settle for four cycles. If ``rst_reg_n`` was low for at least two ``clk_reg``
  cycles and the core is out of reset, a request that you hold high across the
  release is taken at edge 7, which means that its ``reg_write``, ``reg_addr``
  and ``reg_wdata`` are captured at that edge.

  Otherwise a request is taken at the first ``clk_reg`` rising edge at which
  ``reg_req`` is high, but no earlier than the previous access allows (see
  `Register port`_) or a core reset allows (see the rule for a request
  taken just after ``rst_core_n`` falls, above). In both cases ``reg_ack`` rises 3 or 4 cycles after the
  edge that took the request, because the request and the acknowledge each
  cross a two-flop synchronizer. With ideal clocks the count depends only on the
  time from that edge to the next ``clk_core`` rising edge, so two requests
  taken at edges with the same ``clk_core`` phase are acknowledged after the
  same number of cycles. The held request's ``reg_ack`` therefore rises at edge
  10 or 11.

Partition ports
---------------

The four covariance partitions ``u_part0`` to ``u_part3`` are instances of
``cov_partition``. Partition ``p`` holds rows ``8p`` to ``8p + 7`` of the covariance.
Entry address ``a = 32 r + j`` (``r`` from 0 to 7, ``j`` from 0 to 31) names row
``i = 8p + r`` and column ``j``. Every input is registered in the first flop
behind its pin, and every output is driven from a flop.

============== ===== ============== ==========================================================
Port           Dir   Width          Description
============== ===== ============== ==========================================================
clk_core       in    1              Core clock
rst_core_n     in    1              Synchronized core reset, active low
acc_valid      in    1              Accumulation entry valid
acc_addr       in    8              Entry address
acc_first      in    1              First snapshot of a dwell: write the product without reading
acc_last       in    1              Last snapshot of a dwell
acc_row        in    16             Row sample x(8p + r), I in [7:0], Q in [15:8]
acc_col        in    16             Column sample x(j), I in [7:0], Q in [15:8]
cfg_bank       in    1              Half that this accumulation entry writes, sampled with acc_valid
cfg_index      in    2              Partition index p, tied at the top
swp_valid      in    1              Scan read valid
swp_addr       in    8              Entry address to read
swp_mode       in    1              0 for a grid group, 1 for a tracking sweep
swp_half       in    1              Frozen half to read
swp_exponent   in    5              Block exponent of that half
swp_weight     in    24 BEAMS       Weights, lane b in [24b+23:24b] with I in [11:0], Q in [23:12]
row_valid      out   1              Row product valid
row_data       out   60             Lane-0 row product y(r), I in [29:0], Q in [59:30]
pwr_valid      out   1              Partial beam power valid
pwr_data       out   48             Partial beam power of one lane
diag_valid     out   1              Diagonal maximum valid
diag_max       out   24             Largest diagonal entry of the dwell
scan_en        in    1              Scan shift enable
test_mode      in    1              Test mode
scan_in        in    4              Scan chain inputs
scan_out       out   4              Scan chain outputs
============== ===== ============== ==========================================================

Timing at the partition pins, counted in ``clk_core`` cycles from the cycle in
which an input is presented:

* An accumulation entry is one cycle with ``acc_valid`` high. The 256 entries of
  a snapshot come in address order in consecutive cycles. ``acc_first``,
  ``acc_last`` and ``cfg_bank`` hold for the whole snapshot.
* ``diag_valid`` is high for one cycle, 8 cycles after the entry with
  ``acc_last`` = 1 and address 255. ``diag_max`` holds from then until the next
  ``diag_valid`` and is the largest ``RI(i, i)`` of the partition's eight diagonal
  entries, limited to 2^24 - 1.
* A group or sweep is 256 consecutive cycles with ``swp_valid`` high and
  addresses 0 to 255 in order. ``swp_mode``, ``swp_half`` and ``swp_exponent``
  hold for all of them. The weights of address ``a`` arrive on ``swp_weight``
  exactly 3 cycles after ``a`` arrives on ``swp_addr``.
* ``row_valid`` is high for one cycle, 8 cycles after the address ``32r + 31``,
  with ``row_data`` = y(8p + r) of lane 0, in both modes.
* In a grid group, ``pwr_valid`` is high 12 + b cycles after address 255, with
  the partial power of lane ``b`` (0 to ``BEAMS`` - 1) on ``pwr_data``:
  ``sum over r of wI(8p+r) yI(8p+r) + wQ(8p+r) yQ(8p+r)`` for that lane. The
  partition takes ``w(8p + r)`` from the weights of address ``32r + 8p + r``.
* The top never starts a group or sweep on a half after the first entry of a
  new dwell's first snapshot on that half. Port A of a half serves either the
  accumulation read or the scan read in one cycle, so the top never sends an
  accumulation entry that reads a half (any snapshot but the first) in a cycle
  in which a group or sweep reads that half. The sequencing above guarantees
  this, because work that started before a swap reads at most 255 more entries
  while the new dwell's first snapshot only writes.

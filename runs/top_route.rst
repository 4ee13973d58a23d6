chlorite_btp through the clock tree and global route
====================================================

The top was taken past placement for the first time with the routed
partition's own views (``build/flow/cov_partition/views``, written one corner
a session, with TopMetal1 open between the partition's supply straps).

Placement (top-place-4 and top-place-5)
---------------------------------------

With the pipelined tracking loop (RTL frozen at e51b1c8), the correlated wire
values and a die 300 um taller than planned, placement closed with margin:

====================================== ============= ============= =============
Figure                                 top-place-3   top-place-4   top-place-5
====================================== ============= ============= =============
commit                                 b6aaafb       e51b1c8       7de0e00
partition views                        provisional   part-route-5  part-route-6
die (um)                               3,102 x 3,523 3,103 x 3,822 3,103 x 3,822
setup WNS, slow corner (ns)            -1.88         +0.541        +0.396
setup TNS (ns)                         -163.01       0.00          0.00
standard cells                         59,984        53,447        53,442
logic cells at synthesis               42,652        40,107        40,107
====================================== ============= ============= =============

The top's own logic is 40,107 cells at synthesis, under the 42,000 that the
size limit allows.

First clock tree and global route (top-route-1)
-----------------------------------------------

The tree met the period after repair, with hold repaired in both modes:

.. code-block:: text

   hold: shift mode before repair
   worst slack min 0.05
   hold: functional mode after repair
   worst slack min 0.05
   worst slack max 0.21

Two earlier attempts on top-place-3's database had shown two faults, both
fixed before this run. The weight store's SRAMs were hung on a buffer that
fed only clock gates, a subtree above the flops, so the search for a leaf now
accepts only buffers that drive flop clock pins. In the shift mode the tester
runs ``clk_reg`` and ``clk_core`` on one edge, and their trees differ by about
2.8 ns at the register file, so hold repair filled the functional crossing
with delay cells, 994 in one pass, which then missed the functional crossing's
7.41 ns bound by 3.38 ns. No flop captures those data inputs while scan_en is
high, so the shift constraints now bound them to 20 ns without a hold check,
by their endpoints in the register file and the register port.

Global routing of top-route-1 did not converge. After 25 of its 30 extra
passes the router's congestion reports still held 7,400 to 13,100 overflow,
swinging from pass to pass:

============== ========= ========= ========= ========= =========
Region         Pass 5    Pass 10   Pass 15   Pass 20   Pass 25
============== ========= ========= ========= ========= =========
upper spine    1,712     5,157     2,062     4,936     2,577
west column    4,831     1,403     4,840     1,757     1,650
notch          3,819     400       937       211       5,348
hub            532       409       446       371       3,352
arm, u_part1   659       134       188       163       184
============== ========= ========= ========= ========= =========

The spine carries every bus between the hub and ``u_part2`` and ``u_part3``,
and the clock trunk, past the notch's inner corner, and the nets that do not
fit there spill over the partitions and the notch, where there is no
capacity in their direction. The run was stopped. The next run widens the
spine from 200 um to 320 um, holds the upper spine's placement density to
30%, and derates Metal2 and Metal3 less at the top (0.4 and 0.3, against the
platform's 0.65 and 0.5).

Wider spine (top-place-6, failed)
---------------------------------

Global placement honoured the 30% density limit of the upper spine, but the
detailed placer treats a partial blockage as a full one. It searched for 17
minutes and then gave up on the 458 cells that global placement had left
there, among them the sequencer's hub registers:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 458 instances:
   [INFO DPL-0035]  u_sequencer.diag_hub\[81\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The density limit was taken out again. The wider spine and the lighter
derating stay.

Second clock tree and global route (top-route-2)
------------------------------------------------

With the 320 um spine (top-place-7, die 3,223 x 3,822 um, commit 09b7acc) the
placement read WNS +0.308 ns. The tree repaired to +0.06 ns with hold +0.05 ns
in both modes, and global routing converged with no overflow. Repair at global
route left setup at 0.00 ns and hold at +0.04 ns, and antenna repair cleared
all 551 violations in five passes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          569689        179023           31.42%             0 /  0 /  0
   Metal3          745387        204463           27.43%             0 /  0 /  0
   Metal4          776137        126465           16.29%             0 /  0 /  0
   Metal5          898634         57072            6.35%             0 /  0 /  0
   TopMetal1       136302          8164            5.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5196664 um
   worst slack max 0.00
   worst slack min 0.04

=============== ============ =========== ============ ==============
Stage           Setup (ns)   TNS (ns)    Hold (ns)    Margin (ns)
=============== ============ =========== ============ ==============
placement       +0.308       0.00        -            -0.37
clock tree      +0.06        0.00        +0.05        0.00
global route    0.00         0.00        +0.04        -0.20
=============== ============ =========== ============ ==============

The scan flush was run on a netlist written from the global-routed database
(``5_1_grt.odb``) with the routed partition's netlist, since the final
netlist did not exist yet:

.. code-block:: text

   scan_flush: chain 0: netlist 3579, measured 3579
   scan_flush: chain 1: netlist 3579, measured 3579
   scan_flush: chain 2: netlist 3579, measured 3579
   scan_flush: chain 3: netlist 3667, measured 3667
   scan_flush: PASS, 4 chains of 3579, 3579, 3579, 3667 flops

Each top chain runs through the four partitions' chain of the same index and
then through the top's own segment, as the plan describes. Chain 3 is longer
by the 84 register-port flops and its lockup latch.

Clock figures of top-route-2 at global route, from ``make
measure-chlorite_btp MEASURE_STAGE=grt`` (propagated clocks, global-route
estimates):

============================================ ================= =================
Figure                                       Slow corner       Fast corner
============================================ ================= =================
clk_core insertion, top registers (ns)       4.158 to 4.647    1.975 to 2.193
clk_core spread, top registers (ns)          0.489             0.218
partition flops after the top's mean (ns)    +0.077 to +0.185  +0.105 to +0.202
weight-store SRAM clocks after the mean (ns) +0.051 to +0.064  +0.014 to +0.052
clk_reg insertion (ns)                       1.138 to 1.249    0.495 to 0.548
============================================ ================= =================

The tree builder balanced each partition's clock pin by the insertion delay
of its timing view, so the partitions' flops land within 0.2 ns of the top's.
The plain channel between ``u_part2`` and ``u_part3`` measures 37.80 um.

Detailed routing (top-route-2)
------------------------------

Detailed routing of top-route-2 (8 threads) converged in 29 minutes, from
26,191 violations after the first pass through 10,369, 9,359, 254 and 54 to 4,
which the router's last passes did not remove. The flow's antenna check then
found 107 violations on the routed layout, which the global router's repair
met with 170 diodes, and every round of repair reroutes:

========================= ============= =========== ================
Round                     Antenna found Diodes      DRC after reroute
========================= ============= =========== ================
detailed route            -             -           4
antenna repair 1          107           170         5
antenna repair 2          17            21          7
antenna repair 3          5             7           (running)
========================= ============= =========== ================

The run was still in its antenna rounds when this record was written, so the
top has no final database, GDS or extracted timing yet, and its sign-off run,
flat timing and final-netlist scan flush have not been made. The router's
remaining markers have not been read.

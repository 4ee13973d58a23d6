cov_partition sign-off runs
===========================

The sign-off command was run in full on the routed partition, ``signoff run
signoff/cov_partition.toml`` at six threads, both modes and the slow, typical
and fast corners, with its own extraction.

First run (part-signoff-1)
--------------------------

The layout was run part-route-3 rebuilt from commit f19ba0b with the stock
wire parasitics. 27 checks passed. Setup slack was +0.370 ns (recovery +0.242
ns) at the slow corner and hold +0.032 ns at the fast corner, both modes. The
grid's static drop was 0.088% on VDD and 0.080% on VSS against the 1.5% share
of the partition, LVS compared 83,340 instances, and the DRC deck ran 862
rules without a marker. Two checks failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 669 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cov_partition: run once with --record, and commit it

The mutants run through the top's bench, with the partition at ``u_part0``.
Nine survived. Two of them, a stuck bit of the diagonal maximum and a stuck
accumulation write enable, were then caught by new dwells in the norms case
at each exponent step and by pauses of the snapshot stream inside a dwell
(commit 4cabffc). The others have no effect at the top's ports under any
legal input:

- The block scaler's saturation constants are never selected. Every
  covariance component is at most the dwell's diagonal maximum in size, and
  the exponent is taken from that maximum, so the shifted value always lies in
  -2048 to 2047.
- An extra read of the idle half during accumulation only loads holding
  registers that nothing uses in the next cycle.
- Three scan-array flops without reset take their input from flops with reset,
  and the synchronized partition reset holds across at least two clock edges,
  so they clear before the release.
- A linger counter that never counts down keeps the scan clock gate on, and
  only changes ``row_data`` and ``pwr_data`` while their valid is low, which
  the top ignores.

Second run (part-signoff-2)
---------------------------

The partition was routed again with the correlated wire parasitics of
``flow/tech/setRC.tcl`` (run part-route-4, commit 6b9b4c3). The flow's final
report read setup +0.31 ns and hold +0.054 ns. Sign-off read setup +0.170 ns
and hold +0.053 ns, with the work tree's bench and RTL of commit 4cabffc, and
mutants passed. The slew check then failed on two SRAM address pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ram_q0.u_macro/B_ADDR[5]
     0.6583 ns (at most 0.5952), u_ram_q0.u_macro/B_ADDR[1] 0.6336 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_ram_q0.u_macro/B_ADDR[1] 0.4782 ns (at most 0.476)

Sign-off's slow corner takes the wire capacitance 12% above the nominal
extraction that the flow's repair sees, and with lighter wire resistance the
repair had kept fewer buffers on the address nets. The flow now repairs slew
with a margin of 20% (``SLEW_MARGIN``).

Third run (part-signoff-3)
--------------------------

The partition was routed again with the slew margin (run part-route-5, on
commit e51b1c8's RTL with the flow files of the work tree). The flow's final
report read setup +0.308 ns and hold +0.042 ns, but showed three SRAM address
pins over the fast corner's limit. Sign-off passed 27 checks, among them
setup +0.152 ns (recovery +0.260 ns) at the slow corner, hold +0.043 ns at the
fast corner, a static drop of 0.085% on VDD and 0.075% on VSS, and 35.4 mW on
the workload at the typical corner. One address pin was still over its slew
limit in every corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ram_q0.u_macro/B_ADDR[4]
     0.6589 ns (at most 0.5952)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_ram_q0.u_macro/B_ADDR[4]
     0.3833 ns (at most 0.38)

The net runs 855 x 663 um from a ``sg13g2_buf_8`` in the west of the logic
band to the Q0 macro in the east, with five other loads on the way, so the
macro's pin sits at the far end of the wire. The margin only spreads the
repair over the whole design. ``route.tcl`` now gives every SRAM input whose
driver stands more than 300 um from its pin a ``sg13g2_buf_4`` of its own
beside the pin, at the start of the repair at global route (156 inputs on
this layout).

Fourth run (part-signoff-4): SIGNOFF PASS
-----------------------------------------

The partition was routed with the SRAM input buffers (run part-route-6, commit
7de0e00, RTL frozen at e51b1c8) and signed off with ``--record``, which wrote
its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cov_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===================================== =========== =========== =========== ===========
Figure                                Signoff-1   Signoff-2   Signoff-3   Signoff-4
===================================== =========== =========== =========== ===========
setup slack, slow corner (ns)         +0.370      +0.170      +0.152      +0.138
hold slack, fast corner (ns)          +0.032      +0.053      +0.043      +0.037
worst SRAM input slew, slow (ns)      0.427       0.658       0.659       0.553
static drop, VDD                      0.088%      -           0.085%      0.085%
workload power, typical (mW)          35.5        35.6        35.4        35.6
mutants caught, all                   25 of 30    26 of 30    26 of 30    26 of 30
verdict                               FAIL        FAIL        FAIL        PASS
===================================== =========== =========== =========== ===========

The slack figures are sign-off's, with its own extraction at each corner. The
worst setup path runs inside a scan lane, from a product register to the
lane's sum, and the worst hold path from the ``acc_row`` port to its first
flop. The port skew of clk_core is 0.132 ns against 0.5 ns. The seven mutant
survivors are the ones explained above.

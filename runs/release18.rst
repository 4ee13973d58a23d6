Release-17's hand-off views, the notch's edge and release-18
=============================================================

Hand-off views of release-17 (handoff-9)
----------------------------------------

``make handoff HANDOFF_THREADS=4`` in release-17's clone (5f86a31), on its
final databases and its last sign-off runs (part-signoff-23 and
top-signoff-21, the release runs), from 02:13 to 03:04 UTC beside
release-18's first hour. Every view of both levels was written, both view
checks passed, and each level timed from its views alone gave sign-off's
figures exactly:

.. code-block:: text

   Worst slack of cov_partition in ns, from the hand-off views and at sign-off (build/signoff/cov_partition)
   mode   corner    setup  sign-off     hold  sign-off
   func   slow     +0.405    +0.405   +0.220    +0.220
   func   typ      +1.505    +1.505   +0.120    +0.120
   func   fast     +1.964    +1.964   +0.053    +0.053
   shift  slow     +3.300    +3.300   +0.220    +0.220
   shift  typ      +3.739    +3.739   +0.120    +0.120
   shift  fast     +3.993    +3.993   +0.053    +0.053
   Worst slack of chlorite_btp in ns, from the hand-off views and at sign-off (build/signoff/chlorite_btp)
   mode   corner    setup  sign-off     hold  sign-off
   func   slow     +0.148    +0.148   +0.064    +0.064
   func   typ      +0.966    +0.966   +0.034    +0.034
   func   fast     +1.407    +1.407   +0.014    +0.014
   shift  slow     +0.000    +0.000   +0.064    +0.064
   shift  typ      +0.000    +0.000   +0.034    +0.034
   shift  fast     +0.000    +0.000   +0.014    +0.014
   handoff: PASS every view of chlorite_btp in build/handoff/chlorite_btp

The partition's abstract states diffusion on 140 of its 141 non-clock
inputs (not ``swp_exponent[0]``) and on 135 of its 139 outputs (not
``diag_max[13]``, ``diag_max[17]``, ``row_data[19]``, ``row_data[29]``);
the top's abstract states none on 45 of its 103 outputs (``res_valid``,
40 ``res_data`` bits, ``reg_ack``, ``reg_rdata[2]``, ``[12]``, ``[16]``),
counted from the ``PIN`` blocks of the two LEF files.

Sign-off's antenna check and a partition pin's own metal, again (partial-probe-4)
---------------------------------------------------------------------------------

partial-probe-3's two sessions were run again on release-17's top
(``6_final.odb`` of 5f86a31; OpenROAD 26Q2 and signoff 1.6d, the versions
of partial-probe-3): one with an ``ANTENNAPARTIALMETALAREA`` of 50 um2 on
Metal3 written on ``cov_partition``'s ``row_data[35]`` pin before the first
check, one without. ``check_antennas -net row_data\[95\] -verbose`` wrote
the same 35 lines in both, the gate reading 83.26 (partial) and 83.91
(cumulative) on Metal3 either way. The checker still does not count a
macro pin's partial metal, and the ``tool:`` row stays.

The notch on release-17's GDS (notch-probe-1)
---------------------------------------------

The integration notes said that the block puts no shape in the notch. A
KLayout script that clips every layer of release-17's merged
``6_final.gds`` to the notch, (1,743.20, 1,787.94) to (3,223.20,
3,821.58) um, found five layers inside it besides the boundary layer
(189/4), all along the notch's south edge from ``x`` 1,743.20 to 3,218.40:

.. code-block:: text

   notch_clear: FAIL layer 8/0: 1 shapes inside, 324.544 um2, from (1743.200, 1787.940) to (3218.400, 1788.160)
   notch_clear: FAIL layer 6/0: 3073 shapes inside, 39.334 um2, from (1743.520, 1787.940) to (3218.240, 1788.020)
   notch_clear: FAIL layer 1/0: 1 shapes inside, 221.280 um2, from (1743.200, 1787.940) to (3218.400, 1788.090)
   notch_clear: FAIL layer 14/0: 1 shapes inside, 265.549 um2, from (1743.200, 1787.940) to (3218.470, 1788.120)
   notch_clear: FAIL layer 8/2: 1 shapes inside, 324.544 um2, from (1743.200, 1787.940) to (3218.400, 1788.160)
   notch_clear: allowed layer 189/4: 1 shapes inside, 3009787.200 um2, from (1743.200, 1787.940) to (3223.200, 3821.580)
   notch_clear: FAILED, 5 layers with shapes inside the notch

These are the edge shapes of the 419 cells of ``ROW_471_2``, the row under
the notch's south edge, which ran on east of the notch's corner: the cells'
``VSS`` rail reaches 0.22 um past the cell outline (``RECT 0 -0.22 ... 0.22``
in the library's LEF), and their Activ, pSD and contacts less. The same row
is the one whose grid rail pdngen left out east of the corner (ir-probe-1),
since the notch's routing obstruction covers the rail's upper half. The
script became ``make notch-clear`` (d1246d7), with ``make notch-clear-bad``
failing on ``tests/cases/notch_bad`` as it must, and it runs in ``make
signoff`` from that commit.

Floorplan and wire values for the next layout
---------------------------------------------

5280fe4 cuts that row east of the notch's corner as the notch itself is cut.
In a copy of release-17's build, ``make floorplan-chlorite_btp`` (trial-18,
2 minutes) gave rows up to ``ROW_470_2`` (``y`` 1,780.38 to 1,784.16 um)
east of the corner, and the grid's ``VDD`` rail on its top edge (Metal1,
``y`` 1,783.94 to 1,784.38 um) runs from ``x`` 1,425.12 to 3,218.40 um;
west of the corner the row under the notch's level stays, with its rails
up to ``x`` 1,742.88 um.

7422e2b sets the top's own wire values to the mean of the extractions of
three routed tops, release-12 (top-route-21), release-16 (top-route-22) and
release-17 (top-route-23), written by the new ``scripts/mean_wire_rc.py``
from the ``setRC_extracted.tcl`` that ``make rc-correlation-chlorite_btp``
wrote for each. Metal5 capacitance (fF/um):

============ ========= ==========================
Layout       Extracted Mean (0.1523) against it
============ ========= ==========================
release-12   0.1529    -0.4%
release-16   0.1481    +2.8%
release-17   0.1559    -2.3%
============ ========= ==========================

The script failed, as it must, on an input with an unparsed line
(``set_layer_rc -layer Metal6 -res 1``).

Release-18
----------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14`` from a clean clone of
7422e2b (the row cut of 5280fe4 and the mean wire values) with an empty
``build/``, the flow at 8 threads, from 02:20 UTC.

The partition's flow and inputs are release-17's, and it came out the same:
part-signoff-24 SIGNOFF PASS (28 checks) and part-signoff-25 with the
release bars (29 checks), setup +0.405 ns, hold +0.053 ns, 26,349 cells,
IR drop 0.099%.

The top (top-route-24):

- Floorplan: rows east of the notch's corner end at ``ROW_470_2``, as in
  trial-18.
- Stage margins (``make margins-chlorite_btp``), against release-17's:

  ================ ======= ========== ==========
  Stage            Margin  release-17 release-18
  ================ ======= ========== ==========
  placement        -0.37   +0.358     +0.351
  clock tree       0.00    +0.050     +0.070
  global route     -0.20   -0.040     -0.140
  detailed route   0.00    +0.217     -0.540 (MISSED)
  ================ ======= ========== ==========

- Global route had no overflow after four extra iterations; the SRAM pin
  check put 9 diodes (release-17: 5), the highest sum before them at 99.6%
  of the limit. Detailed route ended with 0 markers.
- Route ECOs: setup before them -0.624 ns on the extraction at the slow
  corner's capacitance, on ``u_track.u_angle.term_q_held[7]`` and 15 other
  endpoints of that unit. The setup ECO's repair reached +0.108 ns in its
  first round, but the upsized cells found no room in their rows and got
  their old masters back, round after round; it kept 22 changed cells and
  ended at -0.540 ns. The clock ECO would have brought the port registers
  from 0.510 ns to 0.074 ns off the clock's mean, but cost 0.175 ns of hold
  (+0.030 to -0.145 ns) and was left out. The hold ECO found nothing to
  mend.
- The worst path, ``u_track.u_angle.previous_q[5]`` to ``term_q_held[7]``,
  is 21 cells deep with 7.15 ns of data delay; four ``sg13g2_buf_1``
  placement buffers on it take 0.37 to 0.42 ns each, and launch and
  capture clocks differ by 0.175 ns after pessimism removal. Its cells lie
  within about 150 um of each other at (1,495 to 1,650, 2,268 to 2,415) um,
  in the spine west of the notch, with net half-perimeters of 4 to 146 um:
  a deep, densely placed path, not a detour.
- ``make rc-correlation-chlorite_btp`` passed, Metal5 -4.2% (the mean's
  0.1523 against 0.1589 fF/um extracted); every other layer within 2.5%.
- ``make notch-clear`` (d1246d7's scripts, run by hand on this GDS, since
  the clone predates it) passed: no shape inside the notch except the
  boundary layer.
- Sign-off (top-signoff-22): SIGNOFF FAIL, 27 checks passed, two failed:

  .. code-block:: text

     fail setup/func/slow_1p08V_125C: -0.53979 ns (at least 0), u_track.u_angle.previous_q[5]$_DFFE_PP_/Q to u_track.u_angle.term_q_held[7]$_DFF_P_/D; 12 of 14792 endpoints miss, by 2.934 ns in all
     fail port_skew/func/slow_1p08V_125C/clk_core: 0.51047 ns (at most 0.5), u_result_fifo.res_data[51]$_DFF_P_/CLK at 3.401, mean 3.911; 32 of 1110 port registers over
     drop/VDD: 0.3035 % (at most 1), 3.64 mV at clock_feed_u_part3_3 (1438.32, 3235.17)
     drop/VSS: 0.22142 % (at most 1), 2.66 mV at wire32117 (1477.32, 2331.88)
     SIGNOFF FAIL chlorite_btp (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, faults, record

  Hold +0.030 ns, 59,303 placed cells, 220.6 mW. The static drop fell from
  release-17's 0.882% (``VSS``, on the row under the notch) to 0.304%
  (``VDD``) and 0.221% (``VSS``): with the row cut, the top edge along the
  notch is the grid's ``VDD`` rail, fed in full.
- The strict antenna check passed on the top with 0 markers (33.1
  minutes), as did the partition's.
- The run was stopped at 06:58 UTC, 4.6 hours in, during flat timing (step
  19); flat timing and the top's release run (step 23) were not run. Its
  ``runs/signoff.csv`` rows stay in the clone and are not committed.

Both flow changes were reverted (5642718, e95700d), and the delivered
layout stays release-17's. The row cut cleared the notch and the drop; the
setup miss lies in the angle unit's placement, which no change here
targeted, and it and the port skew have to be closed on a layout with the
cut before it can stand.

Metal5 wide-line space on the top's power grid, and release-19
==============================================================

The top's Metal5 straps beside the rails' via pads (pdn-probe-1)
----------------------------------------------------------------

1099 markers of the kit's rule M5.e (min. space 0.24 um beside a line
wider than 0.39 um over a run of more than 1.0 um) were found on the top
of b2d49e6, built from a clean checkout, at (1606.00, 18.48),
(1606.00, 56.28), (1606.00, 94.09) um and 1096 more; the sign-off command's
DRC showed none. pdn-probe-1 was ``make floorplan-chlorite_btp
FLOW_THREADS=8`` in a clean clone of b2d49e6, whose floorplan stage builds
the power grid, and an OpenROAD script that read the Metal5 shapes of the
grid's special wires and vias from ``2_floorplan.odb``.

At (1606.00, 18.48), under the VSS TopMetal1 strap at ``x`` 1,606.0:

.. code-block:: text

   VSS wire: 1453.700 16.380 1758.300 18.380     Metal5 strap, 2.0 um
   VSS wire: 1605.035 18.590 1606.965 19.210     Metal5 pad of the Metal1-to-TopMetal1 stack on the VSS rail at y 18.90

The Metal5 straps took the TopMetal1 straps' offset (13.6 um, centre
17.38 um), which left their top edge 0.21 um below the 0.62 um pads of the
via stacks on the VSS rails, 1.93 um long: the plain Metal5 space (M5.b,
0.21 um) holds, M5.e does not. The straps of ``VDD`` and ``VSS`` are
37.8 um (ten rows) apart, so each strap of either net lies the same way
against a VSS rail; the VDD rails' pads, under the VDD TopMetal1 straps,
were 0.95 um below the straps.

With the Metal5 offset at 13.23 um (065ade8) each strap is centred 1.89 um
from a VDD rail and from the VSS rail above it, and keeps 0.58 um from the
pads on either side:

.. code-block:: text

   VSS wire: 1453.700 16.010 1758.300 18.010     Metal5 strap
   VSS wire: 1605.035 18.590 1606.965 19.210     pad, 0.58 um above it
   VDD wire: 1491.500 53.810 1796.100 55.810     Metal5 strap
   VSS wire: 1605.035 56.390 1606.965 57.010     pad, 0.58 um above it

The floorplan of the changed grid, in the same clone, has the same 11,776
Metal5 shapes and the same 114 PDN-0110 warnings (TopMetal1 to TopMetal2
vias left out) as b2d49e6's. The Metal5 shapes of each grid, written to a
GDS on their own (with one shape on each of Metal1 to Metal4) and checked
by ``scripts/wide_space.py``:

.. code-block:: text

   b2d49e6   wide_space: FAIL M5.e: 1099 markers at (1454.80, 18.48) in PDN_M5, (1530.40, 18.48) in PDN_M5, (1606.00, 18.48) in PDN_M5 and 1096 more
   065ade8   wide_space: PASS 0 markers of rules M1.e, M1.f, M2.e, M2.f, M3.e, M3.f, M4.e, M4.f, M5.e, M5.f in PDN_M5

The count is that of the reported markers. These are the grid's own
shapes only, before placement and routing; the routed layouts are checked
below.

The wide-line space check
-------------------------

``make wide-space-BLOCK`` (56d7de1) stands in for the kit's wide-line space
rules on each level's GDS, and ``make signoff`` runs it for both levels.
Its first version used the kit deck's expression as written, a layer's
separation from its own wide part with shielding, and passed its bad case
(``tests/cases/wide_space_bad``): with KLayout 0.30.8 that expression
measures none of the three faults, where the wide part lies inside the
layer's own shapes. With shielding off it fails the case on its three
faults, one marker each, and passes the three near misses:

.. code-block:: text

   wide_space: FAIL M1.e: 1 markers at (2.50, 20.54) in WIDE_BAD
   wide_space: FAIL M3.e: 1 markers at (1.50, 0.61) in INNER
   wide_space: FAIL M5.e: 1 markers at (6.00, 2.11) in WIDE_BAD
   wide_space: FAIL 3 markers of rules M1.e, M1.f, M2.e, M2.f, M3.e, M3.f, M4.e, M4.f, M5.e, M5.f in WIDE_BAD
   wide-space-bad: the check failed on faults A, B and C and passed D, E and F, as it must

The kit's 84 standard cells, and the two SRAMs that the design uses, each
placed once in a test top, gave 0 markers.

Release-19
----------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14`` from a clean clone of
065ade8 with an empty ``build/``, the flow at its pinned 8 threads, from
15:02 to 18:29 UTC (3.46 hours). 20 of its 21 summary lines passed;
``notch-clear`` failed, as it would on release-17's layout:

.. code-block:: text

   cov_partition                 SIGNOFF PASS cov_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   chlorite_btp                  SIGNOFF PASS chlorite_btp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   strict-antenna-cov_partition  PASS
   strict-antenna-chlorite_btp   PASS
   notch-clear                   FAIL, exit 2
   release-cov_partition         SIGNOFF PASS cov_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release-chlorite_btp          SIGNOFF PASS chlorite_btp: 30 passed; not applicable: lock, frozen, rebuilt, faults
   20 of 21 passed

The other 14 project checks (scan flush, four-state, squarer spacing, the
top's pins, stage margins, layout measures, both wire correlations, the
scan-out proof and flat timing) passed. ``lock`` is not applicable in a
clone outside the project's working folder, as in every release run.

The partition (part-signoff-26, part-signoff-27) is release-17's again:
its flow files did not change, and its ``runs/signoff.csv`` rows are the
same to the last digit. Setup +0.405 ns, hold +0.053 ns, 26,349 placed
cells, utilization 53.11%, IR drop 0.099%, 0 strict antenna markers;
flow 20.2 minutes.

The top (top-route-25, top-signoff-23, top-signoff-24): the flow took
110.6 minutes.

- Global route: setup -0.013 ns, hold +0.074 ns (slow corner) after
  legalization, no overflow; 99 diodes beside gates that repair put on
  partition outputs. Stage margin -0.010 ns against -0.20 ns (release-17:
  -0.036).
- Detailed route: 0 markers.
- Setup ECO: +0.176 ns before, nothing to repair.
- Clock ECO: 11 padding buffers ahead of the result FIFO's output gate and
  the snapshot buffer's two slot gates (port registers up to 0.543 ns
  before the mean); hold -0.051 ns after it.
- Hold ECO: 353 delay cells on 353 endpoints (release-17: 263), 2 buffers
  in front of macro pins; hold +0.025 ns, setup +0.123 ns, 0 router
  markers.

top-signoff-23 read functional setup +0.111 ns at the slow corner
(``scan_in[3]`` to ``u_part0/scan_in[3]``), hold +0.014 ns at the fast
corner (``snap_data[12]`` into ``u_snapshot_buffer.slot_1[12]``), port
skew 0.294 ns on clk_core (``u_result_fifo.write_pointer[3]``, slow) and
0.044 ns on clk_reg, clock-pin slew 99.4 ps (typical), 58,934 placed
cells, 221.1 mW. Its IR drop is 0.420% on VDD (5.04 mV at ``wire30790``,
(1445.24, 2191.95) um) and 0.328% on VSS (3.93 mV at ``place20276``,
(2254.53, 1787.73) um, on the arm's top row along the notch's south edge,
where release-17 read 0.882%). The top's wire correlation: Metal5 C
0.1481 against 0.1531 fF/um (-3.3%, 5.4% of the wire), Metal4 -2.7%, the
rest within 0.6%. The stage margins: synthesis +0.955, floorplan +0.955,
placement +0.355, tree +0.070, global route -0.010, detailed route
+0.197 ns. Scan flush: 3,579, 3,579, 3,579 and 3,667 flops. The strict
antenna check found 0 markers (24.0 minutes).

Flat timing (flat-19, 5.2 minutes) passed in every mode and corner, worst
slack in ns:

.. code-block:: text

   mode   corner  clock      flat setup  flat hold  view setup  view hold
   func   slow    clk_core       +0.173     +0.055      +0.112     +0.088
   func   slow    clk_reg        +6.442     +0.281      +6.442     +0.281
   func   fast    clk_core       +1.370     +0.012      +1.365     +0.013
   func   fast    clk_reg        +7.025     +0.079      +7.025     +0.079
   shift  slow    clk_core        0.000     +0.055       0.000     +0.088
   shift  slow    clk_reg        +3.217     +0.281      +3.240     +0.281
   shift  fast    clk_core        0.000     +0.012       0.000     +0.013
   shift  fast    clk_reg        +6.788     +0.079      +6.795     +0.079

``notch-clear`` listed the five layers of release-17 (notch-probe-1), to
the same heights: Metal1 (8/0 and its pin layer 8/2) to ``y`` 1,788.16,
pSD (14/0) to 1,788.12, Activ (1/0) to 1,788.09 and contacts (6/0, 3,073
shapes) to 1,788.02, from ``x`` 1,743.20.

The wide-line space check on release-19 (wide-probe-1)
------------------------------------------------------

``scripts/wide_space.py`` of 56d7de1, run by hand at 2 threads on the
release clone's two GDS files after the flow had written them:

.. code-block:: text

   cov_partition   wide_space: PASS 0 markers of rules M1.e, M1.f, M2.e, M2.f, M3.e, M3.f, M4.e, M4.f, M5.e, M5.f in cov_partition   (24 s)
   chlorite_btp    wide_space: PASS 0 markers of rules M1.e, M1.f, M2.e, M2.f, M3.e, M3.f, M4.e, M4.f, M5.e, M5.f in chlorite_btp    (2.3 minutes)

The top's GDS is the merged one, with the partitions' and the SRAMs'
shapes. Release-19 is the delivered layout from here on.

Hand-off views of release-19 (handoff-10)
-----------------------------------------

``make handoff HANDOFF_THREADS=8`` in release-19's clone (065ade8), on its
final databases and its last sign-off runs (part-signoff-27 and
top-signoff-24, the release runs), from 18:54 to 19:31 UTC. Every view of
both levels was written, both view checks passed, and each level timed
from its views alone gave sign-off's figures exactly (the partition's
table is release-17's, line for line):

.. code-block:: text

   Worst slack of chlorite_btp in ns, from the hand-off views and at sign-off (build/signoff/chlorite_btp)
   mode   corner    setup  sign-off     hold  sign-off
   func   slow     +0.111    +0.111   +0.089    +0.089
   func   typ      +0.919    +0.919   +0.043    +0.043
   func   fast     +1.364    +1.364   +0.014    +0.014
   shift  slow     +0.000    +0.000   +0.089    +0.089
   shift  typ      +0.000    +0.000   +0.043    +0.043
   shift  fast     +0.000    +0.000   +0.014    +0.014
   handoff: PASS every view of chlorite_btp in build/handoff/chlorite_btp

The SDC files name the partition's reference registers and arrivals of
release-17, and the top's ``clk_core`` reference arrives 3.8180 (early)
to 4.2199 ns (late) at the slow corner and 1.6736 to 1.8498 ns at the
fast one. Counted from the ``PIN`` blocks of the two LEF files: the
partition's abstract states diffusion on 140 of 141 non-clock inputs and
135 of 139 outputs, as release-17's; the top's states none on 43 of its
103 outputs (``res_valid``, 39 ``res_data`` bits, ``reg_ack``,
``reg_rdata[11]`` and ``[13]``), where release-17's had 45.

cov_partition from the placement to the GDS
===========================================

The partition was taken from its placement through the clock tree, global and
detailed routing, antenna repair, fill and the GDS with ``make
final-cov_partition`` (8 threads). All three runs used uncommitted files on
top of commit c9142f6: ``flow/flow.mk``, ``flow/cov_partition/config.mk``,
``clock.tcl``, ``route.tcl`` and the hold script (``shift_hold.tcl`` in the
first run, ``hold.tcl`` after it). The third run also used ``resize.tcl``,
``setup.tcl``, ``die_area.tcl`` and ``floorplan.tcl`` as changed below.

Flow after placement
--------------------

Repair after the tree and at global route now covers hold in both modes. The
functional constraints are repaired first. The false path to ``scan_out`` is
then taken off, the shift constraints are read over them and hold is repaired
again, and the functional file is read once more. ORFS's own repair at global
route is skipped (``SKIP_INCREMENTAL_REPAIR``), so that ``route.tcl`` can run it
with the delay cells free for hold and the port drives kept, and antenna
repair follows the timing repair there. Fill is plain fill cells without
decap.

First run (part-route-1)
------------------------

Global route had no overflow. Setup read -0.654 ns there before repair, 0.6 ns
worse than after the tree, and -0.16 ns after repair, 23 jumpers and 7 diodes,
inside the -0.20 ns margin for this stage. Shift-mode hold read +0.04 ns at
global route and was repaired to +0.05 ns with one buffer. Detailed routing
converged in five passes with no violation, and antenna repair left none.

.. code-block:: text

   Metal2   92122   36866   40.02%   0 / 0 / 0
   Metal3  158352   59912   37.83%   0 / 0 / 0
   Total   756292  141037   18.65%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

The sign-off checks, run on a copy of this layout, found four faults:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.071758 ns (at least 0),
     u_accumulation.write_data_i[19]$_DFF_P_/Q to u_ram_i0.u_macro/B_DIN[19]
   fail slew/func/typ_1p20V_25C: 1854 pins over; worst
     u_scan.g_lane[1].u_lane.carry_vector_q[16]$_DFF_P_/SCE 60.27 ns (at most 2.507)
   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions
     (different net) is 1.8 um' at (708.30, 952.35) ...
   error run: yosys exited with 1: ERROR: Cannot add cell
     `\clkbuf_leaf_36_clk_core_regs_sram' because a signal with the same name ...

- SRAM input hold. The SRAMs' hold time is 0.8 ns at the slow corner, and the
  inputs' hold read up to 0.12 ns worse after extraction than in the estimates
  that repair used. Repair now gives the SRAM clock pins 0.2 ns of hold
  uncertainty, 0.15 ns over the clock's, and takes it off afterwards.
- Scan enable slew. One ``sg13g2_buf_2`` drove all 1,853 scan-enable pins.
  ``repair_design`` leaves a net under case analysis alone, so ``resize.tcl``
  (``PRE_RESIZE_TCL``) takes the case analysis off ``scan_en`` and
  ``test_mode`` before it. The placement repair then added 368 buffers, against
  35 before.
- NW.b1 between the two SRAMs of each strip, which stood 1.33 um apart. The
  strip now holds a 2.4 um gap (``sram_gap`` in ``setup.tcl``), which widens
  the die by 0.96 um to 1,417.92 um, and a placement blockage over the gap.
- The SRAM clock buffer and its net had the same name, which the netlist
  readers refuse. The net is now named ``..._sram_clock``.

Layout, grid, antenna, routing, LVS, power, IR drop, gate simulation,
equivalence and the structure and crossing checks passed on that copy (the
last four on a copy with the four nets renamed).

Second run (part-route-2)
-------------------------

The second run had the hold and scan-enable fixes. It was stopped in detailed
routing when the NW.b1 markers were found, since the floorplan had to change.
Its tree and global route matched the first run's: setup +0.09 ns after the
tree, -0.07 ns (TNS -0.14 ns) at global route, hold +0.05 ns, no overflow.

Third run (part-route-3)
------------------------

================ ========== ========== ========== =========
Stage            Setup (ns) TNS (ns)   Hold (ns)  Time (s)
================ ========== ========== ========== =========
placement        +0.26      0.00       -          112
clock tree       +0.01      0.00       +0.05      47
global route     -0.07      -0.21      +0.05      92
================ ========== ========== ========== =========

Global route had no overflow (18.97% of the capacity used), and read -0.535 ns
before repair.
Detailed routing converged in eight passes with no violation, and antenna
repair then added 6 diodes and rerouted clean. With the flow's own extraction
(nominal rules, ORFS final report) setup slack is +0.28 ns with no negative
total, hold +0.04 ns with no violation, and no slew or capacitance miss.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   finish__timing__setup__ws 0.284302, finish__timing__hold__ws 0.0402615
   max slew violation count 0
   max fanout violation count 2
   fanout8580/X    8    10    -2 (VIOLATED)

================ ========== ========== ========== =========
Stage            Setup (ns) TNS (ns)   Hold (ns)  Time (s)
================ ========== ========== ========== =========
detailed route   -          -          -          423
final, extracted +0.28      0.00       +0.04      52
================ ========== ========== ========== =========

Not checked
-----------

The timing views and the full sign-off run were not made on this layout. Two
nets still exceed the fanout limit of 8 (10 and 9 loads), behind buffers that
placement repair added. The hold figure above is the flow's nominal
extraction, not sign-off's corners, so the SRAM hold fix is unproven there.

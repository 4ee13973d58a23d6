Mode switches, the strict antenna ratio and release-12
======================================================

This record covers three faults in the flow and the constraints, and the
layout and sign-off built once with all three mended (release-12, commit
49df122). It starts from release-10 (bd311f7), which had passed every line.

The register crossing after the hold step (mode-switch-bad-1, mode-trial-1)
---------------------------------------------------------------------------

The top's hold step repaired the functional mode, unset the two
clock-to-clock exception pairs, read the shift SDC, repaired again and read
the functional SDC back. ``read_sdc`` only adds. The shift SDC bounds the
crossing by pins (``set_max_delay 20.0 -ignore_clock_latency`` to the D and
GATE pins of ``u_register_file`` and ``u_register_port``), and an exception
whose ``-to`` names pins outranks the functional file's clock-to-clock 7.41
ns bound over the same paths, so every later stage timed those endpoints
against 20 ns. The ECOs' timing (``flow/tech/eco_timing.tcl``,
``eco_hold.tcl``) switched the same way. The shift repair also kept the
functional false path through ``u_part*/scan_out*``, where the chains run
in shift, and the shift file's ``scan_out`` output delays stayed in force
in the functional mode.

``flow/tech/modes.tcl`` now makes every switch. ``mode_read_shift`` notes
the session's constraints as ``write_sdc`` gives them, unsets every path
exception and output delay, and reads the shift file. ``mode_read_functional``
unsets them again, reads the functional file, and stops the stage unless
the constraints equal those noted, port delay values and reference pins
aside. Both levels' hold steps and the ECOs use the two procedures.

``make mode-switch`` runs both switches on ``tests/cases/mode_switch``, a
two-clock netlist whose files hold the same kinds of exception, and
``make mode-switch-bad`` replays the earlier sequence, which must fail
(mode-switch-bad-1):

.. code-block:: text

   mode-switch: functional file alone: required 7.212 ns (path delay)
   mode-switch: in shift mode the scan path through chain_buf/X is not timed
   mode: left from the shift mode: set_max_delay -ignore_clock_latency -from [get_clocks {clk_reg}] -to [get_pins {ctl_reg/D}] 20.0000
   mode: left from the shift mode: set_output_delay * -clock [get_clocks {clk_core}] -max -add_delay [get_ports {scan_out}]
   mode-switch: after the switch: required 19.802 ns (path delay)
   Error: test_mode_switch.tcl, 82 mode-switch: FAIL (shift, check, crossing)

With the flow's procedures the same case gives 7.212 ns after the switch,
and the scan path is timed in shift. Before the release, the new hold steps
ran on a clean build's partition and top (mode-trial-1, commit bb90aee, 4
threads, to the top's clock tree): each restored its constraints (847
lines of ``write_sdc`` at the partition, 2,016 at the top), and two
switches each way on the partition's clock-tree database left every slack
as it was.

The strict antenna ratio (base-1, release-11, antenna-probe-2)
--------------------------------------------------------------

``scripts/strict_antenna.py`` let a cumulative ratio up to 1.1 times the
rule stand. The tolerance is gone, so any marker fails the check, and
``tests/cases/antenna_bad`` gains gate C at 202.7 against 200, which the
check must fail and the earlier script let stand, and gate D at 196.7,
which it must pass.

A clean build of 105a0b3 (base-1, the partition only) repeated release-10's
partition markers. All six lie on one gate:

.. code-block:: text

   FAIL  Ant.b_Metal5            201.8 / 200  polygon: (106.22,388.33;106.22,388.75;106.35,388.75;106.35,388.33)
   hold9274 sg13g2_dlygate4sd3_1, A on the input swp_exponent[2]
   check_antennas -net swp_exponent[2]:  Metal5  Cumulative area ratio: 197.95  Required ratio: 200.00

``check_antennas`` leaves out the Metal1 of an input pin that states no
partial metal area in the cells' LEF. The delay cell's A pin has 0.42 um2
of Metal1 over 0.1092 um2 of gate, which is the 3.87 between the two
figures. Commit e1ecec7 made every repair after detailed routing use
``repair_antennas -ratio_margin 10``. Release-11 (``make signoff`` from a
clean clone of e1ecec7) left the same six markers on the same gate, and was
stopped after the partition's strict check. On that routed partition
(antenna-probe-2), ``repair_antennas -ratio_margin`` found no net at margins
of 10 and 50, while the same session with each routing layer's antenna
area factor at 1 / 0.9 flagged six nets, that one at 219.94, and
``repair_antennas`` then inserted 9 diodes and left none at the rule.

From 49df122 the detailed route stage of both levels sets that factor in
its PRE hook and puts it back to 1 in its POST hook, so ORFS's repair
rounds work from 90% of each limit and the database keeps the kit's rule.
The metal-only ECO and the timing ECOs' reroutes repair with the factor
set. In release-12 the partition's route stage found 12 nets within the
margin, inserted 30 diodes, then 2 more for one net, and ended with none.

The written reasons of the raw-reset exceptions
-----------------------------------------------

The top's functional SDC said that ``rst_core_n`` sets the core's reset
flag directly and that the raw core reset sets that flag asynchronously.
In the RTL the register file's ``rst_core_n`` port is the synchronized
``core_reset_n``, and the raw pin reaches only ``u_core_reset``'s two
flops. The two comments now say so (commits 3178525 and fce0e06). The
exceptions are unchanged.

Release-12
----------

``make signoff`` from a clean clone of 49df122 with an empty ``build/``, at
8 threads.

``make signoff`` from a clean clone of 49df122 with an empty ``build/``, at
8 threads, from 07:56 to 10:41 UTC (2.75 hours). The partition (part-route
stages of the run, part-signoff-18):

.. code-block:: text

   hold: shift mode before repair
   mode: functional constraints restored (847 lines of write_sdc as noted)
   antenna: checks and repairs from 10% under each limit
   [INFO GRT-0012] Found 12 antenna violations.        (after the first detailed route)
   [INFO GRT-0015] Inserted 30 diodes.
   antenna: checks and repairs at each limit
   strict_antenna: PASS 0 markers over the rule's ratio

part-signoff-18 gave SIGNOFF PASS, 28 checks passed: setup +0.135 ns at the
slow corner, hold +0.066 ns at the fast corner, IR drop 0.109%, 26,199
placed cells, utilization 53.17% (sign-off's count). The same build signed
off again from the project's checkout with ``--release`` (part-signoff-19,
``--out`` of its own) passed 30 checks, lock and record among them.

The top (top-route-21):

.. code-block:: text

   mode: functional constraints restored (2016 lines of write_sdc as noted)   (clock tree, global route, each ECO)
   route: after legalization, setup -0.169 ns, hold 0.041 ns                  (global route, no overflow)
   [INFO DRT-0199]   Number of violations = 0.                                (detailed route, 18 minutes)
   [INFO GRT-0012] Found 152 antenna violations.  [INFO GRT-0015] Inserted 178 diodes.
   [INFO GRT-0012] Found 11 antenna violations.   [INFO GRT-0015] Inserted 14 diodes.
   ... two more rounds of 2 nets and one of 1, then none within 10% of a limit
   eco_drc: 0 nets break an antenna rule, 0 come within 10% of one
   eco_setup: after: setup 0.110 ns (func), 0.000 (shift)
   eco_setup: WARNING the ECO did not improve the database, which is left as it is
   eco_hold: u_track.vector_cal[11]$_DFF_P_/D left, hold -0.015 ns, setup 0.188 ns too small for 1 delay cells
   eco_hold: 0 router markers after the ECO; hold -0.015 ns before, -0.018 after
   eco_hold: WARNING the ECO did not improve the database, which is left as it is

The stage margins were met (placement +0.341, tree +0.000, global route
-0.170 against -0.20, detailed route +0.039 ns), against +0.347, +0.050,
-0.060 and +0.234 ns in release-10. The worst path after routing runs from
``u_track.u_scaler.valid_pipe[2]`` to ``u_track.vector_cal``, the same
endpoints that the hold miss below holds back. Both ECOs were thrown away.
The setup ECO's gain in the functional mode did not count, since it
compared the lower of the two modes and the shift mode reads 0.000 ns at
the crossing latch's borrow. The hold ECO left its worst endpoint for lack
of setup room, and its other 24 delay cells with the reroute ended at
-0.018 ns.

top-signoff-15 gave SIGNOFF FAIL on two checks, 27 passed (drc, lvs,
antenna, routing, ir, electrical and the crossing checks among them):

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.014678 ns (at least 0), u_register_file.g_phase[2].phase[11]$_DFF_PN0_/Q to u_track.vector_cal[11]$_DFF_P_/D; 11 of 14337 endpoints miss, by 0.07341 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.014674 ns (at least 0), u_register_file.g_phase[20].phase[11]$_DFF_PN0_/Q to u_track.u_angle.current_i[11]$_DFF_P_/SCD; 11 of 14351 endpoints miss, by 0.07333 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.57939 ns (at most 0.5), u_snapshot_buffer.slot_1[498]$_DFF_P_/CLK at 3.417, mean 3.996; 1 of 1110 port registers over

Functional setup +0.039 ns at the slow corner, clock-pin slew 99.8 ps at
the typical corner, IR drop 0.399%, power 221.08 mW, 59,318 placed cells,
0 drc markers. The hold path starts at a register-file flop whose gated
clock reaches it at 1.40 ns at the fast corner, where the endpoint's clock
arrives at 2.19 ns. The snapshot register's clock comes through the slot-1
clock gate, which hangs off an early branch of clk_core's tree (3.18 ns at
the nominal extraction); release-10 read a port skew of 0.396 ns, and the
cause of the change was not examined.

Flat timing (flat-16) agrees with the views within 0.025 ns in both modes
at both corners and fails only on the same hold miss (-0.015 ns on
clk_core at the fast corner). The strict antenna check failed at the top:

.. code-block:: text

   FAIL  Ant.b_Metal3            206.1 / 200  polygon: (1354.77,467.71;1354.77,468.13;1354.9,468.13;1354.9,467.71)
   ... the same gate from Metal3 to TopMetal2, 10 markers

The gate is ``hold9076/A`` inside ``u_part0`` (mirrored), a delay cell on
the partition's input ``swp_weight[71]`` 67 um from the pin. At the
partition alone it reads under 180. At the top, ``check_antennas`` reads
the top's net at 74.80 on Metal3 at that pin, with the driver's diffusion
joined only from Metal4, and the rest of the 206.1 is the partition's own
wire behind the pin, which the top's checker does not count (partial-probe-2
below). No diode stands beside the partitions' inputs at either level.

Summary: 15 of 18 lines passed. Failed: the top's sign-off, flat timing and
the top's strict antenna check.

Sign-off's antenna check and a partition pin's own metal (partial-probe-2)
--------------------------------------------------------------------------

The ``tool:`` row was tried again on release-12's top with the installed
command (signoff 1.6d, OpenROAD 26Q2): in the loaded ``6_final.odb``, an
``ANTENNAPARTIALMETALAREA`` of 50 um2 on Metal3 was added to
``cov_partition``'s ``row_data[35]`` pin (``dbMTerm.addPartialMetalAreaEntry``),
and ``check_antennas -net row_data\[215\] -verbose`` wrote the same report
before and after, line for line. The row stays.

The route ECOs on release-12's top (eco-trial-2, eco-trial-3)
-------------------------------------------------------------

Two changes to the route ECOs followed. The setup ECO counts a gain in one
mode with no loss in the other (0859063). The hold ECO puts the delay cells
of an endpoint whose own setup is too small at the load pin of its worst
hold path nearest the startpoint whose worst setup leaves room, which
delays that path's short branch only. Both ran on a copy of release-12's
build, the ECO stage and the GDS run again from release-12's routed
database.

In eco-trial-2 (0859063, 4 threads) the branch step read the path's pin
list through the launch clock and chose ``delaybuf_28_clk_core/A``, a
buffer of clk_core's tree, since ``get_property is_clock`` does not mark a
clock buffer's pins. It was stopped during the hold ECO. From 3931363 the
step stops at the path's start (``start_path``) and skips the pins that
``sta::is_clock`` marks. eco-trial-3 (3931363, 8 threads):

.. code-block:: text

   eco_setup: after: setup 0.110 ns (func), 0.000 (shift); hold -0.018 ns (func), -0.018 (shift)
   eco_setup: wrote .../5_route.odb
   eco_hold: u_track.vector_cal[11]$_DFF_P_/D, hold -0.018 ns, setup 0.257 ns: 1 delay cells at _80336_/B on its worst hold path
   eco_hold: 28 delay cells on 28 endpoints, 0 buffers in front of macro pins
   eco_hold: 0 router markers after the ECO; hold -0.018 ns before, 0.022 after; setup 0.000 before, 0.000 after
   eco_hold: after: setup 0.112 ns (func), 0.000 (shift); hold 0.022 ns (func), 0.023 (shift)
   eco_hold: wrote .../5_route.odb

``_80336_/B`` is the and gate that takes ``u_register_file.g_phase[2].phase[11]``
into the calibration select, so the delay cell sits on the register-file
branch of the path and not on the endpoint's shared input.

The sign-off of that layout, in the trial's copy of the build with
release-12's partition run beside it (top-signoff-16), passed 29 checks
and failed one:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.58093 ns (at most 0.5), u_snapshot_buffer.slot_1[498]$_DFF_P_/CLK at 3.417, mean 3.998; 1 of 1110 port registers over
   SIGNOFF FAIL chlorite_btp (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults

Functional setup +0.105 ns at the slow corner, hold +0.025 ns at the fast
corner in both modes, clock-pin slew 99.4 ps, IR drop 0.399%, 59,347
placed cells, 0 drc markers. The strict antenna check on its GDS kept the
same 10 markers on ``u_part0``'s ``hold9076/A`` (206.1). This is a trial on
a copy of a build, not a release run; no clean clone of 0859063 or 3931363
was built.

Still open
----------

- The strict marker behind a partition input: a diode beside each
  partition input, at the partition's port or beside the pin at the top,
  joined on the pin's layer or below.
- The port skew of the snapshot buffer's slot-1 registers (0.58 ns early
  against the registers' mean at the slow corner). Its cause was not
  examined.
- Then one ``make signoff SIGNOFF_RELEASE=1`` from a clean clone.

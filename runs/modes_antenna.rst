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

Release-13: --record and --release in one run
---------------------------------------------

Release-13 was ``make signoff SIGNOFF_RELEASE=1`` from a clean clone of
0859063. ``signoff_all.py`` gave each level's sign-off both ``--record``
and ``--release``, which sign-off refuses, and the partition's run ended at
once:

.. code-block:: text

   cov_partition   FAIL, SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   8 of 18 passed

From baf01fe each level is recorded first, and then signed off again with
``--release`` in a run of its own: ``release-cov_partition`` in the side
slot while the top is built, and ``release-chlorite_btp`` after the flat
timing, which reads the top run's parasitics.

A diode beside every partition port (trial-13, release-14)
----------------------------------------------------------

The strict marker behind ``u_part0``'s input ``swp_weight[71]`` needs
diffusion joined to the pin on Metal3 or below. Three placements of a
diode beside each of the partition's 141 non-clock inputs (and its 139
outputs) were tried on a copy of release-12's partition build (trial-13):

- Placed at global route, as the output diodes had been: they found the
  sites beside the ports taken and landed up to 64.9 um away; the router
  joined 57 of the 141 input diodes to their pins on Metal3 or below (the
  abstract's count), and 105 of the 139 outputs.
- Fixed at the floorplan: the macro step refused a fixed standard cell in
  its area (``MPL-0050``). From the row step, after the platform's
  ``cut_rows``, they stood at most 12.4 um from their ports, and 111 of 139
  outputs were joined; but none of the inputs, since the placement stage's
  port buffers had moved every input diode, with the port's loads, behind
  the buffer.
- Joined again to the port's net after the global route stage's last
  repair (dd8f187): release-14, below, found the fault of that.

Release-14 (``make signoff SIGNOFF_RELEASE=1``, clean clone of dd8f187,
stopped by the flow after the partition) joined 280 of 280 diodes again
and passed the partition's strict antenna check, but:

- Sign-off's structure check failed on ``scan_out[0]`` to ``scan_out[3]``
  (drivers that can fight) and the four-state run read ``scan_out``
  unknown. The RTL ties each ``scan_out`` low until the chains are
  stitched; the diode held that first net after the stitching gave the
  port a new one, so its tie cell stayed, and the written netlist showed it
  driving the port beside the chain's buffer.
- The slow view's session stopped on a segmentation fault in the timer's
  worker threads while they seeded the input delays that name a reference
  pin (``ArrivalVisitor::enqueueRefPinInputDelays``). Three runs of the
  same step on the same database after it passed; at one thread it took
  6.5 minutes (views-probe-1).

From e80c5c7 the diodes are placed with no net at the row step and joined
once, to their ports' nets, after the global route stage's last repair
(``port_diodes_join``), and the views' session ran the timer on one
thread. Release-15 (clean clone of e80c5c7) joined 280 diodes, and the
abstract stated diffusion on 140 of the 141 non-clock inputs
(``swp_exponent[0]`` not) and on 135 of the 139 outputs. The partition
signed off (SIGNOFF PASS, 28 checks) and its four-state run, scan flush
and stage margins passed. The typical view's session then stopped on
``ORD-2018`` (a pin that is no instance or block pin) while it measured
the derate shifts of the input constraints, after it had unset the
written SDC's input delays, which name a reference pin: OpenSTA fails some
time after such a delay is removed, and the slow view's segmentation fault
in release-14 had come at the same point (nothing was printed between the
scaled wire and the fault). From 433bbda that measurement runs in a second
session, whose constraints are the written SDC less its input delays, and
the views' own session removes no input delay (views-probe-2 on
release-15's partition: the three views written, derate shifts at most
0.158 ns at the slow corner, 0.070 at the fast; release-12's were 0.142
and 0.066).

Port skew of the snapshot buffer (cts-probe-3, skew-probe-3, eco-trial-4)
-------------------------------------------------------------------------

Sign-off held ``u_snapshot_buffer.slot_1[498]`` 0.579 ns before the
registers' mean (3.417 against 3.996 ns, slow corner; limit 0.5). The
registers at the ports number 1,110, and 1,024 of them are the two slot
registers of the snapshot buffer, each slot behind a clock gate.

- cts-probe-3 ran ``clock.tcl`` again on release-12's placement with a
  padding step for the port registers' gates: at the tree's placement the
  slot gates' registers stood at 3.961 and 3.972 ns against the mean
  3.994, so the step added nothing, and it was not kept.
- skew-probe-3 timed release-12's final database two ways: on the
  placement estimate the slots stood at 3.960 and 3.971 ns against 3.994;
  on the flow's extraction at 3.644 and 3.652 against 3.915. The gates'
  feed runs long wires that route faster than the tree's estimate, while
  the register tree's many short levels do not move.

So the fix went where the routed wires are known, the clock ECO
(ea9d42e). ``flow/tech/port_registers.tcl`` finds the port registers and
the gate of each one's branch, and reads their latencies as sign-off's
port budgets do. eco-trial-4 ran it on release-12's routed top after the
setup ECO, in a copy of the build (8 threads):

.. code-block:: text

   eco_clock: gate u_result_fifo.u_output_gate.u_cell, 64 port registers of clk_core at 3.671 to 3.692 ns, mean 3.681, against the clock's mean 3.999 (slow)
   eco_clock: gate u_snapshot_buffer.u_slot_1_gate.u_cell, 512 port registers of clk_core at 3.420 to 3.562 ns, mean 3.544, against the clock's mean 3.999 (slow)
   eco_clock: gate u_snapshot_buffer.u_slot_0_gate.u_cell, 512 port registers of clk_core at 3.538 to 3.569 ns, mean 3.552, against the clock's mean 3.999 (slow)
   eco_clock: port registers behind clock gates at most 0.580 ns from their clock's mean (slow)
   eco_clock: 11 padding buffers inserted ahead of 3 clock gates
   eco_clock: 0 router markers, 0 clock pins over the target after the ECO; port registers 0.580 ns from the mean before, 0.242 after; setup 0.000 ns before, 0.000 after; hold -0.018 before, -0.042 after

The ECO's 0.580 ns before padding equals sign-off's 0.579. Its first
version kept hold within 0.02 ns and threw the result away; padding takes
hold margin from the paths into the padded registers, so hold may now lose
up to 0.10 ns there, which the hold ECO after it restores. The hold ECO
then put 104 delay cells on 104 endpoints and read hold -0.042 to -0.012 ns
(func) and +0.027 (shift).

The functional figure of the ECOs came from the SDC that the route stage
wrote, whose port budgets name the register that stood nearest the mean on
that stage's estimate; on the extraction it came 0.27 ns early. The same
layout timed with the committed file read again (fresh-probe-1, as
sign-off reads it) gave setup +0.042 ns and hold +0.027 ns in both modes,
and the slot inputs' hold that the written file read at -0.01 ns stood at
+0.017 ns or more. From 89f0aaa the ECOs time the shift mode first and the
functional mode after the switch back, which reads the committed file
again, and the setup ECO's repair switches once before it repairs.

The sign-off of eco-trial-4's layout, in the trial's copy of the build with
release-12's partition run beside it (top-signoff-17, 4 threads), passed:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core: 0.23908 ns (at most 0.5), u_snapshot_buffer.slot_1[498]$_DFF_P_/CLK at 3.822, mean 4.061; 0 of 1110 port registers over
   hold/func/fast_1p32V_m40C: 0.021468 ns (at least 0), snap_data[280] to u_snapshot_buffer.slot_1[280]$_DFF_P_/D
   setup/func/slow_1p08V_125C: 0.039262 ns (at least 0), scan_in[0] to u_part0/scan_in[0]
   SIGNOFF PASS chlorite_btp: 30 passed; not applicable: lock, frozen, rebuilt, faults

59,436 placed cells, IR drop 0.399%. The worst hold is now on the padded
slots' inputs. This is a trial on a copy of a build (release-12's layout
with the ECOs of the work tree that became ea9d42e, before 89f0aaa), not a
release run.

Release-16
----------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14`` from a clean clone of
433bbda with an empty ``build/`` (flow at 8 threads). The partition's flow
took 22.2 minutes and its views 6.7.

The partition:

.. code-block:: text

   port_diodes: 139 diodes at the output ports and 141 at the input ports, the farthest 12.4 um from its port
   port_diodes_join: 280 port diodes joined to their ports' nets
   abstract_antenna: 2 of 142 inputs without diffusion joined on the pin's layer or below: clk_core swp_exponent[0]
   abstract_antenna: 4 outputs without diffusion joined on the pin's layer or below: diag_max[13] diag_max[17] row_data[19] row_data[29]
   signoff-cov_partition: SIGNOFF PASS cov_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   release-cov_partition: SIGNOFF PASS cov_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The two sign-off runs are part-signoff-20 (recorded) and part-signoff-21
(with ``--release``). Setup +0.278 ns (slow), hold +0.052 ns (fast), 26,355 placed cells,
utilization 53.11%, IR drop 0.099%; stage margins, scan flush (463, 463,
463, 464 flops), four-state and the layout measures passed. Two of the
project's checks failed on it:

- The strict antenna check: 10 markers on one gate inside ``u_ram_i1``'s
  SRAM at (381.7, 92) um, 221.1 against 200 from Metal3 up. A trace of the
  GDS (klayout, the kit's layer numbers) puts the gate on ``net8417``,
  which ``wire8418`` drives to ``place7241/A`` and the SRAM's ``A_ADDR[6]``
  over about 450 um of the partition's Metal2 to Metal4, with no diode.
  The SRAM's LEF states that pin's inner wire (``ANTENNAPARTIALMETALAREA
  14.3819`` on Metal2) and its inner cumulative ratio
  (``ANTENNAMAXAREACAR 72.511327``). OpenROAD's checker reads the pin at
  a cumulative 148.24 on Metal3 (``check_antennas -net net8417``,
  antenna-probe-3), and the strict reading is that plus the pin's inner
  ratio: 148.24 + 72.51 = 220.75, against 221.1. The checker does not add
  the inner ratio of a macro's pin, as it does not add a partition pin's
  partial metal, and passed the net under its 10% margin.
  Release-12's partition had no marker; which of its SRAM input nets were
  long was a matter of its placement.
- The wire-capacitance correlation: Metal5 0.1444 fF/um before routing
  against OpenRCX's 0.1522 (-5.1%, limit 5%, 16.0% of the wire); release-12
  read 0.1511 (-4.4%). rc-trial-1 (433bbda with Metal5 at 0.1517 fF/um,
  the mean of part-route-7's, release-12's and release-16's extractions;
  the partition alone at 4 threads) read -0.6%. That value is not in the
  tree: it changes every estimate of both levels and needs a release of
  its own.

The top (top-route-22), as far as it had gone when this record was
written: global route at setup -0.07 ns and hold -0.02 ns with no overflow
(release-12: -0.169 and +0.041), 23 minutes; detailed route to 0 markers,
53 minutes with its antenna rounds. The route ECOs:

.. code-block:: text

   eco_setup: before: setup 0.077 ns (func), 0.000 (shift); hold -0.010 ns (func), -0.010 (shift)
   eco_setup: after: setup 0.134 ns (func), 0.000 (shift); hold -0.013 ns (func), -0.013 (shift)
   eco_clock: gate u_result_fifo.u_output_gate.u_cell, 64 port registers of clk_core at 3.609 to 3.638 ns, mean 3.624, against the clock's mean 3.958 (slow)
   eco_clock: gate u_snapshot_buffer.u_slot_1_gate.u_cell, 512 port registers of clk_core at 3.658 to 3.685 ns, mean 3.670, against the clock's mean 3.958 (slow)
   eco_clock: gate u_snapshot_buffer.u_slot_0_gate.u_cell, 512 port registers of clk_core at 3.544 to 3.689 ns, mean 3.664, against the clock's mean 3.958 (slow)
   eco_clock: 9 padding buffers inserted ahead of 3 clock gates
   eco_clock: 0 router markers, 0 clock pins over the target after the ECO; port registers 0.414 ns from the mean before, 0.168 after; setup 0.000 ns before, 0.000 after; hold -0.013 before, -0.040 after
   eco_hold: before: setup 0.081 ns (func), 0.000 (shift); hold -0.040 ns (func), -0.040 (shift)
   eco_hold: 882 endpoints under a hold slack of 0.03 ns
   eco_hold: 882 delay cells on 882 endpoints, 0 buffers in front of macro pins

The ECOs' functional figures are read from the committed file on each
session's parasitics from this release on (89f0aaa). The padding took the
functional setup from +0.134 to +0.081 ns (the path was not read), and the
hold ECO's 882 endpoints are mostly the padded slots' inputs, whose hold
budget is 0.0 ns against the mean:

.. code-block:: text

   eco_hold: 0 router markers after the ECO; hold -0.040 ns before, 0.022 after; setup 0.000 before, 0.000 after

The top's flow took 164 minutes. Its sign-off (top-signoff-18, 14 threads):

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core: 0.22717 ns (at most 0.5), u_result_fifo.write_pointer[3]$_DFFE_PN0P_/CLK at 4.23, mean 4.003; 0 of 1110 port registers over
   setup/func/slow_1p08V_125C: 0.075743 ns (at least 0), scan_in[0] to u_part0/scan_in[0]
   hold/func/fast_1p32V_m40C: 0.014174 ns (at least 0), snap_data[426] to u_snapshot_buffer.slot_0[426]$_DFF_P_/D
   SIGNOFF PASS chlorite_btp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

60,639 placed cells, IR drop 0.308%, clock-pin slew 93.4 ps. Scan flush,
stage margins (global route -0.070, detailed route +0.166 ns), the layout
measures, the top-pin check and the scan-out proof passed. The top's
strict antenna check read 10 markers, the partition's gate inside
``u_ram_i1`` (221.1, in the partition's cell), and no marker of the
top's own: the gate behind ``swp_weight[71]`` that release-12 left is
gone. The top's wire-capacitance correlation failed: its own Metal5
value, fitted on release-5c, is 0.1563 fF/um against OpenRCX's 0.1481
(+5.5%, 5.6% of the wire). Flat timing passed (flat-17):

.. code-block:: text

   flat_timing: func slow, worst slack in ns by capture clock
   flat_timing: clock      flat setup  flat hold view setup  view hold
   flat_timing: clk_core        0.159      0.052      0.077      0.103
   flat_timing: func fast, worst slack in ns by capture clock
   flat_timing: clk_core        1.385      0.002      1.368      0.014
   flat-timing: passed in every mode and corner

The top's release bars passed (top-signoff-19):

.. code-block:: text

   release-chlorite_btp: 18.7 min, SIGNOFF PASS chlorite_btp: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff_all: all steps done in 4.43 h
   rc-correlation                FAIL, exit 2
   rc-correlation-chlorite_btp   FAIL, exit 2
   strict-antenna-cov_partition  FAIL, exit 2
   strict-antenna-chlorite_btp   FAIL, exit 2
   16 of 20 passed

Every other line passed.

SRAM inputs and the ratio inside the macro (antenna-probe-4, rc-trial-2)
------------------------------------------------------------------------

The SRAMs' LEF states, on each input pin, the cumulative antenna ratio of
the macro's own wire behind it (``ANTENNAMAXAREACAR``): 44.6 to 82.4 on the
address pins of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 15 to 22 on most data
and control pins, and 39.7 to 70.2 on the address pins of the weight
store's ``RM_IHPSG13_1P_64x64_c2_bm_bist``. OpenROAD's checker does not add
it (antenna-probe-3). From 5f86a31, ``flow/tech/sram_diodes.tcl`` runs
after the global route stage's antenna repair at both levels: it reads one
verbose ``check_antennas`` report of every net, adds each SRAM input's
inner ratio to the checker's cumulative ratio on each layer, and puts a
diode in front of each pin where the sum passes 80% of the layer's required
ratio (the required ratio is the checker's own, so a layer where the
driver's diffusion is joined is not flagged). Each diode is legalized
alone, every other cell locked.

Two first forms did not serve, on release-16's partition (``6_final.odb``):

- Scaling every routing layer's rule for each net, as
  ``flow/tech/antenna_margin.tcl`` does for a whole session, flagged no
  net: the checker keeps the factor of its first call in a session
  (``check_antennas -net net8417 -verbose`` read 148.24 on Metal3 at
  factors of 1, 1.86 and 5).
- A check of one net at a time read the right nets, but on global routes
  each check took 0.3 s, 6.5 minutes for the partition's 1,232 inputs; the
  one check of every net takes 10 s, and its verbose report goes only to a
  file.

antenna-probe-4 (the procedure on release-16's databases, 5f86a31's form):

.. code-block:: text

   partition, final layout:
   sram_pin_diodes: probe_diode_1 on u_ram_i1.u_macro/B_ADDR[5] (net8293), inner ratio 66.97
   sram_pin_diodes: probe_diode_2 on u_ram_i1.u_macro/A_ADDR[6] (net8417), inner ratio 72.51
   sram_pin_diodes: 1232 SRAM inputs checked with their inner ratios, 2 diodes; the highest sum before them 110.4% of its limit (margin 20%)
   partition, 5_1_grt.odb with a global route of the probe's own:
   sram_pin_diodes: 1232 SRAM inputs checked with their inner ratios, 2 diodes; the highest sum before them 187.8% of its limit (margin 20%)
   place_sram_pin_diodes: 2 diodes, the farthest 20.2 um from an SRAM pin on its net
   top, 5_1_grt.odb with a global route of the probe's own (not the flow's layer adjustments):
   sram_pin_diodes: 1112 SRAM inputs checked with their inner ratios, 14 diodes; the highest sum before them 189.2% of its limit (margin 20%)
   place_sram_pin_diodes: 14 diodes, the farthest 19.0 um from an SRAM pin on its net

110.4% is A_ADDR[6]'s 148.24 + 72.51 over 200, against the strict check's
221.1. The top's 14 are weight-store data pins and one ``A_CLK``, on the
probe's own global route; the flow's figure is release-17's.

rc-trial-2 built the partition at 8 threads from a copy of release-16's
build with 5f86a31's flow (every stage again, since the platform's wire
values changed):

.. code-block:: text

   sram_pin_diodes: sram_pin_diode_1 on u_ram_i1.u_macro/B_ADDR[5] (net8293), inner ratio 66.97
   sram_pin_diodes: sram_pin_diode_2 on u_ram_i1.u_macro/A_ADDR[6] (net8417), inner ratio 72.51
   sram_pin_diodes: 1232 SRAM inputs checked with their inner ratios, 2 diodes; the highest sum before them 116.5% of its limit (margin 20%)
   place_sram_pin_diodes: 2 diodes, the farthest 20.8 um from an SRAM pin on its net
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.60                                    (6_finish.rpt)
   Metal5,15.824,0.44,0.441018,-0.23,0.1517,0.151526,0.11,yes  (rc_correlation.csv)
   rc_correlation: PASS
   strict_antenna: PASS 0 markers over the rule's ratio

So both of the partition's misses of release-16 pass on that layout. The
top's own wire values (``flow/chlorite_btp/wire_rc_routed.tcl``) were
written again by ``scripts/rc_correlation.tcl`` from release-16's routed
top, whose correlation had read Metal5 at +5.5% and Metal4 at +3.4% on the
values fitted on release-5c; they are judged on release-17's top.

Sign-off's antenna check and a partition pin's own metal, in a fresh session (partial-probe-3)
-----------------------------------------------------------------------------------------------

Since the checker keeps what it read at its first call, partial-probe-1
and partial-probe-2, which added the partial metal area after a first
check, were tried again with the area added before any check
(release-16's top, ``6_final.odb``, OpenROAD 26Q2, signoff 1.6d): one
session with an ``ANTENNAPARTIALMETALAREA`` of 50 um2 on Metal3 on
``cov_partition``'s ``row_data[35]`` pin (``dbMTerm.addPartialMetalAreaEntry``)
and one without. ``check_antennas -net row_data\[95\] -verbose`` (the
top's net on ``u_part1``'s pin) wrote the same 35 lines in both; the gate
on it reads 84.15 on Metal3 either way. The checker does not count a
macro pin's partial metal, so the ``tool:`` row stays, with the strict
check as its stand-in.

Release-17
----------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_THREADS=14`` from a clean clone of
5f86a31 with an empty ``build/``, the flow at 8 threads, from 21:11 UTC.

The partition (part-signoff-22, part-signoff-23): the global route stage
put the same 2 diodes as rc-trial-2 in front of ``u_ram_i1``'s
``A_ADDR[6]`` and ``B_ADDR[5]`` (at most 20.8 um from their pins), and the
flow took 22.3 minutes.

.. code-block:: text

   signoff_all: [4/23] signoff-cov_partition: 12.6 min, SIGNOFF PASS cov_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff_all: [16/23] rc-correlation: 0.3 min, PASS
   signoff_all: [20/23] strict-antenna-cov_partition: 6.1 min, PASS
   signoff_all: [22/23] release-cov_partition: 4.8 min, SIGNOFF PASS cov_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.405 ns, hold +0.053 ns, 26,349 placed cells, utilization 53.11%,
IR drop 0.099%. The correlation reads Metal5 at 0.1517 against 0.1515
fF/um (+0.1%), every layer within 2.6%; the strict check finds 0 markers
(release-16: 10, at 221.1). Scan flush (463, 463, 463, 464 flops),
four-state, stage margins (global route -0.110 against -0.20 ns) and the
layout measures passed.

The top (top-route-23, top-signoff-20): the flow took 110 minutes.

- Global route: setup -0.036 ns, hold +0.016 ns after legalization, no
  second repair round, no overflow; 131 diodes beside gates that repair put
  on partition outputs; 5 SRAM diodes, all on data inputs of the weight
  store (``u_ram0_high`` ``A_DIN[4]`` and ``A_DIN[1]``, ``u_ram0_low``
  ``A_DIN[13]``, ``A_DIN[12]`` and ``A_DIN[8]``), the highest sum before
  them 99.5% of its limit.
- Detailed route: 0 markers.
- Setup ECO: +0.204 ns before, nothing to repair.
- Clock ECO: 9 padding buffers ahead of the snapshot buffer's two slot
  gates and the result FIFO's output gate; port registers 0.383 ns from
  the mean before, 0.129 ns after (slow corner); hold -0.013 to -0.043 ns.
- Hold ECO: 263 delay cells on 263 endpoints (release-16: 882), 6 buffers
  in front of macro pins; hold -0.043 to +0.022 ns, setup +0.162 ns, 0
  router markers.

.. code-block:: text

   signoff_all: [5/23] signoff-chlorite_btp: 54.5 min, SIGNOFF PASS chlorite_btp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff_all: [17/23] rc-correlation-chlorite_btp: 0.9 min, PASS
   signoff_all: [21/23] strict-antenna-chlorite_btp: 28.6 min, PASS

top-signoff-20 read functional setup +0.148 ns at the slow corner
(``scan_in[0]`` to ``u_part0/scan_in[0]``), hold +0.014 ns at the fast
corner (``snap_data[221]`` into ``u_snapshot_buffer.slot_0[221]``), port
skew 0.1685 ns on clk_core and 0.041 ns on clk_reg (slow), clock-pin slew
100.5 ps (typical), 58,959 placed cells, 220.9 mW. Its IR drop is 0.882%
against the top's 1.0% (10.6 mV on VSS at ``place20175``, (2240.61,
1787.73) um; VDD 0.389%), where release-16 read 0.308%: the VSS rail of
the arm's top row, along the notch's south edge at y 1,787.6 um, reads
over 8 mV from x 1,889 to 3,217 um, and the
clock tree's first buffers of ``clk_core_regs`` (``clkbuf_1_1_3``,
``clkbuf_2_2_0`` among them) stand on it. The top's correlation on its own
values, written from release-16's top: Metal5 C 0.1481 against 0.1559
fF/um (-4.98%, 5.6% of the wire), Metal4 -2.7%, the rest within 0.6%; so
the top's Metal5 moved by 5% between two layouts of the same floorplan.

Flat timing (flat-18, 7.3 minutes) passed in every mode and corner:

.. code-block:: text

   flat_timing: func slow, worst slack in ns by capture clock
   flat_timing: clock      flat setup  flat hold view setup  view hold
   flat_timing: clk_core        0.206      0.035      0.150      0.061
   flat_timing: clk_reg         6.439      0.306      6.439      0.306
   flat_timing: func fast, worst slack in ns by capture clock
   flat_timing: clock      flat setup  flat hold view setup  view hold
   flat_timing: clk_core        1.411      0.014      1.407      0.014
   flat_timing: clk_reg         7.022      0.082      7.022      0.082
   flat_timing: shift slow, worst slack in ns by capture clock
   flat_timing: clock      flat setup  flat hold view setup  view hold
   flat_timing: clk_core        0.000      0.035      0.000      0.061
   flat_timing: clk_reg         3.474      0.306      3.498      0.306
   flat_timing: shift fast, worst slack in ns by capture clock
   flat_timing: clock      flat setup  flat hold view setup  view hold
   flat_timing: clk_core        0.000      0.014      0.000      0.014
   flat_timing: clk_reg         6.884      0.082      6.891      0.082

Summary: 20 of 20 lines passed in 3.69 hours; the top's release run
(top-signoff-21) gave SIGNOFF PASS with 30 checks:

.. code-block:: text

   signoff_all: [23/23] release-chlorite_btp: 20.2 min, SIGNOFF PASS chlorite_btp: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff_all: all steps done in 3.69 h
   20 of 20 passed

Sign-off's ``lock`` check is not applicable in the clone, which has no
locked limits beside it; ``signoff lock`` in the working folder gave LOCK
PASS (0 of 2 locked files missing or changed).

Still open
----------

- The clock ECO's target: padding the slot gates only until the earliest
  port register stands about 0.3 ns before the mean would keep most of the
  snapshot inputs' hold margin (release-17: 263 delay cells, hold +0.014
  ns on a slot input).
- The top's Metal5 capacitance before routing read -4.98% on release-17,
  within the 5% limit by 0.02 points; a mean over several routed tops
  would leave room.
- The top's IR drop, 0.882% against 1.0%, on the VSS rail of the arm's top
  row along the notch's south edge. ir-probe-1 (release-17's
  ``6_final.odb``, the special wires of VDD and VSS and the rows at y 1,772
  to 1,800 um): ``ROW_471_2`` (y 1,784.16 to 1,787.94 um) and ``ROW_470_2``
  run from x 1,425.12 to 3,218.40 um, but the grid's VSS rail at the top
  edge of ``ROW_471_2`` (Metal1, y 1,787.72 to 1,788.16 um) runs only from
  x 1,425.12 to 1,742.98 um, to the notch's west edge; the VDD rail at y
  1,783.94 and the VSS rail at y 1,780.16 run across the whole arm. East of
  the notch's corner that row's cells join VSS only through their own
  abutting rails. The grid script needs a rail along that edge (or no row
  there) in the next layout.

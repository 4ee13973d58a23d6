# Chlorite-BTP

Chlorite-BTP is the beam acquisition and tracking processor of a phased-array
satellite terminal. It accumulates the 32 x 32 element-space covariance of
32-channel snapshots over a dwell, scans a 256-beam grid on the frozen
covariance and reports every beam power and the peak, and tracks the dominant
source by power iteration, reporting its angle error. It is built in IHP SG13G2
at 135 MHz as a top level, `chlorite_btp`, with four identical hardened
covariance partitions, `cov_partition`, and 20 SRAM macros.

![Placed chlorite_btp](runs/chlorite_btp_place.png)

The placed top of top-route-9 (commit a3a8a97): the four partitions (dark),
the arm with the snapshot buffer (red) and, at its east end, the result FIFO
and the power unit (green); the spine with the spine stages (orange), kept
clear of logic between `u_part0` and `u_part1` by soft blockages (shaded);
and the hub with the tracking loop (blue) and the weight store (purple)
between the two SRAM rows, and the register file and register port in the
180 um strip between the upper SRAM row and the notch (yellow) that the
beam-steering controller takes. The result FIFO sits about 650 um west of the
`res_` pins, not at the notch's corner as the plan has it; its output budget
was met in the flow up to global route. The partition alone is in
[runs/cov_partition_place.png](runs/cov_partition_place.png).

The design is **not signed off** at the top. `cov_partition` gives SIGNOFF
PASS (part-signoff-8 on part-route-9, commit 619461c, recorded in
`runs/signoff.csv`). The RTL is frozen at commit e51b1c8, with one later
change recorded in [runs/rtl_freeze.rst](runs/rtl_freeze.rst).

The top's newest layout, top-route-9 (commit a3a8a97 to global route,
9a5d608 for its hold ECO and final stage), is the first routed layout of the
closure floorplan: result and register pins on the notch's inner edges,
TopMetal1 on the kit's own pitch of 3.28 um, soft blockages that keep the
spine between the lower partitions clear, and a 180 um result strip. It met
every stage's setup margin up to global route (tree +0.10 ns, global route
+0.02 ns, hold +0.08 ns, no overflow), and detailed routing converged with no
marker in 14 passes (46 minutes at 12 threads). Its sign-off run,
top-signoff-3, ended SIGNOFF FAIL with 18 checks passed, drc, lvs and
routing among them, and closed the
clock-slew miss and every slew and 300 fF miss of top-signoff-2. It left
open:

- setup -0.352 ns on 14 endpoints (TNS -2.38 ns), hold -0.007 ns on 3,
  recovery -0.019 ns on 1. The flow's per-layer wire capacitance lies 15%
  below the routed top's extraction (against under 5% in the partition), so
  repair at global route saw lighter loads than the routed wires carry;
- one SRAM output at 67.44 fF against 64 fF;
- seven antenna nets at ratios 204 to 213, all at the hold ECO's delay cells;
- every check that reads the final netlist (rtl, structure, crossings,
  equiv, power, ir, gatesim) and the parasitics check, because 69 clock-feed
  buffers and their nets shared names, which Verilog forbids. The flow names
  the nets apart from commit 56c11fc; the top has not been rebuilt since.

The open items, with their figures, are in `signoff/pending`, and the runs
in [runs/closure.rst](runs/closure.rst).

![Routed chlorite_btp](runs/chlorite_btp_final.png)

The routed top of top-route-9 (commit 9a5d608, after its hold ECO), in the
same colours, with the fill cells drawn in grey over the rows.

## Targets and measured results

Figures name the run and commit they come from (runs are in
[runs/runs.rst](runs/runs.rst)). Closed means met by a sign-off run, or by the
named run where sign-off does not measure the target.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty; hold at fast | 7.41 ns | partition: setup +0.173 ns, hold +0.067 ns; top at sign-off: setup -0.352 ns (14 endpoints, TNS -2.38 ns), hold -0.007 ns (3 endpoints), recovery -0.019 ns (1 endpoint); flat hold -0.119 ns on top-route-4 (flat-3), not run on top-route-9 | part-signoff-8, 619461c; top-signoff-3 on top-route-9, 9a5d608; flat-3 on top-route-4, f871fff | partition closed; top open |
| Register-port clock | 20 ns | top at sign-off's extraction: setup +3.33 ns, hold +0.061 ns (fast) | flat-2 on top-route-3 (views column), f49451f | met; closed with the top's sign-off |
| Snapshot interval (`bench_snapshot_cycles`) | at most 256 | 256 | CI bench, df6e027 | closed |
| Grid read cycles (`bench_grid_cycles`) | at most 32,768 | 22,016 | CI bench, df6e027 | closed |
| Full-rate grid (`grid_rate`) | at most 66,560 | 66,048 | CI bench, df6e027 | closed |
| Power iteration (`bench_iteration_cycles`) | at most 330 | 305 | CI bench, df6e027 | closed |
| `BEAMS` | 2 to 6 accepted, nearest 19,000 partition cells | 3 (19,879 logic cells) | beams-3, 969274a | closed |
| Partition cells | 19,000 planned, 28,500 allowed at synthesis | 21,318 synthesized | part-signoff-8, 619461c | closed |
| Top cells | 14,000 planned, 42,000 allowed at synthesis | 40,107 logic cells (tracking arithmetic about three quarters; plan corrected in doc/plan.rst) | top-place-4, e51b1c8; `size` check on top-place-7 | closed |
| Block size | about 90,000 placed cells and 20 SRAM macros | 167,911 placed cells: 63,775 in the top's final database (fill and macros not counted) and 4 x 26,034 in the partitions' (part-route-9); 20 macros, 4 at the top and 4 in each partition | top-route-9, 9a5d608; part-route-9, 619461c | measured on the final databases |
| Partition utilization | 53% | 53.10% after routing | part-route-9, 619461c | closed |
| Plain channels between partitions | at most 40 um | 37.80 um between u_part2 and u_part3 | top-place-5 (`make measure-chlorite_btp`) | closed at placement |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.109%; top 0.36% on top-route-4; on top-route-9 sign-off's ir check could not read the netlist (clock-feed names) | part-signoff-8, 619461c; top-signoff-2 on top-route-4, f871fff; top-signoff-3, 9a5d608 | partition closed; top open |
| Wire R and C before routing within 5% of OpenRCX | every layer over 5% of the wire | partition: worst -4.8% (Metal5 C); routed top: R within 2%, C 15.1% below OpenRCX on signal nets (Metal4 -31.9%, TopMetal1 -25.0%) | part-route-9, 619461c; top-route-9, 9a5d608 (`make rc-correlation`, [doc/correlation.rst](doc/correlation.rst)) | partition closed; top open |
| Setup margin of each stage | table in doc/plan.rst | partition: every stage met, detailed route +0.439 ns; top-route-9: synthesis +1.124, floorplan +1.124, placement -0.265, tree +0.100, global route +0.020 ns, all met; detailed route -0.236 ns against 0.00, missed | part-route-9, 619461c; top-route-9, 9a5d608 (`make margins-BLOCK`) | partition closed; top open at detailed route |
| Scan chains | four per partition, four at the top | partition: 463, 463, 463, 464 flops flushed; top: 3,579, 3,579, 3,579 and 3,667 flushed on the final netlists of top-route-3 and top-route-4; top-route-9's netlist could not be simulated (clock-feed names) | `make scan-flush-cov_partition` on part-route-9, 619461c; `make scan-flush-chlorite_btp` on top-route-3, top-route-4 and top-route-9 | partition closed; top open |
| Four-state simulation | no control output unknown after reset | 10,615 checks on the top's RTL, 7,164 on the partition's netlist, none unknown | `make four-state` on part-route-9, 619461c | closed |
| Testbench on the RTL | every run passes | 11 of 11 runs | CI bench, df6e027 | closed |
| Coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | CI bench, df6e027 | closed |
| Mutants | 85% all, 70% control | top 30 of 30 and 20 of 20; partition 26 of 30 and 17 of 20 | CI bench, df6e027; part-signoff-4 | closed |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top SIGNOFF FAIL on top-route-9: 18 checks passed, drc, lvs and routing among them; slack, electrical and antenna open, seven netlist checks and parasitics stopped by the clock-feed names | part-signoff-8, 619461c; top-signoff-3 on top-route-9, 9a5d608 | open at the top |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification's structure: units, schedules, budgets, floorplan, clocks, setup margins by stage |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, result words and the arithmetic of every result |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Outline, notch, pins, power, clocks, port budgets, scan and the hand-off views, for chip integration |
| [doc/correlation.rst](doc/correlation.rst) | Wire R and C before routing against OpenRCX and sign-off's corners, and the setup margin of each stage |
| [runs/](runs/) | The table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the generated-file check and its
failing twin, the testbench with mutants and coverage through `signoff`, the
partition's flow through global placement with its constraint, macro, supply and
floorplan checks, `signoff run --early` on both levels, the top's floorplan
with its pin check, the four-state simulation of the top's RTL, and the
must-fail cases of the project's own checks. It ends with a line
`N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/chlorite_btp.toml --only lock,design,bench,coverage,mutants`; the throughput goals, which sit beside the die-area goal that needs a layout, are judged in each whole sign-off run |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make tables` | Regenerates `rtl/sine_table.v` and `rtl/rsqrt_seed_table.v` from `scripts/gen_tables.py` |
| `make place-cov_partition`, `make final-cov_partition` | The partition's flow to placement or to the GDS; each stage saves its database under `build/flow/` and reruns when the contents of its inputs change |
| `make views-cov_partition` | The partition's abstract and its slow, typical and fast timing views, one corner a session |
| `make place-chlorite_btp`, `make grt-chlorite_btp`, `make final-chlorite_btp` | The top's flow, on the partition's views |
| `make ci-pins-chlorite_btp` | The top's floorplan, with the result and register pins held to the notch's inner edges and the snapshot pins to the west edge |
| `signoff run signoff/NAME.toml` | The full sign-off run of a level, after its flow has reached the GDS |
| `make scan-flush-cov_partition`, `make scan-flush-chlorite_btp` | Scan shift simulation through every chain of the final netlist |
| `make four-state` | Four-state simulation in Icarus of the top's RTL and the partition's netlist |
| `make margins-BLOCK`, `make measure-BLOCK` | Setup slack of every stage against its margin; utilization, channels, clock skew and insertion |
| `make rc-correlation` | Pre-route wire R and C against OpenRCX on the routed partition |
| `make rc-correlation-chlorite_btp` | The same on the routed top, with the top's own wire values over the platform's |
| `make flat-timing` | Flat timing of the top with the partitions' netlists and parasitics |
| `make prove-scan-out` | Structural proof of the partition's false path to `scan_out` |
| `make strict-antenna-BLOCK` | A copy of the kit's antenna deck, made at run time, that counts a diode only from the layer that joins it, on the level's GDS |
| `make signoff` | Both levels rebuilt to the GDS, a whole sign-off run of each and every check of the project's own, with a summary (see below) |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/`, from the final databases and the last sign-off runs, timed again from the views alone ([doc/integration.rst](doc/integration.rst)) |

Each of the project's own checks has a `-bad` twin that runs it on a bad input
from `tests/cases/` (the hand-off check on an empty folder that it makes) and
passes only if the check fails. The top's own wire values are held the same
way by `make rc-correlation-level-bad` (run on the routed partition with one
layer of a level file halved; it failed on Metal4, as it must).

`build/` holds every generated database and log. It is never committed.

### Full sign-off

`make signoff` rebuilds both levels to the GDS and judges them as the design
is signed off. It runs these steps in order:

1. `make final-cov_partition` and `make views-cov_partition`, then
   `make final-chlorite_btp`, whose route stage includes the route ECO;
2. `signoff run signoff/cov_partition.toml`, then
   `signoff run signoff/chlorite_btp.toml`, each a whole run on as many
   cores as `SIGNOFF_THREADS` in the Makefile gives (8);
3. the project's own checks: `scan-flush-cov_partition`,
   `scan-flush-chlorite_btp`, `four-state-rtl`, `four-state-cov_partition`,
   `margins-BLOCK` and `measure-BLOCK` (on the final database) of both levels,
   `rc-correlation`, `prove-scan-out` on both final databases, `flat-timing`
   on the parasitics of the two sign-off runs, and `strict-antenna-BLOCK` of
   both levels.

A failed step does not stop the run. A step whose inputs a failed step should
have made is not run and counts as failed, as does a check that exits without
its own PASS line. Each step logs to `build/signoff_all/STEP.log`. The run ends
with a summary, kept in `build/signoff_all/summary.txt`, of one line per level
with its sign-off verdict and one line per check with PASS or FAIL and its
log. The command exits with an error unless every line passed, so SIGNOFF
OPEN counts as a miss. `python3 scripts/signoff_all.py --list` prints the steps
and what each one waits for, and `--summary` prints the last run's summary
again.

The top's flow took about 65 minutes from synthesis to global route in
top-route-6 and its detailed routing over 2.5 hours, and its sign-off takes
about one hour at 8 threads, so start the run in the background:

    mkdir -p build && nohup make signoff > build/signoff.log 2>&1 &

From a fresh checkout every stage runs. Over a kept `build/`, a stage reruns
only when the contents of its inputs change. The flow's results repeat exactly
only at the thread count that `FLOW_THREADS` pins in `flow/flow.mk` (8), so
leave it as it is for a sign-off run. The run is not part of CI.

### Flow library

The flow is built as a base for the next block. The shared setup is the same
for every block and level, and a block changes none of it:

| Shared setup | Does |
|---|---|
| `flow/flow.mk` | The stages of a block through OpenROAD-flow-scripts, each rerun when the contents of its inputs change, and the timing views one corner to a session |
| `flow/tech/make_platform.sh`, `tech.tcl`, `make_tracks.tcl`, `fastroute.tcl`, `setRC.tcl` | The generated platform from the installed kit: restrictions, routing tracks, global-route capacity and the wire RC before routing |
| `flow/tech/rc_corners.tcl` | The wire capacitance of each corner, scaled as sign-off extracts it |
| `flow/tech/repair.tcl`, `after_repair.tcl`, `scan.tcl` | Repair with a longest wire, supplies and port drives after repair, scan insertion |
| `flow/tech/abstract_antenna.tcl` | The antenna areas of a hardened block's pins in its abstract |
| `flow/tech/eco_drc.tcl`, `eco_hold.tcl` | The metal-only ECO of the router's last markers and the hold ECO on the routed database |
| `flow/check_stage.tcl`, `flow/report_paths.tcl` | Checks and path reports of a stage |

A new block writes its own `designs/BLOCK.json` (its RTL files),
`constraints/BLOCK.func.sdc` and `.shift.sdc`, and the folder
`flow/BLOCK/` with its `config.mk` and its hooks (die area, floorplan,
grid, placement, clock tree, hold and route, and `views.tcl` for a
hardened partition), and a makefile of its own that calls
`$(eval $(call block_stages,BLOCK))` and adds the inputs of its own hooks to
its stages' hashes, as the top does in `flow/chlorite_btp.mk`. Note that
`flow/flow.mk` still names the partition in `FLOW_BLOCKS`, the one block name
in the shared setup. The release run, in which both levels
build with no edit to the shared setup, has not been made yet.

## Tools

The project needs these tools, as installed on the IHP SG13G2 machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog;
- Python 3 (standard library only), and KLayout with its Python module
  (`$PYTHON_EXE`) for the strict antenna check and its test layout;
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Known weaknesses and tool issues

- Verilator misreads the out-of-range part-select that Yosys writes for a store
  at a variable offset (`x[24*lane +: 24] <= ...`), and `signoff`'s mutants check
  simulates the RTL as Yosys writes it. The weight generator therefore loads
  each lane of its word by a decoded enable. Avoid that construct in new RTL.
- The partition's functional SDC has a false path to `scan_out`. Static timing
  cannot prove it, since OpenSTA keeps a scan flop's SCD check with its scan
  enable held at 0, so `make prove-scan-out` proves it on the layouts: every
  partition `scan_out` reaches only scan inputs of flops whose enable comes
  from `scan_en`. It passed on the partition's routed layout and on the
  top's final database of top-route-3.
- Seven partition mutants survive, each without an effect at the top's ports
  under legal inputs (runs/part_signoff.rst). The block scaler's saturation
  constants, among them, are unreachable, since no covariance component can
  exceed the diagonal maximum that sets the exponent.
- The top's die is 3,223 x 3,822 um against about 3,240 x 3,520 planned: the
  top's logic is three times its estimate, and the spine is 320 um wide for
  the buses that run up it. It lies within the outline goal of 12,450,000 um2.
- The normalize unit's spacing checker runs in a bench build of its own
  (`make squarer-spacing`), since sign-off's bench may not bind into the
  design, so sign-off's gate-level runs, coverage and mutants do not carry it.
  It also found that a sweep's first product needs three cycles after the
  previous sweep's last, one more than the RTL comment states; the design
  leaves 75.
- Detailed routing of top-route-6 was stopped after 26 passes (fewest 79
  markers): TopMetal1 spacing faults over the upper SRAM row, where the
  TopMetal1 pitch of the flow's technology LEF (2.28 um) is narrower than
  its width and spacing (3.28 um, the kit's own pitch), and shorts at the
  spine's junction above `u_part0`. top-route-9 carries the kit's pitch, soft
  blockages over the spine and a 180 um result strip, and reached global
  route with no overflow, and routed with no marker in 14 passes.
- Sign-off's antenna check (a tool limit, pending row `project:strict-antenna`
  with a reason that starts with `tool:`): it lists no violation on
  `row_data[159]` of top-route-9, where the strict copy of the kit's deck,
  which does not count a diode or driver that only a higher metal joins,
  reads the gate `hold29915/A` at 271.5 on Metal4 against 200. The strict
  check (`make strict-antenna-chlorite_btp`) stands in for it and fails on
  top-route-9 with 54 markers beyond 1.1 times the ratio, on top gates in
  the spine beside `u_part2` and `u_part3`.
- The flow's per-layer wire capacitance lies 15.1% below the routed top's
  extraction (Metal4 31.9% below), against under 5% in the partition on
  which it was fitted (`make rc-correlation` on top-route-9). Repair before routing saw
  lighter loads, and setup fell from +0.02 ns at global route to -0.352 ns at
  sign-off. The top's flow now reads its own values, fitted to that
  extraction (`flow/chlorite_btp/wire_rc_routed.tcl`, `make
  rc-correlation-chlorite_btp`), but no top has been built with them yet.
- The placer put the result FIFO at the arm's east end in top-route-9,
  about 650 um west of the `res_` pins, where the plan puts it at the
  notch's inner corner (the register port and register file do sit there).
  No region holds it, since the two trials of a placement region diverged
  (top-place-8, top-place-9).
- `make handoff` has run on the partition alone (part-route-9, where the
  hand-off check passed as it did on part-route-8). The top's hand-off views need its
  final database and sign-off run; their recipes ran only on the top's
  floorplan and placed databases (doc/integration.rst).
- `make signoff` has not been run end to end. Each of its steps was run on
  its own in the runs that the table names.
- Sign-off extracts the slow corner with 12% more wire capacitance than
  nominal and the fast one with 12% less. Both levels' flows scale each
  corner's wire before routing (`flow/tech/rc_corners.tcl`), and the hold ECO
  stage reads the routed top's extraction as sign-off scales it.

# Chlorite-BTP

Chlorite-BTP is the beam acquisition and tracking processor of a phased-array
satellite terminal. It accumulates the 32 x 32 element-space covariance of
32-channel snapshots over a dwell, scans a 256-beam grid on the frozen
covariance and reports every beam power and the peak, and tracks the dominant
source by power iteration, reporting its angle error. It is built in IHP SG13G2
at 135 MHz as a top level, `chlorite_btp`, with four identical hardened
covariance partitions, `cov_partition`, and 20 SRAM macros.

![Placed chlorite_btp](runs/chlorite_btp_place.png)

The placed top: the four partitions (dark), the arm with the snapshot buffer
(red) on the west, the spine with the spine stages (orange), and the hub with
the tracking loop (blue), the weight store (purple) and the result FIFO
(green), under the notch (yellow) that the beam-steering controller takes.
The partition alone is in [runs/cov_partition_place.png](runs/cov_partition_place.png).

The design is **not signed off** at the top. `cov_partition` gives SIGNOFF
PASS (run part-signoff-4, commit 7de0e00). The RTL is frozen at commit
e51b1c8 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The top is placed with
margin, and with a spine widened to 320 um it passed its clock tree and global
route with no overflow and every stage margin met (top-route-2, commit
09b7acc). Its detailed routing converged to 4 router markers and was in
its antenna-repair rounds when this was written, so the top has no GDS and no
sign-off run yet ([runs/top_route.rst](runs/top_route.rst)). These are the
next work, with the top's flat timing and its scan flush on the final
netlist.

## Targets and measured results

Figures name the run and commit they come from (runs are in
[runs/runs.rst](runs/runs.rst)). Closed means met by a sign-off run, or by the
named run where sign-off does not measure the target.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty; hold at fast | 7.41 ns | partition: setup +0.138 ns, hold +0.037 ns; top: +0.308 ns placed, 0.00 ns and hold +0.04 ns at global route (estimates before routing) | part-signoff-4, 7de0e00; top-place-7, top-route-2, 09b7acc | partition closed; top open |
| Register-port clock | 20 ns | timed at the top's placement and tree only | top-route-1 | open |
| Snapshot interval (`bench_snapshot_cycles`) | at most 256 | 256 | CI bench, df6e027 | closed |
| Grid read cycles (`bench_grid_cycles`) | at most 32,768 | 22,016 | CI bench, df6e027 | closed |
| Full-rate grid (`grid_rate`) | at most 66,560 | 66,048 | CI bench, df6e027 | closed |
| Power iteration (`bench_iteration_cycles`) | at most 330 | 305 | CI bench, df6e027 | closed |
| `BEAMS` | 2 to 6 accepted, nearest 19,000 partition cells | 3 (19,879 logic cells) | beams-3, 969274a | closed |
| Partition cells | 19,000 planned, 28,500 allowed at synthesis | 21,318 synthesized | part-signoff-4, 7de0e00 | closed |
| Top cells | 14,000 planned, 42,000 allowed at synthesis | 40,107 logic cells (tracking arithmetic about three quarters) | top-place-4, e51b1c8; `size` check on top-place-7 | closed |
| Partition utilization | 53% | 52.96% after routing | part-route-6, 7de0e00 (`make measure-cov_partition`) | closed |
| Plain channels between partitions | at most 40 um | 37.80 um between u_part2 and u_part3 | top-place-5 (`make measure-chlorite_btp`) | closed at placement |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.085% VDD, 0.075% VSS | part-signoff-4 | partition closed; top open |
| Wire R and C before routing within 5% of OpenRCX | every layer over 5% of the wire | worst 2.1% (Metal3 R) | part-route-4, 6b9b4c3 (`make rc-correlation`, [doc/correlation.rst](doc/correlation.rst)) | closed |
| Setup margin of each stage | table in doc/plan.rst | partition: every stage met; top: placement +0.308, tree +0.06, global route 0.00 ns, all met | part-route-4 (`make margins-cov_partition`); top-route-2 | partition closed; top open past global route |
| Scan chains | four per partition, four at the top | partition: 463, 463, 463, 464 flops flushed; top: 3,579, 3,579, 3,579 and 3,667 flushed on the global-routed netlist | `make scan-flush-cov_partition`, part-route-4; scan flush of top-route-2 | partition closed; top open until the final netlist |
| Four-state simulation | no control output unknown after reset | 10,615 checks on the top's RTL, 7,160 on the partition's netlist, none unknown | `make four-state`, 63c1383 | closed |
| Testbench on the RTL | every run passes | 11 of 11 runs | CI bench, df6e027 | closed |
| Coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | CI bench, df6e027 | closed |
| Mutants | 85% all, 70% control | top 30 of 30 and 20 of 20; partition 26 of 30 and 17 of 20 | CI bench, df6e027; part-signoff-4 | closed |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top: `size` PASS (51,044 synthesized cells with buffers, 40,107 logic), the rest not run | part-signoff-4; top-place-7 | open at the top |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification's structure: units, schedules, budgets, floorplan, clocks, setup margins by stage |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, result words and the arithmetic of every result |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [runs/](runs/) | The table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the generated-file check and its
failing twin, the testbench with mutants and coverage through `signoff`, the
partition's flow through global placement with its constraint, macro, supply and
floorplan checks, `signoff run --early` on both levels, the four-state
simulation of the top's RTL, and the must-fail cases of the project's own
checks. It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/chlorite_btp.toml --only lock,design,bench,coverage,mutants,goals` |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make tables` | Regenerates `rtl/sine_table.v` and `rtl/rsqrt_seed_table.v` from `scripts/gen_tables.py` |
| `make place-cov_partition`, `make final-cov_partition` | The partition's flow to placement or to the GDS; each stage saves its database under `build/flow/` and reruns when the contents of its inputs change |
| `make views-cov_partition` | The partition's abstract and its slow, typical and fast timing views, one corner a session |
| `make place-chlorite_btp`, `make grt-chlorite_btp`, `make final-chlorite_btp` | The top's flow, on the partition's views |
| `signoff run signoff/NAME.toml` | The full sign-off run of a level, after its flow has reached the GDS |
| `make scan-flush-cov_partition`, `make scan-flush-chlorite_btp` | Scan shift simulation through every chain of the final netlist |
| `make four-state` | Four-state simulation in Icarus of the top's RTL and the partition's netlist |
| `make margins-BLOCK`, `make measure-BLOCK` | Setup slack of every stage against its margin; utilization, channels, clock skew and insertion |
| `make rc-correlation` | Pre-route wire R and C against OpenRCX on the routed partition |
| `make flat-timing` | Flat timing of the top with the partitions' netlists and parasitics |
| `make prove-scan-out` | Structural proof of the partition's false path to `scan_out` |

Each of the project's own checks has a `-bad` twin that runs it on a bad input
from `tests/cases/` and passes only if the check fails.

`build/` holds every generated database and log. It is never committed.

## Tools

The project needs these tools, as installed on the IHP SG13G2 machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog;
- Python 3 (standard library only);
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
  from `scan_en`. It has been run on the placed top only.
- Seven partition mutants survive, each without an effect at the top's ports
  under legal inputs (runs/part_signoff.rst). The block scaler's saturation
  constants, among them, are unreachable, since no covariance component can
  exceed the diagonal maximum that sets the exponent.
- The top's result and register ports sit on the die's east edge at the hub's
  height, not on the notch's inner edge, and its scan outputs on the west and
  east edges where the chains end.
- The top's die is 3,223 x 3,822 um against about 3,240 x 3,520 planned: the
  top's logic is three times its estimate, and the spine is 320 um wide for
  the buses that run up it.

# Chlorite-BTP

Chlorite-BTP is the beam acquisition and tracking processor of a phased-array
satellite terminal. It accumulates the 32 x 32 element-space covariance of
32-channel snapshots over a dwell, scans a 256-beam grid on the frozen
covariance and reports every beam power and the peak, and tracks the dominant
source by power iteration, reporting its angle error. It is built in IHP SG13G2
at 135 MHz as a top level, `chlorite_btp`, with four identical hardened
covariance partitions, `cov_partition`, and 20 SRAM macros.

![Placed cov_partition](runs/cov_partition_place.png)

The design is **not signed off**. The RTL, the testbench and the partition's
placement are done. The partition has been routed to a GDS with no router
violation and +0.28 ns of setup slack (runs/part_route.rst, from uncommitted
flow files that this commit holds). The top is floorplanned and placed on
provisional partition views, 1.7 to 1.9 ns short of the core period. The
full sign-off runs of both levels are open.

## Targets and measured results

Figures name the commit and run they come from (runs are in
[runs/runs.rst](runs/runs.rst)). Closed means met by the figure at the stage
named, not signed off.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty | 7.41 ns | partition routed: WNS +0.28 ns, hold +0.04 ns; top placed: WNS -1.88 ns (estimate, provisional partition views) | work tree, part-route-3 and top-place-3 | open: no sign-off timing |
| Register-port clock | 20 ns | not timed | - | open |
| Snapshot interval (`bench_snapshot_cycles`) | at most 256 | 256 | f4307ba, bench workload | closed |
| Grid read cycles (`bench_grid_cycles`) | at most 32,768 | 22,016 | f4307ba, bench workload | closed |
| Full-rate grid (`grid_rate`) | at most 66,560 | 66,048 | f4307ba, bench workload | closed |
| Power iteration (`bench_iteration_cycles`) | at most 330 | 293 | f4307ba, bench workload | closed |
| `BEAMS` | 2 to 6 accepted (5 with this weight store), nearest 19,000 partition cells | 3 (19,879 logic cells) | 969274a, beams | closed |
| Partition cells | 19,000 planned, 57,000 allowed at synthesis | 19,879 logic cells, 21,322 in all | 969274a, beams-3 | closed |
| Top cells | 14,000 planned, 42,000 allowed at synthesis | 42,652 logic cells, 86,451 in all (tracking arithmetic about three quarters) | b6aaafb, top-synth | open: 652 cells over the size limit |
| Partition utilization | 53% | 50.9% placed, 52.7% after a trial tree | 4a20470, part-place-b3 | open: final figure after routing |
| Plain channels between partitions | at most 40 um | 37.80 um between u_part2 and u_part3 (floorplan only) | work tree, top-floorplan | open: top not routed |
| Static IR drop | 1.5% partition, 1.0% top | not run | - | open |
| Scan chains | four per partition, four at the top | partition: four chains of 463 to 464 flops, each ending in a lockup latch; top: not stitched | 4a20470, part-place-b3 | open |
| Testbench on the RTL | every run passes | 10 of 10 runs pass | f4307ba, make bench | closed |
| Coverage | 90% of lines and branches | 96.8% lines, 94.0% branches | f4307ba, make bench | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | f4307ba, make bench | closed, one survivor listed below |
| Sign-off | SIGNOFF PASS at both levels | not run in full | - | open |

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
floorplan checks, and `signoff run --early` on both levels. It ends with a line
`N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/chlorite_btp.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make tables` | Regenerates `rtl/sine_table.v` and `rtl/rsqrt_seed_table.v` from `scripts/gen_tables.py` |
| `make place-cov_partition` | Synthesis, floorplan and placement of the partition; each stage saves its database under `build/flow/` |

`build/` holds every generated database and log. It is never committed.

## Tools

The project needs these tools, as installed on the IHP SG13G2 machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog;
- Python 3 (standard library only);
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Known weaknesses and tool issues

- The mutant that leaves the first stage of the register-port reset
  synchronizer without reset survives. It only releases the register port one
  `clk_reg` cycle earlier, and the first access after a release then takes 10
  or 11 cycles instead of 11 or 12, inside the range that the interface
  document gives. No test from the specification can see it.
- Verilator misreads the out-of-range part-select that Yosys writes for a store
  at a variable offset (`x[24*lane +: 24] <= ...`), and `signoff`'s mutants check
  simulates the RTL as Yosys writes it. The weight generator therefore loads
  each lane of its word by a decoded enable. Avoid that construct in new RTL.
- The partition's functional SDC has a false path to `scan_out`, whose only
  loads at the top are scan inputs that the functional mode's `scan_en = 0`
  deselects. The proof that the path is false is a top-level timing run with
  `scan_en` held at 0, which has not been run yet.

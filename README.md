# Chlorite-BTP

Chlorite-BTP is the beam acquisition and tracking processor of a phased-array
satellite terminal. It accumulates the 32 x 32 element-space covariance of
32-channel snapshots over a dwell, scans a 256-beam grid on the frozen
covariance and reports every beam power and the peak, and tracks the dominant
source by power iteration, reporting its angle error. It is built in IHP SG13G2
at 135 MHz as a top level, `chlorite_btp`, with four identical hardened
covariance partitions, `cov_partition`, and 20 SRAM macros.

**Current state: release-19 (`make signoff SIGNOFF_RELEASE=1` from a clean
clone of 065ade8 with an empty `build/`, the flow at 8 threads;
[runs/release19.rst](runs/release19.rst)) passed 20 of the 21 lines of its
summary; `notch-clear` failed.** It is the delivered layout. Both levels
give SIGNOFF PASS, and SIGNOFF PASS with `--release`. 065ade8 differs from
release-17's commit (5f86a31) in the flow only by the top's Metal5 power
straps, moved 0.37 um so that they keep the kit's wide-line space (rule
M5.e) from the rails' via pads, where the top of b2d49e6, whose flow is
release-17's, breaks it at 1099 places (listed below). `cov_partition` (part-signoff-26, 28 checks, and
part-signoff-27 with `--release`, 29) is release-17's again: setup
+0.405 ns, hold +0.053 ns, utilization 53.11%, IR drop 0.099%, 26,349
placed cells. `chlorite_btp` (top-signoff-23, 29 checks, and
top-signoff-24 with `--release`, 30): functional setup +0.111 ns, hold
+0.014 ns at the fast corner, port skew 0.294 ns, clock-pin slew 99.4 ps,
IR drop 0.420% (VDD; VSS 0.328%) against 1.0%, 58,934 placed cells.
Flat timing passed in both modes at both corners (flat-19: functional
setup +0.173 ns, hold +0.012 ns at the fast corner). The strict antenna
check finds 0 markers at both levels; it stands in for sign-off's antenna
check, which cannot read a partition's own wire behind a pin (a `tool:`
row in `signoff/pending`). The run took 3.46 hours. Both levels' rows in
`runs/signoff.csv` are release-19's. `notch-clear` fails as it does on
release-17's layout: the cells of the row under the notch's south edge
draw their edge shapes up to 0.22 um into the notch (listed below and in
`signoff/pending`). The wide-line space check (`make wide-space-BLOCK`,
56d7de1), added after release-19, gives 0 markers on both of its levels'
GDS (wide-probe-1). The present commit's flow files are the same as
065ade8's, so its `make signoff` should rebuild release-19's layout and
pass 22 of its 23 lines; that run was not made. Release-18 (7422e2b),
with the notch's row cut and the top's wire values refitted, cleared the
notch but missed the top's setup by 0.540 ns, and both changes were
reverted ([runs/release18.rst](runs/release18.rst)). Earlier layouts,
release-17 (5f86a31, all 20 lines, before `notch-clear` and the wide-line
space check), release-16 (433bbda, 16 of 20 lines), release-12 (49df122)
and release-10 (bd311f7), are recorded in [runs/](runs/), and the history
below leads to them.

**Release 1.0 is commit f7ea483 (tag `v1.0`).** Its release run, release-1,
was `make signoff` from a clean clone of that commit with an empty `build/`
(2.3 hours, [runs/closure.rst](runs/closure.rst)). At 1.0:

- `cov_partition` is signed off: SIGNOFF PASS (part-signoff-9: setup
  +0.173 ns, hold +0.067 ns, IR 0.109%, utilization 53.10%), and its rows are
  in `runs/signoff.csv`.
- `chlorite_btp` is **not signed off at 1.0**. Its sign-off run
  (top-signoff-4 on top-route-10) failed on one item: the clock-pin slew of
  one flop of the register file, 158.35 ps at the typical corner against
  150 ps (1 of 6,993 clock pins). Every other check passed, drc, lvs,
  setup (+0.027 ns), hold (+0.036 ns), antenna and the netlist checks
  among them; the remaining failures of that run were pending rows written
  for the run before, which had nothing left under them. Its 18 figures
  are in `runs/signoff.csv`.
- The run's summary passed 15 of its 18 lines (the two levels' verdicts
  and 16 project checks). Besides the top's verdict, two project checks
  failed: flat timing (setup disagrees with the partition's views by up
  to 0.168 ns where flat is the worse, on a scan path that carries no
  functional data; hold agrees exactly), and the strict antenna check (56
  markers over 1.1 times the limit on six spine gates, which sign-off's
  antenna check does not see; a `tool:` row). Stage margins, layout
  measures, RC correlation, scan flush, four-state simulation, the pin
  check, the squarer spacing and the scan_out proof passed at both levels.
- `make handoff` then built every hand-off view of both levels in the same
  clone, and each level timed from its views alone gave sign-off's slack
  within 0.01 ns in both modes at every corner
  ([doc/integration.rst](doc/integration.rst)). No `--release` sign-off run
  was made, since the top did not pass in the release run.

After 1.0, commit ba072a9 added route ECO stages to the top's flow (setup
repair on the extracted routed wires, and a repeater for each clock pin
over 135 ps at the typical corner). On top-route-10's routed database they
gave **SIGNOFF PASS for `chlorite_btp`** (top-signoff-5: 31 checks passed,
drc and lvs among them, setup +0.121 ns, hold +0.036 ns, clock-pin slew
under 150 ps, the ECO reading 128.9 ps at most),
and its figures lie within 2% of release-1's rows in `runs/signoff.csv`
(the record check passed). The top's project checks on that database gave
the same verdicts as in the release run: flat timing (flat-5) and the
strict antenna check failed, the rest passed. That run was made on the
build that the release run left, with the changed stages run again, not
from a clean checkout; the next release run confirms it.

Commits 22dce6c to 368631e (after 1.0) mend the partition's timing views,
which were up to 0.261 ns kind to the top on setup at partition inputs: each
view's input constraints are now tables over input slew, with the
partition's derates added, which `write_timing_model` alone leaves out. The
top's functional SDC gains a false path through the partitions' `scan_out`
pins to clk_core's registers (proved by `make prove-scan-out`). The same
commits give a diode to each gate that repair puts on a partition's output,
each diode naming its gate so that no later stage adds a second (368631e),
and derate Metal2 and Metal4 less at the top's global route. On them:

- The partition gave SIGNOFF PASS again from clean clones of 22dce6c and
  368631e (part-signoff-10 and part-signoff-11, the figures of 1.0).
- A top built on the new views was routed at 5a10fd2 (release-3, no
  overflow, no router marker) and took the route ECO of 368631e
  (eco-trial-1: setup -0.100 to +0.059 ns, 8 nets routed again). Sign-off
  on that layout (top-signoff-6) passed every check of the layout and its
  timing, drc, lvs, antenna, slack (setup +0.059 ns, hold +0.031 ns) and
  clocks among them, and failed only the record, whose rows in
  `runs/signoff.csv` are release-1's, made before the false path added an
  exception. That layout mixes the stages of three commits and a scratch
  step, so it is a trial, **not a sign-off of the top**, and its figures
  were not recorded. Flat timing on it (flat-8) agrees with the views on
  clk_core within 0.016 ns and misses only the crossing into clk_reg,
  where the views are 1.49 ns the pessimistic side (below).
- The release run from a clean clone of 368631e (release-4) met global
  route's margin with no overflow (setup -0.04 ns against -0.20), but its
  detailed route did not converge (123 markers after 16 iterations, 237
  after the 17th), most markers in the register file by the notch's inner
  corner and in the spine east of `u_part2`.

Commits 7809778 to 0d98c16 work on that route
([runs/closure.rst](runs/closure.rst), design review C14 to C16): the
top's clock trees have `sg13g2_buf_8` roots, which took 1,100 um2 of
clock buffers out of the register file's corner; the partitions' clock
padding is timed on legal positions (the four partitions now within
0.05 ns of the registers' mean, against up to +0.113 ns); the repair rounds
at global route repeat until the legalized placement meets the stage's
margin; and before global route each tie cell serves every flop within
20 um, up to 8, which removes 4,652 of the top's 6,959 tie cells; and the
register file's gated clock nets are routed without the tree's
double-spacing rule, with the router's iterations bounded. On them:

- Release-5 (`make signoff` from a clean clone of 7809778, pulled to
  f777137 before the top's global route, which no earlier stage reads):
  the partition gave SIGNOFF PASS (part-signoff-12, the figures of 1.0);
  the top met global route with no overflow (setup -0.08 ns), but its
  detailed route followed release-4's course (670 markers at its 7th
  iteration) and was stopped.
- Release-5b (release-5's clone pulled to 931f458, the top rerun from
  global route, the stages before it reused by their content hashes):
  global route with no overflow, setup -0.09 ns, hold +0.05 ns, the spine
  window east of `u_part2` at 70% of its area against 83%; detailed route
  fell to 9 markers by its 13th iteration, against 670 at the 7th in
  release-5, and then held 7 from its 16th to its 20th, all on Metal2
  between the register file's gated clock roots (which carry the tree's
  double-spacing rule) and their neighbours; it was stopped in its 21st.
- Release-5c (release-5b's clone pulled to 0d98c16, the top rerun from
  detailed route on release-5b's global route): those 64 gated clock nets
  are routed without the rule, and the router stops after 25 iterations,
  leaving any last markers to the flow's metal-only ECO. Its detailed
  route reached **0 markers** at the 11th iteration (36 minutes), and again
  after antenna repair's 85 diodes, and the metal-only ECO had nothing to
  mend. On the extracted layout, setup reads **-0.338 ns** at the slow
  corner on two `u_track.u_angle` paths in the spine east of `u_part2`;
  the setup ECO's repair (4 cells resized) timed -0.750 ns once its nets
  were routed again, so it kept the layout as it was. The clock ECO found
  every clock pin under 135 ps at the typical corner (worst 91.1 ps), and
  the hold ECO was adding 8 delay cells at landing. The run went on after
  landing (top-signoff-7): **SIGNOFF FAIL** on two checks, setup -0.338 ns
  at the slow corner (5 of 14,792 endpoints) and the slew of one SRAM data
  pin, `u_ram1_low` `A_DIN[34]`, 0.696 ns against 0.595, behind the hold
  ECO's delay cell on it; 27 checks passed, drc, lvs, antenna and hold
  (+0.030 ns) among them. Of the project's checks, scan flush, pins, stage
  margins, layout measures and the scan_out proof passed; flat timing, the
  strict antenna check (136 markers, 52 beyond 1.1 times) and the top's RC
  correlation (Metal5 C +6.3%) failed. Those misses were listed in `signoff/pending` and are closed below: the
  paths lie in the spine's densest logic, and one of them was already the
  worst endpoint at global route in cts-probe-3.

Commits 59048be to 291e6d7 close those misses ([runs/closure.rst](runs/closure.rst),
design review C17 to C19): the top's own wire values are fitted again on
release-5c's routed layout (Metal5 C had drifted +6.3%); the setup ECO only
sizes cells, each slid within the free span of its row, since pin swaps
left the repair reading nets without their wires and a resized cell
legalized 88 um away (on release-5c's layout it then took setup from
-0.338 to +0.068 ns once rerouted, eco-probe-2); the hold ECO puts its
delay cells at the load pin and a buffer before a macro's input (the
SRAM pin at 0.05 ns of slew, eco-probe-1), and both ECOs are kept only
with no new slew or capacitance miss; and the stage-margin check times the
detailed-route stage on its extraction at the slow corner's capacitance,
as sign-off does, where the flow's final report had read +0.082 ns against
sign-off's -0.338. On them:

- Release-6 (`make signoff` from a clean clone of 59048be, pulled to
  291e6d7 during the top's detailed route, before the ECO stage that the
  pull changed; no earlier stage's inputs differ from a clean checkout of
  291e6d7): the partition gave SIGNOFF PASS (part-signoff-13); the top
  met global route with no overflow (setup -0.04 ns), detailed-routed to
  0 markers in its 6th pass, and met setup before any ECO (+0.113 ns on
  the extracted wires), so the setup ECO left it as it was; the hold ECO
  added one delay cell (hold -0.007 to +0.051 ns). Its sign-off
  (top-signoff-8) failed only on the two pending rows of top-signoff-7's
  misses, under which nothing failed; with them removed, top-signoff-9 on
  the same build gave **SIGNOFF PASS for `chlorite_btp`** (29 checks
  passed). Stage margins, RC correlation (Metal5 +3.9%), layout measures,
  scan flush, four-state simulation, pins, squarer spacing and the
  scan_out proof passed at both levels.
- Release-7 (`make signoff` from a clean clone of 1cb18cb, nothing
  changed during the run): SIGNOFF PASS at both levels with release-6's
  figures to the last digit (part-signoff-14, top-signoff-10), so the flow
  repeats exactly at 8 threads; flat timing and the strict antenna check
  (84 markers, the worst 292.8) failed as before.
- Release-8 (`make signoff` from a clean clone of d9a5f7f): the three gates
  of the strict antenna markers all sat behind partition outputs whose
  drivers the partition joined to the Metal3 pin only from Metal4 up, while
  the abstract stated the drivers' diffusion on the pin, so the top's
  repair and sign-off's check counted diffusion that the wafer lacks at
  Metal3. Each partition output now has a diode at its port, and the
  abstract states an output's diffusion only where the partition's wire
  joins it on the pin's layer or below (106 of 139 outputs). SIGNOFF PASS at
  both levels, the route ECO stages acting on the release for the first
  time (setup -0.018 to +0.159 ns by one resized cell, hold -0.077 to
  +0.031 ns by five delay cells, 0 markers), and the strict antenna check
  passes at both levels.
- Flat timing's last gap, the scan chain's crossing into clk_reg (1.494 ns
  apart in release-8, views pessimistic), came from where the crossing
  started: at `u_part3`'s lockup latch, which flat timing times from the
  latch's gate with the latency left out under the crossing's
  `set_max_delay -ignore_clock_latency`, while the views can only start it
  at the partition's clock pin with the partition's inner clock insertion
  in the arc. From cfc030b the chain enters the register port's flops
  through a top-level lockup latch on clk_core, open on the same phase, and
  the scan_out proof follows the latch's loads (it fails on a bad top,
  scan-proof-bad-1). A trial in a copy of release-8's build
  (crossing-trial-1, the top rebuilt from synthesis) passed flat timing and
  every check but sign-off's list of allowed latches, which bd311f7 extends;
  crossing-trial-2 on the same build then passed 18 of 18. Release-10, `make signoff` from a clean clone of bd311f7, gave SIGNOFF
  PASS at both levels and 18 of 18 lines on a top of its own: its detailed
  placement mirrored 3,809 cells where crossing-trial-1's mirrored 3,810
  from identical inputs, and every later stage differs (listed below).

![Placed chlorite_btp](runs/chlorite_btp_place.png)

The top of release-5b at global route (commit 931f458), drawn by
`scripts/placement_picture.py`: the four
partitions (dark), the arm with the snapshot buffer (red) and, at its east
end, the result FIFO and the power unit (green); the spine with the spine
stages (orange), kept clear of logic between `u_part0` and `u_part1` by soft
blockages (shaded); and the hub with the tracking loop (blue) and the weight
store (purple) between the two SRAM rows, and the register file and register
port in the 180 um strip between the upper SRAM row and the notch (yellow)
that the beam-steering controller takes. The result FIFO sits about 650 um
west of the `res_` pins, not at the notch's corner as the plan has it; its
output budget is met at sign-off. The partition alone is in
[runs/cov_partition_place.png](runs/cov_partition_place.png).

The RTL is frozen at commit e51b1c8, with one later change recorded in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst). The open items, with their
figures, are in `signoff/pending`, and the closure runs in
[runs/closure.rst](runs/closure.rst).

![Routed chlorite_btp](runs/chlorite_btp_final.png)

The routed top of release-19 (top-route-25, after the route ECO stages of
065ade8), drawn from its `6_final.odb` by `scripts/placement_picture.py` in
the same colours, with the fill cells in grey over the rows: the register
file and register port sit in the strip by the notch's inner corner, whose
south and west edges carry the `res_` and `reg_` pins.

## Targets and measured results

Figures name the run and commit they come from (runs are in
[runs/runs.rst](runs/runs.rst)). Closed means met by a sign-off run, or by the
named run where sign-off does not measure the target.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 3% setup uncertainty; hold at fast | 7.41 ns | partition: setup +0.405 ns, hold +0.053 ns; top: functional setup +0.111 ns, hold +0.014 ns at the fast corner (`snap_data[12]` into `u_snapshot_buffer.slot_1[12]`); shift-mode setup 0.000 ns, latch time borrowing at scan chain 3's crossing latch (listed below) | part-signoff-26 and top-signoff-23 (release-19), 065ade8 | closed |
| Register-port clock | 20 ns | top on the views: setup +6.442 ns in the functional mode (+3.240 ns in the shift mode, after the crossing latch's borrow), hold +0.079 ns (fast); flat timing the same within 0.023 ns | flat-19 (release-19), 065ade8 | closed |
| Snapshot interval (`bench_snapshot_cycles`) | at most 256 | 256 | CI bench, df6e027 | closed |
| Grid read cycles (`bench_grid_cycles`) | at most 32,768 | 22,016 | CI bench, df6e027 | closed |
| Full-rate grid (`grid_rate`) | at most 66,560 | 66,048 | CI bench, df6e027 | closed |
| Power iteration (`bench_iteration_cycles`) | at most 330 | 305 | CI bench, df6e027 | closed |
| `BEAMS` | 2 to 6 accepted, nearest 19,000 partition cells | 3 (19,879 logic cells) | beams-3, 969274a | closed |
| Partition cells | 19,000 planned, 28,500 allowed at synthesis | 21,318 synthesized | part-signoff-9, f7ea483 | closed |
| Top cells | 14,000 planned, 42,000 allowed at synthesis | 40,107 logic cells (tracking arithmetic about three quarters; plan corrected in doc/plan.rst) | top-place-4, e51b1c8; `size` check on top-place-7 | closed |
| Block size | about 90,000 placed cells and 20 SRAM macros | 164,330 placed cells: 58,934 in the top's final database and 4 x 26,349 in the partitions' (fill and decap not counted); 20 macros, 4 at the top and 4 in each partition | top-signoff-23 and part-signoff-26 (`placed_cells`), 065ade8 | measured on the final databases |
| Partition utilization | 53% | 53.11% after routing | release-19 (`make measure-cov_partition`), 065ade8 | closed |
| Plain channels between partitions | at most 40 um | 37.80 um between u_part2 and u_part3 | release-19 (`make measure-chlorite_btp` on the routed top), 065ade8 | closed |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.099%; top 0.420% (VDD; VSS 0.328%), where release-17 read 0.882% on VSS (listed below) | part-signoff-26 and top-signoff-23 (release-19), 065ade8 | closed |
| Wire R and C before routing within 5% of OpenRCX | every layer over 5% of the wire | partition: every layer within 2.6% (Metal5 C +0.1%, 0.1517 against 0.1515 fF/um), signal nets C -0.8%; top, with its own wire values fitted on release-16's routed top: Metal5 C -3.3% (0.1481 against 0.1531 fF/um, 5.4% of the wire), Metal4 C -2.7%, the rest within 0.6% | release-19, 065ade8 (`make rc-correlation`, `make rc-correlation-chlorite_btp`, [doc/correlation.rst](doc/correlation.rst)) | closed; the top's Metal5 read -4.98% on release-17 (listed below) |
| Setup margin of each stage | table in doc/plan.rst | partition: synthesis +1.468, floorplan +1.325, placement +0.448, tree +0.060, global route -0.110 (margin -0.20), detailed route +0.405 ns; top: synthesis +0.955, floorplan +0.955, placement +0.355, tree +0.070, global route -0.010, detailed route +0.197 ns; all met, the detailed-route figure timed on the extraction at the slow corner's capacitance | release-19, 065ade8 (`make margins-BLOCK`) | closed |
| Scan chains | four per partition, four at the top | partition: 463, 463, 463, 464 flops flushed; top: 3,579, 3,579, 3,579 and 3,667 flushed | `make scan-flush-BLOCK` in release-19, 065ade8 | closed |
| Four-state simulation | no control output unknown after reset | no unknown on the top's RTL or the partition's netlist | `make four-state` in release-19, 065ade8 | closed |
| Testbench on the RTL | every run passes | 12 of 12 runs | CI bench, 7635e3e | closed |
| Coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | CI bench, 7635e3e | closed |
| Mutants | 85% all, 70% control | top 30 of 30 and 20 of 20; partition 26 of 30 and 17 of 20 | CI bench, 7635e3e; part-signoff-4 | closed |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks) and with `--release` (29 checks); top SIGNOFF PASS (29 checks) and with `--release` (30 checks); the project's checks 16 of 17, the strict antenna check with 0 markers at both levels; `notch-clear` fails (five layers up to 0.22 um into the notch, as on release-17); the wide-line space check, added after release-19, 0 markers at both levels on its GDS | part-signoff-26, part-signoff-27, top-signoff-23 and top-signoff-24 (release-19), 065ade8; wide-probe-1, 56d7de1 | closed at both levels with the release bars, 20 of the 21 lines of release-19's `make signoff SIGNOFF_RELEASE=1` passed; `notch-clear` open (listed below) |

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
with its pin check, the flow's mode switch on a small two-clock case
(`make mode-switch`), the four-state simulation of the top's RTL, and the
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
| `make prove-scan-out` | Structural proof of the partition's false path to `scan_out` and of the top's functional false path through the partitions' `scan_out` pins |
| `make notch-clear` | The top's merged GDS read layer by layer by KLayout: any shape inside the notch (the placement blockage at the die's northeast corner in the final database), the cells' own shapes included, fails it; the boundary layer 189/4 is allowed |
| `make strict-antenna-BLOCK` | A copy of the kit's antenna deck, made at run time, that counts a diode only from the layer that joins it, on the level's GDS; any marker over the rule's ratio fails it |
| `make wide-space-BLOCK` | The kit's wide-line space rules (M1.e, M1.f, Mn.e, Mn.f) on Metal1 to Metal5 of the level's GDS, whole and untiled, with the kit's rule values (`scripts/wide_space.drc`); any marker fails it |
| `make mode-switch` | The flow's switch to the shift constraints and back (`flow/tech/modes.tcl`) on `tests/cases/mode_switch`: the scan path is timed in shift, and afterwards the functional constraints and the crossing's functional bound are back |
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
   `make final-chlorite_btp`, whose route stage includes the route ECOs;
2. `signoff run signoff/cov_partition.toml`, then
   `signoff run signoff/chlorite_btp.toml`, each a whole run on as many
   cores as `SIGNOFF_THREADS` in the Makefile gives (8);
3. the project's own checks: `scan-flush-cov_partition`,
   `scan-flush-chlorite_btp`, `four-state-rtl`, `four-state-cov_partition`,
   `margins-BLOCK` and `measure-BLOCK` (on the final database) of both levels,
   `rc-correlation`, `prove-scan-out` on both final databases, `flat-timing`
   on the parasitics of the two sign-off runs, `strict-antenna-BLOCK` of
   both levels, `notch-clear` on the top's merged GDS, and
   `wide-space-BLOCK` of both levels.

Two steps run at a time: the flow and the top's sign-off in one slot, and
the partition's sign-off and the project checks in the other, each step as
soon as the steps that it needs are done, so that the partition is judged
while the top is built. Both sign-off runs record their figures in
`runs/signoff.csv` (`--record`). With `SIGNOFF_RELEASE=1` each level is
then signed off again with the release bars (`--release`), which compare
its figures with that record, in a run of its own, since sign-off refuses
the two options in one run: the partition's in the second slot while the
top is built, and the top's after flat timing (26 steps, 23 summary
lines; release-19 had 24 steps and 21 lines, from before
`wide-space-BLOCK` was added, and release-17 and the stopped release-18
23 steps and 20 lines, from before `notch-clear` was added). `SIGNOFF_THREADS` sets each sign-off run's threads (8). A failed step does not stop the run. A step whose inputs a failed step should
have made is not run and counts as failed, as does a check that exits without
its own PASS line. Each step logs to `build/signoff_all/STEP.log`. The run ends
with a summary, kept in `build/signoff_all/summary.txt`, of one line per level
with its sign-off verdict and one line per check with PASS or FAIL and its
log. The command exits with an error unless every line passed, so SIGNOFF
OPEN counts as a miss. `python3 scripts/signoff_all.py --list` prints the steps
and what each one waits for, and `--summary` prints the last run's summary
again.

The release run release-1 took 2.3 hours on 15 cores: the partition's flow
16 minutes, the top's 77 (detailed routing 30 minutes at 12 threads), the
top's sign-off about 55 minutes, most of it drc. The route ECO stages added
after it (commit ba072a9) took about 35 minutes more on its top. Start it in the
background:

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
| `flow/tech/join_views.py`, `slew_views.tcl` | Timing views whose input constraints are tables over input slew, with the SDC's derates (the partition's `views.tcl` and the hand-off's `handoff_liberty.tcl`) |
| `flow/tech/block_diodes.tcl` | A diode beside each gate that a macro's output drives, where none stands within reach |
| `flow/tech/modes.tcl` | The switch between the functional and the shift constraints in one session (hold repair and the ECOs), which unsets the exceptions and output delays of the mode left and checks that the functional constraints are back |
| `flow/tech/antenna_margin.tcl` | Antenna repair after detailed routing from 10% under each limit, since OpenROAD's checker leaves out the Metal1 of most input pins |
| `flow/tech/eco_drc.tcl`, `eco_timing.tcl`, `eco_setup.tcl`, `eco_clock.tcl`, `eco_hold.tcl` | The metal-only ECO of the router's last markers, and the setup, clock-slew and hold ECOs on the routed database, timed as sign-off times it |
| `flow/check_stage.tcl`, `flow/report_paths.tcl` | Checks and path reports of a stage |

A new block writes its own `designs/BLOCK.json` (its RTL files),
`constraints/BLOCK.func.sdc` and `.shift.sdc`, and the folder
`flow/BLOCK/` with its `config.mk` and its hooks (die area, floorplan,
grid, placement, clock tree, hold and route, and `views.tcl` for a
hardened partition), and a makefile of its own that calls
`$(eval $(call block_stages,BLOCK))` and adds the inputs of its own hooks to
its stages' hashes, as the top does in `flow/chlorite_btp.mk`. Note that
`flow/flow.mk` still names the partition in `FLOW_BLOCKS`, the one block name
in the shared setup. The release run release-1 (commit f7ea483) built both
levels from a clean clone with no edit to the shared setup; the partition
sets no level wire file and the top reads its own through `LEVEL_WIRE_RC`.

## Tools

The project needs these tools, as installed on the IHP SG13G2 machine:

- `signoff`, the machine's sign-off command, which judges every level;
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog;
- Python 3 (standard library only), and KLayout with its Python module
  (`$PYTHON_EXE`) for the strict antenna and wide-line space checks and
  their test layouts;
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Known weaknesses and tool issues

- Verilator misreads the out-of-range part-select that Yosys writes for a store
  at a variable offset (`x[24*lane +: 24] <= ...`), and `signoff`'s mutants check
  simulates the RTL as Yosys writes it. The weight generator therefore loads
  each lane of its word by a decoded enable. Avoid that construct in new RTL.
- The partition's functional SDC has a false path to `scan_out`, and the
  top's (from commit 22dce6c, narrowed in 94dfd03) one through the
  partitions' `scan_out` pins to clk_core's registers. Static timing
  cannot prove them, since OpenSTA keeps a scan flop's SCD check with its scan
  enable held at 0, so `make prove-scan-out` proves them on the layouts: every
  partition `scan_out` reaches only scan inputs of flops whose enable comes
  from `scan_en`, the next partition's `scan_in` or a chain's end flop. The
  chain's crossing into the register port's clk_reg flops keeps its
  `set_max_delay` bound, as sign-off requires of every crossing.
- Seven partition mutants survive, each without an effect at the top's ports
  under legal inputs (runs/part_signoff.rst). The block scaler's saturation
  constants, among them, are unreachable, since no covariance component can
  exceed the diagonal maximum that sets the exponent.
- The bench reads the exponent field of `STATUS` (bits 21 to 17) only
  after a core reset and a first snapshot, where it must be 0, and never
  after a swap, so it does not check the field's value or the time of its
  update, 14 cycles after the swap. A fault that sets the exponent
  before the dwell's last diagonal entry is in shows in the result words
  only where a group or sweep starts with that exponent, as the grid's
  first group does in the `last_diagonal` run (largest entries on
  elements 31 and 23, the last that the partitions write); a fault that
  moves the field's update without changing any started group's or
  sweep's exponent would not be seen.
- The top's die is 3,223 x 3,822 um against about 3,240 x 3,520 planned: the
  top's logic is three times its estimate, and the spine is 320 um wide for
  the buses that run up it. It lies within the outline goal of 12,450,000 um2.
- The normalize unit's spacing checker runs in a bench build of its own
  (`make squarer-spacing`), since sign-off's bench may not bind into the
  design, so sign-off's gate-level runs, coverage and mutants do not carry it.
  It also found that a sweep's first product needs three cycles after the
  previous sweep's last, one more than the RTL comment states; the design
  leaves 75.
- Sign-off's antenna check (a tool limit, pending row `project:strict-antenna`
  with a reason that starts with `tool:`) runs `check_antennas` on the
  final database, where each partition is the master that its abstract
  describes, so it cannot count a partition's own wire behind a pin: an
  `ANTENNAPARTIALMETALAREA` of 50 um2 on Metal3 written on the pin of
  `row_data[35]` left its report for `row_data[215]` unchanged (Metal3
  cumulative ratio 160.82, run partial-probe-1; the same in a session of
  its own with the area added before the first check, on release-16's top,
  partial-probe-3), where the strict copy of
  the kit's deck on the flat GDS, which also counts the partition's 54 um
  Metal3 run joined to the pin, read 265.2 against 200. The strict check
  (`make strict-antenna-BLOCK`) stands in for it. Up to release-7 it failed
  on three gates behind partition outputs (84 markers, 28 beyond 1.1
  times, the worst 292.8): the abstract stated each output driver's
  diffusion on the Metal3 pin, where the partition joined 83 of its 139
  outputs to their drivers only from Metal4 up, so the top's repair and
  sign-off's check counted diffusion that the wafer has only from Metal4.
  From d9a5f7f each output has a diode at its port and the abstract states
  only the diffusion that the partition's wire joins on the pin's layer or
  below (106 outputs); the 33 stated without it have at most 68.7 um of
  Metal3 joined to the pin, which the top's checks do not count. The strict
  check fails on any marker over the rule's ratio (bb90aee; it let a ratio
  up to 1.1 times the rule stand before). In release-12 it passed at the
  partition and failed at the top on one gate behind a partition input,
  `u_part0`'s `hold9076/A` on `swp_weight[71]` (206.1 against 200 from
  Metal3 up): the partition's own wire from its input pin met the top's
  Metal3 run with no diode joined. From e80c5c7 every signal port of the
  partition, input and output, has a diode in the row beside it, fixed
  before placement and joined to the port's net after the global route
  stage's last repair (`flow/cov_partition/port_diodes.tcl`); in
  release-16 the abstract states diffusion joined on the pin's layer or
  below on 140 of the 141 non-clock inputs (`swp_exponent[0]` not) and 135
  of the 139 outputs. Release-16's partition failed the strict check on a
  gate of another kind: inside `u_ram_i1`'s SRAM, behind its `A_ADDR[6]`
  pin, 221.1 against 200 from Metal3 up. OpenROAD's checker read the pin
  at 148.24 on Metal3 (antenna-probe-3) and does not add the pin's inner
  cumulative ratio, 72.51, that the SRAM's LEF states. From 5f86a31
  (`flow/tech/sram_diodes.tcl`) both levels read the checker's ratio at
  every SRAM input after the global route stage's antenna repair, add the
  pin's inner ratio, and put a diode in front of each pin where the sum
  passes 80% of the limit; the margin of 20% is for the detailed routes,
  whose antenna repair does not add the inner ratio. In release-17 and
  release-19 the strict check finds 0 markers at both levels.
- Flat timing agrees with the views in both modes at both corners from
  bd311f7: it passed in release-10 (flat-15, each figure within 0.040 ns),
  in release-12 (flat-16) every figure was within 0.025 ns and it failed
  only on the top's hold miss, which the views showed as well, and in
  release-16 (flat-17) it passes with the largest gap 0.082 ns (functional
  setup at the slow corner, +0.159 flat against +0.077 on the views) and
  flat hold +0.002 ns at the fast corner against +0.014 on the views. The views' input constraints
  are tables over input slew with the partition's derates (22dce6c), the
  top's clock feed balances the partitions against the registers (hold
  agrees since flat-4), and the chain's crossing into clk_reg starts at a
  top-level lockup latch (cfc030b), where it started inside `u_part3` and
  read 1.49 ns apart through release-8 (flat-7 to flat-12). The views stay
  unable to time a path under `-ignore_clock_latency` that starts inside a
  partition: its output arcs from the clock pin hold the partition's inner
  insertion. No such path is left, and a new one would show in flat timing.
- Sign-off's setup figure for the shift mode is 0.000 ns at every corner
  from top-signoff-12: the partition's lockup latch and the crossing latch
  are open on the same low phase, so the data passes the first while the
  second is open and the timer books it as borrowed time (2.500 of 9.724 ns
  at the slow corner in crossing-trial-2; the latch's own path to the
  register port then has +3.588 ns). The figure therefore no longer shows the shift mode's margin
  (release-8: +3.981 ns at the slow corner), and the recorded
  `setup_slack_ns` of the top is 0. The route ECOs compared the lower of
  the two modes too, so no setup gain could count: release-12's setup ECO
  took the functional mode from 0.039 to 0.110 ns and was thrown away.
  From 0859063 a gain in one mode with no loss in the other counts. A plain
  clk_core flop ahead of the crossing latch would end the borrow at one
  more shift cycle on chain 3; it was not tried.
- A clean run does not always repeat the top byte for byte. Release-9
  repeated crossing-trial-1's top exactly (same commit's flow inputs), but
  release-10, whose flow inputs have the same content hashes, had its
  detailed placement mirror 3,809 cells where crossing-trial-1 mirrored
  3,810 (the databases before it identical), and every later stage
  differs: global route -0.063 against -0.165 ns, sign-off setup +0.173
  against +0.095 ns and hold +0.040 against +0.034 ns. Both passed every
  line. The cause inside the placer was not looked for; each release's
  figures stand on its own run.
- The partition's `views.tcl` holds its own copy of the procedure in
  `flow/tech/slew_views.tcl`, which the hand-off views call: the views'
  hash enters the top's synthesis, so moving it would rebuild the top with
  the same views. The top's hand-off views take about 30 minutes a corner.
- The top's detailed route converges at the current flow (release-5c: 0
  markers at the 11th iteration; release-6: at the 6th pass; release-8: 0
  markers in 49 minutes), after four
  changes for the two dense windows where release-4 and release-5
  stalled: `sg13g2_buf_8` tree roots (7809778), shared tie cells
  (931f458), the register file's gated clock nets without the tree's
  double-spacing rule and a bound on the router's iterations (0d98c16).
  The spine east of `u_part2` is still the densest logic (70% of a
  window's area in release-5b), and a lower placement density does not
  empty it (place-probe-2).
- OpenROAD's antenna checker leaves out the Metal1 of an input pin that
  states no partial metal area in the cells' LEF (the kit's cell LEF states
  one 8 times), so it reads a gate a few points under the strict check
  (197.95 against 201.8 on the partition's `hold9274/A` in base-1), and
  `repair_antennas -ratio_margin` does not reach the cumulative ratio
  (antenna-probe-2). The detailed route stage and the ECOs therefore check
  and repair with each routing layer's antenna area factor at 1 / 0.9, and
  set it back to 1 before the database is written
  (`flow/tech/antenna_margin.tcl`). A gate that the checker reads more than
  10% under the deck would still pass the flow; the strict check on the GDS
  is what finds it. The top's global-route stage still repairs with
  `-ratio_margin 30`; what that margin does to the cumulative ratio on
  global routes was not measured.
- The flow's mode switch (`flow/tech/modes.tcl`) leaves input delays set,
  since the sign-off SDC helper refuses to unset one with a reference pin,
  and relies on both files of a level setting every input port on the same
  clock. Its check compares `write_sdc` with port delay values and reference
  pins left out, since they follow the clock arrivals, so a wrong delay
  value after a switch would not be caught by it.
- The setup ECO only sizes cells within the free span of their rows; a
  miss that needs a buffer, or a wider cell where the row is full, is left
  to the stages before routing. It left release-6 and release-7 as they
  were (+0.113 ns before it); in release-8 it resized one cell and took the
  routed top from -0.018 to +0.159 ns with 0 markers.
- Release-8's global route ended at hold -0.079 ns after four repair
  rounds (release-7: +0.004), and the hold ECO after detailed routing
  closed it with five delay cells to +0.031 ns at sign-off (release-7:
  +0.051 ns). From cfc030b the top's global route ends after one round at
  setup -0.063 ns (margin -0.20) and hold +0.038 ns in release-10,
  detailed routing takes 34 minutes to 0 markers, the setup ECO finds
  +0.177 ns and leaves the layout, and the hold ECO adds four delay cells
  before SRAM data pins (-0.009 to +0.040 ns).
- The hold ECO puts a delay cell at the endpoint unless the endpoint's
  setup is too small for it, and then at the load pin of the endpoint's
  worst hold path nearest its startpoint that has the room (3931363). It
  looks only at the worst hold path, so an endpoint whose other short
  paths miss as well keeps those misses, and the ECO as a whole is kept
  only when the worst hold slack improves. In
  release-12 the layout missed hold at 11 endpoints from the register
  file's gated clocks, which reach their flops 0.79 ns before the tracking
  loop's flops at the fast corner; the tree does not balance those branches
  against the registers' tree.
- The clock ECO pads a clock gate until its port registers' mean latency
  sits at the clock's mean (ea9d42e). The snapshot inputs' hold budget is
  0.0 ns against that mean, so centring the slots takes their inputs' hold
  margin: the hold ECO after it put delay cells on 882 endpoints in
  release-16 and on 263 in release-17, most of them slot inputs, and
  sign-off read hold +0.014 ns on a slot input both times. Padding only
  until the earliest port register stands about 0.3 ns before the mean
  would keep most of that margin; it was not tried.
- The flow's own final report (`6_report`) still reads the nominal
  extraction at every corner, so its slow-corner slack is kinder than
  sign-off's (+0.082 against -0.338 ns on release-5c); the stage-margin
  check no longer uses it.
- `make handoff` on release-19's final databases (handoff-10, in the
  release clone, 37 minutes at 8 threads) built every view of both levels,
  and each level timed from its views alone gave sign-off's worst slack
  exactly in both modes at every corner (top: func slow setup +0.111 ns,
  func fast hold +0.014 ns against top-signoff-24; partition: +0.405 and
  +0.053 ns against part-signoff-27;
  [doc/integration.rst](doc/integration.rst)); so did release-17's
  (handoff-9).
  The views are in `build/handoff`, not in the repository.
- The top's own wire values (`flow/chlorite_btp/wire_rc_routed.tcl`) are
  fitted to one routed layout at a time, and the top's Metal5, 5.6% of its
  wire, moves by about 5% between layouts of the same floorplan: the
  values of release-5c read +5.5% on release-16, and those written from
  release-16 (5f86a31) read -4.98% on release-17 (0.1481 against 0.1559
  fF/um), within the 5% limit by 0.02 points, and -3.3% on release-19
  (0.1531). Six routed tops have extracted 0.1563 (release-5c), 0.1529
  (release-12), 0.1481 (release-16), 0.1559 (release-17), 0.1589
  (release-18) and 0.1531 fF/um (release-19). Release-18 was built
  with the mean of release-12's, release-16's and release-17's (0.1523,
  7422e2b) and read -4.2%; that change was reverted with the row cut. A
  value at the middle of the range, about 0.1535, would lie within 3.7% of
  each of the six, against the limit's 5%; a floorplan or bus change of
  the top needs the values regenerated from the new routed layout
  (`scripts/rc_correlation.tcl`).
- The top's IR drop was 0.882% against its 1.0% in release-17 (VSS,
  10.6 mV at `place20175`, (2240.61, 1787.73) um; release-16: 0.308%). In
  release-19 the top's worst is on VDD, 0.420% (5.04 mV at `wire30790`,
  (1445.24, 2191.95) um), and the worst VSS, 0.328% (3.93 mV at
  `place20276`, (2254.53, 1787.73) um), lies on the same rail. The VSS
  rail of the arm's top row, along the notch's south edge at y 1,787.6 um,
  reads over 8 mV from x 1,889 to 3,217 um, and the clock tree's first
  buffers of `clk_core_regs` stand on it in release-17's layout. That row,
  `ROW_471_2` (y 1,784.16 to 1,787.94 um, x 1,425.12 to 3,218.40 um), has
  no VSS rail of the grid east of the notch's corner: the grid's Metal1
  rail at its top edge (y 1,787.72 to 1,788.16 um) stops at x 1,742.98 um,
  where the notch's west edge meets it, so the row's cells east of it join
  VSS only through their own abutting Metal1 rails, about 1,475 um of them
  (ir-probe-1 on release-17's `6_final.odb`); the rails just below it, at
  y 1,780.16 (VSS) and 1,783.94 um (VDD), run across the whole arm. The
  notch's routing obstruction covers that rail's upper half, so the grid
  builder leaves it out. From 5280fe4 the floorplan cuts that row east of
  the notch's corner, as it cuts the notch, and the top edge there is the
  row below's VDD rail, which the grid builds in full (trial-18, at the
  floorplan). Release-18 was built with it and missed the top's setup
  (below), so e95700d reverted it and the row is back in the flow.
- Release-17's and release-19's GDS are not free of the block along the
  notch's south edge: the same row's cells draw their VSS rail, Activ, pSD
  and contacts up to 0.22 um past their outline, into the notch, from x
  1,743.20 to 3,218.40 um (notch-probe-1 on release-17; `make notch-clear`
  in release-19 lists the same five layers to the same heights; the
  integration notes say so). The abstract shows the notch free.
  `make notch-clear` (d1246d7) fails on both layouts
  (`project:notch-clear` in `signoff/pending`), and `make signoff` runs it
  as one of its 23 lines. Release-18's layout, with the row cut, passed it.
- `chlorite_btp:drc:rule/M5.e`: the top built from a clean checkout of
  b2d49e6 breaks the kit's rule M5.e (min. space 0.24 um beside a line
  wider than 0.39 um over a run of more than 1.0 um) at 1099 places,
  (1606.00, 18.48), (1606.00, 56.28), (1606.00, 94.09) um and on, where
  the sign-off command's DRC shows none; release-17's top, built from the
  same flow files, has the same power grid.
  The grid's Metal5 straps took the TopMetal1 straps' offset, which left
  each 0.21 um below the 1.93 x 0.62 um Metal5 pads of the
  Metal1-to-TopMetal1 via stacks on a VSS rail, under every VSS TopMetal1
  strap (pdn-probe-1, [runs/release19.rst](runs/release19.rst)). From
  065ade8 each strap stands halfway between a VDD rail and the VSS rail
  above it, 0.58 um from the pads on either side; on the floorplan the
  grid's Metal5 then has 0 markers, against 1099 on b2d49e6's.
  `make wide-space-BLOCK` (56d7de1) stands in for the kit's wide-line
  space rules, M1.e, M1.f, Mn.e and Mn.f on Metal1 to Metal5, on each
  level's whole GDS, and `make signoff` runs it. It measures with
  shielding off: the kit deck's expression as written flags none of the
  faults of its bad case in KLayout 0.30.8, and the sign-off command's DRC
  reads the kit's deck, which may be why it shows no marker; that cause
  was not confirmed. Release-19, built from 065ade8, gives SIGNOFF PASS
  at both levels, and the check finds 0 markers on its partition's and its
  top's GDS (wide-probe-1: 56d7de1's check run by hand on the release
  clone's GDS, 24 s and 2.3 minutes at 2 threads); no `make signoff` has
  run it yet. Release-17's layout keeps the markers; it is no longer the
  delivered layout. The check covers these four rules only: whether the
  sign-off command's DRC misses other rules of the kit's deck the same way
  has not been checked.
- Release-18 (7422e2b: the row cut of 5280fe4 and the top's wire values as
  the mean of three routed tops) missed the top's setup: -0.540 ns after
  the route ECOs on `u_track.u_angle.previous_q[5]` to `term_q_held[7]`, a
  21-cell path through the tracking arithmetic that carries four
  `sg13g2_buf_1` placement buffers (0.37 to 0.42 ns each); the setup ECO's
  upsized cells found no room beside them, and the clock ECO was left out
  because it cost 0.175 ns of hold. At global route the top read -0.14 ns
  against release-17's -0.036. The angle unit's 869 cells spread over
  about 1.1 x 1.2 mm in both layouts; a placement region or a
  pipeline-aware floorplan for it, not tried, would make the top's setup
  less dependent on each placement. Sign-off (top-signoff-22) failed on
  that setup and on the port skew, 0.510 ns against 0.5; its static drop
  was 0.304% (VDD) and 0.221% (VSS), against release-17's 0.882%, and the
  strict antenna check found 0 markers. Both changes were reverted
  (5642718, e95700d); the run was stopped before flat timing and the
  top's release run.
- The placer put the result FIFO at the arm's east end, about 650 um west
  of the `res_` pins, where the plan puts it at the notch's inner corner
  (the register port and register file do sit there). No region holds it,
  since the two trials of a placement region diverged (top-place-8,
  top-place-9). Its output budget is met at sign-off.
- The clock tree step judges clock-pin slew on estimated wires (108.2 ps at
  the slow corner on top-route-10), and one routed leaf wire then reached
  158.35 ps at the typical corner. The clock ECO after routing mends such
  pins (from commit ba072a9), but the tree step itself does not leave
  margin for the routed wire.
- The release run ran in a clone outside the project's working folder,
  where sign-off finds no locked limits beside it and marks `lock` not
  applicable. The same limits pass `lock` in the working folder and in CI.
- Sign-off extracts the slow corner with 12% more wire capacitance than
  nominal and the fast one with 12% less. Both levels' flows scale each
  corner's wire before routing (`flow/tech/rc_corners.tcl`), and the route
  ECO stages read the routed top's extraction as sign-off scales it.

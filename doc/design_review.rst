Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time later, for faults that a concrete case can show. Each finding below
changed the plan or the design, and each names the test or run that covers it.
The bench runs are those of ``tb/chlorite_btp_tb.sv``, named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``res_ready`` low from the start of a grid at ``BEAMS`` = 4: the FIFO fills at the fourth group boundary and later beam words and the peak word are lost, since ``pwr_`` has no ready.
     - The sequencer reserves FIFO entries before each group and sweep starts.
     - ``backpressure``
   * - R2
     - high
     - Calibration of 90 degrees on odd elements: the eigenvector carries the calibration pattern, and a source on a grid beam reads 90 degrees of error.
     - The angle estimator multiplies each element by ``exp(-i c(j))`` before the phase gradient.
     - ``calibration``
   * - R3
     - high
     - Pass 2 of a sweep reads ``v(0)`` and ``v(1)`` from the single-port buffer in the cycles that write ``v(30)`` and ``v(31)``.
     - ``v(0)`` and ``v(1)`` are also held in registers, and buffer reads of pass 2 start at ``v(2)``.
     - ``calibration`` (bit-exact tracking over several sweeps), ``workload``
   * - R4
     - medium
     - At ``BEAMS`` = 2 the grid fills the dwell and could never start after the exponent is known; at 3 and 5 the grid is ``ceil(256/BEAMS)`` groups; at 6 the weight word overflows.
     - Each group and sweep carries its half and exponent and finishes after a swap. The grid length uses the ceiling. ``BEAMS`` is limited to 5.
     - ``span``, goals ``bench_grid_cycles`` and ``grid_rate``
   * - R5
     - medium
     - A core reset while the acknowledge is in the ``clk_reg`` synchronizer raises ``reg_ack`` inside the reset and serves the request twice.
     - The handshake and ``reg_ack`` live on ``clk_reg``; a synchronized core-reset flag clears the inner request, so an unacknowledged request is issued again once.
     - ``core_reset``
   * - R6
     - medium
     - ``scan_out`` driven from inside a partition, whose clock is early by its insertion delay, spreads the test-port registers beyond the port-clock check.
     - Every top chain ends in a top-level flop beside its ``scan_out`` pin.
     - the partition's chains flushed on its routed netlist (``make scan-flush-cov_partition``); the top's four chains flushed on its final netlists and the partitions' ``scan_out`` false path proved on its final database (top-route-3, ``make scan-flush-chlorite_btp``, ``make prove-scan-out``); the top's sign-off is still open
   * - R7
     - medium
     - 514 snapshot pins on a 200 to 280 um arm take 83 to 90% of the pin slots.
     - The arm is at least 400 um tall, growth goes into width, and no Metal5 strap runs over the pins' first 60 um. Beyond that the band has the full grid: top-signoff-1 showed 3.4% of drop where the band had no rail vias.
     - top floorplan and global route with no overflow in the arm (top-route-2, top-route-4); snapshot pins routed with no marker (top-route-3)
   * - R8
     - medium
     - Eight 30-bit squarers for the norm would add about 12,000 cells.
     - One squarer takes the eight parts of a row's four products in turn, within the 12 cycles of the budget.
     - top cell count at first synthesis, ``FIGURE iteration_cycles``
   * - R9
     - medium
     - A ``grid_cycles`` goal of 32,768 alone passes a grid at half rate at ``BEAMS`` = 4.
     - The bench reports ``beams``, and ``grid_cycles x beams`` is held to 66,560.
     - goal ``grid_rate`` on ``workload``
   * - R10
     - low
     - Four row products arrive at once against a 128-bit write.
     - Two are written at once and two a cycle later.
     - ``calibration``, ``workload``
   * - R11
     - low
     - An all-zero dwell gives a CORDIC of (0, 0) that reads as an angle.
     - A squared norm below the floor gives a status word and ends the run.
     - ``zero``
   * - R12
     - low
     - A routing blockage along the SRAM pin edge would make the Metal2 pins unreachable.
     - The band is a placement keep-out only.
     - floorplan check in CI, and the partition's sign-off routing check (part-signoff-4)
   * - R13
     - low
     - The read lead in the loop budget was counted as five cycles.
     - The budget counts three.
     - ``FIGURE iteration_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - ``BEAMS`` = 4, 11 words in the FIFO under back-pressure: the last grid group starts with 5 free entries, then a sweep also sees 5 free and starts, so its angle word or low-norm status has no entry. A drop status had no reserved entry at all.
     - One reservation count serves every writer, and a sweep needs an entry beyond those reserved. A drop status is a pending flag written when an entry is free.
     - ``backpressure``, ``span``
   * - S2
     - high
     - A sweep that starts 100 cycles before a swap must read its last 156 entries from the old half with the old exponent, but the partition ports carried only the active half and one exponent.
     - ``swp_`` carries the half select and exponent with every address. ``cfg_bank`` controls accumulation only, and ``cfg_exponent`` is removed.
     - ``span``
   * - S3
     - medium
     - A register-port reset during a write lets the core perform the captured write with the values that the requester drives during its reset.
     - The request's write flag, address and data are captured in ``clk_reg`` flops without reset, loaded only when a request is issued, and the core uses only these copies.
     - ``reg_reset``
   * - S4
     - medium
     - A core reset just as the read acknowledge reaches the ``clk_reg`` synchronizer can hand the requester reset or half-captured data with a valid ``reg_ack``.
     - Read data is held in core flops without reset, and the core reset crosses into ``clk_reg`` as a stretched flag through a two-flop synchronizer, so no ``clk_reg`` flop is cleared asynchronously by it.
     - ``core_reset``

Closure review
--------------

The top's first whole sign-off runs and flat timing showed the cases below.
Each row names the run or test that shows the fix holding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The result and register pins sat on the die's east edge at the hub's height, and the upper SRAM row lined the notch's south edge, so no pin could sit on the notch's inner edges where the beam-steering controller connects.
     - The upper SRAM row stands 180 um below the notch's south edge (100 um up to top-route-8). The ``res_*`` pins are on Metal4 along the notch's south edge and the register pins on Metal3 along its west edge, from the inner corner.
     - ``make ci-pins-chlorite_btp`` and ``make pins-bad-chlorite_btp`` in CI
   * - C2
     - low
     - The normalize unit's half-rate squarer needs products at least two cycles apart, and nothing checked it. A sweep's first product also needs three cycles after the last one of the sweep before, one more than the RTL comment gives.
     - A testbench checker on both spacings, bound into the normalize unit.
     - ``make squarer-spacing`` and ``make squarer-spacing-bad`` in CI
   * - C3
     - medium
     - The clock-pin slew of the top's tree reached 163.2 ps at the typical corner against 150 ps on 3 of 6,993 pins (top-signoff-2).
     - The tree step reports the worst clock-pin slew against 150 ps at its own stage (``clock.tcl``), and the partitions hang on clock-feed chains of their own; see ``runs/closure.rst``.
     - ``clocks`` check of top-signoff-3 on top-route-9: every clock item passed (its only failure is the stale pending row); the case came back on top-route-10 as C10
   * - C4
     - medium
     - Six SRAM data pins over their slew limit and 15 pins over 300 fF on long spine and weight-store wires (top-signoff-2).
     - A longest wire for every repair (``MAX_WIRE_LENGTH``), buffers beside far SRAM inputs, slew and capacitance margins.
     - ``electrical`` check of top-signoff-3: no slew miss, no pin over 300 fF; the one SRAM output left over its load there is C8
   * - C5
     - medium
     - The drive-1 flop ``u_track.hub_valid`` drove 0.24 pF at 1.22 ns of slew on a 780 um net and set the worst setup path (-0.595 ns).
     - The longest wire of every repair, from the slope of a weak driver.
     - ``slack`` check of top-signoff-3: no path from ``u_track.hub_valid`` among the 14 setup misses (worst -0.352 ns, from ``u_weight_generator``)
   * - C6
     - high
     - Setup missed by 0.352 ns at the slow corner on 14 endpoints (top-signoff-3), where global route had met its margin: the flow's wire capacitance lay 15.1% below the routed top's extraction (Metal4 31.9%), since the per-layer values were fitted on the partition, whose wires couple far less than the top's parallel buses.
     - The shared corner setup reads a level's own wire values after the platform's (``LEVEL_WIRE_RC``); the top's are generated from its routed extraction (``flow/chlorite_btp/wire_rc_routed.tcl``).
     - ``slack`` check of top-signoff-4 (release-1, f7ea483): setup +0.027 ns; ``make rc-correlation-chlorite_btp`` on top-route-10: every judged layer within 3.2%
   * - C7
     - high
     - Flat timing read hold 0.108 to 0.119 ns below the partitions' views (flat-3 on top-route-4), with the partitions' flops clocked 0.48 to 1.59 ns after the top's registers, so the views made the top's sign-off unsafe on hold.
     - Each partition's clock pin hangs on a clock-feed chain of its own from the port, and the tree step balances the partitions' flops, through the latency that the views give, against the top's register mean (``clock.tcl``); the views are written one corner a session.
     - flat-4 on top-route-10: hold equal to the views' in both modes at both corners; the partitions' flops within -0.041 to +0.076 ns of the registers' mean at the slow corner (tree step log). Flat setup still disagrees, listed in ``signoff/pending``
   * - C8
     - medium
     - One SRAM output, ``u_ram1_low`` ``A_DOUT[4]``, drove 67.44 fF against the macro's 64 fF (top-signoff-3).
     - Repair sees the routed wire's capacitance through the top's own wire values (C6).
     - ``electrical`` check of top-signoff-4: every item passed
   * - C9
     - medium
     - Seven nets broke the antenna ratio (204 to 213 against 200), all at the hold ECO's delay cells, which the ECO routed after the last antenna repair (top-signoff-3).
     - The route ECO stages repair the antennas of the nets that they route again, up to three rounds (``flow/tech/eco_timing.tcl``).
     - ``antenna`` check of top-signoff-4 and top-signoff-5: every item passed
   * - C10
     - medium
     - One clock pin of the register file's gated phase registers reached 158.35 ps at the typical corner against 150 ps (top-signoff-4): the tree's estimate at placement gave 108 ps at the slow corner, and the routed leaf wire came out longer.
     - A clock ECO on the routed database (``flow/tech/eco_clock.tcl``, from commit ba072a9) times the typical corner on the extraction and puts a repeater halfway to each clock pin over 135 ps.
     - ``clocks`` check of top-signoff-5 on top-route-10 after the ECO: every item passed, worst clock pin 128.9 ps (ECO log)
   * - C11
     - high
     - The partition's views were kind to the top on setup at partition inputs by up to 0.261 ns against flat timing (flat-5): ``write_timing_model`` gives each input constraint as a scalar at one input slew and without the SDC's derates, while the top drives some partition inputs at 0.4 ns of slew and derates the views' arcs but no constraint.
     - Each view is written at seven input slews and joined into one with the constraints as tables over input slew, with the derates' shift measured per input added (``flow/cov_partition/views.tcl``, ``flow/tech/join_views.py``, commit 22dce6c).
     - flat-7 on top-signoff-5's layout with the new views: clk_core within 0.046 ns of flat timing in both modes at both corners, the views on the safe side; hold equal
   * - C12
     - medium
     - The setup ECO of release-3 added a second diode for each of 463 gates on partition outputs whose diode from global route stood over 10 um away (the spine left no nearer site), and its reroute of 471 nets did not converge in over an hour.
     - Each diode names the gate that it was put for (string property ``block_sink_gate``), and a gate with such a diode on its net gets no other (``flow/tech/block_diodes.tcl``, commit 368631e); a trial on release-3's clock-tree database added none again after every diode was moved 100 um, and 5 after five names were removed.
     - eco-trial-1 (route ECO of 368631e on release-3's routed database): 0 diodes added, 8 nets routed again, 0 router markers, setup -0.100 to +0.059 ns; top-signoff-6 on that layout: every layout and timing check passed
   * - C13
     - medium
     - A false path through the partitions' ``scan_out`` pins in the top's functional SDC (commit 22dce6c) also removed the bound of the chain's crossing from ``u_part3/scan_out[3]`` into the register port's clk_reg flop.
     - The false path ends at clk_core's registers (``-to [get_clocks clk_core]``, commit 94dfd03); the crossing keeps its ``set_max_delay``.
     - top-views-1 (``signoff run --only timing``, broad false path): ``constrained`` failed on that crossing; top-views-2 (narrowed): every timing group passed
   * - C14
     - high
     - The top's detailed route did not converge in release-4 (123 markers after 16 iterations, 237 after the 17th) nor in release-5 (670 at the 7th iteration, on the same course). The markers sat in the register file's corner by the notch, where the tree builder's ``sg13g2_buf_16`` roots took 2,540 um2 of a 15,000 um2 window, and in the spine east of ``u_part2``, where one 30 x 30 um tile held 16 of the top's 6,959 tie cells and 180 of 818 markers.
     - The tree's roots are ``sg13g2_buf_8`` (``CTS_ARGS``, commit 7809778), and before global route each tie cell takes the tie pins of its kind within 20 um, up to 8 loads, and the emptied tie cells are removed (``flow/chlorite_btp/ties.tcl``, commit 931f458: 4,652 of 6,959). The register file's 64 gated clock nets are routed without the tree's double-spacing rule (``flow/chlorite_btp/detail_route.tcl``, commit 0d98c16).
     - release-5b: global route without overflow, the two windows at 75% and 70% of their area (release-5: 77% and 83%), detailed route at 205 markers at the 7th iteration against release-5's 670, and 7 from the 16th to the 20th, all between the register file's gated clock roots and their neighbours; release-5c (0d98c16, those 64 nets without the tree's double-spacing rule): 0 markers at the 11th iteration (see ``runs/closure.rst`` for its end)
   * - C15
     - medium
     - The partitions' clock padding stacked its buffers on one point and legalized them only after its last round; with ``sg13g2_buf_8`` roots, ``u_part3``'s flops were clocked 0.113 ns after the registers' mean, over the plan's budget of 0.10 ns (cts-probe-2).
     - The padding buffers go out along one row and back along the next, and every round legalizes before it times (``flow/chlorite_btp/clock.tcl``, commit 7809778).
     - cts-probe-3 and release-5's tree on the same placement: the four partitions within -0.037 to -0.004 ns of the registers' mean at the slow corner and -0.048 to -0.033 ns at the fast one; worst clock-pin slew 116.4 ps at the slow corner
   * - C16
     - medium
     - The global route stage's second repair round was not timed after its own legalization, which moved a gate of ``u_track.u_angle`` 166 um and left the stage at -0.763 ns where the round had repaired to -0.090 ns (cts-probe-3's global route).
     - The repair rounds repeat, up to four, each timed after its legalization and global route, until the stage's margin (-0.20 ns) and hold are met (``flow/chlorite_btp/route.tcl``, commit f777137).
     - grt-probe-1 and release-5: -0.231, -0.805, then -0.043 ns after the third round, -0.08 ns at the end of the stage; release-5b: -0.081 ns after the first legalization, no second round
   * - C17
     - high
     - The route's setup ECO read -0.338 ns repaired to +0.023 ns with pin swaps whose moved nets had no extracted wire, and the rerouted layout timed -0.750 ns (top-route-15); sized alone with every other cell locked, one resized cell was legalized 88.3 um away and the layout timed -0.585 ns (eco-probe-1). The top's sign-off failed setup by 0.338 ns (top-signoff-7).
     - The setup ECO only sizes cells, slides each resized cell within the free span of its row or gives it back its old master, and keeps the layout only with no new slew or capacitance miss (``flow/tech/eco_setup.tcl``, commit 291e6d7).
     - eco-probe-2 on release-5c's routed layout: -0.338 to +0.068 ns once rerouted, 0 markers, no cell displaced; hold +0.024 ns after the hold ECO
   * - C18
     - medium
     - The hold ECO put a delay cell at an SRAM's origin, far from its pin, and ``u_ram1_low`` ``A_DIN[34]`` reached 0.696 ns of slew against the macro's 0.595 (top-signoff-7).
     - Delay cells stand at the load pin, a macro input gets a buffer after them, and the ECO is kept only with no more slew or capacitance misses than before (``flow/tech/eco_hold.tcl``, ``flow/tech/eco_timing.tcl``, commit 1cb5d92).
     - eco-probe-1 on release-5c's routed layout: the pin at 0.05 ns of slew at the slow corner, hold -0.015 to +0.023 ns, 0 pins over their slew limit
   * - C19
     - medium
     - The stage-margin check took the detailed-route figure from the flow's final report, which reads the nominal extraction for every corner: +0.082 ns on release-5c's top where sign-off read -0.338 ns, so the check passed a stage that missed its margin.
     - The check times the final database on its extraction with the slow corner's capacitance scale, one corner loaded, as sign-off does (``scripts/stage_margins.py``, commit 1cb5d92).
     - margin-probe-1 on release-5c's flow folder: detailed route -0.338 ns, MISSED, on sign-off's worst path; ``make margins-bad`` still fails with its expected verdicts

   * - C20
     - high
     - The strict antenna check read three gates behind partition outputs at 234.7 to 292.8 against 200 on release-6's and release-7's top GDS, which sign-off's antenna check passed: the partition's abstract stated each output driver's diffusion on its Metal3 pin, where the partition joined 83 of its 139 outputs to their drivers only from Metal4 up, and ``check_antennas`` relaxed the Metal3 limit to 14,136 for it (``row_data[215]``, top's own wire 160.82, with the partition's 54 um Metal3 run 265.2).
     - A diode at each partition output port, and the abstract states an output's diffusion only where the partition's routed wire joins it to the pin on the pin's layer or below (then ``output_diodes.tcl``, ``flow/tech/abstract_antenna.tcl``, commit d9a5f7f; from e80c5c7 ``flow/cov_partition/port_diodes.tcl`` puts one beside every input as well, C23). What the command still cannot read, the partition's wire behind a pin (partial-probe-1), stays a ``tool:`` row with the strict check as its stand-in.
     - release-8 (d9a5f7f): 106 outputs joined at Metal3 or below (release-7: 56); strict antenna check PASS at both levels, the top with 70 markers all within 1.1 times (worst 202.0), the partition with 6; sign-off's antenna check passed (top-signoff-11)

   * - C21
     - medium
     - Flat timing gave scan chain 3's crossing into clk_reg 1.49 ns more setup slack than the views at the slow corner (5.354 against 3.860 ns, flat-12; 0.68 ns at the fast corner), over the plan's 0.10 ns tolerance: the crossing started at ``u_part3``'s lockup latch, and under ``set_max_delay -ignore_clock_latency`` flat timing starts it at the latch's gate while the views start it at the partition's clock pin, through an arc that holds the partition's inner clock insertion.
     - The chain enters the register port's clk_reg flops through a top-level lockup latch on clk_core, ``scan_lockup_crossing_3``, open on the same low phase as the partition's, so the crossing starts at a top cell and the chain keeps its length; the scan_out proof follows the latch's loads, and sign-off's configuration lists the latch (``flow/chlorite_btp/scan.tcl``, ``scripts/prove_scan_out.tcl``, commits cfc030b and bd311f7).
     - flat-14 (crossing-trial-2, bd311f7): flat timing passes in both modes at both corners, the clk_reg crossing 6.289 ns flat and on the views, every gap within 0.023 ns; ``make prove-scan-out-top-bad`` fails on a top flop's D joined to the latch (scan-proof-bad-1); scan flush 3,667 flops on chain 3 as before; release-10 (clean clone of bd311f7): flat-15 passes, every gap within 0.040 ns, and 18 of 18 lines. Sign-off's shift-mode setup now reads 0.000 ns, the borrow between the two latches (``runs/closure.rst``)

   * - C22
     - high
     - The flow's hold steps and the ECOs' timing switched to shift and back by reading the SDC files on top of each other. The top's shift file bounds the register crossing by pins at 20 ns, which outranks the functional clock-to-clock 7.41 ns bound, so from the clock tree on the flow timed the crossing's endpoints at 20 ns (a case at 7.212 ns read 19.802 ns after the switch). The shift repair also kept the functional false path through the partitions' ``scan_out`` pins, and the functional mode kept the shift file's ``scan_out`` output delays.
     - Every switch unsets the path exceptions and output delays of the mode it leaves, and the return stops the stage unless ``write_sdc`` gives the functional constraints noted before the switch (``flow/tech/modes.tcl``, commit bb90aee).
     - ``make mode-switch`` (CI); ``make mode-switch-bad`` fails on the earlier sequence on all three counts (mode-switch-bad-1); mode-trial-1 and release-12: every switch of both levels' hold steps and of the ECOs restored the functional constraints
   * - C23
     - medium
     - The strict antenna check let a ratio up to 1.1 times the rule stand, and release-10 left gates at 200.3 (top) and 201.8 (partition) against 200. OpenROAD's checker leaves out the Metal1 of input pins that state no partial metal area (197.95 where the strict check read 201.8), and ``repair_antennas -ratio_margin`` does not reach the cumulative ratio (release-11, antenna-probe-2).
     - The strict check fails on any marker (commit bb90aee), and the detailed route stage and the ECOs check and repair with each routing layer's antenna area factor at 1 / 0.9, set back to 1 before the database is written (``flow/tech/antenna_margin.tcl``, commit 49df122). The gate behind a partition input that release-12 left (206.1) has a diode beside its port: every signal port of the partition gets one, fixed in the row beside it before placement and joined to the port's net after the global route stage's last repair (``flow/cov_partition/port_diodes.tcl``, commits 8e02b62 and e80c5c7). The checker does not add the inner cumulative ratio that an SRAM's LEF states on each input pin, so after the global route stage's antenna repair, at both levels, each SRAM input where the checker's ratio on a layer and the pin's inner ratio together pass 80% of the layer's required ratio gets a diode in front of the pin (``flow/tech/sram_diodes.tcl``, commit 5f86a31).
     - ``make strict-antenna-bad`` (CI) fails gate C at 202.7 and passes gate D at 196.7, where the earlier script let gate C stand; release-12 (49df122): the partition's strict check passes with 0 markers (base-1 and release-11: 6 on one gate, 201.8); the top fails it on one gate behind a partition input, 206.1 against 200, which no diode protects; release-15 (e80c5c7): the abstract states diffusion joined on the pin's layer or below on 140 of the 141 non-clock inputs and 135 of the 139 outputs; release-16 (433bbda): the abstract the same (140 and 135); the partition's strict check failed on a gate inside an SRAM behind its ``A_ADDR[6]`` pin, 221.1 against 200, where the flow's checker does not add the pin's inner ratio that the SRAM's LEF states; the top's strict check read only that gate, and no marker of the top's own was left; rc-trial-2 (5f86a31): 2 SRAM diodes at the partition (``A_ADDR[6]`` and ``B_ADDR[5]`` of ``u_ram_i1``), strict check PASS with 0 markers; release-17 (5f86a31): the same 2 diodes at the partition and 5 at the top's weight store, and the strict check passes at both levels with 0 markers
   * - C24
     - low
     - Two written reasons of the top's functional SDC said that the raw core reset sets the core's reset flag, which the synchronized reset sets in the RTL.
     - The raw-reset and crossing comments state that each raw pin reaches only its reset synchronizer's two flops (commits 3178525, fce0e06). The exceptions are unchanged.
     - Read against ``rtl/chlorite_btp.v`` and ``rtl/register_file.v``; no timing changes
   * - C25
     - high
     - Sign-off read ``u_snapshot_buffer.slot_1[498]`` 0.579 ns before clk_core's mean arrival at the slow corner against the port-skew bound of 0.5 (release-12). The snapshot buffer's two slot gates clock 1,024 of the 1,110 port registers; the tree builder balanced them within 0.03 ns of the mean on its placement estimate, but their feed's long wires route faster than the estimate, and on the extraction they came 0.45 ns early.
     - The clock ECO pads each clock gate whose port registers' mean latency lies more than 0.10 ns before the clock's mean, on the routed wires, with buffers of the tree's master ahead of the gate's clock pin (``flow/tech/port_registers.tcl``, ``flow/tech/eco_clock.tcl``, commit ea9d42e).
     - eco-trial-4 on release-12's routed top: 0.580 to 0.242 ns with eleven buffers at three gates, and its sign-off (top-signoff-17, a trial) passed at 0.239 ns; release-16 (433bbda): 0.414 to 0.168 ns with nine buffers at the same three gates; top-signoff-18 passed at 0.227 ns
   * - C26
     - medium
     - The ECOs timed the functional mode on the SDC that the route stage wrote, whose port budgets name the register nearest the mean on that stage's estimate, and judged their results by it: in eco-trial-4 that register came 0.27 ns before the mean on the extraction, and the snapshot inputs' hold read -0.01 ns where sign-off's reading of the committed file gave +0.017 ns or more.
     - The ECOs time the shift mode first and the functional mode after the switch back, which reads the committed file on the session's parasitics, and the setup ECO's repair switches once before it repairs (``flow/tech/eco_timing.tcl``, ``flow/tech/eco_setup.tcl``, commit 89f0aaa).
     - fresh-probe-1 on eco-trial-4's layout: setup +0.042 ns and hold +0.027 ns in both modes, where top-signoff-17 read +0.039 and +0.021 ns; release-16 (433bbda) is the first release with it
   * - C27
     - medium
     - The partition's views session unset the written SDC's input delays, which name a reference pin, before it measured the derate shifts of the input constraints; OpenSTA fails some time after such a delay is removed. Release-14's slow view stopped on a segmentation fault and release-15's typical view on ``ORD-2018``.
     - The derate shifts are measured in a second session whose constraints hold no input delay (``flow/cov_partition/views.tcl``, commit 433bbda).
     - views-probe-2 on release-15's partition (the three views written); release-16 (433bbda): the three views written (views-cov_partition, 6.7 minutes)

Flat timing, open through release-8 (flat-12), passes from bd311f7 (C21).
The strict antenna check, open through release-7 (84 markers, the worst
292.8), holds the rule's own ratio from bb90aee (C20, C23) and stays in
``signoff/pending`` as a ``tool:`` row, the stand-in for what sign-off's
antenna check cannot read.

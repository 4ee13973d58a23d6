chlorite_btp logic brought under the size limit
===============================================

The first synthesis of the top (``top_synth.rst``) gave 42,652 logic cells,
652 over the 42,000 that the specification's limit of 28,000 cells allows at
synthesis. Three quarters of the top's logic is the tracking loop, and its
largest single block was the normalize unit's complex squarer. It squared both
parts of a row product in one cycle, a 32-row carry-save tree of 60 bits, and
was busy only 4 cycles in each 32-cycle row.

Change
------

The squarer now takes one part per cycle, the in-phase part and then the
quadrature part, through a 16-row tree. The normalize unit holds each product
for two cycles and selects the part, and the track controller feeds the four
products of a row every second cycle instead of back to back. The norm is the
same exact sum, so every result stays bit-exact with the reference model.

The rows arrive 32 cycles apart, so only the last row's squares are late, by
four cycles. The iteration budget in the plan grows from 38 to 42 cycles
beyond the sweep.

Cells
-----

Each module was synthesized alone, from this change and from commit f19ba0b,
with the flow's synthesis steps: ``read_slang``, ``synth -flatten`` with the
Kogge-Stone carry map, the kit's slow-corner Liberty and dont-use cells, and
``abc`` with the flow's area script at the 7.41 ns target. Logic cells are all
cells less buffers and ties.

======================================= ========= ========= ========
Module (logic cells)                    f19ba0b   Change    Delta
======================================= ========= ========= ========
``complex_squarer``                     6,920     3,209     -3,711
``normalize_unit`` (with the squarer)   10,111    6,805     -3,306
``track_controller`` (the whole loop)   26,845    23,490    -3,355
flops in ``track_controller``           1,607     1,607     0
``bench_iteration_cycles``              293       297       +4
======================================= ========= ========= ========

Taking the loop's saving as it stands, the top comes to about 39,300 logic
cells, 2,700 under the limit. This is an estimate. The top's own synthesis has
not been run on this change.

Timing
------

OpenSTA on each synthesized module, slow corner, no wires, 7.41 ns with 3%
uncertainty, register to register:

.. code-block:: text

   normalize_unit, f19ba0b   input_data[43]  -> square_sum[41]      slack 2.969
   normalize_unit, change    quadrature_turn -> square_sum           slack 3.318
   normalize_unit, change    worst path, norm_high_half[1] -> [31]  slack 3.068

The squarer stage has 0.35 ns more slack, because its tree lost two levels of
3:2 compressors and gained only the part select. In the netlist of the whole
``track_controller`` the worst path is -0.136 ns, from the CORDIC's step
counter through the 30-bit shift and adder into ``y``. That RTL is unchanged.
The same path was +1.481 ns in the netlist of f19ba0b. ABC maps the whole
module against the 7.41 ns target, which leaves out clock-to-output delay,
setup time and uncertainty, and trades speed for area on every path under that
target. This path's slack therefore follows the mapping, not the change.

Tests
-----

The first mutants run on this change left a survivor in the squarer: the
sign of the other part taken for the correction term. That error is below 2^34
in ``N`` and vanished in the rounding of every existing case. The
norms case now ends with a dwell of two samples, ``(1, 2)`` on element 0 and
``(-4, -2)`` on element 16, whose first-sweep ``N`` is 33,829 above 2^32. The
mutant makes it 90,474 smaller, so ``t`` drops from 1 to 0 and the norm shift
of the track word changes.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_snapshot_cycles=256 bench_grid_cycles=22016 bench_iteration_cycles=297 bench_beams=3 grid_rate=66048

Coverage is 98.9% of lines and 98.0% of branches. The mutants check caught 30
of 30 and 19 of 20 in control logic. The one survivor is the register-port
reset synchronizer's, listed in the README, as before.

Not checked
-----------

The top was not synthesized, placed or timed with this change, so the size
check and the top's setup slack after synthesis are still to be run. Timing
above is per module and has no wires.

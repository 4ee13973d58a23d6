RTL freeze
==========

The RTL is frozen at commit e51b1c8. The last changes before the freeze came
from the top's placement and the size check:

- the normalize unit's squarer takes one part of a row product a cycle,
  which brought the top from 42,652 to about 39,300 logic cells (top_area.rst);
- the tracking arithmetic's wide adds are split at registers, so that each
  stage stays near 25 gate levels (top_depth.rst).

The top's first synthesis after them gave 40,107 logic cells, under the
42,000 that the size limit allows, and placement closed with +0.54 ns of
setup slack (top-place-4).

The frozen RTL was checked by the CI bench on commit df6e027:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
         lines 99.372 % (at least 90), 1582 of 1592 covered
         branches 98.69 % (at least 90), 829 of 840 covered
   PASS  mutants      2 of 2 items passed
         all 100 % (at least 85), 30 of 30 caught
         control 100 % (at least 70), 20 of 20 caught
   figures: bench_snapshot_cycles=256 bench_grid_cycles=22016
     bench_iteration_cycles=305 bench_beams=3 grid_rate=66048

Coverage runs in CI with every landing. The lines left uncovered are the
block scaler's saturation, which no legal input reaches, and a drop-status
branch of the dwell sequencer. From here on an RTL change needs a reason from
a report, a review or a failing test, and is recorded in this folder.

Changes after the freeze
------------------------

Commit dd20e36, from the ``crossings`` check of the top's first sign-off run
(top-signoff-1, runs/top_signoff.rst): the flop of the register file's core
reset flag took the raw ``rst_core_n`` pin as its asynchronous set, so the
check took it for the first stage of a reset synchronizer that fed seven
flops:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to u_register_file.core_reset_flag:
     stage 1 of 2 (u_register_file.core_reset_flag) must feed one flip-flop
     of its own clock and nothing else

The flag is now set by the synchronized core reset. That reset asserts with
the pin, through the synchronizer's asynchronous clear, and releases the flag
and its counter on the same clk_core edge, so the flag rises and falls on the
same cycles as before. The bench on the changed RTL (bench-rtlfix, ``signoff
run --only lock,design,bench,coverage,mutants,goals``):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
         lines 99.372 % (at least 90), 1582 of 1592 covered
         branches 98.69 % (at least 90), 829 of 840 covered
   PASS  mutants      2 of 2 items passed
         all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The partition's RTL is unchanged, but its bench runs on the top's RTL, so its
full sign-off run was repeated on the same layout (part-signoff-5), which the
top's ``levels`` check asks for.

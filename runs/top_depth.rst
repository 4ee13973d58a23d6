Logic depth of the top's tracking arithmetic
============================================

The placed top (``top_place.rst``) missed the core period by 1.88 ns, and every
failing endpoint was in the tracking arithmetic or the beam-power reduction, 39
to 46 gate levels deep. The plan allows about 25 levels a stage. This run
splits the deep adds at registers and measures the synthesized top before and
after, from the RTL of commit f19ba0b and from the work tree that holds the
change.

Cause
-----

Two things made the stages deep.

* The seed table was not in the stage that the RTL gives it. Yosys turned the
  table into a ROM and merged the mantissa register of the normalize unit into
  its read port, so the table moved into the same cycle as the search for the
  norm's leading bit pair and the mantissa shift:

  .. code-block:: text

     Checking read port address `$auto$proc_rom.cc:155:do_switch$2'[0] in module `\chlorite_btp': merged address FF to cell.

* The flow's ABC scripts map every path against the longest path of the whole
  flat netlist, and recover area on all the others up to that length. An adder
  that is not on the longest path therefore comes out as a ripple carry of
  NAND gates, about one level per bit, whatever its RTL structure. The 46-bit
  rounding add of the vector scaler became 42 to 45 levels, the CORDIC's
  30-bit add 41, the power reduction's 24-bit add 39. A carry-select adder
  written inside one stage was folded back into a ripple carry in a trial, and
  only a register bounds the depth.

Change
------

=================== ================================================================ ==================
Unit                Change                                                           Cycles
=================== ================================================================ ==================
inverse square root The seed table output is registered. Each of the seven           +8 in the loop
                    multiplies takes three cycles: partial products, the carry out
                    of the low 14 bits, then the upper 18 bits.
vector scaler       The 46-bit rounding add is the low 23 bits and the high 23       none
                    bits for both values of their carry, registered, and the
                    shift stage chooses the high half.
power reduction     The 48-bit sum is added in 16-bit thirds: the low third and      none
                    the high third for both carries in the first stage, the
                    middle third in the second, which chooses the high third.
                    The adds use the prefix adder, since a three-operand ``+``
                    became an adder followed by an incrementer.
CORDIC              The gradient terms are summed in carry-save form. The sum is     +73 to the angle,
                    resolved, folded and rotated in five 6-bit parts, one part a     outside the loop
                    cycle, and the angle a byte a cycle.
=================== ================================================================ ==================

The sine unit was not changed: its stage has 19 to 22 levels. The normalize
unit was not changed either (see `What is left`_).

Measurement
-----------

The top was synthesized flat as the flow does it: slang front end, ``synth
-flatten`` with the Kogge-Stone map, ``dfflibmap`` and ``abc`` with the ORFS
area script on the kit's slow Liberty, the partitions and SRAMs as black boxes.
OpenSTA then timed every register-to-register path at 7.41 ns with ideal clocks
and no wires. Levels count the cells on the worst path into each register group,
less ABC's buffers: the slow Liberty's "100k" wire-load model makes ABC put a
buffer after almost every gate (43,919 of 86,370 cells before the change), and
the flow removes them at the floorplan. The wire-free delays come from a second
synthesis whose ABC step reads a copy of the Liberty without its wire-load
tables. It gives exactly the same logic cells as the first (42,449 before,
43,214 after) with about 2,000 buffers, so its delays are those of the flow's
logic with ordinary buffering.

Worst register-to-register path into each unit of the flat top:

============================== ======== ======== ================ ================
Unit                           Levels   Levels   Wire-free (ns)   Wire-free (ns)
                               before   after    before           after
============================== ======== ======== ================ ================
vector scaler                  45       26       4.58             3.79
seed table, inverse sqrt       33       28       4.80             3.93
CORDIC                         41       26       5.05             3.93
power reduction                39       30       4.86             3.90
angle estimator, rest          28       25       4.28             3.81
sine unit (unchanged)          19       22       3.96             3.77
normalize unit (unchanged)     41       35       5.03             4.04
rest of the top (unchanged)    22       22       4.01             3.84
============================== ======== ======== ================ ================

The unchanged normalize unit also got faster: once the longest paths were cut,
ABC kept faster adders there too. With ABC's wire-load buffers left in, the
worst path of the tracking arithmetic went from 12.49 ns (CORDIC ``x``) to
7.89 ns (a CORDIC part carry).

========================= ============ ============
Flat top                  Before       After
========================= ============ ============
logic cells               42,449       43,214
flops                     6,520        6,640
all cells, ABC buffers in 86,370       88,037
========================= ============ ============

Each unit was also synthesized alone with the same script. Alone, each unit is
mapped against its own longest path, so the figures differ from the flat top:

=================== ============= ============= =============== ===============
Unit alone          Logic cells   Flops         Worst (ns,      Most levels
                                                levels)
=================== ============= ============= =============== ===============
vector scaler       5,779 / 8,544 271 / 319     3.18, 33 /      33 / 21
                                                2.90, 17
inverse sqrt        2,062 / 2,350 102 / 120     3.86, 20 /      29 / 23
                                                3.67, 21
CORDIC              2,095 / 2,580 83 / 144      4.95, 38 /      42 / 26
                                                3.06, 18
power reduction     1,338 / 1,440 335 / 343     3.23, 25 /      29 / 32
                                                3.20, 21
angle estimator     9,250 /       385 / 446     5.19, 35 /      35 / 24
                    10,842                      3.70, 19
=================== ============= ============= =============== ===============

Function and throughput
-----------------------

``signoff run signoff/chlorite_btp.toml --only lock,design,bench,coverage,mutants,goals``
passed on the work tree:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 404 s
         note: survivor 103 (control): rtl/reset_sync.v:13: u_register_reset.stage1_reg is never reset
   figures: bench_snapshot_cycles=256 bench_grid_cycles=22016 bench_iteration_cycles=301 bench_beams=3 grid_rate=66048

The iteration went from 293 to 301 cycles, the eight cycles of the inverse
square root. Lines are covered at 98.9% and branches at 97.8%. The survivor is
the one already listed in the README. Three changes were also checked by hand
on a scratch copy: with the CORDIC's fold disabled, with the scaler always
taking the high half without carry, and with the reduction always taking the
high third without carry, the bench fails (the scaler's case in one run only,
the ``norms`` run's track angle of sweep 4).

What is left
------------

* The normalize unit's norm accumulation is now the deepest stage, 35 levels:
  each half of N is a 3:2 compression and a 34-bit add. Three 22-bit parts, each
  taking the carries of the part below one cycle late as the upper half does
  now, would bring it to about 25 levels for two more carry flops, one more
  cycle before the norm is ready (one more iteration cycle), and three cycles
  instead of two between a sweep's last product and the next sweep's first.
* The power reduction's first stage has 30 levels, the 3:2 compressions and a
  16-bit add.
* Synthesizing with Yosys's own ABC pass left out (``SYNTH_ARGS = -noabc``) kept
  prefix adders: the tracking arithmetic came out at 27 levels at most before
  this change and 26 after it, the normalize unit included, but with 44,348 and
  44,692 logic cells against 42,449 and 43,214 with the present setting.

Not checked
-----------

The changed RTL has not been placed, so the effect on the placed slack is not
known. Gate-level simulation and equivalence were not run. The measurements
used scripts outside the repository, in ``build/``.

BEAMS chosen from the first synthesis of the partition
======================================================

``BEAMS``, the number of beams that each partition evaluates in parallel, was
set from the first synthesis of ``cov_partition`` with the flow's own settings
(``flow/cov_partition/config.mk``: slang front end, flat, ``ABC_AREA = 1``,
``REMOVE_ABC_BUFFERS = 1``, slow corner). Each value was synthesized from the
same RTL with ``VERILOG_TOP_PARAMS="BEAMS N"`` in its own work folder:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/cov_partition/config.mk \
        WORK_HOME=build/beams/bN VERILOG_TOP_PARAMS="BEAMS N" synth

The logic cells are all cells less buffers and ties, the count that the
specification's planned size of 19,000 cells refers to. The area includes the
four SRAM macros (385,066 um2).

===== ========= ======= =========== ===== ============ =================
BEAMS All cells Buffers Logic cells Flops Area (um2)   Grid read cycles
===== ========= ======= =========== ===== ============ =================
2     17,171    1,170   15,999      1,467 602,311      32,768
3     21,322    1,441   19,879      1,853 657,881      22,016
4     30,415    6,709   23,704      2,239 757,151      16,384
5     35,648    7,915   27,731      2,625 821,453      13,312
===== ========= ======= =========== ===== ============ =================

``BEAMS`` = 3 is nearest the planned 19,000 logic cells (4.6% over), so it is
the value in ``rtl/cov_partition.v``. At 3 a grid is 86 groups, 22,016 read
cycles, and ``grid_cycles x BEAMS`` is 66,048 against the bound of 66,560. The
last group evaluates beam 255 alone.

Each lane costs about 3,900 logic cells, against the plan's 2,700. The lanes'
12 x 12 complex multipliers are written as radix-4 Booth partial products with
a carry-save reduction, and the flow maps the final adders as prefix adders,
which the plan's estimate did not allow for. At 4 and 5 the synthesis also
keeps about 5,000 more buffers, from the scaled entry and the weights fanning
out to every lane.

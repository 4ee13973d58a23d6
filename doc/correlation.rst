Wire parasitics and stage margins
=================================

Before routing, the flow estimates every net's wire from values per unit
length. Placement and the clock tree use one value for signal nets and one
for clock nets, and from global routing on each routing layer has its own.
The values are in ``flow/tech/setRC.tcl``, which the platform generator copies
into ``build/platform/``, and ``flow/tech/rc_corners.tcl`` scales them for each
corner. Both levels read the same files. The specification holds every layer
that carries more than 5% of the routed wire to within 5% of the figures that
OpenRCX extracts from the routed partition, and asks for a setup margin at
each stage that both levels meet.

Layer values against OpenRCX
----------------------------

``make rc-correlation`` loads the routed partition, runs OpenRCX with the
platform's rules and one resistor per wire segment, and divides each layer's
summed resistance and capacitance (coupling counted in full) by its summed
length. You can point it at another routed database with ``RC_ODB``, and
``make rc-correlation-bad`` shows it failing on a settings file whose Metal3
capacitance is 25% high.

The figures below come from the partition routed from commit 12b829d. The
same check on part-route-7 (commit 62cae9f) gave the same worst row. R is in
ohm/um, C in fF/um, and a difference is the flow's value against OpenRCX's.

=========== ====== ====== ========= ===== ====== ========= =====
Row         Share  Flow R OpenRCX R Diff  Flow C OpenRCX C Diff
=========== ====== ====== ========= ===== ====== ========= =====
Metal2      27.4%  0.460  0.460     +0.1% 0.1372 0.1367    +0.4%
Metal3      40.4%  0.440  0.450     -2.2% 0.1655 0.1649    +0.4%
Metal4      16.4%  0.440  0.436     +1.0% 0.1223 0.1246    -1.8%
Metal5      15.9%  0.440  0.441     -0.2% 0.1444 0.1518    -4.9%
signal nets 95.3%  0.445  0.449     -0.9% 0.1480 0.1488    -0.5%
clock nets  4.7%   0.445  0.447     -0.5% 0.1417 0.1416    +0.1%
=========== ====== ====== ========= ===== ====== ========= =====

The partition holds 1,057,888 um of signal and clock wire. Every via is 20
ohm in both, the tech LEF's value. Metal1 carries only pin patches and
TopMetal1 carries no signal in the partition, so neither is correlated there.
Metal5 capacitance is the row nearest the limit, so check it again whenever
the partition's floorplan or grid changes. It drifted to -4.4% on
release-12 and -5.1% on release-16, and from commit 5f86a31 it is 0.1517
fF/um, the mean of the extractions of part-route-7 (0.1518), release-12
(0.1511) and release-16 (0.1522). On release-17 (5f86a31) it reads +0.1%
(0.1515 extracted), every layer within 2.6%, and the same on release-19
(065ade8), whose partition is release-17's.

Corners against sign-off
------------------------

Sign-off extracts the layout with the kit's nominal rules and scales the
capacitance of the slow and fast corners by the header of each SPEF. The flow
scales its estimates before routing by the same factors and leaves the
resistance alone, as sign-off does:

======= =============== =================== ================ ==========
Corner  Sign-off C_UNIT Flow before routing Partition wire C Resistance
======= =============== =================== ================ ==========
slow    1.12 pF         C x 1.12            175.91 pF        nominal
typical 1 pF            C x 1.00            157.06 pF        nominal
fast    0.88 pF         C x 0.88            138.22 pF        nominal
======= =============== =================== ================ ==========

The capacitance column is the total over the partition's 26,136 nets in
sign-off's SPEF files for the same database. The flow's own final extraction
(``6_final.spef``) gives 157.06 pF and the same summed resistance as sign-off's
typical file, so the two extractions differ only by the corner factor.

TopMetal1 on the routed top
---------------------------

The top routes signals on TopMetal1, which the partition does not. Its values
(0.011 ohm/um, 0.1109 fF/um) come from the extraction rules' sheet
resistance and the tech LEF's capacitance.

The flow's copy of the technology LEF gives TopMetal1 a pitch of 2.28 um with
a width and a spacing of 1.64 um each; the kit's own technology LEF gives 3.28
um, with an offset of 1.64 um. On tracks at 2.28 um, global routing counted
about 1.4 times the wires that fit, and the top's detailed router met spacing
faults between neighbouring TopMetal1 wires (top-route-6). The shared track
setup (``flow/tech/make_tracks.tcl``) now puts TopMetal1 on the kit's pitch
and offset, from run top-route-7 on.

The routed top of top-route-9 (commit 9a5d608) was held to OpenRCX with
``make rc-correlation RC_ODB=build/flow/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/6_final.odb``.
R agrees within 2% on every layer, but the flow's C lies well below the
extraction's, on every layer, where the partition agreed within 5%:

=========== ======= ========== ========== ==========
Layer       Share   R diff     C diff     Verdict
=========== ======= ========== ========== ==========
Metal2      32.7%   +1.9%      -15.2%     over 5%
Metal3      37.3%   -1.7%      -9.3%      over 5%
Metal4      21.8%   +0.1%      -31.9%     over 5%
Metal5      7.2%    -0.5%      -13.1%     over 5%
TopMetal1   1.0%    -1.6%      -25.0%     not judged
signal      93.2%   +0.6%      -15.1%     over 5%
=========== ======= ========== ========== ==========

The top's buses run side by side for millimetres along the spine and the
hub, so their coupling is far denser than in the partition on which the
per-layer values were fitted. The flow's repair before routing therefore saw
lighter loads than routing gave: setup was +0.02 ns at global route and
-0.352 ns at sign-off.

The top now reads its own values, ``flow/chlorite_btp/wire_rc_routed.tcl``:
top-route-9's extraction as the correlation script writes it (generated,
with its generator named in its header), read after the platform's values
through ``LEVEL_WIRE_RC`` in the shared corner setup. The partition sets no
such file. On the first top built with them, top-route-10 (the release run
release-1, commit f7ea483), ``make rc-correlation-chlorite_btp`` gave:

=========== ======= ========== ========== ==========
Layer       Share   R diff     C diff     Verdict
=========== ======= ========== ========== ==========
Metal2      32.5%   -0.0%      -0.3%      within 5%
Metal3      37.9%   +0.0%      -1.0%      within 5%
Metal4      21.8%   +0.0%      +0.7%      within 5%
Metal5      7.1%    +0.1%      +3.2%      within 5%
TopMetal1   0.7%    -0.0%      -0.6%      not judged
signal      93.3%   -0.3%      -0.2%      within 5%
=========== ======= ========== ========== ==========

Setup then fell only from the flow's final +0.059 ns to +0.027 ns at
sign-off (top-signoff-4). A next block with long parallel buses needs its
own values in the same way: route it once, run the correlation script on
the routed database, and point ``LEVEL_WIRE_RC`` at the file it writes.

On release-5c's routed top (top-route-15, commit 0d98c16), after the
floorplan and flow changes before it, ``make rc-correlation-chlorite_btp``
found Metal5 off by +6.3% in capacitance on 5.26% of the wire, every other
layer within 2.0% (runs/closure.rst, release-5c sign-off after landing).
From commit 59048be ``flow/chlorite_btp/wire_rc_routed.tcl`` is that
extraction as the script wrote it (Metal5 0.1563 fF/um, from 0.1661;
Metal2 to Metal4 1 to 2% higher), and the top rebuilds from synthesis with
it. Its own correlation on the next routed top is in runs/runs.rst.
On release-16's top those values read Metal5 +5.5% (0.1563 against
0.1481 fF/um), and from commit 5f86a31 the file is release-16's extraction
(top-route-22), which reads Metal5 -4.98% on release-17's top (0.1481
against 0.1559 fF/um, 5.6% of the wire), every other layer within 2.7%,
and Metal5 -3.3% on release-19's top (0.1481 against 0.1531 fF/um), whose
only flow change is the top's Metal5 power straps, moved 0.37 um.
The top's Metal5 thus moves by about 5% between routed layouts of one
floorplan; a mean of several would leave more room.

Setup margin of each stage
--------------------------

The margins are derived in the plan. ``make margins-BLOCK`` reads each
stage's slack at the slow corner from what the flow left in ``build/flow``.
Slack is in ns.

================ ====== =============================== ==================================
Stage            Margin cov_partition                   chlorite_btp
================ ====== =============================== ==================================
synthesis        +0.75  +1.468 (part-route-10, f7ea483) +1.124 (top-route-10, f7ea483)
floorplan        +0.50  +1.325 (part-route-10, f7ea483) +1.124 (top-route-10, f7ea483)
global placement -0.37  +0.609 (part-route-10, f7ea483) +0.074 (top-route-10, f7ea483)
clock tree       0.00   +0.020 (part-route-10, f7ea483) +0.050 (top-route-10, f7ea483)
global route     -0.20  -0.030 (part-route-10, f7ea483) -0.120 (top-route-10, f7ea483)
detailed route   0.00   +0.439 (part-route-10, f7ea483) +0.059 (top-route-10, f7ea483)
================ ====== =============================== ==================================

Both levels meet every stage, in the release run release-1 (``make
signoff`` from a clean clone of commit f7ea483). The synthesis and
floorplan figures are estimates on a buffered netlist without wires. The
detailed-route figure is the flow's final report on the extracted wires;
sign-off gave +0.173 ns (part-signoff-9) and +0.027 ns (top-signoff-4). The
top's figures up to global route rest on the partition's timing views, so
they are estimates for paths that enter a partition. The top's route ECO
stages (from commit ba072a9) add setup repair on the extracted routed wires
after detailed routing.

The flow's final report reads its nominal extraction once for every corner,
so its slow-corner slack has no capacitance scaling: on release-5c's top it
read +0.082 ns where sign-off read -0.338 ns (top-signoff-7). From commit
1cb5d92 on, ``scripts/stage_margins.py`` times the
detailed-route stage itself, on ``6_final.odb`` and ``6_final.spef`` with the
slow corner alone loaded and the capacitance unit scaled by 1.12, as
sign-off reads it. On release-5c's top it gave -0.338 ns (MISSED, the same
path as sign-off's, run margin-probe-1 in runs/runs.rst). The table above
keeps release-1's figures from the flow's final report.

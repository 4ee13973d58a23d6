Wire parasitics correlation
===========================

Before routing, the flow estimates each net's wire resistance and capacitance
from values per unit length. Placement and the clock tree use one value for
signal nets and one for clock nets (``set_wire_rc``). From global routing on,
each routing layer has its own value (``set_layer_rc``), and each via layer its
resistance. The specification holds every layer that carries more than 5% of
the partition's routed wire to within 5% of the figures per unit length that
OpenRCX extracts from the routed partition. The values are in
``flow/tech/setRC.tcl``, which the platform generator copies into
``build/platform/``, and every flow stage reads them from there.

Method
------

``scripts/rc_correlation.tcl`` loads the routed database and reads the
platform's settings file as the flow does. It then runs OpenRCX with the
extraction rules that the platform names (``RCX_RULES``, nominal corner) and
with one resistor for each wire segment and each via, so that every resistor
belongs to one layer. For each layer it sums the segments' resistance, their
capacitance with coupling counted in full, and their length, and divides the
sums by the length. This gives the mean over the whole wire, in which long
segments weigh most, as they do in a net's total.

The length is the segment's centre line, from end point to end point, which
is what the router reports and what the estimates multiply. The segment's
shape runs half a width past each end, and OpenRCX counts that too, so a layer
of short segments reads a little above the rules' sheet resistance.

The signal and clock rows are the same sums over all layers of each net type,
against the placement values. These leave the vias out, as the layer values
do. A via's 20 ohm weighs most on short nets, whose delay it hardly moves,
while the wire's value decides the long ones. A layer's share is its part of
all signal and clock wire. The check fails when a layer above 5% of the wire,
or either net type, is more than 5% off in resistance or capacitance. Vias are
printed for information.

Run it on the routed partition with::

    make rc-correlation

It prints the table and writes ``build/rc/rc_correlation.csv`` and
``build/rc/setRC_extracted.tcl``, the extracted values as flow settings. Set
``RC_ODB`` to check another routed database, such as the top's, and ``RC_RUN``
to name the run in the output. ``make rc-correlation-bad`` runs the check on
``tests/cases/rc_settings_bad/setRC.tcl``, whose Metal3 capacitance is 25% high,
and passes only if the check fails on Metal3.

Results
-------

The figures come from the partition routed from commit f19ba0b with the work
tree's flow files, whose database was written on 22 December 2026 at 15:50
UTC. It was routed with the platform's stock values. Resistance is in ohm/um
and capacitance in fF/um. A difference is the flow's value against OpenRCX's.

=========== ====== ======== ======== ========== ======== ======== ==========
Row         Share  Stock R  OpenRCX  Difference Stock C  OpenRCX  Difference
=========== ====== ======== ======== ========== ======== ======== ==========
Metal2      27.0%  2.535    0.460    +451%      0.169    0.137    +23%
Metal3      41.7%  1.543    0.450    +243%      0.183    0.166    +10%
Metal4      15.9%  0.631    0.437    +45%       0.166    0.122    +36%
Metal5      15.5%  0.684    0.441    +55%       0.086    0.144    -41%
signal nets 95.4%  2.073    0.449    +361%      0.173    0.148    +17%
clock nets  4.6%   2.486    0.447    +456%      0.145    0.142    +2%
=========== ====== ======== ======== ========== ======== ======== ==========

The routed wire is 1,040,066 um. Metal1 carries none, apart from eight pin
patches, and TopMetal1 carries no signal in the partition. OpenRCX gives every
via 20 ohm, the tech LEF's value, against the stock 2 ohm.

Every row failed. The stock values are a fit over other designs. They put 1.4
to 5.5 times OpenRCX's resistance on each layer and a tenth of its resistance
on each via, and capacitance 10 to 36% high on Metal2 to Metal4 and on signal
nets. Since capacitance sets most of the wire delay here, the estimates before
routing were mostly pessimistic, as the plan's setup margin at global route
allows for.

New values
----------

``flow/tech/setRC.tcl`` replaces the stock file:

=========== ============ ========== ============ ==========
Row         R (ohm/um)   Difference C (fF/um)    Difference
=========== ============ ========== ============ ==========
Metal2      0.460        -0.1%      0.1372       0.0%
Metal3      0.440        -2.1%      0.1655       0.0%
Metal4      0.440        +0.8%      0.1223       0.0%
Metal5      0.440        -0.3%      0.1444       0.0%
signal nets 0.445        -0.9%      0.1480       0.0%
clock nets  0.445        -0.4%      0.1417       0.0%
=========== ============ ========== ============ ==========

The resistance of Metal3 to Metal5 is the kit's, the rules' 0.088 ohm/sq over
the 0.2 um minimum width. Metal2 takes OpenRCX's 0.460 ohm/um, because most of
its segments are short pin connections whose ends add 4.6% to the kit's value.
The capacitance comes from the correlation, because it depends on the spacing
that routing leaves to the neighbours, and coupling makes up a third of it
here. The kit's single-wire values from the tech LEF give 0.093 fF/um on
Metal2, 32% under OpenRCX. The vias take the tech LEF's resistance, which
OpenRCX uses. Metal1 and TopMetal1 take the rules' resistance and the tech
LEF's capacitance, and are not correlated.

The differences above are on the same routed database, so the capacitance
matches by construction. The partition was then routed again with the new
values (run part-route-4, commit 6b9b4c3), and the check was run on that
database:

=========== ====== ========== ========== ========== ========== ========== ==========
Row         Share  Flow R     OpenRCX R  Difference Flow C     OpenRCX C  Difference
=========== ====== ========== ========== ========== ========== ========== ==========
Metal2      27.2%  0.4600     0.4601     -0.0%      0.1372     0.1373     -0.1%
Metal3      41.4%  0.4400     0.4496     -2.1%      0.1655     0.1655     +0.0%
Metal4      15.8%  0.4400     0.4371     +0.7%      0.1223     0.1236     -1.1%
Metal5      15.7%  0.4400     0.4410     -0.2%      0.1444     0.1438     +0.4%
signal nets 95.4%  0.4450     0.4492     -0.9%      0.1480     0.1482     -0.1%
clock nets  4.6%   0.4450     0.4472     -0.5%      0.1417     0.1407     +0.7%
=========== ====== ========== ========== ========== ========== ========== ==========

Every row is within 5%, and the check passed. Setup slack at placement rose
from +0.26 ns to +0.41 ns and after the tree from +0.01 ns to +0.18 ns, and the
final extracted slack from +0.28 ns to +0.31 ns, so the estimates now track
the extracted result more closely. The values on TopMetal1 have not been
checked against a routed top.

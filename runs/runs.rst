Runs
====

One row for each run that reached a stage. WNS and TNS are setup slack at the
slow corner, hold is the worst hold slack at the fast corner, overflow is the
global router's, and DRC counts the detailed router's markers. Area is the
placed standard cells and macros. A dash means the stage does not give the
figure. Each run that decided something has its own record in this folder.
From top-signoff-12 the top's sign-off and flat-timing WNS is 0.000 ns in
the shift mode, where scan chain 3 passes from ``u_part3``'s lockup latch
into the crossing latch open on the same phase and the timer books the
arrival as borrowed time; the functional mode's figure is in the record.

================== ========= ============== ======== ========== ========= ======== === ========== =================
Run                Commit    Stage          WNS (ns) TNS (ns)   Hold (ns) Overflow DRC Area (um2) Record
================== ========= ============== ======== ========== ========= ======== === ========== =================
beams-2 to beams-5 969274a   synthesis      -        -          -         -        -   see record beams.rst
part-place-b3      4a20470   placement      +0.219   0.00       -         -        -   709,568    part_place.rst
top-synth          work tree synthesis      -        -          -         -        -   see record top_synth.rst
top-floorplan      work tree floorplan      -17.27   -17,923.51 -         -        -   6,669,696  top_floorplan.rst
top-place-1        work tree placement      -1.72    -135.47    -         -        -   6,752,113  top_place.rst
top-place-2        work tree placement      -1.70    -134.33    -         -        -   6,761,069  top_place.rst
top-place-3        work tree placement      -1.88    -163.01    -         44,781   -   6,761,442  top_place.rst
part-route-1       work tree clock tree     +0.09    0.00       +0.05     -        -   729,819    part_route.rst
part-route-1       work tree global route   -0.16    -0.36      +0.05     0        -   734,453    part_route.rst
part-route-1       work tree final          +0.202   0.00       -0.072    -        0   735,618    part_route.rst
part-route-2       work tree global route   -0.07    -0.14      +0.05     0        -   -          part_route.rst
part-route-3       work tree clock tree     +0.01    0.00       +0.05     -        -   731,606    part_route.rst
part-route-3       work tree global route   -0.07    -0.21      +0.05     0        -   736,694    part_route.rst
part-route-3       work tree final          +0.28    0.00       +0.04     -        0   737,514    part_route.rst
part-signoff-1     f19ba0b   sign-off       +0.370   0.00       +0.032    -        0   737,514    part_signoff.rst
part-route-4       6b9b4c3   placement      +0.409   0.00       -         -        -   -          part_signoff.rst
part-route-4       6b9b4c3   clock tree     +0.180   0.00       -         -        -   -          part_signoff.rst
part-route-4       6b9b4c3   global route   -0.050   -          -         0        -   -          part_signoff.rst
part-signoff-2     6b9b4c3   sign-off       +0.170   0.00       +0.053    -        0   -          part_signoff.rst
part-signoff-3     e51b1c8   sign-off       +0.152   0.00       +0.043    -        0   736,013    part_signoff.rst
top-place-4        e51b1c8   placement      +0.541   0.00       -         -        -   -          top_place.rst
part-signoff-4     7de0e00   sign-off       +0.138   0.00       +0.037    -        0   353,637    part_signoff.rst
top-place-5        7de0e00   placement      +0.396   0.00       -         -        -   -          top_route.rst
top-route-1        7de0e00   clock tree     +0.21    -          +0.05     -        -   -          top_route.rst
top-route-1        7de0e00   global route   -        -          -         13,111   -   -          top_route.rst
top-place-6        5e3caa3   placement      failed   -          -         -        -   -          top_route.rst
top-place-7        09b7acc   placement      +0.308   0.00       -         -        -   -          top_route.rst
top-route-2        09b7acc   clock tree     +0.06    0.00       +0.05     -        -   -          top_route.rst
top-route-2        09b7acc   global route   0.00     0.00       +0.04     0        -   -          top_route.rst
top-route-2        09b7acc   detailed route -        -          -         -        4   -          top_route.rst
top-route-3        f49451f   global route   +0.01    0.00       +0.04     0        -   -          top_signoff.rst
top-route-3        f49451f   detailed route -        -          -         -        0   -          top_signoff.rst
top-route-3        f49451f   final          +0.05    0.00       -         -        0   -          top_signoff.rst
part-signoff-5     dd20e36   sign-off       +0.138   0.00       +0.037    -        0   353,637    top_signoff.rst
top-signoff-1      f49451f   sign-off       -0.430   -14.75     -0.010    -        -   996,750    top_signoff.rst
top-drc-1          f49451f   sign-off drc   -        -          -         -        0   -          top_signoff.rst
top-route-4        2972055   placement      +0.28    0.00       -         -        -   -          top_signoff.rst
top-route-4        2972055   clock tree     +0.05    0.00       +0.07     -        -   -          top_signoff.rst
top-route-4        2972055   global route   0.00     0.00       +0.06     0        -   -          top_signoff.rst
top-route-4        f871fff   detailed route -        -          -         -        1   -          top_signoff.rst
top-route-4        f871fff   final          -0.17    -0.64      -         -        1   -          top_signoff.rst
top-signoff-2      f871fff   sign-off       -0.595   -4.25      met       -        -   -          top_signoff.rst
part-route-7       62cae9f   placement      +0.609   0.00       -         -        -   -          closure.rst
part-route-7       62cae9f   clock tree     +0.020   0.00       -         -        -   -          closure.rst
part-route-7       62cae9f   global route   -0.030   -0.04      +0.06     0        -   -          closure.rst
part-route-7       62cae9f   final          +0.435   0.00       +0.07     -        0   355,628    closure.rst
part-signoff-6     62cae9f   sign-off       +0.169   0.00       +0.068    -        0   355,628    closure.rst
top-route-5        62cae9f   placement      +0.149   0.00       -         -        -   -          closure.rst
top-route-5        cac0510   clock tree     +0.12    0.00       +0.08     -        -   -          closure.rst
top-route-5        3b80cdc   global route   -0.03    -0.03      -0.09     0        -   -          closure.rst
part-route-8       12b829d   final          +0.44    0.00       -         -        0   355,628    closure.rst
part-signoff-7     12b829d   sign-off       +0.169   0.00       +0.068    -        0   355,628    closure.rst
top-route-6        7c5046b   placement      +0.116   0.00       -         -        -   -          closure.rst
top-route-6        7c5046b   clock tree     +0.11    0.00       +0.08     -        -   -          closure.rst
top-route-6        7c5046b   global route   +0.10    0.00       +0.01     0        -   -          closure.rst
top-grt-7          work tree global route   -        -          -         45       -   -          closure.rst
top-place-8        work tree placement      failed   -          -         -        -   -          closure.rst
top-place-9        work tree placement      failed   -          -         -        -   -          closure.rst
part-route-9       619461c   final          +0.44    0.00       -         -        0   355,628    closure.rst
part-signoff-8     619461c   sign-off       +0.173   0.00       +0.067    -        0   355,628    closure.rst
top-grt-10         work tree global route   -        -          -         38       -   -          closure.rst
top-route-7        619461c   clock tree     +0.11    0.00       +0.08     -        -   -          closure.rst
top-route-7        619461c   global route   -        -          -         44       -   -          closure.rst
top-grt-11         work tree global route   +0.02    0.00       +0.08     0        -   -          closure.rst
top-route-8        38147d1   clock tree     +0.12    0.00       +0.08     -        -   -          closure.rst
top-route-8        38147d1   global route   -3.25    -5.34      -0.32     0        -   -          closure.rst
top-route-8        12849ef   global route   stopped  -          -         -        -   -          closure.rst
top-route-9        a3a8a97   clock tree     +0.10    0.00       +0.08     -        -   -          closure.rst
top-route-9        a3a8a97   global route   +0.02    0.00       +0.08     0        -   -          closure.rst
top-route-9        a3a8a97   detailed route -        -          -         -        0   -          closure.rst
top-route-9        89e9585   final          -0.23    -0.54      -         -        0   -          closure.rst
top-route-9        9a5d608   final          -0.24    -0.57      -         -        0   -          closure.rst
top-signoff-3      9a5d608   sign-off       -0.352   -2.38      -0.007    -        -   -          closure.rst
release-1          f7ea483   make signoff   -        -          -         -        -   see record closure.rst
part-route-10      f7ea483   final          +0.44    0.00       -         -        0   -          closure.rst
part-signoff-9     f7ea483   sign-off       +0.173   0.00       +0.067    -        -   -          closure.rst
top-route-10       f7ea483   clock tree     +0.05    0.00       +0.08     -        -   -          closure.rst
top-route-10       f7ea483   global route   -0.12    -0.12      +0.01     0        -   -          closure.rst
top-route-10       f7ea483   detailed route -        -          -         -        0   -          closure.rst
top-route-10       f7ea483   final          +0.06    0.00       -         -        0   -          closure.rst
top-signoff-4      f7ea483   sign-off       +0.027   0.00       +0.036    -        -   -          closure.rst
flat-4             f7ea483   flat timing    -0.141   -          +0.036    -        -   -          closure.rst
top-route-10       ba072a9   route ECO      +0.121   0.00       +0.036    -        0   -          closure.rst
top-route-10       ba072a9   final          +0.15    0.00       -         -        0   -          closure.rst
top-signoff-5      ba072a9   sign-off       +0.121   0.00       +0.036    -        -   -          closure.rst
flat-5             ba072a9   flat timing    -0.140   -          +0.036    -        -   -          closure.rst
views-trial        22dce6c   flat timing    -0.148   -          +0.036    -        -   -          closure.rst
top-grt-12         22dce6c   global route   -0.13    -0.13      -0.02     0        -   -          closure.rst
release-2          22dce6c   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-10    22dce6c   sign-off       +0.173   0.00       +0.067    -        -   -          closure.rst
top-route-11       22dce6c   clock tree     +0.08    0.00       +0.08     -        -   -          closure.rst
top-route-11       22dce6c   global route   stopped  -          -         535      -   -          closure.rst
top-grt-13         f63c118   global route   -0.13    -0.17      -0.01     0        -   -          closure.rst
top-route-11       f63c118   global route   stopped  -          -         106      -   -          closure.rst
flat-6             22dce6c   flat timing    +0.162   -          +0.036    -        -   -          closure.rst
top-views-1        22dce6c   sign-off       +0.114   -          +0.036    -        -   -          closure.rst
top-views-2        94dfd03   sign-off       +0.114   -          +0.036    -        -   -          closure.rst
flat-7             94dfd03   flat timing    +0.162   -          +0.036    -        -   -          closure.rst
top-route-11       5a10fd2   global route   -0.06    -          +0.03     0        -   -          closure.rst
top-route-11       5a10fd2   detailed route -        -          -         -        0   -          closure.rst
eco-trial-1        368631e   route ECO      +0.059   0.00       +0.031    -        0   -          closure.rst
top-signoff-6      368631e   sign-off       +0.059   0.00       +0.031    -        -   -          closure.rst
flat-8             368631e   flat timing    +0.059   -          +0.038    -        -   -          closure.rst
release-4          368631e   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-11    368631e   sign-off       +0.173   0.00       +0.067    -        -   -          closure.rst
top-route-12       368631e   global route   -0.04    -          +0.08     0        -   -          closure.rst
top-route-12       368631e   detailed route -        -          -         -        237 -          closure.rst
place-probe-1      6103586   placement      -        -          -         -        -   -          closure.rst
cts-probe-1        eb14e79   clock tree     -        -          -         -        -   -          closure.rst
cts-probe-2        eb14e79   clock tree     -        -          -         -        -   -          closure.rst
cts-probe-3        7809778   clock tree     +0.08    -          +0.08     -        -   -          closure.rst
cts-probe-3        7809778   global route   -0.76    -1.86      +0.06     0        -   -          closure.rst
grt-probe-1        f777137   global route   -0.08    -          +0.07     0        -   -          closure.rst
release-5          f777137   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-12    7809778   sign-off       +0.173   0.00       +0.067    -        -   -          closure.rst
top-route-13       f777137   global route   -0.08    -0.18      +0.07     0        -   -          closure.rst
top-route-13       f777137   detailed route -        -          -         -        670 -          closure.rst
place-probe-2      f777137   global route   -0.08    -0.23      +0.05     0        -   -          closure.rst
antenna-retry-1    368631e   sign-off       -        -          -         -        -   -          closure.rst
release-5b         931f458   make signoff   -        -          -         -        -   see record closure.rst
top-route-14       931f458   global route   -0.09    -0.70      +0.05     0        -   -          closure.rst
top-route-14       931f458   detailed route -        -          -         -        7   -          closure.rst
release-5c         0d98c16   make signoff   -        -          -         -        -   see record closure.rst
top-route-15       0d98c16   detailed route -        -          -         -        0   -          closure.rst
top-signoff-7      0d98c16   sign-off       -0.338   -0.68      +0.030    -        -   -          closure.rst
flat-9             0d98c16   flat timing    -0.338   -          +0.030    -        -   -          closure.rst
eco-probe-1        work tree route ECO      -0.585   -          -0.016    -        0   -          closure.rst
eco-probe-1        1cb5d92   route ECO      -0.338   -          +0.023    -        0   -          closure.rst
margin-probe-1     1cb5d92   detailed route -0.338   -          -         -        -   -          closure.rst
eco-probe-2        work tree route ECO      +0.068   -          -0.016    -        0   -          closure.rst
release-6          291e6d7   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-13    59048be   sign-off       +0.173   0.00       +0.067    -        -   355,628    closure.rst
top-route-16       59048be   global route   -0.04    -0.06      +0.00     0        -   6,875,978  closure.rst
top-route-16       59048be   detailed route -        -          -         -        0   -          closure.rst
top-route-16       291e6d7   route ECO      +0.113   0.00       +0.051    -        0   6,913,714  closure.rst
top-signoff-8      291e6d7   sign-off       +0.113   0.00       +0.051    -        -   1,051,870  closure.rst
flat-10            291e6d7   flat timing    +0.113   -          +0.051    -        -   -          closure.rst
top-signoff-9      e707b9d   sign-off       +0.113   0.00       +0.051    -        -   1,051,870  closure.rst
lock-check-1       e707b9d   sign-off       -        -          -         -        -   -          closure.rst
handoff-6          e707b9d   hand-off views +0.113   -          +0.051    -        -   -          closure.rst
antenna-retry-2    1cb18cb   sign-off       -        -          -         -        -   -          closure.rst
partial-probe-1    work tree antenna check  -        -          -         -        -   -          closure.rst
parttrial          d9a5f7f   final          -        -          -         -        0   -          closure.rst
release-7          1cb18cb   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-14    1cb18cb   sign-off       +0.173   0.00       +0.067    -        -   355,628    closure.rst
top-route-17       1cb18cb   route ECO      +0.113   0.00       +0.051    -        0   -          closure.rst
top-signoff-10     1cb18cb   sign-off       +0.113   0.00       +0.051    -        -   1,051,870  closure.rst
flat-11            1cb18cb   flat timing    +0.113   -          +0.051    -        -   -          closure.rst
release-8          d9a5f7f   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-15    d9a5f7f   sign-off       +0.135   0.00       +0.065    -        -   356,477    closure.rst
top-route-18       d9a5f7f   global route   -0.073   -          -0.079    0        -   -          closure.rst
top-route-18       d9a5f7f   detailed route -0.018   -          -0.077    -        0   -          closure.rst
top-route-18       d9a5f7f   route ECO      +0.158   -          +0.031    -        0   -          closure.rst
top-signoff-11     d9a5f7f   sign-off       +0.158   0.00       +0.031    -        -   1,044,370  closure.rst
flat-12            d9a5f7f   flat timing    +0.135   -          +0.031    -        -   -          closure.rst
lock-check-2       d9a5f7f   sign-off       -        -          -         -        -   -          closure.rst
handoff-7          d9a5f7f   hand-off views +0.158   -          +0.031    -        -   -          closure.rst
crossing-trial-1   cfc030b   make signoff   -        -          -         -        -   see record closure.rst
top-route-19       cfc030b   global route   -0.165   -          +0.015    0        -   -          closure.rst
top-route-19       cfc030b   route ECO      +0.095   -          +0.034    -        0   -          closure.rst
top-signoff-12     cfc030b   sign-off        0.000   0.00       +0.034    -        -   1,042,302  closure.rst
flat-13            cfc030b   flat timing     0.000   -          +0.034    -        -   -          closure.rst
scan-proof-bad-1   cfc030b   scan_out proof -        -          -         -        -   -          closure.rst
release-9          cfc030b   make signoff   -        -          -         -        -   see record closure.rst
crossing-trial-2   bd311f7   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-16    bd311f7   sign-off       +0.135   0.00       +0.065    -        -   356,477    closure.rst
top-signoff-13     bd311f7   sign-off        0.000   0.00       +0.034    -        -   1,042,302  closure.rst
flat-14            bd311f7   flat timing     0.000   -          +0.034    -        -   -          closure.rst
handoff-8          bd311f7   hand-off views  0.000   -          +0.034    -        -   -          closure.rst
release-10         bd311f7   make signoff   -        -          -         -        -   see record closure.rst
part-signoff-17    bd311f7   sign-off       +0.135   0.00       +0.065    -        -   356,477    closure.rst
top-route-20       bd311f7   global route   -0.063   -          +0.038    0        -   -          closure.rst
top-route-20       bd311f7   route ECO      +0.177   -          +0.040    -        0   -          closure.rst
top-signoff-14     bd311f7   sign-off        0.000   0.00       +0.040    -        -   1,042,353  closure.rst
flat-15            bd311f7   flat timing     0.000   -          +0.040    -        -   -          closure.rst
lock-check-3       bd311f7   sign-off       -        -          -         -        -   -          closure.rst
base-1             105a0b3   make signoff   -        -          -         -        -   see record modes_antenna.rst
mode-switch-bad-1  bb90aee   mode switch    -        -          -         -        -   -          modes_antenna.rst
mode-trial-1       bb90aee   clock tree     +0.06    -          +0.08     -        -   -          modes_antenna.rst
release-11         e1ecec7   make signoff   -        -          -         -        -   see record modes_antenna.rst
antenna-probe-2    e1ecec7   antenna        -        -          -         -        -   -          modes_antenna.rst
release-12         49df122   make signoff   -        -          -         -        -   see record modes_antenna.rst
part-signoff-18    49df122   sign-off       +0.135   0.00       +0.066    -        -   356,526    modes_antenna.rst
part-signoff-19    49df122   sign-off       +0.135   0.00       +0.066    -        -   356,526    modes_antenna.rst
top-route-21       49df122   global route   -0.169   -          +0.041    0        -   -          modes_antenna.rst
top-route-21       49df122   route ECO      +0.039   -          -0.015    -        0   -          modes_antenna.rst
partial-probe-2    49df122   antenna        -        -          -         -        -   -          modes_antenna.rst
top-signoff-15     49df122   sign-off        0.000   0.00       -0.015    -        -   1,035,144  modes_antenna.rst
flat-16            49df122   flat timing     0.000   -          -0.015    -        -   -          modes_antenna.rst
eco-trial-2        0859063   route ECO      -        -          -         -        -   see record modes_antenna.rst
eco-trial-3        3931363   route ECO      +0.112   -          +0.022    -        0   -          modes_antenna.rst
top-signoff-16     3931363   sign-off        0.000   0.00       +0.025    -        -   1,035,560  modes_antenna.rst
release-13         0859063   make signoff   -        -          -         -        -   see record modes_antenna.rst
trial-13           work tree final          -        -          -         -        -   see record modes_antenna.rst
cts-probe-3        work tree clock tree     -        -          -         -        -   see record modes_antenna.rst
skew-probe-3       49df122   timing probe   -        -          -         -        -   see record modes_antenna.rst
eco-trial-4        work tree route ECO      -        -          -         -        0   -          modes_antenna.rst
fresh-probe-1      89f0aaa   timing probe   +0.042   -          +0.027    -        -   -          modes_antenna.rst
top-signoff-17     work tree sign-off        0.000   0.00       +0.021    -        -   1,037,173  modes_antenna.rst
release-14         dd8f187   make signoff   -        -          -         -        -   see record modes_antenna.rst
views-probe-1      e80c5c7   views          -        -          -         -        -   see record modes_antenna.rst
release-15         e80c5c7   make signoff   -        -          -         -        -   see record modes_antenna.rst
views-probe-2      433bbda   views          -        -          -         -        -   see record modes_antenna.rst
release-16         433bbda   make signoff   -        -          -         -        -   see record modes_antenna.rst
part-signoff-20    433bbda   sign-off       +0.278   0.00       +0.052    -        -   357,384    modes_antenna.rst
part-signoff-21    433bbda   sign-off       +0.278   0.00       +0.052    -        -   357,384    modes_antenna.rst
antenna-probe-3    433bbda   antenna        -        -          -         -        -   -          modes_antenna.rst
rc-trial-1         work tree final          -        -          -         -        -   see record modes_antenna.rst
top-route-22       433bbda   global route   -0.07    -          -0.02     0        -   -          modes_antenna.rst
top-route-22       433bbda   detailed route -        -          -         -        0   -          modes_antenna.rst
top-route-22       433bbda   route ECO      +0.081   -          +0.022    -        0   -          modes_antenna.rst
top-signoff-18     433bbda   sign-off        0.000   0.00       +0.014    -        -   1,058,396  modes_antenna.rst
flat-17            433bbda   flat timing     0.000   -          +0.002    -        -   -          modes_antenna.rst
top-signoff-19     433bbda   sign-off        0.000   0.00       +0.014    -        -   1,058,396  modes_antenna.rst
antenna-probe-4    5f86a31   antenna        -        -          -         -        -   -          modes_antenna.rst
rc-trial-2         5f86a31   final          +0.60    0.00       -         -        0   -          modes_antenna.rst
partial-probe-3    433bbda   antenna        -        -          -         -        -   -          modes_antenna.rst
release-17         5f86a31   make signoff   -        -          -         -        -   see record modes_antenna.rst
part-signoff-22    5f86a31   sign-off       +0.405   0.00       +0.053    -        -   357,379    modes_antenna.rst
part-signoff-23    5f86a31   sign-off       +0.405   0.00       +0.053    -        -   357,379    modes_antenna.rst
top-route-23       5f86a31   global route   -0.036   -          +0.016    0        -   -          modes_antenna.rst
top-route-23       5f86a31   detailed route -        -          -         -        0   -          modes_antenna.rst
top-route-23       5f86a31   route ECO      +0.162   -          +0.022    -        0   -          modes_antenna.rst
top-signoff-20     5f86a31   sign-off        0.000   0.00       +0.014    -        -   1,029,260  modes_antenna.rst
flat-18            5f86a31   flat timing     0.000   -          +0.014    -        -   -          modes_antenna.rst
top-signoff-21     5f86a31   sign-off        0.000   0.00       +0.014    -        -   1,029,260  modes_antenna.rst
ir-probe-1         5f86a31   grid           -        -          -         -        -   -          modes_antenna.rst
handoff-9          5f86a31   hand-off views +0.148   -          +0.014    -        -   -          release18.rst
partial-probe-4    5f86a31   antenna        -        -          -         -        -   -          release18.rst
notch-probe-1      5f86a31   notch          -        -          -         -        -   -          release18.rst
trial-18           5280fe4   floorplan      -        -          -         -        -   -          release18.rst
release-18         7422e2b   make signoff   -        -          -         -        -   see record release18.rst
part-signoff-24    7422e2b   sign-off       +0.405   0.00       +0.053    -        -   357,379    release18.rst
part-signoff-25    7422e2b   sign-off       +0.405   0.00       +0.053    -        -   357,379    release18.rst
top-route-24       7422e2b   global route   -0.140   -          +0.020    0        -   -          release18.rst
top-route-24       7422e2b   detailed route -        -          -         -        0   -          release18.rst
top-route-24       7422e2b   route ECO      -0.540   -          +0.030    -        0   -          release18.rst
top-signoff-22     7422e2b   sign-off       -0.540   -2.93      +0.030    -        -   see record release18.rst
pdn-probe-1        065ade8   floorplan      -        -          -         -        -   -          release19.rst
release-19         065ade8   make signoff   -        -          -         -        -   see record release19.rst
part-signoff-26    065ade8   sign-off       +0.405   0.00       +0.053    -        -   357,379    release19.rst
part-signoff-27    065ade8   sign-off       +0.405   0.00       +0.053    -        -   357,379    release19.rst
top-route-25       065ade8   global route   -0.013   -          +0.074    0        -   -          release19.rst
top-route-25       065ade8   detailed route -        -          -         -        0   -          release19.rst
top-route-25       065ade8   route ECO      +0.123   -          +0.025    -        0   -          release19.rst
top-signoff-23     065ade8   sign-off        0.000   0.00       +0.014    -        -   1,030,950  release19.rst
flat-19            065ade8   flat timing     0.000   -          +0.012    -        -   -          release19.rst
top-signoff-24     065ade8   sign-off        0.000   0.00       +0.014    -        -   1,030,950  release19.rst
wide-probe-1       56d7de1   wide space     -        -          -         -        -   -          release19.rst
handoff-10         065ade8   hand-off views +0.111   -          +0.014    -        -   -          release19.rst
================== ========= ============== ======== ========== ========= ======== === ========== =================

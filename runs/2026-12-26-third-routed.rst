Third routed karnali
====================

The second run (``2026-12-25-second-routed.rst``) reached global routing with setup -34.2 ps and hold +7.2 ps, but its first global route overflowed by 515 and detailed routing stalled at 1,868 violations. Two ideas were tried against that overflow: a lower placement density, and more congestion passes in the global route that makes the detailed router's guides. The second one removed the overflow, and the routed layout of this record comes from it.

Placement at a density of 0.40 (6d5b3cb)
----------------------------------------

The flow ran again from the floorplan with ``place_density`` at 0.40 instead of 0.45, all else as in the second run. The cells spread, but the overflow stayed in the same channel east of way 1's name column, and timing got much worse at every stage:

===================================== ============== ==============
Slow corner, flow's own figures       0.45 (63e0fe6) 0.40 (6d5b3cb)
===================================== ============== ==============
Placement, setup WNS / TNS (ps)       -119.6 / -6,270.4  -205.7 / -20,848.0
Tree, setup WNS / TNS (ps)            -13.3 / -61.3  -121.7 / -1,665.7
First global route, overflow          515            434
First global route, setup WNS (ps)    -358.2         -231.2
After setup repair at global route    -59.0          -146.0
===================================== ============== ==============

The first route's overflow of the 0.40 run, binned as in the second run's record, was 209, 86 and 29 gcells' worth at x 150 to 180 um and y 60 to 150 um, and little elsewhere (M4 166, M6 178, M2 61). The demand comes from the wiring in and across way 1's channel, not from the density of the cells there. The run was stopped during the antenna repair of its global-route stage, and 13a50fd puts the density back at 0.45.

Guides with more congestion passes (2ca16b2)
--------------------------------------------

The global-route stage routes with five congestion passes and lets the rest through, to keep its repairs quick. On the tree of the 0.40 run, a first route with up to 30 passes (three threads, beside other runs) ended after 23 passes with no overflow on any layer, for 6% more wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1031768        499797           48.44%             0 /  0 /  0
    M4             1443508        497675           34.48%             0 /  0 /  0
    M6             1384934        312788           22.59%             0 /  0 /  0
    Total          9278324       2992265           32.25%             0 /  0 /  0

The routing stage now makes its guides again this way before detailed routing, on fourteen threads.

Routed run
----------

The global-route database of the second run was kept. Its stages up to global routing ran from inputs that are the same files as at 13a50fd (flow, settings, constraints and RTL), so the route, ECO and final stages of 13a50fd ran on it by ``flow/stage.py`` with the command lines of ``flow/flow.mk``, in a build folder whose stamps for the earlier stages were computed from those inputs.

Pin access took 4 minutes on fourteen threads. The global route needed 23 of its 30 congestion passes, about a minute each, and ended with no overflow and 2,863,120 of demand (30.9% of the resources). Detailed routing started at 05:32 and peaked at 47.8 GB. It converged at about the rate of the run of a1508e2, which had 174 overflow in its guides, and far faster than the second run on the same placement with 515::

    pass       0       1       2      3      4      5      6      7      8      9
    this run   48,495  11,140  9,342  1,160  630    479    401    339    310    296
    second     48,166  11,643  10,536 3,261  2,794  2,361  2,215  1,998  1,868
    a1508e2    45,316  9,674   8,660  1,086  495  233  165  100  59  27  11  11  0

The first three passes took 40.5, 25.9 and 13.1 minutes, and the later ones about five. After pass 4 the violations were spread over M2 to M6 and were mostly end-of-line keep-out (280) and shorts (180)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     33      0     20      0      3      0
    EOL                 18      0     19      0     13      0      8      0      3
    Metal Spacing       14      0     27      0      3      0      7      0      2
    Short               51      8     75      2     34      0      8      0      2
    eolKeepOut          84      0     60      0     88      0     39      0      9

From pass 5 on the count fell more slowly than in the run of a1508e2 (296 after pass 9, against 27), and the passes took four to six minutes. After pass 9 the 296 were mostly end-of-line keep-out (136), shorts (63) and metal spacing (37), on M2 to M5. Where they lie was not read, since the router writes its report only at the end of the stage.

The stage was stopped after pass 9 (07:51), with seven passes to go under the bound of 16, to land within the session. This run therefore has no routed database, and the ECO, fill, GDS, the project's own checks and the sign-off did not run on it. Synthesis has since changed (c009482), so the next run starts from synthesis and routes with these guides.

======================================== ============= ===============
Detailed routing                         Second run    This run
======================================== ============= ===============
Overflow in the router's guides          515           0
Violations after pass 3                  3,261         1,160
Violations after pass 9                  1,868         296
======================================== ============= ===============

Second routed karnali
=====================

Run of the flow from synthesis, with the RTL of 5192a02 (``irq`` gated by the synchronized APB reset), the electrical-repair margins of c4986a0 and the clock tree of 63e0fe6 (a buffer of its own for each macro, branch registers moved to leaves; see ``2026-12-25-tree-trials.rst``). The timing ECO ran with the fix of 5f02703, which keeps the router's patch shapes. Eight threads a stage, twelve in detailed routing.

Placement and tree
------------------

Synthesis took 9.7 minutes, placement 18.8. With the 20% slew margin, electrical repair at placement found 2,478 slew misses and inserted 5,567 buffers, against 1,798 and 4,690 without the margin on the netlist of 34c4aba. Setup repair then ended at -119.6 ps (TNS -6,270.4 ps) at placement parasitics, against -56.8 ps in the density trial that gave the placement of a1508e2. The margin and the new netlist both changed, so the run does not say which one cost the 63 ps.

The tree stage moved one register from a branch net to a leaf and gave each of the 17 macros its own buffer. After its repair it read setup -13.3 ps (TNS -61.3 ps) and hold +10.0 ps, 24.7 minutes in all.

Global routing
--------------

The SLVT swap took 6,377 cells back to LVT (31.8% to 26.5%). The first route ended with 515 overflow, mostly on M4 (204) and M6 (171), against 174 in the run of a1508e2, with 1,802,998 um of wire. With global-route parasitics the slow corner read -358.2 ps of setup and -40.5 ps of hold. The first electrical repair found 339 slew misses (662 buffers, 115 resized), setup repair worked on 854 endpoints and ended at -59.0 ps, hold repair inserted 12 buffers, and the second electrical repair found 15 slew misses (27 buffers). The stage ended at setup -34.2 ps (TNS -136.5 ps), hold +7.2 ps and a worst slew of 301.1 ps against Liberty's 320 ps, in 86.3 minutes (63.2 of them in the timing repairs).

Detailed routing
----------------

Detailed routing started at 22:58 on twelve threads with the same settings as in the run of a1508e2 and peaked at 44.2 GB. It converged more slowly than that run, and at seven to ten minutes a pass with the bound of 16 passes it was heading for about a thousand violations at the stage's end rather than none. Violations after each pass, with the run of a1508e2 below::

    this run   48,166  11,643  10,536  3,261  2,794  2,361  2,215  1,998  1,868
    a1508e2    45,316  9,674  8,660  1,086  495  233  165  100  59  27  11  11  0

After the seventh pass (2,215) the violations were spread over M2 to M6, mostly end-of-line keep-out (962), shorts (666) and metal spacing (202)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     89      0     58      0     26      0      6      0
    EOL                 45      0     60      0     64      0     27      0      6      0      4
    Metal Spacing       45      0     78      0     41      0     22      0     12      0      4
    Short              190     27    173      2    106      6     58      6     95      0      3
    eolKeepOut         195      0    202      0    337      0    129      0     87      0     12

The stage was stopped after nine passes (1,868 violations, 01:41) and has no result. If the build folder is kept, the next run starts again at detailed routing from the saved global-route database, whose stamp matches. The 515 overflow of the first global route, three times that of a1508e2, is the likely cause of the slower convergence, and the congestion map of this run has not been read yet. The timing ECO, fill, GDS, the project's own checks and the sign-off have not run on this layout.

Congestion map
--------------

The first route's congestion report (``7_1_grt_congestion.rpt``, 316 congested gcells, 388 of the overflow) was binned into 30 um squares, with the report of a1508e2 (107 gcells, 117) beside it. Columns are x from 0 um, rows y from 0 um, in 30 um steps::

    this run                                          a1508e2
    y\x    0   30   60   90  120  150  180  210       0   30   60   90  120  150  180  210
    150    0    0    0    0    0    7    0    2       0    0    0    0    0    3    0    0
    120    0    0    0    1    0  105    0    1       0    0    0    0    0   20    0    0
     90    0    0    0    4    3  239    2    4       0    0    0    1    8   70    6    5
     60    0    0    0    1    0   17    0    0       0    0    0    0    0    4    0    0
     30    0    0    0    0    0    2    0    0       0    0    0    0    0    0    0    0

In both runs the overflow sits in the same place: the channel east of way 1's name column (x 164 to 191 um), between y 80 and 160 um, where that column's macro pins face the compare logic of all three ways at the die's middle (``runs/karnali_grt_congestion_63e0fe6.png``, congested gcells in red). This run has three times as much there. In a window of 35 by 80 um over that channel the placement of this run and that of a1508e2 hold about the same cell area (1,054 and 1,061 um2 at placement, 1,131 and 1,124 um2 after global routing), but 1,549 buffers against 1,378 after global routing. The difference in congestion is therefore in the wiring and the buffers rather than in the cell density of the window; the run does not separate the netlist, the placement margin and the tree as causes. The next run places at a target density of 0.40 instead of 0.45 (``2026-12-26-third-routed.rst``).

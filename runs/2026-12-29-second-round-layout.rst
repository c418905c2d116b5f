Layout runs of the second round of function mends
=================================================

Three runs started from an empty build folder. The run of 34c396e holds the RTL of 13caf44 and ran at six threads, the runs of 55863d4 and 9c49407 at twelve (87c869d).

Routed against estimated parasitics
-----------------------------------

The run of 34c396e repeated the run of 13caf44 stage by stage: placement -12.7 ps, global routing +2.3 ps after repair and +10.0 ps of hold, detailed routing clean after 77.5 minutes at 43.9 GiB, and the flavor swaps::

   ECO before: setup -58.3 ps, TNS -619.5 ps, hold -8.2 ps, SLVT 26.74%
   ECO after setup swaps: setup -39.5 ps, TNS -195.8 ps, hold -8.2 ps, SLVT 26.74%

The worst endpoints are the extractor's slot registers (``slot[71]`` to ``slot[78]``, ``slot[341]``, ``slot[342]``) and two ``stored_hit`` registers of the symbol table. A probe timed the 24 worst endpoints of the routed database once on its extracted SPEF and once on global-route estimates of the database that global routing wrote (routed globally again, worst -22.0 ps there). ``slot[74]`` read -58.3 ps against +20.4 ps, with its capture clock within 3 ps in both, so the data path is 79 ps slower on the routed wires. Its worst extracted path passes weak cells on long nets, such as an AO21x1 into 18.5 fF at 202 ps of slew. The wire capacitance of every 40th net, 3,138 nets, came to 1.00 times the estimate in sum (0.67 below 1 fF, 1.06 above 3 fF), with a median ratio of 0.77 and a tenth of the nets above 1.15. The layers' capacitance is therefore not biased, and the gap lies in the nets that detailed routing made longer. No guard band has been derived from it yet, and the repair ECO stages carry the rest as before.

Run of 55863d4
--------------

With the document-end and event-port mends, synthesis gave 112,711 cells and 13,781.6 um2 (14,121 flops). Setup read -79.5 ps after placement, -27.0 ps after the tree and -21.5 ps (TNS -47.7 ps) after repair at global routing, hold +10.0 ps, 95 overflow in the first route and one slew miss in ``u_event`` (354 ps against 320). At every stage the worst path ran from the slot's region registers through the region logic and the hole count of ``kx_extract_holes`` into ``owed[5]``, about 1,150 ps of logic at global routing::

   u_extract/slot_pre[6]$_DFFE_PN_ ... u_extract/u_holes/_3752_/Y  1192.7
   ... u_extract/owed[5]$_SDFF_PN0_/D                              1481.6
   -21.5   slack (VIOLATED)

The document-end mend added the crowded-end hole and the text count to that cone. f431b62 registers the close holes of an issued slot apart (``owed_close``) and adds them to the other holes owed a cycle later. The sum follows the recurrence of the single count, so holes, holds and events stay as they were (the trace comparison and both revisions' benches pass). The clock at global routing read 346.9 ps latest, 279.4 ps earliest and 67.6 ps of spread at SS.

Run of 9c49407
--------------

Synthesis gave 113,137 cells and 13,836.9 um2 (14,160 flops). Setup read -24.6 ps after placement (against -79.5 ps for 55863d4), now on the window's lookup select from ``u_scan`` through ``u_select`` into ``port_hold``. After repair at global routing the only failing endpoint is ``port_hold`` on the same path (-12.7 ps), one OR beyond ``hold``, whose path from the lookup select it shares. The clock figures are the latest and earliest sink at SS on estimated wires.

============== ======= ========== ======================================================
Stage          Minutes Peak (GiB) Result
============== ======= ========== ======================================================
1_synth        5.1     0.7        113,137 cells
5_place        14.5    2.1        setup -24.6 ps, TNS -230.0 ps
6_cts          14.2    3.2        setup -0.4 ps, hold +9.9 ps; clock 335.2 / 275.7 ps, spread 59.5 ps
7_1_grt        27.9    5.6        setup -12.7 ps (one endpoint), hold +10.0 ps; 130 overflow in the first route;
                                  clock 332.1 / 268.9 ps, spread 63.2 ps
============== ======= ========== ======================================================

Its detailed routing started at 20:58 with the stage's own global route, ended its first pass with 48,420 violations at 44.6 GB, and was in its second pass when the run was stopped, so it left no stamp.

Not run
-------

The end of detailed routing of the run of 9c49407, the repair ECO stages, the final stage, the ECO revision, the views and the sign-off have not run on today's RTL.

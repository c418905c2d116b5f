Run of 13caf44: the RTL with every split mend, from an empty build folder
==========================================================================

This run lays out the RTL with the mends of the remaining split tokens (``2026-12-29-remaining-splits.rst``) on top of those of 2026-12-28. It started as ``make final`` from an empty build folder at the merge 7f5a4c8. The later commits up to 13caf44 changed the bench, the model and the repair stages before the run reached them, so every stage ran with the inputs of 13caf44.

Stages
------

=================== ======== ============ ============================================================
Stage                Minutes  Peak memory  Result
=================== ======== ============ ============================================================
``1_synth``          4.3      0.6 GiB      111,235 cells besides the macros, 13,629.0 um2, 14,073 flops
``2_floorplan``      0.1      0.3 GiB      core cut from 869 to 865 rows, die 311.310 by 239.490 um
``3_pdn``            1.9      2.1 GiB
``4_scan``           0.2      0.6 GiB
``5_place``          12.1     2.2 GiB      setup -12.7 ps (placement estimates)
``6_cts``            13.3     3.3 GiB      setup +7.7 ps, hold +9.8 ps
``7_1_grt``          24.3     5.7 GiB      setup -43.9 ps before repair, +2.3 ps after, hold +10.0 ps, first route 86 overflow
=================== ======== ============ ============================================================

Synthesis has 2,497 cells and 60 flops more than the run of b8f5e9b, nearly all in the checker (31,479 cells against 28,873), for the stack's third level, the restore port's leading-close compare and the register muxes of the second stage. The sign-off's size check passes on this netlist (111,240 cells as it counts them, in 32 s). The floorplan script kept the die at the specification's 74,556 um2 by cutting the core from 869 rows to 865, so the standard cells start at 52% utilization of a core sized for fewer of them.

Clock tree
----------

=================================== ============ ============== ========
Estimate                             Latest pin   Earliest pin   Spread
=================================== ============ ============== ========
tree stage, before repair            337.7 ps     283.7 ps       53.9 ps
global route                         339.7 ps     282.4 ps       57.3 ps
=================================== ============ ============== ========

Setup at global route ended at +2.3 ps after repair, where the run of b8f5e9b ended at -31.2 ps on the extractor's ``slot[76]`` path. The first route's overflow was 86, on M6 (66) and M7 (19), against 51 in b8f5e9b.

Not run or not checked
----------------------

This record is written while detailed routing runs. Detailed routing, the ECO stages, the final stage, the ECO revision, the views and the sign-off have not run on this layout yet, and the stage stamps let the next ``make signoff`` go on from the last finished stage.

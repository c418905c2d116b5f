Clock-tree trials on the placement of a1508e2
=============================================

The routed layout of a1508e2 missed the clock-tree targets (``checks/clock_tree.tcl``: insertion 422.4 ps at the slow corner against 350, skew 115.0 / 94.5 / 101.5 ps at SS / FF / TT against 80, clock-pin slew 144.6 ps at TT against 60). The latest sink was a macro clock pin, ``u_symtab/gen_way[2].u_name/gen_quarter[2].u_macro/clk``, while the mean arrival was 345.2 ps::

    func clk: insertion 422.4 ps at slow, over 350, at u_symtab/gen_way[2].u_name/gen_quarter[2].u_macro/clk
    func clk: skew 115.0 ps at slow, over 80, from u_check/u_queue/entries[6][8]$_DFFE_PP_/CLK to u_symtab/gen_way[2].u_name/gen_quarter[2].u_macro/clk
    func clk: slew 144.6 ps at typical, over 60, at u_event/tail[2]$_SDFF_PN0_/CLK

Each macro had been hung on the leaf net whose buffer lay nearest its clock pin. On the tree database those 17 leaf nets had a half-perimeter of 33 to 107 um (taken to each macro's origin) against 4 to 25 um for the other leaves, and each carried the macro's 25 fF clock pin beside its 20 registers. ``u_event/tail[2]`` sat alone on a branch net (``clknet_6_15__leaf_clk_regs``, a BUFx24 driving nine buffers over 80 um), where the builder had left it.

Trials
------

Each trial built the tree on the placed database of a1508e2 and stopped before timing repair. Arrivals are at the slow corner with placement parasitics and the clock wires estimated on M5, as the stage estimates them, over the 13,752 register and macro clock pins of ``clk``.

========================================================== ======== ======== ======== =====
Tree                                                       Min ps   Mean ps  Max ps   Spread
========================================================== ======== ======== ======== =====
O: flow at b0b0f7f (macros on the nearest leaf)            288.7    326.9    356.9    68.2
A: macro buffers, branch registers to leaves               311.4    327.0    345.8    34.4
B: as A, clusters of 30 within 50 um                       309.4    331.8    374.4    65.0
C: as A, clusters of 40 within 60 um                       298.4    329.5    372.1    73.7
D: as A, without clock-net repair                          330.4    347.0    368.4    38.0
E: as A, buffers every 100 um                              268.4    313.1    361.9    93.5
F: as E, without clock-net repair, series limit 30 um      275.8    319.8    369.3    93.5
G: as A, with the buffer ahead of the front gate removed   288.9    319.4    345.6    56.7
========================================================== ======== ======== ======== =====

In O the macros arrived at 324.0 to 356.9 ps and held the latest arrival. In A each macro has a buffer of its own at its clock pin, fed from the net above the nearest ungated leaf, and the macros fall to 319.7 to 344.8 ps, inside the registers' spread. Larger clusters (B, C) left the mean where it was and made the longest leaves later. The repeater that clock-net repair puts on the trunk pays for itself (D), and fewer branch buffers (E, F) sped up part of the tree only. Removing the buffer ahead of the front clock gate (G) made the gated registers 29 ps earlier without moving the latest sink.

The flow took A (``flow/cts.tcl`` at 63e0fe6). In the stage on the new netlist, one register moved from a branch net to a leaf, and after repair the tree stage read setup -13.3 ps (TNS -61.3 ps) and hold +10.0 ps at placement parasitics. On the routed wires of a1508e2 the mean was 18 ps later than this estimate, so A's latest sink was still expected near the 350 ps target. The routed figures are in the record of the next routed run.

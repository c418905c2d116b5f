A channel for each way
======================

Run of the flow at 50cc62d, with the global-routing script of 35322ff, on the frozen RTL of 34c4aba (the one-cycle checker). The floorplan gives each way its own channel. It does not yet have the gaps between macro rows, which came after this run started.

Synthesis and floorplan
-----------------------

The one-cycle checker grew the netlist from 101,225 to 110,041 cells (13,364.5 um2, 13,963 flops). kx_check went from 24,212 to 28,375 cells and kx_event from 12,297 to 16,703. The floorplan script sized a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um, with bands of 53.5 um (west logic), 10.4 um (tags), three ways of 35.3 um each followed by a channel of 26.0, 26.0 and 27.0 um, and 54.9 um (east).

Placement
---------

Electrical repair added 4,160 buffers (2.9% of area), and timing repair closed the slow corner at -0.0 ps with ideal clocks, at 51% utilization. Seven ``clk`` chains of 1,961 or 1,962 flops and one ``pclk`` chain of 226 came out of the stitching.

Clock tree
----------

SLVT buffers (BUFx24 root, BUFx12 and BUFx16f) replaced the LVT tree of the first run. From placement parasitics at the slow corner, rising edges:

================ ====== ======== ======== ========
Sinks            Count  Min ps   Mean ps  Max ps
================ ====== ======== ======== ========
u_check          3,927  314.2    327.5    377.7
u_event          2,198  319.5    327.8    335.8
u_symtab         2,916  305.7    330.8    376.5
u_extract        790    309.2    319.4    340.4
gated front      3,559  334.5    353.1    375.0
macros           17     323.1    340.1    381.9
================ ====== ======== ======== ========

Against the LVT tree this is about 60 ps earlier everywhere. The project's own check, which also counts the falling edge at the 1,005 falling-edge flops, read from the same parasitics::

    func  clk   slow     13752  1005  3560     17         0     400.1     336.6    91.0    73.5
    func  clk   fast     13752  1005  3560     17         0     294.8     235.7    80.4    64.4
    func  clk   typical  13752  1005  3560     17         0     329.8     269.3    83.7    67.2
    clock_tree FAIL 10 limits missed, first: func clk: insertion 400.1 ps at slow, over 350, at u_symtab/gen_way[2].u_name/macro_wdata[243]$_DFF_N_/CLK

The columns are pins, falling-edge pins, gated pins, macros, unclocked pins, insertion, mean, skew and clock-pin slew. The falling-edge flops that register the macros' write data are the latest sinks. The gated branch still lands about 25 ps after the free one, and the last sinks miss the 350 ps limit by about 30 ps. Setup repair reached -3.1 ps (one endpoint) in 1,690 moves, and hold repair added 3,482 buffers (0.7% of area) for +9.9 ps.

The SLVT tree and the hold buffers left 30.7% of the cells in SLVT (``make check-vt``). Before global routing the flow now swaps the SLVT cells with the most slack back to LVT::

    SLVT share 30.8% before, 22586 candidates over 250 ps, 5099 swapped to LVT, 26.5% after

Global route
------------

With a channel for each way and the vertical layers' adjustments lowered (0.25 on M3, 0.15 on M5, 0.1 on M7), a single pass on the placed database left 49,850 overflow, against 90,542 for the shared channel. Five extra iterations then brought it down::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1030590        363844           35.30%             3 /  1 / 351
    M3             1880983        652240           34.68%             0 /  2 / 81
    M4             1443897        437675           30.31%             5 /  0 / 484
    M5             1819710        491149           26.99%             1 /  3 / 56
    M6             1384934        357317           25.80%             4 /  0 / 443
    M7             1720597        258362           15.02%             1 /  2 / 54
    Total          9280711       2560587           27.59%            14 /  8 / 1469

The first try of this stage never got there. After nine extra iterations the router dropped the double-spacing rule of one clock net and started its iterations again, once for each such net. The flow now takes the clock nets' non-default rules off before routing.

Most of what the one pass left was horizontal, over the middle rows of ways 0 and 1, where a wire crossing a column finds only M6 over the macros. Spreading the symbol table's cells with two sites of padding changed nothing (62,862 against 64,317 on a wirelength placement). Gaps of 5 um between the macro rows cut the same one-pass figure from 62,862 to 39,084, so the floorplan now has them.

With global-route parasitics the slow corner read -350.4 ps of setup slack and -126.9 ps of hold slack, against -3.1 ps and +9.9 ps from placement parasitics after the tree. The stage then stopped in its first repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: grt.tcl, 54 EST-0104

The SLVT swap had changed masters after the placement parasitics were estimated. On the small case of ``tests/cases/phys_small`` the same order (estimate, swap, global route, estimate from the global route, ``repair_design``) gives the same error, and estimating the placement parasitics again after the swap clears it, so the stage now does that. The stage's setup repair also still ran with reconvergence pessimism removal on and without a bound, which had not ended in 40 minutes after the tree, so it now runs as after the tree.

Not run
-------

The routing stage wrote no database, so its repair and antenna figures are missing. Detailed routing, the final stage, the whole sign-off and the clock tree check on extracted parasitics have not run on this layout. ``make check-scan`` passed on the database after the tree (every chain shifted its pattern back with 0 wrong bits), and ``make check-utilization`` gave 0.515 and an aspect of 1.300.

The picture ``karnali_cts.png`` shows this run's placement after the tree.

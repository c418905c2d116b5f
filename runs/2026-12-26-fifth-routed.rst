Fifth routed karnali
====================

Run of 5e86020 (the street floorplan and the compare by macro row, ``2026-12-26-street.rst``) to GDS. Synthesis to global routing is trial 2 of that record, on six threads a stage; its build folder went on through ``make final`` from a clean worktree of 5e86020, whose stamps matched the folder's inputs, so the routing, ECO and final stages ran on the committed flow (fourteen threads in detailed routing). The power grid is that of 5e86020, without the log macro's own straps of 4dcb2f7.

Stage times: synthesis 9.4 min, floorplan 0.2, grid 2.7, scan replacement 0.3, placement 18.1, clock tree 18.4, global routing 36.8, routing 128.9 (7.1 of it for the guides, 120.8 for detailed routing), timing ECO 10.2, fill, extraction and GDS 9.0. Synthesis started at 16:17, global routing ended at 17:50 and 8_final was written at 20:18.

Routing
-------

The routing stage's guides needed 4 of their 30 congestion passes and ended with no overflow, against 21 passes and 46.1 minutes in the fourth run. Detailed routing converged to no violation at its last pass::

    pass       0       1      2      3    4    5    6    7    8    9   10  11  12  13  14  15  16
    this run   42,291  8,876  7,721  725  383  285  227  200  137  121  80  31  13  10  10  10  0
    fourth run 49,245  10,869 9,972  894  316  241  177  177  155  155  127 112 105 36  30  30  6

It took 120.8 minutes for 1,481,738 um of wire and 1,521,175 vias (the fourth run: 134.3 minutes, 1,684,153 um). No antenna violation was found after routing, so no antenna round ran.

Timing after routing
--------------------

The ECO stage's extraction read setup -24.7 ps (TNS -122.3 ps) and hold -7.5 ps at its two corners, against +6.8 ps and +9.8 ps at global-route parasitics. Ten setup swaps to faster flavors brought setup to -2.7 ps (TNS -3.4 ps); the 17 hold endpoints found no cell that a slower flavor could mend within its setup guard, so hold stayed at -7.5 ps. The fill stage's report with the final SPEF::

    worst slack max -2.7
    tns max -3.4
    worst slack min -7.5
    Design area 36878 um^2 52% utilization.

The worst setup path is the half-cycle write-data path of way 2's top name macro. The falling-edge register drives the column's four macros through an inverter and three buffers, and the macro's clock arrives 79 ps before the register's::

    Startpoint: u_symtab/gen_way[2].u_name/macro_wdata[195]$_DFF_N_
    Endpoint: u_symtab/gen_way[2].u_name/gen_quarter[0].u_macro
                          367.0  992.0   clock network delay (propagated)
         2   20.4  262.6  164.5 1156.5 ^ u_symtab/gen_way[2].u_name/macro_wdata[195]$_DFF_N_/QN (SDFLx1_ASAP7_75t_L)
                          288.0 1538.0   clock network delay (propagated)
                                  -2.7   slack (VIOLATED)

The next is ``u_extract/slot[71]`` at -0.6 ps. The hold misses are scan inputs of ``u_classify`` and ``u_check/u_queue`` registers (worst -7.5 ps at ``u_classify/s2_codes[28][4]``), which the stage's flavor swaps cannot mend. Both need a buffer or a resize on the routed database, which the ECO stage does not yet do.

Against the fourth run
----------------------

=================================== ============= =============
Slow corner, flow's own figures     Fourth run    Fifth run
=================================== ============= =============
Global route repaired, setup        -85.6         +6.8
Global route repaired, hold         +6.1          +9.8
Routing stage guides, passes        21            4
Router violations at the end        6             0
Extracted, before the ECO, setup    -441.1        -24.7
Extracted, before the ECO, hold     -176.3        -7.5
Final, setup WNS                    -403.1        -2.7
Final, setup TNS                    -87,995.5     -3.4
Final, hold                         -176.3        -7.5
Flow, synthesis to GDS, minutes     345           234
=================================== ============= =============

Project's own checks on the final layout
----------------------------------------

``make check-vt``: SLVT 26.5% of 120,324 cells (limit 28%), passes. ``make check-utilization``: core 303.26 by 233.28 um, 17 macros of 20,165.5 um2 and 16,712.2 um2 of standard cells, utilization 0.521, aspect 1.300, passes. ``make check-scan``: every chain shifted through on the final netlist with no wrong bit (chain 7, the ``pclk`` chain, 1,837 bits compared), passes. ``make check-clock-tree`` failed two limits, the same in both modes::

    mode  clock corner    pins  fall gated macros unclocked insert ps   mean ps skew ps slew ps
    func  clk   slow     13767  1005  3560     17         0     375.8     322.1    81.6    34.8
    func  clk   fast     13767  1005  3560     17         0     271.5     227.0    64.2    29.1
    func  clk   typical  13767  1005  3560     17         0     306.4     258.8    69.5    30.4
    func  pclk  slow       229     0     0      0         0     122.3     115.6    11.4    29.7

The latest sink is the falling-edge address register of way 2's tag macro (``u_symtab/gen_way[2].u_tag/macro_addr[0]``), 375.8 ps at the slow corner against 350, and the skew of 81.6 ps runs from ``u_extract/slot_window_first`` to that register. The fourth run read 736.0 ps, 333.3 ps and 176.6 ps.

Sign-off by subsets
-------------------

The final layout was judged by ``signoff run signoff/karnali.toml --only ...`` in seven runs side by side from the worktree of 5e86020, each with its own ``--out``: logic (lock, design, size, gatesim, equiv, rtl, structure, crossings, frozen), layout (placement, macros, grid, antenna, parasitics, corners, sdc, constrained, exceptions, electrical), slack, clocks, decks (drc, lvs), power with ir, and routing. The worktree has no lock folder beside it, so lock was not applicable there; it passed from the main checkout on the same sources.

The logic run passed design, size, structure, crossings, equiv, gatesim (24 of 24) and rtl (7 of 7; 14 of 45,466 compare points rest on random cycles, as before). frozen is not applicable.

slack (2,653 s) passed 36 of 39 items::

    fail setup/func/SS: -0.00274 ns (at least 0), u_symtab/gen_way[2].u_name/macro_wdata[195]$_DFF_N_/QN to u_symtab/gen_way[2].u_name/gen_quarter[0].u_macro/wd_in[195]; 2 of 31308 endpoints miss, by 0.003366 ns in all
    fail hold/func/FF: -0.007482 ns (at least 0), u_classify/s3_codes[29][3]$_DFF_P_/QN to u_classify/s2_codes[28][4]$_DFF_P_/SI; 11 of 31306 endpoints miss, by 0.03419 ns in all
    fail hold/shift/FF: -0.007482 ns (at least 0), the same path; 11 of 31302 endpoints miss

The sign-off's setup figure equals the flow's own (-2.7 ps), and its hold figure too (-7.5 ps).

routing passed 5 of 5 items (2,624 s), the first time that the routing check has run to its end on any layout. lvs passed every item; its one failing item was the pending row of the fourth run, now removed. power measured 99.49 mW on the workload (macros 65.83 mW, clock 10.72 mW, leakage 2.69 mW), and ir passed with the feed points of 5e86020::

    drop/VDD: 2.2709 % (at most 3), 15.9 mV at u_check/u_scope/u_log/u_macro (260.899, 108.96)
    drop/VSS: 2.7503 % (at most 3), 19.3 mV at u_check/u_scope/u_log/u_macro (260.899, 108.576)

Its pending row is removed. The log macro is still the worst spot; its own straps (4dcb2f7) were not in this run.

In the layout run, placement (4 of 4) and grid (7 of 7) passed and antenna is not applicable. electrical passed 7 of 13 items: slew over Liberty's 320 ps at 33 / 4 / 3 pins at SS / TT / FF in both modes, worst 382.0 ps at ``u_symtab/_09935_/A``; the fourth run had 1,880 pins over at SS.

The decks run passed drc on 154 of the die's 768 windows (3,823 s; 68,888 markers in 18 rules that stock blocks break too are not judged), and the other windows were not checked. The layout run also passed parasitics (3 of 3) and corners (11 of 11).

clocks (5,372 s) passed every item; its one failing item was the pending row of the fourth run, now removed. Its limits are the sign-off's clock-pin slew and port skew, so the project's own insertion and skew limits above stay open. The layout run then passed macros (15 of 15), sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) after 5,738 s. goals was not run on this layout.

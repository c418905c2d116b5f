Fourth routed karnali
=====================

Run of the whole flow at c009482 (the flow of 13a50fd and 2ca16b2, with the synthesis that keeps the RTL's register names), from an empty build folder by ``make final`` (eight threads a stage, fourteen in detailed routing), followed by the project's own checks and the sign-off by subsets of checks on the final layout.

Stage times: synthesis 9.9 min, floorplan 0.3, grid 3.3, scan replacement 0.4, placement 21.9, clock tree 19.5, global routing 75.7, routing 181.9 (46.1 of it for the routing stage's own global route, 134.3 for detailed routing), timing ECO 22.8, fill, extraction and GDS 9.5. The run started at 08:18 and 8_final was written at 14:03.

Synthesis to global routing
---------------------------

Synthesis gave 108,984 cells and 13,273.7 um2 of standard cells (13,979 flops), as in the netlist checks of c009482. The floorplan script set a core of 303.3 by 233.3 um and a die of 311.0 by 239.2 um (aspect 1.300) for 16,579.2 um2 of cells with the allowance for the tree and repairs and 20,165.5 um2 of macros. The seven ``clk`` chains hold 1,964 flops each and the ``pclk`` chain 227.

================================= ============= ============= ============= ===========
Slow corner, flow's own figures   Setup WNS ps  Setup TNS ps  Hold WNS ps   Cells um2
================================= ============= ============= ============= ===========
Placement with repair             -30.3         -103.9        .             15,739.5
Clock tree and its repair         +9.5          0.0           +9.9          16,237.5
First global route, no repair     -253.4        .             -54.3         .
Global route, repaired            -85.6         -1,227.1      +6.1          16,468.5
================================= ============= ============= ============= ===========

Against the second run (63e0fe6, the synthesis before c009482) placement ended 89 ps better (-30.3 against -119.6 ps) and the tree 23 ps better (+9.5 against -13.3 ps). The global-route stage ended 51 ps worse (-85.6 against -34.2 ps). Its setup repair had reached -23.7 ps (TNS -104.2 ps, nine endpoints) after 1,570 moves; hold repair (414 buffers on 513 endpoints, most on scan inputs of the macros' write-data registers) and the second slew repair (37 buffers in 21 nets) followed, each with a legalization and an incremental global route, and the stage's final report read -85.6 ps on the same endpoint family::

    Startpoint: u_symtab/u_sweep/sweep_active$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_symtab/gen_way[1].u_name/macro_wdata[247]$_DFF_N_ (falling edge-triggered flip-flop clocked by clk)
        10   39.0   30.9  138.2  790.9 v u_symtab/_08067_/Y (BUFx12f_ASAP7_75t_SL)
         2    4.8   35.2  135.2  926.1 v u_symtab/_08069_/Y (AO21x2_ASAP7_75t_SL)
                                        -85.6   slack (VIOLATED)

These are the half-cycle write-data paths into the name macros that the run of a1508e2 also missed (-24.0 ps at sign-off). The first global route overflowed by 699, again in the channel east of way 1's name column (x 140 to 180 um, y 80 to 140 um: 316 of the 699 report entries).

Routing
-------

The routing stage's global route needed 21 of its 30 congestion passes and ended with no overflow on any layer, 2,903,316 of demand (31.4% of the resources) and 1,953,290 um of wire. Detailed routing started at 11:23 with 14 threads::

    pass       0       1       2      3      4      5      6      7      8      9      10     11     12     13     14     15     16
    this run   49,245  10,869  9,972  894    316    241    177    177    155    155    127    112    105    36     30     30     6
    third run  48,495  11,140  9,342  1,160  630    479    401    339    310    296

The first three passes took about 43, 23 and 13 minutes. The router stopped at its bound of 16 passes with six violations, all in one spot of way 1's channel (x 165.4 to 167.9 um, y 131.5 to 133.6 um): a short on M2 between two of way 1's buffer nets, two shorts and two spacing errors on M3 between ``u_symtab/name_rdata[1254]``, ``[1282]`` and ``[1316]`` and the VDD and VSS straps, and a cut spacing on V3. Antenna checks after routing found no violation, so no antenna round ran. 1,684,153 um of wire and 1,625,517 vias.

Timing after routing
--------------------

The ECO stage's extraction of the routed wires read setup -441.1 ps (TNS -124,311.6 ps) and hold -176.3 ps at its two corners, against -85.6 ps and +6.1 ps at global-route parasitics at the end of the previous stage. The worst setup path runs through a chain of ``u_symtab`` buffer nets whose drivers each take 300 ps::

    Startpoint: u_symtab/stage1[77]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_symtab/stored_hit[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        10   22.5  112.5  310.4 1076.2 v u_symtab/_08928_/Y (BUFx2_ASAP7_75t_SL)
        10   68.9  287.7   91.1 1167.2 v u_symtab/_09169_/Y (BUFx2_ASAP7_75t_SL)
         4   14.5   83.6  316.3 1483.5 v u_symtab/_09170_/Y (BUFx2_ASAP7_75t_SL)
                                       -441.1   slack (VIOLATED)

and the worst hold path is a scan-input path whose capture clock, the falling edge at way 2's name write-data registers, arrives 293 ps after the launch clock at the fast corner, with 173.9 ps in ``clkbuf_1_0_0_clk_regs`` (10.4 fF of load) and 126.4 ps in ``clkbuf_leaf_266_clk_regs``.

Cause: the routed wires of these nets are several times their half-perimeter. Read from the routed database's DEF (own script, not committed), the longest signal nets are ``u_symtab`` nets of fanout 10 with 480 to 565 um of wire for 120 to 150 um of half-perimeter, and 30 ``u_symtab`` nets have 4.2 to 6.0 times their half-perimeter (``u_symtab/net5620``: 178.1 um for 29.6 um). The net of ``_09169_`` has 335.7 um for 125.9 um, that of ``_08740_`` 235.8 um for 75.5 um. The clock nets carry 28,857 um of wire for 19,688 um of half-perimeter; the register tree's root net ``clknet_0_clk_regs`` has 342.6 um for 94.0 um (195 um on M7), ``clknet_2_1_1_clk_regs`` 192.5 um for 57.8 um. Over the whole design wire is 1.08 times the half-perimeter.

The repairs of the global-route stage were made on its own first route (five congestion passes, 699 overflow), where these nets took short paths through the overflowing channel. The routing stage then routes every net again with up to 30 congestion passes (2ca16b2), which removes the overflow by sending nets, clock trunks among them, round the channel; no repair sees those routes, and the timing ECO's flavor swaps cannot make up for them. The ECO undid its 422 hold swaps as a whole (they left hold at -176.3 ps) and kept 550 setup swaps, which brought setup to -403.1 ps (TNS -87,995.5 ps). The fill stage's report with the final SPEF reads the same: setup -403.1 ps, TNS -87,995.5 ps, hold -176.3 ps, 36,634 um2 with the macros (52%).

So 2ca16b2 cures the overflow at the price of timing, and the guides and the repairs have to see the same routes. A trial of the global-route stage with the 30 congestion passes in its first route, so that the repairs work on the detoured routes, started from this run's tree database at 13:50 on four threads.

Project's own checks on the final layout
----------------------------------------

``make check-vt``: SLVT 26.5% of 121,012 cells (limit 28%), passes. ``make check-utilization``: core 303.26 by 233.28 um, 17 macros of 20,165.5 um2 and 16,468.2 um2 of standard cells, utilization 0.518, aspect 1.300, passes.

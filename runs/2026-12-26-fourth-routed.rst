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

So 2ca16b2 cures the overflow at the price of timing, and the guides and the repairs have to see the same routes. A trial of the global-route stage with the 30 congestion passes in its first route, so that the repairs would work on the detoured routes, ran from this run's tree database on four threads (13:50 to 15:00, a scratch copy of ``flow/grt.tcl`` with that one change). Its first route ended after 26 passes with no overflow and 2,937,192 of demand (31.8%), and read setup -885.3 ps and hold -245.6 ps at global-route parasitics before any repair, against -253.4 ps and -54.3 ps for the five-pass route of the same tree. The trial was stopped there: 630 ps of setup is beyond what the stage's repairs recovered in any run so far.

The detours come from the floorplan. The fakeram macros obstruct M1 to M4, so over a macro column only M5 and M7 (vertical) and M6 (horizontal) are free; every net that crosses a column from east to west has M6 alone there, and the first route's overflow is on M4 (263) and M6 (321), in the channel east of way 1's name column where way 1's read data meets the symbol table's compare logic. Routing passes or placement density (6d5b3cb) move that demand about; it has to be lowered where it arises, by the channel's width or by what crosses it.

Project's own checks on the final layout
----------------------------------------

``make check-vt``: SLVT 26.5% of 121,012 cells (limit 28%), passes. ``make check-utilization``: core 303.26 by 233.28 um, 17 macros of 20,165.5 um2 and 16,468.2 um2 of standard cells, utilization 0.518, aspect 1.300, passes. ``make check-scan``: every chain shifted through on the final netlist with no wrong bit (chain 7, the ``pclk`` chain, 1,837 bits compared), passes. ``make four-state`` (22 of 22 beats, 31 events, no unknown control output) and ``make trace-compare`` (4,571 lines equal) pass; both run on the RTL, which c009482 did not change.

Sign-off by subsets
-------------------

The final layout was judged by ``signoff run signoff/karnali.toml --only ...`` in six runs side by side, each with its own ``--out`` under ``build/signoff/``: logic (lock, design, size, gatesim, equiv, rtl, structure, crossings, frozen), layout (placement, macros, grid, antenna, parasitics, corners, sdc, constrained, exceptions, electrical), slack, clocks, decks (drc, lvs), and power with ir. The routing check was not started, since on the layout of a1508e2 it had not ended after 2 h 15 min and the session could not hold it.

The logic run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  crossings    7 of 7 items passed, 234 s
    FAIL  equiv        6 of 7 items passed, 260 s
            fail pending/macros: nothing fails under the pending row karnali:equiv:macros: remove the row
    FAIL  gatesim      24 of 25 items passed, 650 s
            fail pending/*: nothing fails under the pending row karnali:gatesim: remove the row
    FAIL  rtl          7 of 8 items passed, 931 s
            fail pending/*: nothing fails under the pending row karnali:rtl:*: remove the row
            note: not a full proof: 14 of 45466 compare points rest on 20000 random cycles (u_extract.slot[25], u_extract.slot[26], u_extract.slot[27] and 11 more)

So gatesim, equiv and rtl pass on the final netlist for the first time: the irq fix of 5192a02 and the macro clocks of b0b0f7f and 63e0fe6 hold in gates, and the register names kept by c009482 let the rtl check match every register. Their pending rows are removed. frozen is not applicable (nothing is frozen).

From the decks run, lvs passed 6 of 7 items and failed on two shorts, which are the detailed router's last violations::

    OPEN  lvs          6 of 7 items passed, 638 s
            fail shorts: 2 shorts: VDD to u_symtab/name_rdata[1282] to u_symtab/name_rdata[1316], u_symtab/gen_way[1].u_name/net3185 to u_symtab/gen_way[1].u_name/net3497

drc ran in a run of its own (``--only drc -j 8``, 1,871 s) after the first decks run, at two jobs, had done 68 of its windows in 50 minutes and was stopped. It passed every judged item on 154 of the die's 768 windows; its one failing item was the pending row of a1508e2, which is now removed::

    FAIL  drc          3 of 4 items passed, 1871 s
            fail pending/*: nothing fails under the pending row karnali:drc:*: remove the row
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
            note: 75107 markers lie in 18 rules that stock blocks break too, and are not judged

The six router violations, two of which are the lvs shorts, lie outside the windows that were drawn, so this is no statement about them; the other 614 windows were not checked.

From the layout run, placement (4 of 4), grid (7 of 7), parasitics (3 of 3) and corners (11 of 11) passed, and antenna is not applicable (the kit has no antenna rules). electrical passed 1 of 13 items: slew over Liberty's 320 ps at 1,880 / 1,080 / 886 pins at SS / TT / FF in both modes (worst 1.397 ns at ``u_symtab/_10775_/A1``), and capacitance over at 12 to 15 pins (worst 111.9 fF against 92.16 fF at ``u_symtab/_09686_/Y``), all on the detoured ``u_symtab`` nets. macros (15 of 15), sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) passed; the run took 5,720 s.

clocks (5,445 s) passed 11 of 16 items. It failed the clock-pin slew, 176.62 ps against 60 ps at TT at ``u_check/u_front/op_bytes[11]`` (1 of 13,979 pins) in both modes, and the port skew in ``func``, 87.7 / 84.0 / 82.3 ps against 62.5 ps at SS / TT / FF at ``u_check/u_queue/entries[3][3]`` (2 of 441 port registers, mean arrival 432.5 ps at SS).

slack (2,692 s), 30 of 39 items::

    fail setup/func/SS: -0.40312 ns, u_symtab/stage1[77]$_DFF_P_/QN to u_symtab/stored_hit[2]$_DFF_P_/D; 1324 of 31308 endpoints miss, by 88 ns in all
    fail setup/func/TT: -0.16258 ns, u_symtab/u_sweep/pick[3]$_SDFF_PN0_/QN to u_symtab/gen_way[2].u_name/macro_wdata[41]$_DFF_N_/D; 105 of 31308 endpoints miss
    fail setup/func/FF: -0.092116 ns, same path; 27 of 31308 endpoints miss
    fail hold/func/SS: -0.085512 ns, u_check/u_stack/u_tag/macro_wdata[22]$_DFF_N_/QN to u_symtab/gen_way[2].u_name/macro_wdata[23]$_DFF_N_/SI; 99 of 31306 endpoints miss
    fail hold/func/TT: -0.14419 ns, same path; 372 of 31306 endpoints miss
    fail hold/func/FF: -0.17631 ns, same path; 579 of 31306 endpoints miss
    (hold/shift at SS, TT and FF: the same figures)

The shift mode meets setup at every corner, so the shift SDC of 437d66d removed the -4.3 ns misses from ``rst_n`` of the run of a1508e2. The func setup figure at SS equals the flow's own after the ECO (-403.1 ps).

power (1,376 s) measured 101.58 mW on the workload, with activity from a run without cell delays; its one failing item was the pending row of a1508e2, now removed. ir (2,248 s) failed both items: 5.72% (40 mV) on VDD and 5.30% (37.1 mV) on VSS, against 3%, worst at the log macro ``u_check/u_scope/u_log/u_macro`` (260.9, 91.7 um), with the 24 feed points of ``signoff/karnali_power.toml``.

``make check-clock-tree`` (six sessions of 190 to 226 s) failed ten limits, all on ``clk``, the same in both modes::

    mode  clock corner    pins  fall gated macros unclocked insert ps   mean ps skew ps slew ps
    func  clk   slow     13767  1005  3560     17         0     736.0     462.4   333.3   179.8
    func  clk   fast     13767  1005  3560     17         0     608.5     353.9   308.4   175.1
    func  clk   typical  13767  1005  3560     17         0     654.5     390.7   318.9   176.6
    func  pclk  slow       229     0     0      0         0     127.4     122.9     8.2    25.2

The latest sink is way 2's name write-data register ``macro_wdata[23]``, behind the trunk buffer ``clkbuf_1_0_0_clk_regs`` (173.9 ps at the fast corner for 10.4 fF) and the leaf ``clkbuf_leaf_266_clk_regs`` (126.4 ps); the worst clock-pin slew is 176.6 ps at ``u_check/u_front/op_bytes[11]``. At placement parasitics the tree stage had read a latest arrival of 329.6 ps at the slow corner.

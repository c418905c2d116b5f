First routed karnali
====================

Run of the flow at c18d03a on the frozen RTL of 34c4aba, stopped in detailed routing: synthesis to placement as at 5e264a4 (with the 5 um gaps between macro rows), the clock tree without obstruction avoidance (c59152d), global routing with the re-estimate after the SLVT swap, and detailed routing bounded at 16 iterations (c18d03a). Eight threads a stage, twelve in detailed routing. Stage times: synthesis 8.5 min, floorplan 0.3, grid 2.9, scan replacement 0.3, placement 17.6, clock tree 17.7, global routing 80.5.

Placement
---------

Placement with repair ended at -0.3 ps at the slow corner (ideal clocks, placement parasitics), 51% of the core (35,942 um2 with the macros' 20,166). The eight chains came out as before: seven ``clk`` chains of 1,961 or 1,962 flops and one ``pclk`` chain of 226.

Clock tree
----------

Obstruction avoidance
~~~~~~~~~~~~~~~~~~~~~

Before this run the tree was rebuilt on the placement of the run of 50cc62d with and without the tree builder's obstruction avoidance, and each tree timed with placement parasitics (clock wires on M5) by ``checks/clock_tree.tcl``:

========================= ============ ============ ============ ==================
Tree                      Insertion SS Skew SS      Skew FF      Skew TT
========================= ============ ============ ============ ==================
obstruction-aware (stock) 400.1 ps     91.0 ps      80.4 ps      83.7 ps
``-no_obstruction_aware`` 392.7 ps     61.1 ps      46.3 ps      50.9 ps
========================= ============ ============ ============ ==================

Clusters of 30 sinks within 60 um (401.1 ps, 94.5 ps), of 16 within 25 um (446.9 ps, 118.9 ps) and BUFx24 leaves (423.8 ps, 83.5 ps) were worse. The flow now builds the tree without obstruction avoidance.

This run's tree
~~~~~~~~~~~~~~~

The same check on this run's tree, with placement parasitics::

    func  clk   slow     13752  1005  3561     17         0     400.9     354.3    67.7    78.7
    func  clk   fast     13752  1005  3561     17         0     276.9     239.4    53.2    72.4
    func  clk   typical  13752  1005  3561     17         0     318.5     277.6    58.6    74.3
      func clk: insertion 400.9 ps at slow, over 350, at u_symtab/gen_way[0].u_name/macro_addr[0]$_DFF_N_/CLK
      func clk: slew 74.3 ps at typical, over 60, at u_symtab/gen_way[0].u_name/gen_quarter[0].u_macro/clk

Skew meets 80 ps at every corner; insertion and the clock-pin slew at a macro that hangs on a leaf net do not. Setup repair after the tree reached +6.9 ps and hold repair +10.0 ps with 2,654 hold buffers (36,438 um2 with the macros).

Where the insertion goes
~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters on the south edge at x = 155.7 um, driven by the port's BUFx4 model, and reaches the tree's centre at about (172, 111) um. The stage's netlist shows two buffers in series at each of the two roots: ``clkbuf_regs_0_clk`` feeds only the register tree's root ``clkbuf_0_clk_regs`` beside it, and ``clkbuf_0_clk`` feeds only ``clkbuf_1_0__f_clk`` beside the front clock gate. Per sink at the slow corner, the falling edge reaches the 1,005 falling-edge flops (the macro address and write-data registers) about 22 ps after the rising edge reaches the rest (median 341.6 against 319.7 ps in the trial below), since each SLVT buffer passes the falling edge a little slower.

A trial on this run's placement removed each clock buffer whose only load is another clock buffer within 10 um, and put a BUFx24 at the clock port. With placement parasitics at the slow corner, the latest sink moved from 400.9 to 372.0 ps, the mean from 354.3 to 322.6 ps, and the skew from 67.7 to 70.9 ps. The 300 latest sinks are then all falling-edge flops. The flow's tree stage does this since 5e9ffa2, after this run; the stage's own code gave the same 372.0 ps on this placement.

Global routing
--------------

The SLVT swap took 5,075 cells back to LVT (30.8% to 26.5%). Global routing after five extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1031449        358383           34.75%             3 /  0 / 319
    M3             1878672        638824           34.00%             1 /  2 / 57
    M4             1443508        445207           30.84%             3 /  0 / 323
    M5             1818845        482783           26.54%             1 /  3 / 42
    M6             1384934        340475           24.58%             4 /  0 / 442
    M7             1720597        267241           15.53%             1 /  1 / 18

1,201 overflow in all (1,469 in the run of 50cc62d), in one- and two-track excesses over the symbol table between its columns; after the repairs' incremental routes the congestion report lists 738 gcells with 962 overflow. With global-route parasitics the slow corner read -355.0 ps of setup and -40.4 ps of hold. ``repair_design`` (382 slew misses, 745 buffers) took setup to -214.4 ps, the bounded setup repair to -65.1 ps with 124 endpoints left (1,628 cells resized, 1,307 of them to SLVT), and hold repair to +10.0 ps with 667 buffers. After the antenna repair and the last incremental route the stage reports setup -30.1 ps (TNS -91.8 ps), hold -2.8 ps, one slew miss (615 ps against 320 at ``u_symtab/_09996_/A1``) and 36,695 um2 with the macros (52%). Setup repair took 61 minutes of the stage's 80.

The worst setup path is a half-cycle path: ``u_symtab/u_sweep/sweep_active`` (rising edge) to the falling-edge address register ``u_symtab/gen_way[1].u_tag/macro_addr[4]``, which has 625 ps. Its clock reaches the launching flop at 440.9 ps and the capturing one at 397.2 ps after the falling edge, and three wire buffers (``wire767`` to ``wire769``) take 136 ps to cross to the tag column. The worst hold path is a scan shift path between two falling-edge write-data registers of ways 1 and 0 at the fast corner (-2.8 ps), whose clocks arrive 92 ps apart.

Where the overflow sits
~~~~~~~~~~~~~~~~~~~~~~~

``runs/karnali_grt_congestion.png`` draws the congested gcells of the last report in red. They lie in the channel east of each way's column beside its third row of name macros, and beside the tag macros. The report's nets there are mostly the symbol table's: unnamed compare and select nets (2,947 mentions), the ways' own nets (1,864) and ``name_rdata`` (1,434). Each way's row select takes 256 bits from each of its four macros and compares the row with the 256-bit key, so that logic settles at the middle of its column, where the wires from the macros' pins and the key meet in a 26 um channel. All of it is horizontal congestion; the macros leave only M6 for horizontal wires across a column.

Detailed routing
----------------

The router's first pass (iteration 0) took 36.7 minutes on 12 threads, peaked at 42.4 GB, and left 58,195 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    830      0    967      0    313      0     82      0
    EOL                  0      0   2671      0    956      0    700      0    288      0     63      0     20
    Metal Spacing      171      0   1152      0   3002      0    845      0    283      0    144      0     19
    Recheck             28      0   5594      0   3975      0   1341      0    490      0    165      0     18
    Short                0      1   3705    192   1696     44   1434     93   1244     69    816     21     88
    eolKeepOut           0      0  15868      0   2963      0   3432      0   1828      0    512      0     72

Wire length 1,484,679 um and 1,579,122 vias. Iteration 1 stood at 47,196 violations after 30% of its work (13 minutes), and the stage was stopped there: at about 40 minutes an iteration, sixteen iterations and the antenna rounds would not have ended within the working session, and nothing of a stopped detailed route is kept. No routed database, final stage, GDS or sign-off run came out of this run.

Trials after the run
--------------------

The trials start from this run's databases in build folders of their own, four to eight threads each, after the stage above was stopped.

Clock trunk at global-route parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of 5e9ffa2 (trunk as above) ran on this run's placement: setup +7.6 ps and hold +10.0 ps after repair, 2,595 hold buffers, 36,431 um2 with the macros. Each tree was then routed globally with the stage's layer adjustments and timed by ``checks/clock_tree.tcl`` with global-route parasitics (register clock, func; shift gives the same)::

    this run's tree     slow     535.1     428.8   162.2    89.1
                        fast     402.3     307.2   149.2    83.3
                        typical  448.1     347.6   154.8    85.1
    trunk of 5e9ffa2    slow     451.2     362.8   112.7    89.1
                        fast     338.0     263.8    99.3    83.3
                        typical  376.6     297.0   104.0    85.1

The columns are insertion, mean, skew and clock-pin slew in ps. The trunk takes 84 ps off the insertion and 50 ps off the skew here, more than with placement parasitics, since the routed wire from the port is longer than its estimate. With global-route parasitics every figure is further from its limit than with placement parasitics (372.0 ps, 70.9 ps): the tree is built against M5 wire at 19 ohm/um, and the routes take M4 to M7 with their vias. Insertion, skew and clock-pin slew all stay open.

Placement density
~~~~~~~~~~~~~~~~~

The flow places at a target density of 0.60, which lets the placer pack the compare logic at its column's middle. Placement with repair was run again at 0.45 and both placements routed globally with the stage's adjustments, before the tree:

============ ================== ============================== ===================
Density      Setup after repair Overflow, five extra passes    Area with macros
============ ================== ============================== ===================
0.60 (flow)  -0.3 ps            1,085 in 781 gcells            35,942 um2
0.45         -56.8 ps           139 in 126 gcells              36,022 um2
============ ================== ============================== ===================

On a wirelength placement without repair the same two densities gave 201 and 19. The lower density takes nearly all the overflow away but costs 56 ps of setup before the tree (TNS -1,447 ps against -0.3 ps). The tree stage of 5e9ffa2 then ran on the 0.45 placement (setup -4.1 ps and hold +9.9 ps after repair, 2,727 hold buffers, 36,536 um2 with the macros), and both trees of 5e9ffa2 were routed globally as above:

============ ============ ===================== ====================== ============================== ====================
Density      Overflow     Setup, global route   Insertion SS           Skew SS / FF / TT              Clock-pin slew TT
============ ============ ===================== ====================== ============================== ====================
0.60         1,167        -361.9 ps             451.2 ps               112.7 / 99.3 / 104.0 ps        85.1 ps
0.45         167          -250.7 ps             400.1 ps               91.0 / 67.8 / 76.0 ps          67.7 ps
============ ============ ===================== ====================== ============================== ====================

Setup is before the stage's repair, the clock figures from ``checks/clock_tree.tcl`` with global-route parasitics. At 0.45 every figure is better after the tree, so the flow places at 0.45 since d2c2e1c. Insertion, skew at SS and clock-pin slew are still over their limits.

Street floorplan and compare by macro row
==========================================

Two trials from the synthesis of c009482 up to the global-route stage, to lower the overflow that the fourth run left in way 1's channel (``2026-12-26-fourth-routed.rst``). Both ran side by side in build folders of their own, the first on eight threads and the second on six.

Diagnosis
---------

Read from the fourth run's routed DEF (own script, not committed), most of the symbol table's logic sat in channel 1: 8,006 cells of ``u_symtab/u_queue``, way 1's compare logic, ``stage2`` and the sweep, with the ``stage1`` registers in channel 0 beside the extractor. The first route's overflow lay where the ``stage1`` key and the write data crossed way 1's column between them at mid-height. Over a column only M6 runs east-west, and the congestion report names the nets::

    violation type: Horizontal congestion
        srcs: net:u_symtab/stage1\[305\] net:u_symtab/gen_way\[1\].u_name/net2952 net:net5184 net:u_symtab/net6005
        comment: capacity:3 usage:4 overflow:1
        bbox = (160.7400, 100.3200) - (161.3100, 100.8900) on Layer -

Trial 1 (floorplan only): rows 0 and 1 hang from the top edge and rows 3 and 2 stand on a south band of 9 um, so that the rest of the height forms an 18.2 um street between rows 1 and 2 across every column, with M2 and M4 for the crossing wires. The stack and log macros moved level with the tops of rows 1 and 2, out of the street's east end.

Trial 2: the same floorplan, and each way's four macro rows compared where they are read (``rtl/kx_symtab.sv``, ``gen_compare``). Up to now a way brought the 1,024 read-data bits of its four macros to one 256-bit row select and then compared; now each macro row has its own comparator beside its pins and the quarter bits of the set index select one of four match bits. The function is the same. Synthesis gave 108,125 cells and 13,292.1 um2 against 108,984 and 13,273.7 um2 (``u_symtab`` 17,709 cells against 18,586).

Results
-------

================================= ============= ============= =============
Slow corner, flow's own figures   Fourth run    Trial 1       Trial 2
================================= ============= ============= =============
Placement with repair, setup      -30.3         -3.8          -1.3
Clock tree and repair, setup      +9.5          -9.0          +10.1
Clock tree and repair, hold       +9.9          +10.0         +10.0
First global route, setup         -253.4        -159.9        -46.0
First global route, hold          -54.3         -24.4         -9.3
First global route, overflow      699           668           7
First global route, wire um       1,825,760     1,900,273     1,720,131
Global route repaired, setup      -85.6         .             +6.8
Global route repaired, hold       +6.1          .             +9.8
Global-route stage, minutes       75.7          .             36.8
================================= ============= ============= =============

Trial 1 hardly moved the overflow (668), but it moved it: into channels 1 and 2 at row 2, just below the street (x 160 to 180 um and 220 um, y 70 to 110 um), among ``name_rdata`` and the row-select nets of each way, on M2 (136), M4 (221) and M6 (279). With the key now crossing in the street, the row select was the next bottleneck. Trial 1 was stopped after its first route.

Trial 2 removes it. Its first route has 7 overflow (M4 6, M6 1) with 6% less wire than the fourth run, and 207 ps better setup before repair. The stage's repairs then closed setup (TNS 0.0) and hold to within the 10 ps margin, and the stage took half the time::

    Design area 36878 um^2 52% utilization.
    7_1_grt done in 36.8 min
    worst slack max 6.8
    tns max 0.0
    worst slack min 9.8

The worst setup path is now ``rst_n``'s synchronizer to ``m_axis_tvalid`` through the reset buffer tree, and the skew that the stage reports for ``clk`` is 229.9 ps between the extractor's registers and the front clock gate. The incremental routes after repair wrote no congestion report, so the overflow after repair is not known; the routing stage's own global route gives it (``2026-12-26-fifth-routed.rst``).

Trial 2 is the committed design (5e86020). Its RTL change passed the unit bench, the four-state simulation, the trace comparison and the sign-off's lock, design, bench, coverage and mutants checks before the commit. Its build folder went on to detailed routing as the fifth run.

The drop analysis
-----------------

The fourth run's drop of 5.72% was read again with other feed points (``signoff run --only ir`` on that layout). The solver's current map put most of the drop along the M9 straps: each feed point was a single 1.6 um square between the M8 crossings, and the point at (159.8, 89.2 um) sent 4.0 mA 18.4 um north along its strap to the crossing at 108.2 um. Bumps sit over the strap crossings in a chip's bump plan, and a bump's pad joins the strap over its length, so ``flow/power_sources.tcl`` now puts each rail's bumps on every other crossing of its own M9 and M8 straps (a 50.4 um grid, VSS half a pitch from VDD) and feeds each strap along a 16 um pad. On the same layout::

    fail drop/VDD: 3.1299 % (at most 3), 21.9 mV at u_check/u_scope/u_log/u_macro (260.899, 91.68)
    fail drop/VSS: 3.186 % (at most 3), 22.3 mV at u_check/u_scope/u_log/u_macro (260.899, 91.296)

Everywhere else the drop stays under 14.1 mV (2.0%). The log macro is 14.6 um wide and only two M5 straps of each rail cross it, so 4dcb2f7 gives it M5 straps of its own at 1.08 um. That grid passed the power-grid stage's connection checks but has not yet been on a routed layout.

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

================================= ============= ============= ============= =============
Slow corner, flow's own figures   Fourth run    Trial 1       Trial 2       Trial 2 TNS
================================= ============= ============= ============= =============
Placement with repair, setup      -30.3         -3.8          -1.3          -1.3
Clock tree and repair, setup      +9.5          -9.0          +10.1         0.0
Clock tree and repair, hold       +9.9          +10.0         +10.0         .
First global route, setup         -253.4        -159.9        -46.0         .
First global route, hold          -54.3         -24.4         -9.3          .
First global route, overflow      699           668           7             .
First global route, wire um       1,825,760     1,900,273     1,720,131     .
================================= ============= ============= ============= =============

Trial 1 hardly moved the overflow (668), but it moved it: into channels 1 and 2 at row 2, just below the street (x 160 to 180 um and 220 um, y 70 to 110 um), among ``name_rdata`` and the row-select nets of each way, on M2 (136), M4 (221) and M6 (279). With the key now crossing in the street, the row select was the next bottleneck. Trial 2 removes it, and its first route has 7 overflow (M4 6, M6 1) with 6% less wire than the fourth run, and 207 ps better setup before repair. Trial 1 was stopped after its first route.

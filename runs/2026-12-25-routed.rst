Routed karnali and the first whole sign-off
===========================================

Run of the flow at a1508e2 on the frozen RTL of 34c4aba, from global routing to GDS, followed by ``make signoff SIGNOFF_ARGS="--record -j 14"``. Synthesis, floorplan, grid and scan replacement are those of the run of c18d03a (unchanged inputs). Placement (density 0.45) and the clock tree (trunk of 5e9ffa2, no obstruction avoidance) are those of the density trial at d2c2e1c, run at four and five threads; their inputs equal the flow's at a1508e2, so the stage stamps match and ``make final`` started at global routing. Eight threads a stage, twelve in detailed routing. Stage times: global routing 59.4 min, detailed routing 152.6, timing ECO 13.9, fill, extraction and GDS 9.2.

.. image:: karnali_routed.png

The picture (``runs/karnali_routed.png``) is the final DEF drawn by ``flow/layout_picture.py``.

Global routing
--------------

The SLVT swap took 6,150 cells back to LVT (31.7% to 26.5%). After five extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1031988        415247           40.24%             2 /  0 / 34
    M3             1878672        719493           38.30%             0 /  1 /  1
    M4             1443508        476510           33.01%             2 /  0 / 53
    M5             1818845        496420           27.29%             0 /  0 /  0
    M6             1384934        318539           23.00%             2 /  0 / 80
    M7             1720597        242099           14.07%             0 /  1 /  6
    Total          9278544       2668308           28.76%             6 /  2 / 174

174 overflow against 1,201 in the run of c18d03a at density 0.60, with 1,788,801 um of wire. With global-route parasitics the slow corner read -238.8 ps of setup and -40.6 ps of hold. ``repair_design`` found 331 slew and 2 capacitance misses (625 buffers, 87 resized). Setup repair worked on 678 endpoints (256 buffers, 919 cells resized of which 575 to another flavor, 137 pin swaps, 5 clones, 36 buffers removed) and hold repair on 327 (375 buffers). The stage ended at setup -49.0 ps (TNS -1,413.6 ps), hold +10.0 ps, 36,731 um2 with the macros (52%). The repairs took 41.6 of the stage's 59.4 minutes, against 61 of 80.5 in the run of c18d03a.

The worst path is the half-cycle path from ``u_symtab/u_sweep/pick[3]`` (rising edge) to way 0's falling-edge write-data register ``macro_wdata[114]``: the pick signal fans out across the symbol table through eight buffers, two of which (``rebuffer9313``, 121.4 ps) drive long wires, within 625 ps.

Detailed routing
----------------

The router converged to no violation after 13 passes in 150.9 minutes on 12 threads, with a peak of 44.0 GB. Violations after each pass::

    45,316  9,674  8,660  1,086  495  233  165  100  59  27  11  11  0

The first pass had 58,195 in the run of c18d03a. 1,557,225 um of wire and 1,559,534 vias; ``check_antennas`` found no violation, so no antenna round ran.

Timing ECO
----------

``flow/eco.tcl`` extracted the routed wires (7.1 min) and timed both corners: setup -29.9 ps (TNS -549.6 ps) on 51 endpoints, hold +1.8 ps, SLVT 26.55%. No hold path failed its 1 ps target. The setup swaps took 50 cells to a faster flavor in the first pass and found no further candidate in the second; timed afresh, setup read -24.0 ps (TNS -99.6 ps) on 14 endpoints, hold +1.8 ps, SLVT 26.57%. The 14 are the half-cycle write-data paths above, whose cells are already SLVT.

Before the run, the stage's first form used the resizer and rerouted the changed nets. On routed test databases of the platform's small example design, the resizer's buffering moves stopped with RSZ-0074 (no tree from the global routes) and, after a fresh global route, the detailed route of the changed nets ended in DRT-0206 on nets that had not changed. The stage therefore changes flavors only, which keeps every wire.

Final stage
-----------

Fill first stopped with DPL-0050 (no fillers for the RVT implant), since the filler placer matches each gap to its neighbours' flavor; a1508e2 gives it the fillers of all three flavors. The stage's own report with the extracted SPEF: setup -24.0 ps (TNS -99.6 ps), hold +1.8 ps, 36,731 um2 with the macros.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran the sign-off command on this layout. The checks that had reported when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 111 s
    FAIL  structure    5 of 6 items passed, 114 s
    PASS  bench        16 of 16 items passed, 161 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  placement    4 of 4 items passed, 474 s
    FAIL  gatesim      0 of 24 items passed, 508 s
    FAIL  equiv        5 of 6 items passed, 714 s
    PASS  crossings    7 of 7 items passed, 1103 s
    FAIL  rtl          3 of 6 items passed, 1606 s
    FAIL  drc          2 of 7 items passed, 1846 s
    PASS  grid         7 of 7 items passed, 2123 s

Later lines of the same run::

    ERROR power        0 of 1 items passed, 2840 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: FAIL 416.875 ns: event 6 (beat 6, segment 0): expected 13fccb06c14040c0 START, got 13fdcbbfc140c0c0 START
    ERROR ir           0 of 1 items passed, 2840 s
    FAIL  electrical   7 of 13 items passed, 4313 s
            fail slew/func/SS: 759 pins over; worst u_symtab/_10192_/A 0.5663 ns (at most 0.32), u_symtab/_10212_/A 0.5663 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 4320 s
    OPEN  slack        38 of 42 items passed, 4324 s
            fail setup/func/SS: -0.02398 ns (at least 0), u_symtab/u_sweep/pick[3]$_SDFF_PN0_/QN to u_symtab/gen_way[0].u_name/macro_wdata[176]$_DFF_N_/D; 14 of 31276 endpoints miss, by 0.09962 ns in all
            fail output_setup/shift/SS: -4.3234 ns (at least 0), rst_n to s_axis_tready; 2 of 190 endpoints miss, by 8.647 ns in all
    PASS  corners      11 of 11 items passed, 4324 s

The checks clocks, sdc, constrained, exceptions, macros, routing, LVS, goals, faults and record were still running when this record was written. The timing reports for setup and hold had been written (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's folder), and read:

========== ================ ========== ==========
Mode       Corner           Setup ps   Hold ps
========== ================ ========== ==========
func       SS               -24.0      +11.3
func       FF               +150.0     +1.8
func       TT               +93.6      +9.0
shift      SS               -4,323.4   +11.3
shift      TT               -4,235.8   +9.0
========== ================ ========== ==========

The func figure equals the flow's own report after the ECO. The shift misses are two paths from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid``: in test mode the pin drives the core reset directly, which gates both outputs, and the shift SDC gives the outputs a 5 ns budget against the 1.25 ns bound on ``rst_n``.

Diagnosis of the failures:

- equiv and gatesim: the tree stage hangs each macro on the nearest leaf net, and two leaves (``clknet_leaf_134_front_clk``, ``clknet_leaf_126_front_clk``) lie behind the front clock gate. The clock pins of ``u_symtab/gen_way[0].u_name/gen_quarter[3].u_macro`` and ``u_symtab/gen_way[2].u_tag/u_macro`` then stop with the gate, and the final netlist's events carry wrong IDs in every random start (``37247f15c0004080`` for ``33247f15c0004080``: a name read from a stale row). The synthesized netlist passes the same runs. b0b0f7f leaves gated leaves out of the choice; of the 860 clock buffers of this tree, 202 lie behind the gate.
- gatesim from all ones: ``irq`` is reset synchronously by the APB reset, so at the first ``pclk`` edge of the first reset (8.2 ns in) it still holds the start value, and the bench requires it low at every edge of an APB reset. This is an RTL finding, left for a change with this report as its reason.
- rtl: 1,139 registers of the RTL have no partner in the netlist (such as ``u_classify.back[7][15]``), so the registers and outputs that they feed are not matched (232 next states, 14 ``m_axis_tkeep`` bits, 211 undecided). Synthesis merges and renames registers; keeping flip-flop names in synthesis is the next step.
- structure: ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are unread, as the interface says; the configuration lists them since this run.
- drc: V1.M2.EN.2 (enclosure of V1 by M2 on one side) is spread over the whole core, with 36,643 markers in the 154 windows drawn; M2.S.6, M3.S.6 and V1.S.3 are fewer. The 9 missing wires are M2 path segments that KLayout's DEF reader joined (its warning names the same points, such as 200,889 / 13,347 nm). Neither is diagnosed further yet.

The project's own checks on the routed database: scan shift simulation through all eight chains, four-state simulation, trace comparison, SLVT share (26.5% of 120,665 cells) and utilization (0.518, aspect 1.300) pass. The clock-tree check fails::

    mode  clock corner    pins  fall gated macros unclocked insert ps   mean ps skew ps slew ps
    func  clk   slow     13752  1005  3561     17         0     422.4     345.2   115.0   147.7
    func  clk   typical  13752  1005  3561     17         0     351.1     279.2   101.5   144.6
      func clk: skew 115.0 ps at slow, over 80, from u_check/u_queue/entries[6][8]$_DFFE_PP_/CLK to u_symtab/gen_way[2].u_name/gen_quarter[2].u_macro/clk
      func clk: slew 144.6 ps at typical, over 60, at u_event/tail[2]$_SDFF_PN0_/CLK

Insertion at the latest pin is 422.4 ps at SS, against 400.1 ps for the same tree with global-route parasitics in the density trial: the routed clock wires cost more than the tree's M5 estimate, and the leaf that drives ``u_event/tail[2]`` has a clock-pin slew of 144.6 ps at TT.

Later checks
------------

The checks that had not reported ran again on the same layout in a run of their own (``signoff run --only clocks,sdc,constrained,exceptions,macros,routing,antenna,lvs,goals,faults -j 6``, the shift SDC of 437d66d)::

    N/A   antenna      the kit has no antenna rules
    FAIL  lvs          6 of 7 items passed, 2011 s
            fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 13.347 um, ...
    PASS  exceptions   3 of 3 items passed, 6614 s
    FAIL  clocks       14 of 16 items passed, 6614 s
            fail slew/func/TT: 144.57 ps (at most 60), u_event/tail[2]$_SDFF_PN0_/CLK; 1 of 13963 pins over
    PASS  constrained  19 of 19 items passed, 6614 s
    PASS  sdc          21 of 21 items passed, 6615 s

The run was stopped after 2 h 15 min, before detailed routing began beside it, while the routing check was still on its tiles (each of the ten tiles done held 13,300 to 14,100 router markers) and before macros, goals and faults had reported; those four have no verdict on this layout. With the configuration's list of unread APB inputs, ``structure`` passed on its own (8 of 8 items but the pending row, which is now removed).

The DRC classes and the missing wires have one cause. ``flow/eco.tcl`` ran ``extract_parasitics`` on the routed database and wrote it back, and extraction re-encodes the routed wires without the router's 235,722 patch shapes (148,204 on M2), which give vias their one-sided M2 end cap and mend corner spacing on M2 and M3. At (172.917, 109.125), for example, the router's patch had made a 14 nm M2 cap on one side of a V1, and without it the via pad's 5 nm cap is flagged as V1.M2.EN.2. Where the re-encoded DEF puts a 3 nm pin stub at the end of a long wire, KLayout joins the two with a zero extension and cuts 6 nm off the wire, which is where the 9 wires went missing. Since 5f02703 the ECO applies its flavor swaps to a fresh copy of the routed database and writes that. Run again on this layout, the fixed stage gave the same 50 swaps and timing. After fill and GDS from that database, ``signoff run --only drc,lvs -j 4`` found no judged DRC marker on its 154 of 768 windows (69,755 markers in 18 classes that stock blocks break too) and passed LVS, 7 of 7 items.

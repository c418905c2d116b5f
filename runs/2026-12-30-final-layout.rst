Final layout of 9c49407
=======================

The run of 9c49407 (today's RTL, twelve threads, ``runs/2026-12-29-second-round-layout.rst``) resumed from its global-route stamp with the flow of 83d91d0, and from the second repair round on with the flow of 7ab6013, which adds the slew ECO stage (``7_7_eco_slew``) and the final stage's flavor swaps (``flow/final_swaps.tcl``). The stages before ``7_7_eco_slew`` have the same inputs at both commits, so their stamps stood. Slack and slew are the flow's own figures at SS on the extracted SPEF of each stage, hold at FF.

Stages
------

============== ======= ========== ================================================================
Stage          Minutes Peak (GiB) Result
============== ======= ========== ================================================================
7_2_route      89.9    45.2       11,491 violations after the first pass, none after 16 passes
7_3_eco        11.5    7.2        extracted: setup -46.5 ps (TNS -345.9 ps), hold +0.4 ps; after
                                  2 hold and 32 setup swaps: setup -21.4 ps (TNS -71.2 ps),
                                  hold +1.4 ps, SLVT 26.55%
7_4_eco_route  39.4    46.6       estimate after repair +2.0 ps; 48 new cells, 37 resized, 233 nets
                                  routed again; extracted: setup -22.4 ps (TNS -44.2 ps),
                                  hold +6.4 ps, 32 pins over the slew limit
7_5_eco_swap   11.6    7.2        after 9 setup swaps: setup -7.8 ps (TNS -12.7 ps), hold +6.4 ps;
                                  no marker to route
7_6_eco_repair 39.3    44.8       estimate after sizing +1.3 ps; 2 new cells, 4 resized, 28 nets
                                  routed again; extracted: setup -8.5 ps (TNS -11.9 ps), hold +6.2 ps
7_7_eco_slew   40.0    46.6       3 buffers, 6 nets routed again; setup -8.5 ps, hold +5.0 ps,
                                  27 pins over the slew limit (all behind three u_event drivers)
8_final        22.6    6.8        6 slew and 7 setup flavor swaps: setup -2.6 ps (TNS -4.0 ps),
                                  hold +5.0 ps, no pin over the slew limit, SLVT 26.56%
============== ======= ========== ================================================================

The stages from synthesis to the final stage took 318 minutes in all (``build/flow/times.txt``), of which the four stages with a detailed route took 209 minutes at 45 to 47 GiB each.

Slew
----

From the first repair round on, 32 pins read over the 320 ps limit at SS (one of them, ``u_event/_25814_/A1`` at 361.9 ps, already at global routing). Two causes:

- Three AO21x1 cells of ``u_event`` (``_25522_``, ``_28188_``, ``_24167_``) each drive eight OA21x2 loads over about 20 fF of wire, and their own outputs read 329 to 389 ps. No timed path passes through them at SS. A faster flavor of the driver mends them without a wire: ``flow/final_swaps.tcl`` swapped all three to SLVT.
- Three nets of ``u_symtab`` driven by BUFx16f and BUFx6f buffers (output slew 12 to 46 ps) reached their far loads at 328 to 382 ps, so the wire sets the slew there. ``7_7_eco_slew`` placed one BUFx6f halfway between each driver and the middle of its far loads and routed the six nets again.

The repair rounds' ``repair_design`` reported these nets and inserted buffers on some, yet the reports after it still showed the same pins: it judges a changed net on its placement estimate. A probe on the database of ``7_4_eco_route`` with the resizer's ``repair_design -verbose`` changed one net of five and none of the pins.

Setup
-----

The two failing endpoints of the final stage are the extractor's ``slot[73]`` (-2.6 ps) and ``slot[78]`` (-1.4 ps), both from ``slot_folded`` through the aligner and a chain of nine XOR and XNOR gates. On ``slot[73]`` the last XNOR2x2 drives 23.3 fF of wire to the register (66.3 ps, and 23.3 ps more on the wire), and the capture clock arrives 58 ps before the launch clock (256.1 ps against 314.1 ps at SS). The gates of the XOR chain were SLVT already; the final swaps took four buffers and gates of the aligner and the window scan one flavor faster. The third endpoint, ``port_hold``, passes at +0.4 ps.

A second version of the final swaps, which also tries the capturing register's flavor and runs eight passes, took ``slot[73]`` to a pass on the database of ``7_6_eco_repair`` in a probe and left ``slot[78]`` at -1.4 ps. In that probe the session's own worst setup slack read -833.5 ps after the swaps while its path report read -1.4 ps, which has not been explained, so that version is not in the flow.

Namespace paths at SS on the final extraction: the recurrence from the binding registers through the scope's accept back to them has 385.1 ps of slack, and every path through the accept has 51.8 ps.

Clock tree on the final extraction: ``clk`` latest 333.3 ps, earliest 264.9 ps, spread 68.4 ps at SS; ``pclk`` latest 110.1 ps, spread 7.0 ps.

Cells
-----

The final stage counted 135,277 cells: 113,073 from synthesis, 888 clock-tree buffers, 11,324 repair buffers and copies, 161 tie cells, 9,831 taps and 17 macros, 17,274.2 um2 of standard cells with the taps (``build/flow/8_final_units.txt``). ``u_symtab`` holds 5,875 of the repair cells and ``u_extract`` and ``u_ingress`` about 1,670 each.

ECO revision's patch
--------------------

The revision's synthesis of 9c49407 (``make synth-eco``, 5.3 minutes) gave 113,340 cells. Its patch against the base's synthesis, run alone on a netlist written from the base's global-route database (the stage itself patches the final layout), added 78 cells and no register and rewired 3 pins, in 3.6 minutes. The revision's layout stage has not run on this base.

Capturing registers in the final swaps (f1c249c)
------------------------------------------------

At f1c249c the final swaps take, after the slew swaps, the capturing registers of every failing setup endpoint one flavor faster, all in one step, read the extracted parasitics again and keep the step only if the worst setup slack improves and hold at FF stays at 4 ps or more; the swaps of cells on the failing paths come after that. On the database of ``7_7_eco_slew`` of the run above the stage swapped 6 drivers for slew, 3 registers (``port_hold``, ``slot[73]`` and ``slot[78]``, each to SLVT) and one cell on a path, and the final extraction read setup +0.9 ps at SS (``slot[73]``, TNS 0), hold +5.0 ps at FF, no pin over the slew limit and 26.57% SLVT. The per-register version of the probe above is not the one in the flow.

Run of f1c249c from an empty build
----------------------------------

The build folder of the run above was lost with its machine. ``make final`` then ran from an empty build on a clean worktree of f1c249c, in one go, at twelve threads (fourteen in the detailed routes), with ``make synth-eco`` beside its placement. Every stage repeated the figures of the run above, and the final stage those of the section above:

============== ======= ========== ================================================================
Stage          Minutes Peak (GiB) Result
============== ======= ========== ================================================================
1_synth        5.3     0.7        113,137 cells besides the macros
2_floorplan    0.1     0.3
3_pdn          1.8     2.1
4_scan         0.2     0.6
5_place        13.7    2.1        setup -24.6 ps at estimates
6_cts          12.6    3.2        setup -0.4 ps (``port_hold``), hold +9.9 ps
7_1_grt        21.7    5.6        setup -12.7 ps (``port_hold``), hold +10.0 ps
7_2_route      79.9    45.0       48,420 violations after the first pass, none at the end
7_3_eco        9.5     7.2        after the swaps: setup -21.4 ps (TNS -71.2 ps), hold +1.4 ps
7_4_eco_route  41.1    46.7       extracted: setup -22.4 ps (TNS -44.2 ps), hold +6.4 ps
7_5_eco_swap   10.4    7.2        setup -7.8 ps (TNS -12.7 ps), hold +6.4 ps
7_6_eco_repair 39.0    46.6       extracted: setup -8.5 ps (TNS -11.9 ps), hold +6.2 ps
7_7_eco_slew   37.9    46.6       3 buffers, 27 pins over the slew limit
8_final        24.9    6.8        setup +0.9 ps (TNS 0), hold +5.0 ps, no pin over the slew limit
============== ======= ========== ================================================================

The stages took 298.1 minutes in all (``build/flow/times.txt``), five hours of wall time. In the detailed route of ``7_4_eco_route`` pin access took 2.7 minutes and the first pass, which visits the whole die although 233 nets had changed, 13.3 minutes at up to 47.8 GB. The final extraction's ten worst setup endpoints at SS lie between +0.9 ps (``slot[73]``) and +4.7 ps, with ``port_hold`` at +4.0 ps; the worst hold at FF is +5.0 ps, on a scan input of ``u_symtab``. The clock, the namespace paths and the cell count are those given above: ``clk`` 333.3 ps latest and 68.4 ps spread at SS, recurrence slack 385.1 ps, 51.8 ps through the accept, 135,277 cells and 17,274.2 um2. The revision's synthesis gave 113,340 cells again, in 5.7 minutes.

Own checks
----------

On the final layout of f1c249c (``make check-clock-tree check-vt check-utilization check-scan``, about 23 minutes):

- ``checks/clock_tree.tcl`` passes: ``clk`` insertion 333.3 ps at SS, skew 68.4, 52.8 and 57.5 ps at SS, FF and TT, clock-pin slew 39.8 ps at TT (41.1 ps at SS), the same in ``func`` and ``shift``; ``pclk`` 110.1 ps and 7.0 ps at SS.
- ``checks/vt_share.tcl`` passes: 26.5% SLVT of 125,446 cells, 22.3% of the cell area.
- ``checks/utilization.tcl`` passes: utilization 0.528, aspect 1.300.
- ``checks/scan_shift.sh`` passes: the eight chains shift on ``8_final.v`` with no wrong bit.

Sign-off
--------

A sign-off run (``signoff run signoff/karnali.toml --record -j 11``) started on the layout of 7ab6013 and was stopped with its machine before its layout checks ended. By then lock, size, structure, bench (16 of 16), design (14 of 14), gatesim (24 of 24) and mutants (the unreachable ``equal_next`` survivor aside) had passed, antenna and frozen had nothing to judge, and rebuilt failed, since no views were committed. No whole sign-off has run on the layout of f1c249c. Its ``make views`` took about nine minutes; the LEF abstract and the three timing models are committed under ``views/karnali/`` (5bd3b81), and ``signoff run signoff/karnali.toml --only rebuilt`` passed on them (4 of 4 items). ``signoff run signoff/karnali.toml --only slack,electrical,clocks -j 6`` then ran on the layout: slack passed 39 of 39 items and electrical 13 of 13, each after 29 minutes; clocks had not ended when the runs were stopped.

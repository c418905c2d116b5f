Re-send holes in the extractor, and the layout run of 7195d29
=============================================================

The re-sent attributes
----------------------

A namespace declaration that follows prefixed attributes of its own tag with the declared prefix makes the checker send those attributes again with the new URI, in a cycle of its own for each one or two (``resend_one``, ``resend_two``) after the declaration's cycle. Before 7195d29 the extractor owed no hole for those cycles and did not count the re-sent ATTR events for the event port, so the token queue absorbed them and every tag behind the re-sending one waited until it emptied. The bench's ``resends`` run measured a worst tag latency of 14 cycles with one re-sent attribute, 16 with two to four and 20 with ten to twelve, in all 384 of its re-sending groups, on the RTL of 6df3dac.

7195d29 adds ``kx_extract_resends``. It keeps a 24-bit signature of the prefix of each prefixed attribute among the first 16 of the open tag, and when a declaration's value lookup reaches the slot register it counts the n of them whose signature equals the declared prefix's. The extractor then owes 1 + ⌈n / 2⌉ holes, counts n more events for the slot in its event-port model, and holds the input port for those holes whether or not a beat follows, so that the tags behind see them at the port. A different prefix with an equal signature is counted as well and holds the port for a re-send that the checker does not make; the interface states the rule with that comparison, and the known limits list the over-hold.

Bench figures at d060be3 (``TB_RUNS=test=resends tb/run.sh``, 8,624 beats, 28,552 events checked, 2,365 tags timed):

============================= == == == == == == == == == == == ==
Re-sent attributes            1  2  3  4  5  6  7  8  9  10 11 12
============================= == == == == == == == == == == == ==
Declarations after the names  12 13 13 13 13 13 13 13 13 13 13 13
Declarations first            13 13 13 13 13 13 13 13 13 13 13 13
============================= == == == == == == == == == == == ==

Every one of the run's measured documents, among them 15 and 17 prefixed attributes before one declaration, a declaration refused as a duplicate, a declaration that leaves its binding unchanged and a prefix of 33 bytes, holds the port for exactly the listed cycles, also with the source stopped after the beat of the last declaration. The run's groups also run inside the directed run.

The sign-off's design check allows at most twelve bench runs, and 7195d29 had put the ``resends`` run into the sign-off's bench as a thirteenth, so CI failed on it. d060be3 takes it out of the sign-off's list again; the directed run carries every one of its groups with the same latency check and held-cycle compare, and ``tb/run.sh`` runs it in its default list of thirteen. At d060be3 the sign-off's lock, design, bench (16 of 16), coverage (98.9% of lines, 97.4% of branches) and mutants (29 of 30, 20 of 20 in control, the same unreachable ``equal_next`` survivor) pass.

At 7195d29 the thirteen runs of ``make sim``, the unit benches, the four-state simulation and the trace comparison pass (the workload re-sends nothing, so its events did not move and the reference was not recorded again), and the ECO revision's patches apply, with its twelve runs, unit benches, four-state simulation and trace comparison passing. ``eco/tests/vectors.patch`` was written again by ``eco/tests/vectors.sh`` for the directed run's new groups. Synthesis gives 115,666 cells besides the macros (113,176 at cd25026), 32,835 of them in the extractor, and the size check passes.

The layout run of 7195d29
-------------------------

The machine kept its build folders this time, so the run of 7195d29 took its synthesis from an earlier build of the same RTL and went on from the floorplan in a clean clone of 7195d29, at twelve threads and fourteen in the detailed routes, with ``build`` linked to a folder under /var/cache. The detailed route of ``7_2_route`` started in one session and was stopped with it; it ran again from the global-route stamp in the next.

============== ======= ========== ================================================================
Stage          Minutes Peak (GiB) Result
============== ======= ========== ================================================================
1_synth        5.4     0.7        115,666 cells besides the macros
5_place        13.5    2.1        setup -29.8 ps (TNS -118.2 ps) at estimates
6_cts          12.1    3.1        setup +5.0 ps, hold +10.0 ps; ``clk`` latest 336.5 ps,
                                  spread 56.6 ps
7_1_grt        33.5    5.6        setup -19.3 ps (TNS -50.4 ps), hold +9.0 ps; ``clk`` latest
                                  365.1 ps, spread 91.0 ps on global-route estimates
7_2_route      84.4    46.3       50,824 violations after the first pass, none after the
                                  sixteenth; no marker beside the supply via stacks
7_3_eco        11.0    8.7        extracted: setup -62.0 ps (TNS -542.0 ps), hold -9.1 ps (scan
                                  inputs of ``u_event``); after 26 setup swaps setup -47.2 ps
                                  (TNS -235.4 ps), the 2 hold swaps undone
7_4_eco_route  36.8    44.9       estimate after repair +2.6 ps, hold +6.0 ps; 85 new cells,
                                  30 resized, 312 nets routed again, none left with a violation;
                                  extracted: setup -28.0 ps (TNS -85.4 ps), hold +6.0 ps,
                                  18 pins over the slew limit; ``clk`` latest 343.1 ps,
                                  spread 63.9 ps
7_5_eco_swap   11.2    8.7        the 4 setup swaps undone; no marker to route
7_6_eco_repair 37.3    44.3       estimate after sizing +2.7 ps; 1 new cell, 6 resized, 34 nets
                                  routed again; extracted: setup -15.0 ps (TNS -26.0 ps),
                                  hold +6.0 ps
7_7_eco_slew   46.9    45.9       with ec0f12a: 7 buffers at long wires in two rounds (the third
                                  found none), estimate -8.4 ps; 14 nets routed again, none
                                  left with a violation; extracted: setup -0.5 ps (TNS -0.5 ps),
                                  hold +6.0 ps, 18 pins over the slew limit
8_final        24.2    6.9        4 slew swaps and 1 register swap: setup +2.3 ps (TNS 0),
                                  hold +6.0 ps at FF, no pin over the slew limit, SLVT 26.57%;
                                  ``clk`` latest 343.1 ps, spread 63.9 ps at SS
============== ======= ========== ================================================================

The extracted clock on the routed database reads 346.5 ps latest and 67.3 ps spread at SS (``7_3_eco``), so the 91.0 ps of the global-route stage came from its estimates of the clock wires.

Setup after the first repair round
----------------------------------

Every failing endpoint after ``7_4_eco_route`` lies in the extractor: ``slot[73]`` (-28.0 ps), ``slot[72]``, ``slot[57]``, ``slot_start[0]``, ``slot[78]``, ``slot_folded`` and ``port_hold``. The path to ``slot[73]`` runs from ``slot_folded`` through the select buffers, the aligner and nine XNOR2 gates of the name hash. On the extracted wires a NAND2x2 of the aligner (``u_align/_6375_``) drove 23.2 fF of wire to a single load, 90.3 ps with a 121 ps slew, after which the next AO32x2 took 102.3 ps, and an XNOR2x2 of the hash (``_09681_``) drove 15.8 fF, 60.7 ps, with 55.0 ps in the next XNOR2. The repair rounds had judged these nets on estimates and left them. On the failing paths the long wires of logic cells had 13.1 to 23.2 fF, and the next logic cell's net 11.8 fF.

ec0f12a lets ``7_7_eco_slew`` put a BUFx12f beside each logic cell on a failing setup path whose extracted net has 12 fF of wire or more, in up to three rounds with the design timed again between them, and route the nets that it splits with the slew buffers. Tried first on the database of ``7_4_eco_route``, one round buffered six nets and the estimate went from -28.0 to -24.6 ps, the worst path to ``slot[73]`` then showing two more long wires of its own (-14.4 ps). In the run it started on the database of ``7_6_eco_repair``.

A run of ``7_7_eco_slew`` with the script of 7195d29 had found no slew net to buffer (the 18 pins over the limit lie behind two ``u_event`` drivers, left to the final stage's flavor swaps) and was stopped in its extraction, once ec0f12a was in. The stages took 319.2 minutes in all (``build/flow/times.txt``), of which the four with a detailed route took 205 minutes at 44 to 46 GiB each.

Final layout
------------

On the final extraction, in the flow's own timing:

.. code-block:: text

   ten worst setup endpoints at the slow corner:
         2.3 ps  u_classify   u_extract    u_classify/class_data[9]$_DFF_P_/QN -> u_extract/slot_start[0]$_DFFE_PN_/D
         3.3 ps  u_check      u_check      u_check/u_attrs/stale_any$_SDFF_PP0_/QN -> u_check/event_data[230]$_DFFE_PP_/D
         3.5 ps  u_symtab     u_symtab     u_symtab/u_sweep/sweep_active$_SDFF_PN0_/QN -> u_symtab/gen_way[0].u_name/macro_wdata[107]$_DFF_N_/D
         4.2 ps  u_extract    u_extract    u_extract/slot_folded$_DFFE_PN_/QN -> u_extract/slot[73]$_DFF_P_/D
         4.5 ps  u_extract    u_extract    u_extract/slot_folded$_DFFE_PN_/QN -> u_extract/slot[72]$_DFF_P_/D
   ten worst hold endpoints at the fast corner: 6.0 ps and up, scan inputs
   slack of the namespace recurrence at the slow corner: 602.6 ps
   slack of every path through the accept at the slow corner: 26.6 ps

The final stage counted 137,981 cells: 115,616 from synthesis, 907 clock-tree buffers, 11,466 repair buffers and copies, 161 tie cells, 9,831 taps and 17 macros, 17,681.7 um2 with the taps (``build/flow/8_final_units.txt``). ``u_symtab`` holds 5,970 of the repair cells, ``u_extract`` 1,667 and ``u_ingress`` 1,694. The picture ``runs/karnali_routed.png`` is drawn from this layout by ``make layout-picture``.

The project's own checks pass on this layout: ``check-clock-tree`` (insertion 343.1 ps at SS; skew 63.9, 51.0 and 55.6 ps at SS, FF and TT; clock-pin slew 27.9 ps at TT; both modes), ``check-vt`` (26.5% SLVT of 128,150 cells), ``check-utilization`` (0.534, aspect 1.300) and ``check-scan`` (eight chains, 14,600 scan flops, no wrong bit). ``make views`` built its views, and the LEF abstract and the SS, TT and FF timing models are committed under ``views/karnali/``.

Not run
-------

* The ECO revision's stage ran on this base for 42.4 minutes. Its detailed route of 421 nets, with the guides of the 152 held clock nets left out, ended with no violation (984, 156, 114 and then 0 in its last passes), and the stage stopped on ``FLOW ERROR: the design has unrouted nets``. Its report after the route lists no clock wire on any layer for the nets above the leaves (the leaf nets keep theirs), so the router appears to have dropped the wires of the 152 held nets whose guides were left out. No fix was tried, and the revision has no layout.
* The sign-off did not run on this layout, so no sign-off figure is new here.
* The four-state simulation and the trace comparison judge the RTL and ran at 7195d29 (above), not on the layout.

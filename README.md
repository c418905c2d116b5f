Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing, by unit](runs/karnali_routed.png)

The picture is the final layout of the run of 7195d29, today's RTL, with the flow of ec0f12a (`runs/2026-12-31-resend-holes.rst`), drawn from its database by `make layout-picture`, with the cells of each unit in their own colour and fill and taps left out. Bytes enter on the west edge and pass through the ingress, classifier and extractor, the symbol table's name columns stand in the middle with the tag macros at their west side, and the checker and event unit send events out on the east edge. The street across the macro columns at mid-height lies between the second and third rows of name macros. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

The signed-off layout is still that of the run of 6179628. `make signoff` from a clean checkout gave SIGNOFF PASS on it (`SIGNOFF PASS karnali: 27 passed`, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own checks passed on it, the clock tree included. The figures in the table below and in `runs/signoff.csv` are from that run (`runs/2026-12-27-clock-wires.rst`), the known-name rate aside. That layout holds the RTL from before review row E1 and the mends listed under RTL freeze below, so no layout of today's RTL is signed off yet. The known-name rate now counts the held cycles after a section's last acceptance, which the sign-off of 6179628 did not, so `runs/signoff.csv` keeps its 1.072, and the bench gives 1.000 on that RTL and on today's (`runs/2026-12-28-known-name-rate.rst`).

Today's RTL carries the mends of the colon-ended names, the split tokens, the shadowing restores and the APB block under a core reset (`runs/2026-12-28-checker-mends.rst`, `runs/2026-12-28-apb-reset-crossings.rst`), those of the remaining split tokens (`runs/2026-12-29-remaining-splits.rst`), and a second round: a document's last token is taken whole whether or not a token waits behind it, with a hole for a crowded document end and the holes of a document's last slot shown at the port (`runs/2026-12-29-document-end-split.rst`), the event credit covers an owed lane, DOCUMENTS counts two documents that end in one cycle, and the extractor counts the events of each slot and holds the port when the two-event output port would keep a tag waiting (`runs/2026-12-29-event-port.rst`). The extractor also owes a hole for a document's last slot that ends a prefixed attribute's value before its tag's `>` (its check against the other attributes comes a cycle late). A third round (cd25026, `runs/2026-12-30-restore-holes.rst`) gives a declaring empty-element tag N + 2 holes, because its restores can take a cycle more than an end tag's when its last declaration goes in the cycle before its close, and shows at the port the holes of every slot that owes them ahead of its last close, so that a source pause after the slot's window no longer hides them. A fourth round (7195d29, `runs/2026-12-31-resend-holes.rst`) makes a namespace declaration that follows n prefixed attributes of its tag with the declared prefix owe the checker's 1 + ⌈n / 2⌉ cycles of re-sends as holes and count the n re-sent ATTR events, so the tags behind it leave within 13 cycles (14 to 20 before). The bench cases of each mend failed on the RTL before it. At d060be3 the thirteen runs of `make sim` pass, the `resends` run among them (every re-sending group within 13 cycles, each measured document held for exactly its listed cycles), and so do every unit bench, the four-state simulation, the trace comparison (4,571 lines equal, against the reference recorded again at 1f8ed3a, since the document-end mend moves the workload's last tags; the third and fourth rounds move none of the workload's events) and the sign-off's lock, design, bench (16 of 16, its twelve runs carrying the resend groups in the directed run, since the sign-off allows at most twelve), coverage (98.9% of lines, 97.4% of branches) and mutants checks (29 of 30, 20 of 20 in control). The ECO revision's patches apply on top of these sources (at 7195d29), and its twelve runs, unit benches, four-state simulation and trace comparison pass.

The flow keeps the changes of the run of 6179628 in their stages (`runs/2026-12-27-closure-causes.rst`): the clock nets above the leaves route on M6 and M7 and are estimated there, the repair ECO stage repairs hold to 6 ps and leaves the clock's wires alone, and the swaps after it aim at 4 ps of hold. Since then the tree stage takes out the lone buffers ahead of each second-level branch point (`runs/2026-12-28-tree-series.rst`), and the floorplan keeps the die within the specification's 74,650 um2. A detailed route in the repair stages that stops on a pin without an access point (DRT-1231) now starts its stage again in a new process with that pin's net among those it routes, because a second router call in one session routed the whole design again (`runs/2026-12-28-mended-run.rst`). A second repair round after the flavor swaps sizes cells and swaps pins on the extracted wires (`runs/2026-12-29-repair-restart.rst`).

Today's RTL has a final layout, not yet signed off: the run of 7195d29 (synthesis 115,666 cells), at twelve threads and fourteen in the detailed routes, with the flow of ec0f12a from `7_7_eco_slew` on (`runs/2026-12-31-resend-holes.rst`). Placement read -29.8 ps, the tree +5.0 ps and +10.0 ps of hold, global route -19.3 ps and +9.0 ps of hold, and the routing stage ended with no violation and no marker beside the supply via stacks. On extracted wires the ECO stage read -62.0 ps and -47.2 ps after its swaps, the repair ECO route -28.0 ps, the second repair round -15.0 ps, all on the extractor's slot registers, with +6.0 ps of hold. The failing paths ran through logic cells that drove long wires (a NAND2x2 of the aligner with 23.2 fF of wire, XNOR2x2 gates of the name hash with 14 to 21 fF), which the repairs had judged on estimates, so the slew ECO stage now also puts a buffer beside such a driver on a failing setup path (ec0f12a); it placed seven and read -0.5 ps. The final stage then read setup +2.3 ps at SS (TNS 0), hold +6.0 ps at FF, no pin over the 320 ps slew limit, SLVT 26.57%, and the clock at 343.1 ps latest and 63.9 ps spread at SS, all in the flow's own timing. The stages took 319 minutes in all, the synthesis among them. The project's own layout checks pass on it: `check-clock-tree` (insertion 343.1 ps at SS, skew 63.9 / 51.0 / 55.6 ps at SS / FF / TT, clock-pin slew 27.9 ps at TT, in both modes), `check-vt` (26.5% SLVT of 128,150 cells), `check-utilization` (0.534, aspect 1.300) and `check-scan` (all eight chains shift with no wrong bit on the final netlist). Its LEF abstract and SS, TT and FF timing models from `make views` are committed under `views/karnali/`. The mirrored-cell mend of `flow/drc_route.tcl` (6df3dac) found no marker to act on in this run, so it has run only by hand, on the routed database of cd25026 (`runs/2026-12-31-mirrored-cell.rst`). The RTL before the third round has a final layout of its own, from the run of f1c249c (`runs/2026-12-30-final-layout.rst`), whose views were committed at 5bd3b81; it lacks the mends of cd25026 and 7195d29. Earlier runs are in `runs/2026-12-29-second-round-layout.rst` and `runs/2026-12-30-restore-holes.rst`.

The table compares the run with the ECO run of e128cb2, which passed the sign-off command but missed the clock-tree limits.

| Target | Specification | ECO run, e128cb2 | Run of 6179628 |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | sign-off `func` +0.7 ps at SS, +147.5 ps at TT, +218.4 ps at FF | sign-off `func` +1.3 ps at SS, +142.7 ps at TT, +214.2 ps at FF; `shift` +993.0 ps at SS (passes) |
| Hold at SS and FF | 8 ps uncertainty | sign-off +7.2 / +5.6 / +4.0 ps at SS / TT / FF | sign-off +16.3 / +7.1 / +0.7 ps at SS / TT / FF, both modes (passes) |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl`: 375.9 ps at SS, skew 81.6 / 64.2 / 69.5 ps at SS / FF / TT (missed) | `checks/clock_tree.tcl`: 322.0 ps at SS, skew 53.5 / 45.9 / 47.5 ps at SS / FF / TT, clock-pin slew 47.5 ps at TT (passes); sign-off `clocks` passes 16 of 16 (port skew 15.7 ps at SS) |
| Routing | no overflow, M1 to M7 | the ECO's incremental route: no router violation after 6 passes; sign-off `routing` passes | the ECO's incremental route: no router violation after 16 passes; sign-off `routing` passes 5 of 5 (no open, short or rule violation) |
| DRC and LVS | the kit's deck finds nothing; every pin on its net | LVS passes; DRC: no judged marker on 154 of the die's 768 windows | LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck); DRC: no judged marker on the sign-off's 154 windows, nor on three more draws of 154 windows each (seeds 2, 3 and 4) (70,315 markers of the sign-off draw lie in 18 rules that stock blocks break too, and are not judged) |
| Slew | Liberty's 320 ps | no pin over at any corner | no pin over at any corner; sign-off `electrical` passes 13 of 13 |
| Outline | 1.3 by 1, 52% utilization | die 311.0 x 239.2 um, core 303.3 x 233.3 um, 16,719.0 um2 of standard cells, utilization 0.521 | the same outline; 16,750.2 um2 of standard cells, utilization 0.522, aspect 1.300 (`checks/utilization.tcl`, passes) |
| SLVT share | <= 28% of cells | 26.5% of 120,397 cells | 26.5% of 120,696 cells (`checks/vt_share.tcl`, passes) |
| Static IR drop | <= 3% per rail | 2.27% on VDD, 2.75% on VSS at 99.49 mW | 2.28% on VDD, 2.76% on VSS at 100.21 mW, worst at the log macro (passes) |
| Character-data rate | 32 bytes a cycle | 32 | 32 (sign-off bench in the same run) |
| Known-name rate | 1.0 | 1.000 (bench of 9981482 on the same RTL) | 1.000 (bench of 9981482, workload run; the same on this RTL) |
| Tag latency | <= 13 cycles | 13 | 13 (same) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (same run) |
| Coverage | 90% of lines and branches | passes, 3 of 3 items | 99.0% of lines, 97.6% of branches (same run) |
| Planned size | 100,000 cells as the size check counts them | 108,125 cells synthesized; 120,397 after routing, taps and fill aside | the same netlist, 98,445 in the size check (passes); 120,696 after routing, taps and fill aside |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in the twelve runs of the sign-off's bench and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; and, on the layout of 6179628 and its older RTL only, scan stitching with seven `clk` chains and one `pclk` chain, whose shift simulation passes on the final netlist, the clock tree and the sign-off (size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals pass, and lock passes in the main checkout). frozen, antenna, rebuilt, levels, faults and record are not applicable. rtl rests 14 of 45,466 compare points on random cycles, as before.

Open:

- No layout of today's RTL is signed off. The final layout of the run of 7195d29 (above) meets the flow's own timing, and `make signoff` has not run on it; its views from `make views` are committed under `views/karnali/`. On this machine the base's flow takes about 5.3 hours from an empty build, the revision's stage about an hour and a sign-off run about 2.5 hours, so the rest fits a session only when the build folder survives. The revision's stage ran on this base and stopped: its detailed route of 421 nets, with the guides of the 152 held clock nets left out (5558090), ended its passes with no violation, and the stage then stopped on unrouted nets (`FLOW ERROR: the design has unrouted nets`). Its report after the route shows no wire left on the clock nets above the leaves, which were held with their guides left out, so the router appears to drop the wires of the held nets; no fix has been tried. So the revision has no layout on any base, `views/karnali_eco/` holds no views, and its `[frozen]` exceptions still name gates of an older base. The layout figures in the table are still those of 6179628.
- A declaration counts the earlier attributes of its tag by their prefix's 24-bit signature, so an attribute with a different prefix of the same signature holds the input port for a re-send that the checker does not make (specification, known limits). The bench has no case of such a pair.
- The project's own layout checks ran on the final layout of 7195d29 and pass (Status above). The four-state simulation and the trace comparison did not run with them; they judge the RTL, which they passed at 7195d29.
- The repair rounds' estimates of the nets that they change stay optimistic: the second round (sizing and pin swaps only) estimated +1.3 ps on the run of 9c49407 and its extraction read -8.5 ps, and +2.7 ps on the run of 7195d29 against -15.0 ps extracted. The slew ECO stage's buffers at the drivers of long wires (ec0f12a) took that run to -0.5 ps before the final swaps.
- The `kx_check` unit bench's run of seed 4, in which every hole is dropped, passes again since fewer tokens split, with three latency samples in the base and one in the ECO revision. Its rule of at least one sample still rests on the random draws.
- Routed parasitics make the extractor's worst paths slower than global routing estimates them (79 ps on `slot[74]` in the run of 34c396e), so the repair at global routing leaves too little margin and the repair ECO stages carry the rest. The cause lies net by net (weak drivers on nets that the detailed router made longer), not in the layers' capacitance, and no guard band has been set from it yet; the slew ECO stage buffers such drivers on failing setup paths from the extracted wires (ec0f12a).
- The extractor's count of events cannot see the errors that names decide inside a document (MISMATCH, DUP_ATTR, UNBOUND), so a tag behind such an ERROR can leave one cycle late while the event port is saturated (specification, known limits). The holes for a prefixed attribute's late check are owed from what the extractor sees, so a slot that the checker splits for another reason, a prefix with no table ID or a prefix with no local part can get a hole that the checker does not need. The hole is listed, so held cycles still equal the listed ones. A document's last slot right after an operation that owes its ERROR, with three events before its own ERROR, has no bench case.
- The event-port groups of the directed run are judged by the latency figure and not against the listed holds, so a fault that holds the port one cycle too many there passes them.
- The bench's `listed_holds` counts the hole of a crowded document end whether or not a later window shows it at the port, while the interface shows such held cycles only when a later window has been accepted. Cases with such an end are measured with white space sent after them as a document of its own.
- The path from the window's lookup select into `port_hold` passed at +4.0 ps at SS on the final extraction of f1c249c, after its register went to SLVT in the final swaps; on the final extraction of 7195d29 it is not among the ten worst endpoints, which start at +2.3 ps and reach +7.1 ps.
- The directed run's cases of the remaining split shapes fail on the RTL before their mends only where a shape comes twice in one window or back to back. A lone split costs one cycle, which the token queue hides from the port and the latency limit's last cycle absorbs, so the lone cases pass there as well.
- drc runs its deck on a draw of 154 of the die's 768 windows. Four draws ran on the layout of 6179628, and how many windows they share was not counted, so at least 154 and at most 616 of the 768 windows have been checked.
- The detailed router builds up about 1 GB of live data per percent of the die in its first pass, whatever the thread count or allocator, and peaked at 45.7 GB in the routing stage of 6179628 (`runs/2026-12-27-closure-causes.rst`). No setting was found that bounds it, so the routing stages cannot run beside each other or beside the ECO revision's route on this 47 GB machine.
- Hold at FF passed by 0.7 ps in the sign-off of 6179628. The flow now repairs to 6 ps and swaps to 4 ps; the final extraction of 9c49407 reads +5.0 ps at FF in the flow's timing.
- The paths through the namespace scope's accept to the checker's event and error registers had 32.1 ps at SS on the layout of 6179628 and 51.8 ps on the final extraction of 9c49407; the namespace recurrence itself (binding registers to binding registers) had 534.8 ps and 385.1 ps, against the specification's 125 ps. The figures of 9c49407 are the flow's, not the sign-off's.
- The final swaps judge the register swaps together, after reading the parasitics again. A version that judged each register alone passed `slot[73]` in a probe, but the session's worst setup slack read -833.5 ps after it while its path report read -1.4 ps. That is not explained, so that version is not in the flow.
- `flow/final_swaps.tcl` repeats the flavor-twin and swap test of `flow/eco.tcl` in its own form. Moving them into a shared file changes the inputs of the ECO and final stages, and the run of today's RTL had started with these files. The same holds for the incremental route block that `flow/eco_slew.tcl` shares with `flow/eco_route.tcl`, the extraction that `flow/final_swaps.tcl` shares with `flow/final.tcl`, and the slew-pin procedure that `flow/eco_slew.tcl` and `flow/final_swaps.tcl` each define (the `duplicates` tool lists these three pairs since 83d91d0).
- One mutant of the sign-off's set survives, `equal_next[j][i]` stuck at 1 in `kx_check_attrs`, the declaration branch for attribute slot 15. That branch cannot be reached: a declaration that applies after slot 15 has arrived would be the 17th attribute and has no slot, and one in slots 7 to 15 is overwritten by the pending branch before slot 15 is valid. About 1,600 documents from the reference model with 15 to 17 attributes a tag never reached it, so no bench case can show this mutant.

Planned size. Synthesis gives 108,125 cells besides the macros at 5e86020, 107,938 at c16c444, which is the corrected planned size that the specification's limits now carry, 108,738 with the mends of 2026-12-28, 111,235 with those of the remaining splits, and 113,137 at 9c49407. On the final layout of 6179628 there were 120,696 cells besides taps and macros: 108,064 of the synthesized cells, 884 clock buffers of the tree, 11,591 buffers and copies of the repairs (mostly hold and wire buffers, half of them in the symbol table) and 157 tie cells. The table by unit is in `runs/2026-12-27-closure-causes.rst`, and the final stage writes it for each run (`build/flow/8_final_units.txt`). The sign-off's size check counted 98,445 cells there, buffers and ties aside, against the limit of 100,000; on the synthesis of 13caf44 it passes with 111,240 cells as it counts them now.

The block is flat: there is no hardened level below `karnali`, so no timing across levels stands in for flat timing.

RTL freeze
----------

The RTL is frozen at commit 34c4aba. Later changes need a reason from a report, the review table or a failing test, and these followed:

| Commit | Change | Reason |
|---|---|---|
| 5192a02 | `irq` is gated by the synchronized APB reset | The sign-off's gate-level bench found it high 8.2 ns into an APB reset |
| 5e86020 | The symbol table compares each name macro's row beside that macro and selects one of the four match bits, in place of selecting one 256-bit row of four and comparing it; the function is unchanged | The global-route congestion of the fourth run and of the street floorplan lay among the row-select nets of ways 1 and 2 (`runs/2026-12-26-street.rst`) |
| 8b5dccc | The checker's first stage refuses a prefixed declaration whose prefix has no ID | Such a declaration bound under `NO_ID`, the default namespace's key (review row E1) |
| c1a6094 | An attribute or declaration name with a prefix and no local part (`b:`, `xmlns:`) reports SYNTAX where its value ends, also as the second attribute of a pair | The attribute left the stream without an event or an error |
| c566101, 62cac9a, bc5310b | A pair of four events, an end tag closed after white space and a leading close after more than 255 bytes of text are taken whole with the tag after them | Each split cost a checker cycle that no listed hold paid, so tags left after 14 to 15 cycles and the port was held longer than the interface lists |
| c2336c9 | A restore in the cycle after a shadowing declaration takes its first entry from the log's pending write | The log's single port was busy with that write, so the restore took three cycles and empty-element tags that shadow a binding cost more than their holes |
| f6840b6 | The APB block takes each reset through one register and keeps the acknowledge, the held snapshot and the collected error classes through a core reset | Classes found just before a core reset never reached ERROR, and the held status could clear next to the `pclk` edge that copies it |
| f5038fd, 2d12e42, e454000, 0a6c28d, d209bbf | Pairs up to depth 256, a leading close beside a prefixed attribute of another prefix, two end tags in one token and a document's last token with a token behind it are taken whole, with the stack's third level in flops and the leading close on the restore port | Each split cost a checker cycle that no listed hold paid (`runs/2026-12-29-remaining-splits.rst`) |
| d062ed1, f0784fe | The extractor holds the port one cycle for a token with an empty namespace value beside other marks, and for the end tag of an element that declared namespaces, closed after white space before another close | The checker takes those tokens in two cycles, and the interface now lists the hold |
| 57e9c4e, 4ecb1d8 | The event credit asks for five free entries, and `doc_pulse` counts two documents that end in one cycle | An owed lane overflowed the event FIFO while the output port stalled, and DOCUMENTS missed a document (`runs/2026-12-29-event-port.rst`) |
| ba4dca6, 732161f, 3802c59 | A document's last token is taken whole whether or not a token waits, any operation at a document's end can owe its DOC_END, a crowded document end owes a hole, and `port_hold` shows a document's last holes | The split cost a checker cycle that no listed hold paid, up to 16 cycles of tag latency (`runs/2026-12-29-document-end-split.rst`) |
| 3200f08, c2a93ed, c239aa7 | The extractor counts each slot's events and holds the port when the output port would keep a tag waiting | Events backed up behind the two-event port with no held cycle, up to 29 cycles of tag latency (`runs/2026-12-29-event-port.rst`) |
| cac4006 | A document's last slot that ends a prefixed attribute's value before its tag's `>`, and a slot that closes a declaring empty-element tag with more work after it, owe a hole | The late check of such an attribute and the split after such a tag cost a checker cycle that no listed hold paid, up to 17 cycles of tag latency |
| f431b62 | The close holes of an issued slot are registered apart and added to the other holes a cycle later, with the same holds | The hole count into `owed` was the worst path at global routing of 55863d4 (-21.5 ps) |
| cd25026 | A declaring empty-element tag owes N + 2 holes, and `port_hold` shows the holes of every slot that owes them ahead of its last close | Two shadowed bindings restored behind the tag's last declaration took a cycle more than the holes, and a source pause hid a slot's holes from the port, up to 15 cycles of tag latency (`runs/2026-12-30-restore-holes.rst`) |

The rows from c1a6094 on come with bench cases that failed before them (`runs/2026-12-28-checker-mends.rst`, `runs/2026-12-28-apb-reset-crossings.rst`, `runs/2026-12-29-remaining-splits.rst`), and after each the bench, the unit benches, the four-state simulation, the trace comparison and the ECO revision's patches and bench pass.

Synthesis of 34c4aba gave 110,041 cells and 13,364.5 um2 of standard cells (13,963 flops). With register names kept (c009482) it gave 108,984 cells, with the compare by macro row 108,125, at c16c444 107,938 (13,979 flops), with the mends of 2026-12-28 108,738 cells and 13,414.5 um2 (14,013 flops), and with those of the remaining splits 111,235 cells and 13,629.0 um2 (14,073 flops), at 55863d4 112,711 cells and 13,781.6 um2 (14,121 flops), and at 9c49407 113,137 cells and 13,836.9 um2 (14,160 flops). The floorplan script sizes the core for the synthesized area with scan, plus 16% for the tree and repairs, at 52% utilization and an aspect of 1.3, and keeps the die within the specification's 74,650 um2. For today's netlist it cuts the core from 869 to 865 rows, to 303.6 by 233.6 um in a die of 311.3 by 239.5 um (74,556 um2). The routed standard cells took 16,750.2 um2 on the layout of 6179628 (utilization 0.522, `checks/utilization.tcl`).

ECO revision
------------

The ECO revision `karnali_eco` adds the reserved-prefix rule of Namespaces in XML to the frozen base by patches under `eco/`, applied to a copy of the sources (specification, ECO revision). On the copy the twelve bench runs, the unit benches, the four-state simulation and the trace comparison pass. Its synthesis has the base's 13,979 registers, of which three change their next state, and no binding register of the scope among them (`runs/2026-12-27-eco-synthesis.rst`). The stage `make eco-revision` patches those three cones into the base's final layout and routes the changed nets. Its trial on the layout of 6179628, which is of the RTL before 8b5dccc, reached the incremental global route: 116 gates added, 11 swept, none moved, the patched netlist proved equal to the revision's synthesis, the clock nets above the leaves unchanged, and the frozen check and the 250-cell goal passing on a filled copy (`runs/2026-12-27-eco-revision-trial.rst`). Its detailed route, final step and sign-off have not run to the end, and an ECO on an older base is a trial only. On the final layout of f1c249c the stage stopped at its detailed route on the guides of the clock nets that it holds, which it now leaves out of the router's guides (5558090). No ECO script, patch or metal change in the tree is tied to an older layout: the flow's ECO stages run on each layout, and the revision's patches apply to today's sources. The revision's sign-off configuration reads its own design file, `build/eco/design.json`, which `make eco-sources` writes from `design.json` with the patched RTL, bench and vectors, so that its function checks judge the revision; `signoff run --only lock,design,bench` passes on it (16 of 16 bench items). `make signoff` builds and signs off both levels side by side; it has not yet run to the end.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `doc/` | `spec.rst` (the plan: pipeline, symbol table, checker, clocks, floorplan, budgets), `interface.rst` (ports, events, registers, resets, flush), `design_review.rst` (review findings and the tests that cover them), `physical_checks.rst` (the project's own layout checks) |
| `model/` | Python reference model: bytes in, events out, every ID |
| `rtl/` | SystemVerilog, one module per file, top `karnali` |
| `tb/` | Top-level testbench, its vector generator and the generated vectors, macro and clock-gate simulation models, the scan shift bench |
| `checks/` | The project's own checks: four-state simulation, workload trace, clock tree, SLVT share, utilization, scan shift |
| `tests/` | Test documents (`cases/`), unit benches (`unit/`), flow fault tests (`flow/`), fault tests of the checks (`checks/`), the reference trace (`trace/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan, power grid, scan replacement, placement with stitching, clock tree, global and detailed routing, the ECO stages on the routed database, fill and GDS |
| `signoff/` | Sign-off configuration, the locked limits, the supply feed points, the pending list |
| `eco/` | The ECO revision `karnali_eco`: its RTL and test patches against the frozen sources, and the scripts that build and compare it |
| `views/` | The committed hand-off views of each level (LEF abstract, timing models at SS, TT and FF), which the sign-off's `rebuilt` check holds to those that `make views` builds |
| `runs/` | Table of runs, a record of each run that decided something, and the layout picture |

Tools
-----

The project needs the installed `signoff` command, which is the project's sign-off, and the tools of the machine: OpenROAD-flow-scripts under `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and KLayout's Python module (`$PYTHON_EXE`, and the system Python's, which OpenROAD's Python loads for the layout picture). Nothing is downloaded.

Commands
--------

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make -j2 ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make sim` | The thirteen testbench runs on the RTL (`tb/run.sh`) |
| `make units` | The unit benches under `tests/unit/`, each run even when an earlier one fails |
| `make four-state` | The RTL in Icarus after minimum-length resets, with every control output checked for X and Z each cycle |
| `make trace-record` | Records `tests/trace/workload.trace` from committed sources whose workload run passes |
| `make trace-compare` | Reruns the workload and compares its accept and event cycles with that reference |
| `make coverage` | The sign-off coverage check alone |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and scan stitching under `build/flow/` |
| `make final` | Clock tree, global and detailed routing, then five ECO stages on the routed database: threshold-voltage swaps (`flow/eco.tcl`), repair with new and resized cells and an incremental route of the changed nets (`flow/eco_route.tcl`), the swaps once more on the new wires followed by a route of the nets that the repair's router left in violation (`flow/eco_swap.sh`, `flow/drc_route.tcl`), a second repair round on those wires with its own route of such nets (`flow/eco_repair.sh`), and a buffer halfway along each wire whose far loads are over the slew limit (`flow/eco_slew.tcl`); then flavor swaps for slew and setup on the final wires (`flow/final_swaps.tcl`), fill, parasitics and GDS. A detailed route that stops on a pin without an access point starts its stage again in a new process with that pin's net routed anew (`flow/route_attempts.sh`) |
| `make signoff` | Both revisions: `make final`, `make eco-revision`, the views of each, then `signoff run` on `signoff/karnali.toml` and `signoff/karnali_eco.toml` side by side (each with `SIGNOFF_ARGS`, such as `--record`, `--release` or `-j 7`; logs `build/signoff/LEVEL.log`) and the project's own checks on both levels (`build/signoff/own-checks.log`) |
| `make views` | The hand-off views of one revision under `build/views/VIEWS_LEVEL/` (`karnali` by default), from the final layout: the GDS, the abstract LEF, timing models at SS, TT and FF, the netlist, the SPEF and the SDC of `func` and `shift`. `VIEWS_FINAL` names another layout's files by their path without the extension (`build/flow/8_final` by default), and `VIEWS_ODB`, `VIEWS_SPEF` and `VIEWS_GDS` each name one |
| `make check-clock-tree`, `check-vt`, `check-utilization`, `check-scan` | The project's own checks on the final database, netlist and SPEF |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make power-sources` | Writes the bump feed points of `signoff/karnali_power.toml` from the power grid |
| `make layout-picture` | Draws `runs/karnali_routed.png` from the final database in OpenROAD's Python with KLayout (`flow/layout_picture.py`): the macros, the cells of each unit in a colour of its own, and the pin groups at their edges. `PICTURE_ODB` and `PICTURE_PNG` name others, and `PICTURE_CONGESTION` a global router's report whose congested gcells are drawn in yellow |
| `make test-checks` | Plants a fault for each of the project's own checks and expects it to fail |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |
| `make eco-sources` | Copies the frozen sources to `build/eco/src` and applies the ECO revision's patches, `eco/rtl/*.patch` and `eco/tests/*.patch`, again only when their content changes |
| `make sim-eco`, `units-eco`, `four-state-eco`, `trace-compare-eco` | The testbench runs, the unit benches, the four-state simulation and the trace comparison on the ECO revision |
| `make synth-eco` | The flow's synthesis of the ECO revision into `build/eco/flow` |
| `make registers-eco` | Lists the registers whose next state the ECO revision changes, against the base's synthesis (`ECO_BASE_NETLIST`, by default `build/flow/1_synth.v`) |
| `make eco-revision` | The ECO revision's layout under `build/eco/flow/`, from the base's final layout in `ECO_BASE` (`build/flow` by default) and the revision's synthesis (`make synth-eco`): the changed registers' cones patched in and proved against the revision, the new cells legalized with every base cell locked, new registers on existing clock leaves and scan chains, an incremental global route, a detailed route with the clock nets above the leaves held, then fill, parasitics and GDS as in `make final` (`flow/eco_revision.sh`) |
| `make eco-checks`, `check-scan-eco` | The project's own layout checks on the revision's final layout, or the scan shift check alone |
| `make signoff-eco` | `signoff run signoff/karnali_eco.toml` on the revision, with its frozen start in `ECO_BASE` |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

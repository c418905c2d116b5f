Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing and fill](runs/karnali_routed.png)

The picture is the final layout of the run of 6179628 (`runs/2026-12-27-clock-wires.rst`), drawn from its DEF by `flow/layout_picture.py`. The street across the macro columns at mid-height is the light band between the second and third rows of name macros. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

`make signoff` has run from a clean checkout to GDS and through the whole sign-off, and every check passes. The `signoff` command gives SIGNOFF PASS on the final layout (`SIGNOFF PASS karnali: 27 passed`, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own checks pass on it, the clock tree included. The figures below are from that run, whose flow is the flow at HEAD. The RTL is frozen at commit 34c4aba, with three changes since (5192a02, the compare by macro row of 5e86020 and the refused declaration of review row E1 in 8b5dccc, see below). The run's layout is of the RTL before 8b5dccc, and no synthesis or layout has run since.

The run started from an empty build folder in a clean worktree of e3e8b34 (`make signoff SIGNOFF_ARGS="--record -j 10"`). On its routed database the clock-tree check read an insertion of 377.5 ps and a skew of 83.2 ps at SS, because the extraction puts a long clock wire's capacitance at one end of its resistor, where the clock-tree stage's estimates spread it along the wire (`runs/2026-12-27-clock-wires.rst`). Commit 6179628 then made the repair ECO stage (`7_4_eco_route`) route the clock nets above the leaves again on M6 and M7, and the same command went on at that commit. The stages before that one kept their results, since their inputs are the same at both commits. Before the project's own checks ran, the worktree moved to ca5aa7a, which adds the simulation model of the SLVT clock gate that the scan shift check needs. The commits after ca5aa7a change only documents and records. The sign-off's figures are in `runs/signoff.csv`. The project's own checks also ran separately on the same build as soon as the final stage had ended, and all of them passed; the recipe's own run of them afterwards passed as well (four-state simulation, trace comparison, clock tree, SLVT share, utilization and scan shift). Its `lock` check was not applicable in that worktree, which has no copy of the locked limits beside it, and `signoff run --only lock` passes in the main checkout, whose limits files are the same.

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
| Known-name rate | 1.0 | 1.072 | 1.072 (same) |
| Tag latency | <= 13 cycles | 13 | 13 (same) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (same run) |
| Coverage | 90% of lines and branches | passes, 3 of 3 items | 99.0% of lines, 97.6% of branches (same run) |
| Planned size | about 50,000 instances, ceiling 100,000 | 108,125 cells synthesized; 120,397 after routing, taps and fill aside | the same netlist (the sign-off size check passes); 120,696 after routing, taps and fill aside (open) |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; scan stitching with seven `clk` chains and one `pclk` chain, whose shift simulation passes on the final netlist; the clock tree; and the sign-off (size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals pass, and lock passes in the main checkout). frozen, antenna, rebuilt, levels, faults and record are not applicable. rtl rests 14 of 45,466 compare points on random cycles, as before.

Open:

- The final layout has 120,696 standard cells (taps and fill aside), over the planned ceiling of 100,000 instances, although the sign-off's size check passes with 98,445 cells of the synthesized netlist, buffers and ties aside. The clock-tree stage's hold repair alone adds about 2,900 buffers.
- drc runs its deck on a draw of 154 of the die's 768 windows. Four draws ran on this layout, and how many windows they share was not counted, so at least 154 and at most 616 of the 768 windows have been checked.
- The ECO stage's detailed router reads the whole design and peaks at about 46 GB on this 47 GB machine (with 24 GB of swap), so nothing else can run beside it. The flow stages took 379 minutes in this run and the sign-off 145 more, longer than one working session.
- Mutant 4 of the sign-off's set (`equal_next[15][6]` forced to 1 in `kx_check_attrs`) survives. The declaration branch for attribute slot 15 cannot be reached: a declaration that applies after slot 15 has arrived would be the 17th attribute and has no slot, and one in slots 7 to 15 is overwritten by the pending branch before slot 15 is valid. About 1,600 documents from the reference model with 15 to 17 attributes a tag never reached it, so no bench case can show this mutant.

Hold at FF passes by 0.7 ps in both modes, so the repair ECO stage did not keep its 4 ps margin at every endpoint. It is the thinnest figure of the sign-off.

The block is flat: there is no hardened level below `karnali`, so no timing across levels stands in for flat timing.

RTL freeze
----------

The RTL is frozen at commit 34c4aba. Three changes followed, each with its reason from a report or the review table. `irq` is gated by the synchronized APB reset (5192a02), since the sign-off's gate-level bench found it high 8.2 ns into an APB reset. The symbol table compares each name macro's row beside that macro and selects one of the four match bits, in place of selecting one 256-bit row of four and comparing it, since the global-route congestion reports of the fourth run and of the street floorplan put the overflow among the row-select nets of ways 1 and 2 (`runs/2026-12-26-street.rst`). The function is unchanged, and the trace comparison, the bench, coverage and mutants pass with it. The checker's first stage refuses a prefixed declaration whose prefix has no ID (8b5dccc, review row E1), since such a declaration bound under `NO_ID`, the default namespace's key. The change is one term of the declaration's valid register, and the bench (12 of 12 runs), the unit benches, the four-state simulation, the trace comparison and the sign-off's bench, coverage and mutants checks pass with it (29 of 30 mutants, 20 of 20 in control). The synthesized netlist of 34c4aba has 110,041 cells and 13,364.5 um2 of standard cells (13,963 flops), and the clock tree and repairs brought the standard-cell area to 16,323 um2 beside 20,166 um2 of macros in the run of 50cc62d (16,272 um2 after the tree and 16,529 um2 after global routing in the run of c18d03a). A 1.3 by 1 outline at 52% utilization of 16,323 um2 and the macros gives a core of 302.0 by 232.3 um. On the routed database of a1508e2 the standard cells take 16,565.6 um2 (taps included, fill aside; `checks/utilization.tcl`), for which the same outline gives a core of 303.0 by 233.1 um. The floorplan script, which adds 16% for the tree and repair to the synthesized area with scan, sets a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um. Synthesis of c009482, which keeps the RTL's register names, gives 108,984 cells and 13,273.7 um2 (13,979 flops), and from it the floorplan script sets a die of 311.0 by 239.2 um (CI run of c009482). With the compare by macro row, synthesis gives 108,125 cells and 13,292.1 um2, and the floorplan script sets the same core and die. Later RTL changes need a reason from a report, the review table or a failing test.

ECO revision
------------

The ECO revision `karnali_eco` adds the reserved-prefix rule of Namespaces in XML to the frozen base by patches under `eco/`, applied to a copy of the sources (specification, ECO revision). On the copy the twelve bench runs, the four-state simulation and the trace comparison pass. Its synthesis has the base's 13,979 registers, of which three change their next state, and no binding register of the scope among them (`runs/2026-12-27-eco-synthesis.rst`). No layout of the revision has been made. Its layout stage, `make eco-revision`, ran as a trial on the layout of 6179628 up to the incremental global route: 116 gates added, 11 swept and no base cell moved, the patched netlist proved equal to the revision's synthesis, and 31.9 ps through the scope's accept at SS against 32.1 ps before (run record: Trial of the ECO revision stage on the layout of 6179628). Its detailed route and final step have not run.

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
| `runs/` | Table of runs, a record of each run that decided something, and the layout picture |

Tools
-----

The project needs the installed `signoff` command, which is the project's sign-off, and the tools of the machine: OpenROAD-flow-scripts under `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and KLayout's Python module (`$PYTHON_EXE`). Nothing is downloaded.

Commands
--------

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make -j2 ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make sim` | All twelve testbench runs on the RTL (`tb/run.sh`) |
| `make units` | The unit benches under `tests/unit/` |
| `make four-state` | The RTL in Icarus after minimum-length resets, with every control output checked for X and Z each cycle |
| `make trace-record` | Records `tests/trace/workload.trace` from committed sources whose workload run passes |
| `make trace-compare` | Reruns the workload and compares its accept and event cycles with that reference |
| `make coverage` | The sign-off coverage check alone |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and scan stitching under `build/flow/` |
| `make final` | Clock tree, global and detailed routing, then three ECO stages on the routed database: threshold-voltage swaps (`flow/eco.tcl`), repair with new and resized cells and an incremental route of the changed nets and of the clock nets above the leaves, on M6 and M7 (`flow/eco_route.tcl`), and the swaps once more on the new wires (`flow/eco_swap.sh`); then fill, parasitics and GDS |
| `make signoff` | `make final`, then `signoff run signoff/karnali.toml` (with `SIGNOFF_ARGS`, such as `--record`) and the project's own checks |
| `make views` | The hand-off views of one revision under `build/views/VIEWS_LEVEL/` (`karnali` by default), from the final layout: the GDS, the abstract LEF, timing models at SS, TT and FF, the netlist, the SPEF and the SDC of `func` and `shift`. `VIEWS_FINAL` names another layout's files by their path without the extension (`build/flow/8_final` by default), and `VIEWS_ODB`, `VIEWS_SPEF` and `VIEWS_GDS` each name one |
| `make check-clock-tree`, `check-vt`, `check-utilization`, `check-scan` | The project's own checks on the final database, netlist and SPEF |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make power-sources` | Writes the bump feed points of `signoff/karnali_power.toml` from the power grid |
| `make test-checks` | Plants a fault for each of the project's own checks and expects it to fail |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |
| `make eco-sources` | Copies the frozen sources to `build/eco/src` and applies the ECO revision's patches, `eco/rtl/*.patch` and `eco/tests/*.patch`, again only when their content changes |
| `make sim-eco`, `units-eco`, `four-state-eco`, `trace-compare-eco` | The twelve runs, the unit benches, the four-state simulation and the trace comparison on the ECO revision |
| `make synth-eco` | The flow's synthesis of the ECO revision into `build/eco/flow` |
| `make registers-eco` | Lists the registers whose next state the ECO revision changes, against the base's synthesis (`ECO_BASE_NETLIST`, by default `build/flow/1_synth.v`) |
| `make eco-revision` | The ECO revision's layout under `build/eco/flow/`, from the base's final layout in `ECO_BASE` (`build/flow` by default) and the revision's synthesis (`make synth-eco`): the changed registers' cones patched in and proved against the revision, the new cells legalized with every base cell locked, new registers on existing clock leaves and scan chains, an incremental global route, a detailed route with the clock nets above the leaves held, then fill, parasitics and GDS as in `make final` (`flow/eco_revision.sh`) |
| `make eco-checks`, `check-scan-eco` | The project's own layout checks on the revision's final layout, or the scan shift check alone |
| `make signoff-eco` | `signoff run signoff/karnali_eco.toml` on the revision, with its frozen start in `ECO_BASE` |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

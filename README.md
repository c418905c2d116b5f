Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing and fill](runs/karnali_routed.png)

The picture is the final layout of the run in `runs/2026-12-26-fourth-routed.rst` (flow at commit c009482), drawn from its DEF by `flow/layout_picture.py`. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

The design is **not signed off**. The RTL is frozen at commit 34c4aba, with one change since (5192a02, see below). The last layout that went through the whole sign-off in one run is that of a1508e2 (record `runs/2026-12-25-routed.rst`). The layout of the fourth run (c009482, record `runs/2026-12-26-fourth-routed.rst`) went through all checks but routing and record in subsets; `signoff/pending` gives its figures. Fixes for most of them followed in 5192a02, 437d66d, c4986a0, 63e0fe6 and 5f02703. A second run of the flow from synthesis with all of them (record `runs/2026-12-25-second-routed.rst`) reached global routing with the figures of the "Second run" column, but its first global route overflowed by 515 in way 1's channel and its detailed routing stalled. Since 2ca16b2 the routing stage makes its guides again with up to 30 congestion passes, which removed that overflow, and the third run routes the second run's global-route database with it (record `runs/2026-12-26-third-routed.rst`). Its detailed routing converged far faster than the second run's (296 violations after nine passes, against 1,868) but more slowly than that of a1508e2 (27), and it was stopped after pass 9, so it too has no routed figures.

Synthesis changed after these runs: c009482 keeps the RTL's register names, with which the sign-off's rtl check passes on the synthesized netlist (record `runs/2026-12-26-netlist-checks.rst`). The fourth run built the whole flow of c009482 from an empty build folder to GDS (record `runs/2026-12-26-fourth-routed.rst`, figures in the last column below). Its detailed routing ended with six violations, but its timing after routing is far off: setup -403.1 ps and hold -176.3 ps after the ECO, against -85.6 ps and +6.1 ps at the end of global routing. The routing stage's guides of 2ca16b2, made with 30 congestion passes, send `u_symtab` nets and the clock trunk round way 1's channel at up to six times their half-perimeter, after every repair has run. The sign-off of that layout ran by subsets of checks (figures in the last column and in the record): gatesim, equiv and rtl pass on its final netlist for the first time.

| Target | Specification | Run of a1508e2 (sign-off) | Fourth run, c009482 (flow's own figures) |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | -24.0 ps in `func` (TNS -99.6 ps, 14 endpoints); `shift` -4,323.4 ps from `rst_n` to two stream outputs under the old shift SDC | sign-off `func` -403.1 ps (1,324 endpoints, 88 ns in all), from -85.6 ps at global-route parasitics; `shift` meets setup (open) |
| Hold at SS and FF | 8 ps uncertainty | +11.3 / +1.8 / +9.0 ps at SS / FF / TT, both modes | sign-off -85.5 / -176.3 / -144.2 ps at SS / FF / TT, both modes, from +6.1 ps at global-route parasitics (open) |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl`: 422.4 ps, skew 115.0 / 94.5 / 101.5 ps, slew 144.6 ps (open); sign-off `clocks`: one pin over 60 ps | `checks/clock_tree.tcl`: `clk` 736.0 ps, skew 333.3 / 308.4 / 318.9 ps, slew 176.6 ps (open) |
| Routing | no overflow, M1 to M7 | 174 global-route overflow, no router violation after 13 passes | 699 overflow in the first global route; none in the routing stage's guides; 6 router violations after 16 passes, in way 1's channel (open) |
| DRC and LVS | the kit's deck finds nothing; every pin on its net | V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3 and 9 wires missing from the GDS, all from the ECO dropping the router's patches; with the patches kept (5f02703) no judged marker and LVS 7 of 7 | LVS 6 of 7: two shorts at the router's last violations (open); DRC: no judged marker on 154 of 768 windows (75,107 markers in 18 rules that stock blocks break too, not judged) |
| Slew | Liberty's 320 ps | 759 pins over at SS, worst 566.3 ps | 1,880 pins over at SS, worst 1,397 ps at `u_symtab/_10775_/A1`; 12 pins over the capacitance limit (open) |
| Outline | 1.3 by 1, 52% utilization | die 311.3 x 239.5 um, core 303.6 x 233.6 um, utilization 0.518, aspect 1.300 (`checks/utilization.tcl`, passes) | die 311.0 x 239.2 um, core 303.3 x 233.3 um, utilization 0.518, aspect 1.300 (`checks/utilization.tcl`, passes) |
| SLVT share | <= 28% of cells | 26.5% of 120,665 cells (`checks/vt_share.tcl`, passes) | 26.5% of 121,012 cells (`checks/vt_share.tcl`, passes) |
| Static IR drop | <= 3% per rail | not measured: the workload fails on the final netlist because of the macro clocks (open) | 5.72% on VDD, 5.30% on VSS at 101.58 mW (open) |
| Character-data rate | 32 bytes a cycle | 32.000 (CI bench) | |
| Known-name rate | 1.0 | 1.072 (CI bench) | |
| Tag latency | <= 13 cycles | 13 (CI bench) | |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (CI sign-off) | |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches (CI sign-off) | |
| Planned size | about 50,000 instances, ceiling 100,000 | 110,041 cells synthesized (the sign-off size check passes); 120,665 cells after routing, taps and fill aside (open) | 108,984 cells synthesized; 121,012 after routing, taps and fill aside (open) |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; scan stitching with seven `clk` chains and one `pclk` chain, whose shift simulation passed on the final netlist of a1508e2; on the layout of a1508e2 the sign-off checks lock, design, bench, coverage, mutants, size, placement, crossings, grid, parasitics, corners, sdc, constrained, exceptions and structure (the last with the listed APB inputs); on the fourth run's layout (c009482) lock, design, size, gatesim, equiv, rtl (14 of 45,466 compare points on random cycles), structure, crossings, placement, grid, parasitics, corners, drc (154 of 768 windows), macros, sdc, constrained, exceptions and power (101.58 mW), antenna and frozen not applicable, goals with the bench (3 of 3) and faults not applicable (no project fault listed), and the project's scan shift, four-state, trace, SLVT-share and utilization checks.

Open, each with its figure in `signoff/pending` unless said otherwise:

- Routing and timing after routing: the fourth run (c009482) routed to six violations in way 1's channel, but the routing stage's guides of 2ca16b2 detour timing-critical `u_symtab` nets and the clock trunk after all repair. Sign-off: `func` setup -403.1 ps at SS (1,324 endpoints), hold -176.3 ps at FF in both modes, slew over 320 ps at 1,880 pins at SS. A trial with the 30 congestion passes in the global-route stage's first route read -885.3 ps of setup before repair, against -253.4 ps for five passes, so more passes are not the answer: the overflow on M4 and M6 east of way 1's name column has to be lowered in the floorplan, where only M6 runs east-west over the macro columns. The third run (296 violations after nine passes, stopped) and placement at a density of 0.40 (6d5b3cb, same overflow, about 90 ps of setup lost) are superseded.
- lvs: two shorts at the router's last violations. drc passed its judged items on 154 of the die's 768 windows of the fourth run's GDS, which did not include the six router violations; its row is removed.
- clocks and the project's clock-tree check: on the fourth run `clk` insertion 736.0 ps at SS, skew 333.3 ps, clock-pin slew 176.6 ps at TT, from the detoured trunk; `pclk` meets all three. The sign-off's clocks check failed the same slew and the port skew of 2 of 441 port registers (87.7 ps against 62.5 ps at SS).
- IR drop: 5.72% on VDD and 5.30% on VSS against 3%, worst at the log macro `u_check/u_scope/u_log/u_macro`, at the workload's 101.58 mW.
- On the fourth run, the checks routing and record were not run (routing had not ended after 2 h 15 min on the layout of a1508e2, and no run wrote `runs/signoff.csv` with `--record`); bench, coverage and mutants ran in CI, not on this layout's run. `make signoff` as one command has not yet run to its end on any layout.
- Mutant 4 of the sign-off's set (`equal_next[15][6]` forced to 1 in `kx_check_attrs`) survives. The declaration branch for attribute slot 15 cannot be reached: a declaration that applies after slot 15 has arrived would be the 17th attribute and has no slot, and one in slots 7 to 15 is overwritten by the pending branch before slot 15 is valid. About 1,600 documents from the reference model with 15 to 17 attributes a tag never reached it, so no bench case can show this mutant.

The block is flat: there is no hardened level below `karnali`, so no timing across levels stands in for flat timing.

RTL freeze
----------

The RTL is frozen at commit 34c4aba. Two changes followed, each with its reason from a report. `irq` is gated by the synchronized APB reset (5192a02), since the sign-off's gate-level bench found it high 8.2 ns into an APB reset. The symbol table compares each name macro's row beside that macro and selects one of the four match bits, in place of selecting one 256-bit row of four and comparing it, since the global-route congestion reports of the fourth run and of the street floorplan put the overflow among the row-select nets of ways 1 and 2 (`runs/2026-12-26-street.rst`). The function is unchanged, and the trace comparison, the bench, coverage and mutants pass with it. The synthesized netlist of 34c4aba has 110,041 cells and 13,364.5 um2 of standard cells (13,963 flops), and the clock tree and repairs brought the standard-cell area to 16,323 um2 beside 20,166 um2 of macros in the run of 50cc62d (16,272 um2 after the tree and 16,529 um2 after global routing in the run of c18d03a). A 1.3 by 1 outline at 52% utilization of 16,323 um2 and the macros gives a core of 302.0 by 232.3 um. On the routed database of a1508e2 the standard cells take 16,565.6 um2 (taps included, fill aside; `checks/utilization.tcl`), for which the same outline gives a core of 303.0 by 233.1 um. The floorplan script, which adds 16% for the tree and repair to the synthesized area with scan, sets a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um. Synthesis of c009482, which keeps the RTL's register names, gives 108,984 cells and 13,273.7 um2 (13,979 flops), and from it the floorplan script sets a die of 311.0 by 239.2 um (CI run of c009482). With the compare by macro row, synthesis gives 108,125 cells and 13,292.1 um2, and the floorplan script sets the same core and die. Later RTL changes need a reason from a report, the review table or a failing test.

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
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan, power grid, scan replacement, placement with stitching, clock tree, global and detailed routing, timing ECO, fill and GDS |
| `signoff/` | Sign-off configuration, the locked limits, the supply feed points, the pending list |
| `runs/` | Table of runs, a record of each run that decided something, and the layout picture |

Tools
-----

The project needs the installed `signoff` command, which is the project's sign-off, and the tools of the machine: OpenROAD-flow-scripts under `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and KLayout's Python module (`$PYTHON_EXE`). Nothing is downloaded.

Commands
--------

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make sim` | All twelve testbench runs on the RTL (`tb/run.sh`) |
| `make units` | The unit benches under `tests/unit/` |
| `make four-state` | The RTL in Icarus after minimum-length resets, with every control output checked for X and Z each cycle |
| `make trace-record` | Records `tests/trace/workload.trace` from committed sources whose workload run passes |
| `make trace-compare` | Reruns the workload and compares its accept and event cycles with that reference |
| `make coverage` | The sign-off coverage check alone |
| `make place` | Synthesis, floorplan, power grid, scan replacement, placement and scan stitching under `build/flow/` |
| `make final` | Clock tree, global and detailed routing, the timing ECO on the routed database (threshold-voltage swaps only, `flow/eco.tcl`), fill, parasitics and GDS |
| `make signoff` | `make final`, then `signoff run signoff/karnali.toml` (with `SIGNOFF_ARGS`, such as `--record`) and the project's own checks |
| `make check-clock-tree`, `check-vt`, `check-utilization`, `check-scan` | The project's own checks on the final database, netlist and SPEF |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make test-checks` | Plants a fault for each of the project's own checks and expects it to fail |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing and fill](runs/karnali_routed.png)

The picture is the final layout of the fifth run (`runs/2026-12-26-fifth-routed.rst`, flow at commit 5e86020), drawn from its DEF by `flow/layout_picture.py`. The street across the macro columns at mid-height is the light band between the second and third rows of name macros. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

The design is **not signed off**. The RTL is frozen at commit 34c4aba, with two changes since (5192a02 and the compare by macro row of 5e86020, see below).

The fifth run is the flow of 5e86020 from synthesis to GDS (records `runs/2026-12-26-street.rst` and `runs/2026-12-26-fifth-routed.rst`). Its floorplan leaves a street across the macro columns at mid-height, and each name macro's row is compared beside that macro. Its first global route overflowed by 7 where the fourth run's overflowed by 699, and detailed routing ended with no violation. After the timing ECO the flow reads setup -2.7 ps and hold -7.5 ps, against -403.1 ps and -176.3 ps in the fourth run, and the flow took 234 minutes against 345. Its sign-off ran by subsets of checks, each with its own output folder, from a clean worktree of 5e86020 on that run's build folder; the last column of the table gives the results, and `signoff/pending` the misses. Since then 4dcb2f7 gives the log macro M5 straps of its own for the drop that the sign-off finds there; it has not been on a routed layout yet.

| Target | Specification | Fourth run, c009482 | Fifth run, 5e86020 |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | sign-off `func` -403.1 ps (1,324 endpoints, 88 ns in all) | sign-off `func` -2.74 ps at 2 endpoints (3.4 ps in all), way 2's top name macro's write data; meets at TT, FF and in `shift` (open) |
| Hold at SS and FF | 8 ps uncertainty | sign-off -85.5 / -176.3 / -144.2 ps at SS / FF / TT, both modes | sign-off -7.48 ps at FF at 11 scan inputs, both modes; meets at SS and TT (open) |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl`: 736.0 ps, skew 333.3 ps, slew 176.6 ps | `checks/clock_tree.tcl`: 375.8 ps, skew 81.6 / 64.2 / 69.5 ps at SS / FF / TT, slew 34.8 ps (open); sign-off `clocks` passes (its limits differ from this check's) |
| Routing | no overflow, M1 to M7 | 699 overflow in the first global route; 6 router violations after 16 passes | 7 overflow in the first global route, none in the routing stage's guides; no router violation after 16 passes; sign-off `routing` passes |
| DRC and LVS | the kit's deck finds nothing; every pin on its net | LVS: two shorts; DRC: no judged marker on 154 of 768 windows | LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck); DRC: no judged marker on 154 of the die's 768 windows (68,888 markers in 18 rules that stock blocks break too, not judged) |
| Slew | Liberty's 320 ps | 1,880 pins over at SS, worst 1,397 ps | 33 pins over at SS, worst 382.0 ps at `u_symtab/_09935_/A`; capacitance and fanout pass (open) |
| Outline | 1.3 by 1, 52% utilization | die 311.0 x 239.2 um, core 303.3 x 233.3 um, utilization 0.518, aspect 1.300 | die 311.0 x 239.2 um, core 303.3 x 233.3 um, utilization 0.521, aspect 1.300 (`checks/utilization.tcl`, passes) |
| SLVT share | <= 28% of cells | 26.5% of 121,012 cells | 26.5% of 120,324 cells (`checks/vt_share.tcl`, passes) |
| Static IR drop | <= 3% per rail | 5.72% on VDD, 5.30% on VSS, with the feed points of c009482 | 2.27% on VDD, 2.75% on VSS at 99.49 mW, worst at the log macro (passes) |
| Character-data rate | 32 bytes a cycle | | 32.000 (sign-off bench on the RTL of 5e86020) |
| Known-name rate | 1.0 | | 1.072 (same) |
| Tag latency | <= 13 cycles | | 13 (same) |
| Mutants | 26 of 30, 14 of 20 in control | | 29 of 30, 20 of 20 (same) |
| Coverage | 90% of lines and branches | | 99.0% of lines, 97.6% of branches (same) |
| Planned size | about 50,000 instances, ceiling 100,000 | 108,984 cells synthesized; 121,012 after routing, taps and fill aside | 108,125 cells synthesized (the sign-off size check passes); 120,324 after routing, taps and fill aside (open) |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; scan stitching with seven `clk` chains and one `pclk` chain. On the fifth run's layout (5e86020) the sign-off checks design, size, structure, crossings, equiv, gatesim, rtl (14 of 45,466 compare points on random cycles), placement, macros, grid, routing, parasitics, corners, sdc, constrained, exceptions, clocks, lvs, drc (154 of 768 windows), power (99.49 mW) and ir pass, antenna and frozen are not applicable, and the project's scan shift, SLVT-share and utilization checks pass. goals was not run on this layout. The lock check passed from the main checkout on the sources of 5e86020; from the worktree it had no lock to compare with.

Open, each with its figure in `signoff/pending` unless said otherwise:

- Setup and hold after routing (fifth run): `func` setup -2.74 ps at SS at two endpoints, the half-cycle write data into the wd_in pins of way 2's top name macro, whose clock arrives 79 ps before its falling-edge register's; hold -7.48 ps at FF at 11 scan inputs of `u_classify` and `u_check/u_queue` registers. The timing ECO on the routed database changes threshold-voltage flavors only, and neither family has a cell that a flavor swap mends within its guard, so a scripted ECO stage with resizing and delay buffers on the routed database is the next step.
- Slew: 33 pins over 320 ps at SS (worst 382.0 ps at `u_symtab/_09935_/A`), 4 at TT and 3 at FF.
- Clock tree (`checks/clock_tree.tcl`): insertion 375.8 ps at SS against 350 and skew 81.6 ps at SS against 80, both at way 2's tag address register; slew passes.
- drc ran on 154 of the die's 768 windows, as the command draws them; the other 614 windows were not checked.
- The log macro's own M5 straps (4dcb2f7) and the flow of HEAD have not been on a routed layout; the fifth run's grid is that of 5e86020. The drop there already passes (2.75%).
- `make signoff` as one command has not yet run to its end on any layout, and no run wrote `runs/signoff.csv` with `--record`. bench, coverage and mutants ran on the RTL of 5e86020 (the CI subset, on its sources before the commit), not in the same run as the layout checks.
- `make check-floorplan` on the repaired placement (`5_place.odb`) finds no scan chain, on the fourth run's placement as on the fifth's; its cause has not been read. CI runs the same check on the global placement (`check-floorplan-global`), where it passes (626 checks on the floorplan of 4dcb2f7).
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
| `make power-sources` | Writes the bump feed points of `signoff/karnali_power.toml` from the power grid |
| `make test-checks` | Plants a fault for each of the project's own checks and expects it to fail |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

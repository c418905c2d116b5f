Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing and fill](runs/karnali_routed.png)

The picture is the final layout of the ECO run (`runs/2026-12-27-eco-route.rst`, flow at commit e128cb2), drawn from its DEF by `flow/layout_picture.py`. The street across the macro columns at mid-height is the light band between the second and third rows of name macros. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

The `signoff` command passes on the ECO run's layout (SIGNOFF PASS), but the design is **not closed**: the project's own clock-tree check misses its insertion and skew limits (below), so `make signoff` ends with a failure. The RTL is frozen at commit 34c4aba, with two changes since (5192a02 and the compare by macro row of 5e86020, see below).

The ECO run is the fifth run's routed database (flow of 5e86020, `runs/2026-12-26-fifth-routed.rst`) carried through the new ECO stages of e128cb2:
- `7_4_eco_route` repairs slew, setup and hold with new and resized cells on the extracted wires and routes the changed nets again.
- `7_5_eco_swap` runs the flavor swaps once more on the new wires.

The flow of e128cb2 equals that of 5e86020 up to the first ECO stage. Only the ECO stages and the final stage ran, on a copy of the fifth run's build folder, whose stamps matched. The commits from e128cb2 up to 4cb64c3, the sign-off's commit, change no stage input.

The sign-off then ran as the recipe of `make signoff`, in one command (`make signoff FLOW_BUILD=... SIGNOFF_ARGS="--record -j 10"` from the main checkout at 4cb64c3, every flow stage up to date). Its figures are in `runs/signoff.csv`. The project's own checks of that recipe also ran separately on the same build, so that their figures came in before the sign-off had ended.

**The flow at HEAD is not the signed-off flow.** Commits 9902b1e, b71cf22 and e3e8b34 change the clock-tree stage and the SLVT recovery before global routing, to close the clock-tree check (`runs/2026-12-27-falling-edge-tree.rst`):
- the clock gates take the tree's SLVT, and the builder's balancing delay buffer leaves the trunk;
- a leaf's parent with loads beyond 30 um gets a copy at those loads;
- falling-edge registers that arrive late move to earlier leaves of their own root, or get leaves of their own one buffer higher;
- the SLVT recovery no longer moves clock cells to LVT.

The run of that flow from a clean checkout (`make signoff` in a new worktree with an empty build folder) had finished detailed routing when these figures were taken, with 2 shorts on M2 left after the router's 16 passes (the ECO route stage runs the router again). On its clock-tree stage's database, with placement estimates at SS, the latest sink arrived at 341.8 ps and the skew was 55.9 ps, but the project's clock-tree check on its routed database, with extracted wires, reads insertion 377.5 ps and skew 83.2 ps at SS in `func` and `shift`, with skew 71.3 / 74.3 ps at FF / TT and clock-pin slew under 50 ps (the `shift` sessions at FF and TT had not ended): **the change did not close the check**, and the extracted wires read about 36 ps later than the placement estimates, for a reason not yet traced. Its global route left 6 overflows on M4 and read setup +7.2 ps and hold -3.8 ps after repair. The later stages, the sign-off and the other own checks have not run on this flow.

The table holds the figures of the fifth run and of the signed-off ECO run.

| Target | Specification | Fifth run, 5e86020 | ECO run, e128cb2 |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | sign-off `func` -2.74 ps at 2 endpoints | sign-off `func` +0.7 ps at SS, +147.5 ps at TT, +218.4 ps at FF; `shift` +993.6 ps at SS (passes) |
| Hold at SS and FF | 8 ps uncertainty | sign-off -7.48 ps at FF at 11 scan inputs | sign-off +7.2 / +5.6 / +4.0 ps at SS / TT / FF, both modes (passes) |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl`: 375.8 ps, skew 81.6 ps, slew 34.8 ps | `checks/clock_tree.tcl`: 375.9 ps at SS, skew 81.6 / 64.2 / 69.5 ps at SS / FF / TT, slew 34.8 ps (open); sign-off `clocks` passes (its limits differ from this check's) |
| Routing | no overflow, M1 to M7 | no overflow in the routing stage's guides; no router violation after 16 passes; sign-off `routing` passes | the ECO's incremental route: no router violation after 6 passes; sign-off `routing` passes 5 of 5 |
| DRC and LVS | the kit's deck finds nothing; every pin on its net | both pass (DRC on 154 of 768 windows) | LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck); DRC: no judged marker on 154 of the die's 768 windows, as the command draws them (68,903 markers in 18 rules that stock blocks break too, not judged) |
| Slew | Liberty's 320 ps | 33 pins over at SS, worst 382.0 ps | no pin over at any corner; sign-off `electrical` passes 13 of 13 |
| Outline | 1.3 by 1, 52% utilization | die 311.0 x 239.2 um, core 303.3 x 233.3 um, utilization 0.521, aspect 1.300 | the same outline; 16,719.0 um2 of standard cells, utilization 0.521, aspect 1.300 (`checks/utilization.tcl`, passes) |
| SLVT share | <= 28% of cells | 26.5% of 120,324 cells | 26.5% of 120,397 cells (`checks/vt_share.tcl`, passes) |
| Static IR drop | <= 3% per rail | 2.27% on VDD, 2.75% on VSS at 99.49 mW | 2.27% on VDD, 2.75% on VSS at 99.49 mW, worst at the log macro (passes) |
| Character-data rate | 32 bytes a cycle | 32.000 (sign-off bench on the RTL of 5e86020) | 32 (sign-off bench in the same run) |
| Known-name rate | 1.0 | 1.072 (same) | 1.072 (same) |
| Tag latency | <= 13 cycles | 13 (same) | 13 (same) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (same) | 29 of 30, 20 of 20 (same run) |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches (same) | passes, 3 of 3 items (same run; CI reads 99.0% of lines, 97.6% of branches) |
| Planned size | about 50,000 instances, ceiling 100,000 | 108,125 cells synthesized; 120,324 after routing, taps and fill aside | the same netlist (the sign-off size check passes); 120,397 after routing, taps and fill aside (open) |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; scan stitching with seven `clk` chains and one `pclk` chain. The sign-off command passes on the ECO run's layout (`SIGNOFF PASS karnali: 28 passed`): lock, size, design, structure, bench, equiv, coverage, mutants, gatesim, rtl, drc, lvs, electrical, parasitics, slack, placement, corners, power, exceptions, clocks, constrained, sdc, grid, crossings, ir, macros, routing and goals. frozen, antenna, rebuilt, levels, faults and record are not applicable. rtl rests 14 of 45,466 compare points on random cycles, as before. The project's scan shift, SLVT-share and utilization checks pass on the ECO run's layout.

Open, each with its figure in `signoff/pending` unless said otherwise:

- Clock tree (`checks/clock_tree.tcl`) on the ECO run's final layout: insertion 375.9 ps at SS against 350 and skew 81.6 ps at SS against 80, at way 2's tag address register. That is a falling-edge register, whose falling clock edge trails its rising one (345.1 ps) by 30.8 ps through the tree at SS. The latest rising-edge sink was at 360.5 ps, on a branch whose clock buffers the SLVT recovery had moved to LVT. Slew passes. The flow at HEAD changes the clock-tree stage for this, and on its routed database the check still reads 377.5 ps and 83.2 ps (see above).
- drc ran on 154 of the die's 768 windows, as the command draws them; the other 614 windows were not checked.
- `make signoff` from a clean checkout has started on e3e8b34 from an empty build folder and had finished detailed routing when these figures were taken. The ECO stages, the final stage and the sign-off take about four more hours. The ECO run's sign-off above rebuilt nothing, since every stage was up to date.
- The ECO stage's detailed router reads the whole design and peaked at 47.1 GB on this 47 GB machine (with 24 GB of swap), so nothing else can run beside it.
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
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan, power grid, scan replacement, placement with stitching, clock tree, global and detailed routing, the ECO stages on the routed database, fill and GDS |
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
| `make final` | Clock tree, global and detailed routing, then three ECO stages on the routed database: threshold-voltage swaps (`flow/eco.tcl`), repair with new and resized cells and an incremental route of the changed nets (`flow/eco_route.tcl`), and the swaps once more on the new wires (`flow/eco_swap.sh`); then fill, parasitics and GDS |
| `make signoff` | `make final`, then `signoff run signoff/karnali.toml` (with `SIGNOFF_ARGS`, such as `--record`) and the project's own checks |
| `make check-clock-tree`, `check-vt`, `check-utilization`, `check-scan` | The project's own checks on the final database, netlist and SPEF |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make power-sources` | Writes the bump feed points of `signoff/karnali_power.toml` from the power grid |
| `make test-checks` | Plants a fault for each of the project's own checks and expects it to fail |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

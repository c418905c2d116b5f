Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after detailed routing and fill](runs/karnali_routed.png)

The picture is the final layout of the run in `runs/2026-12-25-routed.rst` (flow at commit a1508e2), drawn from its DEF by `flow/layout_picture.py`. The congestion picture of the earlier run of c18d03a stays in `runs/karnali_grt_congestion.png`.

Status
------

The design is **not signed off**. The RTL is frozen at commit 34c4aba (see below). The latest run (flow at commit a1508e2, record `runs/2026-12-25-routed.rst`) took `karnali` through global and detailed routing, the timing ECO, fill, extraction and GDS: the router ended with no violation after 13 passes. `make signoff SIGNOFF_ARGS="--record -j 14"` then ran the sign-off command on that layout; the results below are from that run. The run's own flow report reads setup -24.0 ps on 14 endpoints and hold +1.8 ps with extracted parasitics. The sign-off command's slack check agrees (-24.0 ps in `func` at SS, hold met); some of its later checks had not reported when these figures were written (see the open list).

After the run, two fixes followed that have not run through the layout yet: the clock tree no longer hangs a macro on a leaf behind the front clock gate (b0b0f7f), and the sign-off configuration lists the 18 APB inputs that the interface leaves unread. Figures below are from the run of a1508e2 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | -24.0 ps at SS in `func` (TNS -99.6 ps, 14 endpoints in the flow's report, -29.9 ps before the timing ECO), the same in the sign-off's timing report; `shift` -4,323.4 ps at SS from `rst_n` to two stream outputs (open) | `runs/2026-12-25-routed.rst` |
| Hold at SS and FF | 8 ps uncertainty | +11.3 / +1.8 / +9.0 ps at SS / FF / TT in the sign-off's timing reports, in both modes | same |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl` on the routed database: insertion 422.4 ps at SS, skew 115.0 / 94.5 / 101.5 ps at SS / FF / TT, clock-pin slew 144.6 ps at TT (open) | same |
| Routing | no overflow, M1 to M7 | 174 global-route overflow before repair; detailed routing with no violation after 13 passes | same |
| DRC | the kit's deck finds nothing | 4 rules broken in the sign-off's sample of 154 of 768 windows (V1.M2.EN.2 36,643, M3.S.6 3,644, M2.S.6 786, V1.S.3 11), and 9 database wires missing from the GDS (open) | same |
| Outline | 1.3 by 1, 52% utilization | die 311.3 x 239.5 um, core 303.6 x 233.6 um, utilization 0.518, aspect 1.300 (`checks/utilization.tcl`, passes) | same |
| SLVT share | <= 28% of cells | 26.5% of 120,665 cells (`checks/vt_share.tcl`, passes) | same |
| Static IR drop | <= 3% per rail | not measured: the sign-off's workload run fails on the final netlist (the macro clocks behind the front gate), and power and IR drop rest on it (open) | `runs/2026-12-25-routed.rst` |
| Character-data rate | 32 bytes a cycle | 32.000 | CI bench, commit 34c4aba |
| Known-name rate | 1.0 | 1.072 | same |
| Tag latency | <= 13 cycles | 13 | same |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI sign-off |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches | CI sign-off |
| Planned size | about 50,000 instances, ceiling 100,000 | 110,041 cells synthesized (the sign-off size check passes); 120,665 cells after routing, taps and fill aside (open) | `runs/2026-12-25-routed.rst` |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison (both passed again in the run of a1508e2); scan stitching with seven `clk` chains and one `pclk` chain, whose shift simulation passed on the final netlist; a detailed route with no router violation; the sign-off checks lock, design, bench, coverage, mutants, size, placement, crossings, grid, parasitics and corners on the routed layout.

Open, each with its figure in `signoff/pending`:

- gatesim: from an all-ones start, `irq` is high at the first `pclk` edge of the first APB reset (the register is reset synchronously); on the final netlist, events carry wrong IDs from random starts too, because two macros were clocked behind the front clock gate (fixed in the flow by b0b0f7f, not yet run).
- equiv and rtl: the same two macro clock inputs; rtl also leaves 1,139 RTL registers without a partner in the netlist, so 232 register next states and 14 `m_axis_tkeep` bits are not matched.
- drc: the four rules and the missing GDS wires above.
- electrical: slew over Liberty's 320 ps at 759 pins at SS, worst 566.3 ps in the symbol table.
- power and IR drop: not measured, since the workload fails on the final netlist.
- clock tree: insertion, skew and clock-pin slew over their limits.
- setup: -24.0 ps in `func` on the half-cycle write-data paths from the sweep to the name macros; -4,323.4 ps in `shift` from `rst_n` through the test-mode reset bypass to `s_axis_tready` and `m_axis_tvalid`, against the shift SDC's 5 ns output budget.
- structure: 18 unread APB inputs, which the configuration now lists (not yet run again).
- The sign-off checks clocks, sdc, constrained, exceptions, macros, routing, LVS, goals, faults and record had not reported when the figures were written; `runs/signoff.csv` is written at the end of that run and is not in this commit.

The block is flat: there is no hardened level below `karnali`, so no timing across levels stands in for flat timing.

RTL freeze
----------

The RTL is frozen at commit 34c4aba. Its synthesized netlist has 110,041 cells and 13,364.5 um2 of standard cells (13,963 flops), and the clock tree and repairs brought the standard-cell area to 16,323 um2 beside 20,166 um2 of macros in the run of 50cc62d (16,272 um2 after the tree and 16,529 um2 after global routing in the run of c18d03a). A 1.3 by 1 outline at 52% utilization of 16,323 um2 and the macros gives a core of 302.0 by 232.3 um. On the routed database of a1508e2 the standard cells take 16,565.6 um2 (taps included, fill aside; `checks/utilization.tcl`), for which the same outline gives a core of 303.0 by 233.1 um. The floorplan script, which adds 16% for the tree and repair to the synthesized area with scan, sets a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um. Later RTL changes need a reason from a report, the review table or a failing test.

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

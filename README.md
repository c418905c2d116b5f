Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![karnali after global routing, congested gcells in red](runs/karnali_grt_congestion.png)

The picture is the placed layout after global routing of the run in `runs/2026-12-25-first-routed.rst` (commit c18d03a), drawn by `flow/layout_picture.py` with the global router's congested gcells in red. The overflow sits in each way's channel beside the third row of name macros, where the way's row select and compare logic gather, and beside the tag macros.

Status
------

The design is **not signed off**. The RTL is frozen at commit 34c4aba (see below). The flow's stages run from synthesis through scan stitching, the clock tree, global and detailed routing to fill, extraction and GDS. The latest run (commit c18d03a) went through global routing and repair; its detailed routing ran past the first pass, with 58,195 violations after it, and was not finished in this run, so there is no routed database, no final stage and no sign-off run on a layout yet. `make signoff` has not been run end to end. The flow at HEAD differs from that run by the clock trunk (5e9ffa2) and a placement density of 0.45 (d2c2e1c), which have run through the tree and one global route as trials. Figures below are from the run of c18d03a unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | -30.1 ps (TNS -91.8 ps) at global-route parasitics after repair; +6.9 ps after the tree (placement parasitics) | `runs/2026-12-25-first-routed.rst` |
| Hold at SS and FF | 8 ps uncertainty | -2.8 ps at global-route parasitics after repair (667 hold buffers there, 2,654 after the tree) | same |
| Clock tree | insertion <= 350 ps at SS, skew <= 80 ps, clock-pin slew <= 60 ps at TT | `checks/clock_tree.tcl` on this run's tree with placement parasitics: insertion 400.9 ps at SS, skew 67.7 / 53.2 / 58.6 ps at SS / FF / TT, clock-pin slew 74.3 ps at TT; with global-route parasitics 535.1 ps, 162.2 / 149.2 / 154.8 ps and 85.1 ps. The trunk of 5e9ffa2, made after the run, gives 451.2 ps, 112.7 / 99.3 / 104.0 ps and 85.1 ps with global-route parasitics, and 400.1 ps, 91.0 / 67.8 / 76.0 ps and 67.7 ps on a placement at density 0.45 (d2c2e1c) (open) | same |
| Routing | no overflow, M1 to M7 | 1,201 overflow after five extra global-route iterations, 962 after the repairs; detailed routing not finished (58,195 violations after its first pass) | same |
| Outline | 1.3 by 1, 52% utilization | die 311.3 x 239.5 um, core 303.6 x 233.6 um, utilization 0.517 after global routing (`checks/utilization.tcl`) | same |
| SLVT share | <= 28% of cells | 27.1% after global routing and its repair (`checks/vt_share.tcl`) | same |
| Static IR drop | <= 3% per rail | not run yet | |
| Character-data rate | 32 bytes a cycle | 32.000 | CI bench, commit 34c4aba |
| Known-name rate | 1.0 | 1.072 | same |
| Tag latency | <= 13 cycles | 13 | same |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI sign-off |
| Coverage | 90% of lines and branches | 99.0% of lines, 97.6% of branches | CI sign-off |
| Planned size | about 50,000 instances, ceiling 100,000 | 110,041 cells synthesized; 120,346 cells and 9,819 taps after global routing (open) | `runs/2026-12-25-first-routed.rst` |

Closed: the specification, the interface and the review table; the reference model; the RTL, whose events match the model in all twelve testbench runs and whose workload figures meet their goals; coverage and mutants in CI; the four-state simulation; the reference workload trace and its cycle-exact comparison; scan stitching with seven `clk` chains and one `pclk` chain, checked by a scan shift simulation; the constraints of both modes; the crossings, which the sign-off check passed on an earlier run's tree.

Open: routing congestion beside the compare logic of each way (in trials after the run, placing at 0.45 in place of 0.60 cut one global route's overflow after the tree from 1,167 to 167, and the flow now places at 0.45), a finished detailed route, clock insertion, skew and clock-pin slew, setup and hold on a routed database, the cell count against the plan, the whole sign-off on a routed database (IR drop, DRC and LVS among it), and everything listed in `signoff/pending`.

The block is flat: there is no hardened level below `karnali`, so no timing across levels stands in for flat timing.

RTL freeze
----------

The RTL is frozen at commit 34c4aba. Its synthesized netlist has 110,041 cells and 13,364.5 um2 of standard cells (13,963 flops), and the clock tree and repairs brought the standard-cell area to 16,323 um2 beside 20,166 um2 of macros in the run of 50cc62d (16,272 um2 after the tree and 16,529 um2 after global routing in the run of c18d03a). A 1.3 by 1 outline at 52% utilization of 16,323 um2 and the macros gives a core of 302.0 by 232.3 um. The floorplan script, which adds 16% for the tree and repair to the synthesized area with scan, sets a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um. Later RTL changes need a reason from a report, the review table or a failing test.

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

Karnali-XP
==========

Karnali-XP is the XML tokenizer and well-formedness checker of an XML-offload chip, one engine per 200 Gb/s port. Bytes arrive on a 256-bit AXI4-Stream, every byte is classified, every name is interned in an SRAM symbol table, tag nesting, attribute uniqueness and namespace scope are checked, and 64-bit events leave on a 128-bit AXI4-Stream. Configuration and error status sit on APB. The block is hardened flat as `karnali` on ASAP7 at 800 MHz, with 17 fakeram macros (three ways of the symbol table).

![Placed karnali](runs/karnali_placed.png)

The picture is the CI's global placement of the run in `runs/2026-12-24-first-placement.rst`.

Status
------

The design is **not signed off**. This revision holds the specification, the reference model, the full RTL, the top-level testbench, the constraints of both modes and the flow through placement. Clock tree, routing, GDS and the full sign-off come next.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1250 ps, slack >= 0 | -894 ps worst slack at global placement, before any repair | `runs/2026-12-24-first-placement.rst` |
| Timing at placement (trial target) | worst slack >= -62 ps | -9.5 ps worst, -195.5 ps total, after repair (`make place`, 54 failing endpoints) | same |
| Hold at SS and FF | 8 ps uncertainty | not measured, no clock tree yet | |
| Port budgets, exceptions, constraints | lock limits | early sign-off passes lock, placement, exceptions, constrained, sdc | same |
| Clock tree | insertion <= 350 ps, skew <= 80 ps | not built yet | |
| Outline | 1.3 by 1, 52% utilization | die 306.8 x 236.0 um, aspect 1.30; 49.2% before repair | same |
| Routing layers | signals on M1 to M7 | set in the flow, not routed yet | |
| SLVT share | <= 28% of cells | 32.1% of the synthesized cells (open) | `runs/2026-12-24-trial-synthesis.rst` |
| Static IR drop | <= 3% per rail | not run | |
| Character-data rate | 32 bytes a cycle | 32.000 | `runs/2026-12-24-first-bench.rst` |
| Known-name rate | 1.0 | 0.817 (open) | same |
| Tag latency | <= 13 cycles | 16 (open) | same |
| Planned size | about 50,000 instances, ceiling 100,000 | 101,269 cells synthesized with three ways | `runs/2026-12-24-trial-synthesis.rst` |

Closed: the specification, the interface and the review table; the reference model; the RTL of every unit, whose events match the model in all twelve testbench runs; the constraints of both modes; the floorplan, power grid, scan replacement and a legal placement that the floorplan check and the early sign-off accept. Open: the two throughput figures (the checker takes two cycles for some tokens), the last 9.5 ps of setup at placement, the SLVT share, and everything from the clock tree on.

Figures come from commit 64c08fc (RTL and flow) unless a row names another run. What is open is listed in `signoff/pending` with its figure and cause.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `doc/` | `spec.rst` (the plan: pipeline, symbol table, checker, clocks, floorplan, budgets), `interface.rst` (ports, events, registers, resets, flush), `design_review.rst` (review findings and the tests that cover them) |
| `model/` | Python reference model: bytes in, events out, every ID |
| `rtl/` | SystemVerilog, one module per file, top `karnali` |
| `tb/` | Top-level testbench, its vector generator and the generated vectors, macro and clock-gate simulation models |
| `checks/` | Four-state simulation and the workload trace, with their benches and scripts |
| `tests/` | Test documents (`cases/`), unit benches (`unit/`), flow fault tests (`flow/`), fault tests of the checks (`checks/`), the reference trace (`trace/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: floorplan, power grid, scan replacement, placement, checks |
| `signoff/` | Sign-off configurations, the locked limits, the pending list |
| `runs/` | Table of runs, a record of each run that decided something, and the layout picture |

Tools
-----

The project needs the installed `signoff` command, which is the project's sign-off, and the tools of the machine: OpenROAD-flow-scripts under `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3 and KLayout's Python module (`$PYTHON_EXE`). Nothing is downloaded.

Commands
--------

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make sim` | All twelve testbench runs on the RTL (`tb/run.sh`) |
| `make units` | The unit benches under `tests/unit/` |
| `make four-state` | The RTL in Icarus after minimum-length resets, with every control output checked for X and Z each cycle (`checks/four_state.sh`) |
| `make trace-record` | Records `tests/trace/workload.trace` from committed sources whose workload run passes |
| `make trace-compare` | Reruns the workload and compares its accept and event cycles with that reference |
| `make coverage` | The sign-off coverage check alone, under `build/signoff/coverage/` |
| `make test-checks` | Plants a fault for each of the checks above and expects it to fail (`tests/checks/`) |
| `make place` | Synthesis, floorplan, power grid, scan replacement and placement under `build/flow/` |
| `make check-floorplan` | Holds the placed database to the floorplan and scan targets |
| `make test-flow` | Plants faults in copies and expects the flow's checks to stop on each |

Every stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

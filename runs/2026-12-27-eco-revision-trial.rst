Trial of the ECO revision stage on the layout of 6179628
========================================================

The ECO revision ``karnali_eco`` is laid out by its own stage, ``make eco-revision`` (``flow/eco_revision.sh``), on the base's final layout. Its first session (``flow/eco_revision.tcl``) ran on the final layout of the run of 6179628, the signed-off layout of the RTL before 8b5dccc, with the stage of 43978c1 and the revision's synthesis (``make synth-eco``: 108,209 cells, 13,979 flops, 8.8 minutes). That layout lacks the refused declaration of review row E1, so its patch is not the one that the final base will need: the trial shows the stage at work, not the revision's figures. The session stops after the incremental global route; the detailed route and the final step did not run, since the machine's memory was held for the clean-checkout run's detailed router.

The session took 13.0 minutes on four cores, with a peak of 5.8 GB. The fast corner reads the SPEF reduced to pi models: with both corners in full and the global router's grid, an earlier trial reached 6.0 GB before the global route.

Registers and patch
-------------------

``flow/eco_patch.py`` flattens the base's synthesis, the revision's and the layout's netlist with Yosys, simulates all three from the same register states, ports and macro outputs, and proves the rest equal with ABC's ``cec``. Three next-state functions changed, and no register was added or removed::

    changed: u_apb/u_registers/apb_prdata[0] D, cone of 60 cells in the revision
    changed: u_check/u_front/op_errors[13] D, cone of 2193 cells in the revision
    changed: u_check/u_front/op_v_ok D, cone of 1857 cells in the revision

``apb_prdata[0]`` is the ID register's bit that reads 0x4B580101 in the revision; the two checker registers take the reserved-prefix terms, and ``op_v_ok`` on this layout the refused declaration of E1 too.

The three cones hold 4,110 cells of the revision, some shared. The patch copies a gate only where no net of the layout has its function: 166 nets of the layout were reused, each proved equal by ABC, and 116 gates were copied (96 in the checker's front end and 20 in the APB registers; 73 RVT, 32 SLVT and 11 LVT). Another 33 nets matched on every simulated pattern but were refused by ABC, and their gates were copied instead. Three pins were rewired: the D pins of ``apb_prdata[0]`` and ``op_errors[13]``, and the input of the synthesis buffer in front of ``op_v_ok``'s D, which serves it alone. Eleven gates that drove nothing afterwards were swept (7 in the APB registers, 4 in the front end).

The synthesis record (ECO revision: synthesis against the base, section The ECO's size) estimates the change at about 20 gates, built on the base's D-input nets of the neighbouring registers. The patch copies five times that, since it follows the revision's own mapping of the front end down to the first nets that the layout has. On the 4,096 simulated patterns, the old and new next states of ``op_v_ok`` and ``op_errors[13]`` are equal on every pattern, because a reserved prefix is rare among random IDs, so the simulation cannot find a net that joins the old function to the new one. A patch of that kind would need the proofs' counterexamples added to the patterns.

The patched netlist was then compared with the revision's synthesis: all 17,542 next-state points (register and macro inputs, and output ports other than ``scan_out``) are equal, proved by ABC.

Placement and routing
---------------------

The new gates start at the middle of the placed cells on their nets and were legalized with every other cell locked: the front end's 96 lie within x 204.6 to 261.3 um and y 156.1 to 209.5 um, inside the front end's box (x 179.0 to 294.1, y 36.5 to 213.0), and the APB registers' 20 within x 166.3 to 291.4 and y 3.0 to 26.5 um. No base cell moved or changed size. The stage destroyed the wires of 328 nets (new nets among them), and the incremental global route took 0.1 minutes.

The clock nets above the leaves have the same wire before and after, since only nets whose pins changed are routed again: M2 37.6, M3 139.2, M4 748.8, M5 852.0, M6 3,399.9 and M7 3,191.7 um.

The second session (``flow/eco_revision_route.tcl``) ran on the trial's DEF and guides with the detailed route left out: it held the 143 clock nets above the leaves as special nets, found guides on all 116 new nets, released the held nets with the same wire by layer, and peaked at 1.8 GB before the route.

Timing
------

At the slow corner, on the base's extracted wires, with the changed nets estimated from the global route afterwards:

========================================== ============ ==================
Figure                                     Base         After global route
========================================== ============ ==================
Worst setup slack, SS                      +1.3 ps      +1.3 ps
TNS, SS                                    0.0          0.0
Through the namespace scope's accept, SS   +32.1 ps     +31.9 ps
Worst hold slack (fast corner reduced)     +0.7 ps      +0.7 ps
Clock clk, latest and spread at SS         322.0, 53.5  322.0, 53.5
Clock pclk, latest and spread at SS        106.6, 9.0   106.6, 9.0
========================================== ============ ==================

The worst path through ``u_check/accept`` is unchanged, from ``u_check/u_scope/bindings_full`` to ``u_check/event_valid[1]``; the namespace recurrence had 534.8 ps before. Through the rewired pins, where the copied gates of the synthesis' own sizes lengthen the front end's two paths:

======================================== ======================== ========================
Pin                                      Base, setup and hold     After global route
======================================== ======================== ========================
``op_v_ok``, input of its D buffer       +128.3 ps, +73.8 ps      +17.8 ps, +34.0 ps
``op_errors[13]``, D                     +214.1 ps, +64.0 ps      +29.0 ps, +72.5 ps
``apb_prdata[0]``, D (``pclk``)          +9,627.7 ps, +27.0 ps    +9,663.1 ps, +34.5 ps
======================================== ======================== ========================

The base's figures come from a later run of the same session on the same layout, whose global route was stopped.

Scan chains
-----------

``checks/scan_chains.py`` traced the patched netlist: 13,975 of 13,975 scan flops on the eight chains, 1,964 on each ``clk`` chain and 227 on the ``pclk`` chain, as in the base. The shift simulation was not run.

A second trial added a register to the revision's netlist, fed from ``op_v_ok``'s next state and gating it. The stage hung the new flop on ``clknet_leaf_137_clk_regs``, the leaf of ``op_v_ok``, and put it in the chain after ``op_v_ok``; the patched netlist equalled that netlist, and the trace found 13,976 flops, with 1,965 on chain 4, which now inverts. Its own AND in front of ``op_v_ok`` left that path at -16.0 ps. With the nearest leaf taken among the neighbours' leaves, a third run hung it on ``clknet_leaf_187_clk_regs`` and in the same chain place; that run was stopped during the netlist compare, when the clean-checkout run's detailed router left too little memory beside it.

Sign-off's frozen check
-----------------------

On a filled copy of the trial's database, ``signoff run`` with the revision's frozen table (start: the final layout of 6179628) passed clock tree, ports, pins, pin order, outline and placement, with the eleven swept gates under except, and the goal: ``cells_added=116 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=223 eco_cells=116`` (at most 250). New gates are no change to the frozen placement, and an except name that matches no change fails the check.

Not run
-------

The detailed route with the held clock nets, the final step (fill, extraction, views, GDS), the project's own checks and the sign-off on a finished revision have not run. Antennas are checked after the detailed route but not repaired.

Clock tree for the falling edge
===============================

The ECO run (``2026-12-27-eco-route.rst``, flow of e128cb2) passed the sign-off command, but the project's clock-tree check (``checks/clock_tree.tcl``) missed two limits at the slow corner::

    func  clk   slow    insertion 375.9 ps (limit 350), skew 81.6 ps (limit 80)

This record gives the diagnosis on that run's final database, the changes to the clock-tree stage (``flow/cts.tcl``) and to the SLVT recovery (``flow/vt_swap.tcl``) that followed, and the run of those changes from a clean checkout.

Diagnosis
---------

The figures below are from an openroad session on the ECO run's ``8_final.odb`` with its SPEF, the slow-corner Liberty files only, the ``func`` SDC (derates included) and propagated clocks, the way the check times a corner. ``clk`` reaches 13,767 clock pins, of which 1,005 are falling-edge registers (``SDFLx1``): the registers that drive the macros' inputs.

- **The falling edge trails the rising one.** The tree is built of non-inverting buffers, and at the slow corner each passes the falling edge a few ps later than the rising one. Along the path to the latest sink, ``u_symtab/gen_way[2].u_tag/macro_addr[0]``, the falling edge trails by 2.5 ps after the port buffer and by 30.8 ps at the leaf. That register's rising edge arrives at 345.1 ps and its falling edge 375.9 ps after the source's falling edge. The builder balances the rising edge only, so 305 falling-edge registers were over 350 ps.
- **A balancing delay in the trunk.** The builder put a 35 ps ``BUFx24`` (``delaybuf_0_clk``, CTS-0036 "inserted 1 delay buffers") in the trunk of the register tree, so that it arrives with the branch behind the front clock gate, whose gate was LVT.
- **Clock buffers in LVT.** The SLVT recovery before global routing (``swap_slack_vt``) swaps the SLVT cells with the most setup slack to LVT. A clock buffer's pins carry the slack of the paths that it clocks, so 198 of the tree's buffers went to LVT. The branch under ``clkbuf_6_32_0_clk_regs`` became the latest rising branch, 360.5 ps at ``u_apb/u_monitor``.
- **Leaf parents far from their leaves.** The builder puts a leaf's parent at the branch point. ``clkbuf_6_5_0_clk_regs`` reaches leaves about 50 um away, with 34 ps of wire delay and a slew of 106 ps at their inputs; it clocks the latest sink.

Changes
-------

Each change was judged on the ECO run's ``7_3_eco.odb`` with placement estimates at the slow corner (latest sink 371.2 ps there, against 375.8 ps with the extracted SPEF):

=================================================================== ================ ============
Change                                                              Latest sink, ps  Skew, ps
=================================================================== ================ ============
none                                                                371.2            68.3
clock buffers back to SLVT                                          371.2 (latest    68.3
                                                                    rising 345.9)
and without the balancing delay buffer                              349.7            65.6
and a copy of each leaf parent for its loads beyond 30 um           346.7            62.6
and the front clock gate in SLVT                                    343.6            59.5
=================================================================== ================ ============

The stage then changed in these ways (commits 9902b1e, b71cf22 and e3e8b34):

- Clock gates take the tree's SLVT before the tree is built.
- A balancing delay buffer that the builder puts in the trunk is taken out. With the clock gate in SLVT, the builder put in none on the fifth run's placement.
- A leaf's parent whose loads lie beyond 30 um gets a copy on its input net at those loads' centroid, and they move to it.
- Falling-edge registers whose falling edge comes later than 335 ps (placement estimates) move to the leaf of their own root within 40 um whose falling edge, with 0.3 ps a um of distance, comes at least 10 ps ahead of that target, among leaves with fewer than 24 loads. The tree is timed again after each pass. When none can move, those left get a leaf of their own beside their leaf's parent, on the parent's input net, so that their edge passes one buffer less.
- ``swap_slack_vt`` leaves every cell that drives a clock net alone.

Trials of the last step on the fifth run's placement, with placement estimates at the slow corner:

- Moves alone, with each register's current leaf as the bar, piled registers onto one late sibling (``clkbuf_leaf_56``), which then arrived at 373.5 ps.
- With the 10 ps margin under the target, 135 registers moved and the latest falling edge stayed at 354.2 ps: 84 registers had no earlier leaf within 40 um, all of way 0's tag macro and its neighbours.
- Leaves of their own at those registers, driven from the net above their leaf's parent, hung long wires on the level-4 nets, and registers that had met the target on other leaves of those nets then arrived at up to 352.1 ps.
- Leaves of their own beside the leaf's parent add only a short wire to the net above. With them, and with the copies legalized before the timing (the legalizer had moved one copy by 18 um), the latest falling edge was 340.0 ps, the latest sink a macro at 341.8 ps, and the skew 55.9 ps.

The run
-------

The run started from an empty build folder, by ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a clean worktree. The first start (9902b1e, then b71cf22) was stopped in the clock-tree stage, once the trials above had changed it; the second, at e3e8b34, reused the stages up to placement, whose inputs had not changed.

Clock tree stage (``6_cts.log``, 25.2 minutes)::

    clock buffers in series taken out: clkbuf_regs_0_clk, clkbuf_0_clk
    balancing delay buffers taken out:
    leaf parents copied for far loads: 19
    falling-edge registers, pass 1: 247 over the target, 141 moved to earlier leaves
    falling-edge registers, pass 2: 102 over the target, 0 moved to earlier leaves
    falling-edge registers, pass 3: 66 over the target, 1 moved to earlier leaves
    falling-edge registers, pass 4: 65 over the target, 0 moved to earlier leaves
    falling-edge registers, pass 5: 40 over the target, 8 moved to earlier leaves
    falling-edge registers, pass 6: 32 over the target, 0 moved to earlier leaves
    falling-edge registers moved to earlier leaves: 150; on 13 leaves of their own: 151; left where they were: 16; over the target after the last pass: 32
    worst slack max 5.5
    worst slack min 10.0

The 32 registers over the target after the last pass were between 335 and 340 ps. Timed with placement estimates at the slow corner, the tree's latest sink was 341.8 ps (way 0's first name macro) and the skew 55.9 ps. Timing repair inserted 2,906 hold buffers (2,725 in the fifth run).

Global route (``7_1_grt.log``, 49.5 minutes)::

    SLVT share 31.2% before, 22488 candidates over 250 ps, 5630 swapped to LVT, 26.5% after
    Total          9247462       2555445           27.63%             1 /  0 /  6
    worst slack max -35.3
    worst slack min -16.5
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 7.2
    worst slack min -3.8

The first route left 6 overflows, all on M4, and read setup -35.3 ps and hold -16.5 ps on global-route parasitics; after repair they read +7.2 ps and -3.8 ps (the fifth run: 7 overflows, then +6.8 ps and +9.8 ps). Hold repair did not reach its margin everywhere; the ECO stages after detailed routing repair hold on the extracted wires.

Detailed route (``7_2_route.log``, 152.4 minutes for the stage, 140.7 of them in the router, at a peak of 45.7 GB)::

    [INFO DRT-0199]   Number of violations = 42285.
    [INFO DRT-0199]   Number of violations = 9099.
    [INFO DRT-0199]   Number of violations = 7647.
    [INFO DRT-0199]   Number of violations = 819.
    ...
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO ANT-0002] Found 0 net violations.

The fifth run's router found 42,291, 8,876 and 7,721 in its first passes and ended at 0. This one ended its 16 passes with 2 shorts on M2 in the symbol table (``7_2_route_drc.rpt``), where the fifth run had none. The ECO route stage (``7_4_eco_route``) runs the detailed router over the whole design again, which gets the chance to clear them; the sign-off's routing and drc checks judge what is left.

The run goes on through the ECO stages, the final stage, the sign-off and the project's own checks in its own build folder.

Clock-tree check on the routed database
---------------------------------------

``make check-clock-tree`` ran on the routed database (``7_2_route.odb``) with the SPEF that ``7_3_eco`` extracted from it; the flavor swaps of ``7_3_eco`` leave the tree alone. Its session for ``func`` at the slow corner printed::

    CLOCK clk 13767 1005 3560 17 0 377.53 323.23 83.23 49.15 u_symtab/gen_way[2].u_name/macro_wdata[224]$_DFF_N_/CLK u_check/u_queue/entries[0][53]$_DFFE_PP_/CLK ...

That is insertion 377.5 ps against 350 and skew 83.2 ps against 80, at a falling-edge register of way 2's name macros: **the changes did not close the check**, and the extracted wires read 35.7 ps later than the placement estimates of the clock-tree stage (341.8 ps), where on the ECO run's database they read 4.6 ps later. Where the difference lies has not been traced yet. The stage estimates clock wires on M5, while leaf nets route on the lower layers, and the falling-edge registers that moved to leaves up to 40 um away made some leaf nets longer; whether those are the wires that the estimate misses is a guess that the next step must check on the extracted wires, path by path. The next change to the tree has to be judged on extracted wires. The sessions that had ended when this record was written read, for ``clk``: ``func`` at the fast corner 281.3 ps with a skew of 71.3 ps, at the typical corner 313.6 ps with 74.3 ps, and ``shift`` at the slow corner 377.5 ps with 83.2 ps, the same as ``func``. The clock-pin slew was 47.8 to 49.5 ps (limit 60 at typical). The ``shift`` sessions at the fast and typical corners had not ended.

Not run
-------

- The clock-tree check has run on the routed database at the slow corner in ``func`` only (above), not yet on a final layout of this flow.
- Neither the sign-off nor the project's other checks have run on this flow.

Follow-up
---------

The difference was traced afterwards to the extraction, which puts a long clock wire's capacitance at one end of its resistor. The run went on with the clock nets above the leaves routed again on M6 and M7 in the repair ECO stage, and passed the clock-tree check (``2026-12-27-clock-wires.rst``).

One-commit run
==============

This run is to sign ``karnali`` off from one commit: ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a fresh clone laid beside the project's checkout, so that the sign-off judges ``lock`` against the locked limits, with an empty build folder under ``/var/cache``. It carries the fix of review row E1 (8b5dccc) and the flow changes of ``2026-12-27-closure-causes.rst``.

Starts
------

The first start, at cb5f160, was stopped during placement, because that commit held every path through the namespace scope's accept to the period less 125 ps in the repairs, and on the placement of 6179628 the tree stage's setup repair then spent all its moves on those paths (``2026-12-27-closure-causes.rst``). The run started again at c16c444, without that reserve, from an empty build folder.

Stages
------

Each stage's time and the largest resident set of its processes, as ``flow/stage.py`` recorded them (``build/flow/times.txt``):

============== ========= ============
Stage          Minutes   Peak memory
============== ========= ============
1_synth        9.4       0.6 GiB
2_floorplan    0.2       0.3 GiB
3_pdn          3.2       2.1 GiB
4_scan         0.2       0.5 GiB
5_place        20.2      2.0 GiB
6_cts          20.5      3.0 GiB
7_1_grt        32.1      5.5 GiB
============== ========= ============

Synthesis gave 107,938 cells besides the macros (13,979 flops), against 108,125 at 5e86020. Placement ended with +1.1 ps of setup on placement estimates, the tree stage with +7.2 ps of setup and +10.0 ps of hold, and global routing with no overflow after its first pass and -3.3 ps of setup and +9.7 ps of hold on global-route estimates.

Clock tree
----------

The latest and earliest clock pins of ``clk`` at the slow corner:

================================================ ============ ============== ========
Estimate                                          Latest pin   Earliest pin   Spread
================================================ ============ ============== ========
tree stage (placement, M6 and M7 at 1.5 R)        346.8 ps     297.6 ps       49.2 ps
global route (``estimate_parasitics -global_routing``) 353.5 ps 293.5 ps     60.0 ps
================================================ ============ ============== ========

The latest pin is a binding register of the namespace scope (``u_check/u_scope/uri[15][4]`` and ``uri[12][5]``), at the die's south-east corner, which the trunk reaches by way of the die's centre. On the global-route database, the tree stage's own estimate gives 346.8 ps, so global routing's layer-by-layer estimate of the same tree is 6.7 ps later, mostly on the leaf nets, which global routing puts on M2 and M3 where the tree stage estimates them at M5's values. The extraction adds the lumped wires to the global-route figure, so this tree is expected to read over the 350 ps limit after routing.

Tree trials on this run's placement
-----------------------------------

The routing stage started after global routing, and was stopped while we tried the tree stage again on this run's ``5_place.odb`` with one setting changed at a time (scratch copies of ``flow/cts.tcl``, the tree-stage estimate before repair, slow corner):

============================================================== ============ ========
Tree stage variant                                              Latest pin   Spread
============================================================== ============ ========
as committed                                                    346.8 ps     49.2 ps
series buffers taken out up to 40 um apart, in place of 10 um   346.8 ps     49.2 ps
without ``-balance_levels``                                     346.8 ps     49.2 ps
clusters of 30 sinks within 50 um, in place of 20 within 40     351.6 ps     69.2 ps
falling-edge target 345 ps, in place of 335 ps                  345.2 ps     47.4 ps
buffers BUFx16f and BUFx24, in place of BUFx12 and BUFx16f      370.3 ps     59.1 ps
buffers BUFx24 alone                                            370.3 ps     59.1 ps
the builder's wire buffer on the port's net taken out           361.1 ps     56.5 ps
============================================================== ============ ========

None of them brought the latest pin down by more than 1.6 ps. With the realistic estimate, 900 of the 1,005 falling-edge registers arrive later than the tree stage's falling-edge target of 335 ps, which was set when the estimate read about 20 ps low, and 979 of them move to leaves of their own one level up. With a target of 345 ps only 288 move, yet the latest rising-edge pin stays at 345 ps, so the tree itself reaches the south-east corner that late. On the placement of 6179628 the same stage gave 334.1 ps, so the placement of this netlist alone moved the tree by 12.7 ps. The tree needs a structural change, such as a trunk that reaches the south-east corner without passing the centre, with room below the limit, and that belongs to the next start from the tree stage.

Resumed
-------

The run went on from the routing stage at c16c444 with no input changed (every earlier stamp held). The next session resumed it once more, still at c16c444, in the middle of ``7_2_route``: the stage started again from its beginning, since a stage that is stopped leaves no stamp. The checkout then moved to 2880042, which adds the revision's stages to ``make signoff`` and changes no input of the base's stages (``flow/*.tcl``, ``flow/settings.tcl``, ``constraints/`` and ``rtl/`` are the same as at c16c444), and the routing stage finished under it.

============== ========= ============
Stage          Minutes   Peak memory
============== ========= ============
7_2_route      148.7     41.7 GiB
7_3_eco        17.7      8.2 GiB
============== ========= ============

The detailed router ended with one violation (an M3 spacing marker between ``u_symtab/name_rdata[1708]`` and VDD), which the repair stage's route takes up. On the routed wires it put 7,743 um of the clock nets above the leaves on M6 and M7 and 983 um below M6, and kept the leaves on M2 and M3 (19,105 of 20,419 um). The flavor-swap stage extracted the layout and found setup at -33.3 ps, TNS -350.7 ps and hold at -9.1 ps at the slow corner; its 40 swaps to faster flavors brought setup to -0.8 ps, with SLVT at 26.49% of the cells.

Clock tree on the routed wires
------------------------------

The repair stage's first report, on the extracted wires of ``7_3_eco``:

======================================== ============ ============== ========
Estimate                                  Latest pin   Earliest pin   Spread
======================================== ============ ============== ========
tree stage (placement, M6 and M7 at 1.5 R) 346.8 ps     297.6 ps       49.2 ps
global route                              353.5 ps     293.5 ps       60.0 ps
extracted, after ``7_2_route``            350.8 ps     287.4 ps       63.4 ps
======================================== ============ ============== ========

The extraction confirmed the miss by 0.8 ps. The latest pins were not the binding registers at the south-east corner that global routing had shown, but registers of the extractor (``u_extract/above[*]``), falling-edge input registers of a tag macro and three macros, all below one copy of a leaf parent (``clkbuf_clone_0``) at the die's west side, behind ``clkbuf_5_2_0_clk_regs``. The tree stage's estimate was 4.0 ps early against the extraction, inside the 10 ps that the cause asked for.

Repair stage: late clock pins
-----------------------------

Since the tree stage cannot be run again without routing the whole design again, the repair stage (``flow/eco_route.tcl``) now gives each clock pin later than 342 ps at SS a leaf of its own on its leaf parent's input net, one buffer higher, and routes the changed clock nets with the repair's nets. The rule took six starts of ``7_4_eco_route`` on the same ``7_3_eco`` database; the first five were stopped at their clock report:

=========================================================================== ============================
Start and change                                                            Clock report before repair
=========================================================================== ============================
1: rising-edge registers only, new leaf at the registers' centre (1d1c83d)   106 pins moved; three macros left late; the estimate put a macro at 373.0 ps
2: every register and macro by its own edge (7a2e15b, 1e493d0)              123 pins moved; 369.9 ps at a falling-edge register that ``insert_buffer`` had put a buffer *lower* (one load pin, RSZ-0069)
3: a pin alone takes its leaf's nearest other pin along (59a194d)           355.1 ps at falling-edge registers whose leaf the tree stage had already raised
4: each new leaf stands where its pins' old leaves stood (9efa916)          357.4 ps at the same registers
5: pins on leaves that the tree stage raised stay (ba5d530)                 354.8 ps at those registers, behind the net that took the new leaves
6: drivers of the nets that take new leaves become BUFx24 (f05a012)         358.3 ps at the same registers
=========================================================================== ============================

The figures after the edits are estimates: every net that the edits touch loses its extracted parasitics and is estimated from placement. The net above the first late group, ``clknet_5_2_0_clk_regs``, took 13.8 ps extracted and 29.4 ps estimated at M6 and M7 with 1.5 times the resistance, so the changed nets are now estimated without the added resistance, and the pins below them still read several ps late.
The sixth start went on through its route (121 new cells, of them 8 new leaves for 110 pins, 9 cells resized, 264 nets routed again; the detailed route took 51.5 minutes and left the M3 marker of ``7_2_route`` in place) and extracted the result:

============================================= ============ ============== ======== ========= ======
``7_4_eco_route``, slow corner                 Latest pin   Earliest pin   Spread   Setup     Hold
============================================= ============ ============== ======== ========= ======
before (``7_3_eco``'s extraction)              350.8 ps     287.4 ps       63.4 ps  -0.8 ps   -9.1 ps
after the route, extracted                     367.2 ps     287.0 ps       80.2 ps  -9.5 ps   +0.4 ps
============================================= ============ ============== ======== ========= ======

The moved pins came out as planned: ``u_extract/above[6]`` went from 350.8 to 326.6 ps. The pins that stayed on the same net did not. ``clknet_5_2_0_clk_regs`` runs about 65 um north-west from its driver at (103.1, 97.5) to a cluster of leaves at about (58, 117). Four of the new leaves joined that cluster, and the net's wire delay to the tree stage's falling-edge leaf ``clkbuf_fall_54`` rose from 13.6 to 26.3 ps. The driver, now BUFx24 with ten loads, went from 26.8 to 31.6 ps, and the leaf from 29.2 to 36.1 ps on the slower edge. The 21 falling-edge input registers of a tag macro behind it went from 343.2 to 367.2 ps. A new leaf on a net above takes one buffer off its own pins, but it loads that net where the net is already longest, so every other branch there comes later. The rule therefore came out of the repair stage again (``flow/eco_route.tcl`` is as at c16c444), and the extracted figures of this start stand only as the record of the trial.

Where this leaves the run
-------------------------

* Stages 1 to ``7_3_eco`` stand. Their inputs are those of c16c444, and every later commit leaves them alone.
* ``7_4_eco_route`` must run again from the stage as at c16c444, so the clock is expected at about 350.8 ps again, 0.8 ps over the limit. The flavor-swap stage then routes the nets that the router left in violation (``flow/drc_route.tcl``, new and not yet run).
* Closing the clock with margin needs a change at its cause, the tree stage. Upsizing only the leaves of the late pins keeps each net's wires and extracted load, and would gain about 4 ps a leaf at most. The sibling branches show that an added load at the end of a long upper net costs more than a buffer saves.
* Not run on this layout: the sign-off, the views and the ECO revision's stage. The own checks on the RTL passed in the same clone at 59a194d (RTL as at c16c444): four-state (no unknown control output) and the trace comparison (4,571 lines equal).

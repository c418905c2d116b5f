Clock wires on M6 and M7
========================

The run of e3e8b34 (``2026-12-27-falling-edge-tree.rst``) read 377.5 ps of insertion and 83.2 ps of skew at the slow corner on its routed database, where its clock-tree stage had estimated 341.8 ps and 55.9 ps. This record traces that difference, gives the change to the repair ECO stage (``flow/eco_route.tcl``, commits 923a882 and 6179628) that followed, and the run of that stage on the same routed database.

Where the 36 ps went
--------------------

We timed ``7_2_route.odb`` twice at the slow corner with the ``func`` SDC and propagated clocks: once with placement estimates (clock wires at M5's values, as the tree stage has them), and once with the SPEF that ``7_3_eco`` extracted. The estimates gave the same 341.8 ps as the tree stage, so nothing after the tree moved the clock. The extracted wires gave 377.5 ps. Every sink was later, by 12.5 ps on average and by up to 45.9 ps.

The cell delays hardly differ. The wire delays of a few long nets do, and the worst is the net of ``clkbuf_4_8_0_clk_regs``. It carries nine buffer loads (four level-6 buffers, three leaf-parent copies and two falling-edge leaves) on 147 um of M5 and M6, and the latest sinks all lie below it:

=============================================== =========== ==========
Wire delay at the slow corner                    Estimated   Extracted
=============================================== =========== ==========
``clkbuf_port7828`` to ``wire7827`` (trunk)      19.3 ps     26.4 ps
``clkbuf_4_8_0_clk_regs`` to ``clkbuf_clone_10`` 14.3 ps     34.3 ps
``clkbuf_4_2_0_clk_regs`` to ``clkbuf_6_8_0``    12.2 ps     24.7 ps
=============================================== =========== ==========

The two views agree on the wire capacitance of that net (24.1 fF estimated, 24.8 fF extracted) and on its resistance per um (22 ohm/um extracted, 19.3 for M5 in the estimate). They differ in where the capacitance sits. The extraction gives each straight wire one resistor and puts the wire's capacitance at one end of it. On the trunk, one M5 wire of 93 um is a single 1,795 ohm resistor with 16.1 fF beyond it, so its Elmore delay is 33.6 ps, close to the whole R times C, where a distributed wire has half of that. The sign-off command extracts with the same rules and the same tool, so its timing carries the same figures, and the tree has to be built for them.

Lower resistance helps in both views. M6 and M7 have 11.9 and 12.5 ohm/um against 19.3 and 20.3 for M5 and M4, and global routing left M6 at 23% and M7 at 10% of their capacity. With the placement estimates and every clock wire at M7's values, the latest sink came to 306.9 ps and the earliest to 263.0 ps.

Change
------

The repair ECO stage now routes the clock nets above the leaves again on M6 and M7. These are the 143 clock nets whose loads are all clock buffers or clock gates, apart from the port's own net. Until they are routed, the stage estimates them at the mean of M6 and M7, so that its setup and hold repair sees the new arrivals. It reports the latest and earliest clock pin before, with those estimates, and on its own extraction afterwards.

The incremental global route keeps the old route of a net whose pins have not moved, even with its wire taken off. A first try that only connected one pin again left ``clknet_4_8_0_clk_regs`` with 119.7 um of M5 in its guides. Each of these nets is therefore made anew under its own name, and its guides then ran 73.5 um on M6 and 104.9 um on M7, with only the stacks at its pins below.

Run
---

The stage ran on the routed database of e3e8b34 (the clean-checkout run, resumed at 6179628, whose stamps held every earlier stage). ``7_3_eco`` first read::

    ECO before: setup -43.0 ps, TNS -119.4 ps, hold -6.0 ps, SLVT 26.58%
    ECO after setup swaps: setup -17.6 ps, TNS -23.2 ps, hold -6.0 ps, SLVT 26.58%

The repair stage (``7_4_eco_route.log``)::

    ECO route before: clock clk latest 377.5 ps at u_symtab/gen_way[2].u_name/macro_wdata[224]$_DFF_N_/CLK, earliest 294.3 ps ..., spread 83.2 ps
    ECO route: 143 clock nets above the leaves to route again on M6-M7
    ECO route with the clock nets above the leaves estimated: setup 0.8 ps, TNS 0.0 ps, hold 2.8 ps, 34 slew pins over the limit
    ECO route with the clock nets above the leaves estimated: clock clk latest 303.1 ps at u_extract/fold_carry[174]$_DFFE_PP_/CLK, earliest 256.7 ps ..., spread 46.4 ps
    ECO route after hold repair: setup 2.7 ps, TNS 0.0 ps, hold 4.2 ps, 0 slew pins over the limit
    ECO route: 18 new cells, 7 resized, 205 nets to route again, 143 of them clock nets above the leaves
    [INFO DRT-0199]   Number of violations = 1671.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 31.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: clock nets above the leaves, um of wire by layer: M2 37.6, M3 139.2, M4 748.8, M5 852.0, M6 3399.9, M7 3191.7
    ECO route after: setup -2.2 ps, TNS -2.2 ps, hold 0.7 ps, 0 slew pins over the limit
    ECO route after: clock clk latest 322.0 ps at u_extract/window_length[0]$_DFF_P_/CLK, earliest 268.5 ps at u_check/u_front/op_l_text[0]$_DFFE_PP_/CLK, spread 53.5 ps

The detailed router took 61.2 minutes and left no violation, so the two shorts on M2 that the routing stage had left are gone too. On its own extraction the stage reads, at the slow corner:

======================= ============== ============= ===========
Clock ``clk``            Latest pin     Earliest pin  Spread
======================= ============== ============= ===========
before the change        377.5 ps       294.3 ps      83.2 ps
estimated on M6 and M7   303.1 ps       256.7 ps      46.4 ps
extracted after routing  322.0 ps       268.5 ps      53.5 ps
======================= ============== ============= ===========

The extraction still adds 19 ps to the estimate of the latest pin, about half of the 36 ps before, as the lower resistance predicts. The latest pin is now a rising-edge register of the extract unit, and the falling-edge registers of the name macros no longer lead.

The flavor swaps of ``7_5_eco_swap`` then brought setup to +1.3 ps, and the final stage read +1.3 ps of setup and +0.7 ps of hold on its own extraction.

Project checks on the final layout
----------------------------------

``make check-clock-tree`` on ``8_final.odb`` and ``8_final.spef``::

    mode  clock corner    pins  fall gated macros unclocked insert ps   mean ps skew ps slew ps
    func  clk   slow     13767  1005  3560     17         0     322.0     294.3    53.5    48.8
    func  clk   fast     13767  1005  3560     17         0     232.2     206.7    45.9    49.2
    func  clk   typical  13767  1005  3560     17         0     261.4     235.9    47.5    47.5
    func  pclk  slow       229     0     0      0         0     106.6     101.7     8.9    29.4
    shift clk   slow     13767  1005  3560     17         0     322.0     294.3    53.5    48.8
    clock_tree PASS

``shift`` gives the same figures as ``func`` at every corner, and ``pclk`` meets every limit at the other corners too. The check passes for the first time. Against the ECO run of e128cb2 the insertion at the slow corner fell from 375.9 to 322.0 ps and the skew from 81.6 to 53.5 ps.

The scan shift check failed at first, because Verilator found no model for ``ICGx1_ASAP7_75t_SL``. The clock-tree stage has put the clock gates in SLVT since e3e8b34, and ``tb/cells`` held only the LVT model. With an SLVT model beside it (ca5aa7a), all eight chains shift with no wrong bit. The SLVT share is 26.5% of 120,696 cells, utilization 0.522 with 16,750.2 um2 of standard cells, and the aspect ratio 1.300. The four-state simulation and the trace comparison pass.

Sign-off
--------

The sign-off command ran on the final layout in the same ``make signoff`` (``signoff run signoff/karnali.toml --record -j 10``, 145 minutes)::

    PASS  slack        39 of 39 items passed, 3923 s
    PASS  ir           2 of 2 items passed, 6530 s
    PASS  clocks       16 of 16 items passed, 7952 s
    PASS  routing      5 of 5 items passed, 8672 s
    SIGNOFF PASS karnali: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in that worktree, which has no copy of the locked limits beside it, and passes in the main checkout. The figures against the ECO run of e128cb2:

======================= ================== ==================
Sign-off figure          ECO run, e128cb2   Run of 6179628
======================= ================== ==================
setup, func, SS          +0.7 ps            +1.3 ps
setup, func, TT / FF     +147.5 / +218.4 ps +142.7 / +214.2 ps
hold, SS / TT / FF       +7.2 / +5.6 / +4.0 +16.3 / +7.1 / +0.7
clock pin slew, TT       30.4 ps            47.5 ps
IR drop, VDD / VSS       2.27 / 2.75%       2.28 / 2.76%
power                    99.49 mW           100.21 mW
placed cells             120,397            120,696
======================= ================== ==================

Hold at FF passes by 0.7 ps, at ``u_check/u_attrs/equal_uri[10][0]`` (a scan input), so the repair ECO stage's margin of 4 ps did not hold at every endpoint once the clock nets were routed. The drc check ran its deck on a draw of 154 of the die's 768 windows with no judged marker. Three more draws (``--seed`` 2, 3 and 4, each ``--only drc``) found none either. How many windows the four draws share was not counted.

Not checked
-----------

- The placement estimates of the clock-tree stage still miss the extraction's lumped wires, so the tree stage's own figures (341.8 ps here) do not predict the final insertion. The fix lives in the repair ECO stage, after routing, rather than in the tree stage.
- No run has built this flow from a clean checkout in one go. This one started at e3e8b34 and went on at 6179628, with every stage before the repair ECO kept.

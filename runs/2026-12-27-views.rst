Hand-off views of the layout of 6179628
=======================================

``make views`` (``flow/views.mk``) built the views of ``karnali`` from the final layout of the run of 6179628 (``2026-12-27-clock-wires.rst``), named by ``VIEWS_FINAL`` in place of the flow's own ``build/flow/8_final``, at commit f43979c. The views are the GDS and the SPEF as the flow wrote them, the netlist written again from the database, the abstract LEF, the timing models at SS, TT and FF in the ``func`` mode, and the SDC of ``func`` and ``shift``. The LEF and the three timing models are committed under ``views/karnali/``.

Time and memory
---------------

Each view's time and peak memory, from ``/usr/bin/time -v`` under ``build/views/karnali/logs/``. Every openroad session ran on 4 threads, on a machine whose other runs kept it near full load, so the times are an upper bound.

============== ========= ============
View           Time, s   Peak memory
============== ========= ============
GDS            0.5       .
LEF            29.6      1.46 GB
Liberty, SS    185.6     2.79 GB
Liberty, TT    178.2     2.81 GB
Liberty, FF    154.9     2.78 GB
Netlist        11.4      0.96 GB
SPEF           0.2       .
SDC, func      259.0     4.23 GB
SDC, shift     263.8     3.76 GB
============== ========= ============

The whole target took 18.1 minutes.

Timing models
-------------

Each corner is written in a session that reads only that corner's Liberty files, from a copy of the ``func`` SDC whose ``set_driving_cell`` leaves out the clock ports. The clock tree paths of the models, in ps, rise and fall:

====== =============== =============== ============== ============
Corner clk, earliest   clk, latest     pclk, earliest pclk, latest
====== =============== =============== ============== ============
SS     233.4 / 253.5   296.8 / 319.6   70.7 / 77.9    82.6 / 89.7
TT     189.6 / 200.7   242.6 / 260.5   57.1 / 60.0    67.9 / 71.1
FF     166.4 / 173.4   216.7 / 231.3   50.2 / 51.2    60.7 / 62.2
====== =============== =============== ============== ============

A sample of the port arcs, in ps. Clock to output is at the table's smallest load, 1.44 fF, rise and fall; setup and hold are for a rising and a falling input:

====== ======================= ======================= ============== =================== ===================
Corner clk to m_axis_tvalid    clk to s_axis_tready    pclk to irq    s_axis_tvalid setup s_axis_tvalid hold
====== ======================= ======================= ============== =================== ===================
SS     811.4 / 833.5           865.3 / 878.2           507.6 / 528.6  38.0 / 23.8         86.2 / 101.0
TT     629.2 / 655.5           652.6 / 667.0           366.7 / 382.7  4.0 / -4.5          86.2 / 93.2
FF     528.3 / 553.8           534.1 / 548.2           285.7 / 298.3  -18.7 / -23.7       92.1 / 92.0
====== ======================= ======================= ============== =================== ===================

Against the layout
------------------

A session on the same database, SPEF and SDC at SS, with the derates set to 1.0, reads the latest clock latency of ``clk`` as 296.8 ps rising and 319.6 ps falling, and the earliest as 233.4 and 253.5 ps: the model's clock tree paths exactly. The timing model's own session, with the SDC's derates, reports 311.6 and 335.6 ps, so the models carry no derate. Taking the derates and the clock uncertainty out of the layout's worst paths through ``s_axis_tvalid`` gives a setup time of 38.0 ps (the model: 38.0 ps) and a hold time of 100.9 ps (101.0 ps). The clock-to-output arcs read higher than the layout: at the SDC's 4 fF, the model gives 819.0 ps rising and 840.2 ps falling at ``m_axis_tvalid``, where the layout's worst paths without derates arrive at 807.8 and 830.1 ps, about 11 ps earlier.

With the driving cell left on the clock ports, the SS model's arcs grow by up to 9.9 ps through ``clk`` and 18.9 ps through ``pclk``, and the setup times shrink by as much.

The SDC views read back on the database with both corners and the SPEF, without a warning, and give the flow's own figures: setup +1.3 ps and hold +0.7 ps in ``func``, setup +993.0 ps and hold +0.7 ps in ``shift``.

Rebuilt views
-------------

The LEF and the three timing models came out byte for byte the same in the two builds since their header took its present form, and below the header the same as in an earlier build. The sign-off's ``rebuilt`` check ran in a scratch copy of the project that held the views of the first build as committed files, with a ``[[rebuilt]]`` entry for them. The views are committed with the layout of the one-commit run, not with this one:

- after a rebuild of the LEF and the timing models: pass, 4 of 4;
- with the latest falling clock tree path of ``karnali_tt.lib`` moved from 260.52948 to 265.00000 ps in the committed file: fail on that file alone (``karnali/clk/timing/cell_fall/values (265.00000 against 260.52948)``);
- with the same figure moved to 260.80000 ps, within the check's 0.5 ps: pass;
- with the height of the ``clk`` pin's rectangle in the committed LEF moved from 0.2 to 0.25 um: fail on the LEF.

Each change was made in the working copy and undone after its run.

Left as they are
----------------

- The timing models list ``VDD`` and ``VSS`` as signal inputs of no capacitance, and their ``area`` is the cells' and macros' 36,123 um2, not the block's outline of 74,407 um2.
- The models are of the ``func`` mode, so ``scan_en`` and ``test_mode`` have no arcs, nor do the unread inputs ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``.
- The abstract blocks every occupied layer, M1 to M9 and the threshold implants, over the whole block up to the top of its grid (y = 236.345 um of 239.22), over the pins too. It has no antenna figures.
- The written ``func`` and ``shift`` SDC repeat each fakeram derate once for each corner's copy of the fakeram Liberty.

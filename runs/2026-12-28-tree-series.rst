Tree stage: lone buffers ahead of the second-level branches
===========================================================

The one-commit run of c16c444 read 350.8 ps for the latest clock pin at SS on the extracted wires after detailed routing, 0.8 ps over the specification's 350 ps (``2026-12-27-one-commit-run.rst``). We went back to the tree stage with that run's netlist, in a fresh clone at 1584639 whose stages up to placement use c16c444's inputs, and read the tree before repair, pin by pin, with a scratch copy of ``flow/cts.tcl`` that stops before the setup repair.

Cause
-----

The latest pin, ``u_check/u_scope/uri[15][4]``, sits near the die's south-east corner. Its clock leaves the port buffer at the south edge, is buffered once on the way to the root at the die's centre, and then passes eight buffers of the register tree:

.. code-block:: text

  clkbuf_port7809                BUFx24  (155.5,   3.0) fanout  1 arrival  32.5
  wire7808                       BUFx16f (164.4,  99.9) fanout  2 arrival  78.2
  clkbuf_0_clk_regs              BUFx24  (175.8, 114.5) fanout  2 arrival 115.7
  clkbuf_1_1_0_clk_regs          BUFx16f (210.9, 115.0) fanout  2 arrival 142.0
  clkbuf_2_2_0_clk_regs          BUFx16f (248.8, 109.1) fanout  1 arrival 170.4
  clkbuf_2_2_1_clk_regs          BUFx16f (250.0,  64.3) fanout  4 arrival 199.0
  clkbuf_4_8_0_clk_regs          BUFx16f (225.7,  58.6) fanout  2 arrival 227.4
  clkbuf_5_16_0_clk_regs         BUFx16f (188.9,  42.1) fanout 11 arrival 264.0
  clkbuf_6_33__f_clk_regs        BUFx24  (188.5,  50.8) fanout 10 arrival 303.4
  clkbuf_leaf_440_clk_regs       BUFx16f (213.6,  61.0) fanout 13 arrival 340.2

``clkbuf_2_2_0_clk_regs`` drives nothing but ``clkbuf_2_2_1_clk_regs``, 45 um further on, and each of the four second-level branches has such a pair. The stage already takes out a clock buffer whose only load is another clock buffer, but only within 10 um, so these four stayed. Each costs a buffer's delay (about 29 ps here) on every path below it, while the wire it drives is no longer than the ones its parent drives already.

Fix
---

The series distance is now 50 um (1584639). The tree stage's estimate before repair, slow corner, on the same placement:

================================================ ============ ========== ========== ========
Tree stage                                        Latest pin   Median     Earliest   Spread
================================================ ============ ========== ========== ========
as at c16c444 (series buffers within 10 um)      346.8 ps     316.7 ps   297.6 ps   49.2 ps
series buffers within 50 um                       334.5 ps     308.6 ps   283.9 ps   50.7 ps
series buffers within 50 um, falling target 325   335.8 ps     309.1 ps   283.9 ps   51.9 ps
================================================ ============ ========== ========== ========

With the four buffers out, the latest pins are the falling-edge input registers of the macros, which the stage holds to its target of 335 ps. A target of 325 ps moved 381 of them to leaves of their own, and the extra leaves made the scope's binding registers the latest pins again at 335.8 ps, so the target stays at 335 ps.

The whole stage and global routing then ran on this placement (``make grt`` in the clone):

=============================== ============================ ============================
Figure                           c16c444                      1584639
=============================== ============================ ============================
tree stage, setup / hold         +7.2 / +10.0 ps              +4.3 / +10.0 ps
global route, latest clock pin   353.5 ps                     344.3 ps
global route, earliest pin       293.5 ps                     288.4 ps
global route, setup / hold       -3.3 / +9.7 ps               -1.7 / -1.6 ps
global route, first overflow     0                            136 (M6 and M7, at the middle macro column)
=============================== ============================ ============================

On c16c444's run the extraction after detailed routing read 2.7 ps below global routing's figure, so this tree is expected at about 342 ps extracted. The overflow is that of the stage's first route, which lets congestion through after five passes; the routing stage makes its guides again with up to 30. Neither the detailed route nor the extraction has run on this tree, and the netlist of the next run carries the checker's and the APB block's RTL changes, so its placement, and with it the tree, will differ.

First clock tree and global route
=================================

Run of the flow at 778bdef (RTL of c772d3e, before the one-cycle checker), from synthesis through the clock tree, then a first global route that was stopped.

Placement with stitched chains
------------------------------

The chains are now stitched right after global placement, so the timing repair sees their wires. Seven ``clk`` chains of 1,920 or 1,921 flops and one ``pclk`` chain of 226 came out, and the first placement stage stopped on::

    FLOW ERROR: constraints are incomplete:
      input scan_in[0] has no input delay
      ...
      There are 8 output ports missing set_output_delay.

The functional SDC had left the scan ports without a budget, which no longer held once the chains reached them. They now get the core or APB budget in ``func`` too. Placement then closed at the slow corner with ideal clocks:

===================== ============
Figure                Placement
===================== ============
WNS                   -1.0 ps
TNS                   -2.0 ps
Utilization           51%
Slew violations       1 (20.6 ps)
===================== ============

Clock tree
----------

The stock tree builder with macros left off the tree, BUFx12 buffers, leaf clusters of 20 within 40 um and clock wires estimated on M5 gave these latencies at the slow corner (rising edge, placement parasitics):

================ ====== ======== ======== ========
Sinks            Count  Min ps   Mean ps  Max ps
================ ====== ======== ======== ========
u_check          3,642  357.3    396.3    425.3
u_event          2,195  364.8    399.7    408.9
u_symtab         2,916  360.4    390.1    445.5
u_extract        790    378.7    395.3    422.5
gated front      3,559  381.4    389.4    399.3
================ ====== ======== ======== ========

The register tree has seven levels of buffers below a trunk of about 100 ps from the south edge to the centre, and the gated branch hangs from level one. Larger clusters (30 to 50) and BUFx16f or BUFx24 buffers moved the mean by less than 20 ps in trial trees on the same placement. Insertion therefore misses the 350 ps limit by about 50 to 100 ps, and skew over the registers is about 90 ps against 80.

Setup repair after the tree made no visible progress in 40 minutes with clock reconvergence pessimism removal on. Run without it and bounded to 1,500 moves, it reached +0.05 ps in 8 minutes, and hold repair then added 2,485 buffers (0.5% of area).

Global route
------------

With layer adjustments of 0.5 on M2 down to 0.2 on M7, the router was still in its extra iterations after 25 minutes, at three minutes each, and was stopped. A single pass on a copy gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              910843        305935           33.59%             7 /  4 / 6955
    M3             1383300        520250           37.61%             1 / 53 / 44147
    M4             1238790        335781           27.11%             8 /  1 / 9258
    M5             1548384        400244           25.85%             1 / 15 / 18692
    M7             1459729        216068           14.80%             0 / 13 / 7992
    Total          7883189       2038227           25.86%            25 / 87 / 90542

Average usage is 26%, so the overflow is local. Binned over 25 um squares, 94% of it lay in u_symtab between x = 125 and 175 um and y = 50 and 150 um, the channel that ways 0 and 1 shared. Each way brings 256 bits from each of its four stacked macros to one row select, about 1,000 vertical wires across any row of the channel, so two ways in 26 um asked for twice what M3, M5 and M7 give there. The channel of way 2 alone, 27 um wide, overflowed by about 5,000.

The floorplan now gives every way its own channel, all columns mirrored to face east, with narrower west and east bands (58 and 48 um at least). The next run starts from that floorplan with the one-cycle checker's netlist.

Not run
-------

Detailed routing, the final stage and sign-off did not run on this layout.

Run of b8f5e9b, continued: the repair stage started again in a new process
==========================================================================

The run of b8f5e9b (``2026-12-28-mended-run.rst``) went on from its ``7_3_eco`` database with the flow of 5e4465f, whose stages up to ``7_3_eco`` have the same inputs, so their stamps stood. The repair stage now restarts in a new process when its detailed route stops on a pin without an access point (2d7b11f), and a second repair round follows the flavor swaps (5e4465f).

Stages
------

=================== ======== ============ ==============================================================
Stage                Minutes  Peak memory  Result
=================== ======== ============ ==============================================================
``7_4_eco_route``    59.2     46.6 GiB     two attempts; 2 markers left, setup -14.9 ps (TNS -18.4 ps), hold +6.1 ps
``7_5_eco_swap``     37.3     44.2 GiB     no swap kept; the marker route took its one net to 0 markers in 24.3 minutes
``7_6_eco_repair``   16       .            stopped in its setup repair (RSZ-0074)
=================== ======== ============ ==============================================================

A stage that fails records no peak memory, and its minutes are read from the log's times.

Repair stage
------------

The first attempt gave the same repair as before (80 new cells, 24 resized, setup +2.8 ps and hold +6.1 ps in the resizer's estimate) and stopped on the same pin four minutes into its route:

.. code-block:: text

  [ERROR DRT-1231] Pin u_check/u_front/buffer_local\[0\]\[3\]$_DFFE_PP_/SE does not have access point
  route attempt 1 stopped on pins without an access point: u_check/u_front/buffer_local\[0\]\[3\]$_DFFE_PP_/SE

The second attempt started from ``7_3_eco`` again, with the scan enable net of that pin among the 289 nets to route. Its route was incremental this time: 1,389 violations after the first pass (45,929 in the second call of one session), 2 after the sixth, and 2 left after 16 passes, in 36.6 minutes. Both are M3 spacing markers between ``net11587`` and the pins of a name macro of way 1.

On the extraction, setup read -14.9 ps (TNS -18.4 ps) against the estimate's +2.8 ps, and hold +6.1 ps. The clock stayed at 339.6 ps latest and 68.0 ps spread at SS, and the clock nets above the leaves kept 7,841 of their 8,558 um on M6 and M7.

.. code-block:: text

  u_extract/slot[76]$_DFF_P_/D       1450.10  1464.98  -14.88 (VIOLATED)
  u_extract/slot_folded$_DFFE_PN_/D  1454.13  1457.66   -3.54 (VIOLATED)

The path to ``slot[76]`` starts at ``slot_folded`` and passes the nine ``BUFx12f`` in series that synthesis put on its fanout (169 ps), then 27 gates of the extractor's alignment and slot logic. Its capture clock is 39.7 ps ahead of its launch clock.

Flavor swaps and second round
-----------------------------

The swaps found no flavor change that mended ``slot[76]`` without breaking hold, and undid their one swap. Their route of the nets in violation took ``net11587`` from 29 markers in the first pass to none in the fifth.

The second repair round, ``flow/eco_route.tcl`` on the swapped database, stopped in its setup repair:

.. code-block:: text

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_extract/_08582_/Y' and net 'u_extract/_05305_' at grid (122835, 79515): found route to 1 pins, expected 2

The incremental global router builds its routes from the wires of a routed database, and for nets that an earlier ECO route drew, such a route can miss a pin. Rebuffering asks for that route. Probes on the same database, each a session of its own:

=============================================================== ====================================================
Probe                                                            Result
=============================================================== ====================================================
repair on ``7_4_eco_route``, incremental router started          RSZ-0074 on the same net
the same on ``7_5_eco_swap`` with every guide cleared first      RSZ-0074 on the same net
repair with the router not started                               crash in the router's pin positions (signal 11)
repair with the router not started, no rebuffering               crash in a pin swap's dirty-net callback
incremental router started, no rebuffering (``-skip_buffering``) setup -14.9 to +1.8 ps, 8 resized, 20 pin swaps; hold +6.1 ps; global route ends
=============================================================== ====================================================

So the second round now sizes cells and swaps pins only (13caf44). It has not run to the end: the RTL changed before it could (``2026-12-29-remaining-splits.rst``), and the layout of the new RTL starts from synthesis.

Not run or not checked
----------------------

* The second round's route and extraction, the final stage, the ECO revision, the views and the sign-off of this layout. This layout carries the RTL before the mends of the remaining splits and is not carried further.
* Whether sizing and pin swaps alone keep their estimate through the route.

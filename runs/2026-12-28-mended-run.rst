Run of b8f5e9b: the mended RTL from an empty build folder
=========================================================

This run lays out the RTL with the mends of the colon-ended names, the split tokens, the shadowing restores and the APB block under a core reset (``2026-12-28-checker-mends.rst``, ``2026-12-28-apb-reset-crossings.rst``), with the tree stage's series distance of 50 um (``2026-12-28-tree-series.rst``) and the floorplan held to the specification's die area. It started as ``make final`` from an empty build folder at 75cda8d, was stopped in placement when the floorplan script gave a die of 74,743 um2, over the specification's 74,650 um2, and started again from the floorplan at b8f5e9b, whose stage inputs no later commit changes.

Stages
------

=================== ======== ============ ============================================================
Stage                Minutes  Peak memory  Result
=================== ======== ============ ============================================================
``1_synth``          5.7      0.6 GiB      108,738 cells besides the macros, 13,414.5 um2, 14,013 flops
``2_floorplan``      0.1      0.3 GiB      core cut from 866 to 865 rows, die 311.310 by 239.490 um
``3_pdn``            2.2      2.1 GiB
``4_scan``           0.2      0.6 GiB
``5_place``          11.1     2.1 GiB      setup -2.1 ps (placement estimates)
``6_cts``            15.5     3.2 GiB      setup -8.2 ps, TNS -13.4 ps, hold +9.9 ps
``7_1_grt``          26.3     5.6 GiB      setup -31.2 ps, TNS -61.6 ps, hold +5.2 ps, first route 51 overflow
``7_2_route``        71.1     44.4 GiB     45,162 router violations after pass 0, 11 after 16 passes
``7_3_eco``          8.1      7.0 GiB      setup -32.5 ps extracted, -14.5 ps (TNS -25.2 ps) after 9 swaps, hold -2.5 ps
=================== ======== ============ ============================================================

Against c16c444's netlist, synthesis has 800 cells and 34 flops more. The standard cells took 16,837.5 um2 after global routing.

Clock tree
----------

=================================== ============ ============== ========
Estimate                             Latest pin   Earliest pin   Spread
=================================== ============ ============== ========
tree stage, before repair            334.3 ps     274.2 ps       60.0 ps
global route                         339.3 ps     273.2 ps       66.2 ps
extracted, after ``7_2_route``       339.6 ps     271.6 ps       68.0 ps
=================================== ============ ============== ========

The latest pins are the falling-edge write-data registers of a name macro, at the tree stage's falling-edge target. The tree is 14 ps earlier at global route than that of c16c444 (353.5 ps), and 5 ps earlier than the tree-stage trial on c16c444's netlist (344.3 ps).

Setup at global route
---------------------

The worst path at global route runs inside the extractor, from ``u_extract/slot_folded`` to ``u_extract/slot[76]``. It passes a chain of ten ``BUFx12f`` cells that synthesis left on ``slot_folded``'s fanout (about 180 ps), and its capture clock comes 41 ps ahead of its launch clock (289.5 against 248.2 ps, 20.7 ps of it credited back as reconvergence pessimism):

.. code-block:: text

  289.5   clock network delay (propagated), launch
  ...     u_extract/_06977_ to u_extract/_07146_, ten BUFx12f_ASAP7_75t_SL in series
  248.2   clock network delay (propagated), capture
  -31.2   slack (VIOLATED)

The extractor's netlist is the same as in the run of c16c444, where global routing ended at -3.3 ps, so the skew between the two registers' leaves in this placement and tree makes the difference. The routing stage started on this database, since the repair ECO stages work on the extracted wires and the run of c16c444 came from -33.3 ps after routing to -0.8 ps with swaps alone.

Detailed routing
----------------

The routing stage took 71.1 minutes on 14 threads, against 148.7 minutes for c16c444's, which shared the machine with a CI run and went into swap. It ended its 16 passes with 11 violations, all between nets of the symbol table:

.. code-block:: text

  violation type: Short                    u_symtab/_01465_ and u_symtab/net5303
  violation type: Short                    u_symtab/name_rdata[1675] and u_symtab/net1658
  violation type: Lef58SpacingEndOfLine    u_symtab/_01464_ and net1961 (with 3 EolKeepOut)
  violation type: Lef58SpacingEndOfLine    u_symtab/_03423_ and u_symtab/name_rdata[2615] (with 3 EolKeepOut)
  violation type: Lef58CutSpacingTable     u_symtab/net5434

The repair ECO stage routes its changed nets again, and the flavor-swap stage takes the wires off every signal net that the repair's route leaves in violation and routes them again (``flow/drc_route.tcl``).

On the extracted wires the latest clock pin reads 339.6 ps at SS, 10.4 ps under the specification's 350 ps, and the spread 68.0 ps against 80 ps. The clock nets above the leaves lie on M6 and M7 (7,841 of 8,558 um of their wire).

Repair ECO stage
----------------

On the extracted wires the repair stage took setup from -14.5 to +2.8 ps (TNS 0) and hold from -2.5 to +6.1 ps, with 80 new and 24 resized cells and 288 nets to route again. Its detailed route then stopped four minutes in:

.. code-block:: text

  [ERROR DRT-1231] Pin u_check/u_front/buffer_local\[0\]\[3\]$_DFFE_PP_/SE does not have access point
  Error: eco_route.tcl, 160 DRT-1231
  7_4_eco_route failed after 14.2 min

The scan enable net of that flop (``net7180``, 34 pins) was not among the changed nets. The stage now takes the wires off the nets of such pins and routes again, at most twice (96fe752), as ``signoff help closing`` advises for an ECO route on a routed ASAP7 block.

With that change, and the router's messages read from its own output (6040839), the stage started again on the same ``7_3_eco`` database. The repair gave the same result, the route stopped on the same pin, took the wires off ``net7180`` and called the router a second time in the same session. That call passed pin access, but it took every instance's pin access again (130,836 scanned) and routed the whole design from its guides: 45,929 violations after the first pass, 10,175 after the second, and 461 after its 16 passes, in 73.1 minutes. On the new extraction setup read -36.6 ps (TNS -128.9 ps) and hold +4.4 ps, with the clock at 338.7 ps latest and 67.9 ps spread. The flavor-swap stage then started on that database, and its route of the nets in violation stopped on another scan enable pin:

.. code-block:: text

  [ERROR DRT-1231] Pin u_extract/run_length\[2\]$_DFFE_PP_/SE does not have access point
  Error: drc_route.tcl, 59 DRT-1231

So a second ``detailed_route`` after DRT-1231 in one session is no incremental route. Since 2d7b11f a stage whose route stops on DRT-1231 writes the pins to a file and exits, and ``flow/route_attempts.sh`` starts the stage again from its input in a new process, with those pins' nets routed anew along with the stage's own (at most three attempts; the repair stage, the marker route of the flavor-swap stage and the ECO revision's route). The continuation of this run is in ``2026-12-29-repair-restart.rst``.

Not run or not checked
----------------------

* The repair stage's route in a second session call is not a result of this flow any more, and the layout that it gave was not carried further than the stopped marker route.

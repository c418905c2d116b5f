Run of cd25026 on a new machine, and the mirrored cell at the supply marker
===========================================================================

The build folders of the earlier runs were not on this machine, so the run of today's RTL (cd25026) started again from an empty build, on a clean checkout of 6d7e504, at twelve threads and fourteen in the detailed routes. 6d7e504 has the flow of f1c249c and the revision route's mend (5558090), which no stage of the base reads. ``make synth-eco`` ran beside placement (113,145 cells, 10.4 minutes).

Stages
------

The machine is slower than the one of the run of 2026-12-30 (``runs/2026-12-30-restore-holes.rst``), by 1.6 to 2.2 times stage for stage. Every result is the same as in that run:

============== ================= ================= ============ ================================================
Stage          Minutes, earlier  Minutes, this run Peak (GiB)   Result, this run
============== ================= ================= ============ ================================================
1_synth        5.3               10.2              0.7          113,176 cells besides the macros (same)
2_floorplan    0.2               0.3               0.3
3_pdn          1.9               3.2               2.1
4_scan         0.2               0.3               0.6
5_place        15.4              24.7              2.2          setup -15.3 ps at estimates (same)
6_cts          9.3               20.0              3.1          setup -0.7 ps, hold +10.0 ps (same)
7_1_grt        17.2              31.0              5.5          setup +9.3 ps, hold +10.0 ps, 70 overflow (same)
7_2_route      80.9              171.1             45.5         38,189 violations in the first pass, 3 after 16 passes (same)
7_3_eco        11.1              25.8              5.3          setup -26.8 ps (TNS -57.4 ps), hold +2.5 ps after the swaps (same)
============== ================= ================= ============ ================================================

The routing stage ended on the same three markers as before, each on M3 between a ``u_symtab`` signal wire and the pad of a supply via stack near x = 231 um:

.. code-block:: text

   Metal Spacing  u_symtab/_02594_ and VSS           (230.886, 72.073) - (230.889, 72.107)
   Metal Spacing  VDD and u_symtab/net5596           (231.066, 74.503) - (231.081, 74.537)
   Short          u_symtab/name_rdata[2735] and VSS  (230.976, 73.153) - (230.979, 73.187)

The marker and the mirrored cell
--------------------------------

In the earlier run the flavor-swap stage stopped on one router marker: M3 spacing between ``u_symtab/net5596`` and the M3 pad of a VDD via stack at (231.066, 74.503). The grid's via stacks from the M2 rails up to the M5 straps stand at x = 231.081 to 231.171 um in every row there, and their M3 pads (0.090 by 0.034 um) lie off the M3 track grid (a 36 nm pitch from x = 9 nm, 18 nm wires, 18 nm spacing), so a wire on the track just left of a pad passes it 15 nm apart. The VSS column at x = 230.889 to 230.979 um leaves 9 nm to the track on its right. Pin A1 of ``u_symtab/_12415_`` (AO22x1, left edge at x = 231.066 um) is the cell's leftmost pin, directly under the pad, and ``net5596`` runs north from it along x = 231 um to the buffer ``u_symtab/wire5596`` at y = 86.7 um. On the placed database the cell's row is full from x = 229.338 to 233.064 um, and no row within 0.6 um of it has a gap as wide as the cell (nine sites) within 2 um, so the cell cannot move a few sites. The earlier attempt that moved the marked cells to gaps ten sites away did not converge (ac3fbdc, reverted).

``flow/drc_route.tcl`` now mirrors, for each marker between a signal net and a supply shape, the cell whose pin of that signal net lies nearest the marker (within 1 um), in its own sites (R0 to MY, MX to R180), and routes all the cell's signal nets again with the marked ones. The kit's cells are symmetric in X and Y, and the placer already uses MY and R180. For ``_12415_`` the mirror puts A1 at x = 231.45 um, away from the via column, and puts Y there instead, whose net goes east to ``u_symtab/_12419_`` at x = 233.5 um.

On the placed database of this run four AO22x1 cells mirrored this way kept their boxes, and ``check_placement`` passed. The script then ran on a copy of this run's routed database (``7_2_route.odb``) with the routing stage's report, beside the ECO stage. It mirrored the three cells nearest the markers, ``u_symtab/_12298_`` (MX to R180), ``_12415_`` and ``_12363_`` (R0 to MY), and routed their 16 nets again. The detailed route's passes ended with 195, 89, 53, 53, 44, 44, 12, 12, 5, 5 and 5 violations, against 1,856 in the first pass and 228 after the tenth with the moved cells. It was stopped after the eleventh of its sixteen passes, so it is not known yet whether the route ends clean, nor where the last violations lie.

Re-sent attributes
------------------

The bench's ``resends`` run (outside the default list) now also times one to twelve re-sent attributes, each group a document of ``<qty`` with k attributes whose prefixes ``p`` and ``q`` alternate, followed by their two declarations, after 0 to 31 spaces and 30 idle cycles, with the names already in the table (c02b92c). With the event port ready, the worst tag latency in each group is:

============================= == == == == == == == == == == == ==
Re-sent attributes            1  2  3  4  5  6  7  8  9  10 11 12
============================= == == == == == == == == == == == ==
Declarations after the names  14 16 16 16 17 18 18 18 19 20 20 20
Declarations first            13 13 13 13 13 13 13 13 13 13 13 13
============================= == == == == == == == == == == == ==

All 384 groups with the declarations after the names miss the limit of 13, whatever the spaces in front, and none of the 384 control groups does. The run's first 64 groups are as before (49 late, worst 16). The specification and the integration notes now state the limit in the same words with these figures. Sign-off's lock, design, bench (16 of 16), coverage and mutants checks (29 of 30, 20 of 20 in control, the same ``equal_next`` survivor) pass at 7bc1216, as do the trace comparison (4,571 lines equal) and the four-state simulation.

Not run
-------

* The mirrored-cell route was stopped after eleven passes (above), and the flavor-swap stage has not run with it. The route of the repair ECO (``7_4_eco_route``) and every later stage have not run on this machine.
* No layout figure after the ECO stage is new here. The figures of the repair ECO route in the README are from the earlier run.
* ``.ci/run`` did not run after c02b92c. Its function part, sign-off's lock, design, bench, coverage and mutants, passed at 7bc1216.

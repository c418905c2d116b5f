Causes fixed before the one-commit run
=====================================

The run of 6179628 passed the sign-off, but only after a second route of the clock above the leaves, with a detailed router that held 46 GB, 0.7 ps of hold left at FF, and the namespace recurrence unmeasured. This record gives what we measured on that run's databases, and the flow changes that followed (commits 04e31ee and the one after it). The one-commit run of cb5f160 has its own record.

Clock wires
-----------

The extraction gives each straight wire one resistor and puts its whole capacitance at one end, so a long clock wire costs about its full resistance times capacitance, where the placement estimate spreads the capacitance along the wire and gives half (``2026-12-27-clock-wires.rst``). We timed the final layout of 6179628 (``8_final.odb`` and its SPEF) at the slow corner with the ``func`` SDC, then estimated the 143 clock nets above the leaves again at the mean of M6 and M7 with the resistance scaled, the other nets left extracted:

============================================ =========== ============= =========
Clock nets above the leaves                   Latest pin  Earliest pin  Spread
============================================ =========== ============= =========
extracted                                     322.0 ps    268.5 ps      53.5 ps
M6 and M7 estimate, 1.0 times the resistance  303.1 ps    256.7 ps      46.4 ps
M6 and M7 estimate, 1.5 times the resistance  324.5 ps    271.3 ps      53.3 ps
M6 and M7 estimate, 2.0 times the resistance  348.8 ps    286.2 ps      62.7 ps
every clock net at M5, as the tree stage had  332.6 ps    277.7 ps      54.9 ps
============================================ =========== ============= =========

With every net estimated from placement, as the tree stage times them, and the nets above the leaves at 1.5 times the M6 and M7 resistance, the latest pin came to 324.8 ps, the earliest to 272.2 ps and the spread to 52.6 ps. The leaves' own wire values moved these by under 0.2 ps between M2 and M5 figures, since the leaf nets are short.

The flow now sets the clock layers to M6 and M7 (``flow/settings.tcl``). Global routing applies that range to the clock nets above the leaves only, as the routed layout of 6179628 shows: with the range M4 to M7 its leaf nets ran 9.0 mm on M2 and 10.3 mm on M3. The tree stage estimates the nets above the leaves at M6 and M7 with 1.5 times the resistance (``estimate_clock_tree`` in ``flow/cts.tcl``), and the repair ECO stage no longer routes them again. Each stage reports the latest and earliest clock pin (``clock tree, ...`` lines), and the routing and final stages the clock wire by layer.

Detailed router memory
----------------------

The routing stage of 6179628 ran on 14 threads and held 40.2 GB at the end of its first pass and 45.7 GB at its peak. The repair ECO stage's router, on a database that was already routed and with 205 nets to route again, went from 9.0 GB before its first pass to 42.7 GB after it, and peaked at 47.8 GB. The first pass therefore builds up about 33 GB that does not depend on how much it routes. We ran the first pass of ``detailed_route`` on ``7_1_grt.odb`` of that run four more times and read the memory that the router logs as it goes:

===================================================== ============= =============
First pass on 7_1_grt.odb                               At 10%        At 20%
===================================================== ============= =============
14 threads (the routing stage of 6179628)              18.4 GB       29.0 GB
7 threads                                              14.5 GB       .
7 threads, jemalloc                                    13.8 GB       23.6 GB
7 threads, jemalloc returning freed pages at once      13.8 GB       23.6 GB
7 threads, glibc with a fixed mmap threshold           14.5 GB       .
===================================================== ============= =============

With jemalloc returning freed pages at once, the router fell to 1.3 GB after track assignment, against 3.1 GB with glibc, so freed memory does go back. The growth during the pass is live data that the router keeps for the regions that it has worked, about 1 GB per percent of the die, whatever the thread count or allocator. Halving the threads saved a fifth of it at 10%. We found no setting of ``detailed_route`` that bounds it, and the tool's source is not on this machine. The routing stages keep 14 threads, since a pass on 7 threads took twice as long, and the repair ECO stage still routes on the whole die. With the clock no longer routed twice, that stage runs its router only when its repairs change a net. The ECO revision's route can therefore not run beside a base run's routing stages on this machine, and the one-commit run's record gives every stage's peak.

Hold margin
-----------

The repair ECO stage repaired hold to 4 ps, and the final extraction read 0.7 ps at the fast corner, after the clock nets had been routed again. The stage now repairs hold to 6 ps, and the flavor swaps of ``7_3_eco`` and ``7_5_eco_swap`` aim at 4 ps, the planned margin. The final stage lists the ten worst setup and hold endpoints by unit.

Namespace recurrence
--------------------

The specification keeps 125 ps of slack at SS on the namespace recurrence, which runs from the binding registers of ``u_check/u_scope`` (prefix, URI, depth and valid, 928 flops) through the scope's accept (``u_check/accept``) back to them. On the final layout of 6179628 its worst path had 534.8 ps, from ``restore_busy`` to ``uri[12][6]``. The accept also reaches the event and error registers of the checker in the same cycle, and those paths have less:

=========================================== ===================================
Endpoints of paths through the accept        Worst slack at SS
=========================================== ===================================
``u_check/event_valid``                       32.1 ps
``u_check/event_data``                        46.9 ps
``u_check/doc_errors``                        57.3 ps
``u_check/err_pulse``                         59.7 ps
``u_check/owed_errors``                       90.3 ps
``u_check/err_acc``                           153.7 ps
``u_check/u_attrs/*``                         204.6 ps and more
binding registers (the recurrence)            534.8 ps
=========================================== ===================================

The worst of these starts at ``bindings_full`` (y = 56 um), reaches the accept logic at y = 121 to 145 um, goes down to the inverter that drives the accept's buffer tree beside the binding registers (y = 25 um), and up again to the attribute check (y = 180 to 198 um) before the event logic (y = 133 to 141 um). About 440 um of wire lie on it, and one stage of it (``u_check/u_attrs/_07147_``) takes 130.9 ps. The ECO revision's term sits at the D input of the declaration's valid register in the checker's first stage (review row E2), so it lengthens neither the recurrence nor these paths.

We tried holding every path through the accept to the period less 125 ps in the flow's repairs, through a path delay that only the flow would set. On the placement of 6179628 the tree stage's setup repair then spent all of its 1,500 moves on 154 such endpoints and left them 53.3 ps short of the reserve, so we dropped it before the one-commit run. The final stage reports the recurrence and every path through the accept separately.

Planned size
------------

The cells by unit after synthesis and on the final layout of 6179628 (``flow/report_units.tcl``, fill aside) are:

============== ============ ========= ===== ====== ====== ======
Unit            Synthesis    Final     Ties  Tree   Repair Taps
============== ============ ========= ===== ====== ====== ======
u_apb           2,749        2,992     0     38     205    0
u_check         28,457       29,456    12    236    766    0
u_classify      14,318       15,008    0     102    588    0
u_event         15,780       16,343    0     115    447    0
u_extract       28,417       30,220    16    143    1,685  0
u_ingress       669          2,364     0     11     1,682  0
u_symtab        17,709       24,215    123   225    6,160  0
other units     13           25        6     3      4      0
top level       13           9,890     0     11     54     9,817
all but macros  108,125      130,513   157   884    11,591 9,817
macros          17           17        .     .      .      .
============== ============ ========= ===== ====== ====== ======

Synthesis gives 108,125 cells besides the macros, the corrected planned size. The final layout holds 120,696 cells besides the taps and macros. Of the synthesized cells 108,064 remain, the tree added 884 clock buffers, the repairs 11,591 buffers, and tie insertion 157 tie cells. Most repair cells are hold buffers (3,370) and wire buffers (5,655), and half of them sit in the symbol table, whose falling-edge macro registers and scan inputs need hold delay. The input buffers of ``u_ingress`` count with it. The sign-off's size check counts 98,445, buffers and ties aside.

Extractor: restore holes of declaring empty-element tags and a source pause
============================================================================

Two shapes still took the tags behind them past the latency limit of 13 cycles. A declaring empty-element tag whose close shared a slot with the next tag's work could take more checker cycles than its N + 1 holes paid for, and the holes that a slot owes ahead of its last close did not show at the port when the source paused after that slot's window.

Causes and mends
----------------

The log of shadowed bindings has one port. When the close of an empty-element tag comes in the cycle after its last declaration, as it does when that declaration shadowed a binding, the port is still taken by the declaration's log write. The scope takes the first entry from the write register and reads the second from the log a cycle later, so two shadowed bindings take three restore cycles and the first part of the split slot, its restores and its second part took five cycles against the slot and its three holes. When an insert's hole fell between the declaration and the close, the one entry came from the log and took two cycles. The old rule that a tag whose last attribute is a declaration saves a restore cycle held only for one shadowed binding taken from the write register. Such a tag now owes N + 2 holes wherever its close falls, and the extra hole for a close followed by other work in its slot is gone (cd25026). An end tag still owes N + 1, because its declarations went long before its close.

``hold`` rises only while a window waits. The holes of a slot that waits for restores or a split ahead of its last close therefore showed at the port only after a document's last slot, where the second round had added a register for them. Inside a document the same holes fell while the source paused, with ``s_axis_tready`` high, and the tag after them counted them. The register (now ``close_hold``) holds the port for those holes in every slot that owes them ahead of its last close. The interface and the specification state both rules.

Results
-------

The bench's new groups ran at the end of the directed run, with ``m_axis_tready`` high and the names already in the table. The figure is the latest tag latency by the specification's measure.

=========================================================================== ======== ========== =======
Input                                                                       Groups   83964d8    76f4912
=========================================================================== ======== ========== =======
``<k xmlns:q='u' xmlns:p='u'><price><item xmlns:q='u' xmlns:p='v'/>``       32       14 (25)    13
... and the same with ``<price xmlns:p='u'>``, 0 to 31 spaces before        32       14 (25)    13
``<record xmlns:p='b'/><qty/>`` with 20 idle cycles before the third beat   1        14         12
``<record xmlns:p='b' a='1'/><qty/>``, the same pause                       1        15         12
``<record a='1' xmlns:p='b'/><qty/>``, the same pause                       1        14         12
``<b xmlns:p='u'></b ><qty/>``, the same pause                              1        15         12
Restores stress, 120 random documents with random pauses                    120      15 (6)     13
=========================================================================== ======== ========== =======

A count in parentheses is the number of groups over the limit. Before the mends the shadowing documents also held the port one cycle less than the interface then listed (27 against 28) and the paused documents 9 or 10 cycles against 12 or 13. After them every group with the source back to back holds exactly the listed cycles, and so do the paused documents.

A probe of random namespace-heavy documents (a scratch bench, not committed) ran with the source back to back and with 30% of its cycles idle in gaps of up to 24. Documents whose declarations come before their tag's other attributes pass under both for eight seeds, where the RTL of 83964d8 left 20 to 22 tags over the limit in each of three seeds with gaps, the worst at 17 cycles. Documents with a prefixed attribute ahead of a declaration of the same prefix still leave a tag at 14 cycles now and then, because the checker sends such an attribute again and no hole pays for that cycle. The bench's ``resends`` run (outside the default list) shows it with the source back to back: 49 of its 64 groups are over the limit, the worst at 16 cycles, on this RTL and about the same on the RTL before it. It is listed in the specification's known limits and is not mended here.

Checks
------

At 76f4912 the twelve bench runs pass, and so do every unit bench, the four-state simulation and the trace comparison (4,571 lines equal). The workload has no declaring empty-element tag with work behind it in its slot and no pause inside a document, so its events did not move and the reference trace stands. The ECO revision's patches apply, its vectors patch was written again for the directed run's new groups, and its twelve runs and unit benches pass.

ECO revision route
------------------

On the final layout of f1c249c (the RTL before these mends) the revision's stage stopped at the start of its detailed route on DRT-0218 (guide is not connected to design) for 123 of the 150 clock nets above the leaves. The route makes those nets special so that their wires stay, and the router rejects a special net's guides. The route now writes the revision's guides without those nets (5558090). Run by hand on the same revision database, it read its guides, routed and ended its first pass with 918 violations at 42.8 GB, and was stopped there to leave memory to the base's new run. No revision layout has been finished on any base since.

Layout run of today's RTL
-------------------------

``make final`` ran from an empty build on a clean checkout of cd25026 (the flow of f1c249c), at twelve threads and fourteen in the detailed routes, with ``make synth-eco`` (113,176 cells, 4.8 minutes) and the function checks beside it:

============== ======= ========== ================================================================
Stage          Minutes Peak (GiB) Result
============== ======= ========== ================================================================
1_synth        5.3     0.7        113,176 cells besides the macros
2_floorplan    0.2     0.3
3_pdn          1.9     2.1
4_scan         0.2     0.6
5_place        15.4    2.2        setup -15.3 ps at estimates
6_cts          9.3     3.1        setup -0.7 ps (``s_axis_tready``), hold +10.0 ps
7_1_grt        17.2    5.5        setup +9.3 ps, hold +10.0 ps, 70 overflow in the first route
7_2_route      80.9    45.0       38,189 violations after the first pass, 3 after 16 passes
7_3_eco        11.1    7.1        extracted: setup -41.6 ps (TNS -203.6 ps), hold +0.6 ps; after
                                  3 hold and 28 setup swaps: setup -26.8 ps (TNS -57.4 ps), hold +2.5 ps
7_4_eco_route  37.1    45.9       estimate after repair +2.3 ps; 73 new cells, 18 resized, 241 nets
                                  routed again, 3 violations left; extracted: setup -35.4 ps
                                  (TNS -57.3 ps), hold +6.0 ps, 27 pins over the slew limit
============== ======= ========== ================================================================

The three markers of the routing stage stayed through the repair stage's route: two M3 spacing markers and one short, each between a ``u_symtab`` signal wire and the M3 pad of a VDD or VSS via stack under an M5 strap near x = 231 um. ``7_5_eco_swap`` (6 setup swaps, setup -32.3 ps, TNS -44.0 ps) routed those three nets again from a new global route and stopped with one marker left after 28.9 minutes of detailed routing: M3 spacing between VDD and ``u_symtab/net5596`` at (231.066, 74.503), where pin A1 of ``u_symtab/_12415_`` (AO22x1, its left edge at x = 231.066 um) sits beside the via stack. Rerouting that net cannot move the pin, so ``flow/drc_route.tcl`` now moves the cells of a net that meets a supply shape at a marker, within a micron of it, to the nearest free place ten sites or more away in their row or in one of the ten rows on either side, and routes all of their nets again (ac3fbdc, reverted). A first version moved the cells ten sites and legalized them with every other cell locked, and the legalizer put ``_12415_`` straight back in its old place, so that attempt was stopped before its detailed route. On the repair stage's database the mended script moves the three marked cells:

.. code-block:: text

   DRC route: u_symtab/_12298_ moved from (230.742, 72.36) to (231.282, 71.82)
   DRC route: u_symtab/_12415_ moved from (231.066, 74.25) to (232.47, 73.71)
   DRC route: u_symtab/_12363_ moved from (230.634, 73.17) to (232.2, 73.17)

and routes their 16 nets again. The flavor-swap stage then ran again from its input with it. Its detailed route did not converge: 1,856 violations after the first pass and 228 after the tenth, where it was stopped, so the change was reverted and the stage still stops on the marker of ``_12415_``. No stage after ``7_4_eco_route`` has a result.

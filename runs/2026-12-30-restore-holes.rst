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

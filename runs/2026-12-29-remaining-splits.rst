Checker: the remaining split tokens
===================================

After the mends of 2026-12-28 five token shapes still took two checker operations, and each second operation cost a cycle that no listed hold paid. The queue absorbed it, so the tags behind it left late, and once three tokens waited, back_pressure held the port for more cycles than the checker had lost. All of them are legal XML.

Causes and mends
----------------

Two end tags in one token (``</b ></a>``) needed the second and third levels of the stack, and the macro has one port. The stack now keeps its third level in flops. A push takes the second level into it, a pop that has it moves it up and reads the level below, and two pops in one cycle make it the top and read the new second level. An operation that leaves the stack alone reads it again, and the name of the first end tag comes before every such pair, so probes of legal documents never found it missing (e454000).

In ``<p:a q:x='1'><b>`` the attribute, the leading close and the close needed three resolutions and the scope had two ports. No operation executes while a restore runs, so the leading close now resolves on the restore port (2d12e42).

In ``<x xmlns=''><a>`` the empty value makes no lookup, so the declaration's end shares the token of ``a``. The declaration must be accepted before the two closes beside it resolve, and folding it in would load the scope's accept, its critical net, with two more resolutions and the stack's upper entry. The split stays, and the extractor owes a hole for such a slot, which the interface now lists (d062ed1).

Pairs at depth 254 or more split because the first stage only paired below 254. They now pair whenever each level they open fits in the 256 (f5038fd).

A document's last token never paired. In the workload it meets an empty queue, and pairing it there moved the workload's events. It now pairs when another token waits behind it, which the workload never has, so its trace is unchanged (0a6c28d). With text after the root its pair has five events, and such a pair now owes its DOC_END to the next cycle (d209bbf).

One more shape came up in the probes. A leading end tag whose element declared namespaces runs alone, and when those declarations shadowed bindings, the element's N + 1 restore holes are all spent on the restores. The extractor now owes one more hole for such a token, which the interface lists as well (f0784fe).

Port probes
-----------

Each document ran after the same document had put its names in the table, with ``m_axis_tready`` high and 320 bytes of white space after it, on a scratch bench at the ports. The figures are the latest tag latency as the workload figure defines it, and the cycles with ``s_axis_tready`` low against the holds that the interface listed at that commit:

================================================================ ================ ================
Input                                                             6440f4a          d209bbf
================================================================ ================ ================
``<r>``, ``<a><b></b ></a>`` 100 times                            15 / 507 / 355   12 / 355 / 355
``<r>``, ``<a><b><c><d></d ></c></b ></a>`` 30 times              14 / 300 / 214   12 / 214 / 214
``<r xmlns='urn:a'>``, ``<x xmlns=''><a></a></x>`` 20 times        13 / 147 / 131   12 / 149 / 149
``<e x='1' xmlns=''><a></a></e>`` at every offset of a window      13 / 309 / 271   12 / 311 / 311
``<p:a q:x='1'><b></b></p:a>`` 30 times                           12 / 274 / 226   12 / 226 / 226
``<e x='1'><f></f></e>`` 20 times at depth 254                    12 / 572 / 540   12 / 540 / 540
``<a></a ><b></b>`` 20 times at depth 255                         12 / 559 / 525   12 / 525 / 525
``<r><a/></r>``, 40 documents back to back                        14 / 136 / 81    13 / 81 / 81
the same with a new line after each                               14 / 136 / 81    13 / 81 / 81
``<a><b xmlns:p='w'></b ></a><p:c/>`` 20 times under ``p``        13 / 242 / 206   12 / 226 / 226
================================================================ ================ ================

Random legal documents with end tags closed after white space, empty and shadowing declarations, prefixed attributes and nesting to 256 levels, 30 to a run, gave no tag over 13 cycles and held cycles equal to the list in 24 of 24 runs, against 16 of 24 on 6440f4a.

Logic added
-----------

Nothing is added on the declaration accept, on go or on the binding registers' paths from the binding registers. In the second stage there is a 2:1 mux of registers in front of the close's mismatch compare, the scope's pop base and pop depth, the DOC_END errors and the first lane's event, and one OR term of registers in lead_first. The restore port's key gets a 2:1 mux selected by restore_busy, and the leading close's URI an AND-OR over the restore hits, replacing its mux between two ports. The stack gets the 29 flops of its third level and a third 2:1 mux, selected by registers, in front of the macro's falling-edge address register. The first stage's fuse term gets one AND term of the queue count and the arriving token's valid bit, and the extractor two terms of registered region bits on its hole count.

Not run
-------

The flow's synthesis and timing have not run on this RTL, so the slack of the accept paths and the size check's margin are not known. A generic Yosys synthesis of ``kx_check`` alone, into simple gates and without the library, gives 30,081 cells and 8,000 flops against 28,414 and 7,880 on 6440f4a, with the longest path at 45 levels in both. If the library's cells grow in the same proportion, the size check's margin of about 750 cells may not hold. A document's last pair that finds no token behind it still takes two operations, which puts the tags after it one cycle late until the queue empties.

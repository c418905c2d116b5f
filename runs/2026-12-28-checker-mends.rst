Checker mends: colon names, splits and shadowing restores
=========================================================

Four faults of the checker were run at the ports, each document after the same document had put its names in the table, with ``m_axis_tready`` high. The testbench runs ``colon_names``, ``end_tag_space``, ``four_events`` and ``shadow_restores`` were written from the interface before the mends and failed on the RTL of 3eddd45. With the mends merged (75cda8d) every run of ``tb/run.sh`` passes (17 of 17), as do the four-state simulation and the workload's trace comparison (4,571 lines equal).

Colon-ended attribute names
---------------------------

``<a b:='1'/>`` gave a START with no attribute, no ATTR and a DOC_END without an error class, and ``<a xmlns:='u'/>`` gave no NSDECL. A name with a prefix and no local part kept ``named`` low in ``kx_check_front``, which both the value path and the second attribute of a paired token require. The first stage now reports SYNTAX where such a value ends, and a token whose second attribute has a prefix is no longer taken whole, so that its second part goes the value path (c1a6094). The reference model reports the same. A scratch bench at the ports ran 171 documents with ``b:`` or ``xmlns:`` at every offset of 0 to 40 bytes in the window:

============================ ========================
RTL                           Documents reported
============================ ========================
3eddd45                       0 of 171
value-path term alone         149 of 171
c1a6094                       171 of 171
============================ ========================

Tokens that split
-----------------

A token that the first stage takes in two operations costs a checker cycle that no hold pays, so the tags behind it leave late and, once three tokens wait, the extractor is held longer than the checker lost. Scratch benches at the ports gave (latest tag latency in cycles, cycles with ``s_axis_tready`` low, held cycles that the interface lists):

================================================== ================ ================
Input                                               3eddd45          75cda8d
================================================== ================ ================
``<r><x>``, 14 bytes, ``</x  ><a/><a``, two beats    14 / 4 / 4       13 / 4 / 4
``<x></x ><x></x >`` 100 times                      14 / 615 / 351   13 / 351 / 351
four events in one pair, text of 261 to 264 bytes   14 / 2 / 2       13 / 2 / 2
300 bytes of text, then ``<a x='1'><b>``, 10 times  15 / 49 / 31     13 / 31 / 31
================================================== ================ ================

An end tag closed after white space is now a leading close of the token after it, checked against the stack's top and popped, and an element that declared namespaces runs its end tag in a cycle of its own, which its restore holes pay for (62cac9a). A pair of four events no longer counts the ERROR lane, and an ERROR that such a pair owes leaves in the next cycle's first lane (c566101). A leading close after more than 255 bytes of text carries its TEXT event beside it (bc5310b).

Five splits stay, each under the specification's known limits, and each can take a tag past 13 cycles or hold the port longer than the list:

================================================== =========================
Input                                               Latency / held / listed
================================================== =========================
``<r><a/></r>``, 40 documents back to back          17 / 129 / 80
``<a><b></b ></a>`` 100 times                       15 / 501 / 354
``<x xmlns=''><a>`` 20 times                         13 / 151 / 131
``<p:a q:x='1'><b></b></p:a>`` 30 times             12 / 275 / 227
``<e x='1'><f></f></e>`` 20 times at depth 254      12 / 571 / 539
================================================== =========================

The document-end split is in the workload: taking it whole moved the workload's events, and the trace comparison failed at line 3531, so it was left. Two end tags in one token need two reads of the single-port stack macro, and three prefixes in one token a third resolution port.

Shadowing restores
------------------

For an empty-element tag whose declaration ends in its closing token, the pop followed the declaration's accept by one cycle while the declaration's log write held the log's only port, so the speculative read was skipped and one restore took three cycles. The entry that such a pop restores is the one being written, so the restore now takes it from the write register (c2336c9):

=========================================================================================== ============== ==============
Document                                                                                     3eddd45        c2336c9
=========================================================================================== ============== ==============
``<r xmlns='urn:a'><b xmlns=''/><b xmlns=''/><b xmlns=''/><c/></r>``                        17 / 25 / 17   12 / 17 / 17
``<r xmlns:s='u'><k xmlns:s='u'/>`` three times, ``<c/>`` three times                       15 / 32 / 25   12 / 25 / 25
the same with ``<k xmlns:s='u'></k>``                                                        14 / 29 / 28   12 / 28 / 28
``<id xmlns:s='u'><k xmlns:s='u'/><q xmlns:s='u'><x xmlns:s='u'/>...``                       12 / 36 / 32   12 / 32 / 32
``<r><k xmlns:s='u'/>`` three times, nothing shadowed                                        12 / 20 / 20   12 / 20 / 20
=========================================================================================== ============== ==============

Yosys proved 6,558 of the scope's 6,601 compare points equal with every flop cut, and the other 43 are the five register inputs of the change. The logic added is a 2:1 multiplexer on the restore entry, selected by the registered ``write_pending``, and sits neither on the namespace recurrence nor on the accept's paths to the event and error registers.

Not run
-------

Synthesis and timing of the mended RTL are those of the run of 75cda8d, which had not ended when this record was written. The ``kx_check`` unit bench's run of seed 4 with every hole dropped takes no latency sample with the merged vectors and fails its rule of at least one, as it did before in the ECO revision alone; it stays as a listed miss.

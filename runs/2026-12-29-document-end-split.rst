Checker and extractor: a document's last token
==============================================

A document's last token still cost checker cycles that no held cycle at the port paid for, and the tags behind it, or the last tag itself, left up to 17 cycles after their windows. All the inputs below are legal except ``<a x='1' x='2'/>``.

Causes and mends
----------------

The first stage paired a document's last token only when another token waited behind it (``~(head.document_end & ~head_behind)`` in ``fuse``). The term was kept in 0a6c28d so that the workload's last tokens, which meet an empty queue, left their events where the reference trace had them. The owed DOC_END of d209bbf, the document's errors in ``doc_errors`` for the owed cycle and ``owe_ahead`` for the next document's first pair do not depend on the queue, so we dropped the term and ``head_behind`` (ba4dca6). Only pairs could owe their DOC_END, so a single-region operation with three events and its ERROR at a document's end still took a second main cycle. Any operation at a document's end now owes it, and ``owe_ahead`` counts it (732161f).

Two costs remained. A last token whose pair, with the TEXT of the character data after it, has four events besides its ERROR needs a second main cycle for ERROR and DOC_END. Placing both in the next cycle would need a second owed lane that the event credit counts, so the extractor owes a hole for such a slot instead (``crowded`` in ``kx_extract_holes``), and the interface lists it. To find the TEXT of over 255 bytes that a leading close can bring, the extractor counts the character data since the last tag close as the checker's pending count does.

The other cost was in the holes. ``hold`` rises only while a window waits, so the holes after a document's last window never showed at the port when no document followed. A last token whose pre region closes a declaring empty-element tag (the split on ``tag_declared``), a leading end tag of a declaring element or an empty namespace value beside the root's end tag then delayed the root's END by its restores and splits with ``s_axis_tready`` high. A register of its own, ``port_hold``, now closes the port for every hole of a document's last slot that owes holes ahead of its last close. ``hold`` and the front clock gate are unchanged. The root's own restores delay no tag, so a slot with no other holes still shows none. Showing every document's last holes took the directed run's known-name rate to 0.980 (3802c59).

Results
-------

The probes ran on a scratch bench at the ports (``build/probe``, not committed), with ``m_axis_tready`` high, after one copy of the document had put its names in the table. The figure is the latest tag latency by the specification's measure, over 0 to 31 spaces before each document where given.

=============================================================== ========== ========= =========
Input                                                           Documents  34c396e   3802c59
=============================================================== ========== ========= =========
``<r><a/></r>``, 0 to 31 spaces before                          6          14        12
``<r>tt<a/></r>``, 0 to 31 spaces before                        6          14        12
``<r><b/><a/></r>``, 0 to 31 spaces before                      6          14        12
``<r><a/>t</r>``, 0 to 31 spaces before                         6          14        12
``<a x='1' x='2'/>``                                            6          14        13
``<r><a/></r>`` and a line feed                                 6          14        12
``<r><a x='1'/></r>`` and a line feed                           20         17        13
``<r x='1' y='2'/>`` and a line feed                            20         17        13
``<r>``, 300 bytes of text, ``<a x='1'/></r>``                  20         16        13
``<e xmlns:p='a'><i xmlns:p='b' xmlns='c'/></e>``               1 or 6     15        12
``<r xmlns:p='v'><b xmlns:p='u'></b ></r>``                     1 or 6     15        12
``<r xmlns='u'><x xmlns=''/></r>``                              1 or 6     15        12
Random namespace-heavy documents, 8 seeds                       96 x 40    17        13
=============================================================== ========== ========= =========

The random documents declare and shadow prefixes and the default namespace in empty-element and start tags, use prefixed names and attributes and end tags closed after white space, with white space before and after the root, in groups of 40 back to back. Over all probes no document group held the port for more cycles than the interface lists. Before the mends, 20 ``<r><a x='1'/></r>`` with a line feed held it for 28 cycles beyond the list then in force. A document's last crowded hole and the holes of its root's own end tag still show only when a document follows, so a group measured alone reads fewer held cycles than listed, as before.

Workload trace
--------------

The reference was recorded again at 0402e98 (1f8ed3a). Against the old one, 1,465 of 1,562 beat acceptances and 2,842 of 3,009 events moved, each by 1 to 12 cycles. Twelve documents of the workload end in one window with ``<order .../>``, a line feed, ``</orders>`` and a line feed, so their last lookup owes the crowded hole. The next beat is accepted one cycle later at beats 97, 376, 629, 645, 653, 685, 698, 896, 927, 1094, 1269 and 1551, and everything after each of them is one cycle later. Against its beat's acceptance, an event moved in only two ways:

* 72 events of the beats accepted just before those holes leave one cycle later, with the held cycle between.
* The END and DOC_END of beat 1215 leave one cycle earlier, because that last token now pairs with an empty queue behind it.

The workload still reads tag latency 13, known-name rate 1.000 and 32.000 bytes a cycle, and it takes 5,051 cycles against 5,035.

What was run
------------

On the RTL of 3802c59, with the reference of 1f8ed3a: ``make sim`` gives 11 of 12. ``random`` seed 1 fails on DOCUMENTS (``DOCUMENTS reads 00000043, expected 00000044``), from ba4dca6 on. In that run an owed DOC_END and the next document's own DOC_END are placed in the same cycle, and the one-bit ``doc_pulse`` counts one of them. A two-bit count tried on a scratch copy passes the run. ``make units``, ``make four-state`` and ``make trace-compare`` (4,571 lines equal) pass. The ECO revision's patches apply, and ``reserved_declarations.patch`` was written again at the checker front's new line numbers. ``make sim-eco`` gives 11 of 12 with the same failure, and ``make units-eco``, ``make four-state-eco`` and ``make trace-compare-eco`` pass, the last against the recorded reference as copied into the revision's sources.

The sign-off's function checks (lock, design, bench, coverage, mutants) ran once at the end. The lock and design checks pass, and the bench passes 15 of 16 items with the workload's figures at 32, 1, 13 and 5,051 cycles. The same run fails it, and with it the coverage and mutant checks, which need every run to pass first:

::

   FAIL  bench        15 of 16 items passed, 89 s
           fail run/test=random,seed=1: BENCH FAIL, after: FAIL 3783.075 ns: DOCUMENTS reads 00000043, expected 00000044
   SIGNOFF FAIL karnali (not signed off): 2 passed; failed: bench, coverage, mutants

Coverage and mutants therefore have no result on this RTL.

The kx_check unit bench takes its whole-token documents whole up to their last token, with the report's shapes back to back, and fails on the RTL before ba4dca6 (``token 70080 ... split in two``). The kx_extract unit bench models the crowded hole and ``port_hold``. It cannot build on the RTL before 3802c59, which has no ``port_hold``, and it fails on a copy that shows every hole of a document's last slot.

Not run
-------

The flow's synthesis and timing have not run on this RTL. On the hold path we added ``end_events`` (five bits derived from registers into a compare) and an OR into ``owes``, and ``port_hold`` is one flop fed by ``hold_next`` or ``end_hold_next``, so ``s_axis_tready`` stays one gate from flops. Nothing was added on the stack's top compare, on the binding accept or on ``go``. A generic Yosys synthesis into simple gates, each module alone with the fakeram models, gives 21,043 cells against 20,103 on 34c396e for ``kx_extract`` (``kx_extract_holes`` 1,947 against 1,710) and 60,375 against 60,068 for ``kx_check``, with its longest path at 45 levels against 44. If the library's cells grow in the same proportion, that is about 1,200 cells more, against a size-check margin that the run record of the remaining split tokens put at about 750.

Event credit, DOCUMENTS and holds for the event port
====================================================

Three faults around the event port were run at the ports on a scratch bench, each input after one document had put its names in the table. The RTL before the mends is 34c396e. The mends are 57e9c4e (credit), 4ecb1d8 (DOCUMENTS), and 3200f08 with c2a93ed and c239aa7 (holds for the event port).

Owed lanes and the credit
-------------------------

A pair whose four events fill the lanes owes its DOC_END or its ERROR to the next cycle, and the owed lane is placed whether or not the checker goes on. The credit asked for four free entries, so with ``m_axis_tready`` low and the credit exactly met the owed event was a fifth one. The FIFO took a 33rd entry and overwrote its head, and at the ports an owed DOC_END came in place of a START::

   FAIL 595.625 ns: event 19 (beat 5, segment 0): expected 5000000010000000 TEXT, got 6000000001000020 DOC_END

Every owed event follows a cycle in which the checker went on with at most four events in its lanes, so the credit now asks for five free entries. Only the constant of the registered compare changes. The kx_check unit bench gained one-beat documents that owe their DOC_END or ERROR, mixed with short documents and empty ``tlast`` beats; its run with the sink ready 25% of the time failed before the mend (``FAIL cycle 123960: event FIFO overflow``) and passes after it. Of 52 scratch mixes with ``m_axis_tready`` random at 70% or high for 1 to 8 cycles in every 2 to 9, one lost the order before and none after.

DOCUMENTS
---------

An owed DOC_END and the next document's own DOC_END can leave in one cycle, and ``doc_pulse`` was one bit. Four ``<a x='1' x='2'/>`` documents, each followed by an empty ``tlast`` beat, read ``DOCUMENTS reads 00000007, expected 00000009`` (one document before them). ``doc_pulse`` is now a two-bit count that the APB monitor adds. The counter reaches ``pclk`` as a held word copied at each handshake, so a step of two crosses like any other value. The kx_check unit bench now sums ``doc_pulse`` against the DOC_END events (four of six runs failed before, 1,612 to 1,675 counted of 1,683), and the kx_apb bench drives two documents in some cycles (``DOCUMENTS: read 0000005d, expected 00000069`` before).

Holds for the event port
------------------------

The event port carries two events a beat and a DOC_END ends its beat, so a one-beat ``<a/>`` with a line feed (START, TEXT, DOC_END) takes two beats for one input cycle. The input was held only once the FIFO was short of room, so the events backed up with no held cycle and the tags left up to 28 cycles after their windows by the workload measure.

The measure leaves one cycle free and needs every further cycle held between the window's acceptance and the cycle 7 before the event. In free flow a window's first slot reaches the slot register six ready cycles after its acceptance, so a tag that leaves k cycles late needs the k - 1 cycles after its slot held. The checker sees a token three cycles after its slot, and its ``back_pressure`` register reaches ``s_axis_tready`` two cycles after the state it is computed from. For four ``<a/>`` documents after an idle gap the third needs its held cycle while the first document's token is only reaching the checker, so we count the events in the extractor, from the slot register, and hold through the extractor's own hole and hold terms one cycle later. The count and the model of the port are in the specification (Checker) and the rule in the interface (Input stream).

The first version counted an ERROR at every document's end whose last slot carried a close and held ``<a/>`` bursts for no reason (3, 15 and 39 cycles). c2a93ed counts it only for an end tag, a value end or the close of an element with a prefix.

Latest tag latency by the measure, and cycles with ``s_axis_tready`` low, for one-beat documents back to back with ``m_axis_tready`` high:

================================== ====================== ======================
Document, 4 / 16 / 40 times         34c396e                c239aa7
================================== ====================== ======================
``<a/>`` and a line feed            15 / 27 / 28, 0/0/23   13 / 13 / 13, 3/15/39
``</a>`` and a line feed            15 / 27 / 24, 0/0/27   13 / 13 / 13, 3/15/39
``<a>`` and a line feed             15 / 27 / 24, 0/0/27   13 / 13 / 13, 3/15/39
``<a></b>t`` and a line feed        14 / 26 / 29, 4/16/61  12 / 12 / 12, 6/30/78
``<a/>``                            12 / 12 / 12, 0/0/0    12 / 12 / 12, 0/0/0
``</a>``                            15 / 27 / 29, 0/0/22   13 / 13 / 13, 3/15/39
``<a>``                             15 / 27 / 29, 0/0/22   13 / 13 / 13, 3/15/39
``<a></b>t``                        14 / 26 / 29, 4/16/61  12 / 12 / 12, 6/30/78
``<p:a/>``, with or without LF      12 / 12 / 12, 4/16/40  12 / 12 / 12, 4/16/40
================================== ====================== ======================

The ``<a></b>t`` and ``<p:a/>`` rows include one listed hold a document for the second lookup. Twelve random mixes of 500 one-beat documents whose last tokens do not split (the shapes above, ``x``, empty beats, ``<a x='1'/>``, ``<a></a>``, ``<a>t</a>``, ``<p:a>t</p:a>`` and others) gave 22 to 30 cycles before and 13 or less after. In the workload no tag finds more than one beat ahead of it, so the hold never rises, the trace comparison passes against the reference as it was (4,571 lines), the known-name rate stays 1.000 and the tag latency 13. No document of the directed run gets a hold for the event port, so its held cycles still equal the listed ones.

The kx_extract unit bench now reckons the count and the model from the slot outputs, expects hold and holes from them and holds the count's registers to its own every cycle. Runs of short documents back to back end its vectors. On 34c396e it fails (``hold 0, expected 1``); it passes on c239aa7 with 74, 107 and 21 cycles held for the event port in its three runs.

What still reaches 14
---------------------

Mixes that include documents whose last token the checker splits (``<a x='1' x='2'/>``, ``<a x='1' y='2'/>``, ``<r><a/></r>``) and mixes of random namespace-heavy documents still give 14, and 15 for a few tags. With the checker's split of a document's last pair taken out on a scratch copy, five of the eight one-beat mixes give 13 or less and the other three 14, and the random documents give 14 at most. A scratch check of each late tag against the model found the checker a cycle behind on an earlier token in most of them, from splits that no hold pays (a document's last pair, and a pair of four events right after an operation that may owe its ERROR, which the scratch copy still has). The rest follow an ERROR that names decide inside a document (DUP_ATTR, UNBOUND), which the count cannot see. The specification lists that under Known limits.

Checks
------

At c239aa7 the twelve bench runs, every unit bench, the four-state simulation and the trace comparison pass, and the ECO revision's patches apply unchanged and its twelve runs, unit benches, four-state simulation and trace comparison pass. The sign-off's function checks pass::

   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 329 s

Its report gives 98.9% of lines and 97.2% of branches, and 29 of 30 mutants and 19 of 20 in control caught. The control mutant that survives is in the new count (bit 4 of the depth after an end tag inverted); the kx_extract unit bench catches it, but the sign-off runs its mutants on the bench alone. The twelve bench runs hold the port for the event port only in a few cycles of the errors and random runs, so they barely reach the count. A second survivor of c2a93ed, the compare that kept the longer of two owed holds, was an equivalent mutant, and c239aa7 drops that compare.

Synthesis, timing and the layout have not run on this RTL, so the slack of the new path from the slot register through the count to ``hold`` is not known. The path has about a 10-bit add, a compare and two small adds ahead of the existing hole and hold terms, and it starts at registers.

With the document-end mends (55863d4), the extractor closes the port through ``port_hold``, a register of its own beside ``hold``. The count's hold now enters the holes and, when no window waits, closes the port through ``port_hold`` alone, so that ``hold`` still means that a window waits and the front stages stay clocked. The kx_extract unit bench expects the count's hold on ``port_hold`` instead of ``hold``. At 55863d4 the twelve bench runs (directed with the groups of both mends), every unit bench, the four-state simulation and the trace comparison against the reference recorded for the document end pass, as do the ECO revision's five targets.

Karnali-XP design review
========================

The rows are the findings of the plan's design review, each a concrete case worked through the plan against the requirements. A second reading added the cases S1 to S6, the first implementation found F1 and F2, and the reading of the later ECO plan found the E rows. Each row gives the failing case, its severity, the fix that the plan now carries, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) or unit benches under ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In ``<a><b><c><d><y/>`` with all names new, the insert of ``a`` writes its way's tag macro in the cycle that ``d`` reads all four tag macros, so a resident name is interned twice or ``a``'s row is lost.
     - serious
     - Four-entry insert queue. Each miss costs one hole, the queue writes in the hole, and the compare bypasses the queue and the writes made after its read.
     - ``directed`` (new names back to back, several in one set, after reset and after a flush, each closed by its end tag); assertions in ``kx_symtab`` that no macro is read and written in one cycle and that the queue never overflows; ``tests/unit/symtab``.
   * - R2
     - ``<r xmlns:a="A"><e xmlns:a="X"/><a:f/>``: the log has one port, so restores take a cycle each, and ``a:f`` resolves before them.
     - serious
     - End tags restore one binding a cycle behind N + 1 holes counted by the extractor, with an eight-entry token queue in front of the checker for the rest.
     - ``directed`` (tags shadowing 1, 4 and 16 prefixes, then names in each prefix, then a tag that shadows again); ``tests/unit/check``.
   * - R3
     - ``</c></b></a>`` as the last window with the source idle leaves ``</a>`` at 14 cycles, and a skid buffer would add a cycle after any hold.
     - serious
     - No skid buffer. ``s_axis_tready`` is the inverse of the registered ``hold``, raised for every extra slot, and the latency figure subtracts only cycles with ``s_axis_tready`` low.
     - ``workload`` figure ``tag_latency_max_cycles``; ``directed`` (multi-name windows with the source idle after them).
   * - R4
     - ``<item id="7" kind="a" rank="2"><name/>``: four events at ``>`` take two beats and ``name`` leaves at 14; sixteen attributes push it to 20.
     - serious
     - Attribute events leave as each value ends, the start tag's event at ``>``. An attribute whose URI a later declaration changes is sent again.
     - ``directed`` (1, 3 and 16 attributes followed at once by a tag, latency measured; a declaration after a prefixed attribute in the same tag).
   * - R5
     - ``<v>1</v>`` and a newline make two lookups and four events, which fills the two-event port; a comment every ten records drops the rate to 0.95.
     - serious
     - A tag's event carries the character data before it when it fits in 8 bits.
     - ``workload`` figure ``known_name_rate`` on indented records with comments.
   * - R6
     - ``xmlns:xsi="http://www.w3.org/2001/XMLSchema-instance"`` (41 bytes) gets no ID, so ``xsi:nil`` is unbound, or two long URIs share one ID and make false duplicates; ``xml:lang`` needs the 36-byte ``xml`` namespace.
     - serious
     - Values over 32 bytes are interned under a folded key. The sweep pins ``xml``, ``xmlns``, both reserved URIs and a no-ID entry, ``xml`` and ``xmlns`` are bound in every document, and a prefix without an ID resolves with a flag.
     - ``directed`` (SOAP and schema-instance documents, two long URIs differing only in their tails, ``xml:lang`` without a declaration, a declaration whose value's set is full).
   * - R7
     - ``<n1><q>``, flush, ``</q></n1>``: ``n1`` is interned again at another way and mismatches, and windows already inside keep reading the tag macros during the sweep.
     - serious
     - A flush waits for a ``tlast`` beat, drains the document, sweeps and reopens, with the flush shown pending.
     - ``flush`` (requests at random points under traffic, mid-document, between documents and in the first cycle after each reset, with the next document checked).
   * - R8
     - West 80 + columns 133 + channels 56 + tag macros 33.4 = 302 um against a 298 um core, and fakeram input hold needs some 20,000 buffers.
     - serious
     - Tag macros in one column on the west band's east edge, pins west. Every macro input is driven by a falling-edge register beside its macro group. The floorplan script checks that widths and heights add up.
     - Floorplan run (width and height check in ``flow/floorplan.tcl``); hold buffer count after repair, recorded in ``runs/``.
   * - R9
     - A beat with ``tkeep`` 0x000FFFFF ending in ``<ite``, then ``m>``: the funnel joins the parts across twelve empty bytes and ``<item>`` gets a wrong ID.
     - serious
     - ``tkeep`` is all ones except on a ``tlast`` beat, contiguous from byte 0. A beat that breaks the rule has its bytes dropped and reports a protocol error.
     - Testbench assertion on the rule at the input; ``errors`` (bad beats with and without ``tlast``).
   * - R10
     - The farthest sink is about 378 um from a root on the south edge, about 200 ps of buffered M5 before the leaves and clock gates.
     - minor
     - A straight trunk to the centre on strong buffers, then the tree.
     - Clock tree run, insertion and skew measured by the project's own script at every corner (first layout pass).
   * - R11
     - 31.25 bytes and 0.98 lookups a cycle let a design lose one cycle in fifty.
     - minor
     - Goals of 32 bytes a cycle and a known-name rate of 1.0, measured from an empty engine.
     - ``workload`` figures against the locked goals.
   * - S1
     - A flush in mid-document raises ``hold`` after the ``tlast`` beat, which also stops the clocks of the stages in front of the extractor, so the windows that the flush waits for never issue. A reset that arrives while ``hold`` is high gives those stages no edge to clear them.
     - serious
     - Flush and reset close ``s_axis_tready`` with a separate term in the ingress, and ``hold`` is low during reset, so the front stages keep running: their windows drain in a flush and their control state clears in a reset.
     - ``flush`` (mid-document request); ``reset_core`` (reset in mid-traffic, including while the input is held).
   * - S2
     - Outside, ``a`` and ``b`` bind to ``u``. ``<e a:x='1' b:x='2' xmlns:b='v'>`` is legal, but a check on arrival calls ``b:x`` a duplicate. The reverse case, ``b`` bound to ``v`` and ``xmlns:b='u'`` in the tag, is missed.
     - serious
     - On arrival only names as written are compared. Expanded names are compared at ``>``, once the tag's declarations are complete.
     - ``directed`` (both cases); ``tests/unit/check``.
   * - S3
     - ``<a><!--><b>--></a>``: the look-back finds ``-->`` in the comment opener's own dashes at the first content byte, so ``<b>`` becomes an element and ``</a>`` mismatches. ``<!--->`` fails the same way.
     - serious
     - Two classifier states after ``<!--`` for zero and one content bytes, in which ``-->`` cannot close the comment.
     - ``directed`` (both comments); ``tests/unit/classify``.
   * - S4
     - ``<r xmlns:a='u' xmlns:b='u'><a:x></b:x></r>``: a stack entry with one ID lets ``</b:x>`` match ``<a:x>``, and comparing resolved URIs would not help.
     - serious
     - The stack entry holds the prefix ID and the local ID as written, and an end tag must repeat both.
     - ``directed`` (the case above must report a mismatch); ``tests/unit/check``.
   * - S5
     - A falling-edge register right after the last rising-edge flop of a chain copies that flop's new value in the same shift pulse, and one at a chain's end launches at 5 ns against a 5 ns output budget.
     - serious
     - A chain that holds falling-edge registers starts with a rising-edge flop, then the falling-edge registers, then the rest of its rising-edge flops up to ``scan_out``.
     - ``make check-scan`` (scan shift simulation through every chain, with each chain's delay and polarity traced from the netlist) and ``make check-floorplan`` (chain ends are rising-edge and no synchronizer flop).
   * - S6
     - An end tag that restores three bindings raises ``hold`` only when it reaches the checker, after the next tag has issued, so that tag's event leaves 15 cycles after its window.
     - serious
     - The extractor counts each open element's declarations at issue and inserts N + 1 holes straight after its end tag, so the wait comes before later tags issue and shows at the port.
     - ``directed`` (shadowing tags followed at once by other tags, latency measured); ``workload`` figure ``tag_latency_max_cycles``.
   * - F1
     - ``<rec id="7"><name>``: the token of ``name`` carries the value end and ``>`` of ``rec`` before its name and its own ``>`` after it. The checker took two cycles for it and it carried three events, so the token queue filled and backpressure showed at the port (known-name rate 0.817, tag latency 16).
     - serious
     - The checker takes such a token whole, with the leading close beside the post region's close, and the event FIFO takes four events a cycle. The tokens that still split are listed in the specification.
     - ``workload`` figures (1.000 and 13); ``directed``; ``tests/unit/check`` (paired tokens, FIFO nearly full).
   * - F2
     - Ways 0 and 1 facing each other across one 26 um channel: each way brings 256 bits from each of its four macros to one row select, about 2,000 vertical wires across the channel, and global routing overflowed there by 90,542.
     - serious
     - Every way has a channel of its own, all columns mirrored to face east. The overflow fell to 49,850 after one pass and to 1,201 after five extra passes, all horizontal, beside each way's compare logic. Each macro's row is now compared beside its pins and only the match bits are selected, and a street across the columns at mid-height carries the key and the write data between the ways. The first global route then overflows by 7, against 699.
     - ``make check-floorplan`` (orientation and channel width of every column); ``runs/2026-12-25-first-tree-and-route.rst``, ``runs/2026-12-25-channel-per-way.rst``, ``runs/2026-12-25-first-routed.rst`` and ``runs/2026-12-26-street.rst``.
   * - E1
     - ``<r xmlns="urn:d"><a xmlns:L="urn:x"><c/></a></r>`` with a prefix ``L`` of 33 bytes, or one whose set in the table is full: the prefix has no ID, so the declaration binds under ``NO_ID``, which is the default namespace's key, and ``a`` and ``c`` go out in ``urn:x``. With two such declarations on one empty element the log restores the first one with the element's depth, and it outlives the element.
     - serious
     - A prefixed declaration whose prefix has no ID is not applied, in both revisions, and its NSDECL event sets the not-applied bit. The checker's first stage clears the declaration's valid bit as it registers the operation, so the accept term of the namespace recurrence is unchanged. A name with such a prefix resolves with the unresolved bit and URI ``NO_ID``, whatever the lookup under ``NO_ID`` finds.
     - ``directed`` (a 33-byte prefix declared under a default namespace and then used on an attribute, a paired leading close, an end tag and a tag that declares its own default; two 33-byte prefixes on an empty element and on one with content; a prefix whose set is full), in which the vector generator also checks that these declarations are not applied and that no name takes their URIs.
   * - E2
     - The reserved-prefix rule as an AND term on the scope's accept net changes the cones of about 930 binding registers, far beyond the ECO's limit of 250 cells added or moved, and lengthens the namespace recurrence. A flag loaded a cycle after the take would judge the second declaration of ``<a xmlns:xml="urn:o" xmlns:p="urn:p">`` by the first.
     - serious
     - The checker's first stage decides the rule from the nets that feed the NSDECL flags and the value's ID, clears the declaration's valid bit and sets RESERVED in the operation's errors, both registers loading with the take. The accept term is unchanged. Against the base's synthesis the revision's netlist has the same registers, and only three of them change their next state: the valid bit, the operation's RESERVED bit and bit 0 of the APB read data (E5).
     - ``directed`` of the ECO revision (``reserved_second_declaration``, ``reserved_shadow``, ``reserved_bindings_full``, ``reserved_log_full``, ``reserved_duplicate`` and ``refused_by_base``); ``make trace-compare-eco``; ``make registers-eco`` against the base's synthesis.
   * - E3
     - The frozen check fails as planned, since new flops on leaf nets change the tree's sinks and swept or moved cells fail its placement item. The incremental route can also move the clock trunks, and the base meets its insertion limit only with the clock nets above the leaves on M6 and M7, which the frozen clock-tree item does not compare.
     - serious
     - Every new and moved cell is named under the frozen table's ``except`` with its reason, and a goal bounds cells added plus moved at 250. Unchanged cells are locked during legalization, the detailed route holds the clock nets above the leaves as special nets, and the project's clock-tree check runs on the revision's layout.
     - ``signoff run --only frozen`` on the revision, which passed with the 250-cell goal on a filled copy of the trial on the layout of 6179628 (``runs/2026-12-27-eco-revision-trial.rst``); the clock wire by layer before and after the stage; ``make check-clock-tree`` on the revision's database and SPEF, which has not run yet.
   * - E4
     - ``xmlns:p="ettp://www.w3.org/XML/1998/namhspace"`` has the ``xml`` namespace's length and fold, bytes 0 and 30 being swapped, so it gets the pinned ID 0x02E with the xml flag of its NSDECL event clear. Bound, it makes ``p:b`` resolve to the ``xml`` namespace, and the rule that checks the flag alone lets it pass.
     - minor
     - The ECO revision refuses a declaration whose URI ID is 0x02E while the xml flag is clear, with RESERVED. The base keeps it as a listed limit of the fold. The ``xmlns`` namespace is looked up under its own 29 bytes, so its ID 0x074 always comes with its flag.
     - ``directed`` of the ECO revision (``reserved_folded``, ``reserved_positions_folded``, ``reserved_positions_folded_default`` and ``reserved_positions_folded_xml``, with the value in every position across a window).
   * - E5
     - Software cannot tell the revisions apart, so a legacy feed with reserved declarations is rejected by some engines and accepted by others with no way to see why.
     - minor
     - ID reads ``0x4B580100`` in the base and ``0x4B580101`` in the ECO revision, which is the one that checks the rule.
     - ``apb``, ``reset_apb`` and ``reset_both`` of the ECO revision; the APB unit bench and ``make four-state-eco`` on the revision.

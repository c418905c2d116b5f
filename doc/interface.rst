Karnali-XP interface
====================

Karnali-XP takes an XML byte stream on a 256-bit AXI4-Stream port, checks it for well-formedness and sends 64-bit events on a 128-bit AXI4-Stream port. Configuration and status sit on APB. This document gives what is seen at the ports and registers, in enough detail to verify the block from outside. The executable reference for every event and every name ID is the Python model in ``model/karnali_model.py``, and where the two disagree the model is corrected to follow this document.

Ports
-----

=================== ===== ===== ============================================================
Port                Dir   Width Description
=================== ===== ===== ============================================================
``clk``             in    1     Core clock, 800 MHz
``rst_n``           in    1     Core reset, active low, asynchronous assertion
``pclk``            in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in    1     APB reset, active low, asynchronous assertion
``s_axis_tdata``    in    256   Input bytes, byte ``i`` in bits ``8i+7:8i``
``s_axis_tkeep``    in    32    Valid bytes of the beat
``s_axis_tlast``    in    1     Last beat of a document
``s_axis_tvalid``   in    1     Beat valid
``s_axis_tready``   out   1     Beat accepted when high together with ``s_axis_tvalid``
``m_axis_tdata``    out   128   Events, event 0 in bits 63:0 and event 1 in bits 127:64
``m_axis_tkeep``    out   16    Valid 8-byte event lanes
``m_axis_tlast``    out   1     The beat holds a document's last event
``m_axis_tvalid``   out   1     Beat valid
``m_axis_tready``   in    1     Sink ready
``apb_paddr``       in    12    APB address
``apb_psel``        in    1     APB select
``apb_penable``     in    1     APB enable
``apb_pwrite``      in    1     APB write
``apb_pwdata``      in    32    APB write data
``apb_prdata``      out   32    APB read data
``apb_pready``      out   1     APB ready
``apb_pslverr``     out   1     APB error
``irq``             out   1     Error interrupt, ``pclk`` domain, level
``scan_en``         in    1     Scan shift enable, low in functional mode
``test_mode``       in    1     Test mode, low in functional mode
``scan_in``         in    8     Scan chain inputs
``scan_out``        out   8     Scan chain outputs
=================== ===== ===== ============================================================

``s_axis_*`` sit on the west edge, ``m_axis_*`` on the east edge, and the APB, interrupt, clock, reset and test ports on the south edge.

Input stream
------------

A document is a sequence of beats ending with a beat that has ``s_axis_tlast`` set. ``s_axis_tkeep`` must be all ones on every beat except a ``tlast`` beat, where it is contiguous from byte 0 and may be zero. A beat that breaks this rule is still accepted. Its bytes are dropped, the document continues as if the beat had not been sent, and the beat's slot reports a protocol error (ERROR bit 0). A bad beat with ``tlast`` still ends its document.

The engine holds its input with ``s_axis_tready`` low. There is no skid buffer, so every cycle that the engine needs shows at the port. The port is held for one cycle for each lookup beyond the first in a window, for one cycle for each name that is inserted into the symbol table (a new name whose set is full costs none), for the namespace restores after the end tag or empty-element tag of an element that declared N > 0 namespaces (N + 1 cycles after an end tag and N + 2 after an empty-element tag, or none for an element nested below 16 declaring elements, whose restores then delay the tags behind it), for a namespace declaration that follows n > 0 prefixed attributes of its tag with the declared prefix among the tag's first 16 attributes (1 + ⌈n / 2⌉ cycles from its value's lookup, for the checker's re-sends of those attributes; prefixes compare by their 24-bit name signatures, so an attribute whose different prefix has the declared prefix's signature counts too, and a declaration that the checker refuses or that leaves the binding unchanged is held the same), for the event port as described below, during reset and the table sweep that follows it, and during a flush. The held cycles of a window start five cycles after its acceptance, when it reaches the extractor, so later windows are accepted before them. The held cycles after a window's last lookup close the port only when a later window has already been accepted, except after a lookup that is held for restores after a ``>`` before its terminator, or for an empty namespace value beside other marks, and after the value's lookup of a declaration that re-sends attributes. The port is then held for all of that lookup's cycles, whether or not a beat follows, because the tags after that lookup wait for those cycles even when the source pauses. A window of character data with no names costs one cycle, so character data is accepted at 32 bytes a cycle.

A lookup carries the marks (the closing quotes of attribute values and the ``>`` of tags) after the terminator of the previous lookup in its window, or from the window's first byte, up to and including its own terminator. The last lookup of a window also carries the marks after it up to the window's end. The port is held for one more cycle for a lookup that carries the closing quote of an empty namespace value before its terminator and another mark from its terminator on, or the reverse, as the lookup of ``a`` does in ``<x xmlns=''><a>``. It is also held for one more cycle for a lookup that carries, before its terminator, the ``>`` of an end tag after which the port is held for restores, and the ``>`` of another tag from its terminator on, as the lookup of ``c`` does in ``<b xmlns:p='u'></b ><c>``. A document's last lookup is held for one more cycle when it carries the ``>`` of a tag from its terminator on and three of these: before its terminator the closing quote of a value that is not a namespace value, the ``>`` of a tag, and more than 255 bytes of character data since the tag close before that tag, and from its terminator on such a closing quote and character data. The lookup of ``r`` in ``<r><a x='1'/></r>`` followed by a line feed is one. A document's last lookup that is not held for that rule is held for one more cycle when it carries the closing quote of a prefixed attribute other than a namespace declaration, among the first 16 of its tag, and after it the ``>`` of a start tag or empty-element tag, unless the lookup also carries the ``>`` of a tag after which the port is held for restores. The lookup of ``lang`` in ``<a xml:lang='fr'/>`` is one.

The event port carries two events a beat, and a DOC_END ends its beat. Each lookup's events, counted as in the table below, join a queue in the cycle of the lookup's issue, and one beat leaves that queue at the end of every cycle. When a tag's event finds k > 1 whole beats ahead of its own beat there, the port is held for k − 1 cycles from the second cycle after the lookup's issue, whether or not a beat is offered. A window without lookups counts as one lookup that carries its marks. While ``m_axis_tready`` is low, events also wait in a 32-entry event buffer, and the port is held while that buffer cannot take the events on their way to it.

============================= ==============================================================================================
Counted for a lookup          When
============================= ==============================================================================================
One for each mark             Each value end and each tag close that the lookup carries
TEXT before a tag close       More than 255 bytes of character data go before the close
Re-sent ATTR, one each        The lookup of a namespace declaration's value, for each earlier prefixed attribute among the
                              first 16 of its tag with the declared prefix
ERROR, once                   Its window broke the ``tkeep`` rule, or it carries a syntax error, a name of over 32 bytes or an
                              end tag with no element open. At a document's end also when an element is left open, the
                              document ends inside markup, or the lookup carries an end tag, a value end or the ``>`` of a
                              tag whose element name has a prefix
TEXT at a document's end      Character data is pending
DOC_END                       At a document's end
============================= ==============================================================================================

A window's first lookup issues five cycles after the window is accepted when nothing holds. For example, a one-beat document ``<a/>`` with a line feed counts START, TEXT and DOC_END in two beats, so of such documents sent back to back after an idle gap, the third one's tag finds two beats ahead of it and the port is held for one cycle. An error that names decide, such as a mismatched end tag, is counted only at a document's end, so inside a document its ERROR is not counted and can make the tags behind it late while the event port is saturated.

A beat's first event leaves 12 cycles after the beat is accepted when nothing holds, of which 7 lie between the extractor's issue and the port.

Names and lookups
-----------------

Each element name, attribute name and end-tag name is looked up in the symbol table. A qualified name ``p:local`` is looked up as two names, the prefix and then the local part. The value of a namespace declaration (an attribute named ``xmlns`` or with the prefix ``xmlns``) is looked up as a name too, so that bindings hold a URI ID. An empty namespace value makes no lookup. Character data, comments, CDATA sections, processing instructions and declarations make no lookups.

A name is a run of bytes other than white space (0x20, 0x09, 0x0A, 0x0D) and ``/ > = " ' < :``. Bytes of 0x80 and above are name bytes, so UTF-8 names pass unchanged. The lookup of a name counts in the window that holds the byte after it (its terminator). A namespace value counts in the window that holds its closing quote. A name or value that the document's end cuts off is not looked up.

Name IDs are 10 bits, ``{way[1:0], set[7:0]}``. A name of up to 32 bytes is looked up under its bytes, zero-filled to 32. A namespace value of over 32 bytes is looked up under a folded key: byte 0 is 0xFF (which cannot occur in UTF-8), byte 1 the value's length modulo 256, and byte ``2 + j`` the XOR of the value's bytes at the offsets ``n`` with ``n mod 30 = j``. The set and signature come from

.. code-block:: text

   h   = (length * 0x9E3779B1) mod 2^32  XOR  XOR over i of rotl32(key[i], (5 * i) mod 32)
   set = h[7:0] ^ h[15:8] ^ h[23:16] ^ h[31:24]
   signature = h[23:0]

where ``length`` is the name's length (32 for a folded key). A new name takes the first free way of its set. The table has three ways of 256 sets. A name whose set is full passes with ID ``NO_ID`` (0x2FF, way 2 and set 255) and a table-full error. A name of over 32 bytes that is not a namespace value passes with ``NO_ID`` and an overlong-name error. The table persists across documents and is cleared by a core reset and by a flush. After each clear it holds five pinned entries that are never replaced: the no-ID entry (way 2, set 255), and in way 0 the prefixes ``xml`` (ID 0x066) and ``xmlns`` (0x073), the namespace ``http://www.w3.org/XML/1998/namespace`` (0x02E, under its folded key) and ``http://www.w3.org/2000/xmlns/`` (0x074).

Well-formedness rules
---------------------

The engine checks the following rules. Each failure sets one error class.

===== ================== ==============================================================================
Bit   Class              Failure
===== ================== ==============================================================================
0     PROTOCOL           A beat broke the ``tkeep`` rule
1     SYNTAX             Malformed markup: ``<`` not followed by a name, ``!``, ``?`` or ``/``; ``<`` inside a tag or an attribute value; a quote without an attribute name; an attribute without a value; a missing ``=``; an unquoted value; ``/`` in a start tag not followed by ``>``; an empty end tag; a name after white space in an end tag; a colon without a name before it or after it; a second prefix; a prefixed declaration with an empty value
2     MISMATCH           An end tag differs from its start tag as written (prefix ID and local ID), and the open element is closed all the same
3     UNDERFLOW          An end tag with no open element
4     UNCLOSED           The document ended inside markup or with open elements
5     DUP_ATTR           Two attributes of a tag have the same name as written
6     DUP_EXPANDED       Two prefixed attributes of a tag have the same namespace URI and local name, once the tag's declarations are applied
7     UNBOUND            A prefix of a start or empty-element tag, or of its attributes, is not bound at the tag's ``>``. A prefix without an ID reports its lookup's TABLE_FULL or LONG_NAME instead
8     DEPTH              An element deeper than 256 levels (it is not checked)
9     ATTR_OVERFLOW      A seventeenth or later attribute in a tag (it is compared as written with the first sixteen and not checked otherwise, and a declaration there is not applied)
10    TABLE_FULL         A name's set had no free way
11    LONG_NAME          A name of over 32 bytes (not a namespace value)
12    NS_OVERFLOW        A declaration found all 32 bindings or all 64 log entries in use (it is not applied)
13    RESERVED           A declaration breaks the reserved-prefix rule of Namespaces in XML (ECO revision only, and it is not applied)
===== ================== ==============================================================================

Each class is reported in the ERROR event of the slot in which it is found. A value's classes (DUP_ATTR, ATTR_OVERFLOW, NS_OVERFLOW, RESERVED) are found in the slot where the value ends, a start tag's (DEPTH, UNBOUND, DUP_EXPANDED) and an end tag's (MISMATCH, UNDERFLOW) at its ``>``, TABLE_FULL and LONG_NAME at the name's terminator, and UNCLOSED in the document's last slot.

After a SYNTAX error, the rest of the document's events, lookups and inserts are free, that is, not specified here. The document's DOC_END still carries its byte count and every class found.

Comments, CDATA sections and processing instructions are recognised by their delimiters. A comment can only close at a ``-->`` whose two dashes are both content, so ``<!-->`` and ``<!--->`` stay open. A processing instruction closes at a ``?>`` whose ``?`` is content, so ``<?>`` stays open. ``<!`` followed by anything other than ``--`` or ``[CDATA[`` starts a declaration that ends at the next ``>``, so an internal DTD subset is not supported. Entity references, the ``--`` rule inside comments, the characters allowed in names, the single root element (several roots, character data outside the root, no root) and the white space between attributes are not checked.

Name IDs and matching follow these rules:

* An end tag matches when it has a prefix exactly when its start tag has one, and both the prefix ID and the local ID are equal. Two parts that both lack an ID (``NO_ID``) count as equal, so a mismatch between two overlong names is not detected.
* The duplicate check as written compares an attribute, when its value ends, with the earlier attributes of the tag. A part without an ID never equals another.
* At the tag's ``>``, every pair of prefixed attributes is compared by resolved URI and local ID. A pair already equal as written is not reported again, and a URI without an ID never equals another. Namespace declarations take part in the check as written only.
* A prefixed declaration whose prefix has no ID (over 32 bytes, or its set full) is not applied, in both revisions, because ``NO_ID`` is the default namespace's prefix key in the bindings. It never changes the default namespace, and a later name with that prefix resolves with the prefix-unresolved bit and URI ``NO_ID``.
* An unprefixed element takes the default namespace in force. An unprefixed attribute has no namespace. ``xml`` and ``xmlns`` are bound to their namespaces in every document unless declared otherwise. The base accepts declarations that bind the reserved prefixes or namespaces and only reports them in the NSDECL event. The ECO revision refuses them, as described under Reserved declarations in the ECO revision.
* A declaration of a prefix not in scope takes one of the 32 bindings, the default namespace included, and a declaration of a prefix in scope pushes the shadowed binding to the log. The implicit ``xml`` and ``xmlns`` bindings take none.

Events
------

Events are 64 bits, with the type in bits 63:60. IDs are 10 bits, and ``NO_ID`` stands for "no namespace" in a URI field, for "no prefix" in a prefix field and for the default namespace in a declaration's prefix field. A prefixed declaration whose prefix has no ID also carries ``NO_ID`` there, with its default bit low and its not-applied bit high. Depth fields are the element's nesting level (root = 1) modulo 256, and 0 for an END with underflow.

======= ====== =================================================================================================
Type    Code   Sent
======= ====== =================================================================================================
START   1      At the ``>`` of a start tag, after the tag's attribute events
END     2      At the ``>`` of an end tag (an empty-element tag sends only START, with its empty bit)
ATTR    3      When an attribute's value ends, and again, right after the NSDECL of a later declaration in the same tag that changes its URI, in index order
NSDECL  4      When a namespace declaration's value ends
TEXT    5      Immediately before a START or END whose preceding character data exceeds 255 bytes, and at document end when character data is pending
DOC_END 6      After the last event of a document
ERROR   7      After the other events of the slot in which the errors were found
======= ====== =================================================================================================

START and END:

======= ===========================================================
Bits    Field
======= ===========================================================
59:50   Local ID
49:40   Prefix ID, ``NO_ID`` without prefix
39:30   Resolved namespace URI ID
29:22   Character data and CDATA content since the previous tag, in bytes (0 when a TEXT event went before)
21:17   Attribute count of the tag, saturating at 31 (START)
16      Empty-element tag (START)
15      Prefix unresolved (unbound, or without an ID)
14      Has a prefix
13:6    Depth
5       Mismatch (END)
4       Underflow (END)
======= ===========================================================

ATTR:

======= ===========================================================
Bits    Field
======= ===========================================================
59:50   Local ID
49:40   Prefix ID, ``NO_ID`` without prefix
39:30   Namespace URI ID, ``NO_ID`` for an unprefixed or unresolved attribute
21:17   Index of the attribute in its tag, from 0, saturating at 31
16      Re-sent after a later declaration
15      Prefix unresolved when sent
14      Has a prefix
13:6    Depth of the element
======= ===========================================================

NSDECL:

======= ==================================================================================================
Bits    Field
======= ==================================================================================================
59:50   Declared prefix ID, ``NO_ID`` for the default namespace
39:30   Namespace URI ID, ``NO_ID`` for an empty value
21:17   Index of the attribute in its tag, from 0, saturating at 31
16      Default namespace declaration
15      Empty value
14      Not applied (duplicate, overflow, empty prefixed value, prefix without an ID, beyond depth 256, or reserved)
13:6    Depth of the element
5       Prefix is ``xml``
4       Prefix is ``xmlns``
3       Value is the ``xml`` namespace
2       Value is the ``xmlns`` namespace
======= ==================================================================================================

TEXT carries its byte count in bits 59:28, counted as for START and END. DOC_END carries ``CONFIG.ENGINE_ID`` in bits 59:52, the document's accepted byte count, the bytes of bad beats left out, in bits 51:20 and the OR of the document's error classes in bits 15:0. ERROR carries the error classes in bits 59:44 and the index of the window in its document (from 0, a bad beat counting as a window) in bits 43:12.

At document end the order is the last slot's events, the pending TEXT, ERROR and DOC_END.

Reserved declarations in the ECO revision
-----------------------------------------

The ECO revision ``karnali_eco`` adds the reserved-prefix rule of Namespaces in XML. The prefix ``xml`` may be bound only to ``http://www.w3.org/XML/1998/namespace``, the prefix ``xmlns`` may not be declared, and neither namespace may be bound to another prefix or declared as the default namespace. In terms of the NSDECL flags, a declaration is reserved when

.. code-block:: text

   reserved = bit 4  OR  (bit 5 XOR bit 3)  OR  bit 2  OR  (URI ID == 0x02E AND NOT bit 3)

The last term catches a long value that shares the ``xml`` namespace's folded key without being that namespace, such as ``ettp://www.w3.org/XML/1998/namhspace`` (bytes 0 and 30 swapped). It gets the pinned ID 0x02E with bit 3 clear, which the base accepts as a limit of the fold. The ``xmlns`` namespace is short enough to be looked up under its own bytes, so its ID 0x074 always comes with bit 2.

================================================================ ===================== =====================
Declaration                                                      Base                  ECO revision
================================================================ ===================== =====================
``xmlns:xml="http://www.w3.org/XML/1998/namespace"``             applied               applied
``xmlns:xml="urn:o"``, any other value, or one without an ID     applied               RESERVED, not applied
``xmlns:xml="http://www.w3.org/2000/xmlns/"``                    applied               RESERVED, not applied
``xmlns:xmlns="urn:o"``, with any value but an empty one         applied               RESERVED, not applied
``xmlns:p="http://www.w3.org/XML/1998/namespace"``               applied               RESERVED, not applied
``xmlns:p="http://www.w3.org/2000/xmlns/"``                      applied               RESERVED, not applied
``xmlns="http://www.w3.org/XML/1998/namespace"``                 applied               RESERVED, not applied
``xmlns="http://www.w3.org/2000/xmlns/"``                        applied               RESERVED, not applied
``xmlns:p="ettp://www.w3.org/XML/1998/namhspace"``               applied, as 0x02E     RESERVED, not applied
``xmlns:xml=""`` or ``xmlns:xmlns=""``                           SYNTAX, not applied   SYNTAX, not applied
================================================================ ===================== =====================

The rule is judged on each declaration that the base would apply as far as its tag's names as written tell: one among the first 16 attributes of its tag, not a duplicate as written, with a value when it has a prefix, with a prefix that has an ID, and in an element no deeper than 256 levels. A declaration refused for one of those reasons reports that reason alone, as in the base, so undeclaring ``xml`` with an empty value stays a SYNTAX error. A reserved declaration never reaches the bindings, so it never reports NS_OVERFLOW, whatever the bindings and the log hold.

A reserved declaration sends its NSDECL event when its value ends, as in the base, with the same prefix, URI, index, depth and flag fields, and with bit 14 (not applied) set. RESERVED is set in the ERROR event of the slot in which the value ends, in the document's DOC_END and in the APB ERROR register, and raises ``irq`` like any other class.

A refused declaration leaves the bindings as they were, and every later name, in its own tag too, resolves as if it had not been written. An earlier attribute of the same tag with the declared prefix is not re-sent, and the expanded-name check at the tag's ``>`` does not see the declaration. In ``<e p:a="1" xmlns:p="http://www.w3.org/XML/1998/namespace">`` with ``p`` unbound outside, ``p:a`` is sent once with its unresolved bit, and the tag reports UNBOUND and RESERVED. In ``<e xml:lang="en" xmlns:xml="urn:o">``, ``xml:lang`` keeps the ``xml`` namespace. The declaration still takes its place in the attribute buffer and counts as one of the tag's attributes, so a second copy of it in the same tag is a duplicate as written. Each declaration is judged by itself: in ``<a xmlns:xml="urn:o" xmlns:p="urn:p">`` the first is refused and the second is applied.

Event stream
------------

Each beat carries one or two events. Event 0 is the earlier one. ``m_axis_tkeep`` is ``16'h00FF`` for one event and ``16'hFFFF`` for two. DOC_END is always the last event of its beat and sets ``m_axis_tlast``. Events leave as soon as they are ready, so how events pair into beats depends on timing, and only their order is specified. The port follows the AXI4-Stream rules: ``m_axis_tvalid`` stays high and the data stay stable until the handshake.

APB registers
-------------

Registers are 32 bits and word aligned (``apb_paddr[1:0]`` is ignored). Every access completes in its first access cycle (``apb_pready`` high) while the APB domain is out of reset, except in the first ``pclk`` cycle after an APB reset. An access to an unmapped offset reads 0, writes nothing and returns ``apb_pslverr`` high.

====== ============ ====== ============ ==========================================================
Offset Name         Access Reset        Fields
====== ============ ====== ============ ==========================================================
0x000  ID           RO     see below    Identification
0x004  CONFIG       RW     0            [7:0] ENGINE_ID, copied into every DOC_END
0x008  COMMAND      WO     .            [0] FLUSH, write 1 to request a table flush; reads 0
0x00C  STATUS       RO     0            [0] FLUSH_PENDING, [1] SWEEP_BUSY, [2] LINK_UP
0x010  ERROR        RW1C   0            [15:0] sticky error classes
0x014  IRQ_ENABLE   RW     0            [15:0] interrupt enables
0x018  DOCUMENTS    RO     0            Documents ended
0x01C  EVENTS       RO     0            Events sent
0x020  LOOKUPS      RO     0            Lookups made
0x024  INSERTS      RO     0            Names inserted
====== ============ ====== ============ ==========================================================

Bits outside the listed fields read 0 and ignore writes. Writes to read-only registers change nothing and complete without an error.

ID reads ``0x4B580100`` in the base and ``0x4B580101`` in the ECO revision. Only the revision that reads ``0x4B580101`` checks the reserved-prefix rule and sets RESERVED.

``irq`` is high while any bit of ``ERROR & IRQ_ENABLE`` is set. ``LINK_UP`` is set once a handshake with the core has completed since the last APB reset, and cleared when a request goes unanswered for 15 ``pclk`` cycles (a core reset of over about 150 ns).

Configuration and status cross between the clocks by one request and acknowledge handshake that runs all the time, about one round trip every four to six ``pclk`` cycles. A CONFIG write reaches the core within 10 ``pclk`` cycles, and the core's counters and error classes reach the registers within 10 ``pclk`` cycles. The counters are copies taken at a handshake, so a read can be up to one round trip old.

Flush
-----

Writing 1 to ``COMMAND.FLUSH`` clears the symbol table at the next document boundary. The engine accepts beats up to and including the next ``tlast`` beat and then keeps ``s_axis_tready`` low until every token of that document has left the checker and the insert queue is empty. It then sweeps the table (256 cycles) and reopens, and the next document is interned in an empty table. If no beat of a document has been accepted since the last document end (or since the last sweep), the flush starts at once. ``STATUS.FLUSH_PENDING`` reads 1 from the write until the engine reopens.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. Both clocks must run during a reset, and both resets must be asserted together at power-up.

A core reset (``rst_n``) drops every beat, token and event in flight, clears the document state and the core's counters, and is followed by a table sweep of 256 cycles. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the assertion (the synchronized reset gates them directly) until the sweep ends. The APB registers keep their values, and a flush that was pending is completed by the reset's sweep. The next handshake refreshes the counter copies from the core's zeroed counters. Error classes that the core found before the reset are kept, and reach ERROR with that handshake within five ``pclk`` cycles of the release.

An APB reset (``presetn``) returns every APB register to its reset value and holds ``apb_pready`` low from its assertion until one ``pclk`` cycle after its synchronized release, so an access phase in that first cycle waits one cycle. Traffic goes on. The core keeps its configuration until the first handshake after the reset delivers the reset value of CONFIG. The reset never requests a flush. A flush that has already been carried to the core completes, while a COMMAND write that the handshake has not yet carried (up to about three ``pclk`` cycles after the write) is lost with the other APB registers. Error classes that have not reached ERROR when the reset is asserted, and those that the core finds until two ``clk`` cycles after the synchronized release, are dropped in the same way.

When both resets are asserted together, each domain behaves as above and the handshake restarts from its idle state.

Where requests meet
-------------------

=========================================== ===================================================================================================
Case                                        Outcome
=========================================== ===================================================================================================
Insert and lookup on the same set           The table behaves as if lookups were made one at a time in document order: a name inserted by one lookup hits on the very next one, and a later new name in the same set takes the next free way
Flush against traffic                       The flush waits for the next document boundary, so the document in progress completes with its own IDs
Restore against resolution                  A name after an end tag resolves with the bindings restored, however many were shadowed
Declaration against earlier attributes      An attribute whose URI a later declaration in the same tag changes is sent again with the new URI
CONFIG write against a crossing in flight   The write lands in the register at once, and the latest value reaches the core at the next handshake
Two flush requests before the first starts  They merge into one flush
Flush against a core reset                  The reset's sweep completes the flush
Reset against a transfer                    A beat is not accepted and an event is not offered while the logic behind the port is in reset
=========================================== ===================================================================================================

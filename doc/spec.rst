Karnali-XP specification
========================

Karnali-XP is one XML engine of an XML-offload chip. It takes a 256-bit byte stream from the reassembly block on its west edge, classifies every byte, interns every name in an SRAM symbol table, checks tag nesting, attribute uniqueness and namespace scope, and sends 64-bit events east to the schema validator. The chip places eight copies, one per 200 Gb/s port, so the block is closed once, on ASAP7 at 800 MHz, as a single hardened level named ``karnali``. The symbol table has three ways, which the requirements accept after trial synthesis: 17 fakeram macros and 768 names. A second revision, ``karnali_eco``, adds the reserved-prefix rule of Namespaces in XML by a functional ECO on the frozen base.

What the block does at its ports, its registers and its event format are in the interface document (``doc/interface.rst``). This document is the plan: how the engine is built, how it is clocked, reset and tested, and how it is laid out.

Design targets
--------------

================================= ==============================================================
Target                            Value
================================= ==============================================================
Core clock ``clk``                800 MHz (1250 ps) at SS, 0.63 V, 100 C, 5% OCV
Setup and hold uncertainty        35 ps and 8 ps, hold also at FF
APB clock ``pclk``                100 MHz, asynchronous to ``clk``
Modes                             ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
Input stream delay                500 ps in and out, west edge
Event stream delay                560 ps in and out, east edge
APB and interrupt delay           5 ns, south edge
Clock tree                        Insertion delay at most 350 ps, skew within 80 ps
Outline                           Rectangle 1.3 wide by 1 tall, 52% utilization
Routing                           Signals on M1 to M7
Vt mix                            SLVT at most 28% of cells
Static IR drop                    3% per rail, with 2.0 mW per 64x256 macro and 0.6 mW per other macro
Character data rate               32 bytes a cycle (200 Gb/s needs 31.25)
Known-name rate                   One lookup a cycle where names bind
Tag latency                       At most 13 cycles from a tag's last byte to its event, without backpressure
================================= ==============================================================

Data flow
---------

Bytes move in 32-byte windows through a fixed pipeline.

============ =============== ====================================================================================== ======
Unit         Module          Work                                                                                   Cycles
============ =============== ====================================================================================== ======
ingress      ``kx_ingress``  Port register, ``s_axis_tready``, flush and reset sequencing                           1
classifier   ``kx_classify`` Per-byte transitions with an 8-byte look-back, composed over the window, carried state 3
extractor    ``kx_extract``  Slot issue, name alignment from a 64-byte funnel, hash, hold and holes                 2
symbol table ``kx_symtab``   Macro read, four-way compare, insert queue and bypass, hit, insert or full             3
checker      ``kx_check``    Token queue, depth stack, attribute buffer, namespace scope and resolution, events     2
event        ``kx_event``    32-entry event FIFO taking four events a cycle, lane packing, port register            1
APB          ``kx_apb``      Registers, counters, interrupt, crossings to the core                                  (pclk)
============ =============== ====================================================================================== ======

That makes 12 cycles from a window's acceptance to the event of its first slot, against the limit of 13: five in front of the extractor's issue and seven from the issue to the port. We keep the last cycle as margin. A later slot of the same window leaves later by the hold cycles before it, and those show at the input port.

Classifier
~~~~~~~~~~

Each byte moves a 16-state machine (text, the start of a tag, element name, between attributes, attribute name, after ``=``, double- and single-quoted value, end tag, ``<!``, three comment states, CDATA, and two processing-instruction states). Multi-byte delimiters (``<!--``, ``-->``, ``<![CDATA[``, ``]]>``, ``<?``, ``?>``, ``/>``, ``</``) are found by looking back at up to eight earlier bytes of the document, so that each byte's transition needs only the state. The two states after ``<!--`` exist so that the dashes of the opener can never close the comment (``<!-->`` and ``<!--->`` stay open).

Composition over the window does not depend on the incoming state, so it is pipelined. We factor the 16 states into an 11-valued mode (text, tag or end tag, start tag, the two quoted values, ``<!``, the three comment states, CDATA and the two processing-instruction states) and a start-tag substate that depends on the bytes alone. Stage 1 builds, for each group of eight bytes, the map from the mode at the group's start to the mode at its end, working backward from the group's last byte so that every multiplexer is selected by a byte flag. Stage 2 runs the carried mode through the four group maps in series, which is the only recurrence across windows, and registers each group's start. Stage 3 reruns each group from its start to give every byte's state and syntax flag. The byte classes (markup, attribute, character data, comment and CDATA) follow from the states before and after each byte.

Extractor and slots
~~~~~~~~~~~~~~~~~~~

The extractor issues one slot a cycle. A slot carries at most one lookup, with the structural marks (a value's end, a tag's ``>``, character-data counts) that lie between the previous lookup's terminator and its own, and those at its own terminator. The last slot of a window also carries the marks up to the window's end. A ``>`` therefore never costs a slot of its own, and a window with ``k`` lookups takes ``max(k, 1)`` cycles.

The name is aligned from a 64-byte funnel of the current and previous windows, zero-filled past its length, and hashed in the issue cycle, so that ``set_index`` comes straight from the slot register into the macros' address. Names of over 32 bytes are counted across windows and pass without a key. Namespace values of any length keep a running length, a running 30-byte fold for the folded key, and running compares against both reserved URIs.

The extractor stalls the stages in front of it with one registered signal, ``hold``. It is computed a cycle ahead and raised for each extra lookup in a window, for each hole, and never during reset. A hole is an issue cycle without a slot. The extractor owes one hole for each insert that the symbol table reports, and after an end tag whose element declared N namespaces it owes N + 1 holes for the checker's restores, N + 2 after such an empty-element tag. It counts declarations on a stack of the 16 innermost declaring elements. For a namespace declaration whose prefix matches n > 0 earlier prefixed attributes among the first 16 of its tag, it owes the checker's 1 + ⌈n / 2⌉ cycles of re-sends as holes after the value's lookup and counts the n re-sent ATTR events for the event port (``kx_extract_resends``). It keeps a 24-bit signature of each such attribute's prefix, so a different prefix with the same signature is counted too and holds the port for cycles that the checker does not take. It also issues holes while the checker signals backpressure, and while the event port would keep a tag waiting (see Checker). The stages in front of the extractor run on ``clk`` gated by ``hold`` through ``kx_clock_gate``, and ``s_axis_tready`` is ``port_hold`` inverted and gated by the ingress's open state. ``port_hold`` is a copy of ``hold`` that also stays high for the event port's hold when no window waits, and for the holes of any slot when some of them pay for restores or a split ahead of its last close. ``hold`` only rises while a window waits, so without the copy those holes would not show when the source pauses after the slot's window or after a document's last window, and the tag that waits for that work would count them. Reset and flush close the port with that separate term and keep the front stages clocked, so that a flush drains the windows in front of the extractor and a reset clears their control state.

Symbol table
~~~~~~~~~~~~

The table has ``WAYS`` ways of 256 sets (``WAYS`` = 3, and the RTL builds with 4 as well). Each way has a column of four ``fakeram7_64x256`` name macros, one per quarter of the sets, holding the 256-bit zero-filled name, and one ``fakeram7_256x32`` tag macro holding a valid bit, a pinned bit, the length and a 24-bit signature. The trial synthesis gave 113,868 cells with four ways and 101,269 with three, both well above the planned 50,000, and three come nearer to the plan. A lookup reads every tag macro and, in each way, the name macro of its quarter, and compares name, length and signature. Each of a way's four macros has its own 256-bit comparator beside its pins, and the quarter bits of the set index select one of the four match bits, so read data never leave their macro's row.

Every macro has a single port and every lookup reads all tag macros, so an insert cannot write in a cycle that reads. A miss goes into a four-entry insert queue and reports itself to the extractor, which issues a hole. The queue writes its head in the first hole. The compare stage checks the queue and the writes made after its own read, and the allocation of a later miss sees every earlier allocation in its set, so that a name inserted in one cycle hits on the next. Only new names pay for the write slot.

The table is cleared after a core reset and by a flush, by a 256-cycle sweep of the tag macros. The sweep writes the five pinned entries of the interface document, with their name rows.

Checker
~~~~~~~

Results enter the checker through an eight-entry token queue. The first stage turns each token into one operation from the names as written, and the second stage executes it against the bindings and the depth stack in one cycle. The queue absorbs the extra cycles that the checker takes for restores, re-sent attributes and the rare operations listed below, while backpressure keeps the extractor from issuing more.

A token whose pre and post regions both end a value or close a tag is taken whole. Either the pre region's close travels as a leading close beside the post region's close, or the pre region's value end travels beside a second attribute that ends in the post region. The second attribute is always unprefixed, so it needs no resolution and no entry in the resolved attribute buffer. A leading start tag followed by its own end tag leaves the stack as it was and frees only its scope. Two start tags in one operation write the lower entry to the stack macro and keep the upper one, which is the top, as a deferred write that takes the next cycle in which the port is free. A pop drops it, and a later push writes it and is deferred in its place. The leading close resolves on the scope's restore port, whose compare no restore needs while an operation executes, so the attribute, the leading close and the close each have a port. When more than 255 bytes of text go before it, its TEXT event travels with it. A declaration that re-sends nothing executes in the cycle of its own start tag's close, and that close's resolution takes the new binding by forwarding.

A leading end tag is followed by a start, empty-element or end tag, as in ``</a ><b>`` or ``</b ></a>``, where the white space puts the first end tag's ``>`` in the token of the next name. It is checked against the top of the depth stack and popped, and a start tag in the same operation replaces the top. An end tag after it is checked against the second level, and both are popped in the one cycle. Each stack entry records whether its tag declared namespaces. When the closed element did, the second stage runs the end tag alone in a cycle of its own, so that its scope is freed and restored before the next tag resolves. Restoring N shadowed bindings takes all of the element's N + 1 restore holes, so the extractor owes one more hole for such a token.

The first stage still splits a token in two when one of its regions holds a declaration's value end and the other has work, when its pre region holds an empty-element tag that declared namespaces, when a close of the pair would leave the stack's 256 levels, when the pair would carry more than four events besides its ERROR, or four right after an operation that may owe its ERROR or DOC_END, for malformed tags, and when an end tag has left attributes of an unfinished tag to refresh. Each split costs one cycle. A declaration's value end shares a token with other work only when the value is empty, as in ``<x xmlns=''><a>``, because the declaration must be accepted before the names beside it resolve, and the extractor owes a hole for that token. For a declaring empty-element tag the restore holes pay, because the extractor owes N + 2 of them. Two opening closes need two free levels and a leading end tag frees one, so a pair fits up to depth 254, 255 or 256, and deeper input is an error. A document's last token pairs like any other, whether or not a token waits behind it. Tokens from the tokenizer never carry more than four events besides their ERROR, nor four right after an operation that may owe one.

The depth stack holds one 32-bit entry a level in a ``fakeram7_256x32`` macro, with the top three levels in flops, so that each end tag compares against the top that the previous tag's push or pop selected, and an end tag after a leading end tag against the second level. A pop takes the second level into the top and reads a new one from the macro. Two pops in one cycle would need two reads, so the third level is kept as well. A push takes the second level into it, a pop that has it moves it up and reads the level below it, and two pops make it the top and read the new second level. An operation that leaves the stack alone reads the third level again when two pops have used it. In legal input it is back by the next pair of end tags, since the name of the first end tag closed after white space comes before every such pair. When a pair still finds it missing, the leading end tag runs alone first. An entry holds the prefix ID and local ID as written, whether the name had a prefix, whether the tag declared namespaces, and the namespace log pointer at the start of the tag. Elements deeper than 256 levels pass with a flag.

Namespace scope holds 32 bindings in flops, each ``{prefix ID, URI ID, depth}``. A declaration whose prefix is already bound pushes the shadowed binding, 28 bits, to the ``fakeram7_64x28`` log. An end tag frees its scope's bindings at once and restores the shadowed ones one a cycle. The top entry is read from the log while the end tag waits, and restoring N bindings takes N + 1 cycles after the close, which the extractor's holes pay for. When the close comes in the cycle after the declaration that wrote the top entry, as in ``<k xmlns:s='u'/>`` or ``<k xmlns:s='u'></k>``, the log's port is still taken by that write. The restore then takes the entry from the write register and writes the binding back in the cycle after the close, and reads a second entry from the log a cycle later, so N > 1 bindings still take N + 1 cycles. An empty-element tag owes one hole more than an end tag, because its last declaration may take the cycle before its close, as in ``<k xmlns:q='u' xmlns:s='u'/>``. A declaration accepted in one cycle resolves the very next name, so the binding registers and their accept term form the second one-cycle recurrence. The ECO revision leaves that term and the recurrence as they are, because its rule is decided in the first stage (see ECO revision).

The default namespace is bound under the prefix key ``NO_ID``, which is also the ID of any name that has none. The first stage therefore refuses a prefixed declaration whose prefix has no ID, by a term in the declaration's valid bit as it registers the operation, so the accept term and the recurrence stay as they are in both revisions. A name whose prefix has no ID still looks up key ``NO_ID``, and the second stage discards what that finds.

The 16-entry attribute buffer holds the open tag's attributes for the two duplicate checks. Each attribute's event leaves when its value ends, resolved against the bindings in force, and the start tag's event leaves at ``>``. A tag's event carries the character data before it when it fits in 8 bits, so ordinary records make about one event per lookup and the two-event port keeps up.

An operation writes up to four events a cycle into the event registers, and the event FIFO puts each valid lane into the next free entry. The FIFO is four banks of eight entries by index, so any four consecutive entries sit in different banks. An ERROR takes a lane whether or not it is sent, and an empty ERROR lane leaves a gap that the FIFO closes. A resolvable attribute whose value ends beside a start tag's check is checked against the other attributes a cycle late, so its operation retires without the ERROR and owes it to the first lane of the next cycle. At a document's end the ERROR must still go before the DOC_END, so such an operation takes a second cycle for both, and the extractor owes a hole for that slot unless its close already owes restore holes. A pair with four events besides its ERROR owes the ERROR in the same way. An operation at a document's end whose other events fill the lanes owes its DOC_END, which then leads the next document's events. When four events besides its ERROR fill them, as in the last token of ``<r><a x='1'/></r>`` with a line feed after it (ATTR, START, END and TEXT), its ERROR and DOC_END take a second cycle, and the extractor owes a hole for that slot. It counts the character data since the last tag close as the checker does, to find the TEXT of more than 255 bytes that a leading close can bring. The owed lane is placed in the next cycle whether or not the checker goes on, so an operation that goes may bring five events to the FIFO. The checker therefore goes on only while the FIFO has five free entries besides the events in the event registers and those that the operation may still place, at most four. The credit is what stops the checker when ``m_axis_tready`` stays low.

With ``m_axis_tready`` high the port still carries only two events a beat, and a DOC_END ends its beat, so short documents or tags with several attributes can bring events faster than it carries them. The latency measure (Workload figures) leaves one cycle of delay free and asks for a held cycle at the input for every further cycle, counted from the window's acceptance to the cycle 7 before the event's. In free flow the window's first slot reaches the slot register six ready cycles after the acceptance, so a tag whose event leaves k cycles late needs the k − 1 cycles after its slot held. The checker cannot raise those holds in time. It sees a token three cycles after its slot, and its registered ``back_pressure`` reaches the port two cycles after the state it is computed from. After an idle gap, the third of four back-to-back ``<a/>`` documents with a line feed needs its held cycle in the cycle after its slot, while the first document's token is only reaching the checker. The extractor therefore keeps its own count of the events that each issued slot will bring, as the interface lists them (Input stream), and runs them through a model of the port: two a beat, DOC_END ending its beat, one beat a cycle. A tag whose beat finds k > 1 beats ahead of it in that model holds the port for k − 1 cycles from the cycle after its slot, with or without a window in front of the extractor, because the measure counts every cycle with ``s_axis_tready`` low. The count cannot see the errors that names decide, so it takes them as absent inside a document and counts an ERROR at a document's end whose last slot carries an end tag, a value end or the close of an element with a prefix, where short malformed documents such as ``<a></b>t`` bring theirs. No tag of the workload finds more than one beat ahead of it, so the model never holds the port there.

Timing of the macros
~~~~~~~~~~~~~~~~~~~~

A fakeram needs 50 ps of hold on every input, which would take about five delay buffers an input, some 15,000 cells over the 17 macros. Instead every macro input (address, write data, enables) is driven by a falling-edge register inside its wrapper (``kx_sram_name`` for a way column of four name macros, ``kx_sram_tag``, ``kx_sram_log``), placed beside its macro group. A way column shares one set of address and write-data registers, since only one of its macros is written at a time. Hold is met by half a period, and the path from the falling-edge register to the macro has about 400 ps. The logic in front of these registers must settle in the first half cycle, so macro addresses and enables come straight from rising-edge registers. Read data are captured on the next rising edge. The fakeram reads 218 ps after its clock at the typical corner (240 ps with the 10% derate), which leaves the compare stage about 850 ps for the 256-bit compare, the select of the quarter's match bit and the way merge.

Clocks, resets and test
-----------------------

``clk`` and ``pclk`` meet only in ``kx_apb``. Configuration crosses to ``clk`` and status and counters cross back in one request and acknowledge handshake of toggle synchronizers (``kx_sync``) with held data. The ``clk`` side also sees the synchronized APB reset through a ``kx_sync`` of its own. The interrupt is a ``pclk`` register.

Each reset is asserted asynchronously and released through its own ``kx_reset_sync`` (two stages, asynchronous-reset flops), and every other flop uses the synchronized reset synchronously, because ASAP7 scan flops have no asynchronous reset. Only control state is reset. The minimum lengths, 4 cycles of the reset's own clock, cover the two synchronizer stages and one synchronous clear of every pipeline stage. What each reset does alone is in the interface document.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

The handshake carries two held words. The request word (engine ID, flush sequence bit and resync bit) lives in the ``pclk`` domain, and the snapshot (errors, the four counters, flush and sweep status and the done sequence bit) lives in the ``clk`` domain. Neither has a reset. Each word loads only at the edge where its own side's toggle changes. The other side takes it once it has seen that change through its synchronizer, and it changes its own toggle at the same edge, which is what the next load waits for. A word is therefore still for at least two cycles of the receiving clock around the edge that takes it, and the 1250 ps bound on the crossing paths in the SDC is all that timing needs.

The resets must not break that rule. A synchronized reset asserts at any point of a cycle, so a register that used it directly could load in some bits and not in others at the next edge, or clear an edge before its neighbours. We therefore give each side of ``kx_apb`` one register, ``running``, through which its reset reaches everything else. Only that register, the port gates of ``apb_pready`` and ``irq`` and the synchronizer of the APB reset see the synchronized reset itself. Every load enable of a held word is a function of registers, and every register that a word is loaded from clears at the same edge as the handshake stops.

A core reset stops the ``clk`` side from answering, clears the counters and the flush state, and leaves the acknowledge, the snapshot and the collected error classes as they are. The ``pclk`` side may still copy a snapshot acknowledged before the reset, and it finds that snapshot unchanged. Classes found before the reset go out with the first answer after it. For example, the MISMATCH of a document whose DOC_END has just left waits in the collection through a short core reset and reaches ERROR with that answer. Since each snapshot is copied exactly once, no class arrives twice.

An APB reset returns the request toggle to 0 and clears the ``pclk`` registers from ``running``. The request word does not load at that edge, so a fall of the toggle brings the ``clk`` side at most the word it was last sent. Once the ``clk`` side sees the APB reset through its synchronizer, it answers nothing, returns its acknowledge to 0 without touching the snapshot, and drops the classes it has collected. The ``pclk`` side copies nothing until the answer to its first request after the reset, the one with the resync bit, so the snapshot may hold anything until then. Both resets are asserted at power-up, so this is also what clears the random power-up state of the collection before it can reach ERROR.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. In ``test_mode`` the reset synchronizers pass their reset input straight through, so that the tester controls reset. Seven chains run on ``clk`` and one on ``pclk``, so no chain crosses a domain, and chains are balanced within 10%. Clock gates take ``scan_en`` on their test enable. Reset synchronizer flops stay off the chains. Chains are stitched by location after global placement: each clock's flops are ordered in a serpentine over 10 um strips and cut into equal shares. A chain starts with a rising-edge flop, then takes its falling-edge registers, then the rest of its rising-edge flops up to ``scan_out``, and neither end is a synchronizer flop. This way each falling-edge register captures from a flop that launched on the previous rising edge, and the last flop before ``scan_out`` launches on a rising edge and meets the 5 ns output budget.

Floorplan
---------

The die is a 1.3 by 1 rectangle. Macros cover 20,166 um2: twelve name macros of 33.25 by 46.8 um, four ``fakeram7_256x32`` of 8.36 by 42.0 um and one log of 14.63 by 6.0 um. The floorplan script sizes the core from the synthesized standard-cell area, adds the area that scan flops take over plain ones and 16% for the clock tree and repair, adds the macros, and divides by 0.52. For the netlist of the one-cycle checker that is (13,365 + 1,018 + 2,301 + 20,166) / 0.52 = 70,863 um2, a core of 303.6 by 233.6 um and a die of 311.3 by 239.5 um. Utilization here counts standard cells and macros over the core area, on the final layout. The outline is set at RTL freeze from the measured cell area.

Data flows west to east. Across the core, from west to east:

============== ========== ==============================================================================
Band           Width um   Contents
============== ========== ==============================================================================
West logic     53.5       Ingress, classifier and extractor
Tag column     10.4       The three tag macros, pins facing west toward the extractor that addresses them
Way 0          35.3       Four name macros, mirrored so that their pins face channel 0
Channel 0      26.0       Comparators of way 0, one a macro row, and its write-data registers
Way 1          35.3       Four name macros, mirrored to face channel 1
Channel 1      26.0       Comparators and write-data registers of way 1
Way 2          35.3       Four name macros, mirrored to face channel 2
Channel 2      27.0       Comparators and write-data registers of way 2
East band      54.9       Checker with the stack and log macros, the event FIFO and the output port registers
============== ========== ==============================================================================

The bands and the macros with their halos add up to the core's width, and the floorplan script fails when they do not. Up the core, rows 0 and 1 of the name macros hang from the top edge with 5 um between them, and rows 3 and 2 stand on a south band of 9 um for the ports of the south edge, again 5 um apart. The 18 um left between rows 1 and 2 form a street across every column. The macros block M1 to M4, so over a column only M6 runs east-west. The stage-1 key and the write data go from the symbol table's middle to every way, and in the layouts with four evenly spaced rows they crossed way 1's column on M6 at mid-height, where global routing overflowed on M4 and M6 (runs/). The street gives those wires M2 and M4 as well, and room for the insert queue beside them. The stack and log macros sit level with the tops of rows 1 and 2, so that the street's east end stays open. Every fakeram pin is on its west edge on M4, so every name column is mirrored to face east.

Each way has a channel of its own. Up to the fourth run the read path brought 256 bits from each of the column's four macros to one row select, about 1,000 vertical wires across any row of the channel, and a first layout with ways 0 and 1 facing each other across one channel overflowed global routing there by 90,542 (maximum 53 on M3). Now each macro's row is compared beside its pins, so a channel carries only the key and the write data up and down, 512 wires.

Power and clock
---------------

The grid has M1 and M2 rails, M5 and M6 straps over logic and macros, and an M8 and M9 mesh for the chip's supply. Signals route on M1 to M7. The macros' supply pins on M4 join the M5 straps through macro grids.

The chip feeds the block through bumps on its M9 straps. Each rail has a bump on every other crossing of its own M9 and M8 straps, a grid of 50.4 um, and the VSS bumps sit half a pitch from the VDD bumps in both directions. A bump is taken as a 16 um pad over its M9 strap, so it feeds the strap along 16 um. ``make power-sources`` writes these feed points from the grid into ``signoff/karnali_power.toml`` for the drop analysis. With single 1.6 um points between crossings, the same layout read 5.72% of drop, most of it along the M9 straps between the points and the M8 crossings below them.

The clock enters on the south edge near its middle. The farthest sink is about 380 um of wire from the root, so the trunk runs straight to the die's centre on strong buffers before it branches. Macro clock pins join the register tree after it is built, each on the leaf net nearest its pin, because the tree builder would otherwise put them on a tree of their own that clocks them early. The tree's buffers and clock gates are SLVT, and the flavor recovery before global routing leaves them so. The builder balances the rising edge, while the falling edge trails it by about 27 ps at the leaves at the slow corner, so after the tree is built the falling-edge registers at the macros that arrive late move to earlier leaves of the same root, or get leaves of their own one buffer higher. A leaf's parent whose loads lie beyond 30 um gets a copy at those loads. The clock nets above the leaves are routed on M6 and M7, which have about 12 ohm/um against 20 on M4 and M5, while the leaves stay on the signal layers. The extraction puts a straight wire's capacitance at one end of its single resistor, so a long clock wire delays its loads by nearly its full R times C, where a distributed estimate gives half. The tree stage therefore estimates the nets above the leaves at M6 and M7 with 1.5 times their resistance, which on the final layout of 6179628 predicted the latest clock pin at SS as 324.8 ps against 322.0 ps extracted.

Budgets
-------

==================================== =========================================================================
Figure                               Target
==================================== =========================================================================
Setup at SS, 0.63 V, 100 C           1250 ps period, 35 ps uncertainty, 5% OCV, 10% on typical-only macros
Hold at SS and FF                    8 ps uncertainty
Input stream, event stream           500 ps and 560 ps of port delay, from the mean clock arrival
APB, interrupt, all ports in shift   5 ns
Insertion delay, skew                At most 350 ps at SS, within 80 ps at every corner
SLVT share                           At most 28% of cells
Static IR drop                       3% per rail
Tag latency                          At most 13 cycles, the block's own hold cycles excepted
Character-data rate                  32 bytes a cycle
Known-name rate                      One lookup a cycle where names bind, else 32 bytes
Namespace recurrence slack           At least 125 ps, in both revisions
==================================== =========================================================================

Port paths go straight between the pins and the port registers. The libraries are used LVT first (flops and clock buffers), then RVT and SLVT.

Workload figures
----------------

The sustained workload of the testbench prints three figures, with ``m_axis_tready`` held high and ``s_axis_tvalid`` high through each measured section. Each section starts with an empty engine after an idle gap.

* ``chardata_bytes_per_cycle`` is the bytes accepted over a character-data section, divided by the cycles from its first acceptance to its last, inclusive. An engine that never holds gives 32.
* ``known_name_rate`` is measured over indented records with comments, all of whose names are already in the table. It is the sum over the section's windows of the larger of one and the window's lookups, divided by the cycles that the section takes at the input port. These are the cycles in which one of its windows is accepted, and every cycle with ``s_axis_tready`` low from the first window's acceptance until the engine is idle again. A window's extra cycles reach the port only from the fifth cycle after its acceptance, so the section is followed by an idle gap in which the held cycles of its last windows are counted. An engine that keeps exactly one lookup a cycle gives 1.0, and a slower one gives less.
* ``tag_latency_max_cycles`` is the largest, over the workload's tags, of the cycles from the acceptance of the window holding the tag's last byte to the acceptance of its event, less the cycles with ``s_axis_tready`` low after that acceptance, up to and including the cycle 7 before the event's acceptance.

The testbench takes each window's lookups from the reference model. A timestamped event trace of the workload, taken from the first RTL that passes, is kept in ``tests/trace/`` as the reference that every later restructuring must match cycle for cycle.

ECO revision
------------

``karnali_eco`` is the frozen base with one functional change, the reserved-prefix rule of Namespaces in XML. Its rule, events and status are given in the interface document (Reserved declarations in the ECO revision), and its ID register reads a value of its own (interface document, APB registers). The base's sources, bench and scripts stay as they are. The revision's changes are unified diffs against them, applied to a copy of the sources, and the revision's bench, trace comparison and synthesis run on that copy.

The rule depends only on the declaration, never on the bindings in force, so the first stage decides it as it registers the operation, beside the declaration's other validity terms. It uses the nets that already feed the NSDECL flags: the prefix is ``xml``, the prefix is ``xmlns``, the value is the ``xml`` namespace, the value is the ``xmlns`` namespace, and the value's ID. A reserved declaration that the first stage would otherwise accept clears the declaration's valid bit and sets RESERVED in the operation's errors. Both registers load with the take, so each declaration is judged by its own token and never by the one before it. The second stage then refuses the declaration as it refuses a duplicate, sends its NSDECL event with the not-applied bit, and raises the error with the operation's other errors. No AND term is put on the scope's accept net, which drives about 930 binding registers, so their cones and the namespace recurrence stay as they are.

The ``xmlns`` namespace has 29 bytes and is looked up under its own bytes, and its flag compares all of them, so its ID 0x074 and its flag always go together. The ``xml`` namespace has 36 bytes and is looked up under its folded key. Its flag compares the running fold and the length with the pinned key, and the value's last six bytes, at offsets 30 to 35, with the namespace's. Each fold byte ``j`` is the XOR of the bytes at ``j`` and ``30 + j``, so equal folds and equal tails mean equal values, and the flag is a full compare. Another value with the same length and fold, such as ``ettp://www.w3.org/XML/1998/namhspace`` with bytes 0 and 30 swapped, still gets the pinned ID 0x02E, with the flag clear. The revision refuses a declaration whose value has ID 0x02E without the flag, so no name can resolve to the ``xml`` namespace through such a value.

Known limits
------------

* A declaration counts the earlier attributes of its tag whose prefix has the declared prefix's 24-bit signature, so an attribute with a different prefix of the same signature holds the input port for a re-send that the checker does not make.
* Elements nested below 16 declaring elements get no restore holes, so their end tags' restores stall the token queue, and the tags after them can exceed the latency limit until the queue empties.
* An overlong name is compared only by its lack of an ID, so a mismatch between two names of over 32 bytes is not detected.
* The folded key of a long namespace value is a plain XOR fold, so two long values that differ only by bytes swapped 30 positions apart share an ID. One such value, with the ``xml`` namespace's length and fold, gets that namespace's pinned ID 0x02E with the ``xml`` flag of its NSDECL event clear. The base binds it, and names in it resolve to 0x02E as if they were in the ``xml`` namespace. The ECO revision refuses the declaration with RESERVED.
* An error that names decide inside a document (MISMATCH, DUP_ATTR, UNBOUND and the like) brings an ERROR that the extractor's count of events does not see. While the event port is saturated, a tag behind such an ERROR can leave one cycle late.

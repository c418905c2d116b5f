Karnali-XP integration
======================

Karnali-XP is the XML tokenizer and well-formedness checker of the XML-offload chip. There is one engine per 200 Gb/s port, so the chip places eight copies of a single hardened block, ``karnali``, closed flat on ASAP7 at 800 MHz. Bytes come from the reassembly block into the west edge on a 256-bit AXI4-Stream, 64-bit events leave from the east edge to the schema validator on a 128-bit AXI4-Stream, and configuration and error status sit on APB at the south edge. Inside, 17 fakeram macros hold the three ways of the symbol table, the depth stack and the namespace log. No hardened level lies below ``karnali``, so the chip sees one flat block with one set of views. The ports, events and registers are described in *Karnali-XP interface*, and here we collect what the chip needs around the block.

The figures below come from the run of 6179628, which is the signed-off layout (run record *Clock wires on M6 and M7*). That run started at e3e8b34 and went on at 6179628 from the repair ECO stage, and its layout holds the RTL from before 8b5dccc. No layout of today's RTL is signed off yet (the README says how far its run has come), and the figures of the first one that is will replace these. Each table therefore names the run that gave its figures, so that it can be updated as a whole.

The timing figures here time the fakeram macros with their typical view alone, derated by 10% at each corner where the cells get 5%. Figures on paths to or from a macro are therefore estimates, and so are the timing models, the macros' share of the power and the drop analysis, which assumes a fixed power for each macro.

Outline and pins
----------------

The die is a rectangle of 311.04 by 239.22 um, and the core runs from (3.888, 2.97) to (307.152, 236.25) um (final database, run of 6179628). Signals route on M1 to M7 inside the block, and M8 and M9 carry the supply mesh that the chip feeds. The north edge has no pins.

Pins by edge, final database of the run of 6179628:

===== ============================================================================================================================== ==== ===== ========================
Edge  Ports, in placement order                                                                                                      Pins Layer Span along the edge
===== ============================================================================================================================== ==== ===== ========================
West  ``s_axis_tdata[0]`` first, at the south end, to ``s_axis_tvalid``                                                              291  M4    y = 3.372 to 235.836 um
East  ``m_axis_tdata[0]`` first, at the south end, to ``m_axis_tvalid``                                                              147  M4    y = 3.756 to 235.452 um
South ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``scan_out[7:0]`` 104  M5    x = 10.716 to 306.348 um
===== ============================================================================================================================== ==== ===== ========================

The pins of an edge are spread evenly over the span in the table, in the order given and in dictionary order within a group, so the bits of a bus sit side by side. On the south edge ``clk`` sits at x = 155.52 um, the middle of the edge. The ports listed before it share the west half of the span and those after it the east half, which puts ``pclk`` at x = 157.344 um. Each pin is a rectangle of the minimum width of its layer (0.024 um) that reaches 0.2 um into the die from its edge. The floorplan stage places the pins and ``make check-floorplan`` holds each port to its edge and ``clk`` to the middle of the south edge. The abstract LEF of the hand-off views carries every pin's rectangle.

Clocks
------

============ ======== =================== ======================= ============================================
Clock        Port     Period in ``func``  Period in ``shift``     Notes
============ ======== =================== ======================= ============================================
``clk``      ``clk``  1250 ps (800 MHz)   10 ns                   Core clock, stream ports and chains 0 to 6
``pclk``     ``pclk`` 10 ns (100 MHz)     10 ns                   APB, ``irq`` and chain 7, asynchronous to ``clk``
============ ======== =================== ======================= ============================================

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty, and the SDC derates cells and nets by 5% (10% on the fakeram macros). The clocks meet only in the handshake synchronizers of the APB block, so the chip needs no relation between them.

The clock enters at the middle of the south edge and runs on a straight trunk to the centre of the die before it branches. The tree above the leaves is routed on M6 and M7. The insertion delay that the chip sees is measured by ``make check-clock-tree`` on the final database and its extraction, with the SDC's derates:

=================== ====== ========== ======== ======== ================== =======
Clock, corner       Sinks  Latest, ps Mean, ps Skew, ps Clock-pin slew, ps Run
=================== ====== ========== ======== ======== ================== =======
``clk``, SS         13,767 322.0      294.3    53.5     48.8               6179628
``clk``, TT         13,767 261.4      235.9    47.5     47.5               6179628
``clk``, FF         13,767 232.2      206.7    45.9     49.2               6179628
``pclk``, SS        229    106.6      101.7    8.9      29.4               6179628
``pclk``, TT and FF 229    not kept   not kept not kept not kept           6179628
=================== ====== ========== ======== ======== ================== =======

The ``clk`` sinks include 1,005 falling-edge registers, 3,560 registers behind clock gates and the 17 macro clock pins. The check passes against the limits of the specification (at most 350 ps at SS, skew within 80 ps, clock-pin slew at most 60 ps at TT). ``pclk`` met the limits at TT and FF as well, but its figures there were not kept. ``make check-clock-tree`` prints them.

The port budgets below are counted from the mean clock arrival at the block's registers. A neighbour that exchanges stream data with ``karnali`` must therefore see the clock edge at its registers when the registers of the block do, that is the mean insertion of the table (its Mean column) after the edge at the ``clk`` pin. The SDC views name the register that the layout puts nearest that mean as the reference of the budgets.

The timing models carry the clock tree as clock tree paths, without derates. These are estimates (views of the layout of 6179628, built at f43979c), rise and fall in ps:

====== =============== =============== ============== ============
Corner clk, earliest   clk, latest     pclk, earliest pclk, latest
====== =============== =============== ============== ============
SS     233.4 / 253.5   296.8 / 319.6   70.7 / 77.9    82.6 / 89.7
TT     189.6 / 200.7   242.6 / 260.5   57.1 / 60.0    67.9 / 71.1
FF     166.4 / 173.4   216.7 / 231.3   50.2 / 51.2    60.7 / 62.2
====== =============== =============== ============== ============

The tree is balanced for the rising edge, so the falling edge trails it.

Port budgets
------------

The budgets are input and output delays from the mean clock arrival at the registers, the same in both revisions.

=============================== ==================================== ================= ================ =================
Interface                       Ports                                Clock             Input delay, max Output delay, max
=============================== ==================================== ================= ================ =================
Input stream                    ``s_axis_*``                         ``clk``           500 ps           500 ps
Event stream                    ``m_axis_*``                         ``clk``           560 ps           560 ps
APB and interrupt               ``apb_*``, ``irq``                   ``pclk``          5 ns             5 ns
Scan in ``func``, chains 0 to 6 ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``           500 ps           500 ps
Scan in ``func``, chain 7       ``scan_in[7]``, ``scan_out[7]``      ``pclk``          5 ns             5 ns
Every port in ``shift``         ports of each clock, with its chains ``clk``, ``pclk`` 5 ns             5 ns
=============================== ==================================== ================= ================ =================

The minimum delays are all 0. Of the streams, ``s_axis_tready`` is the one output of the input stream and ``m_axis_tready`` the one input of the event stream. The chains are idle in ``func``, but each scan port keeps the budget of its clock there because the stitched chains reach ``scan_out`` from a flop. ``scan_en`` and ``test_mode`` are held low in ``func`` and high in ``shift``, so they have no budget. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 4 fF, in both modes. The resets are timed from their pins to their synchronizers (see Resets).

The port paths run straight between the pins and the port registers. The input has no skid buffer, so each cycle that the engine needs shows as ``s_axis_tready`` low (*Karnali-XP interface*, Input stream). When nothing holds, a beat's first event leaves 12 cycles after the beat is accepted.

A sample of the port arcs of the timing models follows, in ps (views of the layout of 6179628, built at f43979c, estimates). Clock to output is at the smallest load of the tables, 1.44 fF, rise and fall. Setup and hold are for a rising and a falling input.

====== ======================= ======================= ============== =================== ===================
Corner clk to m_axis_tvalid    clk to s_axis_tready    pclk to irq    s_axis_tvalid setup s_axis_tvalid hold
====== ======================= ======================= ============== =================== ===================
SS     811.4 / 833.5           865.3 / 878.2           507.6 / 528.6  38.0 / 23.8         86.2 / 101.0
TT     629.2 / 655.5           652.6 / 667.0           366.7 / 382.7  4.0 / -4.5          86.2 / 93.2
FF     528.3 / 553.8           534.1 / 548.2           285.7 / 298.3  -18.7 / -23.7       92.1 / 92.0
====== ======================= ======================= ============== =================== ===================

The arcs include the clock tree path. Setup and hold agree with the layout to 0.1 ps once its derates and uncertainty are taken out, while clock to output reads about 11 ps later than the layout (819.0 against 807.8 ps rising at ``m_axis_tvalid``, at 4 fF and SS).

Resets
------

============= ========== ================= ==================================================================
Reset         Domain     Minimum length    Timing at the pin
============= ========== ================= ==================================================================
``rst_n``     ``clk``    4 ``clk`` cycles  To its synchronizer within 1250 ps, clock latency ignored, no hold
``presetn``   ``pclk``   4 ``pclk`` cycles To its synchronizer within 10 ns, clock latency ignored, no hold
============= ========== ================= ==================================================================

Both resets are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its domain, so the chip may assert and release it without regard to the clock. The minimum length covers the two synchronizer stages and one synchronous clear of each pipeline stage. Both clocks must run during either reset, and both resets must be asserted together at power-up.

A core reset alone drops every beat, token and event in flight, clears the document state and the core's counters, and is followed by a 256-cycle sweep of the symbol table. ``s_axis_tready`` and ``m_axis_tvalid`` stay low from the assertion until the sweep ends. The APB registers keep their values, error classes that the core found before the reset reach ``ERROR`` with the first handshake after it, and a flush that was pending is completed by the sweep. ``STATUS.LINK_UP`` clears when the core leaves a request unanswered for 15 ``pclk`` cycles, which a core reset of over about 150 ns does.

An APB reset alone returns every APB register to its reset value and holds ``apb_pready`` low until one ``pclk`` cycle after the synchronized release. ``irq`` is gated by the synchronized APB reset, so it stays low meanwhile. Traffic goes on. The core keeps its configuration until the first handshake after the reset delivers the reset value of ``CONFIG``, so later DOC_END events carry ``ENGINE_ID`` 0 until software writes ``CONFIG`` again. A ``COMMAND`` write that the handshake has not yet carried, up to about three ``pclk`` cycles old, is lost, and so are error classes that have not reached ``ERROR``.

When both are asserted together, each domain behaves as above and the handshake restarts from idle. The full behaviour is in *Karnali-XP interface*, Resets.

Power
-----

The block's supply pins are the M9 straps of its mesh, 1.6 um wide at a pitch of 25.2 um, with M8 straps below them. The drop analysis feeds each rail through 24 bumps, each taken as a 16 um pad over an M9 strap at a crossing with an M8 strap of the same rail, on a 50.4 um grid per rail. ``make power-sources`` writes these feed points from the power grid, and the drop figures hold for them alone. The bump centres of the feed that the run of 6179628 used, in um:

====== ============================================== ================================
Rail   x                                              y
====== ============================================== ================================
VDD    8.56, 58.96, 109.36, 159.76, 210.16, 260.56    58.57, 108.97, 159.37, 209.77
VSS    30.56, 80.96, 131.36, 181.76, 232.16, 282.56   30.17, 80.57, 130.97, 181.37
====== ============================================== ================================

=========================================== ================ ============
Figure                                      Value            Run
=========================================== ================ ============
Power on the workload                       100.21 mW        6179628
Static IR drop, VDD                         2.28%            6179628
Static IR drop, VSS                         2.76%            6179628
Share of the 3% limit used, VDD             76%              6179628
Share of the 3% limit used, VSS             92%              6179628
=========================================== ================ ============

The power is the sign-off's figure on the workload. The macros' part of it comes from the fakeram models and is an estimate. The drop analysis takes 2.0 mW for each ``fakeram7_64x256`` and 0.6 mW for each other macro, and its worst point lies at the namespace log macro.

Sign-off results
----------------

================================ ============================================================= ============
Check                            Result                                                        Run
================================ ============================================================= ============
Setup, ``func``                  +1.3 ps at SS, +142.7 ps at TT, +214.2 ps at FF               6179628
Setup, ``shift``                 +993.0 ps at SS                                               6179628
Hold, both modes                 +16.3 ps at SS, +7.1 ps at TT, +0.7 ps at FF                  6179628
Slew                             No pin over the Liberty limit at any corner                   6179628
Routing                          M1 to M7, no open, short or rule violation                    6179628
DRC                              No judged marker on the windows checked (see Known limits)    6179628
LVS                              Passes, traced from metal and vias to the cells' pins         6179628
SLVT share                       26.5% of 120,696 cells (limit 28%)                            6179628
Utilization, aspect              0.522 with 16,750.2 um2 of standard cells, 1.300              6179628
Character-data rate              32 bytes a cycle (goal 32)                                    6179628
Known-name rate                  1.000 (goal 1.0)                                              9981482
Tag latency                      13 cycles at most (limit 13)                                  6179628
================================ ============================================================= ============

The sign-off command gave ``SIGNOFF PASS karnali: 27 passed`` on this layout. The workload figures come from the bench of the sign-off, on the RTL of the run. The known-name rate comes from the bench's workload run at 9981482, and the same bench gives 1.000 on the RTL of 6179628.

Scan
----

The block has two modes, each with its own SDC: ``func``, and ``shift`` for scan shift. In ``shift`` the tester holds ``scan_en`` and ``test_mode`` high and ``rst_n`` and ``presetn`` high from before the first shift edge to after the last, and runs both clocks at 100 MHz. ``test_mode`` makes each reset synchronizer pass its reset input straight through, so the tester controls reset, and ``scan_en`` drives the test enable of every clock gate, so the gated registers shift. The constraints define no capture mode.

Seven chains shift on ``clk`` and one on ``pclk``, so no chain crosses a domain. The flops of each clock are stitched after global placement in a serpentine over 10 um strips and cut into equal shares. The reset synchronizer flops stay off the chains. The chains as traced from ``scan_in`` to ``scan_out`` on the final database of the run of 6179628:

======= ================================== ======== ======= ==================== ==============
Chain   Ports                              Clock    Flops   Falling-edge flops   Polarity
======= ================================== ======== ======= ==================== ==============
0       ``scan_in[0]``, ``scan_out[0]``    ``clk``  1,964   0                    not inverting
1       ``scan_in[1]``, ``scan_out[1]``    ``clk``  1,964   252                  not inverting
2       ``scan_in[2]``, ``scan_out[2]``    ``clk``  1,964   364                  not inverting
3       ``scan_in[3]``, ``scan_out[3]``    ``clk``  1,964   222                  not inverting
4       ``scan_in[4]``, ``scan_out[4]``    ``clk``  1,964   110                  not inverting
5       ``scan_in[5]``, ``scan_out[5]``    ``clk``  1,964   54                   not inverting
6       ``scan_in[6]``, ``scan_out[6]``    ``clk``  1,964   3                    not inverting
7       ``scan_in[7]``, ``scan_out[7]``    ``pclk`` 227     0                    inverting
======= ================================== ======== ======= ==================== ==============

That puts 13,975 flops on the chains. ASAP7 scan flops have only an inverted output, so each flop inverts its bit, and chain 7 with its odd number of flops inverts. A chain starts with a rising-edge flop, takes its falling-edge registers next, and ends on rising-edge flops. Each falling-edge register thus captures from a flop that launched on the previous rising edge, and the flop before ``scan_out`` launches on a rising edge. A falling-edge flop after a rising one takes its bit in the same cycle, so a chain with falling-edge flops is shorter in cycles than in flops. ``make check-scan`` traces each chain's delay in cycles and its polarity from a netlist or database, and shifts a pattern through all eight.

Shift is timed as an ordinary mode at 10 ns on both clocks, with 5 ns budgets on all ports. The shift bench drives each ``scan_in`` a quarter cycle after the rising edge and reads ``scan_out`` an eighth of a cycle before the next rising edge, and the shift check passes with these points. In the run of 6179628 ``make check-scan`` shifted all eight chains of the final netlist with no wrong bit (with the clock-gate model of ca5aa7a), and the shift figures of the sign-off are in the results table.

Revisions
---------

The base ``karnali`` and the ECO revision ``karnali_eco`` have the same ports, pins, budgets and limits. The revision adds the reserved-prefix rule of Namespaces in XML, and software tells them apart by the ID register.

======================== ========================================== =========================================================================
Item                     ``karnali``                                ``karnali_eco``
======================== ========================================== =========================================================================
ID register (0x000)      ``0x4B580100``                             ``0x4B580101``
Reserved-prefix rule     not checked                                checked in the checker's first stage
Reserved declaration     applied, reported only in the NSDECL flags not applied, NSDECL bit 14 (not applied) set
RESERVED, error class 13 never set                                  set in ERROR, DOC_END and the ERROR register, raises ``irq`` when enabled
Synthesis                107,938 cells, 13,979 registers (3ddc3cd)  108,209 cells, 13,979 registers (f6df0fd)
Layout                   run of 6179628                             none
Hand-off views           built at f43979c                           none
======================== ========================================== =========================================================================

In the revision, a reserved declaration still sends its NSDECL event with the same fields, and only its not-applied bit differs from the base. Later names resolve as if the declaration had not been written. Which declarations are reserved, with examples, is in *Karnali-XP interface*, Reserved declarations in the ECO revision.

Against the base, three registers of the revision change their next state: the declaration's valid bit and RESERVED bit in the checker's first stage, and bit 0 of the APB read data. No binding register changes, so the namespace recurrence is that of the base (run record *ECO revision: synthesis against the base*). The change is estimated at about 20 gates from the netlists, and the cell counts of a fresh synthesis are no measure of the change.

Hand-off views
--------------

``make views`` builds the views of one revision from its final layout under ``build/views/VIEWS_LEVEL/``. ``VIEWS_LEVEL`` is ``karnali`` by default and names the folder, the files and the timing libraries, while the cell in the abstract and the timing models keeps the block name of the layout. The layout is the final stage of the flow unless ``VIEWS_FINAL`` names another by its path without the extension, for example::

    make views
    make views VIEWS_FINAL=path/to/8_final
    make views VIEWS_LEVEL=karnali_eco VIEWS_FINAL=path/to/eco/8_final

The last form is for the ECO revision once it has a layout.

``VIEWS_ODB``, ``VIEWS_SPEF`` and ``VIEWS_GDS`` each name one file. Each view can be built alone (``make views-lef``, ``views-liberty`` and so on), and each writes its log, time and peak memory under ``logs/``.

============= ================================================ ========================================================================================
View          Files                                            What it is
============= ================================================ ========================================================================================
GDS           ``VIEWS_LEVEL.gds``                              The final layout as the flow streamed it
Abstract      ``VIEWS_LEVEL.lef``                              Pins on their layers, ``clk`` and ``pclk`` marked as clocks, occupied layers blocked
Timing models ``VIEWS_LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib`` The ``func`` mode at SS, TT and FF, each from a session with that corner's Liberty alone
Netlist       ``VIEWS_LEVEL.v``                                Verilog written again from the final database
Parasitics    ``VIEWS_LEVEL.spef``                             The flow's extraction, which serves all corners since the kit has one set of rules
Constraints   ``VIEWS_LEVEL_func.sdc``, ``_shift.sdc``         The SDC of each mode, resolved on the layout with the reference register of the budgets
============= ================================================ ========================================================================================

The timing models are written from a copy of the ``func`` SDC that leaves the driving cell off the clock ports, because the model would otherwise count it into every arc. They carry neither the SDC's derates nor its clock uncertainty, so the chip applies its own. The fakeram macros have a typical Liberty view only, which all corners read, so the timing models are estimates. The LEF and the three timing models come out the same byte for byte on a rebuild, and the ``rebuilt`` check of the sign-off compares committed views with rebuilt ones within 0.5 ps.

The views of the layout of 6179628 took 18.1 minutes in all at f43979c, with at most 4.23 GB in one session (the ``func`` SDC), each openroad session on 4 threads. The views will be committed with the layout of the one-commit run.

Known limits
------------

Of the layout and its sign-off:

* The layout of the run of 6179628 holds the RTL from before 8b5dccc, so it binds a prefixed declaration whose prefix has no ID under the default namespace's key (*Karnali-XP design review*, row E1). No synthesis or layout of the base has run since.
* Hold at FF is the thinnest figure of the sign-off (see Sign-off results). Its worst endpoint is ``u_check/u_attrs/equal_uri[10][0]``, a scan input.
* The paths through the namespace scope's accept to the checker's event and error registers have 32.1 ps of slack at SS (``u_check/event_valid``), while the recurrence itself has 534.8 ps against its reserve of 125 ps (run record *Causes fixed before the one-commit run*, layout of 6179628).
* The final layout has 120,696 standard cells besides taps and fill, over the planned ceiling of 100,000, although the sign-off's size check passes with 98,445 cells of the synthesized netlist, buffers and ties aside.
* The DRC check runs the deck on a draw of 154 of the die's 768 windows. Four draws found no judged marker, and how many windows they share was not counted, so between 154 and 616 windows have been checked. 70,315 markers of the sign-off draw lie in 18 rules that stock blocks break too and are not judged.
* The kit has no LVS deck, so LVS traces metal and vias to the cells' pins. The sign-off's antenna check was not applicable.
* The equivalence check rests 14 of 45,466 compare points on random cycles.
* The layout was not built from a clean checkout in one go. The run started at e3e8b34 and went on at 6179628 with the stages before the repair ECO kept.
* Mutant 4 of the sign-off's set survives, since the declaration branch for attribute slot 15 cannot be reached.
* The detailed router of the repair ECO stage peaks at about 46 GB, so nothing else can run beside it on a 47 GB machine. The flow took 379 minutes in this run and the sign-off 145 more.

Of the views (views of the layout of 6179628, built at f43979c):

* The timing models list ``VDD`` and ``VSS`` as signal inputs of no capacitance, and their area is the cells' and macros' 36,123 um2, not the outline's 74,407 um2.
* The timing models are of ``func`` alone, so ``scan_en`` and ``test_mode`` have no arcs, nor do the unread inputs ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``.
* The abstract blocks every occupied layer, M1 to M9 and the threshold implants, over the whole block up to y = 236.345 um of 239.22, over the pins too, so the chip cannot route across the block. It has no antenna figures.
* The written SDC of each mode repeats each fakeram derate once for each copy of the fakeram Liberty that its corners read.

Of the ECO revision:

* It has no layout, so it has neither a layout sign-off nor views. Its size is an estimate from the netlists.

Of the function (*Karnali-XP specification*, Known limits, and *Karnali-XP interface*, Well-formedness rules):

* A declaration counts the earlier attributes of its tag whose prefix has the declared prefix's 24-bit signature, so an attribute with a different prefix of the same signature holds the input port for a re-send that the checker does not make.
* Elements nested below 16 declaring elements get no restore holes, so their end tags' restores stall the token queue, and the tags after them can exceed the latency limit until the queue empties.
* A mismatch between two names of over 32 bytes is not detected.
* Two long namespace values that differ only by bytes swapped 30 positions apart share an ID. A value with the length and fold of the ``xml`` namespace gets its pinned ID 0x02E, which the base binds and the ECO revision refuses.
* An internal DTD subset is not supported, and entity references, ``--`` inside comments and the characters allowed in names are not checked. Elements deeper than 256 levels pass unchecked with an error class of their own. Attributes after the sixteenth report a class of their own too, and are compared as written with the first sixteen but not checked otherwise.

Re-send holes in the extractor, and the layout run of 7195d29
=============================================================

The re-sent attributes
----------------------

A namespace declaration that follows prefixed attributes of its own tag with the declared prefix makes the checker send those attributes again with the new URI, in a cycle of its own for each one or two (``resend_one``, ``resend_two``) after the declaration's cycle. Before 7195d29 the extractor owed no hole for those cycles and did not count the re-sent ATTR events for the event port, so the token queue absorbed them and every tag behind the re-sending one waited until it emptied. The bench's ``resends`` run measured a worst tag latency of 14 cycles with one re-sent attribute, 16 with two to four and 20 with ten to twelve, in all 384 of its re-sending groups, on the RTL of 6df3dac.

7195d29 adds ``kx_extract_resends``. It keeps a 24-bit signature of the prefix of each prefixed attribute among the first 16 of the open tag, and when a declaration's value lookup reaches the slot register it counts the n of them whose signature equals the declared prefix's. The extractor then owes 1 + ⌈n / 2⌉ holes, counts n more events for the slot in its event-port model, and holds the input port for those holes whether or not a beat follows, so that the tags behind see them at the port. A different prefix with an equal signature is counted as well and holds the port for a re-send that the checker does not make; the interface states the rule with that comparison, and the known limits list the over-hold.

Bench figures at d060be3 (``TB_RUNS=test=resends tb/run.sh``, 8,624 beats, 28,552 events checked, 2,365 tags timed):

============================= == == == == == == == == == == == ==
Re-sent attributes            1  2  3  4  5  6  7  8  9  10 11 12
============================= == == == == == == == == == == == ==
Declarations after the names  12 13 13 13 13 13 13 13 13 13 13 13
Declarations first            13 13 13 13 13 13 13 13 13 13 13 13
============================= == == == == == == == == == == == ==

Every one of the run's measured documents, among them 15 and 17 prefixed attributes before one declaration, a declaration refused as a duplicate, a declaration that leaves its binding unchanged and a prefix of 33 bytes, holds the port for exactly the listed cycles, also with the source stopped after the beat of the last declaration. The run's groups also run inside the directed run.

The sign-off's design check allows at most twelve bench runs, and 7195d29 had put the ``resends`` run into the sign-off's bench as a thirteenth, so CI failed on it. d060be3 takes it out of the sign-off's list again; the directed run carries every one of its groups with the same latency check and held-cycle compare, and ``tb/run.sh`` runs it in its default list of thirteen. At d060be3 the sign-off's lock, design, bench (16 of 16), coverage (98.9% of lines, 97.4% of branches) and mutants (29 of 30, 20 of 20 in control, the same unreachable ``equal_next`` survivor) pass.

At 7195d29 the thirteen runs of ``make sim``, the unit benches, the four-state simulation and the trace comparison pass (the workload re-sends nothing, so its events did not move and the reference was not recorded again), and the ECO revision's patches apply, with its twelve runs, unit benches, four-state simulation and trace comparison passing. ``eco/tests/vectors.patch`` was written again by ``eco/tests/vectors.sh`` for the directed run's new groups. Synthesis gives 115,666 cells besides the macros (113,176 at cd25026), 32,835 of them in the extractor, and the size check passes.

The layout run of 7195d29
-------------------------

STAGES

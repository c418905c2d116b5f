Known-name rate with the section's last held cycles
===================================================

The bench's workload run at 9981482 gives a known-name rate of 1.000, with the specification's definition that counts every cycle the section holds the input port. The earlier definition gave 1.072 on the same cycles.

Cause
-----

The earlier figure summed the slots of the section's windows, the last one excepted, and divided by the cycles from the first window's acceptance to the last one's. A window's extra cycles only reach ``s_axis_tready`` from the fifth cycle after its acceptance, when it gets to the extractor. The held cycles of the last few windows therefore came after the last acceptance and were left out of the divisor, while their lookups stayed in the sum. In the workload that was 89 slots over 83 cycles. No engine can look up more than one name a cycle, so anything over 1.0 was an overstatement, and an engine about 7% slower would still have met the goal.

Fix
---

The figure is now the slots of every window of the section over the windows plus every cycle with ``s_axis_tready`` low from the first acceptance until the engine is idle again. The section is followed by a drain with the source idle, so the last windows' held cycles can be seen there and nothing else holds the port. The bench reads the count from its ``s_axis_tready`` history at the figure's plan step, which comes after that drain. The stimulus is unchanged, and the trace comparison still passes.

Here is the workload section at the port, one character a cycle from the first acceptance (``A`` accepted, ``-`` held, ``.`` ready with nothing offered):

::

   AAAAAA--A-A--A-A---A-A--A-AA--A-A--A--A--A-A--A-AA--A--A--A-A--A--A--A-A--A--A-A--AA--.--.-.-

The last six held cycles come after the last ``A``. With them the section takes 37 accepted and 53 held cycles for 90 slots.

Results
-------

============== ======================= ======================= =====================================
Run            Earlier definition      Present definition      Counts (present)
============== ======================= ======================= =====================================
``workload``   1.072 (89 / 83)         1.000                   90 slots, 37 windows, 53 held
``directed``   1.098 (145 / 132)       1.000                   148 slots, 33 windows, 115 held
============== ======================= ======================= =====================================

The directed run measures the scoped records in the same way. Both runs give 1.000 on the RTL of 6179628 as well, which is also that of e128cb2.

To see that the figure drops for a slower engine, we built a copy of the RTL under ``build/`` whose ingress forces one extra low cycle on ``s_axis_tready`` after every P cycles of work (cycles with a beat offered or the extractor holding), taken only where the port would otherwise accept. The bench copy printed both definitions:

=========== ==================== ================= =====================
P           Held, workload       Earlier           Present
=========== ==================== ================= =====================
none        53                   1.072             1.000
100         54                   1.060             0.989
50          55                   1.047             0.978
20          57                   1.000             0.957
14          59                   0.978             0.938
=========== ==================== ================= =====================

With P of 20 the earlier figure still met its goal at 1.000, and with P of 14 in the directed run it read 1.000 too (125 held cycles, 0.937 by the present one). The present figure fell below 1.0 with a single extra cycle, and every slowed run ended in ``BENCH FAIL``:

::

   FIGURE known_name_rate 0.989
   FAIL 6344.375 ns: known names were looked up at less than one a cycle
   BENCH FAIL

What was run
------------

On 9981482: ``make sim`` (12 of 12), ``make trace-compare`` (pass), ``make eco-sources``, ``make sim-eco`` (12 of 12, both figures 1.000), ``make trace-compare-eco`` (4,571 lines equal), and ``signoff run --only bench,goals`` into its own folder. The bench check passed 16 of 16 and the goal ``bench_known_name_rate`` passed at 1 (at least 1). The goal ``die_area_um2`` had no layout in that run and errored, as expected. The unit benches and the four-state simulation were not run, since neither uses the top-level bench and no RTL changed.

The figure has no margin, because an engine at one lookup a cycle gives exactly 1.0. The bench also fails the run below 1.0, which catches a figure that would print as 1.000 after rounding. The count of held cycles depends on the figure's plan step coming after the drain, and anything else that lowered ``s_axis_tready`` in that drain, such as a flush, would be counted too.

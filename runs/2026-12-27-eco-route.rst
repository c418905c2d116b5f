Repair ECO on the routed database
=================================

The fifth run (``2026-12-26-fifth-routed.rst``) ended with setup -2.7 ps, hold -7.5 ps and 33 slew pins over 320 ps at the slow corner. The timing ECO stage (``flow/eco.tcl``) only swaps threshold-voltage flavors, and none of these misses had a cell that a swap could mend within its guard:

- the setup miss is a weak falling-edge register (``SDFLx1``) driving 20.4 fF at a slew of 262.6 ps into way 2's top name macro;
- the hold misses are scan inputs wired straight from the neighbour's output;
- the slew misses hang on one key net of the compare, ``u_symtab/_03240_``, which a ``BUFx6f`` drives to six loads spread over 170 um, with 84.8 fF of wire after detailed routing.

Two stages now follow ``7_3_eco``:

- ``7_4_eco_route`` (``flow/eco_route.tcl``) repairs on the extracted wires with the resizer: electrical repair, setup repair, then hold repair. It legalizes only the new and resized cells, with every other cell locked, takes the wires off every net whose pins changed or whose cells moved or changed, and routes them again incrementally.
- ``7_5_eco_swap`` (``flow/eco_swap.sh``) runs the flavor swaps of ``flow/eco.tcl`` once more, on the new wires.

Both ran on the routed database of the fifth run. The flow of e128cb2 equals that of 5e86020 up to ``7_3_eco``: the log macro's own straps of 4dcb2f7 were taken out again in 2a5b3da. The copied build folder's stamps therefore matched, and only the new stages and ``8_final`` ran (``make -f flow/flow.mk FLOW_BUILD=... final`` from a clean worktree).

Repair
------

The stage's own lines, on the parasitics that ``7_3_eco`` extracted::

    ECO route before: setup -2.7 ps, TNS -3.4 ps, hold -7.5 ps, 33 slew pins over the limit
    [INFO RSZ-0038] Inserted 14 buffers in 16 nets.
    ECO route after electrical repair: setup -2.7 ps, TNS -3.4 ps, hold -7.5 ps, 0 slew pins over the limit
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    ECO route after setup repair: setup 2.5 ps, TNS 0.0 ps, hold -7.5 ps, 0 slew pins over the limit
    [INFO RSZ-0032] Inserted 54 hold buffers.
    ECO route after hold repair: setup 2.5 ps, TNS 0.0 ps, hold 4.0 ps, 0 slew pins over the limit
    ECO route: 73 new cells, 5 resized, 177 nets to route again

The margins are 2 ps for setup, 4 ps for hold and 5% inside the slew and capacitance limits.

A first trial on a scratch copy had no parasitic estimate in force, so the resizer gave every net that it changed no wire at all (EST-0027, "Using wire load models"). It still saw 6 slew pins over after electrical repair, and four buffering moves failed (RSZ-0075). The stage now makes placement estimates first and then reads the extracted wires over them, so that only the changed nets carry estimates. With that, electrical repair left no pin over and no move failed. The trial's detailed route was stopped at a fifth of its first pass, at 40 GB, so that the memory was free.

Routing
-------

The incremental global route took 0.4 minutes. The detailed router reads and checks the whole design, so it ran on 14 threads as in ``7_2_route``:

- its pin access took 4.6 minutes;
- its passes found 675, 54, 29, 1, 1 and 0 violations;
- it took 52.4 minutes in all, with 1,481,552 um of wire and 1,522,006 vias (the fifth run: 1,481,738 um and 1,521,175);
- its peak memory was 47.1 GB on this 47 GB machine with 24 GB of swap;
- no antenna violation was found.

The stage took 66.8 minutes.

Extracted afterwards, the stage read::

    ECO route after: setup -1.6 ps, TNS -1.6 ps, hold 4.0 ps, 0 slew pins over the limit

The one setup miss, ``u_extract/slot[73]`` at -1.56 ps, was at +0.05 ps before the ECO and just inside the repair's margin. It lost 4 ps to the rerouted nets beside it. Its path from ``u_extract/slot_folded`` runs through the aligner's select tree and ten XNORs, with an ``OR3x1`` in RVT and a ``BUFx2`` in LVT on the way.

Flavor swaps on the new wires
-----------------------------

``7_5_eco_swap``::

    ECO before: setup -1.6 ps, TNS -1.6 ps, hold 4.0 ps, SLVT 26.49%
    ECO setup pass 0: 1 failing endpoints, 1 swaps
    ECO after setup swaps: setup 0.7 ps, TNS 0.0 ps, hold 4.0 ps, SLVT 26.49%

The swap took a cell on that path to a faster flavor; the SLVT share stayed at 26.49%. The stage took 11.4 minutes. The final stage's report on its own extraction::

    worst slack max 0.7
    tns max 0.0
    worst slack min 4.0
    Design area 36884 um^2 52% utilization.

The sign-off's timing of the same layout gives the same figures: func setup +0.7 ps at SS (+147.5 ps at TT, +218.4 ps at FF); hold +7.2 / +5.6 / +4.0 ps at SS / TT / FF in both modes. Its slack item passes 39 of 39, and its electrical item passes 13 of 13.

Against the fifth run
---------------------

=================================== ============= =============
Slow corner unless said             Fifth run     This run
=================================== ============= =============
Final, setup WNS (ps)               -2.7          +0.7
Final, setup TNS (ps)               -3.4          0.0
Final, hold at FF (ps)              -7.5          +4.0
Slew pins over 320 ps               33            0
Router violations at the end        0             0
Wire (um)                           1,481,738     1,481,552
ECO stages, minutes                 10.2          88.4
=================================== ============= =============

The ECO stages add 78 minutes to the flow, most of it in the detailed router's pass over the whole design.

Sign-off
--------

The sign-off ran as ``make signoff FLOW_BUILD=... SIGNOFF_ARGS="--record -j 10"`` from the main checkout at 4cb64c3. Every flow stage was up to date, so the recipe went straight to ``signoff run`` and then the project's own checks. The pending rows for slack and electrical had been removed before the run. The command's last line, after 8,908 s::

    SIGNOFF PASS karnali: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack passed 39 of 39 items, and electrical 13 of 13.
- routing passed 5 of 5, with no violation listed.
- lvs passed 7 of 7.
- drc passed on its 154 windows: 68,903 markers fell in 18 rules that stock blocks break too, which are not judged.
- ir read 2.27% on VDD and 2.75% on VSS, worst at the log macro, as on the fifth run; power read 99.49 mW.
- mutants caught 29 of 30 in the full draw and 20 of 20 in the control draw; mutant 4 survives as before.
- The figures went to ``runs/signoff.csv``.

The project's own checks ran on the same build in a separate command as well, since they come after the sign-off in the recipe:

- check-vt: SLVT 26.5% of 120,397 cells, passes.
- check-utilization: 16,719.0 um2 of standard cells and 20,165.5 um2 of macros on a core of 303.26 by 233.28 um, utilization 0.521, aspect 1.300, passes.
- check-scan: all eight chains shift through with no wrong bit, 13,975 of 13,975 scan flops on chains, passes.
- four-state and trace-compare: both pass.
- check-clock-tree fails its insertion and skew limits, as on the fifth run::

    func  clk   slow     13767  1005  3560     17         0     375.9     322.1    81.6    34.8

The latest sinks are way 2's falling-edge macro registers. Their falling clock edge arrives about 30 ps after the rising one through the same buffers: 375.8 against 345.0 ps at ``u_symtab/gen_way[2].u_tag/macro_addr[0]``, late-derated, at the slow corner. The latest rising-edge arrival of any register is 345.0 ps. The ECO stages do not touch the clock tree.

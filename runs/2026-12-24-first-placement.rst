First placement of the full design
==================================

The first placement of the three-way netlist (commit 64c08fc, 101,387 movable cells, 17 macros) ran the flow's floorplan, power grid, scan replacement and placement stages on eight threads.

The floorplan sized the core from the synthesized area: (12,415 um2 of cells + 996 um2 for scan flops + 2,146 um2 for tree and repair + 20,166 um2 of macros) / 0.52 gives a core of 299.1 by 230.0 um in a die of 306.8 by 236.0 um, aspect 1.30. The west band holds 80.6 um of logic and the 10.4 um tag column, the three way columns with their two channels fill the middle, and the east band is 49.2 um. The floorplan check passed its 574 checks on the placed database (utilization 0.492 before repair, 13,667 scan flops, both reset synchronizers off the chains).

The first timing-driven placement with routability on did not finish. The placer's log showed the routability loop still inflating cells at iteration 37, with the weighted congestion near 1.8 and the overflow at the macro pin edges, when the stage's 28-minute limit stopped it. The timing-driven placer's virtual repair alone then took over 20 minutes. We therefore split the work. CI now runs a wirelength-driven global placement and legalization (``make global-place``, 4.1 minutes), on which the floorplan check and the early sign-off judge floorplan, constraints, taps and supplies. The timing-repaired placement stays in ``make place`` outside CI.

On the global placement, before any buffering or sizing, the slow corner reads::

    worst slack max -894.1
    tns max -1171602.1
    Design area 33823 um^2 49% utilization.

The early sign-off (``signoff run --early``) passed lock, placement (taps for all 101,387 cells), exceptions, constrained and sdc on that database. Its note says that rst_n and presetn are timed by set_max_delay alone, as they are asynchronous.

The timing-repaired placement (``make place``: global placement for wirelength, port buffering and electrical repair, then setup repair at both corners) then completed in 18.1 minutes, 11.3 of them in timing repair, on the netlist synthesized at 23:32 (the checker's working copy of 64c08fc). Its report at the slow corner::

    worst slack max -9.5
    tns max -195.5
    Design area 34901 um^2 51% utilization.

Repair took the worst slack from -442 ps with 4,486 failing endpoints to -9.5 ps with 54. The worst path runs from ``u_check/u_front/op_c_hp`` to ``u_check/u_attrs/pending_uri[7]``, and the next from the event FIFO's even bank at about -7 ps. One slew violation remains (332 ps against 320 ps at ``u_symtab/_13683_/A2``). This is within the trial target of -62 ps, about 0.8% of the period.

Not run here: clock tree, hold repair, routing.

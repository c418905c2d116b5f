Karnali-XP physical checks
==========================

The sign-off command judges timing, layout and power. Four scripts of our own cover the targets it does not hold the layout to: the clock tree figures of the specification, the SLVT share, utilization and aspect, and a scan shift through every chain. Each script prints its figures, then a last line ``NAME PASS`` or ``NAME FAIL`` with the reason, and exits nonzero on a failure. A check that cannot run (a missing file or tool, a crash, a time-out, output it cannot parse) fails.

Checks
------

================= ========================== ============================================================= =============================================================================================================
Make target       Script                     Input                                                         Limit
================= ========================== ============================================================= =============================================================================================================
check-clock-tree  ``checks/clock_tree.tcl``  ``CHECK_DB``, ``CHECK_SPEF_SLOW``, ``_FAST`` and ``_TYPICAL`` insertion at most 350 ps at slow, skew at most 80 ps at every corner, clock-pin slew at most 60 ps at typical
check-vt          ``checks/vt_share.tcl``    ``CHECK_DB``                                                  SLVT at most 28% of the cells by count
check-utilization ``checks/utilization.tcl`` ``CHECK_DB``                                                  ``utilization_band``, ``place_density``, and ``aspect_ratio`` within 3%, from ``flow/settings.tcl``
check-scan        ``checks/scan_shift.sh``   ``CHECK_NETLIST``, a netlist or a database                    every chain gives its pattern back, clk chains within 10% of each other
================= ========================== ============================================================= =============================================================================================================

The defaults are the final results under ``build/flow`` (``8_final.odb``, ``8_final_<corner>.spef`` and ``8_final.v``), and work files go under ``build/checks``. The targets are defined in ``flow/checks.mk``, and each input is a make variable, for example ``make check-vt CHECK_DB=build/flow/5_place.odb``.

Clock tree
----------

Each mode (``func`` and ``shift``, from the SDC under ``constraints/``) is timed at each corner in an openroad session of its own, with the corner's Liberty files only, its SPEF and propagated clocks. Slow and fast use the flow's own library lists, and typical uses the TT views of the same files. For every clock, the sinks are all register and macro clock pins that ``all_registers`` returns, so the falling-edge registers at the macros and the registers behind the ``kx_clock_gate`` cell are counted. The table has a column for each group.

The insertion delay of a pin is the late arrival of its launching edge (rising or falling, from the cell's arcs) less the time of that edge at the clock source, derates included. Skew is the largest minus the smallest insertion of a clock. A pin whose launching edge never arrives is counted as unclocked and fails the check, and so do a register or macro clock pin that no clock reaches and a clock net that the SPEF leaves without parasitics.

Note that in ``shift`` the SDC holds ``scan_en`` at 1. With its test enable constant, OpenSTA disables the ASAP7 clock gate's unconditional CLK to GCLK arc and keeps only the conditional falling arc, so the gated registers would get no rising edge. The tree is the same in both states of ``scan_en``, so the check measures ``shift`` with the enable left free.

Scan shift
----------

The script writes a netlist if it is given a database, makes cell models from the kit's typical Liberty with Yosys, and takes the clock gate and macro models from ``tb/cells`` and ``tb/fakeram``. ``checks/scan_chains.py`` then traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters. Every scan flop must lie on exactly one chain, every flop of a chain must be clocked from one port, and every SE pin must follow ``scan_en``. The trace gives each chain's length, its delay in cycles and whether it inverts, since ASAP7 scan flops have only QN.

``tb/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` high and runs both clocks together at 100 MHz. It drives a pseudo-random bit into each chain a quarter cycle after the rising edge and reads ``scan_out`` an eighth of a cycle before the next one. A falling-edge flop after a rising one takes its bit in the same cycle, so such a chain is shorter in cycles than in flops. The run lasts the longest delay plus 100 cycles, and every bit that leaves a chain must match the pattern at the traced delay and polarity.

Fault tests
-----------

``make test-checks`` runs every ``tests/checks/*_fault.sh``, and these four use the small case ``tests/cases/phys_small`` (three chains, a clock gate, two falling-edge flops and one macro, placed with a clock tree by ``tests/checks/build_small.tcl``). Each test first expects its check to pass on the small case.

==================== =================================================== =============================
Test                 Planted fault                                       Expected failure
==================== =================================================== =============================
clock_tree_fault.sh  twelve buffers between the tree and ``a4/CLK``      skew over 80 ps
clock_tree_fault.sh  ``a0/CLK`` cut from the tree                        a pin gets no clock
vt_share_fault.sh    SLVT limit of 1%                                    share over the limit
vt_share_fault.sh    missing database                                    file is missing
utilization_fault.sh core floorplanned at aspect 1.8                     aspect ratio off target
scan_shift_fault.sh  ``b3/SI`` moved to ``data_in[0]`` in a netlist copy chain 1 breaks at flop 3
scan_shift_fault.sh  the clock gate's SE moved to ``data_in[1]``         chain 1 shifts wrong bits
==================== =================================================== =============================

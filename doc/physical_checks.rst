Karnali-XP physical checks
==========================

The sign-off command judges timing, layout and power. Four scripts of our own cover the targets it does not hold the layout to: the clock tree figures of the specification, the SLVT share, utilization and aspect, and a scan shift through every chain. Each script prints its figures, then a last line ``NAME PASS`` or ``NAME FAIL`` with the reason, and exits nonzero on a failure. A check that cannot run (a missing file or tool, a crash, a time-out, output it cannot parse) fails.

Checks
------

================= ========================== =================================================== =============================
Test                 Planted fault                                       Expected failure
==================== =================================================== =============================
clock_tree_fault.sh  twelve buffers between the tree and ``a4/CLK``      skew over 80 ps
clock_tree_fault.sh  ``a0/CLK`` cut from the tree                        a pin gets no clock
clock_tree_fault.sh  ``scan_en`` held at 1 in the shift SDC              gated pins get no rising edge
vt_share_fault.sh    SLVT limit of 1%                                    share over the limit
vt_share_fault.sh    missing database                                    file is missing
utilization_fault.sh core floorplanned at aspect 1.8                     aspect ratio off target
scan_shift_fault.sh  ``b3/SI`` moved to ``data_in[0]`` in a netlist copy chain 1 breaks at flop 3
scan_shift_fault.sh  the clock gate's SE moved to ``data_in[1]``         chain 1 shifts wrong bits
==================== =================================================== =============================

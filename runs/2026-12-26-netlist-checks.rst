Sign-off's rtl check on synthesized netlists
============================================

The rtl check failed on the final netlist of a1508e2 with 1,139 RTL registers without a partner. Two macro clock pins also differed there, so it was not clear whether the layout or synthesis was the cause. We ran the check alone on synthesized netlists, with a configuration whose ``odb`` is the synthesis database, so that no layout step takes part.

Cause
-----

The synthesized netlist of 13a50fd (the same synthesis as 63e0fe6) fails as the layout did, so the cause lies in synthesis::

    OPEN  rtl          4 of 6 items passed, 1266 s
        fail outputs: 14 of 182 outputs differ from the RTL: m_axis_tkeep[0], m_axis_tkeep[1], ...
        fail registers: 1370 of 12648 registers' next states differ from the RTL: u_apb.u_registers.documents[0], ...
        note: 1544 registers of the RTL have no partner: u_classify.back[7][15], u_classify.back[7][14], ...

Gate-level simulation of the same netlist (``--only gatesim``) passed all 24 items, so the netlist does the right thing and only the pairing of registers fails. Two things break it:

- Unpacked arrays become Yosys memories, and the memory passes widen and merge their words before mapping them to flip-flops. A flip-flop then carries a name such as ``u_classify/back[0][33]`` for the RTL's ``back[7][15]``. With slang's ``--no-implicit-memories`` the arrays become flat vectors with element 0 in the top bits (``equal_uri[100]`` for ``equal_uri[9][4]``), which the check pairs only in part.
- Synthesis merges registers that load the same value, such as ``m_axis_tkeep[7:0]`` (one flip-flop), ``settle[0]`` with ``pready_held`` in the APB block, ``op_l_count`` with ``op_y_index`` and ``window_length[0]`` with ``window_offset[0]``. Such registers are equal only from the first clock on. The check starts both designs from any state in which partners agree, so the merged-away register has no partner and every register that reads it differs (all 165 differing registers of ``u_apb.u_registers`` follow from ``settle[0]``).

Fix
---

``flow/synth_names.tcl``, sourced by ORFS after it reads the sources, maps the arrays to flip-flops first (``memory_collect``, ``memory_map``) and puts ``keep`` on every register (c009482).

==================================== ============ ========== ======= ================================
Synthesis                            No partner   Next state Outputs Cells / flops / area (um2)
==================================== ============ ========== ======= ================================
13a50fd, as before                   1,544        1,370      14      110,080 / 13,963 / 13,365.2
``--no-implicit-memories``           1,196        451        14      109,644 / 13,958 / 13,368.9
Early ``memory_map``, ``keep`` on    5            185        0       108,845 / 13,973 / 13,258.2
four named registers
c009482                              0            0          0       108,984 / 13,979 / 13,273.7
==================================== ============ ========== ======= ================================

On the netlist of c009482 the check passes all its items (552 s). 14 of 45,466 compare points (``u_extract.slot[25]`` and on) rest on the check's random runs of 20,000 cycles, which found no difference, and the check prints that as a note. ``gatesim`` and ``size`` also pass on that netlist (108,980 cells). The run ends in a failure only because the pending row of rtl then covers nothing. ``equiv``, ``structure`` and the layout have not run on this synthesis yet.

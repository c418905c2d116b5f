APB block under a core reset
============================

A document's MISMATCH could vanish when a core reset followed its DOC_END. We drove ``karnali`` at its ports with IRQ_ENABLE = 0x0004 and ``<a></b>`` in one beat with ``tlast``, waited for the DOC_END handshake, and held ``rst_n`` low for 4 ``clk`` cycles from 0 to 4.5 ``pclk`` cycles later, in steps of an eighth of a ``pclk`` cycle at ``pclk`` periods of 10.00 and 10.01 ns. ERROR was read after the sweep. The probe is a scratch bench outside the tree, and the APB unit bench now holds the same sweep at the block's inputs.

Cause
-----

``kx_apb_monitor`` cleared ``error_strobe``, ``error_collect`` and ``held_errors`` with ``rst_n_sync``, so a class that had not yet been copied to the ``pclk`` side was lost::

    PROBE offset 0 ps pclk 10000 ps: ERROR 00000000 irq 0
    PROBE offset 23750 ps pclk 10000 ps: ERROR 00000000 irq 0
    PROBE offset 120000 ps pclk 10000 ps: ERROR 00000004 irq 1

The same clear also hit every held register and the acknowledge at whatever ``clk`` edge the asynchronously asserted reset reached, with no regard to the ``pclk`` edge that copies them. In the other direction ``presetn_sync`` sat in the load enable of the request word. The unit bench shows both with a second ``kx_apb`` whose reset arrives a little later, so that each device takes one outcome of a reset next to an edge::

    FAIL 46958101 ps: class found 0 ps before rst_n, pclk 10000 ps: read 00000000, expected 00000001
    FAIL ... edge trial 0: request word 40 against bf after an APB reset at its load
    FAIL ... held snapshot copied ... ps after it changed

A Yosys cone of ``kx_apb`` alone (``proc``, ``flatten``, ``opt``) found the request word's load enable fed from ``presetn_sync`` through logic and ``rst_n_sync`` on the held registers' synchronous reset, with 25 and 30 flip-flop cells of the block reached from the two synchronized resets.

Fix
---

Each side now takes its reset through one register, ``running``, and only that register, the port gates of ``apb_pready`` and ``irq`` and a new ``kx_sync`` of the APB reset in the ``clk`` domain see a synchronized reset directly (f6840b6). A core reset stops the handshake and clears the counters and the flush state, but leaves the acknowledge, the snapshot and the error collection alone. An APB reset holds the handshake idle, returns the acknowledge to 0 and clears the collection, which also clears the collection's power-up state before the first copy.

================================================================ ========================= =========================
Run                                                              Before (fc3bd84)          After (f6840b6)
================================================================ ========================= =========================
Port sweep, MISMATCH in ERROR with irq high                      0 of 74                   74 of 74
Port sweep, ERROR clear after W1C and a second reset             74 of 74                  74 of 74
irq after the release of the reset                               never                     0.6 to 46.2 ns
APB unit bench failures, Verilator / Icarus                      172 / 169                 0 / 0
Flip-flop cells reached from ``presetn_sync`` / ``rst_n_sync``   25 / 30                   2 / 1
================================================================ ========================= =========================

After the fix the two ``presetn_sync`` cells are ``u_registers.running`` and the first stage of the new synchronizer, and the ``rst_n_sync`` cell is ``u_monitor.running``. Two variants show that the checks can fail. Without the APB reset's clear of the collection, the four-state simulation reads ``APB read 010 0000xxxX`` and fails on ``irq``. With the acknowledge also returned to 0 by a core reset, a class written off just after the copy that delivered it came back in 3 of 8 trials, and the unit bench lost 6 classes of its sweep.

The bench (12 of 12), every unit bench, the four-state simulation and the trace comparison pass on f6840b6, and so do the ECO revision's bench, four-state simulation and trace comparison after its patches. The ECO revision's unit benches still fail ``kx_check`` seed 4 as before. The sign-off's crossings check reads the final layout, so it has not run on this RTL, and neither synthesis, the gate-level bench nor any layout has.

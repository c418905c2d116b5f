First top-level bench on the complete RTL
=========================================

The twelve runs of the top-level testbench were run on the first complete RTL. Every event of every run matched the reference model (3,009 events in the workload, 661 in the directed run, 1,434 in the error run), so the function is as specified. Three kinds of miss remained.

========================= =========================================== ==================================================
Run                       First result                                 After the fix
========================= =========================================== ==================================================
``reset_core``            ``m_axis_tvalid`` high 1.175 ns into a      pass
                          core reset
``reset_apb``             ``apb_pready`` high 7.507 ns into an APB    pass
                          reset, and a flush written in the reset's
                          own cycle lost
``flush``, ``reset_both`` ``apb_pready`` high into an APB reset       pass
``workload``              ``known_name_rate`` 0.817,                  open
                          ``tag_latency_max_cycles`` 16
``directed``              three tags at 14 cycles                     open
========================= =========================================== ==================================================

The reset misses had one cause. The reset synchronizers assert asynchronously, but the port registers clear only at the next edge, so for one edge the ports still offered a transfer. The synchronized resets now gate ``m_axis_tvalid`` and ``apb_pready`` directly. A flush written in the same ``pclk`` cycle as an APB reset is held in a ``pclk`` register that the reset clears, and the interface document now says so instead of promising that the flush survives.

The throughput misses come from the checker. A waveform of the workload showed ``back_pressure`` high for 904 of the input's valid cycles, with the token queue at three entries. The checker's first stage turns a token into two operations when both of its regions end a value or close a tag, which happens at every attribute value followed by ``>`` and a child's name (``<rec id="7"><name>``). Those tokens take two cycles while tokens arrive one a cycle, so the queue never drains without holding the input. The three events of such a token (ATTR, START, START) also exceed the two that the checker hands to the event FIFO in a cycle. The fix is to execute both operations of such a token in one cycle and to let the event FIFO take up to four events a cycle. Until then both figures stand in ``signoff/pending``.

SRAM clock nets
===============

Sign-off's parasitics check found 14 of about 118,000 loaded nets without
parasitics at every corner, all of them ``clock_sram_*``, the nets from the
SRAMs' own clock buffers to their ``clk`` pins. The routed DEF had each of
them wired from the buffer to the pin, and the extracted SPEF held their
resistors and capacitors. The timer's log showed the cause: ``pin
clock_sram_0:12 not found``. The buffer and its net were both named
``clock_sram_N``, so the SPEF reader took each inner node of the net for a pin
of the instance and dropped the net.

The clock tree stage now names the buffers ``clkbuf_sram_N`` and keeps
``clock_sram_N`` for the nets.

==============================  =============================  ==============================
Sign-off check                  Before                         After
==============================  =============================  ==============================
parasitics at SS, TT and FF     14 nets with no or partial     0 of 118,448 loaded nets
                                parasitics
electrical                      not run                        pass, worst slew 268 ps at
                                                               ``hold67288/Y`` (limit 320)
slack                           not run                        pass, setup +36.2 ps at SS,
                                                               hold +2.9 ps at FF
clocks                          not run                        pass, slew 33 ps at TT
==============================  =============================  ==============================

The run before the change was ``--only parasitics`` on the committed flow,
and the run after it ``--only parasitics,electrical,slack,clocks`` on the
final layout of this change and the clock tree's. The slew misses of two hold
buffers that an earlier sign-off run had found (0.329 ns against 0.32) did not
come back: the repair of slew after hold repair keeps the worst at 268 ps.

Hold at FF passes by 2.9 ps only, from the scan input of chain 3 into its
first flop, in the context controller. The flow's own figure for that corner was
4.6 ps.

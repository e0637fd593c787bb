Release 1.0
===========

Release 1.0 of ``rxe`` is the build of commit 09c284b. Its run was made in the
clean clone of ``runs/11_clean_checkout.rst`` (empty ``HOME``, ``build/`` a
link to a folder under ``/var/cache`` that started empty, a read-only copy of
the locked limits beside it), moved from 7bfdcfe to 09c284b by ``git pull``.
The commits between them change no input of the flow to GDS: they fix the
``shift`` mode's timing models, which had been written without wire
parasitics, and add run records. ``make`` therefore redid only the hand-off's
timing views and the model comparison, and the routed layout is the one that
the clean-checkout sign-off signed off (the same DEF, sha256
``98ab763a5b5b...``).

``make release`` (at 8 cores, 66 minutes 17 seconds of wall time, 03:22 to
04:29) ran:

1. ``make signoff SIGNOFF_FLAGS=--release``: the hand-off views, then
   ``signoff run signoff/rxe.toml -j 8 --release`` (51 minutes, 3,080 s),
   then the project's own checks of the routed layout;
2. ``make bad-inputs``: each own check on its planted bad input.

Verdict
-------

.. code-block:: text

    signoff run signoff/rxe.toml -j 8 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  crossings    6 of 6 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  placement    4 of 4 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 860 s
    PASS  grid         7 of 7 items passed, 1047 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  parasitics   3 of 3 items passed, 1288 s
    PASS  electrical   13 of 13 items passed, 1288 s
    PASS  slack        36 of 36 items passed, 1295 s
    PASS  corners      11 of 11 items passed, 1296 s
    PASS  power        4 of 4 items passed, 1428 s
    PASS  macros       11 of 11 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1923 s
    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  exceptions   3 of 3 items passed, 2518 s
    PASS  constrained  19 of 19 items passed, 2520 s
    PASS  clocks       16 of 16 items passed, 2520 s
    PASS  sdc          21 of 21 items passed, 2520 s
    PASS  routing      6 of 6 items passed, 3080 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's report marks it as a release run, with no check left unrun and
nothing open (``signoff/pending`` does not exist). Its figures equal the
clean-checkout run's: setup +33.0 ps at SS, hold +17.8 ps at FF, die
67,470.8 um2, power 163.7 mW, 18,732 um2 of placed cells, 1.107 m of wire.

Own checks and their bad inputs
-------------------------------

On the same build every own check passed: ``check-floorplan`` and
``check-dfm`` with 0 failed (the DFM report 0 of 6), ``check-flow``,
``check-scan`` (22,853 scan flops in 16 chains), ``check-xprop``,
``check-slvt`` (16.4%) and ``check-clock`` (func and shift). Then each failed
on its planted bad input, as it must:

===================  ==============================================  =============================================================
Check                Bad input                                       What it said
===================  ==============================================  =============================================================
check-floorplan      the data-key macro turned (FS)                  its pins face west, east wanted; 1 failed
check-dfm            5 um of M6 wire on a reserved track             M6: 1 signal shape on a reserved track
check-dfm (pads)     M5 to M8 stack pads grown to 0.108 um           M6: 10,284 and M7: 10,216 supply shapes within the wide spacing
check-dfm (trunks)   30 um of M3 on a gate-feeding clock net         336 clock trunk nets, 1 with a run over 10 um below M6
check-flow           a hold miss and an unmatched constraint         hold -3.0 ps at FF; 1 SDC message
check-scan           one SI pin reconnected past its neighbour       the tracing refused it; chain 3: 119 of 256 bits wrong
check-xprop          ``sts_valid``'s register left at its unknown    unknown in 399 of 400 cycles after reset
                     start value
check-slvt           every RVT cell turned SLVT                      83.0% of 120,382 cells, over the 28% limit
check-clock          a 40 ps clock-path slew limit                   878 pins over at SS, 57 at FF
===================  ==============================================  =============================================================

``make equivalence`` on the same build (before the release run, after the
clean-checkout sign-off) proved the final netlist equal to the RTL in 32 s.

What the release does not cover
-------------------------------

The release bars pass with nothing open, but the run's notes and the earlier
records still hold: the SRAM views are typical only, so every figure through
them is an estimate; ASAP7 has no LVS deck; the DRC deck reads a draw of
windows (339 of 693 over five draws, ``runs/12_drc_draws.rst``); IR drop is
fed over all M9 straps; two mutants survive with no port effect found; and
the ``shift`` mode's timing models were not compared with flat timing port by
port.

``make signoff`` from a clean checkout
======================================

Commit 7bfdcfe was cloned afresh into an empty folder, with ``build/`` a new
link to an empty folder under ``/var/cache``, an empty ``HOME`` and a
read-only copy of the locked limits beside the clone, and
``make signoff`` was run once, from synthesis on, at 8 cores. It took
60 minutes 53 seconds of wall time (02:17 to 03:18):

* synthesis to GDS, about 5 minutes;
* the hand-off views and the model comparison, about 7 minutes;
* ``signoff run signoff/rxe.toml -j 8``, 46.5 minutes (2,793 s);
* the project's own checks (``check-floorplan``, ``check-dfm``,
  ``check-flow`` and ``checks``), under 3 minutes.

It ended in SIGNOFF PASS at level ``rxe``, with 29 checks passed, among them
``record`` (17 of 17 items: every main figure within 2% of
``runs/signoff.csv``) and ``goals`` (the die within the outline goal of
67,500 um2), and frozen, antenna, rebuilt, levels and faults not applicable.
Every own check passed on the same build.

The build equals the one the sign-off record was made on
(``runs/10_signoff_record.rst``, commit 9fcc79c, whose later commits change no
input of the flow): the synthesized netlist and the final DEF are the same
to the byte (sha256 ``c5e2de05aa75...`` and ``98ab763a5b5b...``), and the GDS
differs only in its time stamps (KLayout's layout comparison finds the
geometry identical). The regenerated ``doc/pin_order.csv``, ``runs/dfm.txt``
and ``doc/model_compare.rst`` equal the committed ones.

Report
------

The run's summary lines, with the notes left out but for the DRC draw:

.. code-block:: text

    signoff run signoff/rxe.toml -j 8
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  crossings    6 of 6 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  macros       11 of 11 items passed, 1075 s
    PASS  electrical   13 of 13 items passed, 1121 s
    PASS  parasitics   3 of 3 items passed, 1127 s
    PASS  slack        36 of 36 items passed, 1135 s
    PASS  corners      11 of 11 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1144 s
    PASS  power        4 of 4 items passed, 1631 s
    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 1873 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1995 s
    PASS  exceptions   3 of 3 items passed, 2328 s
    PASS  constrained  19 of 19 items passed, 2330 s
    PASS  clocks       16 of 16 items passed, 2330 s
    PASS  sdc          21 of 21 items passed, 2330 s
    PASS  routing      6 of 6 items passed, 2793 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check-floorplan: 0 failed
    check-dfm: 0 failed (DFM report 0 of 6 failed)
    check-flow: pass
    check-scan: pass, 22853 of 22853 scan flops in 16 chains
    check-xprop: pass
    check-slvt: pass, 19736 SLVT cells, 16.4% of 120382 (limit 28%)
    check-clock: pass (func and shift; core_clk at SS insertion 319.3 ps, skew 36.7 ps)

Against the freeze layout's sign-off
------------------------------------

=============================  ===========================  ==========================
Figure                         Freeze layout, 6423847       Clean checkout, 7bfdcfe
                               (``runs/07_signoff.rst``)
=============================  ===========================  ==========================
How it was built               stage by stage in a          one ``make signoff`` from a
                               working tree                 clean checkout
Verdict                        PASS, 28 checks              PASS, 29 checks (with
                                                            ``record``)
Die                            326.862 x 206.280 um         326.944 x 206.368 um
Die area                       67,425.1 um2                 67,470.8 um2 (goal 67,500)
Setup slack, SS                +36.2 ps                     +33.0 ps
Hold slack, FF                 +14.3 ps                     +17.8 ps
``core_clk`` skew (sign-off)   36.0 ps                      35.5 ps
Insertion delay, SS            308.7 ps                     319.3 ps
(``check-clock``)
Skew, SS (``check-clock``)     37.1 ps                      36.7 ps
Clock trunk nets held to M6    249 (buffer-fed only)        336 (every net without a
and M7                                                      register or macro pin)
Longest trunk run below M6     18.7 um (a gate-feeding      0.3 um
                               net, not counted then)
IR drop                        0.85% (6.0 mV)               0.83% (5.8 mV)
Power, TT workload             163.8 mW                     163.7 mW
Placed cells                   116,142                      120,382
Placed cell area               18,373 um2                   18,732 um2
SLVT share                     20.1%                        16.4%
Signal wire                    1.094 m                      1.107 m
DRC and router violations      0 and 0                      0 and 0
Coverage, lines and branches   99.9%, 98.9%                 99.9%, 98.9%
Mutants caught                 29/30, 19/20                 29/30, 19/20
=============================  ===========================  ==========================

Nothing failed, so no class needed burning down and ``signoff/pending``
stays empty.

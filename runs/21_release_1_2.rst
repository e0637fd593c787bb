Release 1.2
===========

Release 1.2 is the level ``rxe_32g`` of commit 3580e44, built with releases
1.0 (``rxe``) and 1.1 (``rxe_eco1``) from the same checkout. The run was made
in a fresh clone of that commit (empty ``HOME``, ``build/`` a link to an
empty folder under ``/var/cache``, a read-only copy of the locked limits
beside it), so all three levels were built from nothing: ``make release
SIGNOFF_CORES=9`` (beside two DRC draws of 3 cores each on the working
tree's ``rxe_32g`` layout, 20:42 to 00:17, 3 hours 34 minutes 42 seconds) ran

1. ``make signoff SIGNOFF_FLAGS=--release``: the 1.0 flow to GDS and its
   hand-off views, ``signoff run signoff/rxe.toml -j 9 --release`` and the
   own checks of the 1.0 layout; the patched copies, the ECO stage on the 1.0
   database, the 1.1 views and their comparison with 1.0, ``signoff run
   signoff/rxe_eco1.toml -j 9 --release`` and the own checks of the 1.1
   layout; then the derivative's patched copies, synthesis and flow to GDS,
   its views, ``signoff run signoff/rxe_32g.toml -j 9 --release``, its own
   checks, and the comparison of its committed generated files with their
   rebuilt copies;
2. ``make bad-inputs eco1-bad-inputs rxe_32g-bad-inputs``: each own check on
   its planted bad input, on all three layouts.

The three final DEFs came out as in the working tree:

==============  ========================================================================
Level           sha256 of the final DEF
==============  ========================================================================
``rxe``         98ab763a5b5bcb5fc541b1d806090da666767fe21c2b23e8bb877522c45bf3a7 (1.0)
``rxe_eco1``    99ac543860eb4740bab5137c1621d7884207f2c6ce0ef6b4f9ed1d88e42543cf (1.1)
``rxe_32g``     3ed74ed3b3588d6fa99d5df6c409fa6b4f5cb7d71888c41b92b6cdb6ddb52226 (1.2)
==============  ========================================================================

The first two are the digests of the 1.0 and 1.1 release runs
(``release/def_digests.txt``), so the floorplan stage's new rule on mirrored
pins, which 1.0's outline meets, changed neither. The third is the layout of
``runs/20_rxe_32g_closure.rst``. The rebuilt ``rxe_32g`` LEF equals the
working tree's; it is committed as ``release/rxe_32g_1.2.lef`` after this run.

Verdicts
--------

.. code-block:: text

    signoff run signoff/rxe.toml -j 9 --release
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rxe_eco1.toml -j 9 --release
    SIGNOFF PASS rxe_eco1: 32 passed; not applicable: antenna, levels

    signoff run signoff/rxe_32g.toml -j 9 --release
    PASS  lock, size, structure, placement, crossings, design, coverage, bench, equiv, rtl, grid, lvs,
          electrical, parasitics, slack, corners, macros, gatesim, power, drc, exceptions, constrained, clocks,
          mutants, sdc, ir, routing, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS rxe_32g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rebuilt`` passed at ``rxe`` and ``rxe_eco1`` (the 1.0 LEF as released); at
``rxe_32g`` it did not apply, since its released LEF is this run's own. The
``record`` check compared each level's figures with ``runs/signoff.csv``
(within 2%), and ``faults`` caught the seven faults planted in the 1.1 bench.

===========================================  ===============  ===============  ===============
Figure                                       ``rxe`` (1.0)    ``rxe_eco1``     ``rxe_32g``
===========================================  ===============  ===============  ===============
setup, SS                                    +33.0 ps         +32.3 ps         +16.2 ps
hold, FF                                     +17.8 ps         +17.8 ps         +14.5 ps
port-register skew, ``core_clk`` SS          24.4 ps          24.3 ps          23.0 ps
clock skew (sign-off)                        35.5 ps          35.5 ps          33.4 ps
insertion and skew, ``make`` checks, SS      319.3, 36.7 ps   319.4, 36.6 ps   308.2, 39.1 ps
IR drop                                      0.83%            0.83%            0.83%
die area                                     67,470.8 um2     67,470.8 um2     61,964.0 um2
payload, AES-256 workload                    59.58 Gb/s       59.58 Gb/s       36.13 Gb/s
power, TT (estimate)                         163.7 mW         163.9 mW         142.0 mW
placed cells                                 120,382          120,878          94,755
cell area                                    18,732 um2       18,793 um2       15,035 um2
line and branch coverage                     99.9%, 98.9%     99.9%, 98.9%     99.9%, 98.9%
mutants caught                               29/30, 19/20     29/30, 19/20     29/30, 19/20
===========================================  ===============  ===============  ===============

The ``rxe`` and ``rxe_eco1`` figures equal those of the 1.1 release run
(``runs/15_release_1_1.rst``), and the ``rxe_32g`` figures those of the
recorded sign-off in ``runs/20_rxe_32g_closure.rst``.

Own checks
----------

On the 1.0 layout ``check-floorplan``, ``check-dfm``, ``check-flow`` and
``checks`` passed (16 chains of 22,853 scan flops shift, control outputs
known after reset, SLVT 16.4%, ``check-clock``); on the 1.1 layout the
``eco1-`` checks passed (22,919 scan flops, SLVT 16.3%) and ``eco1-compare``
found the 1.1 LEF's 701 pins and outline equal to 1.0's; on the ``rxe_32g``
layout ``rxe_32g-checks`` passed (1,542 of 1,969 row crossings, DFM 0 of 6,
19,790 scan flops in 16 chains, SLVT 14.6%, ``check-clock``, the pin order
of the link and DMA/status edges equal to ``rxe``'s), and
``rxe_32g-generated`` found ``runs/dfm_32g.txt``, ``doc/pins_32g.csv`` and
``doc/model_compare_32g.rst`` equal to their rebuilt copies. The other
generated files that the run rewrites in the checkout (the 1.0 and 1.1 model
comparisons, the pin order, the 1.0 and 1.1 DFM reports) came out equal to
the committed ones: ``git status`` in the clone showed no change.

Then every own check failed on its planted bad input, on each layout: a
turned macro (``check-floorplan``), a signal wire on a reserved track,
widened stack pads and a 30 um M3 run on a clock trunk (``check-dfm``), a
broken scan chain (``check-scan``), a register without its reset
(``check-xprop``), an all-SLVT netlist (``check-slvt``) and a 40 ps clock
slew limit (``check-clock``); on 1.0 and ``rxe_32g`` also the tweak group's
registers moved east (``check-floorplan``), a hold miss and a constraint that
matches nothing (``check-flow``); on 1.1 a LEF with one pin moved by a track
(``eco1-compare``); on ``rxe_32g`` two swapped link pins
(``rxe_32g-pin-order``) and a committed DFM report with one figure changed
(``rxe_32g-generated``). ``make`` ended with exit 0.

Not run here
------------

The equivalence of each level's netlist with its RTL is CI's (``make
equivalence``, ``eco1-equivalence`` and ``rxe_32g-equivalence``); sign-off's
``equiv`` and ``rtl`` checks passed at all three levels above. The DRC draws
of other seeds are recorded in ``runs/19_drc_eco1_more.rst`` and
``runs/22_drc_rxe_32g.rst``; this run's drc check read one draw a level.

CI after the guards
-------------------

A clean clone of 9f74781 (the guards; later commits touch only ``runs/``,
``doc/`` and the README), with an empty ``HOME`` and a read-only copy of the
locked limits beside it, ran ``.ci/run`` from 00:18 to 00:50 beside one DRC
draw of 3 cores: ``ci: 14 passed, 0 failed`` in 31 minutes 47 seconds. In it
the rebuilt 1.0 and 1.1 DEFs and the ``rxe_32g`` DEF matched
``release/def_digests.txt``, and each comparison failed on its DEF with one
pin moved by a track.

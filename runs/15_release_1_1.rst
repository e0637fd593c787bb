Release 1.1
===========

Release 1.1 is the ECO level ``rxe_eco1`` of commit a7b1da1, built with
release 1.0 from the same checkout. The run was made in a fresh clone of that
commit (empty ``HOME``, ``build/`` a link to an empty folder under
``/var/cache``, a read-only copy of the locked limits beside it), so both
levels were built from nothing: ``make release`` (at 8 cores, beside two DRC
draws of 3 cores each, 09:43 to 11:47, 123 minutes 25 seconds) ran

1. ``make signoff SIGNOFF_FLAGS=--release``: the 1.0 flow to GDS and its
   hand-off views, ``signoff run signoff/rxe.toml -j 8 --release``, the own
   checks of the 1.0 layout; then the patched copies, the ECO stage on the
   1.0 database, the 1.1 views and their comparison with 1.0,
   ``signoff run signoff/rxe_eco1.toml -j 8 --release`` and the own checks
   of the 1.1 layout;
2. ``make bad-inputs eco1-bad-inputs``: each own check on its planted bad
   input, on both layouts.

Both levels came out as in the working tree: the 1.0 DEF has the sha256
``98ab763a5b5b...`` of release 1.0, and the 1.1 DEF ``99ac543860eb...``, the
layout of ``runs/14_eco1.rst``. The generated files that the run rewrites in
the checkout (the two model comparisons, the pin order and the 1.0 DFM
report) came out equal to the committed ones.

Verdicts
--------

.. code-block:: text

    signoff run signoff/rxe.toml -j 8 --release
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rxe_eco1.toml -j 8 --release
    PASS  frozen       5 of 5 items passed, 425 s
    PASS  slack        36 of 36 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

===========================================  ===============  ===============
Figure                                       ``rxe`` (1.0)    ``rxe_eco1``
===========================================  ===============  ===============
setup, SS                                    +33.0 ps         +32.3 ps
hold, FF                                     +17.8 ps         +17.8 ps
port-register skew                           24.4 ps          24.3 ps
clock skew (sign-off)                        35.5 ps          35.5 ps
IR drop                                      0.83%            0.83%
power, TT (estimate)                         163.7 mW         163.9 mW
placed cells                                 120,382          120,878
cell area                                    18,732 um2       18,793 um2
cells added, moved, removed by the ECO       \-               496, 0, 0
nets routed again by the ECO                 \-               783
line and branch coverage                     99.9%, 98.9%     99.9%, 98.9%
mutants caught                               29/30, 19/20     29/30, 19/20
===========================================  ===============  ===============

Own checks
----------

On the 1.0 layout: ``check-floorplan``, ``check-dfm``, ``check-flow`` and
``checks`` passed (16 chains of 22,853 scan flops shift, 6 control outputs
known after reset, SLVT 16.4%, ``check-clock`` pass). On the 1.1 layout:
``eco1-check-floorplan``, ``eco1-check-dfm``, ``eco1-check-flow`` and
``eco1-checks`` passed (16 chains of 22,919 scan flops shift, 6 control
outputs known, SLVT 16.3%, ``check-clock`` pass), and ``eco1-compare`` found
the 1.1 LEF's 701 pins and outline equal to 1.0's. Then every own check
failed on its planted bad input, on each layout: a turned macro
(``check-floorplan``), a signal wire on a reserved track, widened stack pads
and a 30 um M3 run on a clock trunk (``check-dfm``), a broken scan chain
(``check-scan``), a register without its reset (``check-xprop``), an
all-SLVT netlist (``check-slvt``) and a 40 ps clock slew limit
(``check-clock``); on 1.0 also a hold miss and a constraint that matches
nothing (``check-flow``), and on 1.1 a LEF with one pin moved by a track
(``eco1-compare``). ``make`` ended with exit 0.

The equivalence of each level's netlist with its RTL is CI's
(``make equivalence`` and ``make eco1-equivalence``, both proved on these
netlists in the working tree and in the CI dry run of commit 47bda08, whose
checks are those of a7b1da1), and sign-off's ``equiv`` and ``rtl`` checks
passed in both runs above.

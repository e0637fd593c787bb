Release 1.3
===========

Release 1.3 is the level ``rxe_1g5`` of commit 0118e2e, built with releases
1.0 (``rxe``), 1.1 (``rxe_eco1``) and 1.2 (``rxe_32g``) from the same
checkout. The run was made in a fresh clone of that commit (empty ``HOME``,
``build/`` a link to an empty folder under ``/var/cache``, a read-only copy
of the locked limits beside it), so all four levels were built from nothing
by ``make release``: ``make signoff`` with ``--release`` and the planted bad
inputs, in four lanes (``signoff.mk``), then ``make lef-tracks-bad``.

What failed on the way
----------------------

The run needed three ``make`` invocations in the same clone and build, since
the kernel killed two sign-off runs for want of memory (47 GB, no swap at
first). Each sign-off run's own process held up to about 12 GB, and each of
its timing sessions about 2.7 GB.

1. 07:24:58 to 09:17:08, ``make release`` (four lanes at 4 cores each; two
   DRC draws of 3 cores each on the working tree's grade layout ran beside it
   until 08:16). At 08:17, as the DRC draws ended, the ``rxe_1g5`` and
   ``rxe_eco1`` sign-off runs were killed. The ``rxe`` and ``rxe_32g`` lanes
   ran to their end: both sign-off runs passed, their own checks passed, and
   every own check failed on its planted bad input. ``make`` then stopped on
   the two killed lanes.
2. 09:19:19 to 10:51:49, the two lanes again with the other lanes held as done
   (``make -j 4 -o signoff-rxe-layout -o signoff-rxe -o signoff-32g -o
   signoff-1g5-layout signoff-lanes SIGNOFF_FLAGS=--release SIGNOFF_BAD=1
   SIGNOFF_CORES=6``). At 09:29 the ``rxe_1g5`` sign-off run was killed
   again (48.1 GB in use at 09:28:51); a 16 GB swap file was added at 09:30.
   The ``rxe_eco1`` lane ran to its end: sign-off passed, its own checks
   passed and each failed on its planted bad input.
3. 10:27:31 to 11:50:10, the grade's lane alone, with the rest held as done
   (``make -j 2 ... -o signoff-eco1 signoff-lanes ... SIGNOFF_CORES=10``),
   then ``make lef-tracks-bad``.

Since then ``make signoff`` runs two lanes at once by default
(``SIGNOFF_LANES``), each at 4 cores.

Layouts
-------

The four final DEFs came out as in the working tree:

==============  ========================================================================
Level           sha256 of the final DEF
==============  ========================================================================
``rxe``         98ab763a5b5bcb5fc541b1d806090da666767fe21c2b23e8bb877522c45bf3a7 (1.0)
``rxe_eco1``    99ac543860eb4740bab5137c1621d7884207f2c6ce0ef6b4f9ed1d88e42543cf (1.1)
``rxe_32g``     3ed74ed3b3588d6fa99d5df6c409fa6b4f5cb7d71888c41b92b6cdb6ddb52226 (1.2)
``rxe_1g5``     814fdddc95af8bc34ed1bfbed5a53c8baf6194b751846b2804f94da2934decdd (1.3)
==============  ========================================================================

The first three are the digests of the earlier release runs
(``release/def_digests.txt``); the fourth is the layout of the grade's
recorded sign-off (``runs/23_rxe_1g5_closure.rst``). The grade's LEF as the
chip places it (``build/rxe_1g5/release/rxe_1g5.lef``) is committed after
this run as ``release/rxe_1g5_1.3.lef``, and its DEF digest is added to
``release/def_digests.txt``.

Verdicts
--------

.. code-block:: text

    signoff run -j 4 --release signoff/rxe.toml
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run -j 6 --release signoff/rxe_eco1.toml
    SIGNOFF PASS rxe_eco1: 32 passed; not applicable: antenna, levels

    signoff run -j 4 --release signoff/rxe_32g.toml
    SIGNOFF PASS rxe_32g: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run -j 10 --release signoff/rxe_1g5.toml
    SIGNOFF PASS rxe_1g5: 30 passed; not applicable: antenna, rebuilt, levels, faults

``rebuilt`` passed at ``rxe`` and ``rxe_eco1`` (the 1.0 LEF as released) and
at ``rxe_32g`` (the 1.2 LEF as released); at ``rxe_1g5`` it did not apply,
since its released LEF is this run's own. ``record`` compared each level's
figures with ``runs/signoff.csv``.

===========================================  ===============  ===============  ===============  ===============
Figure                                       ``rxe`` (1.0)    ``rxe_eco1``     ``rxe_32g``      ``rxe_1g5``
===========================================  ===============  ===============  ===============  ===============
``core_clk`` period                          740 ps           740 ps           740 ps           666.7 ps
setup, SS                                    +33.0 ps         +32.3 ps         +16.2 ps         +11.6 ps
hold, FF                                     +17.8 ps         +17.8 ps         +14.5 ps         +14.7 ps
port-register skew, ``core_clk`` SS          24.4 ps          24.3 ps          23.0 ps          10.8 ps
clock skew (sign-off)                        35.5 ps          35.5 ps          33.4 ps          39.6 ps
insertion and skew, ``make`` checks, SS      319.3, 36.7 ps   319.4, 36.6 ps   308.2, 39.1 ps   330.9, 54.5 ps
port-register arrival, W, E, N (``make``)    306.6, 288.9,    306.6, 288.9,    301.7, 276.0,    300.4, 292.2,
                                             118.4 ps         118.5 ps         113.5 ps         110.7 ps
SLVT share (``make`` checks)                 16.4%            16.3%            14.6%            21.9%
IR drop                                      0.83%            0.83%            0.83%            0.88%
die area                                     67,470.8 um2     67,470.8 um2     61,964.0 um2     67,470.8 um2
payload, AES-256 workload                    59.58 Gb/s       59.58 Gb/s       36.13 Gb/s       66.13 Gb/s
power, TT (estimate)                         163.7 mW         163.9 mW         142.0 mW         178.0 mW
power without the SRAMs counted twice        117.7 mW         117.9 mW         96.0 mW          132.0 mW
cells, buffers and ties aside                93,238           93,752           72,072           94,354
synthesized cells (recorded figure)          93,352           93,847           72,251           94,477
placed cells                                 120,382          120,878          94,755           126,099
line and branch coverage                     99.9%, 98.9%     99.9%, 98.9%     99.9%, 98.9%     99.9%, 98.9%
mutants caught                               29/30, 19/20     29/30, 19/20     29/30, 19/20     29/30, 19/20
===========================================  ===============  ===============  ===============  ===============

The power without the double count is sign-off's total less the limits'
stated macro power of 46.0 mW (integration notes, "SRAM power counted
twice"). Every figure of 1.0, 1.1 and 1.2 equals that of the 1.2 release run
(``runs/21_release_1_2.rst``), and every figure of the grade that of its
recorded sign-off (``runs/23_rxe_1g5_closure.rst``).

Own checks
----------

On the 1.0 layout ``check-floorplan``, ``check-dfm``, ``check-flow`` and
``checks`` passed (22,853 scan flops in 16 chains, SLVT 16.4%, the clock
check, which also wrote 1.0's port-register arrivals); on the 1.1 layout the
``eco1-`` checks passed (22,919 scan flops, SLVT 16.3%) and ``eco1-compare``
found the 1.1 LEF's 701 pins and outline equal to 1.0's; on the ``rxe_32g``
layout ``rxe_32g-checks`` passed (19,790 scan flops, SLVT 14.6%, the pin
order) and ``rxe_32g-generated`` found its three committed files equal to
their rebuilt copies. On the grade's layout ``rxe_1g5-checks`` passed (DFM 0
of 6, the flow gate, 22,919 scan flops in 16 chains, SLVT 21.9%, the clock
check with the edges' arrivals within 10 ps of 1.0's, the LEF's 701 pins and
outline equal to ``release/rxe_1.0.lef`` but the name, the pin order);
``rxe_1g5-generated`` found ``runs/dfm_1g5.txt``, ``doc/pins_1g5.csv``,
``doc/model_compare_1g5.rst`` and ``doc/scan_chains_1g5.csv`` equal to their
rebuilt copies; ``rxe_1g5-arrivals`` found the committed 1.0 arrivals equal
to those that 1.0's clock check wrote in this run; and ``lef-tracks`` found no
M6 or M7 shape on or within spacing of a reserved track in
``release/rxe_1.0.lef``, ``release/rxe_32g_1.2.lef`` and the grade's hand-off
LEF (807 M6 and 1,278 M7 tracks for the 64GFC outline, 772 and 1,227 for
``rxe_32g``; the nearest shape one spacing, 0.032 um, from a track's wire).
The other generated files that the run rewrites in the checkout came out
equal to the committed ones: ``git status`` in the clone showed no change.

Then every own check failed on its planted bad input, on each layout: a
turned macro, a signal wire on a reserved track, widened stack pads and a
30 um M3 run on a clock trunk, a broken scan chain, a register without its
reset, an all-SLVT netlist and a 40 ps clock slew limit; on 1.0, ``rxe_32g``
and the grade also the tweak group's registers moved east and a hold miss
with a constraint that matches nothing; on 1.1 a LEF with one pin moved; on
``rxe_32g`` two swapped link pins and a changed committed DFM report; on the
grade the port-register arrivals shifted by 25 ps, its LEF with one pin
moved, a changed committed 1.0 arrival and a changed committed DFM report;
and ``lef-tracks`` on the 1.0 LEF with an M6 obstruction over a reserved
track. The last invocation ended with exit 0.

Not run here
------------

The equivalence of each level's netlist with its RTL is CI's; sign-off's
``equiv`` and ``rtl`` checks passed at all four levels. The DRC draws of
other seeds are in ``runs/19_drc_eco1_more.rst``,
``runs/22_drc_rxe_32g.rst`` and ``runs/25_drc_rxe_1g5.rst``; this run's drc
check read one draw a level.

CI after the guards
-------------------

A clean clone of feaefc4 (the guards and the four CI lanes; later commits
touch only documents and run records), with an empty ``HOME`` and a
read-only copy of the locked limits beside it, ran ``.ci/run`` from 11:52:42
to 12:17:47 with the machine otherwise idle: "ci: 19 passed, 0 failed" in
25 min 5 s. In it the rebuilt 1.0, 1.1, 1.2 and 1.3 DEFs matched
``release/def_digests.txt``, and each comparison failed on its DEF with one
pin moved by a track. The lanes ended after:

==============  ==========  ============================================================
Lane            Ended       Steps, minutes from the start
==============  ==========  ============================================================
released        20.8        function 7.3, flow and checks 16.0, then side by side
                            equivalence 16.7, ECO flow 18.4, ECO equivalence 19.3,
                            digests 19.4, early 20.8
ECO function    17.4        unit 2.3, 1.1 function 17.4
derivative      21.8        function 12.0, flow 18.2, then equivalence 18.7, digest
                            18.8, early 21.8
speed grade     25.1        function 12.8, flow 20.3, then equivalence 21.0, digest
                            21.1, early 25.1
==============  ==========  ============================================================

(minutes from the start, read from the times of each step's last file). The
part 1 run took 36 min 8 s with three lanes. An earlier clone of the same
commit, beside the last lane of this release run, took 27 min 25 s.

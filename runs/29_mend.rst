The mend of the three faults in the build, and its layouts
==========================================================

The mend of ``runs/28_fix_three.rst`` stayed out of the build for two
reasons: the derivative's layout failed its floorplan check, and the
equivalence checks of 1.1, the derivative and the grade ended without a
proof. This run record covers the two causes, their mends, and the layouts of
all four fixed levels with the whole fix.

Causes and mends
----------------

The intake indexed its two frame contexts with a two-bit index, so the head
and tail indices could name a context that does not exist. The RTL reads such
an entry as unknown, and synthesis reads one of the two, so a power-up state
with the index at 2 or 3 behaves differently in the two netlists. The
equivalence check found no relation between the registers and pointed at the
data of ``READ_CONTEXT``. The indices are now as wide as the count of
contexts needs, the lint run reports no width truncation there, and the
checks below ended in proofs.

Each context bank registered the read data of its tweak and residual macros,
and the controller picked one bank's data with a mux that fed the frame
contexts directly. With two contexts that take writebacks, the placer drew
the contexts and the muxes east of the macro rows, so all four banks' read
bits crossed the rows' east end. Only the intake's frame reads take these two
macros, one a cycle at most, and each read's data is used in the cycle after
it is registered. The controller now registers the selected bank's macro
data once, behind the bank mux, and the banks keep only the record's read
register (768 fewer flip-flops).

==============================================  ================  ================
Derivative, signals across the rows' east end   Before the mend   Now
==============================================  ================  ================
at placement                                    2,174 (110%)      1,513 (77%)
on the routed layout                            \-                1,525 (77%)
free M6 tracks over the rows                    1,969             1,969
==============================================  ================  ================

Tests
-----

On the patched copies of commit 7734e0c, ``make fix-runs`` passed all seven
runs on ``rxe_eco1``, ``rxe_32g`` and ``rxe_1g5`` (21 of 21), and ``make
fix-bad`` failed each of the seven on ECO 1's RTL without the fix::

    fix-bad: address_rule failed without the fix, 21 errors
    fix-bad: turnaround_sector_end failed without the fix, 4 errors
    fix-bad: turnaround_one_word failed without the fix, 4 errors
    fix-bad: tweak_key failed without the fix, 5623 errors
    fix-bad: tweak_key_begun failed without the fix, 23961 errors
    fix-bad: turnaround_chain failed without the fix, 4 errors
    fix-bad: turnaround_new_exchanges failed without the fix, 4 errors

The probes of ``runs/28_fix_three.rst`` were not run again on this RTL.

Layouts
-------

Each level was laid out once from synthesis by its own flow on the build of
commit 7734e0c (four or eight threads a run, two runs side by side):

===============================  =============  =============  =============  =============
Figure                           ``rxe_eco1``   ``rxe_32g``    ``rxe_1g5``    ``rxe_1g5b``
===============================  =============  =============  =============  =============
Cells after synthesis            107,956        82,543         107,223        \-
Setup at placement               -74.4 ps       -4.9 ps        -115.8 ps      \-
Setup after routing              +21.1 ps       +18.2 ps       -33.7 ps       \-
Cells swapped to SLVT            0              0              6,699          \-
Final setup at SS                +20.1 ps       +18.2 ps       +0.8 ps        +0.9 ps
Final hold at FF                 +18.8 ps       +19.4 ps       +17.0 ps       +17.0 ps
Router violations                0              0              0              0
SLVT share                       14.3%          13.5%          20.4%          20.2%
Insertion, skew at SS            317.4, 33.2    310.2, 38.9    320.1, 30.0    326.0, 33.9
===============================  =============  =============  =============  =============

The grade's placement missed by 115.8 ps, most of it in the engines' round
stages (640 endpoints of round stage two, ``make rxe_1g5-paths``), as in its
earlier layouts, and the ECO stage's SLVT swap took two rounds. After the
swap, hold at FF was 0.4 ps, and the stage's second hold repair added 3,211
buffers with 0 router violations. Revision B's spare stage placed 81 groups
(1,103 cells) on the grade's database with 0 grade cells changed.

The equivalence check proved every final netlist equal to its patched RTL
(exit 0: ``rxe_eco1``, ``rxe_32g``, ``rxe_1g5``, ``rxe_1g5b``). The project's
own checks passed on all four (floorplan, DFM, flow, scan through 16
chains, X propagation, clocks, SLVT share, LEF against the released one, pin
order, and on revision B the spare check, worst 30.24 um, and the chain table
against the grade's). The grade's port registers arrive 4.8 ps later than
1.0's on the west edge, 6.9 ps later on the east and 7.8 ps earlier on the
north (bound 10 ps), and revision B's 5.4, 7.1 and 7.7 ps. ``make
lef-tracks`` passed on every hand-off LEF, and the rebuilt 1.0 final DEF still
matched its release digest with the ECO stage's second hold repair in place.

Sign-off
--------

``signoff run -j 10 --record signoff/rxe_1g5.toml`` on the grade's layout
(100 min, the machine otherwise idle)::

    SIGNOFF PASS rxe_1g5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.0 ps, hold +16.5 ps, port-register skew 19.1 ps of 33.3 ps (FF),
static IR drop 0.83% on ``VDD`` and 0.90% on ``VSS``, 107,030 cells with
buffers and ties aside, power 181.5 mW (135.5 mW without the SRAMs counted
twice). The routing check re-read two tiles in smaller windows before it
passed.

``signoff run -j 12 --record signoff/rxe_32g.toml`` on the derivative's
layout, on a new checkout of commit ec56db3 whose build matched the stage
digests, so that nothing was laid out again (71 min, beside one DRC draw at
3 cores)::

    SIGNOFF PASS rxe_32g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +24.4 ps (an engine's round register), hold +17.0 ps at FF (an intake
queue register's scan input), port-register skew 23.0 ps of 37.0 ps (SS),
static IR drop 0.86% on ``VDD`` and 0.84% on ``VSS``, 82,252 cells with
buffers and ties aside (82,529 in synthesis), 0 DRC violations in 128 of 640
windows, 0 shorts and 0 opens, power 142.9 mW (96.9 mW without the SRAMs
counted twice). Its function group gave the figures of the CI run: payload
36.14 Gb/s, coverage 99.9% of lines and 99.1% of branches, mutants 26 of 30
and 16 of 20 (survivors 1, 18, 26 and 29; 94, 104, 108 and 111).

``signoff run -j 12 --record signoff/rxe_eco1.toml`` on 1.1's layout, in
the same build (141 min, beside DRC draws at 3 cores; the routing check
re-read tiles in smaller windows for about 40 minutes)::

    SIGNOFF PASS rxe_eco1: 31 passed; not applicable: antenna, levels, record

Setup +29.0 ps (an engine's key register), hold +18.4 ps at FF (an engine's
output register's scan input), port-register skew 21.7 ps of 37.0 ps (SS),
static IR drop 0.82% on ``VDD`` and 0.80% on ``VSS``, 107,767 cells with
buffers and ties aside (107,942 in synthesis), 0 DRC violations in 139 of 693
windows, 0 shorts and 0 opens, power 165.8 mW (119.8 mW without the SRAMs
counted twice). The ``rebuilt`` check found the rebuilt 1.0 LEF equal to the
released one, and the ``frozen`` check 0 changes of ports, pins, pin order
and outline against the rebuilt 1.0 DEF. Its function group gave the figures
of the CI run: payload 59.78 Gb/s, coverage 99.9% of lines and 99.2% of
branches, mutants 27 of 30 and 17 of 20 (survivors 1, 18 and 27; 97, 100
and 109).

``signoff run -j 10 --record signoff/rxe_1g5b.toml`` on revision B's
layout, in the same build (117 min, beside DRC draws at 2 and 3 cores)::

    SIGNOFF PASS rxe_1g5b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.1 ps (the grade's path to a realigner clock gate's enable), hold
+16.5 ps at FF, port-register skew 19.8 ps of 33.3 ps (FF), static IR drop
0.83% on ``VDD`` and 0.90% on ``VSS``, 107,028 cells with buffers and ties
aside (107,209 in synthesis), 0 DRC violations in 139 of 693 windows, 0
shorts and 0 opens, power 181.8 mW (135.8 mW without the SRAMs counted
twice). The ``frozen`` check found 0 changes of netlist, placement, clock
tree, pins, pin order and outline against the grade's final DEF beyond the
spare cells and their ties that the configuration lists. Its function group,
on the grade's RTL: payload 66.35 Gb/s, coverage 99.9% of lines and 99.1% of
branches, mutants 27 of 30 and 16 of 20 (survivors 1, 18 and 27; 97, 100,
105 and 109).

DRC draws
---------

Beside the sign-off runs, two more draws of the DRC deck ran on the grade's
and on the derivative's layout, each at 3 cores with its own output folder
(``signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out
build/signoff_LEVEL_drc_N``), with the seeds first drawn on the released
layouts. Each passed its three items with 0 violations (markers in the rules
that stock blocks break too are not judged by the deck).
``scripts/drc_windows.py --def`` counted the windows with the sign-off run's
draw:

==========  ========  ===========  ====================  ===========
Level       Draw      New windows  New with std. cells   Read so far
==========  ========  ===========  ====================  ===========
rxe_1g5     default   139          133                   139
rxe_1g5     401       84           75                    223
rxe_1g5     402       54           50                    277
rxe_32g     default   128          118                   128
rxe_32g     301       73           67                    201
rxe_32g     302       51           44                    252
==========  ========  ===========  ====================  ===========

Not met: three draws a level, not twenty, and each added windows with
standard cells. On the grade 155 windows with standard cells were never
read, on the derivative 137. A draw of seed 201 on 1.1 at 2 cores had not
ended when this record was written and is not counted.

CI
--

A first run on a clean clone of commit 21ae1e4 stopped in 1.1's lane: the
floorplan check's group test moved only the tweak group's 40 control
registers east, since the banks no longer register that macro's read data,
and the check passed on that copy. Commit f3e3220 moves the cells that take
the macros' read data instead. On a clean clone of commit f3e3220, with an
empty ``HOME`` and a read-only copy of the locked limits, the machine
otherwise idle::

    ci: 23 passed, 0 failed

in 48 min 26 s. Its function groups gave a payload of 59.78 Gb/s on 1.1,
36.14 Gb/s on the derivative and 66.35 Gb/s on the grade, line coverage of
99.9% and branch coverage of 99.1 to 99.2%, and mutants caught 27 and 17 on
1.1, 26 and 16 on the derivative, 27 and 16 on the grade (bars 26 of 30 and
14 of 20).

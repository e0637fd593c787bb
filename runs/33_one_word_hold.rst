One-word frames held at the link
================================

After the mend of ``runs/32_new_exchanges.rst`` three inputs still put a later
frame's second word after edge k+6, with the data right: one-word frames of
five or more exchanges set up anew, in turn; long chains of one-word frames
on the derivative; and chains of one-word frames behind a frame end that
waits for its requested tweak. This record covers the runs that show them,
the causes, the two mends, the layouts of the four fixed levels and their
sign-off.

Runs
----

Three runs join the fix's bench patch, and seeds 4, 17 and 31 of
``turnaround_random_chains``, listed misses until now, become ordinary runs
of ``make fix-runs``:

* ``turnaround_five_new_exchanges``: exchanges A to E in banks 1, 3, 0, 1
  and 0 set up anew, 50 cycles, thirteen one-word frames of A to E in turn
  (8, 4, 2, 5, 15, 11, 14, 13, 16, 13, 4, 15 and 6 bytes), a frame of D and a
  frame of E of 20 bytes each;
* ``turnaround_new_exchange_chains``: 40 chains of 5 to 16 one-word frames
  over 5 to 8 exchanges in turn, set up anew before each chain once every
  frame is placed and 70 quiet cycles have passed, each chain followed by
  frames of 17 to 63 and 17 to 99 bytes;
* ``turnaround_retire_chain``: four exchanges in banks 3, 0, 3 and 2 left at
  sector offsets 413, 0, 510 and 511, nine one-word frames of them in turn
  (9, 9, 4, 7, 10, 7, 7, 9 and 4 bytes), frame A of 17 bytes and frame B of
  69; then three exchanges of bank 3 at offsets 0, 0 and 516, eight one-word
  frames (11, 10, 15, 1, 7, 7, 5 and 6 bytes), frame C of 57 bytes and frame
  D of 69.

On the RTL of commit e381f9b (the fix before this round), in the simulator
with the runs' seeds (25, 26, 27)::

    five new exchanges:   D's second word at k+10 on rxe_eco1, rxe_32g, rxe_1g5
    new exchange chains:  4 late, slowest k+13 (rxe_eco1, rxe_32g); 6 late, k+16 (rxe_1g5)
    retire chain:         B at k+8, D at k+7 on all three levels
    random chains 4/17/31 on rxe_32g: k+8, k+16, k+16

Causes
------

* Five exchanges: the header of E's second frame must take the tweak of E's
  queued first frame end, but all four inherit registers served A to D,
  whose second headers waited for their own first frame ends. It waited
  about one tweak latency, and the intake's queue filled.
* Random chains on the derivative: the PI checker takes about nine cycles a
  one-word frame (a header waits seven for its context read, the frame end
  two), against frame starts five apart. In seed 4 the engine array's queue
  stayed at its 12 places from cycle 6440, then the realigner's queue at 17
  from 6479, and frame A's second word came at k+8.
* Retire chain: in a trace of its first case on the derivative, the engine
  array's queue never held more than 3 items. The realigner's head was the
  frame end of B's first one-word frame, which starts a new sector and waited
  from cycle 1554 to 1591 for its requested tweak, while one-word frames that
  complete a block took three places each, and the queue reached 17 places
  by cycle 1582. The section of the input that names the retire queue does
  not reach it with these offsets; the random chain seeds do.

Mends
-----

In ``rxe_realign.sv`` (commit 507c1b6) the four inherit registers are gone.
Each frame end that passes the tweak stage writes its tweak into the queue
entries of the inherit headers of its exchange. A header queued while its
frame end is at the tweak stage takes the running tweak, one whose frame end
has passed takes the waiting writeback, and one read from its entry in the
cycle its frame end passes takes the tweak on its way to the head. The free
tail entry takes the item's ``{pi_field, dun}`` in every cycle, so the late
write select stays off those enables. With this alone, the five-exchange run
and the new-exchange chains passed on all three levels, and the random seeds
and the retire chain still failed.

In ``rxe_intake.sv`` (commit ca100cf) a 5-bit count holds the frames from
their first word taken until the engine array takes their frame end (a
registered pulse on a new port of the engine array) or they are dropped.
While four or more are in flight, a one-word frame is held at the link, and a
frame start is taken in the cycle after the link first offers it. Six flops.

A first version of the second mend, holding one-word frames on a flag of the
engine array's queue, passed the random seeds but not the retire chain. A
same-cycle fold of a frame end into its block's entry (so that a one-word
frame that completes a block takes two places) removed the retire chain's
late pairs too, but cost the grade 80 um2 of synthesis area and its layout
-19 ps on the intake's word register, and was not kept.

Simulation
----------

On commit ca100cf:

* ``make fix-runs``: 57 of 57 passed (19 runs on three levels);
* ``make fix-bad``: each of the 19 runs failed on the RTL without the fix;
* ``turnaround_random_chains`` seeds 1 to 40 and
  ``turnaround_new_exchange_chains`` seeds 2 to 12 on ``rxe_eco1``,
  ``rxe_32g`` and ``rxe_1g5``: 153 of 153 passed;
* the sign-off benches' runs and ``min_reset`` passed on all three levels,
  and the workload's payload did not move.

In ``turnaround_retire_chain`` frame D's pair has 8 blocks in flight at its
second word once the chain is held, so the rule does not bind it; the run
prints it (second word at k+5) and requires A, B and C. The hold slows
chains of one-word frames: in ``turnaround_long_chain`` (twelve one-word
frames of one new exchange) the fifth frame waits from t+15 to t+49, and
frame A comes at t+89 against t+60 before.

Layouts
-------

Each fixed level was laid out anew from synthesis (``make eco1-gds``,
``rxe_32g-gds``, ``rxe_1g5-gds``, then ``rxe_1g5b-gds``), at 8 threads::

    level      synth cells  util   placed     routed     final setup SS  hold FF  hold SS
    rxe_eco1   109,001      63.8%  -51.5 ps   +19.9 ps   +19.9 ps        18.8 ps  42.2 ps
    rxe_32g     86,354      63.9%  -64.0 ps   +18.4 ps   +18.4 ps        19.7 ps  48.8 ps
    rxe_1g5    108,592      63.9%  -70.2 ps   -23.2 ps    +5.1 ps        15.7 ps  40.3 ps
    rxe_1g5b   (the grade's database with spares)         +3.4 ps        15.7 ps  39.7 ps

The grade's first layout with this RTL met setup (+3.9 ps after a second
SLVT swap, which the ECO stage makes when the hold repair after the swap
leaves setup under zero, commit c961c3e), but ``make rxe_1g5-checks`` failed:
the west, east and north edges' port registers came 19.7, 24.5 and 25.3 ps
after 1.0's, over the bound of 10 ps::

    clock: func SS west edge, 279 port registers on core_clk, mean late arrival 326.3 ps (released 306.6 ps, +19.7 ps)
    clock: func SS north edge, 316 port registers on fab_clk, mean late arrival 143.7 ps (released 118.4 ps, +25.3 ps)

The AHB-Lite slave had spread towards the die's middle (its registers'
centroid at y 124.9 um, against 148.0 in 1.0 and 148.5 in 1.1), so
``fab_clk``'s tree took 1,820 um of wire against 1.1's 1,003, and the core
tree had depth 10 to 12 against 1.1's 9 to 11. Without the BUFx8 root the
tree came only 4.6 ps earlier. The grade now keeps the slave in an inclusive
placement region under its pins (150 to 196 um by 150 to 204 um, commit
0024377); the core tree then had depth 9 to 11, and the west and east edges
came +1.6 and +3.7 ps from 1.0's. The north edge was still +12.6 ps: 256 of
its port registers sit behind the eight write-data gates, at about 132 ps
against 116 ps for the ungated ones. The round takes out the buffers that feed
the read gate and write-data gates 0, 1, 4, 6 and 7 alone (2, 3 and 5 share
theirs), which gave +7.4 ps. After the swap of 3,963 cells and a second swap
of 15, setup stayed at -1.0 ps on a realigner queue entry's clock gate enable
(``frame_xid`` through the header's exchange compares, every cell SLVT), so
the ECO stage now ends with a setup repair aiming at the swap's 5 ps margin,
which gave +5.1 ps. The checks then passed::

    clock: func SS west edge, 279 port registers on core_clk, mean late arrival 308.3 ps (released 306.6 ps, +1.7 ps)
    clock: func SS east edge, 301 port registers on core_clk, mean late arrival 292.6 ps (released 288.9 ps, +3.7 ps)
    clock: func SS north edge, 316 port registers on fab_clk, mean late arrival 125.7 ps (released 118.4 ps, +7.3 ps)

Revision B's spare stage first failed its spare check (60 of the slave's
cells over 35 um from any group, worst 40.5 um, one group spread over 79.3 by
9.7 um), because the region kept the spares out of the slave's free sites.
The stage now takes the region off first (commit d847e67): 78 groups (62 on
the grid, 16 in channels), 1,058 cells, the farthest cell 30.2 um from its
group, and no cell of the grade changed.

``make LEVEL-checks`` passed on all four levels (SLVT 19.7%, 14.1%, 22.6% and
22.4%; skew at SS 44.3, 48.0, 42.2 and 42.8 ps), and ``make
LEVEL-equivalence`` proved each final netlist equal to its RTL copy. ``make
lef-tracks`` passed on every hand-off LEF.

Mutants
-------

The function groups' mutants on the new RTL (``--only mutants``, 5 cores
each): 1.1 caught 26 of 30 and 17 of 20 (survivors 1, 2, 18 and 27; 96, 100
and 101), the grade 26 of 30 and 16 of 20 (1, 2, 18 and 27; 96, 100, 101 and
106). The derivative caught 25 of 30 with ``turnaround_one_word`` in its
bench: mutant 29 (the resume flag cleared in every cycle but the frame
end's) now leaves every frame right, since a frame that does not resume
inherits its tweak, and it passed every bench and fix run by hand. Mutant 18
(the tweak-key write select inverted) fails ``tweak_key``, which takes
``turnaround_one_word``'s place in the derivative's bench (commit 2165195);
the derivative then caught 26 of 30 and 16 of 20 (1, 2, 26 and 29; 94, 99,
100 and 110).
The whole runs below gave the same counts and survivors.

Sign-off
--------

``signoff run -j 14 --record signoff/rxe_32g.toml`` on the derivative's layout
(build of commit 2165195, 32 min)::

    SIGNOFF PASS rxe_32g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.9 ps (an engine's half state to its round state), hold +18.7 ps at
FF, port-register skew 28.8 ps of 37.0 ps (SS), static IR drop 0.82% on
``VDD`` and 0.83% on ``VSS``, 86,048 cells with buffers and ties aside
(86,340 in synthesis), 0 DRC violations in 128 of 640 windows, 0 shorts and 0
opens, power 144.6 mW (98.6 mW without the SRAMs counted twice). Its function
group gave a payload of 36.14 Gb/s, coverage 99.3% of lines and 98.6% of
branches, and mutants 26 of 30 and 16 of 20.

``signoff run -j 14 --record signoff/rxe_eco1.toml`` on 1.1's layout (same
build, 62 min, beside the grade's layout runs)::

    SIGNOFF PASS rxe_eco1: 31 passed; not applicable: antenna, levels, record

Setup +23.8 ps, hold +18.0 ps at FF, port-register skew 26.9 ps of 37.0 ps,
static IR drop 0.84% on ``VDD`` and 0.82% on ``VSS``, 108,797 cells with
buffers and ties aside (108,987 in synthesis), 0 DRC violations in 139 of 693
windows, 0 shorts and 0 opens, power 168.7 mW (122.7 mW). The ``rebuilt``
check found the rebuilt 1.0 LEF equal to the released one, and ``frozen`` no
change of ports, pins, pin order and outline. Payload 59.78 Gb/s, coverage
99.4% and 98.8%, mutants 26 of 30 and 17 of 20.

``signoff run -j 12 --record signoff/rxe_1g5.toml`` on the grade's layout
(build of commit d847e67, 59 min, beside revision B's spare stage)::

    SIGNOFF PASS rxe_1g5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +8.9 ps (an engine's key register), hold +14.0 ps at FF (a scan path
between two AHB write-data words, whose gates the round fed differently),
port-register skew 25.8 ps of 33.3 ps (SS), static IR drop 0.89% on ``VDD``
and 0.95% on ``VSS``, 108,328 cells with buffers and ties aside (108,578 in
synthesis), 0 DRC violations in 139 of 693 windows, 0 shorts and 0 opens,
power 183.8 mW (137.8 mW). Payload 66.35 Gb/s, coverage 99.4% and 98.6%,
mutants 26 of 30 and 16 of 20.

``signoff run -j 14 --record signoff/rxe_1g5b.toml`` on revision B's layout
(same build, 69 min, beside the CI dry run below)::

    SIGNOFF PASS rxe_1g5b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +8.4 ps (an engine's half state to its round state), hold +14.0 ps at
FF (the grade's path), port-register skew 26.2 ps of 33.3 ps (SS), static IR
drop 0.89% on ``VDD`` and 0.95% on ``VSS``, 108,328 cells with buffers and
ties aside, 0 DRC violations in 139 of 693 windows, 0 shorts and 0 opens,
power 184.1 mW (138.1 mW), 0 of the grade's cells moved, resized or removed,
and 980 spares added (sign-off leaves out the 78 tie-high cells).

CI
--

``.ci/run`` on a clean clone of commit c93a33a, with an empty HOME (52 min,
beside revision B's sign-off run)::

    ci: 23 passed, 0 failed

A first dry run, on commit f4faa88, stopped at ``ci-unit``: the front and
back unit benches connect their units by implicit ports and found no signal
for the intake's new frame-end input and the engine array's new output.
Commit c93a33a gives the front bench the pulse, made from the dispatch
handshake, and the back bench the output.

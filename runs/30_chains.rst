Long chains of one-word frames
==============================

After the mend of ``runs/29_mend.rst``, longer chains of one-word frames still
put a later frame's second word after edge k+6 at every fixed level, with the
data right. This record covers the three testbench runs that show it, the
causes, the mend, and the layouts of all four fixed levels with it.

Runs
----

Three runs join the fix's bench patch, each with a directed input and random
variants, every pair after a chain judged by the k+6 monitor:

* ``turnaround_long_chain``: twelve frames of 5 bytes of one new exchange and
  then frame A of 40 bytes, and 80 chains of 1 to 14 one-word frames of one
  exchange from random start offsets;
* ``turnaround_four_exchanges``: 10, 11 and 12 frames of 5 bytes of four
  exchanges in turn, one in each context bank, with valid tweaks, then A of
  40 bytes of the third, and 80 chains of 1 to 12 frames over 2 to 4
  exchanges;
* ``turnaround_fresh_chain``: frames of 5 bytes of eight new exchanges, then C
  of 20 bytes of a ninth and D of 40 bytes of the first, in seven bank
  layouts, and 40 chains of 4 to 13 new exchanges.

Each chain keeps both readies high and at most three blocks outstanding. On
the fixed levels of commit 6946049 each run failed (``make fix-open``, a
target of that commit only)::

    rxe_eco1 long chain:      81 pairs judged, 6 late, slowest k+28
    rxe_eco1 four exchanges:  83 pairs judged, 12 late, slowest k+16
    rxe_eco1 fresh chain:     94 pairs judged, 56 late, slowest k+36
    rxe_32g  long chain:      81 pairs judged, 6 late, slowest k+28
    rxe_32g  four exchanges:  83 pairs judged, 13 late, slowest k+25
    rxe_32g  fresh chain:     94 pairs judged, 56 late, slowest k+36
    rxe_1g5  long chain:      81 pairs judged, 6 late, slowest k+28
    rxe_1g5  four exchanges:  83 pairs judged, 13 late, slowest k+28
    rxe_1g5  fresh chain:     94 pairs judged, 49 late, slowest k+35

The directed inputs gave A's second word at k+27 after the twelve frames, at
k+8, k+13 and k+16 after 10, 11 and 12 frames of four exchanges, and D's at
k+8 to k+10 after the eight new exchanges.

Causes
------

The link feeds a boundary register, the intake's four-word queue and the word
register, so up to six words are taken ahead of the realigner. The realigner
takes a one-word frame in two cycles, and the link offered two every five
cycles. Any stall of the realigner longer than a cycle or two therefore
filled that path and held ``link_ready`` low for the frame after the chain.
The stalls came from three places. Frame ends waiting at the queue's head for
the first frame's tweak filled the 17 places after about seven one-word
frames. Eight frames of new exchanges held all eight tags for the tweak
latency. The pending-write buffer drained one record in eight cycles, while
each frame brings up to two updates (its end-of-frame fields and, about 36
cycles later, the tweak valid bit), and the merge's frame end waited for a
free entry.

Holding a one-word frame's header in the realigner while these ran short made
things worse (``turnaround_chain`` 12 late, k+46; ``turnaround_fresh_chain`` 77
late, k+112, on ECO 1's level), since the held frame's followers were already
past the link.

Mend
----

The intake takes frame starts at least five cycles apart, which the rule
allows, since a frame's first word may wait until edge k+5. After a one-word
frame the next frame's first word is taken at k+5 and its second at k+6.
Frames of five words or more are not slowed, and the workload's payload is
unchanged. With the spacing and the old drain (and the pass of superseded
frame ends below), five of the six chain runs passed, and
``turnaround_fresh_chain`` still had 12 late pairs (k+28) where the
pending-write buffer filled.

The context controller now drains the buffer in a pipeline. It starts a
read-merge-write in every cycle in which an entry waits and its bank is free,
merges the entry with the read data three cycles later and writes it in that
cycle, unless a frame-start read takes the bank, in which case the entry is
read again. An entry leaves the buffer two cycles after its write. With four
entries this drains a record about every two cycles of a bank, and all runs
passed.

A pass of superseded frame ends through the tweak stage was tried as well and
left out. The runs pass without it, and a mutant that ignored its guard for
inheriting headers survived every run. It also put the inherit registers'
exchange compare on the queue's push path, where the grade's layout ended at
-0.8 ps at SS.

Three mutants of the new drain, each on ECO 1's level, were caught by the
sign-off bench's ``mixed`` run and by ``turnaround_four_exchanges`` and
``tweak_key_begun``: release one cycle after the write instead of two (2,322
errors in ``mixed``), a write that ignores a frame-start read of its bank
(7,734), and release of an entry updated after its merge (4,191).

Tests
-----

On commit 6061bcb, ``make fix-runs`` passed all ten runs on ``rxe_eco1``,
``rxe_32g`` and ``rxe_1g5`` (30 of 30), each chain run with 0 late pairs and
the slowest at k+6, and ``make fix-bad`` failed all ten on ECO 1's RTL
without the fix. The twelve sign-off bench runs passed in the simulator on
the three levels, with the workload's payload unchanged (66.35, 36.10 and
59.72 Gb/s in the simulator, as before the mend). Probes outside the
repository ran five more seeds of each chain run and of ``turnaround_chain``
and ``turnaround_new_exchanges`` on each level: 75 runs, 0 late pairs.

The slowest pair sits at k+6 exactly, since the start spacing uses the whole
allowance after a one-word frame. A chain of one-word frames of one exchange
behind blocks that keep all six engine slots of ``rxe_32g`` busy would delay
the first frame end's tweak past the latency assumed above, and with it the
queue's room. No run builds that.

Layouts
-------

Each level was laid out once from synthesis by its own flow on the build of
commit 6061bcb (eight threads a run, two runs side by side):

===============================  =============  =============  =============  =============
Figure                           ``rxe_eco1``   ``rxe_32g``    ``rxe_1g5``    ``rxe_1g5b``
===============================  =============  =============  =============  =============
Cells after synthesis            108,354        83,056         106,816        \-
Utilisation at placement start   63.4%          63.4%          63.5%          \-
Setup at placement               -43.6 ps       +2.3 ps        -59.6 ps       \-
Setup after routing              +2.3 ps        +13.1 ps       -7.6 ps        \-
Cells swapped to SLVT            0              0              203            \-
Final setup at SS                +2.3 ps        +13.1 ps       +5.4 ps        +2.2 ps
Final hold at FF                 +16.2 ps       +19.3 ps       +17.5 ps       +17.5 ps
Router violations                0              0              0              0
Insertion, skew at SS            322.2, 40.8    319.4, 53.4    333.7, 41.0    333.9, 40.9
===============================  =============  =============  =============  =============

The table gives the final layouts. Revision B's spare stage placed 82
groups (1,118 cells) on the grade's database with 0 grade cells changed,
setup +2.9 ps in its own timing.

The grade's first layout of this mend (commit 5b45803, with a pass of
superseded frame ends that was then left out) ended at -0.8 ps at SS, on the
queue entries' gate enables. The next one, of commit 6061bcb, met setup, and
its own checks failed on one item::

    clock: func SS east edge, 301 port registers on core_clk, mean late arrival 305.0 ps (released 288.9 ps, +16.1 ps)

215 of the 306 east port registers sit behind the DMA writer's output gate,
whose clock came through a BUFx6f that fed the gate alone (15.1 ps at SS).
The ECO round now takes such a buffer out where a level names the gate
(commit 867a49b), and on the grade::

    eco: clock gate u_place.u_dma.u_main_gate.u_cell fed by clkbuf_leaf_44_core_clk (BUFx6f_ASAP7_75t_SL) alone: buffer taken out
    clock: func SS west edge, 279 port registers on core_clk, mean late arrival 313.2 ps (released 306.6 ps, +6.6 ps)
    clock: func SS east edge, 301 port registers on core_clk, mean late arrival 295.1 ps (released 288.9 ps, +6.2 ps)
    clock: func SS north edge, 316 port registers on fab_clk, mean late arrival 117.6 ps (released 118.4 ps, -0.8 ps)

Setup (+5.4 ps) and hold (+17.5 ps) came out as before the change. The
rebuilt 1.0 final DEF still matches its release digest.

Own checks and equivalence
--------------------------

``make eco1-checks``, ``rxe_32g-checks``, ``rxe_1g5-checks`` and
``rxe_1g5b-checks`` passed on the final layouts (floorplan, DFM 0 of 6
failed, the flow gate, 16 scan chains, clocks, SLVT share 13.6%, 13.4%,
19.5% and 19.3%, pins and outline equal to the released LEFs, and on B the
spare check at 31.3 um). The grade's chain table and the generated model
comparisons, DFM reports and pin lists were issued anew from this build.
``make lef-tracks`` passed on every hand-off LEF. The equivalence check proved
each final netlist equal to its patched RTL (exit 0). ``make ci-unit``
passed.

Sign-off
--------

Sign-off's function groups (``--only lock,design,bench,mutants,coverage``
at 3 cores, own output folders) passed on 1.1 and the grade, and within the
derivative's whole run: payload 59.78, 66.35 and 36.14 Gb/s, mutants 27 of
30 on each, 19, 17 and 17 of 20. The early runs of 1.1 and the grade on
their placed designs passed, and so did the derivative's (5 passed each).

``signoff run -j 8 --record signoff/rxe_32g.toml`` on the derivative's
layout (76 min, beside the grade's layouts and checks)::

    SIGNOFF FAIL rxe_32g (not signed off): 27 passed; failed: clocks
    fail port_skew/func/SS/core_clk: 0.040109 ns (at most 0.037), u_intake.boundary_q[11]$_DFF_P_/CLK at 0.3007, mean 0.2605; 2 of 607 port registers over

Everything else passed: setup +17.4 ps, hold +18.5 ps, IR drop, DRC (0 in
128 of 640 windows), LVS, power 143.1 mW. The rows it wrote into
``runs/signoff.csv`` were taken back, since the run did not sign off. The
derivative's tree, whose skew at SS is 53.4 ps in the flow, is mended for
those registers in ``runs/31_port_skew.rst``.

A whole run on the grade was started after the derivative's and stopped
unfinished, since it could not end before this work was landed. The runs of
1.1, the grade and revision B on these layouts are still to come.

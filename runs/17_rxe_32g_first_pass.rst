First full pass of the derivative rxe_32g
=========================================

The derivative is the block with ``ENGINES`` = 3, named ``rxe_32g``, built
from the released RTL with the ECO 1 patch and ``derivative/rtl.patch`` by the
1.0 flow with ``derivative/settings.tcl``. This record covers its first
synthesis, the outline, the first placement and its band trials, the first
route to GDS, and sign-off in every group. The 1.0 flow scripts now take the
top's name and the settings file from ``make``; with that change the 1.0 and
1.1 final DEFs were rebuilt from the floorplan on and kept the release runs'
digests (``98ab763a...`` and ``99ac5438...``).

First synthesis
---------------

Synthesis at 740 ps on the SS libraries, as for ``rxe``. The estimate is the
plan's: the synthesis of release 1.1 less two engines with their share of the
array (12,400 cells and 1,600 flip-flops each).

=================  ==============  ==============  ==============
Unit               1.1 (N = 5)     Estimate        rxe_32g (N = 3)
=================  ==============  ==============  ==============
``u_intake``       10,709          10,709          11,320
``u_realign``      11,118          11,118          11,252
``u_engines``      61,209          36,409          38,968
``u_pi``           2,423           2,423           2,435
``u_place``        4,376           4,376           4,325
``u_regs``         1,742           1,742           1,712
``u_ahb``          988             988             992
top                1,296           1,296           1,261
one engine         9,136           \-              8,833 to 8,983
total              93,861          69,061          72,265
flip-flops         22,925          19,725          19,796
=================  ==============  ==============  ==============

The derivative is 4.6% over the estimate. An engine with its share of the
array comes to 11,121 cells and 1,565 flip-flops, less than the estimate's
12,400, while the intake came out 611 cells larger than in 1.1's synthesis
for the same RTL. Synthesis missed the clock by 51 ps by its own estimate of
the layout (1.0: 83 ps), on the engines' round logic. After the scan swap the
cells take 13,007.9 um2 (estimate 12,600).

Outline
-------

The figures of the plan's section on the derivative, checked by the
floorplan stage::

    floorplan: cells 13007.9 um2 (19796 scan flops), macros 22439.8 um2, taps about 396.7 um2
    floorplan: die 313.632 x 197.664 um (61993.8 um2), core 309.312 x 193.320 um, aspect 1.600, 716 rows
    floorplan: utilisation at placement start 59.9%, band 56% to 64%
    floorplan: macro rows end at x 155.73 um, band 86.16 to 111.48 um

The core is the box from (2.160, 2.160) to (311.472, 195.480) um.

First placement and the band
----------------------------

At the first placement (SS, scan flops, clock gates, derates and uncertainty
in, ideal clocks) the worst slack was +11.6 ps with no failing endpoint, on
the engines' round and key registers; 79,085 cells, 10.2% SLVT.

The counters' event path (D3), read on the same database with placement
parasitics:

========================================================  ==========
Path                                                      Slack, SS
========================================================  ==========
``sts_ready`` to ``u_place.pi_error_seen``                +225.4 ps
``u_place.addr_error_seen`` to ``addr_error_count``       +177.9 ps
``u_place.pi_error_seen`` to ``pi_error_count``           +196.9 ps
``pi_error_count[0]`` to ``pi_error_count[31]``           +99.0 ps
========================================================  ==========

The event registers sit beside the writer at x 285.5 um and the counters
beside the register port, about 165 um away. In the whole synthesis the event
enters each counter bit three gates before its D pin, after the carry terms
of the lower bits, where the ECO's module alone had put it at the start of a
ripple carry. The increment's own longest path has 15 gates and meets the
clock by 99 ps. Nothing is short, so the ECO's tighter constraint is not
carried over.

The floorplan check counts the signals crossing the rows' east end
(x 155.73 um) against the 1,969 free M6 tracks over the rows (D2). The
placer kept the link boundary registers (274 of 274) and most tweak and
residual read registers (466 and 429 of 512) in the band, but put 432 of the
record group's 512 read registers east of it. Four trials with a placement
region over the band, made by the script of commit fed854b, followed:

====================================================  ===========  ============
Cells held in the band                                Crossings    Worst slack
====================================================  ===========  ============
none (kept)                                           1,438 (73%)  +11.6 ps
bank registers and link boundary registers            2,280        +12.3 ps
the same and the logic cells they drive               2,193        +19.7 ps
the same, by majority of inputs, four levels          2,325        +20.2 ps
the whole context controller                          1,921        +3.4 ps
tweak and residual bank registers only                2,311        +13.0 ps
====================================================  ===========  ============

The placer treats the region as a fence: every cell outside the group left
the band (the region type made no difference), so the bank muxes, which have
no names of their own and merge into the readers' logic, moved east and each
read bit crossed anyway. The record is read by the frame reads, the drain,
the PI checker and firmware, each through a bank mux of its own, so its 512
bits cross either way. The placement without a region crosses least, fewer
than 1.0's 1,490, and is kept; the check holds the count to the tracks and
fails at 2,785 on the same layout with the tweak group moved east
(``check-floorplan-group-bad``).

First route and sign-off
------------------------

``make rxe_32g-gds`` at commit 33e0f24, 7 threads, pins placed and ordered by
the pin placer:

=====================  ============  ============  ==================================
Stage                  Setup, SS     Hold, FF      Note
=====================  ============  ============  ==================================
placement              +11.6 ps      \-            79,085 cells, 10.2% SLVT
clock tree             +1.9 ps       +19.6 ps      insertion 301.3 ps, skew 22.4 ps
routing                +12.2 ps      +11.8 ps      0 router violations
ECO round              +12.2 ps      +19.3 ps      2,694 hold buffers, 884 resized
final                  +12.2 ps      +19.3 ps      insertion 297.6 ps, skew 35.3 ps
=====================  ============  ============  ==================================

Global routing left no congestion report, and detailed routing ended with 0
violations. ``signoff run signoff/rxe_32g.toml -j 6 --record`` on this layout,
every group, 2,530 s:

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   rebuilt, frozen, antenna, levels, faults, record (figures written)
    figures: bench_payload_gbps=36.13 synth_cells=72251 die_area_um2=61994 power_mw=141.44
             setup_slack_ns=0.016576 hold_slack_ns=0.017525
    SIGNOFF PASS rxe_32g: 28 passed

Setup +16.6 ps at SS and hold +17.5 ps at FF, port skew 21.2 ps, clock skew
32.3 ps, IR drop 0.81%, power 141.4 mW (an estimate, 99.2 mW of it the
SRAMs'), lines 99.9% and branches 98.9%, mutants 29 of 30 and 19 of 20. The
two survivors are those of ``rxe``: mutant 1 in ``rxe_context_ctrl`` and, as
mutant 95 here, the entry-index reload of the reorder queue (97 in ``rxe``),
neither with an effect at the ports. Sign-off counts 72,251 synthesized cells
where ``scripts/unit_cells.py`` counts 72,265 instances.

The project's own checks passed on the same layout: floorplan and DFM (0 of 6
failed), flow gate, scan shift of all 16 chains (19,790 flops), four-state
outputs after reset (6 of 6), SLVT 9.5% of 93,971 cells, and the clock
(insertion 297.6 ps, skew 35.3 ps at SS in both modes). Each failed on its
planted bad input (``make rxe_32g-bad-inputs``), the moved context group among
them. ``make rxe_32g-equivalence`` proved the final netlist equal to the
patched RTL copy.

Pin order of rxe
----------------

The pin placer had put the link, DMA and status pins of this outline in an
order of its own (298 of 301 east pins and 271 of 274 west pins at other
places in the order than in ``rxe``). The plan keeps ``rxe``'s order on each
edge, so the floorplan stage now takes the places that the pin placer chose
and gives them, from the south, to the pins in the order of
``doc/pin_order.csv``. The 1.0 and 1.1 DEFs, rebuilt after this change to the
shared floorplan script, kept the release digests. ``make
rxe_32g-pin-order`` checks the order on the routed DEF, and fails when two
pins are swapped (``rxe_32g-pin-order-bad``).

=====================  ===================  ===================
Figure                 Placer's order       ``rxe``'s order
=====================  ===================  ===================
placement, setup SS    +11.6 ps             +16.6 ps
clock tree, setup SS   +1.9 ps              -5.9 ps (-20 ps total)
routing, setup SS      +12.2 ps             +17.7 ps
final, hold FF         +19.3 ps             +18.7 ps
insertion, skew, SS    297.6 ps, 35.3 ps    288.5 ps, 27.0 ps
hold buffers (ECO)     2,694                2,640
cells, SLVT            93,971, 9.5%         94,441, 13.0%
row crossings          1,438                1,541
=====================  ===================  ===================

The layout with ``rxe``'s order is kept (commit ff3de15). Its worst setup
paths at SS end in the engines' round registers (+17.7 ps on
``g_engine[2].round_state[12]``), and its worst hold paths at FF end on an
SRAM write-data pin and on scan inputs (+18.7 ps on
``g_bank[2].u_residual`` ``wd_in[93]``). The own checks pass on it as on the
first layout (SLVT 13.0%, clock 288.5 ps and 27.0 ps, 256 trunk nets, DFM 0 of
6 failed, 16 chains shift), each fails on its planted bad input (the moved
tweak group at 2,904 crossings), and the equivalence is proved.

Second sign-off and the slew repair
-----------------------------------

``signoff run signoff/rxe_32g.toml -j 6 --record`` on the layout with
``rxe``'s pin order ended in SIGNOFF FAIL with 27 passed and one check
failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold39799/Y 0.3208 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold39799/Y 0.3208 ns (at most 0.32)

``hold39799`` is a BUFx2 that the ECO round added in a macro channel of the
north row (80.2, 127.4 um), driving a long wire to an SRAM input. The round
repairs setup and hold on the extracted wires but not slew, and the
clock-tree stage's slew repair came before it. The derivative's settings now
ask the round for slew repair after hold, with the clock-tree stage's margin
of 10% (``eco_slew_margin``, commit baf19f1); the 1.0 and 1.1 DEFs keep the
release digests, since their settings do not ask for it. The round then swapped
that buffer to SLVT and changed nothing else.

On that layout, every group, 2,646 s:

.. code-block:: text

    PASS  lock, size, structure, design, bench, equiv, placement, crossings, coverage, rtl, grid, lvs,
          electrical (13 of 13), parasitics, slack (36 of 36), corners, macros, power, ir, gatesim,
          exceptions, constrained, clocks, sdc, routing, drc (3 of 3, 128 of 640 windows), mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record (figures written)
    figures: bench_payload_gbps=36.13 synth_cells=72251 die_area_um2=61994 cell_area_um2=15020
             power_mw=141.95 setup_slack_ns=0.022717 hold_slack_ns=0.016112
    SIGNOFF PASS rxe_32g: 28 passed

Setup +22.7 ps at SS, hold +16.1 ps at FF, port skew 14.6 ps, clock skew
24.8 ps, IR drop 0.83%, power 141.9 mW (estimate, 99.2 mW of it the SRAMs'),
94,441 placed cells, coverage and mutants as in the first pass. The own
checks, their bad inputs and the equivalence were run again on this layout
and passed (SLVT 12,261 cells, 13.0%). ``runs/signoff.csv`` holds this run's
figures for the record check.

After this sign-off the bench changed (``eco/tb.patch`` of e1135f6, and the
derivative's held frame of 488 bytes in 736bb25). ``signoff run
signoff/rxe_32g.toml --only lock,design,bench,mutants,coverage,gatesim -j 8``
on the same layout passed all six checks with the figures unchanged (12 of 12
runs, 36.13 Gb/s, 99.85% and 98.93%, mutants 29 of 30 and 19 of 20 with the
same two survivors, gate simulation 24 of 24); the whole sign-off was not run
again.

CI
--

CI now runs two lanes side by side: the released levels on 8 cores and the
derivative on 7 (function group, flow through detailed routing with its gate,
row-crossing check and its bad case, pin order, early run on the placed
database, equivalence). ``.ci/run`` on a fresh clone of commit 421b9f0, with an
empty ``HOME``, a read-only copy of the locked limits beside it and nothing
else running but one bench helper, ended in ``ci: 13 passed, 0 failed`` after
1,638 s (27 minutes 18 seconds). The derivative's lane ended with its
equivalence after about 15 minutes; the released lane, with the release
digest comparison and its moved-pin case last, set the time. The review had
estimated 40 to 50 minutes for the three levels one after the other (D5).

Nothing of the derivative stands in ``signoff/pending``. Not done in this pass:
DRC draws beyond sign-off's one on the derivative's layout, and a release run
from a clean checkout.

Speed grade rxe_1g5: re-timing, first pass and closure
======================================================

The speed grade is 1.1's function (``eco/rtl.patch``) with the name patch
``speedgrade/rtl.patch``, synthesized at 666.7 ps and laid out by the 1.0
flow in the 1.0 outline with every pin at its place in the released 1.0 LEF
(``speedgrade/settings.tcl``). This record holds the figures that chose the
remedies (the 1.1 layout re-timed, the first synthesis and placement), the
first layout, the trials, the closing ECO and the sign-off.

The tables by group come from ``scripts/retime_groups.py``, which sorts each
failing endpoint by the registers' names: round stage one ends on an engine's
``half_state``, round stage two on its ``round_state`` or ``out_block`` from
inside the engine, the key schedule on its key registers; distribution and
column stages start in the engine array outside an engine (key macros,
fan-out and column registers) and end in an engine; the realigner, CRC step
and context forwarding groups are every path ending in ``u_realign``, in the
PI checker ``u_pi`` (whose long logic is the CRC step) and in the context
controller; the counters' group is any path from or to the ECO 1 event or
counter registers; port paths start or end at a port. VT shares count the
cells on the group's failing paths.

The 1.1 layout re-timed at 666.7 ps
-----------------------------------

The routed 1.1 layout as released (``build/rxe_eco1/handoff``: netlist and
SS parasitics), unchanged, timed in OpenSTA with
``constraints/rxe_1g5_func.sdc`` (``rxe``'s constraints with the period
alone changed) by ``scripts/retime_paths.tcl``::

    retime_paths: rxe_1g5_func.sdc at SS, 760 failing endpoints, worst -49.9 ps, total -12183.9 ps
    retime_paths: rxe_shift.sdc at SS, 0 failing endpoints, worst 1453.0 ps, total 0.0 ps

==============================  =================  ======  ======  ===  ===  ====
Group                           Failing endpoints  WNS ps  TNS ps  LVT  RVT  SLVT
==============================  =================  ======  ======  ===  ===  ====
port paths                      0
ECO 1 counters' event path      14                 -49.9   -374    61%  34%  6%
round stage one                 96                 -26.1   -893    56%  19%  25%
round stage two                 588                -46.4   -10380  43%  13%  44%
key schedule                    27                 -25.8   -283    42%  17%  41%
distribution and column stages  28                 -24.0   -236    48%  10%  43%
realigner merge and select      0
CRC step                        0
context forwarding              6                  -7.2    -16     5%   38%  57%
other, u_engines                1                  -2.8    -3      50%  0%   50%
all                             760                -49.9   -12184
==============================  =================  ======  ======  ===  ===  ====

The plan's guess holds for the engines: round stage two is the worst group,
and its failing paths are 44% SLVT already. Round stage one misses too
(-26.1 ps). The counters' 14 endpoints are the increment of the 32-bit counts
(``addr_error_seen`` to ``addr_error_count[24]``), which the ECO 1 logic had
mapped for 450 ps alone. The realigner and the CRC step, which the review
feared (S4), have no failing path; context forwarding misses by 7.2 ps on six.

First synthesis
---------------

``make rxe_1g5-synth``, 666.7 ps on the SS libraries, ``tools/synth.tcl`` as
for ``rxe``:

=================  ==============  ==============
Unit               1.1 at 740 ps   rxe_1g5
=================  ==============  ==============
``u_intake``       10,709          10,798
``u_realign``      11,118          11,140
``u_engines``      61,209          61,728
``u_pi``           2,423           2,446
``u_place``        4,376           4,335
``u_regs``         1,742           1,764
``u_ahb``          988             992
top                1,296           1,288
one engine         9,136           9,230
total              93,861          94,491
flip-flops         22,925          22,925
=================  ==============  ==============

94,491 cells, 0.7% over 1.1's and 48% of the locked ceiling of 196,000, well
under the sign-off fit of about 110,000. Synthesis's own estimate of the
layout missed the clock by 47 ps on the realigner's queue count (1.1 at
740 ps: 92 ps by the same estimate). The floorplan stage::

    floorplan: cells 16339.7 um2 (22925 scan flops), macros 22439.8 um2, taps about 414.4 um2
    floorplan: die 326.944 x 206.368 um (67470.8 um2), core 322.542 x 201.960 um, aspect 1.597, 748 rows
    floorplan: utilisation at placement start 60.2%, band 56% to 64%
    floorplan: 699 pins at the places of release/rxe_1.0.lef

The start utilisation is 60.2% by the stage's tap estimate and 59.9% by the
floorplan check with the taps placed, under the 64% gate.

First placement
---------------

``make rxe_1g5-paths`` on the placed database (SS, estimated wires, ideal
clocks, before the tree; ``flow/paths.tcl``)::

    place: 103939 cells, 13.1% of them SLVT
    place: worst slack -86.2 ps, total negative slack -28214 ps

==============================  =================  ======  ======  ===  ===  ====
Group                           Failing endpoints  WNS ps  TNS ps  LVT  RVT  SLVT
==============================  =================  ======  ======  ===  ===  ====
port paths                      0
ECO 1 counters' event path      0
round stage one                 192                -46.9   -3478   44%  40%  16%
round stage two                 615                -86.2   -24143  60%  25%  15%
key schedule                    39                 -34.6   -399    60%  25%  15%
distribution and column stages  21                 -15.6   -174    56%  4%   41%
realigner merge and select      1                  -20.2   -20     14%  5%   82%
CRC step                        1                  -0.6    -1      40%  60%  0%
context forwarding              0
all                             869                -86.2   -28215
==============================  =================  ======  ======  ===  ===  ====

In the whole synthesis the counters' event path met at placement (no
failing endpoint), so no constraint of its own and no register stage was
added for it.

First layout
------------

``make rxe_1g5-gds`` (8 threads, 4 min 47 s)::

    cts: core_clk at SS, insertion 341.1 ps, skew 42.9 ps at 22486 register and SRAM pins
    cts: setup worst -14.6 ps, total -74 ps; hold worst 13.3 ps
    route: setup worst -2.1 ps, total -2 ps; hold worst 8.6 ps
    eco: 3023 cells added (BUFx2_ASAP7_75t_R 3012 BUFx4_ASAP7_75t_R 11), 962 resized, 0 removed
    eco: after the round, setup worst -2.1 ps at SS, hold worst 18.9 ps at FF and 43.3 ps at SS
    final: SS setup worst -2.1 ps, hold worst 43.3 ps
    final: FF setup worst 88.4 ps, hold worst 18.9 ps
    final: core_clk at SS, insertion 331.9 ps, skew 49.3 ps at 22486 register and SRAM pins

One endpoint failed at the flow's final SS timing, in round stage two
(``u_engines.g_engine[2]``'s ``round_state``), by 2.1 ps. With
``SLACK_MAX=40`` the same table lists the near paths: round stage one's worst
is +6.8 ps, the realigner's +5.0 ps, distribution and columns +10.6 ps, the
key schedule +14.3 ps, context forwarding +20.0 ps, the ports +23.1 ps. The
standard cells were 21.9% SLVT (27,571 of 126,103; 1.1: 16.3%), the repairs
at the new period having taken the share up.

``signoff run signoff/rxe_1g5.toml --only slack,electrical,frozen`` on it
(4 cores): slack PASS, 36 of 36 items, setup +6.38 ps at SS, hold +18.4 ps at
FF; electrical PASS; frozen stopped on the start DEF's design name (``rxe``),
so the start is now the rebuilt 1.0 DEF under the grade's name
(``make rxe_1g5-frozen-start``), and ``--only frozen`` then passed, 4 of 4.
The clock check's arrivals on this layout: west 297.4 ps (-9.2 ps from
1.0's), east 287.7 ps (-1.2 ps), north 110.7 ps (-7.7 ps).

Choosing the remedy
-------------------

The plan's RTL remedies were not called for by the grade's own paths: the
round stages were 2.1 ps short and 6.8 ps over, so moving their split could
balance a few picoseconds at most; the realigner, the CRC step and context
forwarding passed; the counters met. The remaining 2.1 ps is the plan's last
step, SLVT on the paths still failing. Three trials, each from the same
netlist:

=====================================  ========  ======  ======  =========  =======  ==================
Trial                                  Place     CTS     Route   Final SS   Hold FF  Tree at SS
=====================================  ========  ======  ======  =========  =======  ==================
first pass (as above)                  -86.2     -14.6   -2.1    -2.1       +18.9    331.9 ps, 49.3 ps
setup margin 10 ps from placement on   -55.8     -84.1   -25.2   -25.1      +7.6     308.5 ps, 34.4 ps
high repair effort in every stage      -62.6     -21.4   +1.2    +1.2       +17.5    301.3 ps, 30.4 ps
first pass, ECO at high effort and     -86.2     -14.6   -2.1    -1.5       +18.9    331.9 ps, 49.3 ps
area worth 20% a percent of period
first pass, ECO swaps to SLVT on       -86.2     -14.6   -2.1    +6.1       +14.1    331.9 ps, 49.3 ps
paths under 5 ps
=====================================  ========  ======  ======  =========  =======  ==================

(worst setup slack in ps at each stage's own timing; the trials of high
effort ran at 7 threads, the ECO trials on the first pass's routed database
at 4; a trial with high effort and 20% area a percent of period in every
stage was stopped at routing, 107.9 ps short at placement and 21.9 ps after
the tree.) A setup margin at placement and high effort each built another
tree: the first missed by 25.1 ps, the second met by 1.2 ps with a tree
30.6 ps shorter than the first pass's. The clock check on that layout, with
1.0's arrivals, failed: the port registers' mean arrival was 15.3 ps early on
the west edge and 11.6 ps early on the east edge (north 6.9 ps), over the
10 ps that the chip allows (review finding S2); the first pass's tree gives
-9.2, -1.2 and -7.7 ps. The ECO trials keep the first pass's placement, tree and
wires: high effort there gained 0.6 ps, the SLVT swap 8.2 ps.

The trials of high effort set it through a hook of the layout stages (commit
4644353, in ``tools/hooks``), which no level set after them. The hook and its
calls were removed later, since flow code that no build runs does not ship;
the trials repeat from that commit. After the removal the four levels were
laid out again in the working tree, and their final DEFs came out as before
(1.0, 1.1 and 1.2 equal to ``release/def_digests.txt``, the grade equal to
this record's build, ``814fdddc95af...``).

Closure: the SLVT swap on the routed database
----------------------------------------------

``flow/eco.tcl`` swaps, after its round, every LVT or RVT cell on a path that
ends under ``eco_vt_swap_margin`` (5 ps for the grade) at SS, timed on the
extracted wires, to the SLVT master of the same name, footprint and pins;
clock-tree cells keep theirs, and no wire changes. ``make rxe_1g5-gds`` with
the committed settings (8 threads) repeats the first pass up to the ECO stage
figure for figure and then::

    eco: 25 cells swapped to SLVT in 1 rounds on paths under 5 ps at SS, worst setup now 6.1 ps
    eco: after the swap, setup worst 6.1 ps at SS, hold worst 14.1 ps at FF and 35.9 ps at SS
    final: SS setup worst 6.1 ps, hold worst 35.9 ps
    final: FF setup worst 88.4 ps, hold worst 14.1 ps
    final: core_clk at SS, insertion 331.9 ps, skew 49.3 ps at 22486 register and SRAM pins

Hold at FF fell from 18.9 ps to 14.1 ps with the swap. The CI gate reads this stage's figures in place of the route stage's
(``FLOW_GATE_ARGS``), since the ECO stage is where the grade's last
violation is closed.

Sign-off of that layout: port-register skew
-------------------------------------------

``signoff run signoff/rxe_1g5.toml --record -j 8`` on the build of e52a374
(02:47 to 04:05, stopped then): every group that ended passed (slack with
+11.6 ps at SS in ``func``, bench, coverage, mutants, equivalence, frozen,
DRC, LVS, power, IR, SDC, constrained, exceptions) but one::

    FAIL  clocks       15 of 16 items passed, 3867 s
        fail port_skew/func/SS/core_clk: 0.034469 ns (at most 0.033335), u_intake.boundary_q[100]$_DFF_P_/CLK
        at 0.308, mean 0.2735; 12 of 605 port registers over

The limit is 5% of the period from the mean arrival of the registers, 33.3 ps
at 666.7 ps (37.0 ps at 740 ps, where 1.0 read 24.4 ps). The 13 latest link
boundary registers sit under one branch whose buffer, a BUFx4 driving five
loads (20.7 fF), slewed 62 ps and took 45.4 ps, where the buffers around it
take 20 to 38 ps. The run was stopped in its routing check, since the layout
had to change.

Timed on the flow's extraction (same figures as sign-off's: 34.5 ps), that
branch's buffer as BUFx6f or BUFx12f brings the worst port register to
16.4 ps or 7.8 ps from the mean, but also moves the west edge's mean arrival
from 1.0's by -10.2 or -10.7 ps, over the 10 ps of review finding S2, since
the grade's whole tree is earlier than 1.0's (the all-register mean, midway
between early and late, 272.3 ps). A root buffer of BUFx8 for BUFx16f delays
every register alike by about 4 ps, which changes no path inside the block
and no port budget (both count from the mean arrival); with it and the
branch buffer as BUFx12f the figures are 7.8 ps, -6.5 ps west and +3.0 ps
east.

Clock mending in the ECO round
------------------------------

``flow/eco.tcl`` now mends a level's tree in its round, on the extracted
wires: every tree buffer smaller than the largest that slews over
``eco_clock_slew_limit`` at SS (grade: 50 ps) takes the largest tree buffer,
and the root buffer takes ``eco_clock_root_master`` (grade: BUFx8). The
changed cells are placed and routed again by the round with the rest.
``make rxe_1g5-gds`` (commit 7f44aff, 8 threads) repeats the first pass up to
the round and then::

    eco: clock buffer clkbuf_6_1_0_core_clk (BUFx4_ASAP7_75t_SL) slews 68.6 ps at SS, over 50 ps: BUFx12f_ASAP7_75t_SL
    eco: clock buffer clkbuf_7_10__f_core_clk (BUFx8_ASAP7_75t_SL) slews 69.5 ps at SS, over 50 ps: BUFx12f_ASAP7_75t_SL
    eco: clock root clkbuf_0_core_clk (BUFx16f_ASAP7_75t_SL): BUFx8_ASAP7_75t_SL
    eco: 3019 cells added (BUFx2_ASAP7_75t_R 3009 BUFx4_ASAP7_75t_R 10), 1013 resized, 0 removed; wires of 1813 nets taken up
    eco: 0 router violations after the round
    eco: after the round, setup worst -2.1 ps at SS, hold worst 19.2 ps at FF and 43.3 ps at SS
    eco: 22 cells swapped to SLVT in 1 rounds on paths under 5 ps at SS, worst setup now 6.1 ps
    eco: after the swap, setup worst 6.1 ps at SS, hold worst 14.7 ps at FF and 35.9 ps at SS
    final: SS setup worst 6.1 ps, hold worst 35.9 ps
    final: FF setup worst 88.3 ps, hold worst 14.7 ps
    final: core_clk at SS, insertion 330.9 ps, skew 54.5 ps at 22486 register and SRAM pins

On this layout the flow's extraction gives the worst port register 8.7 ps
from the all-register mean (276.9 ps), and the west and east edges' mean late
arrivals 300.4 ps and 292.2 ps (1.0: 306.6 and 288.9 ps). The skew that the
clock check reads rose from 49.3 ps to 54.5 ps, within the 60 ps.

Own checks of the final layout
------------------------------

``make rxe_1g5-checks`` on the same build (commit 7f44aff): floorplan and
DFM reports pass (0 of 6 failed; 1,446 signals over the macro rows' east end
against 1,969 free M6 tracks), the flow gate passes on the ECO stage's
figures, 16 chains hold all 22,919 scan flops and shift, no control output is
unknown after reset, SLVT is 21.9% (27,598 of 126,099 standard cells), and
the clock check reads::

    clock: func SS core_clk insertion 276.4 to 330.9 ps at 22472 registers and 14 SRAMs, skew 54.5 ps
    clock: func SS west edge, 275 port registers on core_clk, mean late arrival 300.4 ps (released 306.6 ps, -6.2 ps)
    clock: func SS east edge, 301 port registers on core_clk, mean late arrival 292.2 ps (released 288.9 ps, +3.3 ps)
    clock: func SS north edge, 316 port registers on fab_clk, mean late arrival 110.7 ps (released 118.4 ps, -7.7 ps)
    lef_compare: 701 pins and the outline equal, rxe named rxe_1g5
    pin_order: PASS east edge, 301 pins in the order of doc/pin_order.csv
    pin_order: PASS west edge, 274 pins in the order of doc/pin_order.csv

``make rxe_1g5-equivalence`` proved the final netlist equal to the patched
RTL (the checker's verdict EQUIVALENT, exit 0, with scan held off and the
scan outputs left out). ``make rxe_1g5-bad-inputs`` (on the build before the clock
mending, with the same scripts) saw every own check fail on its planted bad
input: a turned macro, a context group moved east, a wire on a reserved
track, widened pads, a low clock trunk run, a final report with a hold miss
and an unmatched constraint, a broken scan chain, a dropped reset, an
all-SLVT copy, a 40 ps clock slew limit, ``core_clk`` arrivals shifted by
25 ps (west +15.8 ps and east +23.8 ps against 1.0's, both over 10 ps), a
LEF pin moved by a track, and the committed 1.0 arrivals with the west figure
changed.

Sign-off
--------

``signoff run signoff/rxe_1g5.toml --record -j 8`` on the build of commit
7f44aff, 04:12 to 05:32 (79 min 57 s, beside a clean-clone CI run and one DRC
draw of 3 cores):

.. code-block:: text

    PASS  lock, size, structure, design, bench, crossings, coverage, equiv, frozen, lvs, grid, power, rtl,
          gatesim, placement, macros, electrical, parasitics, slack, corners, ir, mutants, drc, exceptions,
          constrained, clocks, sdc, routing, goals
    N/A   antenna (the kit has no antenna rules), rebuilt (no [[rebuilt]] view is listed), levels (no hardened
          block), faults (no [[fault]] listed), record (15 figures written to runs/signoff.csv)
    figures: bench_cycles=23772 bench_payload_gbps=66.13 synth_cells=94477 die_area_um2=67471 core_area_um2=65141
    cell_area_um2=19127 wire_length_um=1.1104e+06 power_mw=177.99 period_ns=0.6667 setup_slack_ns=0.011572
    hold_slack_ns=0.014719 timed_endpoints=96924 exceptions=7 excepted_endpoints=4538 max_delays_ns=4.6667
    SIGNOFF PASS rxe_1g5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts: setup +11.6 ps at SS and hold +14.7 ps at FF in ``func`` (``shift``:
+1,525.9 ps and +36.0 ps); port-register skew 10.8 ps at SS on ``core_clk``
(limit 33.3 ps, 0 of 605 port registers over); IR drop 0.88% on ``VDD`` and
``VSS`` (6.1 mV, fed over all M9 straps as ideal supplies); DRC 0 on 139 of
the 693 windows, LVS 0 shorts and 0 opens of 128,711 nets; coverage 99.85% of
lines and 98.93% of branches; mutants 29 of 30 and 19 of 20 caught (the
survivors are 1.1's: 1 and 97); 94,354 cells by sign-off's count; payload
66.13 Gb/s; power 178.0 mW at TT, of which 132.0 mW is the instances' own and
46.0 mW the limits' stated SRAM power counted a second time (the SRAMs'
Liberty views give 59.1 mW at 1.5 GHz; integration notes, Power). The plan's
estimate was 185 to 190 mW with the double count.

CI
--

CI now runs three lanes side by side: the released levels 1.0 and 1.1 (sign-off
runs at 7 cores), the derivative (4) and the speed grade (4). The flows keep
their own thread counts (8, 7 and 8), since a layout repeats exactly only at
a fixed count. The grade's lane runs its function group with the locked 1.1
bench and the name patch, its flow at full size through detailed routing
with the floorplan, DFM and flow-gate checks and its pin order, its early
sign-off run on the placed design, and its equivalence.

Clean clone of 7f44aff (the layout inputs and CI files of the landing
commit; later commits touch only documents and run records), empty ``HOME``,
a read-only copy of the locked limits beside it, the machine otherwise idle:
"ci: 18 passed, 0 failed" in 36 min 8 s (05:37:21 to 06:13:29), with the
1.0, 1.1 and 1.2 DEFs equal to their release runs' digests and each
moved-pin copy failing. That is over the 30 minutes aimed at and the 35
allowed without a record of where the time goes. The lanes ended after:

==============  ==========  ============================================================
Lane            Ended       Steps, minutes
==============  ==========  ============================================================
released        36.1        function 6.9, unit 2.0, 1.0 flow and checks 6.9, early 7.6,
                            equivalence 0.7, 1.1 function 9.3, ECO flow 1.7, ECO
                            equivalence 1.0, digests 0.1
derivative      24.9        function 13.9, flow 5.4, early 5.1, equivalence 0.6,
                            digest 0.1
speed grade     28.8        function 15.0, flow 6.6, early 6.6, equivalence 0.6
==============  ==========  ============================================================

(minutes from the start, read from the times of each step's last file). The
released lane carries two function groups, and the second, 1.1's, ran from
minute 24 to 33, as the other lanes finished; moved to the derivative's lane, which
idles 11 minutes, it would bring CI to about 29 minutes, but both lanes would
then make the ECO level's patched copies, which one make run must do before
the lanes start. That change is not made here. An earlier run of af04c1b,
beside the first sign-off run and trial layouts, took 45 min 40 s; one of
7f44aff beside the final sign-off run and a DRC draw, 43 min 39 s.

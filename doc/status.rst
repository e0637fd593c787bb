Releases, commands and open items
=================================

The README gives the design, its levels, the targets against the results and
the status in short. This document holds the rest: the release history with
the guards that hold each release, the ``make`` commands, the sign-off checks
that do not apply, and the full list of what is open or weak.

Releases
--------

====  ============  ==========  ==============================================  ==================================
Name  Level         Commit      What                                            Release run
====  ============  ==========  ==============================================  ==================================
1.0   ``rxe``       09c284b     the 64GFC block, five engines                   ``runs/13_release.rst``
1.1   ``rxe_eco1``  a7b1da1     PI error statistics as an ECO on 1.0's layout   ``runs/15_release_1_1.rst``
1.2   ``rxe_32g``   3580e44     the 32GFC block, three engines, own outline     ``runs/21_release_1_2.rst``
1.3   ``rxe_1g5``   0118e2e     1.1's function at 1.5 GHz in 1.0's outline      ``runs/24_release_1_3.rst``
====  ============  ==========  ==============================================  ==================================

Each release run was made in a clean clone of its commit (empty build folder
and ``HOME``, a read-only copy of the locked limits beside it): ``make
release`` ended in SIGNOFF PASS with the release bars at every level that the
commit held, the project's own checks passed on every layout, and each own
check failed on its planted bad input. Release 1.3's run built and signed off
all four levels, in four lanes side by side, and took three ``make``
invocations in the same build, since two sign-off runs were killed for want
of memory.

Releases 1.1 to 1.3 do not carry the fix of the realigner and the intake
(``fix/``), so this checkout builds their levels anew with it: their layouts
are not the released ones, and none of the fixed levels is released yet. A
released layout is rebuilt from its own commit. Release 1.1's ECO stage
(``eco/eco1.tcl``, ``eco/logic_cells.py``, ``eco/rxe_eco1_logic.sv``) runs
at a7b1da1 and is no longer part of the build. The guards that hold now:

* ``release/def_digests.txt`` holds the release runs' final DEF digests of
  all four released levels. CI compares the rebuilt 1.0 DEF with its digest
  (``make release-digests``) and sees the comparison fail on the DEF with one
  pin moved by a track; the other three digests are the record of their
  release commits.
* ``release/rxe_1.0.lef``, ``release/rxe_32g_1.2.lef`` and
  ``release/rxe_1g5_1.3.lef`` are the LEFs as the chips place them.
  Sign-off's ``rebuilt`` check compares 1.0's with its rebuilt copy in every
  full run of ``rxe`` and ``rxe_eco1`` (the LEF writer's header line, which
  names the tool, left out of both). The new layouts of 1.1 and the grade
  take every pin from the 1.0 LEF and the derivative's from the 1.2 LEF;
  ``make eco1-compare``, ``rxe_1g5-lef`` and ``rxe_32g-lef`` compare outline
  and pins with them, and the frozen checks of ``rxe_eco1`` and ``rxe_1g5``
  hold ports, pins, pin order and outline to the rebuilt 1.0 DEF.
* ``make lef-tracks`` holds 1.0's LEF and every fixed level's hand-off LEF
  off the reserved tracks.

Commands
--------

================================  ==============================================================
Command                           Result
================================  ==============================================================
``make ci``                       the checks of every landing, all five levels in six lanes (the test command of CI)
``make signoff``                  all five levels in five lanes, two at a time, their sign-off runs one at a time: flow, hand-off, the sign-off runs and the own checks
``make release``                  ``make signoff`` with the release bars and every level's bad inputs
``make synth``                    the synthesized netlist
``make place``                    floorplan, power grid, scan and placement
``make gds``                      clock tree, routing, the ECO round, the routed database and the GDS
``make handoff``                  the hand-off views of the integration notes
``make checks``                   the project's own checks of the routed layout
``make bad-inputs``               each own check on its planted bad input, where it must fail
``make unit``                     the unit testbenches of the AES engine, the front, the back and the register port
``make model-compare``            the timing models against flat timing on the port paths
``make distribution``             the key and block distribution's places, distances and slack
``make lef-tracks``               1.0's LEF and the fixed levels' hand-off LEFs off the reserved tracks (``-bad``: a planted obstruction)
``make release-digests``          the rebuilt 1.0 DEF against the release run's digest
``make fix-runs``                 the fix's 13 testbench runs on every fixed level, each of which must pass
``make fix-bad``                  all 13 runs on ECO 1's RTL without the fix, each of which must fail
``make fix-open``                 the listed misses, three seeds of ``turnaround_random_chains`` on ``rxe_32g``: still failing or passing now
``make eco1-gds``                 the patched copies with the fix, and 1.1's layout by the flow of 1.0 to GDS
``make eco1-handoff``             the 1.1 hand-off views
``make eco1-compare``             the 1.1 LEF and models against 1.0's, and the 1.1 models against flat timing
``make eco1-checks``              the project's own checks of the 1.1 layout (also ``eco1-check-dfm`` and others)
``make eco1-equivalence``         the 1.1 netlist against its patched RTL
``make eco1-early``               sign-off's checks before routing on the placed 1.1 database
``make eco1-unit``                the unit testbench of the counters' wrap
``make eco1-bad-inputs``          each own check on its planted bad input, on the 1.1 layout
``make LEVEL-gds``                for ``rxe_32g`` and ``rxe_1g5``: the patched copies, synthesis and flow to GDS
``make LEVEL-handoff``            the level's hand-off views, named after it (the grade's with its chain tables)
``make LEVEL-checks``             the project's own checks of the level's layout (pin order; the LEF against the released one)
``make LEVEL-bad-inputs``         each own check on its planted bad input, on the level's layout
``make LEVEL-equivalence``        the level's netlist against its patched RTL
``make LEVEL-generated``          the level's committed DFM report, pin list, model comparison (and the grade's chain table) against rebuilt copies
``make rxe_1g5-paths``            the grade's failing paths by group at placement and after routing
``make rxe_1g5-retime``           the 1.1 layout re-timed at 666.7 ps, by group of paths
``make rxe_1g5b-gds``             revision B: the spare stage on the grade's database, final views and GDS
``make rxe_1g5b-checks``          the grade's own checks on revision B, the spare check, the chain table against the grade's
``make rxe_1g5b-bad-inputs``      each of those on its planted bad input (a group removed, a spare flop read, ...)
``make rxe_1g5b-equivalence``     revision B's netlist against the grade's patched RTL
``make rxe_1g5b-rerouted``        the grade's nets whose wires the spare stage changed, by kind
``make rxe_1g5b-paths``           setup endpoints under 30 ps in the grade and revision B, with the leaves that took spare flops
================================  ==============================================================

Sign-off checks that do not apply
---------------------------------

=============  ===============================  ============================================================
Check          Levels                           Reason
=============  ===============================  ============================================================
``antenna``    every level                      the ASAP7 kit has no antenna rules
``levels``     every level                      no macro is a hardened block of this project; the SRAMs are
                                                the kit's
``faults``     ``rxe``, ``rxe_32g``,            no fault is planted there; ``rxe_eco1`` plants seven in the
               ``rxe_1g5``, ``rxe_1g5b``        counters' bench checks
``frozen``     ``rxe``, ``rxe_32g``             each is a layout of its own; ``rxe_eco1`` and ``rxe_1g5``
                                                freeze 1.0's ports, pins, pin order and outline, and
                                                ``rxe_1g5b`` the grade's layout it is made on
``rebuilt``    ``rxe_32g``, ``rxe_1g5``,        their layouts are new and their LEFs are not released; the
               ``rxe_1g5b``                     LEF pins and outline are compared with the released LEFs by
                                                the levels' own checks
=============  ===============================  ============================================================

``record`` compares a run's figures with ``runs/signoff.csv`` and does not
apply to a run that writes them (``--record``).

Open and weak
-------------

What the runs leave out or could not settle is listed, not hidden.

The fix:

* The 13 runs of the fix's faults pass on every fixed level (``make
  fix-runs``) and each fails on the RTL without the fix (``make fix-bad``).
  Their slowest pair is at k+6 exactly: the intake's start spacing takes the
  frame after a one-word frame at k+5 and its second word at k+6, so a stall
  of one more cycle at that edge would make it late.
* Listed misses: seeds 4, 17 and 31 of ``turnaround_random_chains`` on
  ``rxe_32g`` each give one late pair (k+8, k+16, k+16) with the data right
  (``make fix-open``, ``runs/32_new_exchanges.rst``). Seeds 1 to 40 pass on
  ``rxe_eco1`` and ``rxe_1g5``.
* The PI checker takes about eight cycles per one-word frame (its header's
  context read and its frame end's write) against frame starts five cycles
  apart, so a long enough chain of one-word frames fills the engine array's
  retire queue and then the realigner's queue, and the next frame's second
  word comes late although fewer than 8 blocks are outstanding. Chains of up
  to 20 one-word frames gave late pairs on 2 of 6 seeds on ``rxe_eco1``
  (k+16), chains of up to 30 on 6 of 6 (up to k+54); the three misses above
  on ``rxe_32g``, whose retire queue holds 12 items against 18, come from the
  same limit (``runs/32_new_exchanges.rst``). It is not mended.
* Each data unit's tweak request holds one of eight tags for the tweak
  latency, about 36 cycles at AES-256. One-word frames of new exchanges
  starting five cycles apart fit in that, and ``turnaround_fresh_chain``
  runs chains of up to 13 new exchanges; engines kept busy by other blocks
  lengthen the latency, and no run builds that traffic on ``rxe_32g``'s
  three engines.
* The runs are outside the sign-off bench, which holds twelve runs at most,
  so sign-off's gate-level runs, coverage and mutants do not use them. In
  the grade's whole run on its present layout (``runs/32_new_exchanges.rst``)
  these mutants in the fix's logic survived: the realigner's head load
  stuck at 0 where it clears the superseded flag (1), a tweak tag's busy
  flag stuck at 1 (27), the tweak key write's data-key select inverted (18)
  and the queue's bypass with its open head stuck at 0 (110). Mutants 1
  and 110, put by hand into the grade's RTL copy, also passed the fix's 13
  runs and six more seeds of the random chain run, so no run of the project
  catches them yet. Mutant 110 only sends every item through the queue, and
  the bound of k+6 still held. The grade caught 26 of 30 and 17 of 20, the
  bars being 26 and 14.
* 1.1 and the grade are signed off on their present layouts: their whole
  runs ended in SIGNOFF PASS, 1.1 with setup +21.8 ps, hold +17.6 ps and
  port-register skew 17.1 ps against 37.0 ps, the grade with setup +3.1 ps
  (``sts_ready`` to a status skid buffer's clock gate enable), hold
  +15.7 ps and port-register skew 21.2 ps against 33.3 ps
  (``runs/32_new_exchanges.rst``). Revision B's run ended in SIGNOFF PASS
  too, with setup +2.6 ps on the same path. The derivative is not signed off
  on its present layout: its whole run was not made. Its earlier layout
  ended in SIGNOFF PASS (``runs/31_port_skew.rst``). None of the levels is
  released.

``rxe_1g5``:

* Its margins are thin: setup +3.1 ps in sign-off and +5.1 ps in the flow's
  final timing, reached by swapping 4,816 cells to SLVT on the routed
  database, and hold +15.7 ps at FF. The edges' port-register arrivals lie
  within 8.8 ps of 1.0's (``runs/32_new_exchanges.rst``). Its clock tree is
  also mended in the ECO round as before (slow branch buffers upsized, a
  smaller root buffer, ``runs/23_rxe_1g5_closure.rst``).
* Its abstract's obstructions follow its own wires and differ from 1.0's, so
  the chip routes and extracts over it anew; ``make rxe_1g5-lef`` compares
  outline and pins, and ``make lef-tracks`` the reserved tracks, but nothing
  compares the rest of the obstructions with 1.0's. The same holds for the
  new layouts of 1.1 and of the derivative against their released LEFs.
* Its DRC windows: see the DRC item below.

``rxe_1g5b``:

* Revision B is signed off on the grade's present layout (SIGNOFF PASS,
  ``runs/32_new_exchanges.rst``), but it is not handed off or released: its hand-off
  views, the spare table in the integration notes, release 1.4, and the
  guards of its LEF and DEF digest are still to come.
* Its setup slack is +2.6 ps in sign-off and +4.4 ps in the flow's final
  timing, against the grade's +3.1 ps and +5.1 ps. It
  has 79 groups (1,073 cells), the farthest cell 30.1 um from its group
  (``runs/32_new_exchanges.rst``).
* On that layout the router changed part of the wire of 447 of the grade's
  nets: 415 signal nets, 9 clock trunk nets and 23 leaf nets (22 of them
  with a spare flop). 104 more leaf nets kept every wire and gained a branch,
  and 5 signal nets gained wire pieces (``make rxe_1g5b-rerouted``). Those
  nets' masks are not the grade's.
* 16 of the 126 spare flops are on gated leaves, since no ungated leaf lay
  within 20 um; the stage's log counts 3 spare flops on ``fab_clk``.
* The removed-group test takes the most isolated interior group. Groups
  where the grid meets the SRAM rows lie closer together, so removing one of
  them would leave fewer cells over 35 um.
* Some grid groups lie where the core holds no logic, as the grid places
  them.
* The spares' own leakage is not separated from sign-off's total.

Every level:

* Sign-off's power figure counts the SRAMs twice: it adds the limits' stated
  macro power (46.0 mW) to the SRAM Liberty views' own (53.3 mW), two
  estimates of the same power. Without the double count ``rxe`` takes
  117.7 mW and ``rxe_1g5`` 135.5 mW (integration notes, "SRAM power counted
  twice"). The tables give sign-off's figures.
* The SRAM timing and power views are typical only, so every figure through
  them (paths, the timing models' arcs into and out of them, power, IR drop)
  is an estimate.
* ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* DRC windows never read. The deck reads about a fifth of the die's windows a
  draw, and the project draws more seeds until three draws in a row add no
  window that holds standard cells, or for 20 draws. None of the layouts has
  met that. On the present layouts only sign-off's own draw has run, on
  the grade (139 of 693 windows, ``runs/32_new_exchanges.rst``). On the
  layouts of ``runs/29_mend.rst`` three draws read 277 of 693 windows of
  ``rxe_1g5`` and 252 of 640 of ``rxe_32g``, and the earlier draws
  were made on the released layouts (``runs/19_drc_eco1_more.rst``, ``runs/22_drc_rxe_32g.rst``,
  ``runs/25_drc_rxe_1g5.rst``, ``runs/26_rxe_1g5b_spares.rst``). Every draw
  so far found 0 violations.
* Static IR drop is fed over all M9 straps as ideal supplies; the chip's grid
  above adds its own drop.
* Two mutants survive at 1.0 and the released levels (``rxe``'s 1 and 97,
  ``rxe_32g``'s 1 and 95, the same two faults) with no port effect found, and
  mutant 20 of 1.0 is caught by one seed only (``runs/07_signoff.rst``). In
  the grade's whole run on its present layout seven survive (1, 2, 18 and 27
  of 30, 96, 105 and 110 of 20), within the bars of 26 of 30 and 14 of 20
  (``runs/32_new_exchanges.rst``). 1.1's whole run left six (1, 2, 18 and
  27 of 30, 96 and 110 of 20). On the derivative the twelve runs of the
  bench caught 25 of 30, under the bar: mutant 29, which clears the
  realigner's resume flag, corrupts one-word frames of one exchange, and no
  run of the bench sent them. Its bench therefore takes
  ``turnaround_one_word`` in place of the second seed of ``mixed``, and its
  function group then caught 26 of 30 and 18 of 20 (survivors 1, 2, 18 and
  26, 94 and 109). 1.1 and the grade keep the bench they were signed off
  with, which does not hold that run.
* The synthesized cell count of ``rxe``, 93,352, is 17% over the plan's
  80,000: five engines are the fewest that carry the AES-256 throughput
  (``runs/01_first_synthesis.rst``).
* ``make check-clock`` takes the skew as the spread of late arrivals; from
  the earliest early arrival to the latest late one it is over the plan's
  60 ps (76.6 ps on ``rxe``, 75.5 ps on ``rxe_32g``), since the 5% variation
  alone separates a pin's early and late arrivals by about 10% of its
  insertion delay.
* The engines form one cluster, not the plan's two columns
  (``runs/04_engine_columns.rst``).
* In a mirrored copy, the pins on the mirrored edges lie 0.008 um off the
  chip's tracks of their layer, on every level (integration notes).
* ``rxe_32g``: the record group's read registers lie mostly east of the band
  between the macro rows, since four units read the record through bank
  muxes of their own; the floorplan check holds the row crossings to the free
  tracks instead.
* The timing models: the fixed levels' models differ from 1.0's by up to
  117.8 ps at SS on some arcs, and give some link inputs 7 to 25 fF of pin
  load, since the flow's repair buffers on those inputs sit 44 to 105 um
  inside the block (integration notes); the ``shift`` models have no usable
  hold figure on the resets at any level (take the flat ones of the
  integration notes). The 1.0 ``shift`` models were not compared port by
  port.
* A dropped frame held in the link queue was found there by 10 of 14
  ``READ_COUNTERS`` reads and counted by none; the rounds in which the count
  included it had released the frame first. The held frame's length (584
  bytes for ``rxe_eco1`` and ``rxe_1g5``, 488 for ``rxe_32g``) was found by
  trial (``runs/18_bench_1_1.rst``).
* ``duplicates``: the make includes of the derivative and the grade still
  repeat each other's shape in their patched-copy, layout and check rules;
  their generated files and release guards are one template each.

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
``make fix-runs``                 the fix's 19 testbench runs on every fixed level, each of which must pass
``make fix-bad``                  all 19 runs on ECO 1's RTL without the fix, each of which must fail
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

* The 19 runs of the fix's faults pass on every fixed level (``make
  fix-runs``) and each fails on the RTL without the fix (``make fix-bad``).
  Their slowest pair is at k+6 exactly: the intake's start spacing takes the
  frame after a one-word frame at k+5 and its second word at k+6, so a stall
  of one more cycle at that edge would make it late.
* While four frames or more are in flight, the intake holds one-word frames
  at the link, so chains of them go at the rate of the slowest stage (about
  eight cycles a frame in the PI checker, and a frame end that waits about 38
  cycles for its requested tweak). The interface specification gives no rate
  for short frames. In ``turnaround_long_chain`` the frame after a chain of
  twelve comes 29 cycles later than without the hold
  (``runs/33_one_word_hold.rst``).
* In ``turnaround_retire_chain`` the pair of frame D (69 bytes after one of
  57, behind a chain of eight one-word frames) has 8 blocks in flight at its
  second word once the chain is held, so the rule does not bind it and the
  run prints it without judging it. Its second word comes at k+5.
* Each data unit's tweak request holds one of eight tags for the tweak
  latency, about 36 cycles at AES-256. One-word frames of new exchanges
  starting five cycles apart fit in that, and ``turnaround_fresh_chain``
  runs chains of up to 13 new exchanges; engines kept busy by other blocks
  lengthen the latency, and no run builds that traffic on ``rxe_32g``'s
  three engines.
* The runs are outside the sign-off bench, which holds twelve runs at most,
  so sign-off's gate-level runs, coverage and mutants do not use them. The
  mutants that survive the benches are listed under every level below.
* Every fixed level is signed off on its present layout: the whole runs
  ended in SIGNOFF PASS, 1.1 with setup +23.8 ps, hold +18.0 ps and
  port-register skew 26.9 ps against 37.0 ps, the derivative with +22.9 ps,
  +18.7 ps and 28.8 ps against 37.0 ps, the grade with +8.9 ps, +14.0 ps and
  25.8 ps against 33.3 ps, and revision B with +8.4 ps, +14.0 ps and
  26.2 ps against 33.3 ps (``runs/33_one_word_hold.rst``). None of the levels is released.

``rxe_1g5``:

* Its margins are thin: setup +8.9 ps in sign-off and +5.1 ps in the flow's
  final timing, reached by swapping 3,978 cells to SLVT on the routed
  database and a last setup repair there, and hold +14.0 ps at FF. The
  AHB-Lite slave is held in a placement box under its pins, and the ECO round
  takes out the buffers that feed its read gate and five of its eight
  write-data gates alone; the edges' port-register arrivals then lie within
  7.3 ps of 1.0's (``runs/33_one_word_hold.rst``). The ECO round also upsizes
  slow tree buffers as before (``runs/23_rxe_1g5_closure.rst``).
* Its abstract's obstructions follow its own wires and differ from 1.0's, so
  the chip routes and extracts over it anew; ``make rxe_1g5-lef`` compares
  outline and pins, and ``make lef-tracks`` the reserved tracks, but nothing
  compares the rest of the obstructions with 1.0's. The same holds for the
  new layouts of 1.1 and of the derivative against their released LEFs.
* Its DRC windows: see the DRC item below.

``rxe_1g5b``:

* Revision B is signed off on the grade's present layout (SIGNOFF PASS,
  ``runs/33_one_word_hold.rst``), but it is not handed off or released: its
  hand-off views, the spare table in the integration notes, release 1.4, and
  the guards of its LEF and DEF digest are still to come.
* Its setup slack is +8.4 ps in sign-off and +3.4 ps in the flow's final timing,
  against the grade's +8.9 ps and +5.1 ps. It has 78 groups (1,058 cells),
  the farthest cell 30.2 um from its group. The spare stage takes the
  grade's placement box for the AHB-Lite slave off first, since the box kept
  the spares out of the slave's free sites (``runs/33_one_word_hold.rst``).
* On that layout the router changed part of the wire of 469 of the grade's
  nets: 444 signal nets, 3 clock trunk nets and 22 leaf nets (16 of them
  with a spare flop). 108 more leaf nets kept every wire and gained a branch,
  and 5 signal nets gained wire pieces (``make rxe_1g5b-rerouted``). Those
  nets' masks are not the grade's.
* 12 of the 124 spare flops are on gated leaves, since no ungated leaf lay
  within 20 um; 7 spare flops are on ``fab_clk``.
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
  met that. On the present layouts only sign-off's own draw has run (139 of
  693 windows on 1.1, the grade and revision B, 128 of 640 on the
  derivative, ``runs/33_one_word_hold.rst``). On the
  layouts of ``runs/29_mend.rst`` three draws read 277 of 693 windows of
  ``rxe_1g5`` and 252 of 640 of ``rxe_32g``, and the earlier draws
  were made on the released layouts (``runs/19_drc_eco1_more.rst``, ``runs/22_drc_rxe_32g.rst``,
  ``runs/25_drc_rxe_1g5.rst``, ``runs/26_rxe_1g5b_spares.rst``). Every draw
  so far found 0 violations.
* Static IR drop is fed over all M9 straps as ideal supplies; the chip's grid
  above adds its own drop.
* Two mutants survive at 1.0 and the released levels (``rxe``'s 1 and 97,
  ``rxe_32g``'s 1 and 95, the same two faults) with no port effect found, and
  mutant 20 of 1.0 is caught by one seed only (``runs/07_signoff.rst``). On
  the present RTL, 1.1's whole run left six (1, 2, 18 and 27 of 30; 96, 100
  and 101 of 20) and the derivative's eight (1, 2, 26 and 29; 94, 99, 100 and
  110), within the bars of 26 of 30 and 14 of 20 (``runs/33_one_word_hold.rst``).
  Mutant 29 clears the realigner's resume flag in every cycle but the frame
  end's; since a frame that does not resume now inherits its tweak, every
  frame stays right and no run of the project tells it apart, so it may be
  equivalent in function. Mutant 18 inverts the tweak-key write select, and
  only ``tweak_key`` catches it, which the derivative's bench holds in place
  of ``turnaround_one_word``. 1.1's and the grade's benches do not hold
  ``tweak_key``. Mutants 1 (the head's superseded flag not cleared at a
  bypassed head load) and 110 (the queue's bypass off) are caught by no run
  of the project.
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

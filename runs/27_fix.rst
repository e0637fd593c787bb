Fix of four realigner and intake faults: tests, new layouts and sign-off
========================================================================

Four faults of the RTL that every level from 1.1 on runs broke rules of the
interface specification:

* A frame that completes no item and breaks the carried bytes' contiguity
  (``link_addr[6:0]`` not right after them) gave no address-rule error.
* After a frame that starts from its record in a sector's last block, the
  next frame's second word came at edge k+7 in place of k+6.
* After a one-word frame, the second word of the frame after next came as
  late as k+9.
* A data unit begun after ``WRITE_TWEAK_KEY`` was decrypted with a tweak of
  the old K2, through the realigner's own stream or through a record written
  back with a valid tweak at a sector boundary.

The fix goes into every level but 1.0 as patches on the level's copy
(``fix/``). Each level was then laid out anew, checked and signed off on the
build of commit 5c2d7ce, signed off where the sign-off section says.

Tests
-----

The testbench gains four runs (``fix/tb.patch``), written from the
specification: ``address_rule`` (the 20-byte and 515-byte cases with a right
and a wrong address, and 400 random short frames), ``turnaround_sector_end``
(every frame A of 49 to 64 bytes from offsets 496 to 511, with three kinds of
frame B, 768 pairs), ``turnaround_one_word`` (the 15, 37 and 58-byte triple
and 300 random triples) and ``tweak_key`` (16 rounds of key writes at eight
cut points, with and without another exchange's frame between). A monitor
judges the k+6 turnaround on every pair whose readies are high and whose
blocks in flight stay under 8. The sign-off bench holds twelve runs at most,
so the four run from ``make fix-runs`` on every fixed level and from ``make
fix-bad`` on ECO 1's RTL without the fix, both in CI.

``make fix-bad`` (RTL without the fix)::

    fix-bad: address_rule failed without the fix, 21 errors
    fix-bad: turnaround_sector_end failed without the fix, 4 errors
    fix-bad: turnaround_one_word failed without the fix, 4 errors
    fix-bad: tweak_key failed without the fix, 5623 errors
    fix-bad: pass, every run of the fix failed on the RTL without it

Among the failing lines: status ``error 0000`` where ``1000`` was expected,
768 of 768 pairs late at k+7, 196 of 602 pairs late with the worst at k+9,
and 11 of 16 key rounds with wrong bytes. ``make fix-runs`` passes all four
runs on ``rxe_eco1``, ``rxe_32g`` and ``rxe_1g5``, with 0 of 768 and 0 of 602
pairs late and no key round in error.

The first form of the tweak mend left a data unit begun by carried bytes of
its block 0 (a frame ending 5 bytes into sector 1) to the new K2; the
``tweak_key`` run failed in its two rounds cut at 525 bytes. The frame end now
waits for the requested result and writes it back as the unit's tweak.

Synthesis
---------

The grade's synthesis (``make rxe_1g5-synth``) went from 94,491 cells and
22,925 registers to 94,493 and 22,946: the intake grew by about 320 cells and
the realigner shrank by about 290. Synthesis's own estimate of the layout
moves by 50 to 100 ps with any small change, so the fix was judged at
placement and after routing.

Layouts
-------

Each level was laid out by its own flow from the fixed RTL. The flow's own
timing (its log lines ``place:``, ``cts:``, ``route:`` and ``final:``), in
ps:

==============================  ==========  ==========  ==========  ==========
Figure                          1.1         1.2         1.3         B
==============================  ==========  ==========  ==========  ==========
setup at placement (SS)         +12.8       +12.9       -66.9       \-
setup after the tree (SS)       +36.7       +3.3        -18.0       \-
setup after routing (SS)        +26.7       +13.2       -13.1       \-
final setup (SS)                +26.7       +13.2       +5.1        +1.7
final hold (FF)                 +19.2       +19.0       +10.8       +10.8
clock insertion (SS)            312.6       301.1       312.4       312.8
clock skew (SS)                 38.6        38.2        36.5        36.3
SLVT share (check)              20.9%       13.5%       20.3%       20.1%
==============================  ==========  ==========  ==========  ==========

The grade's ECO round swapped 748 cells to SLVT in two rounds on paths under
5 ps, from -13.1 to +5.1 ps (1.3's round swapped 22), and added 3,003 hold
buffers. Revision B's spare stage put 1,103 cells in 81 groups (65 on the
grid, 9 of them from the cover pass, and 16 in the SRAM channels), 130 spare
flops on as many leaves (110 ungated, 20 gated, 2 on ``fab_clk``), with 0
router violations and no cell of the grade changed; the spare check's worst
distance is 30.05 um, and the router changed part of the wire of 320 nets of
the grade (``make rxe_1g5b-rerouted``). Revision B's DEF digest is
``4ed215e1...``, the same after the spare stage was run again.

Every level's own checks passed: floorplan and DFM report (0 of 6 failed),
flow gate, 16 chains that shift (22,940 flops at 1.1 and the grade, 19,811
at the derivative), X after reset, SLVT, clock tree, pin order, and the LEF
against the released one (``lef_compare: 701 pins and the outline equal``).
The grade's port-register arrivals lie within 7.4 ps of 1.0's (west -7.4,
east -6.0, north -3.7 ps). Every netlist is proved equal to its patched RTL
(the equivalence check, exit 0, with the synthesis stages as hints).

Sign-off
--------

``signoff run signoff/rxe_1g5.toml --record -j 8`` on the build of commit
5c2d7ce (the fixed RTL, the grade's new layout)::

    PASS  frozen       4 of 4 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  slack        36 of 36 items passed, 3155 s
    SIGNOFF PASS rxe_1g5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 106 min beside the other levels' views and checks, most of its end
in the timing check's exception audit, with a largest process of 18.1 GB.

==============================  ==================  ==================
Figure                          1.3 (release run)   1.3 with the fix
==============================  ==================  ==================
setup at SS                     +11.6 ps            +10.4 ps
hold at FF                      +14.7 ps            +10.4 ps
port-register skew              10.8 ps             16.6 ps
IR drop                         0.88%               0.90%
power (without double count)    178.0 mW (132.0)    178.2 mW (132.2)
leakage                         2.20 mW             2.17 mW
cells (sign-off's count)        94,354              94,339
payload                         66.13 Gb/s          66.13 Gb/s
coverage, lines and branches    99.9, 98.9%         99.9, 98.8%
mutants caught                  29 of 30, 19 of 20  27 of 30, 18 of 20
==============================  ==================  ==================

``signoff run signoff/rxe_1g5b.toml --record -j 10`` on revision B's layout
(build of commit 9cb8897) passed 23 checks in its first 51 minutes, among
them frozen (7 of 7, against the grade's new DEF), slack (36 of 36), drc, lvs,
ir, power and the bench, but its exception audit, clocks, routing and goals
(cells added 1,022) had not ended when the work had to land, so revision B is
not signed off on the new layout::

    PASS  frozen       7 of 7 items passed, 784 s
    PASS  slack        36 of 36 items passed, 2271 s
    PASS  drc          3 of 3 items passed, 2909 s
    PASS  ir           2 of 2 items passed, 3045 s

``signoff run -j 12 --record signoff/rxe_eco1.toml`` and then ``signoff run
-j 12 --record signoff/rxe_32g.toml``, one after the other on the build of
commit 43960ac (the fixed RTL, the new layouts of 1.1 and the derivative)::

    PASS  frozen       4 of 4 items passed, 905 s
    PASS  exceptions   3 of 3 items passed, 4603 s
    PASS  routing      6 of 6 items passed, 5457 s
    SIGNOFF PASS rxe_eco1: 31 passed; not applicable: antenna, levels, record

    PASS  slack        36 of 36 items passed, 1378 s
    PASS  routing      6 of 6 items passed, 3311 s
    SIGNOFF PASS rxe_32g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1.1 took 101 min with a largest process of 18.2 GB, the derivative 55 min
with 12.3 GB.

==============================  ==================  ==================
Figure                          1.1 with the fix    1.2 with the fix
==============================  ==================  ==================
setup at SS                     +33.2 ps            +16.5 ps
hold at FF                      +16.7 ps            +19.0 ps
port-register skew, core_clk    14.1 ps of 37.0     22.6 ps of 37.0
clock slew                      33.0 ps             35.3 ps
IR drop, VDD and VSS            0.81%, 0.81%        0.78%, 0.88%
power (without double count)    165.5 mW (119.5)    142.3 mW (96.3)
leakage                         2.14 mW             2.01 mW
cells (sign-off's count)        93,961              72,398
payload                         59.58 Gb/s          36.13 Gb/s
coverage, lines and branches    99.9, 98.8%         99.9, 99.0%
mutants caught                  28 of 30, 18 of 20  28 of 30, 18 of 20
==============================  ==================  ==================

The surviving mutants are 1 and 18 of the first draw at both levels, and 97
and 104 (1.1) or 95 and 110 (1.2) of the control draw. Survivor 18 inverts
the tweak key write's data-key select. A probe on a copy of 1.1's RTL with
that mutant, outside any ``make`` target, ran the fix's ``tweak_key`` run
(seed 15) in the simulator: it failed with 3,581 errors, so the mutant
survives only because the fix's runs are outside the sign-off bench.

Revision B's whole run was started again on the build of commit 43960ac and
stopped after its lock check, since its layout is to be replaced.

CI
--

CI has six lanes: 1.1 got a flow lane of its own, and the function lane runs
the unit testbenches (the front and back units on the fixed RTL too),
``fix-runs``, ``fix-bad`` and 1.1's function group. On a clean clone of
commit b0420fa with an empty ``HOME`` and a read-only copy of the locked
limits, beside the last of this build's early runs::

    ci: 23 passed, 0 failed

in 55 min 35 s. The function groups gave 59.58 Gb/s at 1.1, 36.13 Gb/s at
the derivative and 66.13 Gb/s at the grade, coverage of 99.9% of lines at
each, and mutants caught 28 of 30 and 18 of 20 at 1.1 and the derivative.
The lanes' flows start only after their function groups, and every early run
spends several minutes in sign-off's exception audit, so CI is past its
30-minute aim; 1.0's DEF kept its release digest there too.

What failed on the way
----------------------

The grade's ECO round stopped at its placement check::

    [WARNING DPL-0011] Padding check failed (1).
     u_realign.g_entry\[7\].value_q\[206\]$_DFF_P_

The round upsizes clock buffers that slew over 50 ps, and
``clkbuf_6_3__f_core_clk`` went from BUFx8 to BUFx12f one site left of that
scan flop. The flop was locked, so the legaliser left the buffer inside its
padding. The round now legalises once more with every cell free when the
check fails, and rewires what moved; the grade's log says so, and 1.0's
round does not take the branch (its DEF keeps the release digest).

The first layouts of 1.1 and of the derivative placed their pins anew: the
pin placer's places follow the netlist, and 1.1's pin order differed from
``doc/pin_order.csv`` from line 3 on (``dma_addr[1]`` and ``dma_addr[0]``
swapped), while 657 shapes of the derivative's pins differed from the 1.2
LEF. Both levels now read every pin's place from the released 1.0 and 1.2
abstracts, as the grade does (``floorplan: 699 pins at the places of ...``),
and their LEFs compare equal in outline and pins.

Still open
----------

* Pairs later than k+6 remain in traffic that the four runs do not make:
  chains of two or more one-word frames back to back (k+7 to k+11, since the
  realigner spends three cycles on each one-word frame), and bursts of short
  frames of several exchanges that keep all four tweak tags busy (k+23 to
  k+68, as before the fix). A probe of random mixed traffic counted 151 late
  pairs before and 7 after on one seed.
* A data unit begun before a tweak key write can still take the new K2 when
  the next frame's context read overlaps the previous frame's tweak
  writeback of that exchange: the record shows the tweak invalid and the
  header asks for E_K2(DUN) again. A random probe with 40 key writes hit it
  in 5 of 6 seeds; the ``tweak_key`` run does not.
* The four runs are outside the sign-off bench, so sign-off's gate-level
  runs, coverage and mutants do not use them.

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
build of commit COMMIT.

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

SIGNOFF_AND_FLOW_TABLE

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

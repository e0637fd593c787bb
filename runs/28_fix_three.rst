Three more realigner and intake faults: tests, a mend and its layouts
=====================================================================

The fix of ``runs/27_fix.rst`` left three faults of the same rules at every
fixed level:

* A data unit begun before ``WRITE_TWEAK_KEY`` was decrypted with the new
  K2. A frame end writes the record's tweak valid bit as 0 and the tweak
  stage sets it again a few cycles later. A frame of the exchange that read
  its record in between got tweak valid 0, and its header asked again for
  E_K2(DUN) of the begun unit, now with the slot's new key.
* After a chain of one-word frames the second word of a later frame came at
  k+8 and later. The intake held one frame context, so a read started only
  once the realigner had taken the previous header, and a read that ended
  while the context was held was dropped and made again. Each one-word frame
  also cost the realigner a header cycle and a frame-end cycle, and its end
  waited while the exchange's previous tweak writeback was at the
  controller.
* At the start of new exchanges the second word came at k+34. The realigner
  had four tweak tags and an 8-entry item queue. A frame without a valid
  tweak took one tag at its header and a second for the next sector's
  prefetch at its first block, each busy for about 30 cycles, and the first
  block of a new exchange waits a tweak latency at the head of the in-order
  tweak stage while two-word frames bring three items each.

The mend
--------

Commit d656b47 mends the three faults:

* A header whose record stops inside a begun data unit with its tweak not
  valid, while a frame end of its exchange is queued or its tweak writeback
  is at the controller, no longer asks again. It takes that end's tweak
  through one of two inherit registers as the end passes the tweak stage.
  A context that loads or waits takes its exchange's tweak writeback as it
  is offered.
* The intake keeps two frame contexts and starts a context read as soon as a
  place is free, up to one a cycle; a waiting context takes the writebacks of
  its exchange's frames that end meanwhile. The realigner queues a frame end
  with the last word when there is room for both, and a frame end no longer
  waits for an earlier tweak writeback.
* The realigner has eight tags (three bits through the engine array and the
  top file), a 16-entry queue behind a head register with at most 8 blocks
  and PI fields in it, and asks for the next sector's tweak from a stream's
  second block at sector block 4 or later, or its first block at block 16 or
  later, so a frame with at most one block takes no prefetch tag.

Tests
-----

Three runs join the fix's bench patch, written from the interface
specification: ``tweak_key_begun`` (the five frames after a key write, and
120 random key-write rounds), ``turnaround_chain`` (two one-word frames
before frames A and B, and 400 random chains of two to five) and
``turnaround_new_exchanges`` (six exchanges set up anew, and 150 random
bursts). On the RTL of commit be0d532 each failed on every level::

    tweak_key_begun: first wrong byte at sector byte 160; 82 of 121 rounds with errors (rxe_eco1)
    turnaround_chain: second word of frame B of the directed input taken at edge k+8; 198 of 791 pairs late, slowest k+39
    turnaround_new_exchanges: E4 and the second frame of E5 at k+34; 192 of 734 pairs late

``make fix-bad`` (ECO 1's RTL without any fix)::

    fix-bad: tweak_key_begun failed without the fix, 23961 errors
    fix-bad: turnaround_chain failed without the fix, 4 errors
    fix-bad: turnaround_new_exchanges failed without the fix, 4 errors
    fix-bad: pass, every run of the fix failed on the RTL without it

On the fixed RTL (commit d656b47) ``make fix-runs`` passed all seven runs on
``rxe_eco1``, ``rxe_32g`` and ``rxe_1g5``, and the twelve runs of each level's
bench passed in the simulator, with the workload's payload at 59.72, 36.10
and 66.35 Gb/s (59.52, 36.09 and 66.13 before). The sign-off bench and
coverage on ``rxe_eco1`` (``--only bench,coverage``) passed, 59.78 Gb/s. The
unit testbenches passed on the released and the fixed RTL.

Probes
------

Probes outside the repository, on the same RTL, ran further random traffic
with a monitor of the k+6 rule and the model:

* Two exchanges with a key write before every burst, and frame ends in,
  passing or leaving the queue's head register as the header is taken: 450
  seeds over the three levels, no data or status error. The same probe failed
  each of 5 seeds tried without the fix.
* Chains of one to twelve one-word frames before short and long frames, 12
  seeds of 400 rounds a level: 2 pairs late over the three levels (k+25 on
  ``rxe_32g``, k+8 on ``rxe_1g5``), each a header waiting for an inherit
  register while chains of two exchanges alternated; about 30 more pairs a
  level came late while the pending-write buffer was full.
* Bursts of short frames of many new exchanges: late pairs only where the
  bursts bring tweak computations faster than the engines finish them. A
  chain of eight one-word frames of eight new exchanges followed by a
  20-byte frame gives that frame's second word at k+8, ten give k+24. Each
  such frame asks for one E_K2, which five engines finish about once in 2.8
  cycles and three once in 4.7, so no design of this size meets the bound
  for every such chain.

Synthesis
---------

The grade's synthesis went from 94,493 cells and 22,946 registers to 107,460
and 27,333 (the realigner 19,095 cells); 1.1 gives 107,370 and the
derivative 84,751, within 160,000, 196,000 and 135,000.

Layouts
-------

Every level was laid out anew from the mended RTL of commit d656b47 (the
flow's log lines, ps):

==============================  ==========  ==========  ==========  ==========
Figure                          1.1         1.2         1.3         B
==============================  ==========  ==========  ==========  ==========
setup at placement (SS)         -63.8       -8.6        -72.3       \-
setup after the tree (SS)       +6.3        +2.0        -23.7       \-
setup after routing (SS)        +3.1        +26.7       -21.8       \-
final setup (SS)                +3.1        +26.6       +5.5        +1.4
final hold (FF)                 +18.8       +19.2       +16.9       +16.9
==============================  ==========  ==========  ==========  ==========

The grade's ECO round added 3,146 hold buffers and swapped 1,959 cells to
SLVT on paths under 5 ps, from -21.8 to +5.5 ps, which left hold at FF at
7.4 ps, under the round's 15 ps margin. A first layout with only the chain
mend had shown the hazard: there the swap made two scan links from faster
registers miss hold at FF (-2.5 ps), since the round pads no scan link whose
launching register still fails setup. Commit 283c2ab repairs hold once more
after the swap and places and routes what that adds (3,166 buffers, 0 router
violations, hold 16.9 ps at FF, setup unchanged, SLVT 21.4% of 149,487
cells); a level without the swap ran the same commands as before, its DEF
unchanged. The grade's own checks passed (16 chains of 27,327 flops, clock
insertion 310.6 ps and skew 32.6 ps at SS, port-register arrivals within
2.8 ps of 1.0's, the LEF's pins and outline equal). Revision B's spare stage
put 1,103 cells in 81 groups on the new database at setup +1.4 ps.

The derivative did not close::

    FAIL 2174 signals cross the macro rows' east end at x 155.73 um, against 1969 free M6 tracks over the rows (110%)

against 1,472 (75%) before the mend. Its bank read registers went east of
the band (record 502, tweak 209 and residual 36 of 512 each), and the wider
interface between the intake's two frame contexts and the realigner's longer
queue straddled the line. Placement regions over the band, made by the
script of commit fed854b, gave:

==============================================================  ===========  ===========
Cells held in the band                                          Crossings    Setup, place
==============================================================  ===========  ===========
none                                                            2,174        -8.6 ps
the context controller                                          3,270        -7.4 ps
the whole intake                                                1,970        -51.6 ps
the whole intake and the first logic level behind its contexts  1,991        -77.0 ps
the same, two levels                                            2,185        -38.7 ps
==============================================================  ===========  ===========

The routed layout, read at the line (a probe, not a ``make`` target), had
1,643 M6 wires over the rows against the 1,969 free tracks, 1,080 on M4 and
about 1,000 on M2, M4 and M6 through the band, with 0 router violations; the
check's estimate holds every crossing signal to M6 over the rows and was not
changed. Traced back through buffers to their source register or macro, the
crossing signals of the placed layouts (a probe) grew mostly in the tweak
and residual paths, against the derivative's placement at commit 799a780:

==============================================  ==========  ==========
Source of the crossing signals                  before      with mend
==============================================  ==========  ==========
bank tweak read registers                       16          242
tweak macro outputs                             12          170
realigner's residual writeback                  0           91
realigner's residual register                   10          59
intake's frame contexts (residual, tweak)       \-          75
record macro outputs                            486         502
==============================================  ==========  ==========

The frame contexts now take the realigner's writebacks while they wait, so
the placer drew them and the tweak bank muxes east, and the tweak read bits
crossed instead of the mux outputs. The derivative's equivalence check also
ended without a proof in two runs, both beside other layout work (exit 2,
inconclusive: no relation found between the registers). After the CI run,
1.1's and the grade's ended the same way, each pointing at the data of the
AHB-Lite read registers (``ahb_hrdata``), the path of ``READ_CONTEXT``::

    diagnosis: suspect: u_ahb.ahb_hrdata[4]$_DFF_P_ (SDFHx1_ASAP7_75t_R) net at its data
    Verdict: INCONCLUSIVE (exit 2)

The earlier fix was proved equal at every level, so the mend's context read
path is the place to look; the intake indexes its two frame contexts with a
two-bit index (the lint run reports a width truncation there), where an index
out of range reads differently in the RTL and in synthesis.

Every level carries the same fix patch, so commit 42071a5 backs the mend and
the second hold repair out of the build. The tests stay: ``make fix-open``
runs the three new runs on every level and fails (9 of 9), ``make fix-bad``
runs all seven on the RTL without the fix, each failing there.

CI
--

On a clean clone of commit 799a780 (the mend backed out, the open runs in
``make fix-open``), with an empty ``HOME`` and a read-only copy of the
locked limits, the machine otherwise idle but for one equivalence run::

    ci: 23 passed, 0 failed

in 48 min 44 s.

Not run
-------

No sign-off on the mended layouts; the hand-off views, checks and
equivalence of 1.1 and of revision B; the mend's timing beyond the flow's
own figures.

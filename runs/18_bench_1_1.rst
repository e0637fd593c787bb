Bench of release 1.1: the gaps left at the release
==================================================

Release 1.1 left three gaps in the counter tests of the ``registers`` run:
the OKAY branch of a ``READ_COUNTERS`` in the first cycles after a core reset
never ran, no check that expects a zero count had been seen failing on its
own, and the window bound for a dropped frame waiting in the link queue was
not tested. The bench change is in ``eco/tb.patch`` (commit e1135f6); the RTL
is unchanged, and ``derivative/tb.patch`` still applies after it.

After a core reset
------------------

The run now issues ``READ_COUNTERS`` with its address phase at the first,
second, third and fourth ``fab_clk`` edge after each of four core resets,
each during errored traffic. The fabric side's synchroniser releases at the
second or third edge, so the specification requires ERROR at the first edge
and OKAY from the fourth; the second and third may end either way, and every
OKAY result must read zero dropped frames and zero error counts. The run
answered ERROR, OKAY, OKAY, OKAY, so the OKAY branch ran from the second edge.

Zero-count checks against planted faults
----------------------------------------

Seven faults, each a patch of the patched RTL copy under ``eco/faults/``, are
sign-off ``[[fault]]`` entries of ``signoff/rxe_eco1.toml``, each expected to
fail the ``registers`` run:

==================================  ==================================================================
Fault                               Zero checks that failed first
==================================  ==================================================================
``counts_offered``                  the held status reads 0, then every count after it
``any_error_counts_twice``          RDATA3 stays 0 after PI-only statuses, RDATA2 after address errors
``counters_kept_by_core_reset``     zero at edges 2, 3 and 4 after the reset, and the count after it
``escape_counts``                   the 0xFFFF escape sectors add 0
``disabled_check_counts``           sectors with the tag checks off add 0
``command_data_ignores_core_reset`` ERROR at the first edge after the reset
``rdata_live``                      RDATA unchanged after later drops, 11 error-count windows
==================================  ==================================================================

All seven were caught, in 490 s (sign-off's faults check with ``-j 4``, in a
separate clone).

Dropped frame in the link queue
-------------------------------

In 14 rounds a 584-byte frame is held by ``dma_ready`` low and a dropped
frame's first word is accepted behind it; the hold ends three core cycles
later each round, so the frame leaves the queue before, during or after the
command. Every ``READ_COUNTERS`` of the run checks ``RDATA0`` between the last
count read and the frames accepted by its OKAY edge, and ``RDATA1`` names the
last frame counted; each round also checks that RDATA stays as it is while
another frame is dropped, and that with the link idle every dropped frame is
counted. In the run, 10 of the 14 reads found the frame still in the queue
and none of them counted it; the two reads whose count included it came after
the hold had ended. The run fails if no read finds the frame held. The length
of 584 bytes was found by trial on this RTL.

Runs
----

* Function group of ``rxe_eco1`` (lock, design, bench, mutants, coverage) in
  a separate clone: 12 of 12 runs pass, payload 59.58 Gb/s, lines 99.85% and
  branches 98.93%, mutants 29 of 30 and 19 of 20, as released, so the record
  was not renewed.
* The patched bench on the 1.0 RTL: BENCH FAIL with 143 errors (7 of the ID
  revision, 117 error-count windows, 19 named counts). The checks at the
  first edge, the zero results after a reset and the drop windows pass there,
  since 1.0 reads zero error counts and already counts dropped frames.
* In this checkout, on the 1.1 layout: ``signoff run signoff/rxe_eco1.toml
  --only gatesim,faults -j 4``: gate simulation 24 of 24 (every run on the
  synthesized and final netlists, the new checks among them) and faults 7 of
  7, in 674 s.
* The derivative's bench applies this patch first. There the held frame had
  to be 488 bytes (``derivative/tb.patch``): at 584 bytes, with the three
  engines' shorter reorder queue, no dropped frame's first word was accepted
  behind it and the run failed (0 of 14 held). Trials of the registers run on
  the derivative's RTL: 520 bytes held 1 of 14, 488 bytes held 10 of 14 and
  counted 2, 456 bytes and shorter held 10 and counted all 14.

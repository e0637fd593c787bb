Sign-off of the fixed outline, recorded
=======================================

After the fixed outline and the clock-trunk rule (their records are
``runs/08_fixed_outline.rst`` and ``runs/09_clock_trunks.rst``) the flow was
rebuilt from synthesis and the whole sign-off run with ``--record``
(``signoff run signoff/rxe.toml -j 8 --record``), twice: once on the layout
of commit b9c051d, and once more after the ECO stage's hold margin was raised
on what the first run showed, on the layout of commit 9fcc79c. Both ended in
SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record not applicable (each run wrote ``runs/signoff.csv``; the
committed file holds the second run's figures).

First run: hold margin
----------------------

The first run (b9c051d, 46 minutes) passed with 5.9 ps of hold slack at FF,
on the path from ``scan_in[3]`` into the first flip-flop of scan chain 3 in
the context controller, where the flow's own final report read 9.3 ps. The
ECO stage had written the database unchanged, since 9.3 ps was above its
5 ps margin. A block timed flat inside the chip loses a few picoseconds of
hold against the block timed alone, so 5.9 ps left the chip too little. We
raised the ECO stage's hold margin to 15 ps (commit 9fcc79c) and rebuilt.
The round added 2,426 hold buffers (2,425 ``BUFx2`` and one ``BUFx4``, RVT),
resized 1,010 cells and routed 1,946 nets again, with no router violation;
most of the added buffers sit on the scan chains' short flip-flop to
flip-flop paths, which the round repairs with ``scan_en`` free.

Second run
----------

The second run (9fcc79c, 51 minutes) ended as below. The excerpt is the
run's own summary lines, with the survivors' notes left out:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  placement    4 of 4 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  grid         7 of 7 items passed, 983 s
    PASS  lvs          7 of 7 items passed, 1032 s
    PASS  gatesim      24 of 24 items passed, 1070 s
    PASS  power        4 of 4 items passed, 1341 s
    PASS  electrical   13 of 13 items passed, 1384 s
    PASS  slack        36 of 36 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1759 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1788 s
    PASS  clocks       16 of 16 items passed, 2559 s
    PASS  sdc          21 of 21 items passed, 2560 s
    PASS  routing      6 of 6 items passed, 3051 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ====================  ====================  ====================
Figure                         Freeze layout         Fixed outline         Fixed outline,
                               (6423847, run 07)     (b9c051d)             15 ps hold (9fcc79c)
=============================  ====================  ====================  ====================
Verdict                        PASS, 28 checks       PASS, 28 checks       PASS, 28 checks
Die                            67,425.1 um2          67,470.8 um2          67,470.8 um2
Setup slack, SS                +36.2 ps              +33.0 ps              +33.0 ps
Hold slack, FF                 +14.3 ps              +5.9 ps               +17.8 ps
``core_clk`` skew              36.0 ps               35.5 ps               35.5 ps
Port-register skew             not recorded          24.4 ps               24.4 ps
Clock latency (mean), SS       not recorded          275.4 ps              275.4 ps
IR drop                        0.85% (6.0 mV)        0.83% (5.8 mV)        0.83% (5.8 mV)
Power, TT workload             163.8 mW              163.5 mW              163.7 mW
Placed cell area               18,373 um2            18,526 um2            18,732 um2
Placed cells                   116,142               117,956               120,382
Signal wire                    1.094 m               1.105 m               1.107 m
DRC and router violations      0 and 0               0 and 0               0 and 0
Line and branch coverage       99.9%, 98.9%          99.9%, 98.9%          99.9%, 98.9%
Mutants caught                 29/30, 19/20          29/30, 19/20          29/30, 19/20
=============================  ====================  ====================  ====================

"Not recorded" marks a figure that the freeze layout's record does not give.
The utilisation after routing is 63.6% of the core (placed cells and
macros), against 59.8% at placement start. The hold buffers cost 206 um2 of
cell area and 0.2 mW.

What it left out
----------------

The same as the freeze layout's sign-off (``runs/07_signoff.rst``): typical-only
SRAM views, so paths and power through them are estimates; the DRC deck on
139 of 693 windows (other draws: ``runs/12_drc_draws.rst``), with the 71,232
markers of the 13 rules that stock ASAP7 blocks break too not judged; no LVS
deck, metal traced to pins only; static IR drop fed over all 63 M9 straps; and
the two surviving mutants 1 and 97, for which we found no port effect.

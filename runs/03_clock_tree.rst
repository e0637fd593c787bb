Clock tree insertion and skew
=============================

The plan asks for at most 380 ps of insertion delay from the ``core_clk``
pin and at most 60 ps of skew over every core register and SRAM clock pin at
SS, with the sign-off derates. The project's clock check takes the insertion
delay as the latest late arrival and the skew as the spread of the late
arrivals. The routed tree of the committed flow reached 384 ps, at an SRAM,
with 52 ps of skew.

Cause
-----

We traced the tree level by level from the pin. The trunk from the southwest
corner reaches the middle of the band in three buffers and about 130 ps,
which is close to what the distance allows. Two things added the rest:

* Two thirds of the registers sit behind one of 82 clock gates, all of them
  the wrapper's ``ICGx1`` in RVT. Such a gate took about 40 ps to drive the
  root buffer of its branch, and the builder balanced the whole tree to the
  latest gated branch.
* Every tree buffer was LVT. The same tree in SLVT buffers came out about
  50 ps earlier at the same skew.

The SRAMs were also 5 to 10 ps later than the registers, since each one hung
from a fixed level with an LVT ``BUFx8`` of its own.

Fix
---

Before the tree is built, every clock gate becomes an ``ICGx4`` in SLVT
(a resize of the same function, so the equivalence check is unaffected), and
the tree is built from SLVT buffers. Each SRAM buffer, now an SLVT
``BUFx12f``, is tried on the inputs of the four nearest ungated leaf drivers
and of the cells that feed them, and is kept where the SRAM's late arrival
comes nearest the median of the registers.

The trials below build the tree alone on the placed database and time it
with placement estimates. From the fourth row on, each adds one change to
SLVT buffers and ``ICGx4`` gates. The fourth row and the last four also hang
the SRAMs on the tree, which moved the latest arrival by up to 7 ps.

=========================================  ===========  ==============
Trial at the tree stage                    Latest late  Earliest early
=========================================  ===========  ==============
LVT buffers, ``ICGx1`` gates (committed)   383 ps       306 ps
SLVT buffers                               329 ps       266 ps
SLVT buffers, ``ICGx4`` SLVT gates         306 ps       246 ps
``ICGx3`` or ``ICGx5`` gates               321, 322 ps  249, 254 ps
``ICGx8DC`` gates                          310 ps       246 ps
tree cells at most 60 um apart             370 ps       305 ps
sink clusters at most 20 um across         318 ps       253 ps
leaf slew aim of 30 ps                     320 ps       254 ps
clock gates cloned by the builder          315 ps       244 ps
``repair_clock_tree`` after the SRAMs      310 ps       246 ps
=========================================  ===========  ==============

Results
-------

Both runs are on the same synthesized netlist, routed and extracted, and the
figures are the clock check's (``make check-clock``).

================================  ================  ================
core_clk, derates included        Before            After
================================  ================  ================
insertion at SS                   384.2 ps          308.7 ps
skew at SS (late arrivals)        51.5 ps           37.1 ps
insertion at FF                   236.1 ps          205.4 ps
skew at FF                        30.1 ps           23.1 ps
earliest early arrival at SS      285.0 ps          232.7 ps
setup slack at SS (final)         -10.5 ps          28.7 ps
hold slack at FF (final)          10.3 ps           4.6 ps
================================  ================  ================

Both targets are met at SS. Taken the strict way, from the earliest early
arrival to the latest late one, the spread is 76 ps (99 ps before). The 5%
derates alone put about 14% of the insertion delay between a pin's early and
late arrival, so that figure would need an insertion delay near 250 ps, which
none of the trials came near.

What is left
------------

The check's clock-path slew is at most 77 ps at SS, at the leaf buffers of
the realigner's gated branches, and the SDC sets no clock slew limit. Hold at
FF came down from 10.3 to 4.6 ps, since the earlier gated branches need
fewer hold buffers in front of them. The tree's own figures vary by 10 to
15 ps between builds with small changes of the netlist, so the margin to
380 ps is large but the skew margin is about 20 ps.

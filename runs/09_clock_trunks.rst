Clock-trunk rule at its full reach
==================================

The specification holds the clock trunks, from the root to the cluster
drivers, to M6 and M7, with no run over 10 um below M6. The route stage's
trunk list and the DFM report both took a trunk net to be a clock net whose
loads are all buffers or inverters. A net from the tree into the clock gates,
or into gates and buffers together, lies between the root and the cluster
drivers too, and escaped both.

Failing case
------------

``scripts/check_floorplan.py`` was given the specification's rule first: a
trunk net is every clock net that drives no register or macro clock pin
directly. A clock gate's clock pin is neither. Run on the routed freeze layout
(commit 28d5fc6, the layout that was signed off), it failed:

* the old rule had found 249 trunk nets, none with a run longer than 0.3 um
  below M6;
* the new rule finds 271, of which 22 feed clock gates; those 22 nets feed all
  82 gates of the design;
* one of them, ``clknet_leaf_1_core_clk`` (two gates and a buffer), runs
  18.7 um below M6: ``FAIL 271 clock trunk nets, 1 with a run of over 10 um
  below M6, the longest clknet_leaf_1_core_clk with 18.7 um``. The next
  longest gate-feeding runs were 5.2 um (``clknet_0_fab_clk``, one gate and
  seven buffers), 5.0, 4.6 and 4.6 um.

Fix
---

* ``clock_trunk_nets`` in ``flow/kit.tcl`` gives every clock net whose loads
  include no register (a sequential cell other than a clock gate) and no
  macro. The route stage holds those nets to M6 and M7 through global and
  detailed routing, and the ECO stage does the same before its incremental
  route, since an ECO round can route trunk nets again.
* The DFM report counts trunk nets by the same rule, states the rule as the
  specification does, and can write the list of trunk nets with their loads
  by kind and their longest run below M6 (``--trunks``).
* ``make check-dfm-trunk-bad`` adds a 30 um M3 run to a routed clock net that
  feeds clock gates and no register, and passes only if the DFM report fails
  on it. On the layout below it chose ``clknet_0_fab_clk`` (one gate and
  seven buffers, not a trunk net under the old rule) and the report failed
  with ``FAIL 336 clock trunk nets, 1 with a run of over 10 um below M6, the
  longest clknet_0_fab_clk with 30.0 um``.

Results
-------

Three layouts, each built by the flow from synthesis to GDS: the freeze
layout, the new rule alone on the freeze outline (a work tree of 28d5fc6 with the
route, ECO and shared flow scripts of f4cb2cf),
and the new rule on the fixed outline (commit b9c051d). Figures are the
flow's own, at SS unless marked; the sign-off figures of the last layout are
in the sign-off record.

==================================  ==================  ==================  ==================
Figure                              Freeze layout       New rule, old die   New rule, fixed die
==================================  ==================  ==================  ==================
Trunk nets routed on M6 and M7      249                 271                 336
Trunk nets into clock gates         22 (not held)       22                  38
Longest trunk run below M6          18.7 um             0.3 um              0.3 um
Longest gate-feeding run below M6   18.7 um             0.2 um              0.3 um
Insertion delay (latest late)       308.7 ps            309.0 ps            319.3 ps
Skew (spread of late arrivals)      37.1 ps             37.9 ps             36.7 ps
Insertion and skew at FF            205.4 / 23.1 ps     205.3 / 23.5 ps     215.6 / 26.8 ps
Worst setup, routed                 +28.7 ps            +13.2 ps            +25.0 ps
Worst hold at FF, final             +16.2 ps            +15.4 ps            +9.3 ps
ECO round                           124 hold buffers    158 hold buffers    none needed
==================================  ==================  ==================  ==================

Holding the gate-feeding nets to M6 and M7 costs the tree nothing that
shows: insertion and skew moved by under 1 ps on the same outline. The
worst setup paths of all three layouts are the engines' half-round paths,
whose slack after routing differs by the placement and repair of each run,
not by the clock (15 ps between the first two, with the same placement, from
the repair at global routing). The third layout has 65 more trunk nets: its
tree, built on a different placement, has 1,090 clock nets with 218 above the
leaf level, against 1,075 with 169 (counted from the nets' names in the two
final DEFs), and 38 of its nets feed clock gates against 22.

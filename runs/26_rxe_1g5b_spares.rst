Revision B of the speed grade: spare stage and sign-off
========================================================

Revision B (``rxe_1g5b``) is release 1.3 with groups of spare cells, made by
the spare stage (``spare/spares.tcl``, ``make rxe_1g5b-gds``) on the 1.3
routed database rebuilt from this checkout. Before the stage reads it, the
rebuilt DEF is compared with the release run's digest::

    build/rxe_1g5/final/rxe_1g5.def: OK

Spare stage
-----------

The stage ran in about 50 s (router at 8 threads), the final stage and GDS
in another 70 s. Its log, from the build of commit 95369d3, which was signed
off::

    spare: 135265 cells in the 1.3 database
    spare: 2 SRAM rows, 8 pin channels
    spare: 62 grid points, 6 of them added where the grid left cells over 28.0 um away
    spare: 62 grid groups and 16 channel groups
    spare: 1058 cells added (... SDFHx1_ASAP7_75t_L 124 TIEHIx1_ASAP7_75t_L 78 TIELOx1_ASAP7_75t_L 78 ...), 124 of them scan flops
    spare: largest group box 8.2 by 4.6 um (g7_4)
    spare: 915 clock leaves
    spare: 124 spare flops on as many leaves, 106 ungated and 18 gated, 3 of them on fab_clk
    spare: 0 router violations
    spare: 0 1.3 cells changed, 0 cells added besides the spares
    spare: setup worst 4.6 ps, total 0 ps; hold worst 14.7 ps

=========================  ========  ================================================
Spares                     Count     Masters
=========================  ========  ================================================
groups                     78        62 on the grid (6 of them from the cover pass),
                                     16 in the SRAM pin channels
inverters                  156       ``INVx1_ASAP7_75t_L``
buffers                    94        ``BUFx2_ASAP7_75t_L``
NAND2, NOR2                140, 140  ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
AOI21, OAI21, AOI22, XOR2  62 each   ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1`` (LVT)
scan flops                 124       ``SDFHx1_ASAP7_75t_L``, 121 on ``core_clk`` and
                                     3 on ``fab_clk`` leaves
tie-low, tie-high          78, 78    ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
cells                      1,058     124.54 um2, 0.8% of 1.3's 126,099 placed cells
=========================  ========  ================================================

The spare check (``make rxe_1g5b-spare-check``) reads the final DEF::

    spare: names pass, every group has its 15 or 8 kinds on their masters
    spare: ties pass, 1554 gate inputs on their group's tie-low net, every output open
    spare: flops pass, 124 spare flops tied low with QN open, on 124 clock leaves (121 core_clk, 3 fab_clk)
    spare: distance pass, worst 29.81 um, remap36006 to group g2_3, 126099 cells checked, 837 of them in SRAM pin channels, every one within 35 um
    spare: 124.54 um2 of spare cells, largest group box 8.15 by 4.59 um (g7_4)

The three groups in the register port's area (``g6_0``, ``g7_0``, ``g8_0``)
each have one flop on a ``fab_clk`` leaf and one on a ``core_clk`` leaf.
The layout's DEF digest is ``ddd48bfa27b3...``, the same in a second build
folder.

Nets that the router changed
----------------------------

``make rxe_1g5b-rerouted`` (``spare/rerouted.py``) compares every 1.3 net's
wiring in the two DEFs. A net is kept when each of its 1.3 wires, vias and
patches is still covered by its new wiring; a wire split where a branch
joins still counts as covered::

    rerouted: clock leaf   kept, with a branch      111
    rerouted: clock leaf   rerouted                 1
    rerouted: clock leaf   rerouted, with a spare   13
    rerouted: clock leaf   unchanged                790
    rerouted: clock trunk  rerouted                 4
    rerouted: clock trunk  unchanged                346
    rerouted: signal       kept, with added pieces  6
    rerouted: signal       rerouted                 471
    rerouted: signal       unchanged                126967
    rerouted: 489 of 128709 1.3 nets have 1.3 wire pieces changed

Of the 124 leaf nets that took a spare flop, 111 kept every wire and gained a
branch. For the other 13 the router's incremental session took part of the
wire off, since the new pin lay outside the net's global route, and routed
that part again. The 471 signal nets, one leaf and four trunk nets without a
new pin were touched by the router's repair of the areas around the new
wires, most of them in a few pieces. Sign-off's own figure, which counts
otherwise, is 684 nets. The DFM report read the trunks again: 336
trunk nets, none with a run of over 10 um below M6, as on 1.3.

Paths
-----

``make rxe_1g5b-paths`` times both layouts as their final stages do (SS,
extracted wires) and compares every setup endpoint under 30 ps. Seven lost
more than 2 ps, and each lost it at its launch register, whose leaf took a
spare flop. The worst endpoint lost 1.5 ps the same way::

    path_compare: 736 endpoints under 30.0 ps in either layout, worst 1.3 6.1 ps, revision B 4.6 ps
    path_compare: 7 endpoints lost more than 2.0 ps
    path_compare:   -3.6 ps    25.3 ->   21.7  sts_valid  from u_core_reset.stable$_DFF_P_/QN  (launch leaf clknet_leaf_157_core_clk took spare_g6_2_flop1)
    path_compare:   -2.8 ps    30.0 ->   27.2  ...g_engine[4]...half_state[15]$_DFF_P_/D  from ...round_state[108]$_DFF_P_/QN  (launch leaf clknet_leaf_60_core_clk took spare_g2_0_flop2)
    path_compare:   -2.2 ps    23.2 ->   21.0  ...g_engine[4]...round_state[116]$_DFF_P_/D  from ...half_state[187]$_DFF_P_/QN  (launch leaf clknet_leaf_58_core_clk took spare_g2_0_flop1)
    path_compare:   -1.5 ps     6.1 ->    4.6  ...g_engine[3]...round_state[87]$_DFF_P_/D  from ...half_state[116]$_DFF_P_/QN  (launch leaf clknet_leaf_235_core_clk took spare_g2_2_flop2)

A flop and its branch add about 3 fF to a leaf. On ``clknet_leaf_157``, a
BUFx4 leaf with ten sinks, its load rose from 7.7 to 10.5 fF, the slew at its
registers from 27.8 to 35.4 ps and their arrival by 3.3 ps, which the
``sts_valid`` path from the core reset synchroniser lost. On larger leaves
the arrival moved by 1.4 to 2 ps. No path failed, so no spare flop was moved
to another leaf. Hold at FF stayed at +14.7 ps.

What failed on the way
----------------------

* The first stage (c237165) found clock leaves by counting sequential sinks,
  and the SRAMs' Liberty views make the macros sequential, so the spare flops
  could take the SRAM tap nets (``clock_sram_*``). Macros no longer count as
  register sinks.
* The spare check on that layout failed the distance rule at one cell:
  ``rebuffer8540`` at (157.00, 2.29) um, east of the south key SRAM, was
  35.05 um from the farthest member of ``g0_0``. Its grid point lay 22.1 um
  inside the SRAM row, beyond the 21 um move, and was dropped. The cover pass
  (plan, "Revision B of the speed grade rxe_1g5b") added six groups, and the
  worst cell is now 29.81 um away.
* The floorplan check's chain item and the scan check both failed revision B
  on its unused spare flops (``22919 of 23031 scan flops in them``), since
  both required every scan flop in a chain. Both now fail only on a flop
  whose output is read outside every chain, the reset synchronisers aside,
  and each is seen failing on a spare flop whose QN drives a spare inverter.
* With the nearest leaf alone, every spare flop took a ``core_clk`` leaf,
  even in the three groups 3 to 9 um from ``fab_clk`` registers, so a fix in
  the register port's domain would have found no spare flop of its clock.
  A spare flop now takes the clock of the registers within 10 um of it, and
  where both clocks are around, a group's second flop takes the one that
  fewer of them have (7ed8d73).
* The first whole sign-off run (-j 4, on the layout of 09efa81, before the
  clock change) failed one item: ``cells_added/max: 980
  (at most 902)``. The goal had left out both tie cells of each group, but
  sign-off's count leaves out only the 78 tie-high cells, whose one pin is
  open. The goal is 980 (95369d3). Its other 28 checks passed.
* The removed-group test at first took the group nearest the logic's centre,
  whose neighbours in the band between the SRAM rows lie closer than the
  grid's 42 um; without it only 7 cells went over 35 um, the worst 35.42 um.
  It now takes the most isolated interior group (``g6_0``, 42 um from its
  nearest), and 787 cells go over, the worst 43.58 um.

Sign-off
--------

``signoff run signoff/rxe_1g5b.toml --record -j 8`` on the build of
95369d3, in 42.8 min::

    PASS  frozen       7 of 7 items passed, 480 s
            note: netlist: frozen.except allows 980 changes
            note: clock_tree: frozen.except allows 124 changes
    PASS  drc          3 of 3 items passed, 1766 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rxe_1g5b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: cells added 980, removed 0, resized 0, moved 0,
nets rerouted 684. Each change it names is a spare cell, the sinks that the
spare flops add to 124 leaves included, so ``spare_*`` is its one exception.
The equivalence and RTL checks pass with the spares in the netlist, and the
bench, coverage, mutants and gate simulation are the grade's, unchanged
(mutants 1 and 97 survive, as at every level). ``make
rxe_1g5b-equivalence`` proved the final netlist equal to the grade's patched
RTL with the grade's synthesis stages as hints (exit 0).

1.3 against revision B
----------------------

1.3's figures are from the release 1.3 run (``runs/24_release_1_3.rst``),
revision B's from the sign-off run above and the own checks on the same
build.

==========================================  ==================  ==================
Figure                                      1.3                 Revision B
==========================================  ==================  ==================
setup at SS (sign-off)                      +11.6 ps            +10.2 ps
hold at FF (sign-off)                       +14.7 ps            +14.7 ps
port-register skew, ``core_clk`` at SS      10.8 ps             10.7 ps
(sign-off, limit 33.3 ps)
insertion and skew, ``core_clk`` at SS      330.9 ps, 54.5 ps   330.8 ps, 54.4 ps
(clock check)
mean port-register arrival, west, east,     300.4, 292.2,       301.1, 292.7,
north (clock check; 1.0: 306.6, 288.9,      110.7 ps            110.9 ps
118.4 ps)
setup at SS, flow's final timing            +6.1 ps             +4.6 ps
SLVT share (check)                          21.9%               21.7%
static IR drop, VDD and VSS                 0.88%               0.88%, 0.88%
power, TT workload (sign-off)               178.0 mW            178.3 mW
without the SRAMs counted twice             132.0 mW            132.3 mW
leakage at TT (sign-off)                    \-                  2.20 mW
DFM report                                  0 of 6 failed       0 of 6 failed
scan chains and lengths                     16, table of 1.3    16, equal to 1.3's
payload, AES-256 workload                   66.13 Gb/s          66.13 Gb/s
die area                                    67,470.8 um2        67,470.8 um2
placed cells                                126,099             127,157
cells (sign-off, buffers and ties aside)    94,354              94,354
==========================================  ==================  ==================

The SLVT share falls because the spares are LVT: the 27,598 SLVT cells of 1.3
are unchanged among 127,157 standard cells. Sign-off's logic-cell count reads
the synthesized netlist, so it does not change. The spares' own leakage was
not separated from the total.

Own checks and their planted inputs
-----------------------------------

``make rxe_1g5b-checks`` and ``make rxe_1g5b-bad-inputs`` on the signed-off
build; every check passed, and every one failed on its planted input:

======================================  ===============================================  ==========================================
Check                                   Revision B                                        Planted input, and how it failed
======================================  ===============================================  ==========================================
flow gate (``check-flow``)              pass: setup +4.6 ps, hold +14.7 ps, 0 router      FF hold of -3.0 ps and an SDC line for a
                                        violations                                        missing port: both fail
DFM report (``check-dfm``)              0 of 6 failed                                     signal wire on a reserved M6 track; wide
                                                                                          stack pads; a 30 um trunk run on M3
chains in the floorplan check           16 whole, 22,919 chained, 124 unused spares       a spare flop's QN driving a spare
                                                                                          inverter: 1 read outside every chain
scan check and shift                    22,919 of 23,043 scan flops in 16 chains;         a broken chain (tracing and shift fail);
                                        every chain shifts                                the loaded spare flop named
chain table                             equal to ``doc/scan_chains_1g5.csv``              (a byte comparison)
X after reset                           pass                                              ``sts_valid`` left unknown
SLVT share                              21.7%                                             every RVT cell SLVT: 79.3%
clock check                             insertion 330.8 ps, skew 54.4 ps, arrivals        40 ps slew limit; 25 ps source latency
                                        within 7.5 ps of 1.0's                            (west and east arrivals fail)
spare check                             pass, worst 29.81 um                              ``g6_0`` removed: 787 cells over 35 um
LEF against 1.0                         701 pins and outline equal                        a pin moved by a track
``lef-tracks`` on revision B's LEF      0 tracks covered on M6 and M7                     an M6 obstruction over a track
pin order                               west and east edges as 1.0's                      two link pins swapped
======================================  ===============================================  ==========================================

CI
--

``make ci`` on a clean clone of e0f20b9 (empty ``HOME``, a read-only copy of
the locked limits beside it, the machine otherwise idle): ``ci: 22 passed, 0
failed`` in 20 min 30 s (15:47:36 to 16:08:06). Revision B's lane starts once
the grade's flow is done, runs the spare stage and its checks in 2.5 min and
ends with its early sign-off run. Each lane's last step ended, in minutes from
the start:

==============  ====================================================  ======
Lane            Steps                                                 End
==============  ====================================================  ======
released        function group, 1.0 flow, early run, equivalence,     14.2
                ECO stage and equivalence, digests
ECO function    unit benches, 1.1 function group                      11.9
derivative      function group, flow, early run, equivalence, digest  14.1
grade           function group, flow, early run, equivalence, digest  16.8
revision B      spare stage, gate, spare check, pin order (15.2),     20.5
                equivalence (15.7), early run
==============  ====================================================  ======

Revision B's DEF digest in the clone was ``ddd48bfa27b3...``, as in the
signed-off build. A second clean clone, of d16e268 after the records and the
spare stage's one distance proc, also passed 22 in 19 min 29 s, revision B's
lane last at 19.5 min.

DRC draws
---------

Sign-off reads 139 of the die's 693 windows a draw. Beside the recorded run's
default draw, seeds 501 and 502 ran on revision B's final layout (DEF
``ddd48bfa27b3...``), at 3 cores each, in 1,664 and 1,654 s, with the grade's
seeds 403 and 404 beside them (``runs/25_drc_rxe_1g5.rst``)::

    signoff run signoff/rxe_1g5b.toml --only drc --seed N -j 3 --out build/signoff_1g5b_drc_N

Each passed with 0 violations. ``scripts/drc_windows.py --def
build/rxe_1g5b/final/rxe_1g5.def`` counted the windows read:

========  ===========  ====================  ===========
Draw      New windows  New with std. cells   Read so far
========  ===========  ====================  ===========
default   139          131                   139
501       88           81                    227
502       53           46                    280
========  ===========  ====================  ===========

Not met: three draws, not twenty. Of the 413 windows never read, 223 lie half
or more under the SRAMs, 29 hold no cell and 161 hold standard cells, some of
them spares. A first start of the four draws stopped when the disk filled (the
release 1.3 build and a CI clone were still kept), and they were run again.

Sign-off memory and the schedule for five levels
------------------------------------------------

``scripts/peak_memory.py`` ran each whole sign-off run of revision B and
summed, every 5 s, the resident and the proportional sets of all its
processes (the two agree within 1%, so little memory is shared):

==========  =========  ==========================================  ===========
Cores (-j)  Time       Peak                                        When
==========  =========  ==========================================  ===========
4           83.2 min   23.6 GB resident                            27.9 min in
8           42.8 min   29.4 GB resident, 29.1 GB proportional      6.2 min in
==========  =========  ==========================================  ===========

The review's estimate for two runs at 4 cores, 45.6 GB, holds: measured, it
is 2 x 23.6 = 47.2 GB, the whole machine, which is how release 1.3's runs were
killed. The layout stages beside them take little: the router's peak in the
grade's flow was 3.6 GB, placement's 1.6 GB.

So ``make signoff`` (and ``make release``) now runs two lanes side by side
for the layouts, hand-off views and own checks, but every sign-off run takes
one lock (``flock build/signoff.lock``) and they run one at a time, at 8
cores. The peak is then one run's 29.4 GB with two lanes' other steps beside
it, well under 40 GB of the 47 GB. Five runs at about 43 min each take about
3.6 h in series; the lanes' layouts and checks run beside them.

==========  ===========================================================  =====================
Lane        Before its sign-off run                                      After
==========  ===========================================================  =====================
rxe         flow to GDS, hand-off views, release LEF                     own checks
rxe_eco1    after rxe's layout: ECO stage, views, comparison with 1.0    own checks
rxe_32g     flow to GDS, views, release LEF                              checks, generated
rxe_1g5     flow to GDS, views, release LEF, 1.0's DEF for frozen        checks, generated,
                                                                         1.0's arrivals
rxe_1g5b    after the grade's layout: spare stage, GDS, LEF              own checks
==========  ===========================================================  =====================

The schedule has not yet run a whole release; release 1.4's run will.

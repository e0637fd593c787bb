Fixed outline
=============

Until now the floorplan stage sized the die from each synthesis. A
resynthesis (an ECO patch, a tool update, a changed synthesis setting) would
have moved the die, every pin and the LEF, which the chip places twice. The
die and the core are now fixed figures of the flow's settings, taken from the
layout of the RTL freeze, and the outline is a goal of the locked limits
(``die_area_um2`` at most 67,500 um2).

Derivation
----------

The freeze layout's floorplan (commit 28d5fc6, rebuilt on this machine with
the same figures as the signed-off layout) gave:

* cells after the scan swap 16,229.9 um2, macros 22,439.8 um2, taps about
  414.4 um2;
* core 322.542 x 201.960 um (5,973 sites by 748 rows), aspect 1.597, with the
  cells and macros filling 60.0% of it at placement start;
* die 326.862 x 206.280 um (67,425.1 um2), a margin of 2.16 um all round.

The core is kept exactly, with its origin at (2.160, 2.160) um, so that the
macro rows, their M4 pin tracks and the row count stay as they were. Only the
die changes, and only in its north and east margins.

The reserved M6 and M7 tracks lie at 0.016 + 0.256 k um from the die origin.
Mirrored about the die's vertical centre line (MY), a reserved M7 track at x
goes to W - x. It lands on a reserved track again exactly when
W - 0.016 = 0.016 + 0.256 m, that is when the width is 0.032 um past a
multiple of 0.256 um. The same holds for the height and the M6 tracks under
MX, and both for R180. The closest such sizes at or above the freeze die are
326.944 um (0.032 + 0.256 x 1,277) and 206.368 um (0.032 + 0.256 x 806),
which give 67,470.8 um2, within the 67,500 um2 goal, with margins of 2.242 um
on the east and 2.248 um on the north side. The next smaller pair
(326.688 x 206.112 um) would have left 1.986 um and 1.992 um there, less than
the 2.16 um of the west and south sides.

The M9 straps, the block's supply pins, are placed symmetric about the die's
vertical centre line: VSS centres at 4.752 + 10.24 k um and VDD centres at
9.872 + 10.24 k um from the west edge, 1.6 um wide. Under MY a VSS strap at x
goes to 326.944 - x, which is again 4.752 + 10.24 k um, and VDD alike, so a
mirrored copy has its straps of each net where an unmirrored one has them.

Settings and checks
-------------------

``flow/settings.tcl`` holds ``die_size {326.944 206.368}`` and ``core_box
{2.160 2.160 324.702 204.120}``. The floorplan stage no longer computes them.
It checks that the core is a whole number of sites and rows on the site grid,
that the south and north macros' pins land on M4 tracks, and that each die
side is 0.032 um past a multiple of 0.256 um, and it prints the utilisation at
placement start and stops outside the plan's band of 56% to 64%. The project's
``check-floorplan`` checks the same die and core figures, the track rule and
the band on the placed database.

Each of these was seen failing on a bad input, on this machine:

* floorplan stage, a die of 327.000 um and a core 177.96 um tall: "core height
  177.96 um is not a whole number of rows; die x size 327.000 um is not
  2 x 0.016 um past a multiple of 0.256 um";
* floorplan stage, a core 164.16 um tall: "the north macros' pins miss the
  M4 tracks";
* floorplan stage, a core 178.2 um tall (660 rows): "utilisation at placement
  start 67.9% is outside the plan's band";
* ``check_floorplan.py`` on the freeze layout (die 326.862 x 206.280 um):
  three failures, the fixed die and both track rules ("off by 0.174 um" and
  "off by 0.168 um").

Results
-------

The flow was run from synthesis to GDS on the fixed outline with the new
clock-trunk rule (see the clock trunk record) at commit b9c051d:

=============================  =========================  =========================
Figure                         Freeze layout (28d5fc6)    Fixed outline (b9c051d)
=============================  =========================  =========================
Die                            326.862 x 206.280 um       326.944 x 206.368 um
Die area                       67,425.1 um2               67,470.8 um2
Core                           322.542 x 201.960 um       322.542 x 201.960 um
Utilisation at start           59.8%                      59.8%
Placement, worst setup         -6.0 ps                    -45.0 ps
After the tree, worst setup    +2.7 ps                    -22.9 ps
Routed, worst setup (SS)       +28.7 ps                   +25.0 ps
Routed, worst hold (FF)        +16.2 ps (after ECO)       +9.3 ps (no ECO round)
=============================  =========================  =========================

The die's 0.082 um and 0.088 um of extra margin moved the pins a little and
the M9 straps by 0.592 um, and placement came out differently: the engines'
half-round paths were 45 ps short at placement against 6 ps before. The
repair after the tree and at global routing recovered them, and the routed
layout met setup by 25.0 ps. Hold at FF was 9.3 ps, above the ECO stage's
5 ps margin, so the ECO round wrote the database unchanged.

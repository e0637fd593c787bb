Power stack pads beside the reserved tracks
===========================================

The power grid joins its M5 straps to the M8 lines with one stack of vias at
every crossing, 10,284 stacks in all. Each stack lands on M6 and M7 in the
middle of a lane, 0.128 um from the reserved tracks on either side. A chip
wire on a reserved track is 0.032 um wide, and the technology asks 0.032 um
of spacing from a shape of wire width and 0.072 um from a wider one.

The DFM report counted every M6 pad as wider than a wire and 0.058 um from a
reserved track. That figure was the check's own. It read each supply wire in
the DEF as if its ends reached half a width past its points, as routed wires
do, but special wires end flush. The M6 pad of a stack is the via's
0.054 x 0.032 um metal under a 0.054 x 0.054 um fill that the grid generator
adds for the minimum area, and the layout database and the GDS both hold
that square.

========  ==================  ================  ===============
Layer     Pad (um)            Nearest track     Spacing needed
========  ==================  ================  ===============
M6        0.054 x 0.054       0.085 um          0.072 um
M7        0.032 x 0.070       0.060 um          0.032 um
========  ==================  ================  ===============

Gaps are from the pad's edge to the edge of a wire on the reserved track.
The M7 pads of 204 stacks, in two M5 strap columns, sit 0.012 and
0.036 um off the lane centre, which is why the nearest M7 gap is below the
0.096 um of a centred pad.

The pads already meet the wide spacing, so the grid is unchanged. Every stack
still joins M5 to M8 with three cuts (V5, V6 and V7), before and after.

Checks
------

The power grid stage now merges each stack's M6 and M7 shapes into one pad,
looks up the spacing for the pad's width, and stops if a pad comes closer to
a reserved track than that, or if a stack misses one of its three vias. The
DFM report reads special wires with flush ends and fails on any shape wider
than a wire within the wide spacing of a reserved track, where it only noted
them before. ``make check-dfm-pads-bad`` grows every M6 and M7 stack pad to
0.108 um across the tracks, 0.058 um from a reserved one, and must fail the
report on both layers.

Results
-------

The flow was run again from the floorplan with the same netlist. The router
finished with no DRC violation, and setup and hold match the previous run
(setup 28.7 ps at SS, hold 4.6 ps at FF). The DFM report passes all six of
its findings.

ECO stage on the routed layout
==============================

The routed layout of rxe met timing at the router's own figures, but with
little hold slack to spare. Hold was 4.6 ps at FF after routing, and sign-off
found 2.9 ps on the path from ``scan_in[3]`` into the context controller. We
now close the last misses on the routed database in a stage of its own,
between routing and the final views, so that every rebuild of the hand-off
goes through it.

Stage
-----

The ECO stage reads the routed database, extracts the wires as the final
stage does and times setup at SS and hold at FF and SS in the functional
mode. A layout with no violation and a hold slack of at least
``eco_hold_margin`` (5 ps) is written unchanged. Any other layout gets one
round of repair:

1. The fillers are removed and an incremental global route is opened.
2. Setup and then hold are repaired on the extracted wires, hold to the
   5 ps margin. ``scan_en`` is left free for the repair, as in routing, so
   that shift paths get hold repair too.
3. Every cell that kept its master is locked, and detailed placement, with
   the usual padding of crowded masters, places only the new and resized
   cells.
4. The wires of every net whose pins changed or whose cells moved are taken
   up, the global route is closed, and the router finishes those nets.
5. Fill and the supply connections are put back.

The stage stops with an error if the router leaves a violation, so that a
dirty layout never reaches the final views. With the router stopped after its
first pass (1,261 violations), the stage ended in that error and wrote no
database. The final stage now reads the
ECO stage's database.

Results
-------

The flow was run from synthesis to GDS with the same RTL and settings as the
previous run. With a hold slack of 4.6 ps at FF, under the 5 ps margin, the
round ran.

=====================  ==============  ==============
Figure                 Before ECO      After ECO
=====================  ==============  ==============
Setup worst, SS        28.7 ps         28.7 ps
Hold worst, FF         4.6 ps          16.2 ps
Hold worst, SS         30.1 ps         40.9 ps
Router violations      0               0
=====================  ==============  ==============

The round added 124 hold buffers (121 BUFx2 and 3 BUFx4, RVT), resized 33
cells and removed none. Hold repair found one end below 0 with ``scan_en``
free and padded the narrow ones to the margin. Four of the new cells landed
up to 5.8 um from where repair put them, since the locked rows nearby had no
free site. The wires of 63 nets were taken up in the stage, besides those
that the repair itself had cut, and the router finished 61 nets with no
violation in about 3 s. The whole stage takes about 20 s.

The clock tree is untouched (insertion 308.7 ps and skew 37.1 ps at SS), and
the DFM report still passes all six of its findings, the clock trunks
included. ``make check-flow`` and ``make check-dfm`` pass. The gate still
reads the router's violations and the 4.6 ps hold from the route stage,
beside the final figures, and the ECO stage enforces its own router
result.

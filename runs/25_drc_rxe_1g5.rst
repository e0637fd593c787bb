DRC draws on the rxe_1g5 layout
===============================

The sign-off deck reads 139 of the die's 693 windows (33 columns by 21 rows
of about 9.9 um, as for ``rxe``) a draw, chosen by the seed. Draws of other
seeds ran on the grade's final layout (DEF ``814fdddc95af...``, the layout of
``runs/23_rxe_1g5_closure.rst`` and of release 1.3), each with its own output
folder, by the rule of the other layouts: go on until three draws in a row
add no window that holds standard cells, or for 20 draws.

.. code-block:: text

    signoff run signoff/rxe_1g5.toml --only drc --seed N -j 3 --out build/signoff_1g5_drc_N

Seeds 401 and 402 ran side by side, beside the working tree's hand-off
builds and then the release 1.3 run, in 3,016 and 3,040 s. Each passed its
three items with 0 violations (markers in the rules that stock blocks break
too are not judged by the deck). The default draw is the recorded sign-off
run's. ``scripts/drc_windows.py --def build/rxe_1g5/final/rxe_1g5.def``
counted the windows over all draws, with each draw's added windows that hold
standard cells (and lie less than half under SRAMs):

========  ===========  ====================  ===========
Draw      New windows  New with std. cells   Read so far
========  ===========  ====================  ===========
default   139          131                   139
401       84           77                    223
402       51           46                    274
403       45           35                    319
404       29           23                    348
========  ===========  ====================  ===========

Seeds 403 and 404 ran later, side by side with revision B's seeds 501 and
502, each at 3 cores, in 1,605 and 1,630 s; both passed with 0 violations. A
first start of all four stopped when the disk filled, and they were run again
from the start.

Not met: five draws, not twenty, and each added windows with standard cells.
The five draws read 348 of the 693 windows; of the 345 never read, 211 lie
half or more under the SRAMs, which have no layout, 38 hold no cell, and 96
hold standard cells. The cores went to the release run, which reads one draw
a level.

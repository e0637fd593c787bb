Engine columns by placement regions
===================================

The plan draws the five AES engines in two columns, three and two, between
the dispatch and the retire, PI checker and writer at the east edge. The
placer left them in one row along the south half of the east part (engine
centres at x 183 to 305 um, y 49 to 61 um), with the retire entries, PI
checker and writer above them. We tried to hold each column to its place
with an inclusive region and a group (``odb::dbRegion_create``,
``dbGroup_create``), judged at placement.

Engines 0 to 2 and the first column's distribution registers went into a
region over the east part from 20% to 50% of its width, and engines 3 and 4
with the second column's registers into 50% to 75%, both at full height.

=========================================  ==============  ==============
Placement, same netlist                    Without         With regions
=========================================  ==============  ==============
worst setup slack                          -6.0 ps         -47.7 ps
total negative slack                       -13 ps          -8,470 ps
cells after repair                         101,731         106,678
SLVT share of the cells                    10.4%           14.0%
design area                                39,723 um2      40,064 um2
HPWL of the nets from the array into       49,332 um       122,976 um
the engines (2,292 and 2,870 nets)
=========================================  ==============  ==============

The regions spread each engine over the height of the die and pulled it away
from the dispatch and the retire, so the distribution nets grew to two and a
half times their length and repair added about 5,000 cells. The placement
without guidance already meets the clock after the tree (+2.7 ps) and after
routing (+28.7 ps), so the regions were not kept. Narrower regions nearer the
band, or guidance for the dispatch and retire as well, were not tried.

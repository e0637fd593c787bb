DRC beyond one draw
===================

The sign-off's drc check streams the layout and runs the flow's KLayout deck
on a draw of windows: the die's 693 windows of about 10 um (33 columns by 21
rows), of which each run reads a fifth, 139. The whole sign-off runs always
read the same default draw. To read more of the die, the drc check was run
alone with four other seeds, each with its own output folder, on the layout
of the clean-checkout sign-off (``runs/11_clean_checkout.rst``):

.. code-block:: text

    signoff run signoff/rxe.toml --only drc --seed N -j 4 --out build/signoff_drc_N

The runs read the GDS built in the working tree at commit 9fcc79c, whose
geometry KLayout's layout comparison finds identical to the clean-checkout
build's (the two files differ only in their time stamps), from the same DEF
to the byte. Seeds 102 and 104 ran at 3 cores, 101 and 103 at 4, beside the
clean-checkout sign-off.

========  ===========  ==========  ========================  =====================================
Seed      Windows      Violations  Markers of stock rules    Wall time of the check
                                   (not judged)
========  ===========  ==========  ========================  =====================================
default   139          0           71,232 in 13 rules        in the whole run (``runs/11``)
101       139          0           71,773 in 14 rules        1,773 s
102       139          0           71,874 in 14 rules        2,138 s
103       139          0           70,892 in 13 rules        1,600 s
104       139          0           71,613 in 15 rules        2,203 s
========  ===========  ==========  ========================  =====================================

Each run passed its three items: no wire, via or pin of the database missing
from the GDS, no cell differing between the GDS and the database, and no
marker of a judged rule. ``scripts/drc_windows.py`` places each window a run
read by the centre of its shapes and counts the distinct ones: each draw read
139 distinct windows, and the five draws together read 339 of the 693
windows (49% of the die). It fails on a run folder with no window, as it did
on an empty folder. No marker was found, so nothing needed fixing and the
clean-checkout sign-off stands as it was.

The markers of the rules that stock ASAP7 blocks break too are counted by
the check and not judged; the draws found them in 13 to 15 of those rules,
depending on the windows drawn. The SRAMs are black boxes with no layout, so
the deck sees only their LEF pins. Half the die's windows have still not been
read by the deck.

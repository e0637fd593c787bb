DRC draws on the 1.1 layout
===========================

Sign-off's drc check streams the layout and runs the flow's KLayout deck on
139 of the die's 693 windows (33 columns by 21 rows of about 10 um), drawn by
the run's seed. On the 1.1 layout (DEF ``99ac543860eb...``, the layout of
``runs/14_eco1.rst`` and of the release run) the check was run alone with
nine further seeds, two at a time at 3 cores each, each with its own output
folder, beside the sign-off and release runs:

.. code-block:: text

    signoff run signoff/rxe_eco1.toml --only drc --seed N -j 3 --out build/signoff_eco1_drc_N

Every draw passed its three items (no wire, via or pin of the database
missing from the GDS, no cell differing, no marker of a judged rule), in
1,682 to 2,088 s. The rules that stock ASAP7 blocks break too gave 68,148 to
72,050 markers a draw in 13 to 15 rules, which the check counts and does not
judge. ``scripts/drc_windows.py`` places each window that a run read by the
centre of its shapes and counts what each draw adds:

========  ========  ===========  ==========
Draw      Windows   New windows  Read so far
========  ========  ===========  ==========
default   139       139          139
201       139       79           218
202       139       69           287
203       139       35           322
204       139       23           345
205       139       22           367
206       139       24           391
207       139       12           403
208       139       17           420
209       139       9            429
========  ========  ===========  ==========

The draws read 429 of the 693 windows (62%), and with the five draws of the
1.0 layout (``runs/12_drc_draws.rst``), whose windows away from the ECO's
cells hold the same shapes, 451. No draw added nothing: the last ones still
added 9 to 17 windows each, so the draws were stopped for the release by
time, before the count settled, and the goal of several draws in a row with no
new window was not reached. The draws favour windows with many shapes: of the
264 windows that none of the ten read, 175 lie half or more under SRAMs,
which are black boxes with only their LEF pins in the GDS, 44 hold no
standard cell (the die's margins and the strip east of the logic), and 45
hold standard cells, 1,512 in all, the most 264 (column 17, row 3), 226
(28, 6) and 146 (20, 0). Of those 45, 14 lie at the edge of an SRAM row and
13 on the die's edge, and 39 of the 44 empty ones lie along the die's edges.
Of the ECO's 496 added cells, 491 lie in windows that were read. The other
five lie in four unread windows: the tap buffers of ``core_rst_n`` and
``scan_mode`` beside their pins on the south edge (windows (0, 0) and
(23, 0)), and two OR4 gates and a NAND2 of the added logic in windows
(17, 19) and (12, 4).

The map below shows the die with north up: ``#`` a window read, ``S`` one
not read that lies half or more under SRAMs, ``.`` one not read that holds
standard cells, and a blank one not read with no cell.

.. code-block:: text

    #SSS##SS#SSS##S###.   #    #  # #
     SSS##SSSSSSSSSS...  ....##      
    #S#S SSSSSSSS#S#############. .. 
     SSS#SSS#SSS#SS##################
     #S##SSS#S#SSSS##################
     SSS.SSS#SSSSSS#############.####
     SSS#S#S#SSSSSS#############.####
     S##.#S##S#SSSS#############.####
    ###S#######S##S##############  #.
    ##########.################...   
    ###############################  
    ###############################.#
    ##S#.SS##SSS.S#S#################
    #SSS.SS##S##SSS##################
    .SSS.SS##SSSSSS#############.####
     SSS.SSSSSS#SSS##################
     SSS.SSSS#SSSSS##################
    .#S#.SSSS#SSSSS#..##############.
    #SSS##S##SSS#SS################# 
    .S#S.SS###S##SSS.##############  
    .SSS#SSS#SSS##S##.. .##..  .#  ##

The list of the unread windows with their places and contents is printed by ``scripts/drc_windows.py --def`` on the run folders above.

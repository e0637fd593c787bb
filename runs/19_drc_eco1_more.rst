DRC draws on the 1.1 layout, seeds 210 to 220
=============================================

The draws of ``runs/16_drc_eco1.rst`` went on beside the derivative's work,
on the same 1.1 layout (DEF ``99ac543860eb...``, rebuilt equal to the release
run's), two or three at a time at 3 cores each, each with its own output
folder:

.. code-block:: text

    signoff run signoff/rxe_eco1.toml --only drc --seed N -j 3 --out build/signoff_eco1_drc_N

The aim was to go on until three draws in a row added no window that holds
standard cells, or for 20 more seeds. Every draw passed its three items with
0 violations, in 1,995 to 2,339 s. ``scripts/drc_windows.py --def`` counted
the windows over all draws since the release, with each draw's added windows
that hold standard cells (and lie less than half under SRAMs):

========  ===========  ====================  ===========
Draw      New windows  New with std. cells   Read so far
========  ===========  ====================  ===========
default   139          124                   139
201-209   290          225                   429
210       11           6                     440
211       6            0                     446
212       6            2                     452
213       3            2                     455
214       8            3                     463
215       6            3                     469
216       7            2                     476
217       10           5                     486
218       4            1                     490
219       3            1                     493
220       9            2                     502
========  ===========  ====================  ===========

Not met: eleven more seeds were drawn, not twenty, before the landing, and no
three in a row added no standard-cell window (only 211 added none). The 21
draws read 502 of the 693 windows. Of the 191 never read, 139 lie half or
more under the SRAMs, which have no layout, 34 hold no cell, and 18 hold
standard cells (211 cells in all):

.. code-block:: text

    unread  0  0  x    0.0 to    9.9 um, y    0.0 to    9.8 um     7 cells,  22% SRAM  standard cells
    unread 17  0  x  168.4 to  178.3 um, y    0.0 to    9.8 um     3 cells,   0% SRAM  standard cells
    unread 18  0  x  178.3 to  188.2 um, y    0.0 to    9.8 um     3 cells,   0% SRAM  standard cells
    unread 23  0  x  227.9 to  237.8 um, y    0.0 to    9.8 um    19 cells,   0% SRAM  standard cells
    unread 24  0  x  237.8 to  247.7 um, y    0.0 to    9.8 um     3 cells,   0% SRAM  standard cells
    unread 27  0  x  267.5 to  277.4 um, y    0.0 to    9.8 um     1 cells,   0% SRAM  standard cells
    unread  0  1  x    0.0 to    9.9 um, y    9.8 to   19.7 um     6 cells,  28% SRAM  standard cells
    unread  0  3  x    0.0 to    9.9 um, y   29.5 to   39.3 um     2 cells,  28% SRAM  standard cells
    unread 32  3  x  317.0 to  326.9 um, y   29.5 to   39.3 um    48 cells,   0% SRAM  standard cells
    unread  4  4  x   39.6 to   49.5 um, y   39.3 to   49.1 um    11 cells,  50% SRAM  standard cells
    unread  4  6  x   39.6 to   49.5 um, y   59.0 to   68.8 um    13 cells,  50% SRAM  standard cells
    unread 28 11  x  277.4 to  287.3 um, y  108.1 to  117.9 um    18 cells,   0% SRAM  standard cells
    unread 28 13  x  277.4 to  287.3 um, y  127.8 to  137.6 um     3 cells,   0% SRAM  standard cells
    unread 28 18  x  277.4 to  287.3 um, y  176.9 to  186.7 um     1 cells,   0% SRAM  standard cells
    unread 17 19  x  168.4 to  178.3 um, y  186.7 to  196.5 um    30 cells,   0% SRAM  standard cells
    unread 21 19  x  208.1 to  218.0 um, y  186.7 to  196.5 um     1 cells,   0% SRAM  standard cells
    unread 22 19  x  218.0 to  227.9 um, y  186.7 to  196.5 um    42 cells,   0% SRAM  standard cells
    unread 18 20  x  178.3 to  188.2 um, y  196.5 to  206.4 um     2 cells,   0% SRAM  standard cells

The map, north at the top, one character a window: ``#`` read, ``S`` under
SRAMs, ``.`` unread with standard cells, blank unread and
empty:

.. code-block:: text

    #SSS##SS#SSS##S###. # #    #  # #
    #SSS##SSSSSS##S##.#  ..####    # 
    #S#S#SSSSSSSS#S#############.### 
     SSS#SSS#SS###S##################
     ####S#####S##S##################
     SSS#SSS#SSS#S###################
     SSS#S###SSSSS###################
    #S####S##S#S#SS#############.####
    ###S######################### ###
    ############################.#   
    ###############################  
    #################################
    ##S##SS##SS##S###################
    #SSS#SS##S##SSS##################
    ##SS.SS##SSSSSS##################
     S#S#S#SSS##S####################
    #S#S.SS#S#S#SSS##################
    .#S##SSSS#SSSSS#################.
    ##SS##S###SS#SS################# 
    .S#S######S##SS################  
    .SS##SSS#SS###S##.. ###..##.#  ##

Seeds 221 and 222
-----------------

Two more draws ran on the same layout beside the 1.2 work, on the same
terms: 0 violations each (1,977 and 2,009 s). 221 read 138 distinct windows
and added 5 (none with standard cells), 222 added 4 (1 with standard cells):
511 of the 693 windows read over 23 draws. Of the 182 never read, 132 lie
under the SRAMs, 17 hold standard cells and 33 none. Still not met: 13 of the
20 seeds, and no three draws in a row without a new standard-cell window (the
last three added 2, 0 and 1).

Seeds 223 and 224
-----------------

Two more draws ran on the same layout beside the speed grade's runs, on the
same terms: 0 violations each (3,230 and 3,273 s, slower beside sign-off and
CI runs). 223 added 1 window (none with standard cells), 224 added 3 (2 with
standard cells): 515 of the 693 windows read over 25 draws. Of the 178 never
read, 130 lie under the SRAMs, 15 hold standard cells and 33 none. Still not
met: 15 of the 20 seeds (210 to 224), and no three draws in a row without a
new standard-cell window (the last three added 1, 0 and 2). No draw ran on
the ``rxe_32g`` layout this time.

DRC draws on the rxe_32g layout
===============================

The sign-off deck reads 128 of the ``rxe_32g`` die's 640 windows (32 columns
by 20 rows of about 9.8 um) a draw, chosen by the seed. Beside the closure
and the release run, draws of other seeds ran on the layout of
``runs/20_rxe_32g_closure.rst`` (DEF ``3ed74ed3b358...``, the release's),
two at a time at 3 cores each, each with its own output folder:

.. code-block:: text

    signoff run signoff/rxe_32g.toml --only drc --seed N -j 3 --out build/signoff_32g_drc_N

The aim was to go on until three draws in a row added no window that holds
standard cells, or for 20 draws. Seeds 301 to 312 ran; every draw passed its
three items with 0 violations, in 1,904 to 2,294 s (markers in the rules
that stock blocks break too are not judged by the deck). The default draw is
the recorded sign-off run's. ``scripts/drc_windows.py --def
build/rxe_32g/final/rxe_32g.def --grid 32 20`` counted the windows over all
draws, with each draw's added windows that hold standard cells (and lie less
than half under SRAMs):

========  ===========  ====================  ===========
Draw      New windows  New with std. cells   Read so far
========  ===========  ====================  ===========
default   128          117                   128
301       74           67                    202
302       42           35                    244
303       35           26                    279
304       24           17                    303
305       15           10                    318
306       17           11                    335
307       5            2                     340
308       13           7                     353
309       10           6                     363
310       9            6                     372
311       4            1                     376
312       7            2                     383
========  ===========  ====================  ===========

Not met: twelve seeds were drawn beside the release run, not twenty, and no
three draws in a row added no standard-cell window (the last three added 6,
1 and 2). The 13 draws read 383 of the 640 windows. Of the 257 never read,
162 lie half or more under the SRAMs, which have no layout, 63 hold no cell,
and 32 hold standard cells (fill and taps aside):

.. code-block:: text

    unread  0  0  x    0.0 to    9.8 um, y    0.0 to    9.9 um     2 cells,  21% SRAM  standard cells
    unread 20  0  x  196.2 to  206.0 um, y    0.0 to    9.9 um     1 cells,   0% SRAM  standard cells
    unread 23  0  x  225.6 to  235.4 um, y    0.0 to    9.9 um    43 cells,   0% SRAM  standard cells
    unread 25  0  x  245.2 to  255.0 um, y    0.0 to    9.9 um     4 cells,   0% SRAM  standard cells
    unread 26  0  x  255.0 to  264.8 um, y    0.0 to    9.9 um     1 cells,   0% SRAM  standard cells
    unread 27  0  x  264.8 to  274.7 um, y    0.0 to    9.9 um    13 cells,   0% SRAM  standard cells
    unread 31  0  x  304.1 to  313.9 um, y    0.0 to    9.9 um     5 cells,   0% SRAM  standard cells
    unread 18  1  x  176.6 to  186.4 um, y    9.9 to   19.7 um    20 cells,   0% SRAM  standard cells
    unread 28  1  x  274.7 to  284.5 um, y    9.9 to   19.7 um     5 cells,   0% SRAM  standard cells
    unread  8  2  x   78.5 to   88.3 um, y   19.7 to   29.6 um     8 cells,  49% SRAM  standard cells
    unread 29  3  x  284.5 to  294.3 um, y   29.6 to   39.5 um    50 cells,   0% SRAM  standard cells
    unread  8  5  x   78.5 to   88.3 um, y   49.4 to   59.2 um     7 cells,  49% SRAM  standard cells
    unread  8  6  x   78.5 to   88.3 um, y   59.2 to   69.1 um    12 cells,  49% SRAM  standard cells
    unread 21  7  x  206.0 to  215.8 um, y   69.1 to   79.0 um   172 cells,   0% SRAM  standard cells
    unread 28  7  x  274.7 to  284.5 um, y   69.1 to   79.0 um    45 cells,   0% SRAM  standard cells
    unread 29  7  x  284.5 to  294.3 um, y   69.1 to   79.0 um     1 cells,   0% SRAM  standard cells
    unread 12  8  x  117.7 to  127.5 um, y   79.0 to   88.8 um    93 cells,  37% SRAM  standard cells
    unread 27  9  x  264.8 to  274.7 um, y   88.8 to   98.7 um     3 cells,   0% SRAM  standard cells
    unread  0 10  x    0.0 to    9.8 um, y   98.7 to  108.6 um    89 cells,   0% SRAM  standard cells
    unread 29 10  x  284.5 to  294.3 um, y   98.7 to  108.6 um     1 cells,   0% SRAM  standard cells
    unread 30 10  x  294.3 to  304.1 um, y   98.7 to  108.6 um    15 cells,   0% SRAM  standard cells
    unread 31 10  x  304.1 to  313.9 um, y   98.7 to  108.6 um    44 cells,   0% SRAM  standard cells
    unread  0 11  x    0.0 to    9.8 um, y  108.6 to  118.4 um    26 cells,  19% SRAM  standard cells
    unread  4 12  x   39.2 to   49.0 um, y  118.4 to  128.3 um    11 cells,  49% SRAM  standard cells
    unread  8 13  x   78.5 to   88.3 um, y  128.3 to  138.2 um    18 cells,  49% SRAM  standard cells
    unread 31 13  x  304.1 to  313.9 um, y  128.3 to  138.2 um   448 cells,   0% SRAM  standard cells
    unread  0 15  x    0.0 to    9.8 um, y  148.1 to  157.9 um     1 cells,  27% SRAM  standard cells
    unread  4 16  x   39.2 to   49.0 um, y  157.9 to  167.8 um     4 cells,  49% SRAM  standard cells
    unread  8 16  x   78.5 to   88.3 um, y  157.9 to  167.8 um     8 cells,  49% SRAM  standard cells
    unread  0 17  x    0.0 to    9.8 um, y  167.8 to  177.7 um     2 cells,  27% SRAM  standard cells
    unread 19 18  x  186.4 to  196.2 um, y  177.7 to  187.5 um   176 cells,   0% SRAM  standard cells
    unread 12 19  x  117.7 to  127.5 um, y  187.5 to  197.4 um    18 cells,  41% SRAM  standard cells

The map, north at the top, one character a window: ``#`` read, ``S`` under
SRAMs, ``.`` unread with standard cells, blank unread and empty:

.. code-block:: text

    #SSS###S#S#S.#######            
    #SSS#SSS##SS#SSS###.##          
    .SSS#SSS #SS#SS#############    
    #S#S.SSS.SS#S#SS################
    .SSS#SSS#SSSSSS#################
    #SSS##S##SSS#SS#################
     SSS#SSS.S#SSSS################.
    #SSS.S########SS################
    .SS###S###S#####################
    .########################### ...
    ###########################.    
    ###S#S#S####.#S#############   #
    #SSS#S#S#SSSSSS######.######..  
     SSS#SSS.S#S#SS##############   
     SSS#SS#.SS##SSS##############  
     SSS SSS#SSS#SSS##############  
    #SS##SS##SSS##SS#############.# 
     SSS#SSS.##S#SSS#############   
    #SSS S#S#SSS#S####.#########.   
    .S###SS##SS##SSS##  . #.#...#  .

Of the 32 unread standard-cell windows, 14 lie in the die's outer columns
and rows, 8 partly under the SRAMs beside the macro channels, and 10 inside
the logic of the east half; the three with the most cells are 31 13 on the
east edge (448 cells), 19 18 (176) and 21 7 (172).

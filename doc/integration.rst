Integration notes
=================

Wivenhoe-RXE is hardened once as the flat level ``rxe`` and placed twice on
the chip, once per port. These notes are for the chip's integration and for
the designers of the link layer, the DMA block and the exchange manager. The
behaviour at the ports is specified in the interface specification, and the
sizes and budgets are derived in the plan.

Views
-----

``make handoff`` builds the views of the routed block under ``build/rxe/handoff``:

==============================  ==================================================================
View                            Contents
==============================  ==================================================================
``rxe.gds``                     layout, merged with the kit's cells
``rxe.lef``                     abstract with pins, obstructions and the free reserved tracks
``rxe_SS.lib`` and the others   timing models of the SS, TT and FF corners, each written in a session of its own
``rxe.v``                       extracted netlist
``rxe_SS.spef`` and others      parasitics for each corner
``rxe.sdc``                     the ``func`` mode constraints of the block's ports
``rxe.def``                     the routed database as DEF
==============================  ==================================================================

The LEF abstract keeps the reserved M6 and M7 tracks free of obstruction, so
the chip's router can take them over the block.

Pins
----

===========================  ======  ====================================================
Interface                    Edge    Neighbour
===========================  ======  ====================================================
``link_*``                   west    link layer, pins in the band between the macro rows
``dma_*``                    east    DMA block
``sts_*``                    east    exchange manager
``ahb_*``                    north   fabric interconnect
``core_clk``                 west    southwest corner, beside the port's SerDes
``core_rst_n``               west    near the corner
``fab_clk``, ``fab_rst_n``   north   fabric
``scan_*``                   south   test controller
===========================  ======  ====================================================

The pin order of the link and DMA edges, with each pin's layer and position,
is generated from the placed database into ``doc/pin_order.csv`` by
``scripts/pin_order.py``. The neighbours place their own boundary registers in
the same order to keep their nets short and uncrossed.

Routing over the block
----------------------

The block routes its signals on M1 to M7. M8 and M9 carry its power grid, and
its supply pins are the M9 straps. Every fourth M6 and M7 track, counted from
the first track above the die origin (the tracks at 0.016 um, 0.272 um,
0.528 um and so on, on the 0.064 um pitch), is left empty for the chip's
routing of the other port over the block. The block must therefore be placed
at an x and y that are multiples of 0.256 um from the chip's track origin, so
that the reserved tracks line up with the chip's.

Link layer
----------

The link layer gives each frame its exchange index and its host address, and
with it the host address of the bytes carried over from the exchange's
previous frame (``link_carry_addr``). The carried bytes are the last bytes of
the exchange's previous frames that did not complete a 16-byte block or the
8-byte PI field. The link layer knows where it told the engine to place them,
so it gives that address again. They must be contiguous in host memory, which
matters only when a frame is shorter than an item and adds its bytes to bytes
carried from before.

Frames of one exchange must arrive in relative-offset order, with no gap and
no overlap in the exchange's byte stream. The first frame of an exchange
starts on a sector boundary.

Clocks and resets
-----------------

``core_clk`` enters at the southwest corner pin and runs at 1.35 GHz. The
block's insertion delay from that pin is at most 380 ps, and its port budgets
count from the mean clock arrival at the port registers, so the neighbours'
clocks should be balanced to the same mean. ``fab_clk`` (500 MHz) is
asynchronous to it and clocks only the AHB-Lite slave.

Each reset is synchronised for assertion and release inside the block. It must
be held low for at least 32 ns with both clocks running. The neighbours must
keep their own ``valid`` and ``ready`` low until their resets end.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. The block's static
IR drop is held within 3% of the supply on each rail, fed at its M9 straps.
The chip's grid adds its own drop above the block, so the chip's budget must
leave room for both.

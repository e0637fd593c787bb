ECO 1 on the 1.0 routed database
================================

ECO 1 adds the PI-error and address-rule error counters and the revision 2
``ID`` to release 1.0 without a new layout. ``eco/eco1.tcl`` reads the 1.0
final database, which the frozen scripts rebuild (DEF identical to release
1.0), adds the logic of ``eco/rxe_eco1_logic.sv`` synthesized alone, and
routes it incrementally (the plan, section "ECO 1", gives the steps). It took
five layout runs, all on the same 1.0 database.

First run: added cells piled in the die centre
----------------------------------------------

The first places were the mean of the 1.0 pins on a cell's nets, and cells
with none took the mean of their added neighbours. The counters have no 1.0
pin of their own, and the reset gate was drawn to the reset ports by the
``scan_mode`` net and its hundreds of loads, so the counters settled between
the status port, the reset and the result registers, around (160, 105) um.
Legalisation packed them there, and the router left 1,594 violations after
five rounds (``an obstruction takes the tracks`` at (157 to 164, 102 to
109) um). The repair round, with only the 1.0 cells held, also put 2,861 hold
buffers on 1.0 shift paths that it had left between 0 and 15 ps in 1.0, and
setup was -317.9 ps.

Fix: every added cell starts at the result registers and moves to the mean of
its nets' centres, one point a net, and the event registers leave their
outputs out of their own mean, so they stay at the status port. Every 1.0 net
is dont-touch in the repair round, except the nets that the ECO changed and
the data nets of the registers on the leaves that gained sinks.

Second run: the counters' carry chain
-------------------------------------

Routing was clean (0 violations in both rounds) and the repair added 99
buffers, but setup missed by 148.6 ps at SS on ``addr_error_count[31]``::

  u_place.addr_error_seen$_SDFF_PP0_/QN   187.5 ps   (14.8 fF of wire to the counters)
  eco1__457_/Y  NOR2x1                    133.1 ps
  ... 16 further gates of the increment ...
  u_regs.addr_error_count[31]$_DFFE_PP_/D  arrival 1121.5 ps, required 972.9 ps

Synthesis had mapped the module alone for 740 ps and merged the event into a
ripple carry that met the clock by 3 ps, without the wire from the status port
to the counters. Fix: the module is synthesized for 450 ps, with the reason in
``eco/rxe_eco1_logic.sdc``.

Third run: setup closed, but the ports moved and the names broke
----------------------------------------------------------------

With the logic synthesized for 450 ps the stage closed at +25.0 ps setup and
+19.2 ps hold, as 1.0, with 487 cells added. Two readings of this layout then
failed.

The comparison of its hand-off models with 1.0's
(``scripts/liberty_compare.py``) showed what the paths inside did not:
``sts_valid`` clock-to-output +82 ps at SS, ``link_ready`` and ``dma_valid``
+72 and +71 ps, and ``scan_mode`` pin capacitance 8.0 to 27.9 fF. The
counters' reset read the QN of the core reset synchroniser's second stage,
which feeds the reset tree and so the gating of every handshake output, and
``scan_mode`` straight at its port, and both gained a long wire to the
counters.

A sign-off run of the logic, timing and layout groups (``build/so_eco1_part``,
stopped once the cause was known) failed ``parasitics`` on 185 nets at every
corner (``no or partial parasitics``: ``clknet_leaf_62_core_clk`` and the
other leaves that gained sinks, among others) and could not run ``power``:
``net u_regs.addr_error_count\[26\]$_DFFE_PP_ not found``. The database holds
the 1.0 register names with their brackets escaped
(``u_regs.cmd_rdata\[64\]``), while the added registers were made with plain
brackets, which the DEF and SPEF readers take for bus bits. The same run
passed structure, placement, crossings, equiv, frozen, grid, rtl, macros,
electrical, slack and corners.

Fourth run: tap buffers
-----------------------

A tap buffer now sits beside the driver of each of the 17 register and port
nets that the added logic reads from afar (beside the pin for a port), so each
1.0 net gains one short load. The event registers' wire to the counters then
came out at +15.1 ps, so the repair round gives the added paths 20 ps of setup
margin, which brought the layout to +23.2 ps. The models' largest change
against 1.0 fell to the ``ahb_haddr`` hold requirements of the integration
notes, and ``scan_mode`` to +0.65 fF.

Fifth run: closed
-----------------

``eco/logic_cells.py`` now escapes the added registers' brackets as the
database writes the 1.0 names, and gives the output nets names without
brackets. The layout is the fourth run's, cell for cell.

==============================================  =================================
Figure                                          ECO stage, then the final stage
==============================================  =================================
1.0 cells in the database                       129,548 (fill aside)
added logic cells                               390, 66 of them scan flops
added tap buffers                               17 BUFx4
added repair cells                              89 (83 BUFx2, 6 BUFx4), all hold
1.0 cells moved, removed or resized             0 (no threshold-voltage swap)
nets routed again (stage's count)               700
router violations                               0
setup worst, SS                                 +23.2 ps (1.0: +25.0 ps)
hold worst, FF                                  +19.2 ps (1.0: +19.2 ps)
core_clk insertion and skew, SS                 319.4 ps, 36.6 ps (1.0: 319.3, 36.7)
==============================================  =================================

The added logic cells by kind: 66 SDFHx1, 107 inverters, 78 AO32 and AO33,
39 OA211, 86 AND, OR, NAND and NOR gates of two to five inputs, 7 AO21, and 7
AOI211, OA21 and OA331 (the ``eco1:`` lines of the stage's log). After round 1
the worst setup was +15.4 ps and five endpoints held less than 15 ps, the
worst +5.9 ps at FF. The repair round brought every path on the nets that it
could buffer to at least 20 ps of setup and 15 ps of hold. The worst setup,
+23.2 ps at SS, is now a counter's, the 1.0 worst (+25.0 ps) being unchanged.

Slack before and after at the pins whose load or driver the ECO changed, from
the stage's ``slack.csv`` (each the worst of the SS and FF corners, extracted
wires, functional mode):

=============================================================  =====  ===============  ==============
Pins                                                           Count  Setup, ps        Hold, ps
=============================================================  =====  ===============  ==============
result registers ``cmd_rdata[127:64]``, D                      64     184.9 -> 72.6    25.8 -> 37.5
read-data registers ``ahb_hrdata[1:0]``, D                     2      197.9 -> 173.4   41.7 -> 40.3
status port nets, inside the port buffers                      6      123.0 -> 87.3    23.7 -> 34.3
``ahb_haddr[11:2]``, inside the port buffers                   10     155.0 -> 158.7   23.3 -> 23.6
state, request, ready, ``cmd_op`` and reset register outputs   10     106.8 -> 72.6    20.9 -> 22.3
1.0 registers on the 15 leaves that gained sinks, D            15     82.9 -> 80.4     22.4 -> 29.0
new counter registers, D                                       64     23.2             39.8
new event registers, D                                         2      158.0            35.5
=============================================================  =====  ===============  ==============

The new flops sit on 15 ungated ``core_clk`` leaves, at most six a leaf. The
scan chains as traced after the stage (and by ``check-scan`` on the netlist):

=====  ============  =====  =====  ==============================================
Chain  Clock         1.0    1.1    Added
=====  ============  =====  =====  ==============================================
4      ``core_clk``  1494   1526   32 counter flops, ahead of an intake flop
5      ``core_clk``  1493   1525   32 counter flops, ahead of an intake flop
14     ``core_clk``  1494   1496   the 2 event flops, ahead of a writer flop
=====  ============  =====  =====  ==============================================

Every other chain keeps its 1.0 length, and every chain its inversion. The
ECO's DFM report (``runs/dfm_eco1.txt``) passes all six items, among them
49,318 padded cells with their free sites and 336 trunk nets with no run over
10 um below M6, the longest 0.3 um, as in 1.0.

.. image:: rxe_eco1_placed.png
   :width: 100%

Checks on this layout
---------------------

* ``make eco1-equivalence``: the ECO netlist equals the patched RTL (the
  equivalence checker without synthesis hints and with a 3,000 s budget,
  47 s). With the patched synthesis' stages as hints it gave no answer in
  14 minutes, and without hints at the 1.0 budget of 1,800 s none in
  12 minutes, on the third run's netlist; at 3,000 s the same netlist was
  proved in 40 to 47 s three times.
* ``eco1-check-floorplan``, ``eco1-check-dfm``, ``eco1-check-flow`` and
  ``eco1-checks`` (scan shift of all 16 chains, X after reset, SLVT 16.3%,
  clock insertion 319.4 ps and skew 36.6 ps at SS) pass, and every own check
  failed on its planted bad input (``make eco1-bad-inputs``), the moved-pin
  LEF among them.
* ``make eco1-compare``: the 1.1 LEF's 701 pins and the outline equal 1.0's,
  and the timing models' changes against 1.0 are those of the integration
  notes (the largest, the hold requirement of ``ahb_haddr[9:6]``, +74.4 ps
  at SS and still negative).
* ``signoff run signoff/rxe_eco1.toml -j 8 --record`` on this build: SIGNOFF
  PASS, 29 checks passed (antenna, rebuilt, levels, faults and record not
  applicable, the last since it wrote the first ``rxe_eco1`` rows of
  ``runs/signoff.csv``), 46 minutes.

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 518 s       ports, pins, pin_order, outline, placement: 0 changes
    PASS  gatesim      24 of 24 items passed, 1086 s
    PASS  slack        36 of 36 items passed, 1413 s    setup/func/SS 0.032263 ns,
                                                        u_place.addr_error_seen$_SDFF_PP0_/QN to u_regs.addr_error_count[24]$_DFFE_PP_/D
    PASS  drc          3 of 3 items passed, 1867 s
    PASS  goals        5 of 5 items passed, 0 s         cells_added 496 (at most 600), cells_moved 0, cells_removed 0
    SIGNOFF PASS rxe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counted 496 cells added, none removed, resized or moved, and 783
nets routed again (every net whose wires differ from 1.0's; the stage counts
700, the nets that it took up). Setup is +32.3 ps at SS, on a counter, and hold
+17.8 ps at FF, as in 1.0; power 163.9 mW at TT (1.0: 163.7 mW), IR drop
0.83%, 120,878 placed cells.

Fill cells are taken out before the added cells are placed and put back by
the same fill step, whose cell names follow from their row and site. The
``frozen`` check found no 1.0 cell removed, so it needs no ``except``.

Design review
=============

The plan was reviewed against the requirements alone, before any design work,
by reviewers who had no part in it. They worked concrete cases through it and
reported only the faults they could show. A second review worked through the
plan again, and the changes that its findings brought were reviewed in the
same way. Each row gives the failing case, its severity, the fix now in the
plan or the interface specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 2,048-byte frames of one exchange: 2048 mod 520 = 488,
       so frame 0 ends 8 bytes into block 30 of sector 3, and frame 1 reaches
       sector 4 with no request for its tweak. A 2,080-byte frame ends at the
       sector end and would store T times alpha^32 as valid.
     - critical
     - A frame that starts inside a sector's data asks for E_K2(DUN + 1)
       first. At frame end the tweak is stored valid only if the next block's
       tweak is known. Requests carry exchange and tag, and late results are
       dropped.
     - bench ``back2back``
   * - R2
     - Leftover bytes placed at an address taken from the next frame, outside
       the buffer when host pages are not contiguous.
     - critical
     - Superseded by C1: the link layer gives the carried bytes' address in
       ``link_carry_addr``. The record keeps bits 6:0 of it, and a frame whose
       carry address disagrees is reported (``sts_err`` bit 3).
     - bench ``carry``
   * - R3
     - Frame A's context is written back, its blocks are in flight, and a
       core reset pulses. Frame B of the same exchange, accepted right after
       release, would continue from A's advanced context.
     - critical
     - After release the controller clears every record's valid bit
       (256 cycles) with ``link_ready`` low. Frames of an invalid exchange are
       consumed, not placed, and counted with their exchange index.
     - bench ``core_reset``
   * - R4
     - Exchanges 0 and 4 share bank 0. A read-modify-write of exchange 4 by the
       PI checker delays the context read of exchange 0's next frame past the
       5-cycle bound.
     - critical
     - The intake's frame-start read has priority at its bank. Updates wait
       in the pending-write buffer and are forwarded. The realigner hands its
       end-of-frame state straight to the next frame of the same exchange.
     - bench ``back2back`` (turnaround assertion with bank conflicts and
       firmware context writes)
   * - R5
     - Output budgets with the full insertion delay added: ``link_ready`` at
       317 ps against 300 ps.
     - accepted in part
     - Port budgets count from the mean clock arrival at the port registers.
       The link boundary registers sit at the west end of the band behind the
       pins, and every port register stays within 37.0 ps (5% of the
       period) of the mean.
     - sign-off timing (port budgets and port-register skew), both modes
   * - R6
     - ``dma_ready`` low for 50 cycles with ``sts_ready`` high: a sector's
       status would be accepted while its last bytes are still held.
     - major
     - A status word goes out only after the beat with its sector's last
       byte has been accepted.
     - bench ``backpressure``
   * - R7
     - A command crossing the clocks when one side is reset: a read waits
       forever, a fabric reset half-zeroes a key write, or a core reset clears
       read data that then returns as OKAY.
     - major
     - The core reset is also synchronised into the fabric domain, where it
       ends commands with ERROR. The crossing's payload registers have no
       reset and change only with a new command or response.
     - bench ``min_reset``
   * - R8
     - A registered ``link_ready`` hands over a word in the first cycle of a
       reset, and the word is then discarded.
     - major
     - The handshake outputs are gated by the domain's reset after their
       boundary registers. With C3 the gate uses the synchronised reset.
     - bench ``core_reset`` (assertion that no handshake completes in reset)
   * - R9
     - A frame starting on a sector boundary brings 66 items in 65 words, so
       one item a word falls behind.
     - major
     - The realigner has a block lane and a PI lane.
     - bench ``midsector``
   * - R10
     - The sizing rule picks seven engines from the plan's own estimates, but
       the floorplan was drawn for six.
     - major
     - N is set at first synthesis: five, the fewest engines that carry the
       AES-256 throughput (four come nearest 80,000 cells but fall short).
       The floorplan is drawn for that N; as built the engines form one
       cluster fed by two column stages (plan, Floorplan).
     - first synthesis run record (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 2,048-byte frames into 4 KiB pages. 4096 = 7 x 520 + 456 leaves
       8 bytes carried into frame 3, which arrives on the next scatter-list
       page at 0x58000. The low address bits match, so the merged block would
       be written at 0x57FF8, outside the buffer, with a clean status.
     - critical
     - New port ``link_carry_addr`` with ``link_sop``: the carried bytes are
       placed there, and the rest of the frame at ``link_addr``. The
       contiguity rule is dropped.
     - bench ``carry``
   * - C2
     - The PI checker and the intake both read exchange X's record, then both
       write it back whole, so one of them loses the other's field (a false
       guard error, or decryption at the wrong position).
     - critical
     - Updates carry field masks and are merged by one read-merge-write per
       record that nothing interleaves. Pending fields are forwarded to reads.
     - bench ``back2back``, ``mixed``
   * - C3
     - An asynchronously asserted reset drops ``link_ready`` inside the link
       layer's setup window and resets some registers a cycle before others.
     - major
     - Each reset is synchronised for assertion as well as release, and the
       port gating and all synchronous resets use the synchroniser's output.
     - bench ``core_reset``, ``min_reset``; sign-off timing of the reset paths
   * - C4
     - An AES-256 exchange at byte 496 of sector n gets a 32-byte frame that
       ends 8 bytes into sector n+1 before E_K2(n+1) returns. The next frame
       starts inside the data and asks only for E_K2(n+2).
     - major
     - The tweak is stored valid at frame end only if the next block's tweak is
       known, so invalid always means block 0 of a sector, and the next frame
       asks for that sector's tweak first.
     - bench ``midsector``
   * - C5
     - A key write in wait states when ``fab_rst_n`` is asserted: an idle
       slave would answer OKAY and the write would be lost.
     - major
     - A transfer caught by the fabric reset waits with ``ahb_hreadyout``
       low and ends with the two-cycle ERROR response when the reset ends.
       Holding the bus for every reset would break AHB-Lite (see D3).
     - bench ``fab_reset``
   * - C6
     - Sectors that were never written carry all-ones PI and would report
       guard and tag errors on a valid read.
     - major
     - A received application tag of 0xFFFF suppresses the guard,
       application tag and reference tag errors of that sector (T10 Type 1).
     - bench ``pi_errors``

Review of the changes
---------------------

The fixes for C1 to C6 changed the architecture, so the plan and the interface
specification were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Back-to-back 2,048-byte frames with guard checking: if the intake
       supplied the guard CRC at frame start, it would read it long before the
       previous frame retires and writes it, so every split sector would
       report a false guard error.
     - critical
     - The PI checker alone reads the CRC and the address-error flag, when
       the frame header reaches it, and writes them back at frame end. Retire
       is in order, so the previous write-back is already pending and is
       forwarded.
     - bench ``back2back``
   * - D2
     - Frame Z of an AES-256 exchange starts at offset 480, is 56 bytes long
       and completes block 0 of the next sector at its last word, about 30
       cycles before that sector's tweak returns. Holding Z until then delays
       the next frame's context by about 27 cycles, and closing Z would drop
       the tweak and leave the block undispatched.
     - major
     - An in-order item queue sits between the realigner's merge and a tweak
       stage that attaches each block's tweak. The merge goes on with the
       next frame while a block waits, tweak requests bypass the queue, and a
       result is kept until its block takes it. The tweak word is written
       back when the frame end passes the tweak stage.
     - unit testbench of the front half (the Y, Z, A sequence, second word
       at k+6), bench ``back2back``, ``midsector``
   * - D3
     - The fabric reset ends at edge r and an access to ``ID`` is sampled at
       r+1, inside the two-cycle ERROR, so it ends with a one-cycle ERROR. An
       IDLE with ``ahb_hsel`` high across the reset also gets an ERROR.
     - major
     - A flag that follows the bus in every cycle, in reset too, marks a
       transfer in its data phase. Only such a transfer waits in reset and
       gets the two-cycle ERROR after it. Otherwise the slave is idle at once.
     - bench ``fab_reset``, unit testbench of the register port
   * - D4
     - At power-up both flip-flops of a reset synchroniser can start at 1, so
       the handshake outputs are live for two edges while the reset port is
       low.
     - major
     - The interface specification requires the neighbours to keep ``valid``
       and ``ready`` low until their own resets end, which covers the two
       edges. The synchronous assertion (C3) stays.
     - bench ``min_reset`` (random start)
   * - D5
     - With the assertion synchronised, ``link_ready`` stays high at the first
       one or two edges after ``core_rst_n`` falls.
     - minor
     - The interface specification states the second or third edge.
     - bench ``core_reset``
   * - D6
     - ``STATUS.READY`` needs the clear-done level in the fabric domain, a
       third crossing.
     - minor
     - It crosses through a two-flop synchroniser, and the plan lists it.
     - sign-off crossings
   * - D7
     - The plan zeroes whole records after a core reset, while the interface
       specification cleared only the valid bit.
     - minor
     - The interface specification now zeroes whole records.
     - bench ``core_reset``
   * - D8
     - The status word that carries the address-rule bit was given two
       different ways.
     - minor
     - Bit 3 goes with the first sector whose PI field is completed by the
       offending frame or a later one.
     - bench ``carry``
   * - D9
     - A short frame on another page adds its bytes to carried ones, so the
       carried bytes are no longer contiguous and part of them land outside
       the buffer.
     - minor
     - A frame that completes no item and adds to carried bytes is checked
       against the carried bytes' end address, and reported with bit 3.
     - bench ``carry``

Review of ECO 1
---------------

ECO 1 adds the error counters and the revision 2 ``ID`` as an ECO on the 1.0
routed database. Its plan was reviewed against the requirements and the 1.0
documents and RTL (E1 to E5). A second reviewer, given only the requirements,
the plan's ECO section and the change to the interface specification, worked
ordinary traffic, limits, errors and resets, and the ECO rules through it (F1
to F6). The counter tests of the bench run inside the ``registers`` run:
``error_counts``, ``address_counts``, ``status_stalls``, ``counter_window``
and ``counter_resets``. Gate simulation is sign-off's run of every bench run
on the ECO netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The nearest leaf to the status pins is a gated clock enabled only on a
       buffer load, so an errored status accepted with no new one arriving is
       missed, or a captured one is counted in every cycle. Leaves beside the
       register port include ``fab_clk`` ones.
     - high
     - Every new flop is on an ungated ``core_clk`` leaf, found by tracing
       from the ``core_clk`` port through buffers and inverters only.
     - ``make eco1-equivalence``; sign-off equiv, rtl, crossings and gate
       simulation; ``status_stalls`` (held and back-to-back errored
       statuses)
   * - E2
     - The 1.0 ECO stage resizes and legalises cells, so a padded 1.0 flop
       upsized in place moves or loses its padding. The new result gates add
       a stage to the ``READ_CONTEXT`` result path, and new sinks move the
       arrival on their leaves.
     - medium
     - 1.0 cells locked and dont-touch, 1.0 nets held but those changed;
       repair by new buffers only; slack read before and after at every
       changed pin and on every leaf that gained sinks; the stage stops when
       a 1.0 cell moved.
     - ``eco1:`` lines of the stage (0 moved, removed or resized); sign-off
       frozen (placement kept); the ECO's DFM report; sign-off slack at SS and
       FF; the run record's slack table
   * - E3
     - 64 counter flops join the chain that holds the register port, so the
       chip's 1.0 patterns miscompare, and an odd number can flip a chain's
       inversion.
     - medium
     - Two events into chain 14 and 32 counters each into chains 4 and 5;
       the chain table is issued again with 1.1.
     - ``eco1-checks`` scan shift of all 16 chains; the chain table of the
       integration notes from that build
   * - E4
     - The core side takes a command two or three core edges after the fabric
       side asks, which the ports do not show, so a one-edge rule for a
       status meeting ``READ_COUNTERS`` fails at random.
     - low
     - The specification gives a window between the ``COMMAND`` write's
       address phase and its OKAY.
     - ``counter_window``, which checks both bounds
   * - E5
     - A four-pin result gate is legalised into the free site beside its 1.0
       result flop, whose padding is then gone.
     - low
     - The padding rule is set by master for every cell before the added
       cells are legalised, with the 1.0 cells locked.
     - the ECO's DFM report: 49,318 padded cells, none without its free sites
   * - F1
     - The plan's logic covered only the counters, so ``ID`` would still read
       revision 1, and bit 0 must go from 1 to 0, which an added OR term
       cannot do.
     - major
     - ``ID`` bit 0 is masked by a new AND with the decode of address 0, and
       bit 1 gains an OR term, both in front of the read-data registers.
     - ``registers`` and ``fab_reset`` (``ID`` reads revision 2);
       ``make eco1-equivalence``
   * - F2
     - The plan reissued only the timing models, netlist, parasitics and chain
       table, so a chip that kept the 1.0 GDS and DFM report would fail LVS
       on the added cells.
     - major
     - The 1.1 hand-off reissues the routed database, DEF, GDS, netlist,
       parasitics, models, LEF, port constraints, DFM report, pin order and
       chain table.
     - ``make eco1-handoff``; sign-off drc and lvs on the ECO's GDS
   * - F3
     - If the event gates took ``sts_ready`` or the status outputs from the
       port nets, the pins' capacitance and antenna areas would change, and
       the 1.0 LEF and Liberty would be wrong.
     - minor
     - Every new tap is inside its port buffer, so no port net gains a load.
     - ``make eco1-compare``: the 1.1 LEF's pins and outline equal 1.0's, and
       the models' pin capacitances are compared
   * - F4
     - The window said every status accepted before the command counts, while
       a core reset in between clears the counters.
     - minor
     - The window counts from the end of the last core reset.
     - ``counter_resets``
   * - F5
     - The result gives no window for ``RDATA0`` and ``RDATA1``, nor the
       word at which a dropped frame counts.
     - minor
     - A dropped frame counts when the engine takes its first word from the
       link queue. A frame whose first word is accepted after the OKAY is
       never counted, an earlier one once the queue has drained, and
       ``RDATA1`` names the last frame counted.
     - ``core_reset`` reads the count after the link is idle; the
       ``registers`` run holds a dropped frame's first word in the link queue
       across the command in 14 rounds and checks ``RDATA0`` and ``RDATA1``
       against both bounds
   * - F6
     - The wrap from 0xFFFFFFFF cannot be reached from the ports in a
       simulation of any length.
     - minor
     - A unit testbench forces the counters to 0xFFFFFFFE and counts through
       the wrap.
     - ``make eco1-unit``

Review of the derivative rxe_32g
--------------------------------

The plan's section on the derivative was reviewed against the requirements,
the earlier sections and the 1.0 documents and RTL (D1 to D5). The first
full pass of the derivative is recorded in ``runs/17_rxe_32g_first_pass.rst``;
D6 was found when the integration notes' orientation table was drawn for the
derivative's outline, before its release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A flow script reworked for the derivative moves one 1.0 pin by a
       track. ``make`` rebuilds 1.0 with it, the ECO starts from that
       database and its frozen table compares against it, so both levels
       sign off while the 1.1 LEF no longer matches the one the chip placed.
     - serious
     - The released 1.0 LEF, which 1.1 shares, is committed in
       ``release/`` and compared with the rebuilt one by sign-off's
       ``rebuilt`` check at ``rxe`` and ``rxe_eco1``. CI compares the
       rebuilt 1.0 and 1.1 DEFs with the release runs' digests. The
       derivative's settings live in its own file.
     - sign-off ``rebuilt`` at both levels; ``make release-digests`` in CI,
       and ``release-digests-bad`` (a pin moved by one track fails it)
   * - D2
     - The context crossings fit the M6 tracks over the macro rows only
       while the read registers and bank muxes sit in the band. One group
       east of it adds 384 crossings, two groups overrun the tracks.
     - serious
     - The floorplan check counts the signals that cross the rows' east end
       against the free M6 tracks over the rows. The band was to be held by
       a placement region, but the placer treats a region as a fence and
       pushed the muxes out, which raised the crossings from 1,438 to
       2,280; the record group, read by four units through four muxes,
       crosses with 512 bits either way. No region is used.
     - ``check-floorplan`` (1,438 of 1,969 tracks at the first placement,
       1,541 with ``rxe``'s pin order);
       ``check-floorplan-group-bad`` (the tweak macros' read data loads
       moved east: 2,287, fails);
       detailed routing with no violation
   * - D3
     - In ECO 1 the event path from the status port to the counters came out
       of a 740 ps synthesis as a 15-gate carry chain and missed by
       148.6 ps. The derivative synthesizes the same RTL whole at 740 ps.
     - serious
     - The path's slack is read at the first placement, and the ECO's
       tighter constraint is carried over if it is short. It was not short
       (+225.4 ps into the event registers, +177.9 ps from them to the
       counters, +99.0 ps on the increment), so none is.
     - the first placement in ``runs/17_rxe_32g_first_pass.rst``; sign-off
       setup at SS
   * - D4
     - The plan's 1.0 figures were not 1.0's: 59.6 Gb/s for five engines
       where a slot frees every 14 cycles (61.7 Gb/s), and the synthesized
       count given as the count after repair.
     - minor
     - The plan gives 61.7 and 37.0 Gb/s of AES-256 ciphertext, and keeps
       synthesized and placed counts apart (72,265 and 94,441 for the
       derivative).
     - the first synthesis record of the derivative; sign-off's bench
       payload figure
   * - D5
     - A third flow with its bench, early run and equivalence adds 60% to
       70% to CI, about 40 to 50 minutes on 8 cores.
     - minor
     - CI runs the released levels and the derivative side by side, on 8
       and 7 cores, and the measured time is recorded.
     - the clean-clone CI run in ``runs/17_rxe_32g_first_pass.rst``
       (27 minutes 18 seconds, 13 passed)
   * - D6
     - The first-pass die, 313.632 x 197.664 um, keeps the reserved tracks in
       a mirrored copy, but both sides are multiples of the 0.048 um pin
       pitch: mirrored, every pin on a mirrored edge lies 0.024 um off the
       chip's tracks, outside its 0.024 um width (``rxe``: 0.008 um).
     - serious
     - The die is one reserved step wider and one lower, 313.888 x
       197.408 um (61,964.0 um2, same core): 0.008 um on both axes. The
       floorplan stage stops on a side that misses by more than 0.008 um.
     - the floorplan stage (stopped on the first-pass die, both sides
       0.024 um off); sign-off of the new layout in
       ``runs/20_rxe_32g_closure.rst``


Review of the speed grade rxe_1g5
---------------------------------

The plan's section on the speed grade was reviewed against the requirements
and the whole plan, working the grade's budgets, limits and mode changes
through (S1 to S6). The runs that cover them are recorded in
``runs/23_rxe_1g5_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - SLVT cannot carry the engines: the 28% limit leaves about 14,000 more
       SLVT cells over 1.0's 19,700, against about 40,000 cells of round
       logic in five engines, and 1.0's worst path is probably SLVT already,
       so a swap gains nothing where 40 ps are missing.
     - serious
     - The round-stage split is the planned remedy for the engines, and
       SLVT goes to the paths still failing after it; the first step is the
       1.0 layout (as 1.1) re-timed at 666.7 ps, by group, with the VT of
       each failing path's cells. The re-timed layout had round stage two
       at -46.4 ps with 44% SLVT on its failing paths; the grade's own
       synthesis and repairs at the new period left one path 2.1 ps short
       (round stage one +6.8 ps), so the split was not moved, and an ECO
       swap of cells to SLVT on the paths under 5 ps closed it (25 cells on
       the first layout, 22 on the final one).
     - the re-timed 1.1 table and the first placement's in the record;
       sign-off setup at SS; ``check-slvt`` on the grade's layout
   * - S2
     - A drop-in needs more from the chip than its clock: port budgets count
       from the mean arrival at the port registers, which the chip balances
       its neighbours to; a tree arriving 31 ps later takes 31 ps from the
       DMA outputs' budget and the link inputs' hold, and restitched chains
       change the test program.
     - serious
     - The mean port-register arrival of each edge is held within 10 ps of
       1.0's by the project's clock check, which writes 1.0's figures and
       fails on a shifted arrival; the integration notes issue a new chain
       table and say the patterns are new.
     - ``check-clock`` on the grade's layout with
       ``speedgrade/port_arrivals_1.0.csv`` (after the ECO round's clock
       mending, which the same bound shaped); ``check-clock-arrival-bad``
       (core_clk shifted by 25 ps fails on the west and east edges);
       sign-off's port-register skew
   * - S3
     - The start-utilisation gate contradicts the outline rule: in 1.0's
       fixed core, 59.8% leaves 130 um2 before 60%, less than the ECO 1
       logic and growth; 65% admits netlists past the sign-off's fit.
     - serious
     - Stated in the plan and the README as an exception to the outline
       rule (the outline is the chip's), gated at 64%.
     - the first synthesis (94,491 cells) and floorplan (60.2% at placement
       start) in the record; ``check-floorplan`` (band 56% to 64%)
   * - S4
     - No remedy for tight stages with fixed latency: the realigner's merge
       and select, the CRC step and the context forwarding compare can fail
       at 666.7 ps, and the one-cycle realign and five-cycle turnaround
       forbid a register there.
     - serious
     - Restructuring without added latency (controls a cycle early,
       look-ahead CRC) is allowed with its report, and SLVT is shared with
       every failing group. The re-timed 1.1 layout had no failing path in
       the realigner or the CRC step and six in context forwarding
       (-7.2 ps); the grade's first layout had none in any of the three, so
       no such change was made.
     - the re-timed table by group; sign-off setup at SS; the locked bench
       passing with the name patch
   * - S5
     - The locked 1.1 bench instantiates ``rxe``, so gate simulation of the
       ``rxe_1g5`` netlist fails to elaborate.
     - minor
     - ``speedgrade/tb.patch`` changes only the DUT's name and the period
       from which the payload figure is computed.
     - sign-off's function group and gate simulation of the grade
   * - S6
     - The power estimate was below frequency scaling (163.7 mW x 1.5 / 1.35
       = 181.9 mW before netlist growth and SLVT).
     - minor
     - Restated as about 185 to 190 mW, IR drop about 0.95%.
     - sign-off power and IR of the grade

Review of revision B of the speed grade rxe_1g5b
------------------------------------------------

The plan's section on revision B (``rxe_1g5b``, release 1.4) was reviewed
against the requirements and the whole plan, and read against the grade's
settings, ECO stage, floorplan script, scan scripts and run records (B1 to
B5). The runs that cover them are recorded in
``runs/26_rxe_1g5b_spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The grade's ECO round would add and resize 1.3 cells. It takes the
       root-buffer swap on every run and so never ends clean, its 15 ps hold
       margin lies above 1.3's 14.7 ps at FF and adds hold buffers on 1.3
       nets, and its 5 ps SLVT swap turns the cells of the +6.1 ps path SLVT
       once the spares cost a picosecond or two. Its rewire step also
       rebuilds the whole wire of each leaf net that gains a flop.
     - serious
     - Revision B has a spare stage of its own that places, ties, connects
       the flops' clock pins, routes the new nets and fills. It runs no
       timing repair, VT swap or clock mending and takes none of the grade's
       ECO settings. A leaf net keeps its wires and gains a branch. The
       configuration's own goals hold cells moved, resized and removed at 0
       and cells added at the spare count.
     - sign-off's ``frozen`` check (netlist, placement, clock tree) and the
       goals in ``signoff/rxe_1g5b.toml``; the count of rerouted 1.3 nets in
       ``runs/26_rxe_1g5b_spares.rst``
   * - B2
     - The distance rule fails in the SRAM pin channels. They hold the
       macros' hold and repair buffers beside pins from y = 0.05 to
       83.6 um, and with no group allowed there a buffer at (43, 20) um is
       67 um from the nearest site in the band. The SRAM interface, whose
       timing rests on typical-only views, is the likeliest place for a fix.
     - serious
     - Each channel gets a small group (two buffers, two inverters, a NAND2,
       a NOR2 and a tie pair) at a quarter and at three quarters of the row
       height, counting as complete for the cells of its channel.
     - the spare check's distance rule on revision B
       (``make rxe_1g5b-spare-check``)
   * - B3
     - A 30 um square grid can neither meet 35 um nor show a missing group.
       The centre of a square is 30 um from its four points, and a 10 um
       box puts the far members 40 um away. With one group removed, a cell
       at its point is still 30 um from the neighbours' points, so the check
       passes or fails by box offsets.
     - medium
     - A staggered grid, rows 21 um apart, groups 42 um apart along a row,
       alternate rows shifted by 21 um (one group per 882 um2). The worst
       case is about 31 um, a removed group leaves its point 42 um from each
       neighbour, and distance is measured to a group's farthest member.
       Where the grid meets the SRAM rows and the core's edges, a cover pass
       adds a group at any cell left over 28 um from every point (six on
       revision B).
     - ``make rxe_1g5b-spare-check`` on revision B (passes) and
       ``make rxe_1g5b-spare-check-bad`` on the layout with one interior
       group removed (fails)
   * - B4
     - Plain spare flops break full scan at the first fix that uses one. A
       plain flop used for a register stage is a functional register in no
       chain, and the chain script counts only scan masters, so it still
       passes.
     - medium
     - The spare flops are the design's scan master with D, scan enable and
       scan input tied low, padded. A fix that uses one stitches it into a
       chain of its clock and issues a new chain table. The scan check fails
       on any flop with a loaded output in no chain, the reset synchronisers
       aside.
     - the scan check on revision B; ``make rxe_1g5b-scan-bad`` (a spare
       flop's output loaded outside every chain, fails)
   * - B5
     - Two sign-off lanes at 4 cores can fill the machine's memory. By the
       project's own figures they take 2 x (12 + 4 x 2.7) = 45.6 GB of
       47 GB with no swap, and the two-lane default has not yet run a whole
       release.
     - medium
     - Lanes and cores are scheduled from measured peak memory with room
       kept, and release 1.4 is made in one ``make release`` at its
       defaults.
     - the peak memory of sign-off runs and the lane schedule in
       ``runs/26_rxe_1g5b_spares.rst``; the release 1.4 record

The review found the following sound. About 100 um2 for 55 groups with
padding is 0.7% of the 126,099 placed cells, the SLVT share falls from 21.9%
to about 21.7%, and the spares leak about 2 uW at TT. The 1.3 LEF's M6 and
M7 obstructions already lie between the reserved bands, and the floorplan's
routing blockages stay in the database. Sign-off needs no entry for tied
spares, since a tie-driven data pin is a constant and not an unconstrained
endpoint. A flop and its branch add about 3 fF to a leaf net, a picosecond
or two against the grade's skew (54.5 of 60 ps) and its edge arrivals. The
west and north edges arrive 6.2 ps and 7.7 ps before 1.0's, and the added
load moves them toward 1.0's. CI with revision B's lane should take about 27
to 29 minutes.

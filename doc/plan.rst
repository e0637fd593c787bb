Wivenhoe-RXE design plan
========================

Wivenhoe-RXE is the receive crypto engine of one 64GFC port of a
self-encrypting host bus adapter. It takes the port's frames from the link
layer on a 128-bit stream, merges each frame with the ciphertext that its
exchange's previous frame left unfinished, cuts the payload into 16-byte
blocks around the 8-byte protection information (PI) field of every 520-byte
sector, decrypts the blocks with XTS-AES-128 or XTS-AES-256, checks the T10
guard CRC and tags on the plaintext, and writes the plaintext into host memory
through a 128-bit write stream. The chip holds two copies, one per port, so
the block is hardened once as the flat level ``rxe`` and placed twice.

The block runs at 1.35 GHz (740 ps) at the slow corner (SS, 0.63 V, 100 C)
on ASAP7, with 14 SRAM macros and about 80,000 cells. The ports, registers
and their behaviour are specified in the interface specification
(``doc/interface.rst``). This plan explains how the engine meets it.

Data flow
---------

A frame passes these units in order:

=============================  ==========================  ==============================================================
Unit                           Module                      Job
=============================  ==========================  ==============================================================
Intake and context pipeline    ``rxe_intake``              link registers, frame parse, context controller of the 12 context SRAMs, forwarding
Realigner with tweak update    ``rxe_realign``             residual merge, 16-byte blocks, PI fields, tweak times alpha, tweak requests
Engine array                   ``rxe_engine_array``        dispatch, key SRAMs, key and block distribution, in-order retire
AES round engines              ``rxe_aes_engine`` x N      two-stage iterative round, two blocks in flight, key schedule on the fly
PI checker                     ``rxe_pi_check``            CRC-16 T10-DIF over 16 bytes a cycle, tag checks, status
Placement writer               ``rxe_place``               16-byte aligned beats with byte strobes, status after data
Register port                  ``rxe_ahb``, ``rxe_regs``   AHB-Lite slave, command crossing, key and context writes, counters
=============================  ==========================  ==============================================================

The intake holds a frame's first word while it reads the exchange's three
context words (tweak, residual and context record) from bank ``xid[1:0]`` at
word ``xid[9:2]``. The realigner then merges the residual bytes with each
input word in one cycle. One word can complete a sector's last block and carry
the sector's whole PI field, so the realigner has a block lane and a PI lane
and emits up to one 16-byte block and one 8-byte PI field a cycle. A frame
that starts on a sector boundary needs this every 65 words, since two sectors
bring 66 items in 65 words.

Every block carries its tweak, and the realigner multiplies the tweak by alpha
for the next block. Blocks go to the engine array, and every item (frame
header, block, PI field, frame end) goes into an in-order descriptor queue.
The retire stage takes the engines' results in dispatch order and joins them
to the queue, so the PI checker and the writer see each frame's bytes in their
original order. A frame header carries the 64-bit addresses once, and the
writer counts the address up from there.

XTS decryption is P = D_K1(C xor T) xor T with T = E_K2(DUN) times alpha^j
for block ``j`` of the data unit (IEEE Std 1619-2018, section 5.3). The engine
array whitens the block with T before and after the engine. The engines also
encrypt, and a tweak request (E_K2 of a DUN) is dispatched like a data block.
Its result goes straight back to the realigner, out of order, with the
request's tag and exchange.

Tweak requests
~~~~~~~~~~~~~~

A block can only be dispatched once its tweak is known, so the tweak of each
data unit is asked for early:

* A stream owes the request for the next data unit's tweak, E_K2(DUN + 1),
  from the first block of each sector, and from its header when it starts in
  a sector's data after block 0 without continuing the realigner's stream.
  The request falls due at the stream's second block at sector block 4 or
  later, or at its first block at block 16 or later. A frame that brings at
  most one block then takes no tag beyond its header request, while a long
  stream still asks 15 blocks or more ahead of the sector's end. A sector
  takes at least 78 cycles to dispatch at full engine load, against a tweak
  latency of about 35 cycles.
* The realigner makes a due request once the request register and a tag are
  free, and at the latest in the cycle that queues the sector's last block,
  so that block does not wait for it while a tag is free.
* A frame that starts with an invalid tweak asks for E_K2 of the next block's
  sector first, except where its data unit has begun and its tweak is still
  on its way to the record (see below).

The merge does not wait for tweaks. It writes its items into an in-order queue
of 16 entries behind a head register, and a tweak stage behind the queue
attaches each block's tweak and drives the dispatch stream. At most 8 blocks
and PI fields wait in the queue, so a long frame stops the link as soon as the
engines fall behind, and the other places take the headers and frame ends of
short frames, whose first blocks may wait a tweak latency at the tweak stage.
A queued block carries the source of its tweak instead of the value. The
source is the previous block of the same data unit times alpha, the tweak of
the context record, or the result of a request times alpha^j for block j,
which the tweak stage computes at one multiplication a cycle. Requests bypass
the queue and carry their exchange and one of eight tags. A result is kept
under its tag until its block takes it, even after the asking frame has
ended, and is discarded when no queued block needs it.

The tweak of the exchange's next block is known only when the frame end
reaches the tweak stage. The tweak stage then writes it and the record's tweak
valid bit through the pending-write buffer, after the merge's own end-of-frame
update has marked the tweak invalid. The bit is set only when the next block's
data unit has begun, with a block already dispatched or bytes of its first
block carried. When a frame ends inside block 0, its frame end waits for the
requested result. At a sector boundary or in the PI field the next data unit
has not begun, and the bit stays clear, so that the unit's first frame asks
for its tweak with the tweak key in force at that time. A frame end that a
later frame end of the same exchange overtakes writes its valid bit clear,
and the later frame's writeback follows.

A frame of the exchange whose context is read or held while that writeback is
on its way takes the writeback as it is offered. A header whose record stops
inside a begun data unit with its tweak not valid, while a frame end of the
exchange is still queued or its writeback is at the controller, does not ask
for the unit's tweak again, because a tweak key written since the unit began
would change it. It takes that frame end's tweak instead, also where the
stream asked for the unit's tweak itself, so that a data unit takes one tag.
The header is queued at once, marked to inherit. If the frame end has passed
the tweak stage, the header takes the tweak from the waiting writeback, and
if the frame end is at the tweak stage, its running tweak. Otherwise every
frame end of the exchange that passes the tweak stage writes its tweak into
the queue entry of each such header of the exchange, and a header read from
its entry in the cycle that its frame end passes takes the tweak on its way
to the head. The entries hold the tweaks, so any number of exchanges can have
such headers queued and none of them waits. A frame handed over straight
after by the realigner asks for nothing.
A tweak key write to the slot of the realigner's current stream ends that
stream, and the exchange's next frame then starts from its record.
A new exchange pays one tweak latency before its first block.

Context memories
----------------

==============  ====================  =====  =======================================  ============================
Group           Macro                 Count  Word                                     Written by
==============  ====================  =====  =======================================  ============================
Tweak           ``fakeram_256x128``   4      tweak of the exchange's next block       intake at frame end
Residual        ``fakeram_256x128``   4      up to 15 ciphertext or 7 PI bytes        intake at frame end
Context record  ``fakeram_256x128``   4      record fields (interface specification)  intake, PI checker, firmware
Tweak key       ``fakeram7_256x256``  1      K2 of each key slot                      firmware
Data key        ``fakeram7_256x256``  1      last round keys of K1                    firmware
==============  ====================  =====  =======================================  ============================

The 1,024 exchanges are spread over four banks by ``xid[1:0]``, so
back-to-back frames of different exchanges rarely meet on one bank. Each bank
registers its record macro's read data, which four units read. Only the
intake's frame reads take the tweak and residual macros, at most one a cycle,
and each read's data is used in the cycle after it is registered, so the
controller registers the tweak and residual read data once, behind one bank
mux beside the macros, and sends the selected 256 bits on to the intake. The
residual count follows from the sector offset (offset mod 16 in the data
part, offset minus 512 in the PI field), so it is not stored.

The macros have no write mask, so a record update is a read followed later by
a write of the merged word. Two units update different fields of the same
record: the intake (offset, DUN, tweak valid, carry address) at the end of a
frame, and the PI checker (guard CRC, address error) when the frame retires,
which can be hundreds of cycles later. If each read the word and wrote it back
whole, the later write would undo the earlier one's fields. We therefore send
every update with a field mask into a pending-write buffer, keyed by exchange.
The controller merges an exchange's pending masks in arrival order into one
read-merge-write of that record, which nothing else can interleave. The
buffer forwards its fields to every later read of the same exchange, so no
read returns a stale field.

The buffer has four entries, and the drain starts a read-merge-write in every
cycle in which an entry waits and its bank is free, so up to three are under
way. The record is read, merged with the entry three cycles later as the read
data arrives, and written in that cycle. A frame-start read of the same bank
in that cycle wins, and the entry is then read again. An update that reaches
an entry after its merge leaves the entry to be written once more. An entry
leaves the buffer two cycles after its write, when every read that reached the
macro before the write has taken its fields.

The guard CRC and the address-error flag belong to the PI checker alone. It
reads them when a frame header reaches it and writes them back at the frame's
end. Retire is in order, so the previous frame's write-back is already in the
pending buffer when the next frame's header asks, and the intake never
supplies these two fields. A CRC read by the intake at frame start would be
stale for most frames, since every 2,048-byte frame boundary splits a
sector.

The realigner checks the carry address rule (interface specification, Link
stream) and hands the result to the PI checker with the frame's header and
frame end. At the header of a frame that carries bytes it compares
``link_carry_addr[6:0]`` with the carried bytes' address kept for the
exchange. At the end of a frame that completes no item it compares
``link_addr[6:0]`` with the carried bytes' address plus their count. The PI
checker adds either error to the exchange's address-error flag, which is
reported once, in the status of the next sector whose PI field is completed,
and then cleared.

The intake keeps two frame contexts. It finds the first words in its
four-word queue and starts each one's context read as soon as a context place
is free, up to a read a cycle, so reads go on while the realigner holds
earlier contexts. A first word goes to the realigner once its context has
arrived, at the earliest as its read ends. A waiting context takes the
writeback of every frame of its exchange that ends meanwhile, and then that
frame's tweak writeback. With reads a cycle apart, the writeback that a read
needs can be replaced before the read ends, so the controller forwards the
residual from the writeback registers or from the writeback before them, as
it forwards the pending record fields. The realigner queues a frame end with
the frame's last word when the queue has room for both, so a one-word frame
takes two cycles.

The intake's frame-start read has priority over everything else at its bank.
The realigner also hands its end-of-frame state straight to a following frame
of the same exchange. A frame therefore sees its exchange's updated context
whatever else the bank is doing. When its first word is offered in the cycle
after the previous frame's last word was accepted (edge ``k``), its second
word is accepted at edge ``k+6`` or earlier unless the engine is
backpressured, which is the turnaround of the interface specification (Link
stream). Back-to-back frames of one exchange are normal traffic, so this bound
is part of the specification.

The bound also holds for long runs of one-word frames, which the link could
otherwise offer two in every five cycles. The intake takes frame starts at
least five cycles apart, as the rule allows, since a frame's first word may
wait until edge ``k+5``. After a one-word frame the next frame's first word is
then taken at ``k+5`` and its second at ``k+6``, and frames shorter than five
words come no faster than one in five cycles. At that rate the rest keeps up:

* A frame that begins a data unit of an exchange without a valid tweak asks
  for one E_K2 computation, which five engines finish about once in 2.8
  cycles and three once in 4.7. Eight tags cover the tweak latency of about
  36 cycles at AES-256.
* A frame end waits at the tweak stage for its tweak when its frame ended
  inside block 0, about 38 cycles after its header asked for it, and the
  queue's 17 places take the frames that the intake lets in meanwhile (see
  below). A one-word frame
  that queues no block or PI field takes one place: its frame end goes into
  its header's entry when that entry waits behind another, and the tweak stage
  passes the header and then the end from that entry. A frame that completes
  a block takes three places.
* Each frame brings up to two record updates (its end-of-frame fields and,
  later, the tweak valid bit), and the pending-write buffer drains one about
  every two cycles of its bank (see Context memories).

Two stages do not keep up with the shortest frames by themselves. The PI
checker reads a frame's PI context for its header and writes it for its frame
end, about eight cycles for a one-word frame (a read of about five cycles and
a write of two), against frame starts five cycles apart. A frame end that
waits for its requested tweak holds the items behind it at the tweak stage for
about 38 cycles, and one-word frames that complete a block take three places
each meanwhile. A long enough chain of one-word frames would therefore fill
the engine array's retire queue (18 items with five engines, 12 with three)
or the realigner's queue, and the next frame's second word would come late
although fewer than 8 blocks are outstanding.

The intake therefore counts the frames in flight, from a frame's first word
taken from the link until the engine array takes its frame end or the frame
is dropped. While four or more are in flight, it holds a one-word frame at
the link, and it takes any frame start only in the cycle after the link first
offers it, once it can see whether that word is also the frame's last. Three
frames ahead of a one-word frame take at most six of the realigner's 17
places, besides its eight blocks and PI fields, so the one-word frame and the
header of the frame behind it find room whatever the engines, the PI checker
or the tweak stage wait for. A one-word frame has no second word for the
turnaround to bind. The frame behind it, once the one-word frame is taken at
``k``, has its first word taken at ``k+5`` at the latest and its second at
``k+6``, and after a longer frame its first word comes at ``k+2``. The cost
falls on chains of one-word frames, which then go at the rate of the slowest
stage (``runs/33_one_word_hold.rst``).

After a core reset the controller writes zero into all 1,024 records, four
banks at once in 256 cycles, with ``link_ready`` low. Frames of exchanges set
up before the reset are then dropped and counted until firmware sets them up
again.

AES engines
-----------

Each engine is one AES round in two register stages, after "An Efficient
Hardware Implementation of AES Rijndael Block Cipher Algorithm" (Ahn and
Shin, section III). Stage one holds the inverse affine map (decryption),
ShiftRows or InvShiftRows and the first half of the GF(2^8) inversion. Stage
two holds the second half of the inversion, the affine map (encryption),
MixColumns or InvMixColumns and AddRoundKey. The S-box and the inverse S-box
share one inversion per byte, as in "AES hardware implementation for smart
cards" (Okada, Torii and Hasebe, section 3.1). The inversion is computed in a
composite field, which splits naturally into two halves at the stage
register.

Two blocks alternate between the stages, so an engine finishes two blocks
every 2 Nr cycles. A slot takes its next block in the cycle of its block's
last round, because the result leaves through an output register of its own
and the round register is free at once. A slot therefore turns over every
2 Nr cycles, and a block's latency is 2 Nr + 1 cycles (29 for AES-256).

The key schedule runs beside the data on four forward S-boxes per engine. It
runs backward from the last round keys for decryption and forward from K2 for
tweak encryption, one round key per block every two cycles. Firmware writes
K1 already expanded to its last round keys (round keys 13 and 14 for
AES-256, round key 10 for AES-128), so the engines store no expanded key.

Throughput
~~~~~~~~~~

N engines give N / Nr blocks a cycle, so N engines decrypt N blocks every
14 cycles on AES-256. The block must carry the link's 51.2 Gb/s of payload
on a sustained stream of 2,048-byte AES-256 frames. Of that payload, 512/520
is ciphertext (50.4 Gb/s). One tweak encryption per 512-byte data unit and
about one more per frame add about 4%, so the engines must give 52.4 Gb/s.
The rate for shorter frames is not specified.

=====  =================  =================  ================================
N      AES-256 (blocks)   AES-128 (blocks)   AES-256 ciphertext at 1.35 GHz
=====  =================  =================  ================================
4      0.286              0.400              49.4 Gb/s (short of 52.4 Gb/s)
5      0.357              0.500              61.7 Gb/s
6      0.429              0.600              74.1 Gb/s
7      0.500              0.700              86.4 Gb/s
=====  =================  =================  ================================

N is the top-level parameter ``ENGINES`` (3 to 7). It is set after the first
synthesis to bring the synthesized cell count nearest 80,000. The RTL feeds
the engines from two column stages of ceil(N/2) and floor(N/2) engines (three
and two for N = 5); where the engines lie on the die is the placer's choice
(see Floorplan).

Clocks, resets and modes
------------------------

=============  ========  ========================  ===============================================
Clock          Period    Uncertainty (setup/hold)  Sinks
=============  ========  ========================  ===============================================
``core_clk``   740 ps    22 ps / 8 ps              everything but the AHB-Lite slave
``fab_clk``    2.0 ns    60 ps / 8 ps              the AHB-Lite slave and its half of the crossing
=============  ========  ========================  ===============================================

The two clocks are asynchronous. The only paths between them are the command
crossing of the register port (two-flop synchronisers on the request and
acknowledge levels, with the payload held in registers that change only with
a new command or response), the core side's ready level behind
``STATUS.READY`` (a two-flop synchroniser) and the core reset, synchronised
into the fabric domain. They are bounded
by one core period with a maximum delay, and have no hold check.

In the ``func`` mode both clocks run at their periods with ``scan_en`` and
``scan_mode`` low. In the ``shift`` mode both run at 4.0 ns (250 MHz) with
both high.

Each reset port is synchronised by two flip-flops in each domain it resets,
for assertion as well as release. The logic and the handshake outputs of a
domain then enter reset in the same cycle. An asynchronously asserted reset
would drop ``link_ready`` inside the link layer's setup window, and would
reset some of the block's registers one cycle before others. The synchronous
assertion costs two cycles of latency, which the minimum reset length of
32 ns covers with margin (two ``fab_clk`` cycles for the synchroniser, two for
the command handshake in each direction and two more to settle). Every
other flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has
an asynchronous one. In ``scan_mode`` each synchroniser passes its port
straight through.

Timing budgets
--------------

The slow corner sets every limit, with 5% on-chip variation on cells and nets
and hold also checked at the fast corner. The SRAM views are typical only
(218 ps clock to output, 50 ps setup), so they get a 10% derate, and every
figure that rests on them is an estimate. A read is one cycle: the address
register feeds the macro directly and the read data goes straight into a
register. That leaves 740 - 22 - 240 = 478 ps for the read data's wire and
the register's setup, and about 400 ps for the address path into the macro.

Hold is repaired to 15 ps at FF in the ECO stage on the routed database, in
both modes. The sign-off run reads the block's worst hold about 3.4 ps below
the flow's own extraction (9.3 ps in the flow against 5.9 ps at sign-off on
the layout of commit b9c051d), and a block timed flat inside the chip loses a
few more picoseconds of hold than timed alone, so the block keeps that margin
itself.

The tightest logic stages are one half round with its part of the inversion,
the realigner's merge and byte select, the 128-bit CRC step and the context
forwarding compare. Long paths are cut in the RTL until the placed design
meets timing at the slow corner within about 5% of the period (37 ps), with
scan, clock gates, variation and uncertainty in.

Port budgets count from the mean clock arrival at the port registers, so the
clock's insertion delay does not eat into them. Each port register must stay
within 5% of the period (37.0 ps) of that mean.

===========================  =========  ==========  ======================================
Interface                    Input      Output      Note
===========================  =========  ==========  ======================================
Link (west)                  300 ps     300 ps      boundary registers behind the pins
Placement and status (east)  300 ps     370 ps      ready inputs as from a core-clocked neighbour
AHB-Lite (north)             1.0 ns     0.9 ns      against ``fab_clk``
Scan (south)                 1.0 ns     1.0 ns      25% of the 4.0 ns shift period
===========================  =========  ==========  ======================================

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

Floorplan
---------

The outline is fixed at the RTL freeze, so that a resynthesis moves neither
the die nor a pin nor the LEF that the chip has placed. The die is
326.944 x 206.368 um (67,470.8 um2) and the core the box from (2.160, 2.160)
to (324.702, 204.120) um, 322.542 x 201.960 um (5,973 sites by 748 rows).
Both are fixed figures of the flow's settings, derived as follows:

* The plan's estimate was 80,000 cells of about 0.14 um2 each (11,200 um2)
  and 22,440 um2 of macros (twelve 16.72 x 84 um and two 33.25 x 84 um),
  which gives a core of 56,000 um2 at 60%. The frozen RTL with five engines
  synthesizes to 93,352 cells, 16,230 um2 after the scan swap, and with the
  macros and taps they fill 60% of a core of 322.5 x 202.0 um (aspect 1.597,
  the core that the freeze layout was drawn on).
* The core's south and north edges put the macros' pins on the M4 tracks, and
  its width and height are whole sites and rows.
* Each side of the die is 0.032 um past a multiple of 0.256 um, which keeps
  the reserved M6 and M7 tracks on themselves in every legal orientation (see
  the integration notes), with margins of 2.16 um on the west and south sides
  and 2.24 um on the east and north sides.

The floorplan stage checks each of these rules and prints the utilisation at
placement start, and it stops when that leaves the band of 56% to 64%. It
prints 60.0% for the frozen netlist, because it counts the taps by an estimate
(414.4 um2) before they are placed. ``check-floorplan`` reads the scan stage's
DEF, which holds the 9,152 placed taps (266.9 um2), and prints 59.8%. Both
count the cells after the scan swap and the macros, and 59.8% is the figure
of the layout.

The macros are 84 um tall, so two rows of them leave a band of about 34 um,
and no stack of them can repeat across the height. They sit in two rows in the
west half, flush with the south and north core edges. Each row holds three
back-to-back pairs of 256x128 macros, whose pins face 5 um channels, and at
its east end one 256x256 macro, mirrored so that its pins face the logic. A
row is then about 154 um long. The south row holds banks 0 and 1 of each
context group and the tweak-key macro, and the north row banks 2 and 3 and
the data-key macro.

The logic fills the east part at full height, placed by the timing-driven
placer without regions. As built (the routed layout of commit 9fcc79c,
``runs/10_signoff_record.rst``, which the clean-checkout build reproduces,
``runs/11_clean_checkout.rst``), it lies in data-flow order: the intake and
the realigner along the band between the macro rows and east of it, the
register port and the AHB-Lite slave next to the data-key macro, the engine
array's dispatch and in-order queue in the middle of the north half and its
fan-out stage beside the tweak-key macro, the PI checker and the writer
against the east edge in the north, and the five engines as one cluster
filling the south-east quarter, with the engine array's column stages between
them. The plan had put the engines in two columns, one for each column stage.
A region for each column made placement worse (-6 to -47.7 ps of setup slack,
``runs/04_engine_columns.rst``), so the engines are left where the placer puts
them. The band holds the SRAM read registers and bank muxes, and at its west
end the link boundary registers right behind the link pins. About 1,200
context signals and 274 link signals cross the rows on M6, against about 1,970
free M6 tracks over the rows (2 x 84 um / 0.064 um x 3/4).

The key and block distribution has three register stages between the key
macros and the engines. Each macro's read data enters the fan-out stage
(``send_key``, ``send_block``, 384 flip-flops), which picks the data key or the
tweak key. That stage feeds two column stages (``g_column[0]`` for engines 0
to 2, ``g_column[1]`` for engines 3 and 4, 384 flip-flops each), and each
column stage feeds its engines' input registers. Measured on the routed
layout of the sign-off record by ``make distribution``
(``scripts/distribution.py``: median cell positions, Manhattan distance) and
timed by ``scripts/distribution_slack.tcl`` in OpenSTA in the functional mode
with the block's constraints on the hand-off parasitics (the sign-off run's
own reports list only the five worst paths of each group, and none of these
is among them):

===========================  ===============  ================  ==================
Hop                          Distance         Worst setup, SS   Worst hold, FF
===========================  ===============  ================  ==================
Key macros to fan-out stage  28 and 118 um    +157.9 ps         +191.2 ps
Fan-out to column stages     46 and 60 um     +394.2 ps         +24.4 ps
Column stages to engines     21 to 88 um      +62.6 ps          +21.6 ps
===========================  ===============  ================  ==================

The macros' pins are on their east edges at x = 155.7 um, at y = 44.2 um
(tweak key, south row) and 162.1 um (data key, north row); the fan-out
stage's median is at (169.5, 57.9) um, the column stages' at (226.4, 54.7)
and (209.4, 52.2) um, and the engines' at x = 202 to 297 um, y = 25 to 88 um.
The worst of the three hops is the last, whose 62.6 ps of setup slack at SS
is still over twice the design's worst (26.9 ps in the same session). The
longest wire, 118 um from the data-key macro in the north row down to the
fan-out stage beside the tweak-key macro, starts at a macro's output and has
157.9 ps to spare; the column stages sit inside the engine cluster, so each
engine's input is at most 88 um from its column stage.

Link pins are on the west edge, placement and status pins on the east edge,
AHB-Lite pins on the north edge above the AHB logic, and scan pins on the
south edge. ``core_clk`` enters at the southwest corner and ``core_rst_n``
on the west edge near it.

Routing and power
-----------------

Signals route on M1 to M7, and M8 and M9 carry power only. Every fourth M6 and
M7 track, the first at 0.016 um from the die origin and then one every 0.256
um, is kept empty for the chip's routing of the other port over the block,
with routing blockages from the floorplan on. The power grid is M1 and M2
rails, M5 straps across logic and macros (which also meet the macros' M4
rails), and M8 and M9 straps. The M5 to M8 via stacks use only M6 and M7
tracks that are not reserved. The block's supply pins are its M9 straps,
1.6 um wide on a 10.24 um pitch for each net, placed symmetric about the die's
vertical centre line so that a mirrored copy has each net's straps where an
unmirrored one has them.

Static IR drop must stay within 3% of the supply on each rail. The macros are
taken at 3 mW per 256x128 and 5 mW per 256x256 (46 mW in all, estimates).

Clock tree
----------

``core_clk`` enters at the southwest corner. Its trunk runs north over the
south macro row on M7 to the band, east along the band on M6 with LVT or SLVT
buffers, and then as a balanced tree on M6 and M7 down to the cluster drivers.
The trunk is every clock net from the root to the cluster drivers, that is
every clock net that drives no register or macro clock pin directly, whether
it feeds buffers, clock gates or both. Only the cluster drivers' nets, which
drive registers and macros, use M1 to M5, and no trunk net runs more than
10 um below M6. The insertion delay from the pin must stay within 380 ps and
the skew within 60 ps. The SRAM clock pins are hung on the register tree after
it is built, so that the tree builder does not put them on a macro tree of
their own. ``fab_clk`` enters on the north edge and drives only the AHB-Lite
logic beside it.

Two thirds of the registers sit behind one of 82 clock gates. The tree builder
balances every branch to the latest gated one, so a weak gate at the root of a
branch delays the whole tree. The clock-tree stage therefore sizes every gate
up to an SLVT ``ICGx4`` before it builds the tree, and builds the tree from
SLVT buffers. Each SRAM gets an SLVT ``BUFx12f`` of its own, tapped from the
leaf level where its arrival meets the registers' median. We take the
insertion delay as the latest late arrival (with the 5% variation in) and the
skew as the spread of the late arrivals. The routed tree of the fixed outline
gives 319.3 ps and 36.7 ps at SS, and 215.6 ps and 26.8 ps at FF, with 336
trunk nets held to M6 and M7, 38 of them into clock gates, and no trunk run
longer than 0.3 um below M6 (clock trunk record, ``runs/09_clock_trunks.rst``).
Measured from the earliest early arrival (242.8 ps) to the latest late one,
the spread is 76.5 ps, because the variation alone separates a pin's early
and late arrivals by about 10% of its insertion delay.

Design for manufacturing
------------------------

The yield review's rules are applied to the installed kit at build time, in
scripts, and only tighten it:

* one site of placement padding on each side of every cell master with five
  or more signal pins, which also binds the cells that repair adds;
* the reserved M6 and M7 tracks;
* clock trunks on M6 and M7, every clock net that drives no register or macro
  clock pin directly.

The DFM report is written from the routed database and shows that no block
wire or via is on a reserved track, that every listed cell is still padded
after repair, and that no clock trunk net, by the rule above, has a run below
M6 longer than 10 um.

Test
----

Scan is full scan with 16 chains, each inside one clock domain. The flops are
swapped for scan flops after the floorplan and stitched by location after
global placement. Every gated register bank uses ``rxe_clock_gate``, an ICG
cell whose test enable is ``scan_en``. The reset synchronisers' flip-flops are
outside the chains.

Verification
------------

The reference model and the self-checking top-level testbench are written from
the interface specification. The model is checked against known-answer
vectors from FIPS 197 (Appendix C) and IEEE Std 1619-2018 (Annex B). The
testbench's runs cover the design review's findings (see
``doc/design_review.rst``), and one of them is a sustained AES-256 workload
that measures the throughput and gives the activity for power.

Risks
-----

* The key and block fan-out from the dispatch to N engines spread across the
  east part. The distribution is pipelined with a fan-out stage next to the
  key macros and a register stage for each column of engines; as built, its
  worst hop has 62.6 ps of setup slack at SS (see Floorplan).
* The realigner's 128-bit merge and select in front of the engines.
* The clock crossing from the corner within 380 ps on M6 and M7, with a
  quarter of their tracks reserved.
* The routing of 14 macros' pins over M6, the only horizontal layer above the
  macros.

RTL freeze
----------

The RTL is frozen at commit ee36421, with line and branch coverage of the
testbench above 90% and the mutant bars met. A later change of the RTL needs
a reason from a report, a review or a failing test, and is listed here with
it.

ECO 1: error counters (release 1.1)
-----------------------------------

The chip has placed the outline, pins and LEF of release 1.0 twice, so the
first change after 1.0 is made as an ECO on the 1.0 routed database and not by
a new layout. ``rtl/``, ``tb/`` and the flow scripts stay as released, and
``make`` still rebuilds the 1.0 database and signs it off. The RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make``
applies to copies under ``build/rxe_eco1/``. The ECO level is ``rxe_eco1``,
signed off by ``signoff/rxe_eco1.toml``.

Firmware wants PI error statistics per port. Revision 2 of the interface
specification gives them in ``RDATA2`` and ``RDATA3`` of ``READ_COUNTERS``,
and ``ID`` bits 3:0 read 2. The RTL change is small:

=========================  ==============  ===================================================================
Register or gate           Unit            Function
=========================  ==============  ===================================================================
``pi_error_seen``          ``rxe_place``   a status word accepted with any of ``sts_err[2:0]`` set
``addr_error_seen``        ``rxe_place``   a status word accepted with ``sts_err[3]`` set
``pi_error_count``         ``rxe_regs``    32-bit count of ``pi_error_seen``, cleared by the core reset
``addr_error_count``       ``rxe_regs``    32-bit count of ``addr_error_seen``, cleared by the core reset
``cmd_rdata[127:64]``      ``rxe_regs``    loads the two counts where 1.0 loads zero for ``READ_COUNTERS``
``ahb_hrdata[1:0]``        ``rxe_ahb``     reads 2 in place of 1 for ``ID``
=========================  ==============  ===================================================================

The result registers stay on ``core_clk`` and load all 128 bits at one edge,
so the result still crosses to the fabric side as the same qualified word.
The event registers add one cycle between an accepted status and its count,
which the window of the specification allows for: the core side takes a
command at least three core cycles after the ``COMMAND`` write's data phase
starts.

Deriving the netlist change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so we write the difference by hand as a
module, ``eco/rxe_eco1_logic.sv``, whose inputs are 1.0 nets and whose outputs
replace the nets on 1.0 D pins. It holds the two event registers, the
counters, and the new terms of the result and ``ID``:

* result bit 64 + i gets ``old_D | (taken & count[i])``, where ``taken`` is
  ``READ_COUNTERS`` taken in the idle state, decoded from the state, request,
  ready and operation registers. In 1.0 the old D is zero exactly then, so no
  1.0 gate is removed.
* ``ID`` bit 0 gets ``old_D & ~id_word`` and bit 1 ``old_D | id_word``, with
  ``id_word`` decoded from ``ahb_haddr[11:2]``. Bit 0 goes from 1 to 0, so it
  needs a mask and not only an added term.
* the counters' reset is the core reset as ``rxe_regs`` sees it, rebuilt from
  the synchroniser's second stage, ``scan_mode`` and the port.

Synthesis maps the module alone, for 450 ps in place of 740 ps, because the
wire from the event registers at the status port to the counters takes part of
the cycle that it cannot see (at 740 ps the carry chain came out 15 gates deep
and missed by 148.6 ps in layout). A script renames each register to its name
in the synthesis of the whole patched RTL, so that the equivalence checks pair
them, and the ECO stage connects every port of the module to its 1.0 net by
query: a register's QN, the net inside a port buffer, or the net on a D pin.
Taking ``sts_*`` and ``ahb_haddr`` inside their port buffers leaves each
port's load, antenna area and Liberty pin as in 1.0. We chose this over
copying the changed registers' fan-in cones from a full resynthesis, whose
result multiplexer differs from 1.0's gate by gate and would have replaced
128 working cones with new ones. The equivalence check proves the ECO netlist
equal to the patched RTL.

Layout
~~~~~~

Release 1.1 was made this way, at commit a7b1da1. The level ``rxe_eco1`` now
carries the fix of the realigner and the intake and is laid out anew (see
"The fix of the realigner and the intake" below), so the ECO stage is no
longer part of the build.

``eco/eco1.tcl`` reads the 1.0 final database and works in two rounds:

#. It records every 1.0 cell with its master, place and orientation, and the
   pins of every net, and reads the 1.0 setup and hold slack at every pin
   whose net gains a load and at every D pin that gets a new driver.
#. It adds the module's cells, the flops as their scan twins, and connects
   them. Each 1.0 register or port net that the module reads from afar first
   gets a tap buffer beside its driver, so that the 1.0 net gains one short
   load and the ports keep their 1.0 timing. Every added cell starts at the
   result registers and moves to the mean of its nets' centres until the
   places settle, with the 1.0 pins fixed and the event registers held
   beside the gates at the status port.
#. Every 1.0 cell is locked, and the padding rule is set by master for every
   cell before the added cells are legalised into free sites, so no added
   cell takes a 1.0 cell's padding site.
#. Each new flop goes on the nearest ungated ``core_clk`` leaf, at most six a
   leaf, so it loads in every cycle and no ``fab_clk`` or gated leaf is used.
   Leaves that gain sinks already drive registers, so no trunk net changes its
   class.
#. The two event registers join one core chain and the counters two others,
   32 each, in front of a 1.0 scan flop near them, in nearest-first order. An
   even number a chain keeps every chain's inversion.
#. Round 1 routes the changed nets incrementally, with the trunk rule and the
   reserved tracks held. Round 2 extracts, then repairs with new buffers only,
   to 20 ps of setup and 15 ps of hold: every 1.0 cell is dont-touch, and so
   is every 1.0 net but those the ECO changed and the data nets of the flops
   on the leaves that gained sinks. It routes again and puts the fill back
   where the new cells left room.
#. It reads the slack at the same pins again and stops with an error if a 1.0
   cell moved, went, or changed other than by a threshold-voltage swap, or if
   the router left a violation.

The final views, GDS and checks then run on the ECO database as on 1.0.

The estimate was 66 flops, two 32-bit incrementers and 64 result gates, about
450 to 500 cells with scan and hold repair. The ECO's own goals in
``signoff/rxe_eco1.toml`` allow 600 added cells, 0.5% of the 120,382 placed
cells and a fifth above the estimate for hold repair on the tapped nets, and
no moved or removed cell. As built, the ECO added 496 cells: 390 of the
module (66 of them scan flops), 17 tap buffers and 89 hold buffers, and moved,
removed or resized no 1.0 cell (``runs/14_eco1.rst``).

Derivative rxe_32g: three engines for 32GFC
-------------------------------------------

The 32GFC version of the HBA uses the same receive engine, one a port, with
three AES engines. It carries the function of release 1.1 (error counters,
revision 2) and is a new layout in an outline of its own. It is the level
``rxe_32g``, signed off by ``signoff/rxe_32g.toml``, and is named ``rxe_32g``
in every hand-off view. Releases 1.0 and 1.1 do not change: ``make`` still
rebuilds both databases bit for bit, the released 1.0 LEF (which 1.1 shares)
is compared with every rebuild by sign-off's ``rebuilt`` check, and CI
compares the rebuilt 1.0 and 1.1 DEFs with the digests of the release runs
(``release/``).

The RTL is the released RTL with ``eco/rtl.patch`` and then
``derivative/rtl.patch``, which renames the top to ``rxe_32g`` and sets
``ENGINES`` to 3. The bench is the 1.1 bench with ``derivative/tb.patch``. No
other RTL change is made, so timing is closed by physical design and
constraints alone. The flow is that of 1.0: its scripts take the top's name
and a settings file of the derivative's (``derivative/settings.tcl``) from
``make``, and nothing else in them changed for it.

Engines and throughput
~~~~~~~~~~~~~~~~~~~~~~

A 32GFC port delivers 25.6 Gb/s of payload (3,200 MB/s), of which 512/520 is
ciphertext (25.2 Gb/s). With the tweak encryptions (about 4%, see
Throughput) the engines must give 26.2 Gb/s. Three engines decrypt 3/14 of a
block a cycle on AES-256 and 3/10 on AES-128:

=====  ============================  ============================
N      AES-256 ciphertext, 1.35 GHz  AES-128 ciphertext, 1.35 GHz
=====  ============================  ============================
2      24.7 Gb/s (short of 26.2)     34.6 Gb/s
3      37.0 Gb/s                     51.8 Gb/s
=====  ============================  ============================

Three is therefore the smallest count that carries 32GFC with AES-256, and
the smallest that the RTL allows. The sustained AES-256 workload of the bench
measures the payload rate, whose goal in ``signoff/rxe_32g.limits.toml`` is
25.6 Gb/s. At N = 3 the column stages feed two engines and one, and the
reorder queue has 12 entries.

Sizes
~~~~~

The estimate took the synthesis of release 1.1 and removed two engines with
their share of the array, about 12,400 cells and 1,600 flip-flops each. The
first synthesis at 740 ps gave (``runs/17_rxe_32g_first_pass.rst``):

=================================================  ==============  ===========
Figure                                             Estimate        rxe_32g
=================================================  ==============  ===========
synthesized cells                                  69,061          72,265
one engine with its share of the array             12,400          11,121
the rest of the design                             32,652          33,297
flip-flops                                         19,725          19,796
standard cell area after the scan swap             12,600 um2      13,008 um2
placed cells with taps left out, after repair      89,000          94,755
=================================================  ==============  ===========

An engine with its share costs less than in the estimate (11,121 cells
against 12,400), since that figure came from an earlier synthesis. The rest
of the design came out 645 cells larger than in 1.1's synthesis, mostly in
the intake (+611). The count of 72,265 is 54% of the locked ceiling of
135,000. After placement, the tree and repair the released layout holds
94,755 cells, of which 19,790 are scan flops and 14.6% SLVT (the first-pass
layout: 94,441 and 13.0%).

Outline
~~~~~~~

The outline follows the rules of 1.0 (see Floorplan) and is fixed in
``derivative/settings.tcl``:

* Cells after the scan swap (13,007.9 um2), the macros (22,439.8 um2) and the
  taps (about 396.7 um2) come to 35,844 um2, which is 60% of 59,740 um2.
  At 1.6:1 that is 309.2 x 193.2 um.
* The core height must be whole rows (0.27 um) and keep the north macros'
  pins on the M4 tracks (0.048 um), so it moves in steps of 2.16 um from 1.0's
  201.96 um. Four steps down give 193.32 um (716 rows). The width of 1.6
  times that, 309.312 um, is a whole number of sites (5,728).
* With the core from (2.160, 2.160) to (311.472, 195.480) um, each die side
  must be 0.032 um past a multiple of 0.256 um, so that the reserved tracks
  map onto themselves in a mirrored copy. The first pass took 313.632 um
  (0.032 + 1,225 x 0.256) and 197.664 um (0.032 + 772 x 0.256). Both are
  multiples of the 0.048 um pin pitch, so in a mirrored copy every pin on a
  mirrored edge lay 0.024 um off the chip's tracks, outside the pin's
  0.024 um width, where 1.0 misses by 0.008 um (integration notes, Legal
  orientations). One reserved step wider and one lower, 313.888 um
  (0.032 + 1,226 x 0.256) and 197.408 um (0.032 + 771 x 0.256), give a
  0.008 um miss on both axes with the same core, and margins of 2.42 um on
  the east and 1.93 um on the north. The floorplan stage now stops on a die
  side whose mirrored pins miss the tracks by more than 0.008 um.

The die is 313.888 x 197.408 um (61,964.0 um2), 8.2% smaller than 1.0's and
within the outline goal of the locked limits (62,056 um2, the first pass's
61,993.8 um2 and 0.1% for rounding). The floorplan stage prints 59.9% at
placement start with its tap estimate.

Floorplan
~~~~~~~~~

The data flow is that of 1.0, so the arrangement is the same and is placed by
the same queries: two macro rows in the west, flush with the south and north
core edges and ending at x 155.73 um, the intake, context controller and
realigner along and east of the band between them, the register port and
AHB-Lite slave under the north edge beside the data-key macro, the engines as
one cluster in the south-east, and the writer and PI checker against the east
edge. The band is 25.32 um high (86.16 to 111.48 um), 8.6 um less than in
1.0. Pins keep their edges, and the east edge of 193.3 um holds the DMA and
status ports. The link edge and the DMA and status edge keep ``rxe``'s pin
order (``doc/pin_order.csv``): the pin placer chooses the places for this
outline, and the floorplan stage gives the k-th place from the south to the
k-th pin of that order. The first pass let the placer choose the order as
well; with ``rxe``'s order the routed setup slack was +17.7 ps against
+12.2 ps.

The band was meant to hold the SRAM read registers, the bank muxes and the
link boundary registers, so that each context group sends the 128 outputs of
its bank mux east and not its 512 read bits over the rows. The floorplan
check counts the signals that cross the line at the rows' east end against
the free M6 tracks over the two rows (1,969, every fourth being reserved). At
the first placement the link boundary registers (274 of 274) and most tweak
and residual read registers (466 and 429 of 512) stayed in the band, but the
placer put 432 of the record group's 512 read registers east of it, and
1,438 signals crossed (73%, against 1,490 in 1.0). The record is read by four
units (frame reads, the drain, the PI checker and firmware), each through a
bank mux of its own, so its 512 bits cross either way. A placement region
over the band, which the placer treats as a fence, held the registers but
pushed the muxes and the rest of the intake out of the band: 2,280 signals
crossed with the bank cells held, 2,193 with their first logic level too, and
1,921 with the whole context controller. The derivative is therefore placed
without a region, and the check holds it to the tracks; with ``rxe``'s pin
order (above) 1,541 signals crossed (78%) in the first-pass outline and
1,542 in the final one. With the fix, the controller registers the tweak and
residual read data once behind their bank muxes, and 1,513 signals cross at
placement and 1,525 on the routed layout (77%, ``runs/29_mend.rst``). A copy
of the placed layout with the cells that take the tweak macros' read data
moved east gives 2,287 crossings and fails the check
(``check-floorplan-group-bad``).

Timing of the counters
~~~~~~~~~~~~~~~~~~~~~~

In ECO 1 the counters' event path was synthesized alone and had to be mapped
for 450 ps. Here the counters are synthesized with the rest at 740 ps. At the
first placement the status port reaches the event registers (at x 285.5 um,
beside the writer) with +225.4 ps of slack, the event registers reach the
counters beside the register port with +177.9 ps, and the worst path that
ends on a counter, the increment itself, has +99.0 ps (SS, placement
parasitics). In the whole synthesis the event enters each counter bit three
gates before its D pin, where the module alone had put it at the start of a
ripple carry, so no tighter constraint is carried over.

Clock tree, power and test
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the 1.0 stage: ``core_clk`` from the southwest pin,
trunks on M6 and M7, SRAMs on the register tree. On the routed layout of
release 1.2 it reaches 19,343 registers and 14 SRAMs with 308.2 ps of
insertion and 39.1 ps of skew at SS (207.4 ps and 28.0 ps at FF), with 243
trunk nets and no trunk run longer than 0.3 um below M6; the first-pass
outline gave 288.5 ps and 27.0 ps. With the fix, the ECO round also mends
the tree as the grade's does for slew: every tree buffer that slews over
50 ps at SS takes the largest tree buffer. One did, a BUFx6f ahead of the
link boundary registers beside the context banks. Sign-off's
port-register skew at SS on the present layout is 28.8 ps against 37.0 ps
(``runs/33_one_word_hold.rst``). The power grid, padding, reserved tracks and
the M9 straps symmetric about the centre line are those of 1.0. Scan has 16
chains stitched by location, 15 of 1,528 or 1,529 flops on ``core_clk`` and
one of 449 on ``fab_clk`` (with the fix). Every limit of the specification holds unchanged
except the payload goal and the outline.

Speed grade rxe_1g5: the 64GFC block at 1.5 GHz
-----------------------------------------------

A chip whose core clock runs at 1.5 GHz (666.7 ps) takes a faster grade of
the 64GFC block as a drop-in for release 1.1: the same function (revision 2,
five engines, ``ID`` as in 1.1), the 1.0 outline, pins, pin order, M9 straps
and orientation rules, and 1.0's mean clock arrival at the port registers of
each edge, so that the chip's placement, routing, power grid and clock
balancing stay. It is a new layout in the 1.0 outline, not an ECO. It is the
level ``rxe_1g5``, signed off by ``signoff/rxe_1g5.toml`` with the locked
``signoff/rxe_1g5.limits.toml``, built in ``build/rxe_1g5/``, and named
``rxe_1g5`` in every hand-off view. Its own files are in ``speedgrade/``;
its functional constraints are ``constraints/rxe_1g5_func.sdc``, which sets
the period and reads the shared ``rxe_common.sdc``. Releases 1.0, 1.1 and 1.2
do not change: their DEFs are compared with the release runs' digests in CI,
and the released LEFs are committed and locked.

What the chip keeps and what it takes anew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==============================================
The chip keeps                          The chip takes anew
======================================  ==============================================
outline 326.944 x 206.368 um, core      the macro's name, ``rxe_1g5``
every pin's place, layer and size       timing models of both modes at each corner
the pin order of ``doc/pin_order.csv``  the scan chain table (lengths and order come
                                        from this layout) and new test patterns
M9 straps and legal orientations        the power figure for its grid and budget
mean port-register arrival of each      the abstract's obstructions, which follow the
edge, within 10 ps of 1.0's             grade's own wires (the reserved tracks stay)
======================================  ==============================================

The floorplan stage gives every pin the place, layer and size of the released
1.0 abstract (``release/rxe_1.0.lef``) and stops on a pin that the abstract
or the netlist lacks; sign-off's ``frozen`` check keeps ports, pins, pin order
and outline against the 1.0 DEF rebuilt from this checkout; and
``make rxe_1g5-lef`` compares the grade's abstract with the released 1.0 LEF,
pins and outline equal, only the name apart.

Why five engines
~~~~~~~~~~~~~~~~

An engine finishes an AES-256 block every 14 cycles (two blocks in flight,
two stages a round, 14 rounds). The port needs 52.4 Gb/s of ciphertext
(51.2 Gb/s of payload, 512/520 of it ciphertext, and about 4% for the tweak
encryptions; see Throughput). At 1.5 GHz four engines give
4 x 128 bits / 14 x 1.5 GHz = 54.9 Gb/s, 5% over the need, which a chip clock
a little slower would take away, and a netlist with four engines has another
``ID`` and would be no drop-in. Five give 68.6 Gb/s. The bench's sustained
AES-256 workload measures the payload rate, whose goal in the grade's limits
is 51.2 Gb/s; the cycle count is 1.1's (23,772 cycles), so the figure is
66.1 Gb/s.

Budgets
~~~~~~~

Every limit of ``rxe`` holds, with ``core_clk`` at 0.6667 ns in ``func``:

* Period 666.7 ps (the flow's SDC and sign-off's alike); uncertainty 22 ps
  for setup and 8 ps for hold; derates of 5% on cells and wires, 10% on the
  typical-only SRAM views; driver ``BUFx4_ASAP7_75t_R`` and 4 fF on every port.
* The port budgets stay the same absolute figures, measured from the mean
  clock arrival at the port registers: link 300 ps in and out, placement and
  status 300 ps in and 370 ps out, AHB-Lite 1.0 and 0.9 ns on ``fab_clk``.
  The block's share of each core-clock port path shrinks by the 73.3 ps of
  period that the grade gives up; the boundary registers stand beside the
  pins as in 1.0. At 1.0's layout re-timed at 666.7 ps no port path failed
  (``runs/23_rxe_1g5_closure.rst``).
* The crossing bound of the command handshake and of the resets is the faster
  period, now 666.7 ps: ``rxe_common.sdc`` takes the smaller of the two
  periods. ``fab_clk`` (500 MHz) and scan shift (250 MHz) are unchanged.
* Cells at most 196,000 synthesized, die area at most 67,500 um2 (the 1.0
  outline, 67,470.8 um2), IR drop within 3%, insertion delay within 380 ps and
  skew within 60 ps at SS, SLVT within 28% of the standard cells, each edge's
  mean port-register arrival within 10 ps of 1.0's (the project's clock
  check: west 306.6 ps, east 288.9 ps on ``core_clk``, north 118.4 ps on
  ``fab_clk``, at SS, in ``speedgrade/port_arrivals_1.0.csv``).
* No timing exception is added: the grade's SDC differs from ``rxe``'s in
  the period alone.

Utilisation, an exception to the outline rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 60% start utilisation is the rule that derived 1.0's outline (see
Floorplan). Here the outline is the chip's and fixed, and 1.0 already started
at 59.8%, so the grade's start utilisation follows from its netlist. It is
gated at 64%, the top of the floorplan check's band, which is also about
where the synthesized count reaches the size that sign-off fits on this
machine (about 110,000 cells). The first synthesis at 666.7 ps gave 94,491
cells (22,925 flip-flops; 1.1 at 740 ps: 93,861), and the floorplan stage
read 60.2% at placement start with its tap estimate (the floorplan check,
counting the taps placed: 59.9%).

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock, the netlist's growth and the added SLVT: 1.0's
163.7 mW scaled by the clock alone is 181.9 mW, and the estimate was 185 to
190 mW at TT, with an IR drop of about 0.95% (limit 3%). Sign-off read
178.0 mW and 0.88% on the final layout (``runs/23_rxe_1g5_closure.rst``); its
figure counts the SRAMs twice (integration notes, Power), and without that
the grade takes 132.0 mW.

Closure order and what the paths chose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order was: synthesis at the new period; RTL for the engines (the round
stages' split moved, two stages a round and the cycle counts kept, and a
register on a distribution hop if needed); RTL for the stages of fixed
latency (realigner, CRC step, context forwarding) without added latency;
then SLVT on the paths still failing, in every group, within 28%. Each step
was to be taken only where the paths call for it, and the paths were read
first (``runs/23_rxe_1g5_closure.rst``):

* The 1.1 routed layout re-timed at 666.7 ps, unchanged: 760 failing
  endpoints at SS, worst -49.9 ps, total -12,184 ps. Round stage two held 588
  of them (worst -46.4 ps), round stage one 96 (-26.1 ps), the ECO 1
  counters 14 (-49.9 ps, the increment), the key schedule 27, distribution
  and columns 28, context forwarding 6 (-7.2 ps); the realigner, the PI
  checker's CRC step and the ports none. The shift mode had no failing path.
* The first synthesis at 666.7 ps, placed: 869 failing endpoints (worst
  -86.2 ps, ideal clocks, before the tree), 615 of them in round stage two.
* The first layout through the flow: one endpoint 2.1 ps short at the flow's
  final SS timing, in round stage two, with round stage one at +6.8 ps, and
  sign-off's slack group passing at +6.4 ps. The repairs at the new period
  had taken the standard cells to 21.9% SLVT (1.1: 16.3%).

With the two round stages 2.1 ps short and 6.8 ps over, moving the split
could gain at most a few picoseconds on the pair and would bring an RTL
change into the engines with its own bench, mutants and proof; the realigner,
CRC step and context forwarding did not fail, and the counters' event path
closed in the whole synthesis. No RTL change was therefore made: the
grade's RTL is 1.1's with the name. The last picoseconds were closed by the
plan's last step alone, on the routed database: the ECO stage swaps every
LVT or RVT cell on a path under 5 ps at SS to its SLVT twin of the same
footprint, so no wire changes. Two other trials are recorded with their
figures: a placement setup margin of 10 ps built another tree and missed by
25.1 ps; higher repair effort in every stage met by 1.2 ps, but its tree put
the west and east edges' port registers 15.3 ps and 11.6 ps earlier than
1.0's, over the 10 ps that the chip allows.

The first sign-off of the swapped layout failed on one item: a port register
34.5 ps after the mean arrival, where sign-off allows 5% of the period
(33.3 ps at 666.7 ps). Thirteen link boundary registers sat under one weak
branch buffer (a BUFx4 slewing 62 ps). Sizing that buffer alone would have
pulled the west edge's mean arrival more than 10 ps from 1.0's, since the
grade's whole tree runs a little earlier than 1.0's. So the ECO round also
mends the tree: every tree buffer that slews over 50 ps at SS takes the
largest tree buffer (two did), and the root buffer is a BUFx8 for the
BUFx16f, which delays every register alike by about 4 ps and changes no path
inside the block and no port budget, both of which count from the mean
arrival. The layout with the fix's start spacing and drain has a later
tree, in which the east edge's port registers came 16.1 ps after 1.0's, 215
of the 306 behind the DMA writer's output gate. The gate was fed by a
BUFx6f of its own (15.1 ps), which the round takes out. The west and east
edges' means then lie 6.4 ps and 6.3 ps after 1.0's (``runs/30_chains.rst``).

With the one-word hold in the intake, the AHB-Lite slave spread towards the
die's middle (its registers' centroid 23 um below 1.0's), ``fab_clk``'s tree
took 1,820 um of wire against 1.1's 1,003, the core tree had one level more
than 1.1's, and the west, east and north edges' port registers came 19.7,
24.5 and 25.3 ps after 1.0's. The placement now keeps the slave in a box
under its pins (150 to 196 um by 150 to 204 um), whose registers are most of
``fab_clk``'s sinks, and the core tree then had 9 to 11 levels. The root
keeps its BUFx16f, since the trees since the first layout arrive late, and
the round takes out the buffers that feed the slave's read gate and its
write-data gates alone, behind which sit 288 of the north edge's 316 port
registers. A setup repair on the routed database closes what the swap cannot
reach, a queue entry's gate enable whose cells were all SLVT already. The
edges then lie 1.7, 3.7 and 7.3 ps after 1.0's, with the flow's final setup
at +5.1 ps (``runs/33_one_word_hold.rst``).

Clock tree, DFM and test
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is 1.0's stage unchanged: ``core_clk`` from the southwest pin,
trunks on M6 and M7, clock gates sized before the tree, SRAMs on the register
tree. Padding, reserved tracks and the DFM report are 1.0's. Scan has 16
chains stitched by location, 15 on ``core_clk`` and one on ``fab_clk``; their
lengths come from this layout and the chain table is issued anew.

Revision B of the speed grade rxe_1g5b
--------------------------------------

No released level carries spare cells, so a fix after the chip's first
silicon would need a full mask set. Revision B of the grade is the grade's
layout with small groups of spare cells placed and tied in its free sites,
so that a later fix can be made in metal and vias alone. The spares are added
as an ECO on the grade's routed database, and no cell of the grade is moved,
resized or removed, which keeps the chip's floorplan, pins, straps, clock
balance and timing as the grade has them. The function, RTL, bench, ``ID``,
scan chains and test program are the grade's. The level is ``rxe_1g5b``, signed off by
``signoff/rxe_1g5b.toml`` with the grade's limits unchanged, and built in
``build/rxe_1g5b/``. The macro keeps the name ``rxe_1g5`` in every view,
because revision B replaces the grade in the chip's netlist.

Spare groups
~~~~~~~~~~~~

A group holds the smallest LVT masters that the flow allows, enough for the
usual small fix: an added enable or qualifying term, a multiplexer (the AOI22
and an inverter), one more register stage or an inverted polarity. LVT keeps
their leakage small and adds nothing to the SLVT count, since a metal fix is
expected on a path with slack.

==============  ========================  ========================  ====================
Function        Master                    Interior group            Channel group
==============  ========================  ========================  ====================
inverter        ``INVx1_ASAP7_75t_L``     ``inv1``, ``inv2``        ``inv1``, ``inv2``
buffer          ``BUFx2_ASAP7_75t_L``     ``buf``                   ``buf1``, ``buf2``
NAND2           ``NAND2x1_ASAP7_75t_L``   ``nand2a``, ``nand2b``    ``nand2``
NOR2            ``NOR2x1_ASAP7_75t_L``    ``nor2a``, ``nor2b``      ``nor2``
AOI21           ``AOI21x1_ASAP7_75t_L``   ``aoi21``
OAI21           ``OAI21x1_ASAP7_75t_L``   ``oai21``
AOI22           ``AOI22x1_ASAP7_75t_L``   ``aoi22``
XOR2            ``XOR2x1_ASAP7_75t_L``    ``xor2``
scan flop       ``SDFHx1_ASAP7_75t_L``    ``flop1``, ``flop2``
tie-low         ``TIELOx1_ASAP7_75t_L``   ``tielo``                 ``tielo``
tie-high        ``TIEHIx1_ASAP7_75t_L``   ``tiehi``                 ``tiehi``
cells                                     15                        8
==============  ========================  ========================  ====================

A spare is named ``spare_<group>_<kind>``, an interior group
``g<row>_<column>`` after its grid point (``spare_g3_5_nand2b``) and a
channel group ``ch<channel><s|n>_q<1|3>`` (``spare_ch2s_q1_buf1``). Channel 0
is the westmost and the count runs east, ``s`` and ``n`` are the south and
north SRAM rows, and ``q1`` and ``q3`` a quarter and three quarters of the
row's height. Every input, the flops' D, scan enable and scan input
included, is on the group's tie-low net ``spare_<group>_low``, and every
output is left open. Padding applies by master, so the AOI22 and the scan
flops (five signal pins) are padded, and no spare takes a grade cell's padding
site.

The spare flops are the design's scan master. Every functional register is a
scan flop, and a plain spare flop used as a register stage would be a
functional register in no chain, which a script counting scan masters misses.
A spare flop takes the clock of the registers within 10 um of it
(``core_clk``, or ``fab_clk`` near the register port) from the nearest leaf
net of the tree, ungated where one lies within 20 um, so it is a timed
register and a fix needs no change to the tree. The register port's area
mixes ``core_clk`` and ``fab_clk`` registers, and taking the nearest leaf
alone gave every one of the 124 spare flops a ``core_clk`` leaf, even in the
three groups that lie 3 to 9 um from ``fab_clk`` registers. So where both
clocks are around, a group's second flop takes the clock that fewer of them
have. A leaf takes one spare flop at most, so that no leaf gains more than
one flop's load. Unused, the spare flops stay out of the chains, and the
chain table and test patterns remain the grade's. A fix that uses one stitches it
into a chain of its clock and issues a new chain table. The scan check fails
on any flop with a loaded output in no chain, the reset synchronisers aside.

Places and the distance rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each standard cell of the grade other than taps and fill must lie within 35 um
(Manhattan) of the farthest member of a complete group, and a channel group
counts as complete for the cells of its channel. Interior groups sit on a
staggered grid whose rows are 21 um apart and whose points are 42 um apart
along a row, with every other row shifted by 21 um. A group takes the free
sites nearest its point, within a box of about 10 um. That is one group per
42 x 21 = 882 um2, or about 50 to 60 groups. The points' Manhattan diamonds
of radius 21 um tile the plane, so no cell is more than about 21 um from a
point, and a member at the far side of its box adds up to 10 um, about 31 um
against the rule's 35. A square grid of 30 um leaves about 40 um at the
centre of a square, and without one group a cell at its point is still 30 um
from the neighbours' points, so a check passes or fails by box offsets. On
the staggered grid a removed group leaves its point 42 um from each
neighbour, and the spare check sees it.

The grid is laid from 10.5 um inside the core's southwest corner. A point
that falls on an SRAM row moves to the row's nearest edge, 4 um outside it,
if that edge is within 21 um, and is dropped otherwise, so the cells along the
rows' edges keep a group close by. Two points closer than 15 um after moving
are one group. On the first layout the spare check found one cell 35.05 um
from the farthest member of its nearest group: a repair buffer at
(157.0, 2.3) um, east of the south key SRAM, whose grid point lay 22.1 um
inside the SRAM row and was dropped. So the stage now ends the grid with a
cover pass: every cell farther than 28 um (the rule's 35 um less about 7 um
from a group's point to its farthest member) from every point gets a group at
its own place, the farthest first, until none is left. On the grade's present
layout that added six groups, at the SRAM rows' east ends and along the
core's edges, for 62 interior groups in all (``runs/33_one_word_hold.rst``).
The grade's placement box for the AHB-Lite slave is taken off before the
spares are legalised, or it would keep them out of the slave's free sites.

The SRAM pin channels are the 5 um gaps in x between adjacent macros of a
row, and between the core's west edge and the westmost macro, four a row,
each as tall as its row of SRAMs (84 um).
They hold the hold and repair buffers of the macros' pins, about 34 to 67 um
from the nearest grid site (a buffer at (43, 20) um is 67 um from the band).
The SRAM interface is also where a fix after silicon is likeliest, because
its timing rests on typical-only views. Each channel therefore gets two small
groups, at a quarter and three quarters of the row height.

The spare stage
~~~~~~~~~~~~~~~

Revision B's stage reads the grade's routed database, places and ties the
groups, connects the spare flops' clock pins, routes only the new nets and
fills again. It runs no timing repair, VT swap or clock mending and takes
none of the grade's ECO round settings, each of which would add or resize the grade's
cells. The root-buffer swap is taken on every run, the 15 ps hold margin
lies above the grade's hold slack and would buffer its nets, and the 5 ps SLVT
swap would catch the grade's flow paths of a few ps once the spares cost a
picosecond or two.
A leaf net that gains a spare flop keeps its wires and gains a branch, where
the grade's rewire step would rebuild the whole net. The grade's nets that the
router does reroute are listed in ``runs/26_rxe_1g5b_spares.rst`` with the
measured figures.

The ties start no timing path. What moves timing is coupling, the detours of
moved wires and about 3 fF (a flop and its branch) on each leaf net that
gains a flop. A path that fails is fixed at its cause
(a spare flop moved to another leaf, a tie net rerouted), not by general
repair.

======================================  ======================  ============================
Figure                                  Release 1.3             Revision B, estimate
======================================  ======================  ============================
spare cells                             none                    800 to 1,000 (under 1%)
spare cell area                         none                    about 100 to 120 um2
spare leakage at TT                     none                    about 2 uW
SLVT share of the standard cells        21.9%                   about 21.7%
setup at SS, hold at FF                 +11.6 ps, +14.7 ps      1 or 2 ps either way
skew and insertion delay at SS          54.5 ps, 330.9 ps       1 or 2 ps either way
each edge's port-register arrival       within 7.7 ps of 1.0's  1 or 2 ps either way
======================================  ======================  ============================

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` table compares revision B with the grade's DEF built
from this checkout. It keeps the netlist, placement, clock tree, pins, pin order and outline. The
comparison names every change by the spare cell that makes it, the spare's
tie net and the sink that a spare flop adds to a leaf net included, so the
one exception is ``spare_*``. The configuration's own goals hold cells moved,
resized and removed at 0 and cells added at the spare count, which sign-off
takes without the tie cells. The netlist is proved equal to the grade's RTL,
and the bench and gate simulation are the grade's. The grade's checks run as
they are, with the chain table compared with the grade's. The spare check adds the inventory by group
and kind, open outputs, no spare flop in a chain and the distance rule, and
is seen failing on the layout with one interior group removed. ``lef-tracks``
holds the LEF's new M6 and M7 obstructions off the reserved tracks.

The chip keeps the outline, pins, pin order, straps, chain table, test
patterns and the macro name ``rxe_1g5``, and takes anew the views, the LEF's
obstructions and a spare table for metal ECOs (instance, master, group,
place, and each flop's clock net and gate). Release 1.4 is made in one
``make release``, its sign-off lanes scheduled from measured peak memory,
since two runs at 4 cores can reach 45.6 GB of the machine's 47 GB.

The fix of the realigner and the intake
---------------------------------------

Every level but 1.0 carries a fix of ten faults that broke the interface
specification:

* a frame that completes no item and breaks the carried bytes' contiguity
  gave no address-rule error;
* a frame that starts from its record in a sector's last block, a one-word
  frame, a chain of one-word frames, short frames of exchanges without a
  valid tweak (all four tweak tags busy), long chains of one-word frames
  (the queue, the tags and the pending-write buffer's drain falling behind
  the link), one-word frames of exchanges set up anew (repeated tweak
  requests, headers waiting for their data unit's tweak, two queue places per
  frame), and chains of one-word frames that the PI checker or a frame end
  waiting for its tweak could not keep up with, each delayed a later frame's
  second word past edge k+6;
* a data unit begun after ``WRITE_TWEAK_KEY`` was decrypted with a tweak of
  the old K2, and one begun before it with a tweak of the new K2.

The design as fixed is described above (Data flow, Tweak requests and Context
memories).

The fix is a patch on each level's copy of the RTL (``fix/rtl.patch`` for the
intake, the context controller, the realigner, the PI checker, the engine
array and the package, and ``fix/top.patch`` for the realigner's two new
ports, the wider tweak tag and the engine array's frame-end pulse to the
intake on the level's own top file), applied after the
level's own patches, so ``rtl/`` stays as released. Its testbench runs
(``fix/tb.patch``) are ``address_rule``, ``turnaround_sector_end``,
``turnaround_one_word``, ``tweak_key``, ``tweak_key_begun``,
``turnaround_chain``, ``turnaround_new_exchanges``, ``turnaround_long_chain``,
``turnaround_four_exchanges``, ``turnaround_fresh_chain``,
``turnaround_new_among_settled``, ``turnaround_two_new_exchanges``,
``turnaround_random_chains`` (seeds 22, 4, 17 and 31),
``turnaround_five_new_exchanges``, ``turnaround_new_exchange_chains`` and
``turnaround_retire_chain``. The sign-off bench
holds twelve runs at most, so they run from ``make fix-runs``
on every fixed level, where each must pass, and from ``make fix-bad`` on ECO
1's RTL without the fix, where each must fail.

Each fixed level is laid out anew by its own flow. 1.1 takes the flow of 1.0,
and every pin of 1.1 and of the grade takes its place in the released 1.0
LEF, and every pin of the derivative its place in the released 1.2 LEF, so
the chips keep their floorplans. Revision B's spare stage runs on the grade's
new database. The fix grows the grade's synthesis from 94,491 to 108,592
cells, most of it in the realigner (21,316 cells with its 16-entry queue and
eight tweak results, ``runs/33_one_word_hold.rst``), and keeps the one-cycle
realign and the workload's payload.

Wivenhoe-RXE interface specification
=====================================

Wivenhoe-RXE takes the frames of one Fibre Channel port from the link layer,
decrypts their XTS-AES ciphertext, checks the T10 protection information (PI)
of every 520-byte sector and writes the plaintext into host memory through the
DMA block. This document gives what can be seen at the ports and registers of
the level ``rxe``, as of revision 2 (release 1.1). It is the reference for
the testbench and for the neighbouring blocks. How the engine does it is in the
plan.

All core-side ports are sampled and driven on the rising edge of ``core_clk``
(740 ps). The AHB-Lite ports use ``fab_clk`` (2.0 ns), which is asynchronous
to ``core_clk``. A stream transfer happens at a rising edge where both
``valid`` and ``ready`` are high. The engine keeps a beat or status word
offered, and unchanged, until it is taken.

Byte order
----------

Byte ``i`` of a 128-bit data word is bits ``[8i+7:8i]``. Byte 0 is the byte
with the lowest host address and the first byte on the wire. The same rule
holds for the 256-bit key words and the 128-bit context record, so the first
byte of a key as FIPS 197 writes it is bits ``[7:0]``.

A sector is 520 bytes: 512 bytes of data, which are one XTS data unit, and an
8-byte PI field. The data is encrypted with XTS-AES as IEEE Std 1619-2018
(The XTS-AES mode) defines it, with the data unit number (DUN) as the tweak
input. The PI field is not encrypted. Its layout is the T10 one, big-endian:

======  ================================================================
Bytes   Field
======  ================================================================
0 to 1  guard tag, CRC-16 T10-DIF of the 512 plaintext bytes
2 to 3  application tag
4 to 7  reference tag, compared with bits 31:0 of the sector's DUN
======  ================================================================

The guard CRC uses the polynomial 0x8BB7, an initial value of zero, no
reflection and no final inversion (the check value of the ASCII string
"123456789" is 0xD0DB).

Ports
-----

==========================  ======  ====  ========================================================
Port                        Dir     Bits  Meaning
==========================  ======  ====  ========================================================
``link_valid``              in      1     a word is offered
``link_ready``              out     1     the engine takes the word
``link_sop``                in      1     first word of a frame
``link_eop``                in      1     last word of a frame
``link_data``               in      128   payload bytes
``link_last_bytes``         in      4     valid bytes minus one in the ``link_eop`` word
``link_xid``                in      10    exchange index, valid with ``link_sop``
``link_addr``               in      64    host address of the frame's first payload byte, valid with ``link_sop``
``link_carry_addr``         in      64    host address of the first carried byte, valid with ``link_sop``
``dma_valid``               out     1     a beat is offered
``dma_ready``               in      1     the DMA block takes the beat
``dma_addr``                out     64    host address of byte 0 of the beat, bits 3:0 zero
``dma_data``                out     128   beat bytes
``dma_strb``                out     16    bit ``i`` set: byte ``i`` is written
``dma_last``                out     1     last beat of a frame's placement
``dma_xid``                 out     10    exchange of the beat
``sts_valid``               out     1     a status word is offered
``sts_ready``               in      1     the exchange manager takes it
``sts_xid``                 out     10    exchange of the sector
``sts_dun``                 out     64    DUN of the sector
``sts_err``                 out     4     error bits, see `Status stream`_
``ahb_*``                   \-      \-    AHB-Lite slave, see `Registers`_
``core_clk``, ``fab_clk``   in      1     clocks
``core_rst_n``              in      1     core reset, active low, asynchronous
``fab_rst_n``               in      1     fabric reset, active low, asynchronous
``scan_en``, ``scan_mode``  in      1     test controls, low in functional use
``scan_in``, ``scan_out``   in/out  16    scan chains
==========================  ======  ====  ========================================================

Link stream
-----------

A frame is a run of words from a ``link_sop`` word to a ``link_eop`` word,
which may be the same word. Every word but the last carries 16 payload bytes.
The last one carries ``link_last_bytes + 1`` bytes in lanes 0 upwards, and the
other lanes are ignored. ``link_xid``, ``link_addr`` and ``link_carry_addr``
are sampled only with ``link_sop``. The link layer delivers only frames whose
FC CRC was good, so a frame always runs to its ``link_eop`` word.

The frames of one exchange arrive in relative-offset order, and their payloads
follow each other without a gap in the exchange's byte stream. The engine
works on whole items of that stream: each 16-byte block of a sector's data and
each 8-byte PI field. The bytes of an item that a frame leaves unfinished are
held by the engine (up to 15 data bytes or 7 PI bytes) and completed by the
next frame of that exchange. They are the carried bytes of that next frame.
The link layer gives their host address with the next frame in
``link_carry_addr``. It is the address that the link layer resolved for them
from the previous frame, and it may lie on another host page than
``link_addr``. The carried bytes must lie contiguously in host memory, which
only matters when a frame shorter than an item leaves all its bytes unfinished
together with bytes carried from before. The engine ignores
``link_carry_addr`` when nothing is carried.

The engine keeps bits 6:0 of the carried bytes' address in the exchange's
context record. It reports an address-rule error (``sts_err`` bit 3) for a
frame that carries bytes when ``link_carry_addr[6:0]`` differs from them, and
for a frame that completes no item and adds its bytes to carried ones when
``link_addr[6:0]`` differs from bits 6:0 of the address right after the
carried bytes. The bytes are placed all the same, at ``link_carry_addr``
upwards.

``link_ready`` is low:

* from the second or third rising edge after ``core_rst_n`` falls (reset
  synchronisation) until the reset ends, see `Resets`_;
* after the core reset ends, until the context records are cleared (at most
  300 cycles after ``core_rst_n`` rises);
* for a few cycles at the start of every frame, while the engine reads the
  exchange's context;
* after the last word of a frame of fewer than five words, until five cycles
  after that frame's first word was accepted, so that frame starts are at
  least five cycles apart;
* while four frames or more are in the engine, from their first word taken
  until their frame end reaches the AES engines. A frame whose first word is
  also its last then waits until fewer are, and the first word of any other
  frame is taken in the cycle after it is first offered;
* when the engine is backpressured by the DMA or status stream, or its
  engines are busy.

A frame's context read is fast enough for back-to-back frames of one exchange.
When a frame's first word is offered in the cycle after the previous frame's
last word was accepted (at edge ``k``), the new frame's second word is
accepted at edge ``k+6`` or earlier, provided that the engine is not
backpressured. It is never backpressured when ``dma_ready`` and ``sts_ready``
are high and fewer than 8 blocks have been accepted and not yet placed. The
new frame then sees every update of the previous one (its tweak, carried bytes,
sector offset and DUN).

A frame whose exchange has no valid context record is consumed at the normal
rate, nothing of it is placed, and no status is sent for it. The engine counts
such frames and keeps the index of the last one (see the ``READ_COUNTERS``
command).

Placement stream
----------------

The placed image of a frame is its part of the exchange's byte stream with the
ciphertext replaced by plaintext. PI bytes are placed unchanged. A byte is
placed when the item that holds it is complete, so every byte is written
exactly once: a carried byte ``i`` at ``link_carry_addr + i``, and payload
byte ``j`` of the frame at ``link_addr + j``. Bytes that the frame leaves in
an unfinished item are placed with the next frame of the exchange.

Beats are aligned to 16 bytes. ``dma_data`` byte ``i`` goes to address
``dma_addr + i`` when ``dma_strb[i]`` is set. A beat has at least one strobe
bit set. The carried bytes, if any, are placed first, then the frame's own
bytes in increasing address order. Whether carried and own bytes that fall
in one 16-byte line share a beat is free. Frames are placed in link order. A
frame's beats never share a beat with another frame, and beats of different
frames are never interleaved.
``dma_last`` marks the last beat of a frame that places at least one byte, and
is low while ``dma_valid`` is low. A frame that completes no item places
nothing and sends no beat.

Status stream
-------------

One status word is sent for every sector whose PI field the engine completes,
in the order of the sectors' PI fields in the link stream. A status word is
offered only after the PI field is checked and after the beat that holds the
sector's last byte (the last PI byte) has been accepted on the placement
stream, so a status never overtakes its data.

=====  ====================  ================================================================
Bit    Name                  Set when
=====  ====================  ================================================================
0      guard                 guard checking is enabled and the CRC of the sector's plaintext differs from the guard tag
1      application tag       application tag checking is enabled and the tag differs from the expected one
2      reference tag         reference tag checking is enabled and the tag differs from ``DUN[31:0]``
3      address rule          a frame of this exchange broke the carry address rule, see `Link stream`_
=====  ====================  ================================================================

A received application tag of 0xFFFF means that the sector was never written
with protection information (T10 Type 1 escape). Bits 0 to 2 are then zero
for that sector, whatever the other fields hold. Bit 3 is reported once, in
the status of the first sector of the exchange whose PI field is completed by
the frame that broke the rule or by a later frame.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. It accepts only 32-bit
transfers (``ahb_hsize`` = 2) at word-aligned addresses. Any other size, an
unaligned or unmapped address, and a write to a read-only register end with
the two-cycle ERROR response and change nothing. Reads and writes of the
registers below take no wait states, except a write to ``COMMAND``.

======  ===========  =====  ============  ==================================================================
Offset  Name         Type   Reset         Contents
======  ===========  =====  ============  ==================================================================
0x000   ``ID``       RO     see right     bits 31:8 0x525845, bits 7:4 the number of AES engines, bits 3:0 the revision, 2
0x004   ``STATUS``   RO     0             bit 0 ``READY``: the core side is out of reset and its context records are cleared
0x008   ``COMMAND``  WO     \-            a write starts a command (bits 3:0 the operation, bits 25:16 the index, other bits ignored); reads return 0
0x010   ``RDATA0``   RO     none          result of the last read command, bits 31:0
0x014   ``RDATA1``   RO     none          bits 63:32
0x018   ``RDATA2``   RO     none          bits 95:64
0x01C   ``RDATA3``   RO     none          bits 127:96
0x020   ``WDATA0``   RW     none          command data, bits 31:0
...     ...          ...    ...           ...
0x03C   ``WDATA7``   RW     none          command data, bits 255:224
======  ===========  =====  ============  ==================================================================

``WDATA`` and ``RDATA`` have no reset, so they hold their values through
either reset (they are unknown after power-up until written).

Commands
--------

A write to ``COMMAND`` holds the bus with wait states until the core side has
carried the command out, and then ends with OKAY. It ends with ERROR, and
nothing is changed, when the operation is not one of those below, or when the
core side is in reset as the command is issued. A command that a core reset
catches while it is carried out also ends with ERROR, and is then either done
whole or not at all. A command issued while the context records are being
cleared waits until the clear ends.

====  ===================  ==========  ==================================================================
Op    Name                 Index       Action
====  ===================  ==========  ==================================================================
1     ``WRITE_TWEAK_KEY``  key slot    tweak key K2 of the slot from ``WDATA0`` to ``WDATA7`` (AES-128 in ``WDATA0`` to ``WDATA3``)
2     ``WRITE_DATA_KEY``   key slot    last round keys of data key K1: AES-256 round keys 13 and 14 (13 in ``WDATA0`` to ``WDATA3``), AES-128 round key 10 in ``WDATA0`` to ``WDATA3``
3     ``WRITE_CONTEXT``    exchange    context record of the exchange from ``WDATA0`` to ``WDATA3``
4     ``READ_CONTEXT``     exchange    context record of the exchange into ``RDATA0`` to ``RDATA3``
5     ``READ_COUNTERS``    ignored     ``RDATA0`` to ``RDATA3`` the counters below
====  ===================  ==========  ==================================================================

``READ_COUNTERS`` returns four words.

==========  ==============================================================================================
Word        Contents
==========  ==============================================================================================
``RDATA0``  the number of dropped frames
``RDATA1``  bits 9:0 the exchange of the last dropped frame, bits 31:10 zero
``RDATA2``  the number of status words accepted with any of ``sts_err[2:0]`` set (PI errors)
``RDATA3``  the number of status words accepted with ``sts_err[3]`` set (address-rule errors)
==========  ==============================================================================================

Each count is 32 bits wide and wraps from 0xFFFFFFFF to 0. A status word with
both kinds of error adds one to each of ``RDATA2`` and ``RDATA3``, and a
status word with several of bits 0 to 2 set adds one to ``RDATA2``. A status
word counts when it is accepted (``sts_valid`` and ``sts_ready`` high), not
when it is offered, so a status held by ``sts_ready`` low counts once. A
sector whose application tag is 0xFFFF has bits 0 to 2 clear and so adds
nothing to ``RDATA2``. The counts are cleared by the core reset and kept
through a fabric reset, see `Resets`_.

The key slot is bits 7:0 of the index (``COMMAND`` bits 23:16), and the key
commands ignore index bits 9:8. The round keys are those of the FIPS 197 key
expansion (section 5.2), so firmware expands K1 once when it loads the slot.
Keys are kept through a core reset.

Context record
--------------

Each exchange has a 128-bit context record. Firmware sets an exchange up by
writing the whole record with ``WRITE_CONTEXT``. The engine then updates the
offset, DUN, tweak valid, guard CRC, carry address and address error fields as
frames pass.

=========  ===============  ==============================================================
Bits       Field            Setup value and meaning
=========  ===============  ==============================================================
0          valid            1; 0 makes frames of the exchange be dropped
8:1        key slot         slot of K1 and K2
9          key size         1 for XTS-AES-256, 0 for XTS-AES-128
10         guard enable     check the guard tag
11         app enable       check the application tag
12         ref enable       check the reference tag
28:13      expected tag     expected application tag
92:29      DUN              DUN of the exchange's first sector; the engine counts it up modulo 2^64, for the tweak and ``sts_dun`` alike
102:93     offset           0; byte offset of the exchange's next byte within its sector
103        tweak valid      0; the engine computes the first tweak itself
119:104    guard CRC        0; running CRC of the current sector
126:120    carry address    0; bits 6:0 of the carried bytes' host address
127        address error    0; an address-rule error not yet reported
=========  ===============  ==============================================================

An exchange starts on a sector boundary, so the setup values above are the
only ones that firmware writes into the last five fields. Any other value
gives undefined placement for that exchange.

Requests that meet
------------------

* A key write and blocks of the same slot. Each block is encrypted with one
  key word, read whole, from before or after the write. Frames whose first
  word is accepted after the ``COMMAND`` write has ended use the new key. For
  the tweak key, such a frame uses the new K2 in every data unit that it
  begins, while a data unit already begun keeps its tweak. A data unit
  begins with the frame that brings its first byte. Blocks of earlier frames
  may use either, so firmware rewrites a slot only when no exchange with
  frames in flight uses it.
* A context write and frames of the same exchange. Frames whose first word is
  accepted after the ``COMMAND`` write has ended see the new record. The
  updates of a frame that was in flight are applied afterwards, field by
  field, to the fields listed above, so firmware writes a record only when no
  frame of the exchange is in flight. A frame is in flight until its last
  beat has been accepted. A frame that places nothing is in flight until a
  later frame of its context bank has been placed, or until 64 cycles
  without a word offered on the link have passed after its last word and the
  last beats and status words of all earlier frames were accepted. Updates
  never lose a field of another update: the engine merges each update into
  the record field by field, in the order it receives them.
* A ``READ_CONTEXT`` returns the record with the updates of every frame whose
  flight ended before the ``COMMAND`` write's address phase. The fields that
  a frame still in flight updates read from before or after its update.
* Frames of exchanges that share a context bank (equal ``link_xid[1:0]``) are
  served in arrival order. The order of their internal record updates is free,
  and every field ends with its last update.
* A status word and the placement of its sector, see `Status stream`_.
* A ``READ_COUNTERS`` and status words with errors. The core side takes the
  command at an edge that the ports do not show, so the outcome is given as a
  window. Take the rising ``fab_clk`` edge at which the ``COMMAND`` write's
  address phase is sampled, so that its data phase starts there, and the edge
  at which that write ends with OKAY. Every counted status word accepted
  after the last core reset and before the first edge is in the result, none
  accepted after the second is, and one accepted between the two may or may
  not be. A dropped frame is counted when the engine takes the frame's first
  word from its four-word link queue, which can be well after that word was
  accepted when the frames ahead are held up. A frame whose first word is
  accepted after the second edge is therefore never in ``RDATA0``, and a
  frame dropped earlier is in it once the link has been idle long enough for
  the queue to drain. ``RDATA1`` names the last frame that ``RDATA0`` counts.

Resets
------

Each reset port is synchronised into the domains it resets by two flip-flops,
for assertion and release alike, so the logic and the handshake outputs of a
domain enter and leave reset in the same cycle, at the second or third rising
edge after the port changes. At power-up the synchronisers start in an
unknown state, so the handshake outputs are unknown until that edge. The
neighbours must hold their own ``valid`` and ``ready`` low until their
resets end, which at power-up is later than that edge. Each reset must be held low for at least 32 ns (16 ``fab_clk``
cycles) with both clocks running. In ``scan_mode`` the synchronisers pass the
ports straight through.

While the core side is in reset, ``link_ready``, ``dma_valid`` and
``sts_valid`` are low, so no transfer happens on those streams. Every frame,
block and status in flight is dropped, and the dropped-frame, PI-error and
address-rule error counters are cleared. Keys stay in their memory, but after the reset the engine writes
zero into every context record, with ``link_ready`` low (256 cycles), so
frames of exchanges that were set up before the reset are dropped and counted
until firmware sets them up again. ``STATUS.READY`` reads
1 once the clear is done. The fabric side sees the core reset through its own
synchroniser and ends every command with ERROR while it lasts.

The AHB-Lite slave keeps a flag that is set while a transfer to it is in its
data phase. At every rising edge where ``ahb_hready`` is high, the flag is set
if ``ahb_hsel`` is high and ``ahb_htrans`` is NONSEQ or SEQ, and cleared
otherwise. It follows the bus in reset too, so it has no reset, and it is
clear from the first such edge with the bus idle, as at power-up. While the
fabric side is in reset, the slave takes no address phase. An address phase
to it that is sampled in reset sets the flag, and the transfer waits, because
``ahb_hreadyout`` is low while the flag is set. With the flag clear,
``ahb_hreadyout`` is high, so IDLE and BUSY transfers and the transfers of
other slaves go on through the reset. ``ahb_hresp`` is OKAY in reset, except
that an ERROR response whose first cycle was already given still gets its
second. When the reset ends with the flag set, the caught transfer gets the
two-cycle ERROR response and changes nothing. With the flag clear, the slave
is idle at once and serves an address phase in the first cycle after the
reset as usual. On a bus whose ``ahb_hready`` is the slave's own
``ahb_hreadyout``, a flag that powers up set holds the bus until the fabric
reset ends, and is then cleared by an ERROR response that no transfer waits
for. A command that the core side had already taken is completed whole on the
core side. The core keeps moving traffic through a fabric reset, and the
counters of ``READ_COUNTERS`` keep counting and keep their values.

A command is never half done: a key or context word is written whole or not
at all, whichever reset comes.

The 32GFC block
---------------

The 32GFC version of the block, the level ``rxe_32g``, has three AES engines
in place of five. Its ports, port names, clocks, timing, registers, commands
and context record are those of this document, and its revision is 2. Two
things differ:

* ``ID`` bits 7:4 read 3, its number of AES engines;
* it carries the payload of one 32GFC port, at least 25.6 Gb/s (3,200 MB/s)
  on a sustained stream of 2,048-byte AES-256 frames, where ``rxe`` carries
  64GFC (51.2 Gb/s). The rate for shorter frames is not specified.

Its netlist module, LEF macro, Liberty cell and GDS top cell are named
``rxe_32g``, so that both blocks can sit in one library.

Revisions
---------

========  =======  ====================================================================================
Revision  Release  Change
========  =======  ====================================================================================
1         1.0      first release: ``ID`` bits 3:0 read 1, and ``READ_COUNTERS`` returns zero in ``RDATA2`` and ``RDATA3``
2         1.1      ``READ_COUNTERS`` returns the PI-error and address-rule error counts in ``RDATA2`` and ``RDATA3``, and ``ID`` bits 3:0 read 2. Ports, timing and the other registers are unchanged
========  =======  ====================================================================================

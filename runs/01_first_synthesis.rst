First synthesis and the number of engines
=========================================

The whole design was synthesized at 740 ps on the SS libraries (LVT, RVT and
SLVT, registers kept by name) with seven, five and four AES engines, to set
``ENGINES``. The plan's estimate was 8,500 cells an engine and 24,000 for the
rest.

=================  ==========  ==========  ==========
Unit               N = 7       N = 5       N = 4
=================  ==========  ==========  ==========
``u_intake``       11,119      11,017      10,955
``u_realign``      5,424       5,443       5,466
``u_engines``      84,849      63,069      50,664
``u_pi``           2,430       2,438       2,412
``u_place``        4,329       4,317       4,294
``u_regs``         1,441       1,445       1,319
``u_ahb``          890         886         879
top                1,317       1,312       1,210
one engine         9,097       9,136       9,111
total              111,799     89,927      77,199
flip-flops         22,990      19,880      18,303
=================  ==========  ==========  ==========

An engine costs about 9,100 cells in itself and 12,400 with its share of the
array (the per-column registers of the key and block distribution, and a
deeper reorder queue). The rest of the design is about 28,000 cells. Both are
above the plan's estimates, mainly because of the registers that the
engine's two stages and the key schedule need at 740 ps.

The plan's rule picks the N whose count is nearest 80,000, which is four
(77,199). Four engines carry only 49.4 Gb/s of AES-256 ciphertext, against
the 52.4 Gb/s that a 64GFC payload needs with its tweak encryptions, so the
throughput goal (at least 51.2 Gb/s of payload) would be missed. We set
``ENGINES`` to five, the smallest count that carries 64GFC (61.7 Gb/s of
ciphertext). The cell count is then 12% above the plan's 80,000, within the
machine's limit for one level (about 110,000 synthesized cells), and the
floorplan is drawn for five engines in columns of three and two.

Worst slack by the synthesis estimate (ideal clocks, wires by fan-out) was
-115 ps at N = 5, on the context clear counter and the writer's beat merge.
Both met timing after placement and repair, without a change to the RTL
(see ``runs/runs.csv``).

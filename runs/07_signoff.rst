Whole sign-off of the routed layout
===================================

The whole sign-off run (``signoff run signoff/rxe.toml --record``, 8 cores,
38 minutes) was made on the layout that the flow builds at commit 6423847,
with the RTL frozen at ee36421: five engines, the SLVT clock tree, and the
ECO round that lifts hold at FF from 4.6 ps to 16.2 ps. It ended in
SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable (this run wrote ``runs/signoff.csv``).

How we got here
---------------

The first whole run, on the layout before the clock-tree and ECO stages,
failed nine checks. Seven of them could not run, because each SRAM clock
buffer had the name of its net and the netlist reader refused the netlist
(see the SRAM clock net record). The crossings check found 946 unlisted
crossings, all of the register port's command handshake, and the structure
check found the four aligned address bits of ``dma_addr`` constant and
``ahb_htrans[0]`` unread. We named the handshake's synchronisers and held
payloads as ``[[crossing]]`` entries, and listed the five port bits under
``[[allow]]`` with their reasons. Nothing in the design was changed for
these.

=====================  ================  ================
Figure                 First whole run   This run
=====================  ================  ================
Checks failed          9                 0
Setup slack, SS        36.2 ps           36.2 ps
Hold slack, FF         2.9 ps            14.3 ps
``core_clk`` skew      not measured      36.0 ps
Router violations      0                 0
DRC violations         0                 0
IR drop                not measured      0.85% (6.0 mV)
Power, TT workload     not measured      163.8 mW
=====================  ================  ================

Other figures of this run: line coverage 99.9%, branch coverage 98.9%,
mutants 29 of 30 and 19 of 20 caught, 93,352 synthesized cells, 116,142
placed cells and 63.1% utilisation after routing, 1.09 m of signal wire.

What it left out
----------------

* The SRAMs have typical timing only, so every path through them and their
  power are estimates, as the run's notes say.
* The DRC deck ran on 139 of the die's 693 windows. The 69,769 markers of
  the 13 rules that stock ASAP7 blocks also break were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The SRAMs are black boxes.
* IR drop is static, fed over all 63 M9 supply straps. The chip's grid above
  the block adds its own drop.
* Two mutants survive, and we found no port at which either shows. Mutant 1
  makes every firmware command also start a context read. That read has the
  lowest priority at its bank, its result goes only to the firmware port, and
  it ends before the register unit can accept another read command, so
  ``RDATA`` never changes. Mutant 97 reloads the exchange index of one queue
  entry when an engine result arrives. Results arrive only for data blocks,
  and nothing downstream reads a data block's exchange index. The five other
  survivors of the first draw each got a test that now catches them.

Report
------

The run's report, without its list of surviving mutants::

    signoff 1.6d: rxe (block, asap7); logs in build/signoff/rxe
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 89 s
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 1
    PASS  bench        16 of 16 items passed, 103 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 150 s
            note: 16 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    6 of 6 items passed, 188 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 197 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 243 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  rtl          7 of 7 items passed, 856 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 16 of 71113 compare points rest on 20000 random cycles (u_pi.take_share[0], u_pi.take_share[10], u_pi.take_share[11] and 13 more)
    PASS  electrical   13 of 13 items passed, 959 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 961 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  slack        36 of 36 items passed, 965 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 965 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 977 s
    PASS  lvs          7 of 7 items passed, 989 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 1002 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1252 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 1396 s
            note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 1450 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
            note: 69769 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 1830 s
    PASS  clocks       16 of 16 items passed, 1831 s
    PASS  constrained  19 of 19 items passed, 1831 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n
    PASS  sdc          21 of 21 items passed, 1831 s
            note: the design's flow.sdc names constraints/rxe_shift.sdc, which the main [[mode]] does not list
    PASS  routing      6 of 6 items passed, 2255 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=23772 bench_payload_gbps=59.58 synth_cells=93352 die_area_um2=67425 core_area_um2=65141 cell_area_um2=18373 wire_length_um=1.0936e+06 power_mw=163.77 period_ns=0.74 setup_slack_ns=0.036206 hold_slack_ns=0.014265 timed_endpoints=96659 exceptions=7 excepted_endpoints=4404 max_delays_ns=4.74
    SIGNOFF PASS rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

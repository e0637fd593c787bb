Closure of rxe_32g for release 1.2
==================================

After the recorded sign-off of the first pass (``runs/17_rxe_32g_first_pass.rst``,
layout of baf19f1) the bench changed (``eco/tb.patch`` and the derivative's
488-byte held frame), and only the function group and gate simulation had
been run again. This record is the sign-off of the final state in every
group. On the way, drawing the orientation table of the integration notes for
the derivative's own outline showed that the first-pass die put a mirrored
copy's pins half a pin track off the chip's tracks (review finding D6), so
the outline changed before the sign-off.

The outline
-----------

Each die side must be 0.032 um past a multiple of 0.256 um, so that the
reserved M6 and M7 tracks map onto themselves in a mirrored copy. The
first-pass die, 313.632 x 197.664 um, meets that, but both sides are also
multiples of the 0.048 um pitch of the M4 and M5 pin tracks. A pin on a track
at 0.012 um from one edge then lands 0.012 um short of a track multiple from
the other, that is 0.024 um off the chip's tracks, outside the pin's 0.024 um
width; ``rxe``'s sides miss by 0.008 um. The floorplan stage now checks the
miss of each side (``flow/floorplan.tcl``, 3bb0285), and on the first-pass
die it stopped (commit 160f841 with the new rule)::

    floorplan: die x size 313.632 um puts mirrored pins 0.024 um off the 0.048 um pin tracks, over 0.008 um;
    die y size 197.664 um puts mirrored pins 0.024 um off the 0.048 um pin tracks, over 0.008 um

The new die is one reserved step wider and one lower, with the same core
(``derivative/settings.tcl``): 313.888 um (0.032 + 1,226 x 0.256) by
197.408 um (0.032 + 771 x 0.256), 61,964.0 um2, within the locked outline
goal of 62,056 um2, with margins of 2.42 um on the east and 1.93 um on the
north. Both sides miss by 0.008 um. The rxe rule is unchanged for rxe (its
sides miss by 0.008 um), so its floorplan is unchanged.

The flow
--------

``make rxe_32g-gds`` (7 threads, about 8 minutes), the stages' own lines::

    floorplan: die 313.888 x 197.408 um (61964.0 um2), core 309.312 x 193.320 um, aspect 1.600, 716 rows
    floorplan: utilisation at placement start 59.9%, band 56% to 64%
    pdn: first M9 strap centre 3.344 um from the die's west edge, pitch 10.24 um
    place: 79258 cells, 10.5% of them SLVT
    place: worst slack 15.4 ps, total negative slack 0 ps
    cts: core_clk at SS, insertion 306.4 ps, skew 22.3 ps at 19357 register and SRAM pins
    cts: setup worst 34.6 ps, total 0 ps; hold worst 20.0 ps
    route: setup worst 8.2 ps, total 0 ps; hold worst 1.8 ps
    eco: 2535 cells added (BUFx2_ASAP7_75t_R 2522 BUFx2_ASAP7_75t_SL 4 BUFx4_ASAP7_75t_R 9), 1302 resized, 0 removed
    eco: 0 router violations after the round
    final: SS setup worst 8.2 ps, hold worst 46.5 ps
    final: FF setup worst 198.6 ps, hold worst 15.5 ps
    final: core_clk at SS, insertion 308.2 ps, skew 39.1 ps at 19357 register and SRAM pins

Against the first pass (``rxe``'s pin order, 17.7 ps at SS in the flow's
final timing, insertion 288.5 ps, skew 27.0 ps), the worst setup path is the
same engine round logic (``u_engines.g_engine[1].u_engine.round_state[124]``),
and the tree is 19.7 ps longer with 12.1 ps more spread: the pins were spread
again over the new edges, and placement and the tree follow them. Both stay
within the plan's 380 ps and 60 ps. The final DEF has the sha256
``3ed74ed3b358...``.

Sign-off
--------

``signoff run signoff/rxe_32g.toml --record -j 6`` on this build (commit
3bb0285 with the scripts and make rules of 772c0cf, which do not touch the
layout), beside one DRC draw of 3 cores, 19:53 to 20:38:

.. code-block:: text

    PASS  lock, size, structure, design, equiv, crossings, bench, placement, grid, coverage, rtl, lvs, macros,
          parasitics, electrical, slack, corners, power, gatesim, exceptions, constrained, clocks, sdc,
          routing, ir, drc, mutants, goals
    N/A   frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
          [[rebuilt]] view is listed), levels (no hardened block), faults (no [[fault]] listed), record
          (15 figures written to runs/signoff.csv)
    figures: bench_cycles=39204 bench_payload_gbps=36.13 synth_cells=72251 die_area_um2=61964
    core_area_um2=59796 cell_area_um2=15035 wire_length_um=9.6847e+05 power_mw=142.02 period_ns=0.74
    setup_slack_ns=0.016214 hold_slack_ns=0.01445 timed_endpoints=84395 exceptions=7 excepted_endpoints=4458
    SIGNOFF PASS rxe_32g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ===============  ===============
Figure                                       first pass       this layout
===========================================  ===============  ===============
setup, SS                                    +22.7 ps         +16.2 ps
hold, FF                                     +16.1 ps         +14.5 ps
port-register skew, ``core_clk`` SS          14.6 ps          23.0 ps
IR drop, VDD and VSS                         0.83%            0.83%, 0.82%
power, TT, AES-256 workload (estimate)       141.9 mW         142.0 mW
die area                                     61,993.8 um2     61,964.0 um2
cell area                                    15,020 um2       15,035 um2
payload, AES-256 workload                    36.13 Gb/s       36.13 Gb/s
line and branch coverage                     99.85%, 98.93%   99.85%, 98.93%
mutants caught                               29/30, 19/20     29/30, 19/20
===========================================  ===============  ===============

The surviving mutants are 1 and 95, as before (``rxe``'s 1 and 97, no port
effect). The DRC deck read 128 of the die's 640 windows with no violation;
draws of other seeds are recorded on their own. ``runs/signoff.csv``
holds this run's figures, which the release run's ``record`` check compares.

Own checks
----------

``make rxe_32g-checks`` on the same build passed: utilisation 59.7% at
placement start with the placed taps; 1,542 signals cross the macro rows'
east end against 1,969 free M6 tracks (78%), with 57 of the record group's,
433 of the residual group's and 462 of the tweak group's 512 read registers
and 264 of the 274 link boundary registers in the band; DFM 0 of 6 failed
(``runs/dfm_32g.txt``); the flow gate; 16 scan chains of 19,790 flops shift;
control outputs known after reset; SLVT 13,865 of 94,755 cells (14.6%);
``check-clock`` in both modes; the pin order of the link and DMA/status
edges equals ``rxe``'s.

The generated files (``make rxe_32g-generated-update``, then
``make rxe_32g-generated`` equal): ``runs/dfm_32g.txt``,
``doc/pins_32g.csv`` (699 signal pins) and ``doc/model_compare_32g.rst``.
The models agree with flat timing within 10 ps on every port figure but
these, each explained in the integration notes: the reset inputs' hold (no
arc in the ``func`` models, a different path in the ``shift`` models),
``ahb_haddr[6]`` hold at SS (+10.7 ps, the model asks more) and
``dma_valid``'s earliest output in the ``shift`` mode at SS (-13.8 ps, the
model's earliest path is the combinational arc from ``core_rst_n`` in
``scan_mode``, marked as behind joint inputs). ``make rxe_32g-generated-bad``
saw the comparison fail on a DFM report with one figure changed.

Not done here: the equivalence of this netlist (CI's ``rxe_32g-equivalence``
and the release run's sign-off ``equiv`` and ``rtl`` cover it), and the bad
inputs of the other own checks on this layout (the release run's).

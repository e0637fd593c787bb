Port-register skew of the derivative
====================================

The whole sign-off run of ``rxe_32g`` on its layout with the mend of long
one-word chains (``runs/30_chains.rst``) failed on one item of the clock
group, and the run's figures did not match the record of the layout before
that mend. This record covers the cause, the mend of the derivative's clock
tree, and the whole run that signed the derivative off.

Cause
-----

``signoff run --record -j 8 signoff/rxe_32g.toml`` on the build of commit
867a49b::

    fail port_skew/func/SS/core_clk: 0.040109 ns (at most 0.037), u_intake.boundary_q[11]$_DFF_P_/CLK at 0.3007, mean 0.2605; 2 of 607 port registers over

The limit is 5% of the 740 ps period. On that layout, rebuilt here from the
same commit, a scratch timing of the routed database with extracted wires
(not committed) traced the clock path of the late registers. Both sit on the
leaf net ``clknet_leaf_331_core_clk`` beside the context banks, whose 26
registers all arrive within 1.5 ps of one another. Four levels above it, the
branch buffer ``clkbuf_6_2__f_core_clk``, a BUFx6f driving 8 loads, slews
73.0 ps at SS, against 9.5 to 50.0 ps at every other buffer on that path.
Every register under it arrives late, and the link boundary registers among
them are port registers: in the scratch timing, the late end of the 607
registers was 35.4 ps past their mean, the early end 17.5 ps before it.

The grade has the same mend in its ECO round (``runs/23_rxe_1g5_closure.rst``):
``eco_clock_slew_limit`` gives the largest tree buffer, BUFx12f, to every
smaller tree buffer that slews over the limit at SS, and the round then
places and routes the changed cells again. The derivative's settings now set
that limit to 50 ps.

Layout
------

``make rxe_32g-gds`` on the build of commit c64ed68 (7 threads, 4 min 15 s
from synthesis to GDS). The round's log::

    eco: clock buffer clkbuf_6_2__f_core_clk (BUFx6f_ASAP7_75t_SL) slews 73.0 ps at SS, over 50 ps: BUFx12f_ASAP7_75t_SL
    eco: 2855 cells added (BUFx2_ASAP7_75t_R 2853 BUFx4_ASAP7_75t_R 2), 1104 resized, 0 removed; wires of 2129 nets taken up
    eco: 0 router violations after the round
    eco: after the round, setup worst 13.1 ps at SS, hold worst 19.3 ps at FF and 39.5 ps at SS

No other buffer was over 50 ps. In the scratch timing the late end moved from
35.4 ps to 25.8 ps past the mean, and the early end stayed at 17.4 ps before
it. ``make rxe_32g-checks`` passed: insertion delay 310.8 ps and skew 44.7 ps
at SS (212.1 ps and 35.0 ps at FF), against 319.4 ps and 53.4 ps before;
mean port-register arrival 292.0 ps on the west edge and 277.4 ps on the
east; SLVT 13.4%; all 16 scan chains shift. ``make rxe_32g-generated`` failed
on ``doc/model_compare_32g.rst``, whose clock arrivals moved (latest
``core_clk`` arrival at SS 290.7 ps, against 299.0 ps), and passed after
``make rxe_32g-generated-update``. ``make rxe_32g-equivalence`` proved the
final netlist equal to the RTL.

Sign-off
--------

``signoff run --only clocks,record --out DIR -j 8`` on that layout (32 min)
passed the clock group: port skew 30.6 ps at SS. Its record check ended in
ERROR, "the checks that ran gave no figure", so that run signs nothing off.

``signoff run --record -j 8 signoff/rxe_32g.toml`` on the same layout
(49 min 56 s)::

    SIGNOFF PASS rxe_32g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass port_skew/func/SS/core_clk: 0.030645 ns (at most 0.037), u_intake.boundary_q[11]$_DFF_P_/CLK at 0.2911, mean 0.2605; 0 of 607 port registers over
    pass port_skew/func/TT/core_clk: 0.02454 ns (at most 0.037), u_intake.boundary_q[11]$_DFF_P_/CLK at 0.2313, mean 0.2068; 0 of 607 port registers over
    pass port_skew/func/FF/core_clk: 0.021603 ns (at most 0.037), u_intake.boundary_q[11]$_DFF_P_/CLK at 0.2009, mean 0.1793; 0 of 607 port registers over
    pass setup/func/SS: 0.017423 ns (at least 0), u_engines.g_engine[2].u_engine.half_state[40]$_DFF_P_/QN to u_engines.g_engine[2].u_engine.round_state[5]$_DFF_P_/D
    pass hold/func/FF: 0.01794 ns (at least 0), u_intake.u_context.drain_wdata_q[97]$_DFF_P_/QN to u_intake.u_context.g_bank[2].u_bank.u_record.u_macro/wd_in[97]
    pass drop/VSS: 0.90614 % (at most 3), 6.34 mV at clkbuf_sram_4 (5.562, 85.86)
    pass total: 143.1 mW on the run test=workload, mode func, corner TT
    pass all: 90 % (at least 85), 27 of 30 caught
    pass control: 85 % (at least 70), 17 of 20 caught
    figures: bench_cycles=39193 bench_payload_gbps=36.14 synth_cells=83042 die_area_um2=61964 core_area_um2=59796 cell_area_um2=18022 wire_length_um=1.0826e+06 power_mw=143.12 period_ns=0.74 setup_slack_ns=0.017423 hold_slack_ns=0.01794 timed_endpoints=98990 exceptions=7 excepted_endpoints=4622 max_delays_ns=4.74

DRC found 0 violations in 128 of 640 windows, LVS passed (no device
extraction: ASAP7 has no LVS deck), and the mutants that survived are 1, 18
and 25, as before. The run rewrote the derivative's rows of
``runs/signoff.csv``.

The record
----------

The rows that the run replaced were written by the derivative's whole run on
its layout before the mend of long chains (``runs/29_mend.rst``). Two of its
figures moved past the record's bounds:

* Cell area, 18,022 um2 against 17,635 um2 (2.2%, bound 2%). The mend's RTL
  has 513 more cells after synthesis (83,042 against 82,529): the start
  spacing and the pipelined drain of the context controller.
* Excepted endpoints, 4,622 against 4,602. The figure is the sum, over the
  seven exceptions and both modes, of the endpoints that each one covers. A
  scratch timing of the placed databases of commit 6946049 (before the mend)
  and of this layout, with each mode's SDC, counted the endpoints of paths
  from the reset ports and between the clocks::

                              before the mend   with the mend
      func, core_clk to fab_clk      136              136
      func, fab_clk to core_clk      403              403
      func, from the resets           10                9
      shift, core_clk to fab_clk     140              140
      shift, fab_clk to core_clk     403              403
      shift, from the resets        1209             1220

  Each count stands twice, once for the bound (``set_max_delay``) and once
  for the hold exception that goes with it, so the totals are 4,602 and
  4,622. In shift mode the reset ports reach every register with a
  synchronous reset. The mend takes out 8 such registers (the drain state,
  index and pipe of the old drain) and adds 19 (``in_frame_q``,
  ``since_start_q`` 3, ``entry_busy_q`` 4, ``entry_hold_q`` 8,
  ``stage_valid_q`` 3): 11 more. In func mode the reset ports end at the
  three reset synchronizers and at a few gate pins of the register
  interface, whose names and count follow synthesis (7 before, 6 now).
  No exception's text changed.

The other figures lie within their bounds: setup slack +17.4 ps against
+24.4 ps (0.9% of the period), hold +17.9 ps against +17.0 ps, power
143.1 mW against 142.9 mW, wire length 1.083 m against 1.098 m.

# rxe_1g5: the 64GFC block's 1.5 GHz speed grade, 1.1's function laid out anew in the 1.0 outline with 1.0's pins

G15 := build/rxe_1g5
G15_DESIGN := speedgrade/design.json
G15_SETTINGS := speedgrade/settings.tcl
G15_SDC := constraints/rxe_1g5_func.sdc
# ECO 1 first (1.1's function), then the grade's name, then its own timing changes in the order that they were made,
# then the fix
G15_PATCHES := $(ECO1_PATCHES) speedgrade/rtl.patch $(sort $(wildcard speedgrade/rtl_*.patch)) speedgrade/tb.patch \
  $(FIX_PATCHES)

# the flow's own rules, run for this level
G15_MAKE := $(MAKE) --no-print-directory BUILD=$(G15) TOP=rxe_1g5 DESIGN=$(G15_DESIGN) SETTINGS=$(G15_SETTINGS) \
  FUNC_SDC=$(G15_SDC) FLOORPLAN_INPUTS=release/rxe_1.0.lef FLOW_GATE_ARGS="--route $(G15)/eco --stage eco"

# patched copies of the released RTL and testbench
.PHONY: rxe_1g5-source
rxe_1g5-source: $(G15)/source.done

$(G15)/source.sum: FORCE
	$(call digest,$(wildcard rtl/* tb/*) $(G15_PATCHES) $(FIX_TOP_PATCH))

$(G15)/source.done: $(G15)/source.sum
	rm -rf $(G15)/rtl $(G15)/tb
	cp -r rtl tb $(G15)/
	for patch in $(G15_PATCHES); do patch -d $(G15) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(call fix_top,$(G15),rxe_1g5)
	touch $@

# synthesis and layout through the flow's own stages
.PHONY: rxe_1g5-synth rxe_1g5-place rxe_1g5-route rxe_1g5-gds
rxe_1g5-synth: $(G15)/source.done
	+$(G15_MAKE) synth

rxe_1g5-place: $(G15)/source.done
	+$(G15_MAKE) place

rxe_1g5-route: $(G15)/source.done
	+$(G15_MAKE) route

rxe_1g5-gds: $(G15)/source.done
	+$(G15_MAKE) gds

# the final netlist against the patched RTL copy
.PHONY: rxe_1g5-equivalence rxe_1g5-early
rxe_1g5-equivalence: $(G15)/source.done
	+$(G15_MAKE) equivalence

# sign-off's checks before routing, on the placed database
rxe_1g5-early: $(G15)/source.done
	+$(G15_MAKE) place
	$(SIGNOFF) run signoff/rxe_1g5.toml --early $(G15)/place/rxe_1g5.def --out $(G15)/early

# The failing setup endpoints of the placed and the routed database at SS, by group of paths, for the run records
G15_PATHS := $(G15)/paths

.PHONY: rxe_1g5-paths
rxe_1g5-paths: $(G15_PATHS)/place_groups.txt $(G15_PATHS)/final_groups.txt

$(G15_PATHS)/place.csv: $(G15)/place/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< SDC=$(G15_SDC) OUT=$@ SETTINGS=$(G15_SETTINGS) $(call lay_out,flow/paths.tcl) \
	  > $(@D)/place_log.txt 2>&1 || { tail -20 $(@D)/place_log.txt; exit 1; }
	@grep '^paths:' $(@D)/place_log.txt

$(G15_PATHS)/final.csv: $(G15)/final/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< SDC=$(G15_SDC) OUT=$@ ROUTED=1 SETTINGS=$(G15_SETTINGS) $(call lay_out,flow/paths.tcl) \
	  > $(@D)/final_log.txt 2>&1 || { tail -20 $(@D)/final_log.txt; exit 1; }
	@grep '^paths:' $(@D)/final_log.txt

$(G15_PATHS)/%_groups.txt: $(G15_PATHS)/%.csv scripts/retime_groups.py
	$(PYTHON) scripts/retime_groups.py $< > $@
	@cat $@

# The start layout of sign-off's [frozen] comparison: the 1.0 final DEF rebuilt from this checkout, under the grade's
# design name so that the comparison reads it as the same block; nothing else in it changes.
G15_FROZEN_START := $(G15)/frozen/rxe_1.0.def

.PHONY: rxe_1g5-frozen-start
rxe_1g5-frozen-start: $(G15_FROZEN_START)

$(G15_FROZEN_START): $(FINAL)/rxe.odb
	@mkdir -p $(@D)
	sed '0,/^DESIGN rxe ;$$/s//DESIGN rxe_1g5 ;/' $(FINAL)/rxe.def > $@
	grep -q '^DESIGN rxe_1g5 ;$$' $@

# The gate-level testbenches instantiate the top by the name that this file defines, and the clock check holds the
# mean port-register arrival of each edge within 10 ps of 1.0's.
G15_CHECK_VARS := CHECK_DEFINES=$(G15)/checks/top.svh CLOCK_ARRIVAL_REFERENCE=speedgrade/port_arrivals_1.0.csv \
  CLOCK_ARRIVAL_BOUND=10

$(G15)/checks/top.svh:
	@mkdir -p $(@D)
	echo '`define RXE_TOP rxe_1g5' > $@

# views for the chip, as for rxe, each named rxe_1g5, with the tables of the chains, which are stitched anew: one
# line a chain, and one line a flop in shift order from scan_in
G15_HANDOFF := $(G15)/handoff
G15_VIEWS := $(addprefix $(G15_HANDOFF)/rxe_1g5,.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(G15_HANDOFF)/rxe_1g5_dfm.txt
G15_CHAINS := $(G15_HANDOFF)/rxe_1g5_scan_chains.csv

.PHONY: rxe_1g5-handoff
rxe_1g5-handoff: $(G15)/source.done
	+$(G15_MAKE) $(G15_VIEWS)
	+$(MAKE) --no-print-directory $(G15_CHAINS)

$(G15_CHAINS): $(G15)/final/rxe_1g5.odb scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(G15)/final/rxe_1g5.v --models $(KIT_MODEL_FILES) $(SRAM_MODELS) \
	  --record $(G15)/place/log.txt --table $@ $(G15_HANDOFF)/rxe_1g5_scan_flops.csv > $(G15_HANDOFF)/scan_chains.txt \
	  || { cat $(G15_HANDOFF)/scan_chains.txt; exit 1; }
	@tail -1 $(G15_HANDOFF)/scan_chains.txt

# Generated files of the grade that are committed, as level_generated gives them, and the chain table
$(eval $(call level_generated,G15,rxe_1g5,1g5,doc/scan_chains_1g5.csv))

$(G15_GEN)/scan_chains_1g5.csv: $(G15_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# the project's own checks on the grade's layout, and each one's planted bad input
.PHONY: rxe_1g5-checks rxe_1g5-bad-inputs rxe_1g5-ci-checks
rxe_1g5-checks: $(G15)/source.done $(G15)/checks/top.svh
	+$(G15_MAKE) $(G15_CHECK_VARS) check-floorplan check-dfm check-flow checks
	+$(MAKE) --no-print-directory rxe_1g5-lef rxe_1g5-pin-order

rxe_1g5-bad-inputs: $(G15)/source.done $(G15)/checks/top.svh
	+$(G15_MAKE) $(G15_CHECK_VARS) check-floorplan-bad check-floorplan-group-bad check-dfm-bad check-dfm-pads-bad \
	  check-dfm-trunk-bad check-flow-bad checks-bad check-clock-arrival-bad
	+$(MAKE) --no-print-directory rxe_1g5-lef-bad rxe_1g5-arrivals-bad rxe_1g5-generated-bad

# the checks that CI runs on the grade's layout
rxe_1g5-ci-checks: $(G15)/source.done
	+$(G15_MAKE) check-floorplan check-floorplan-group-bad check-dfm check-flow
	+$(MAKE) --no-print-directory rxe_1g5-pin-order

# The grade's abstract against the released 1.0 LEF: outline and every pin equal, the macro's name apart. The
# obstructions follow the grade's own wires and are not compared here; lef-tracks holds them off the reserved tracks.

.PHONY: rxe_1g5-lef rxe_1g5-lef-bad rxe_1g5-pin-order
rxe_1g5-lef: $(G15)/source.done
	+$(G15_MAKE) $(G15_HANDOFF)/rxe_1g5.lef
	$(PYTHON) scripts/lef_compare.py release/rxe_1.0.lef $(G15_HANDOFF)/rxe_1g5.lef --rename rxe rxe_1g5

# One pin moved by a track in a copy of the grade's LEF must fail the comparison.
rxe_1g5-lef-bad: $(G15)/source.done
	+$(G15_MAKE) $(G15_HANDOFF)/rxe_1g5.lef
	@mkdir -p $(G15)/compare
	$(PYTHON) tests/handoff/move_pin.py $(G15_HANDOFF)/rxe_1g5.lef $(G15)/compare/moved_pin.lef
	! $(PYTHON) scripts/lef_compare.py release/rxe_1.0.lef $(G15)/compare/moved_pin.lef --rename rxe rxe_1g5 \
	  > $(G15)/compare/moved_pin.txt
	grep -q 'lef_compare: FAIL' $(G15)/compare/moved_pin.txt
	@echo "rxe_1g5-lef-bad: pass, the comparison failed on the moved pin"

# the link edge and the DMA and status edge in 1.0's order
rxe_1g5-pin-order: $(G15)/source.done
	+$(G15_MAKE) final
	$(PYTHON) scripts/pin_order.py --same-as doc/pin_order.csv $(G15)/final/rxe_1g5.def

# speedgrade/port_arrivals_1.0.csv is generated by the clock check on the 1.0 layout rebuilt from this checkout (its
# first line names the generator). make signoff writes the figures again with 1.0's own checks, and this compares them
# with the committed copy; a copy with one figure changed must fail the comparison.
G15_ARRIVALS_BUILT := build/rxe/checks/clock/arrivals.csv

.PHONY: rxe_1g5-arrivals rxe_1g5-arrivals-bad
rxe_1g5-arrivals:
	test -s $(G15_ARRIVALS_BUILT)
	grep -v '^#' speedgrade/port_arrivals_1.0.csv | cmp - $(G15_ARRIVALS_BUILT)
	@echo "rxe_1g5-arrivals: pass, the committed 1.0 arrivals equal those of the rebuilt 1.0 layout"

rxe_1g5-arrivals-bad:
	test -s $(G15_ARRIVALS_BUILT)
	@mkdir -p $(G15)/compare
	sed 's/^west,core_clk,.*/west,core_clk,999.9/' speedgrade/port_arrivals_1.0.csv > $(G15)/compare/arrivals_changed.csv
	! grep -v '^#' $(G15)/compare/arrivals_changed.csv | cmp -s - $(G15_ARRIVALS_BUILT)
	@echo "rxe_1g5-arrivals-bad: pass, the comparison failed on a changed west figure"

# the placed picture, coloured by unit as for rxe
runs/rxe_1g5_placed.png: $(G15)/place/rxe_1g5.odb flow/picture.py
	DEF=$(G15)/place/rxe_1g5.def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# The 1.1 layout (its hand-off netlist and SS parasitics) re-timed at 666.7 ps, unchanged, in
# both modes: its failing endpoints with their cells' VT and the table by group, for the closure record.
G15_RETIME := $(G15)/retime_1.1

.PHONY: rxe_1g5-retime
rxe_1g5-retime: eco1-handoff
	@mkdir -p $(G15_RETIME)
	for mode in func shift; do sdc=$$([ $$mode = func ] && echo $(G15_SDC) || echo constraints/rxe_shift.sdc); \
	  CORNER=SS NETLIST=$(ECO1)/handoff/rxe.v TOP=rxe SPEF=$(ECO1)/handoff/rxe_SS.spef SDC=$$sdc \
	  OUT=$(G15_RETIME)/$$mode.csv sta -no_init -exit scripts/retime_paths.tcl > $(G15_RETIME)/$$mode.log 2>&1 \
	  || { tail -5 $(G15_RETIME)/$$mode.log; exit 1; }; grep '^retime_paths:' $(G15_RETIME)/$$mode.log; \
	  $(PYTHON) scripts/retime_groups.py --rst $(G15_RETIME)/$$mode.csv > $(G15_RETIME)/$${mode}_groups.txt || exit 1; done
	@cat $(G15_RETIME)/func_groups.txt

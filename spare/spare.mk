# rxe_1g5b: revision B of the speed grade, the grade with groups of spare cells, made on its routed database.
# The macro keeps the grade's name, rxe_1g5, in every view.

G15B := build/rxe_1g5b
G15B_SPARE := $(G15B)/spare
G15B_FINAL := $(G15B)/final
G15B_SETTINGS := speedgrade/settings.tcl
G15B_COMMON := flow/kit.tcl flow/settings.tcl $(G15B_SETTINGS) $(TOOL_HOOKS)

# the grade's routed database
.PHONY: rxe_1g5b-start
rxe_1g5b-start: rxe_1g5-gds

# spare stage
$(G15B_SPARE)/inputs.sum: rxe_1g5b-start FORCE
	$(call digest,$(G15)/final/rxe_1g5.odb $(G15_SDC) spare/spares.tcl spare/settings.tcl $(G15B_COMMON))

$(G15B_SPARE)/rxe_1g5.odb: $(G15B_SPARE)/inputs.sum
	STAGE_DIR=$(@D) INPUT_DB=$(G15)/final/rxe_1g5.odb SDC=$(G15_SDC) TOP=rxe_1g5 SETTINGS=$(G15B_SETTINGS) \
	  $(call lay_out,spare/spares.tcl) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -h '^spare:' $(@D)/log.txt

# final views and GDS, as for the grade
$(G15B_FINAL)/inputs.sum: $(G15B_SPARE)/rxe_1g5.odb FORCE
	$(call digest,$(G15B_SPARE)/rxe_1g5.odb $(G15_SDC) flow/final.tcl $(G15B_COMMON))

$(G15B_FINAL)/rxe_1g5.odb: private INPUT_DB = $(G15B_SPARE)/rxe_1g5.odb
$(G15B_FINAL)/rxe_1g5.odb: private FUNC_SDC = $(G15_SDC)
$(G15B_FINAL)/rxe_1g5.odb: private TOP = rxe_1g5
$(G15B_FINAL)/rxe_1g5.odb: private SETTINGS = $(G15B_SETTINGS)
$(G15B_FINAL)/rxe_1g5.odb: $(G15B_FINAL)/inputs.sum
	$(call run_stage,flow/final.tcl)

$(G15B_FINAL)/rxe_1g5.v $(G15B_FINAL)/rxe_1g5.def: $(G15B_FINAL)/rxe_1g5.odb ;

$(G15B_FINAL)/rxe_1g5.gds: $(G15B_FINAL)/rxe_1g5.odb flow/gds.py
	DEF=$(G15B_FINAL)/rxe_1g5.def GDS=$@ $(KLAYOUT) -zz -r flow/gds.py

.PHONY: rxe_1g5b-spare rxe_1g5b-final rxe_1g5b-gds
rxe_1g5b-spare: $(G15B_SPARE)/rxe_1g5.odb
rxe_1g5b-final: $(G15B_FINAL)/rxe_1g5.odb
rxe_1g5b-gds: $(G15B_FINAL)/rxe_1g5.gds

# Setup endpoints under 30 ps at SS in the grade and in revision B, each layout timed as its final stage times it, and the
# endpoints that lost more than 2 ps, for the run record
G15B_PATHS := $(G15B)/paths
G15B_PATH_BOUND := 30

define spare_paths
@mkdir -p $(@D)
STAGE_DIR=$(@D) INPUT_DB=$(1) SDC=$(G15_SDC) OUT=$@ ROUTED=1 SLACK_MAX=$(G15B_PATH_BOUND) SETTINGS=$(G15B_SETTINGS) \
  $(call lay_out,flow/paths.tcl) > $(@:.csv=_log.txt) 2>&1 || { tail -20 $(@:.csv=_log.txt); exit 1; }
@grep '^paths:' $(@:.csv=_log.txt)
endef

$(G15B_PATHS)/rxe_1g5.csv: $(G15)/final/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	$(call spare_paths,$<)

$(G15B_PATHS)/rxe_1g5b.csv: $(G15B_FINAL)/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	$(call spare_paths,$<)

.PHONY: rxe_1g5b-paths
rxe_1g5b-paths: $(G15B_PATHS)/rxe_1g5.csv $(G15B_PATHS)/rxe_1g5b.csv spare/path_compare.py
	$(PYTHON) spare/path_compare.py $(G15B_PATHS)/rxe_1g5.csv $(G15B_PATHS)/rxe_1g5b.csv --bound $(G15B_PATH_BOUND) \
	  --spares $(G15B_SPARE)/spares.csv $(G15B_FINAL)/rxe_1g5.def \
	  | tee $(G15B_PATHS)/compare.txt

# the grade's nets whose wires the stage changed, by kind
.PHONY: rxe_1g5b-rerouted
rxe_1g5b-rerouted: $(G15B_FINAL)/rxe_1g5.def spare/rerouted.py
	$(PYTHON) spare/rerouted.py $(G15)/final/rxe_1g5.def $(G15B_FINAL)/rxe_1g5.def --list $(G15B)/rerouted.csv \
	  | tee $(G15B)/rerouted.txt

# The grade's own checks on revision B, by the flow's rules with revision B's final database held as built. The
# chains are the grade's, so the scan check reads the grade's stitching record.
G15B_MAKE := $(MAKE) --no-print-directory BUILD=$(G15B) TOP=rxe_1g5 DESIGN=$(G15_DESIGN) SETTINGS=$(G15B_SETTINGS) \
  FUNC_SDC=$(G15_SDC) SYNTH=$(G15)/synth SCAN=$(G15)/scan PLACE=$(G15)/place SCAN_RECORD=$(G15)/place/log.txt \
  FLOW_GATE_ARGS="--route $(G15B_SPARE) --stage spare" -o $(G15B_FINAL)/inputs.sum -o $(G15)/synth/rxe_1g5.v
G15B_HANDOFF := $(G15B)/handoff

.PHONY: rxe_1g5b-checks rxe_1g5b-bad-inputs rxe_1g5b-ci-checks
rxe_1g5b-checks: $(G15B_FINAL)/rxe_1g5.odb $(G15)/checks/top.svh
	+$(G15B_MAKE) $(G15_CHECK_VARS) check-dfm check-flow checks
	+$(MAKE) --no-print-directory rxe_1g5b-spare-check rxe_1g5b-chains rxe_1g5b-lef rxe_1g5b-lef-tracks \
	  rxe_1g5b-pin-order

rxe_1g5b-bad-inputs: $(G15B_FINAL)/rxe_1g5.odb $(G15)/checks/top.svh
	+$(G15B_MAKE) $(G15_CHECK_VARS) check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad check-flow-bad checks-bad \
	  check-clock-arrival-bad
	+$(MAKE) --no-print-directory rxe_1g5b-spare-check-bad rxe_1g5b-scan-bad rxe_1g5b-chains-bad rxe_1g5b-lef-bad \
	  rxe_1g5b-lef-tracks-bad rxe_1g5b-pin-order-bad

# the checks that CI runs on revision B
rxe_1g5b-ci-checks: $(G15B_FINAL)/rxe_1g5.odb
	+$(G15B_MAKE) check-dfm check-flow
	+$(MAKE) --no-print-directory rxe_1g5b-spare-check rxe_1g5b-pin-order

# The unused spare flops stay out of the chains, so the chain table equals the grade's.
.PHONY: rxe_1g5b-chains
rxe_1g5b-chains: $(G15B_FINAL)/rxe_1g5.odb scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(G15B_HANDOFF)
	$(PYTHON) scripts/scan_chains.py $(G15B_FINAL)/rxe_1g5.v --models $(KIT_MODEL_FILES) $(SRAM_MODELS) \
	  --record $(G15)/place/log.txt --table $(G15B_HANDOFF)/rxe_1g5_scan_chains.csv $(G15B_HANDOFF)/rxe_1g5_scan_flops.csv \
	  > $(G15B_HANDOFF)/scan_chains.txt || { cat $(G15B_HANDOFF)/scan_chains.txt; exit 1; }
	cmp $(G15B_HANDOFF)/rxe_1g5_scan_chains.csv doc/scan_chains_1g5.csv
	@echo "rxe_1g5b-chains: pass, the chain table equals the grade's"

# The floorplan check's chain item passes a scan flop outside every chain only while nothing reads it: a copy with a
# spare flop's QN driving a spare inverter must fail it.
.PHONY: rxe_1g5b-chains-bad
rxe_1g5b-chains-bad: $(G15B_FINAL)/rxe_1g5.odb
	@mkdir -p $(G15B)/compare
	$(PYTHON) tests/floorplan/read_spare_flop.py $(G15B_FINAL)/rxe_1g5.def $(G15B)/compare/read_spare.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --settings $(G15B_SETTINGS) --start $(G15)/scan/rxe_1g5.def \
	  $(G15B)/compare/read_spare.def > $(G15B)/compare/read_spare.txt
	grep -E '^FAIL 16 of 16 chains whole, .* 1 read outside every chain' $(G15B)/compare/read_spare.txt
	@echo "rxe_1g5b-chains-bad: pass, the floorplan check failed on the spare flop read outside every chain"

# revision B's abstract: pins and outline equal to 1.0's, its obstructions off the reserved tracks
.PHONY: rxe_1g5b-lef rxe_1g5b-lef-bad rxe_1g5b-lef-tracks rxe_1g5b-lef-tracks-bad
# The LEF is written by the flow's own rule, which the sub-make alone holds.
.PHONY: rxe_1g5b-abstract
rxe_1g5b-abstract: $(G15B_FINAL)/rxe_1g5.odb
	+$(G15B_MAKE) $(G15B_HANDOFF)/rxe_1g5.lef

rxe_1g5b-lef: rxe_1g5b-abstract
	$(PYTHON) scripts/lef_compare.py release/rxe_1.0.lef $(G15B_HANDOFF)/rxe_1g5.lef --rename rxe rxe_1g5

rxe_1g5b-lef-bad: rxe_1g5b-abstract
	@mkdir -p $(G15B)/compare
	$(PYTHON) tests/handoff/move_pin.py $(G15B_HANDOFF)/rxe_1g5.lef $(G15B)/compare/moved_pin.lef
	! $(PYTHON) scripts/lef_compare.py release/rxe_1.0.lef $(G15B)/compare/moved_pin.lef --rename rxe rxe_1g5 \
	  > $(G15B)/compare/moved_pin.txt
	grep -q 'lef_compare: FAIL' $(G15B)/compare/moved_pin.txt
	@echo "rxe_1g5b-lef-bad: pass, the comparison failed on the moved pin"

rxe_1g5b-lef-tracks: rxe_1g5b-abstract
	$(PYTHON) scripts/lef_tracks.py --settings flow/settings.tcl $(G15B_HANDOFF)/rxe_1g5.lef

# An M6 obstruction laid over a reserved track in a copy of revision B's LEF must fail the check.
rxe_1g5b-lef-tracks-bad: rxe_1g5b-abstract
	@mkdir -p $(G15B)/compare
	awk '{ print } /^  OBS/ { obs = 1 } obs && /^    LAYER M6 ;/ && !done { print "     RECT  10.000 100.000 20.000 100.200 ;"; done = 1 }' \
	  $(G15B_HANDOFF)/rxe_1g5.lef > $(G15B)/compare/track_obstructed.lef
	! $(PYTHON) scripts/lef_tracks.py --settings flow/settings.tcl $(G15B)/compare/track_obstructed.lef \
	  > $(G15B)/compare/track_obstructed.txt
	grep -q '^lef_tracks: FAIL rxe_1g5 M6: .* 1 tracks covered' $(G15B)/compare/track_obstructed.txt
	@echo "rxe_1g5b-lef-tracks-bad: pass, the check failed on the obstruction over a reserved track"

# the link edge and the DMA and status edge in 1.0's order, and a copy with two pins swapped must fail
.PHONY: rxe_1g5b-pin-order rxe_1g5b-pin-order-bad
rxe_1g5b-pin-order: $(G15B_FINAL)/rxe_1g5.odb
	$(PYTHON) scripts/pin_order.py --same-as doc/pin_order.csv $(G15B_FINAL)/rxe_1g5.def

rxe_1g5b-pin-order-bad: $(G15B_FINAL)/rxe_1g5.odb
	@mkdir -p $(G15B)/compare
	sed -e 's/^\(    - \)link_data\[99\] + NET link_data\[99\] /\1SWAP + NET SWAP /' \
	  -e 's/^\(    - \)link_data\[85\] + NET link_data\[85\] /\1link_data[99] + NET link_data[99] /' \
	  -e 's/^\(    - \)SWAP + NET SWAP /\1link_data[85] + NET link_data[85] /' $(G15B_FINAL)/rxe_1g5.def > $(G15B)/compare/swapped.def
	! $(PYTHON) scripts/pin_order.py --same-as doc/pin_order.csv $(G15B)/compare/swapped.def > $(G15B)/compare/swapped_order.txt
	grep -q '^pin_order: FAIL west edge' $(G15B)/compare/swapped_order.txt
	@echo "rxe_1g5b-pin-order-bad: pass, the check failed on two swapped pins"

# the final netlist against the grade's patched RTL, with the grade's synthesis stages as hints
.PHONY: rxe_1g5b-equivalence rxe_1g5b-early
rxe_1g5b-equivalence: $(G15B_FINAL)/rxe_1g5.odb $(G15)/source.done
	+$(G15B_MAKE) -o $(G15B_FINAL)/rxe_1g5.v equivalence

# sign-off's checks before routing, on the spare stage's database
rxe_1g5b-early: $(G15B_FINAL)/rxe_1g5.odb
	$(SIGNOFF) run signoff/rxe_1g5b.toml --early $(G15B_FINAL)/rxe_1g5.def --out $(G15B)/early

# revision B's picture, with the spares in black
runs/rxe_1g5b_placed.png: $(G15B_FINAL)/rxe_1g5.odb flow/picture.py
	DEF=$(G15B_FINAL)/rxe_1g5.def IMAGE=$@ MARKED=$(G15B_SPARE)/added.txt $(KLAYOUT) -zz -r flow/picture.py

include spare/checks.mk

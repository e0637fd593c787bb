# rxe from RTL to GDS
# A stage runs again when the content of its inputs changes, not their dates.

BUILD ?= build/rxe
PYTHON ?= python3
KLAYOUT ?= klayout
SIGNOFF ?= signoff
DESIGN ?= design.json
ENGINES ?=

include tools/tools.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := constraints/rxe_func.sdc constraints/rxe_shift.sdc constraints/rxe_common.sdc
FLOW_COMMON := flow/kit.tcl flow/settings.tcl $(TOOL_HOOKS)

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PDN := $(BUILD)/pdn
SCAN := $(BUILD)/scan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final

.PHONY: model-compare distribution bad-inputs picture-routed all synth floorplan pdn scan place cts route eco final gds handoff picture check-floorplan check-dfm check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad check-flow check-flow-bad check-floorplan-bad early clean FORCE
.DELETE_ON_ERROR:

all: synth gds picture check-floorplan check-dfm

synth: $(SYNTH)/rxe.v $(SYNTH)/units.txt
floorplan: $(FLOORPLAN)/rxe.odb
pdn: $(PDN)/rxe.odb
scan: $(SCAN)/rxe.odb
place: $(PLACE)/rxe.odb
cts: $(CTS)/rxe.odb
route: $(ROUTE)/rxe.odb
eco: $(ECO)/rxe.odb
final: $(FINAL)/rxe.odb
gds: $(FINAL)/rxe.gds

# $(call digest,FILES,WORDS) writes the target only when the files' content or the words change
define digest
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,SCRIPT) runs a layout script with its folder and input in the environment
define run_stage
STAGE_DIR=$(@D) INPUT_DB=$(INPUT_DB) NETLIST=$(NETLIST) SDC=constraints/rxe_func.sdc \
  $(call lay_out,$(1)) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
@grep -h '^[a-z]*:' $(@D)/log.txt | grep -v '^generated-by' || true
endef

# synthesis
$(SYNTH)/inputs.sum: FORCE
	$(call digest,$(DESIGN) $(RTL) $(SDC) tools/synth.tcl,$(ENGINES))

$(SYNTH)/rxe.v: $(SYNTH)/inputs.sum
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["files"]))' > $(@D)/files.f
	$(call synthesize,$(@D)/files.f,constraints/rxe_func.sdc,$(@D),$(if $(ENGINES),ENGINES=$(ENGINES))) \
	  > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/log.txt || true

$(SYNTH)/units.txt: $(SYNTH)/rxe.v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py $< > $@
	@cat $@

# floorplan, power grid, scan flops, placement
$(FLOORPLAN)/inputs.sum: $(SYNTH)/rxe.v FORCE
	$(call digest,$(SYNTH)/rxe.v $(SDC) flow/floorplan.tcl $(FLOW_COMMON))

$(FLOORPLAN)/rxe.odb: private NETLIST = $(SYNTH)/rxe.v
$(FLOORPLAN)/rxe.odb: $(FLOORPLAN)/inputs.sum
	$(call run_stage,flow/floorplan.tcl)

$(PDN)/inputs.sum: $(FLOORPLAN)/rxe.odb FORCE
	$(call digest,$(FLOORPLAN)/rxe.odb flow/pdn.tcl $(FLOW_COMMON))

$(PDN)/rxe.odb: private INPUT_DB = $(FLOORPLAN)/rxe.odb
$(PDN)/rxe.odb: $(PDN)/inputs.sum
	$(call run_stage,flow/pdn.tcl)

$(SCAN)/inputs.sum: $(PDN)/rxe.odb FORCE
	$(call digest,$(PDN)/rxe.odb flow/scan_swap.tcl $(FLOW_COMMON))

$(SCAN)/rxe.odb: private INPUT_DB = $(PDN)/rxe.odb
$(SCAN)/rxe.odb: $(SCAN)/inputs.sum
	$(call run_stage,flow/scan_swap.tcl)

$(PLACE)/inputs.sum: $(SCAN)/rxe.odb FORCE
	$(call digest,$(SCAN)/rxe.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

$(PLACE)/rxe.odb: private INPUT_DB = $(SCAN)/rxe.odb
$(PLACE)/rxe.odb: $(PLACE)/inputs.sum
	$(call run_stage,flow/place.tcl)

$(CTS)/inputs.sum: $(PLACE)/rxe.odb FORCE
	$(call digest,$(PLACE)/rxe.odb $(SDC) flow/cts.tcl $(FLOW_COMMON))

$(CTS)/rxe.odb: private INPUT_DB = $(PLACE)/rxe.odb
$(CTS)/rxe.odb: $(CTS)/inputs.sum
	$(call run_stage,flow/cts.tcl)

$(ROUTE)/inputs.sum: $(CTS)/rxe.odb FORCE
	$(call digest,$(CTS)/rxe.odb $(SDC) flow/route.tcl $(FLOW_COMMON))

$(ROUTE)/rxe.odb: private INPUT_DB = $(CTS)/rxe.odb
$(ROUTE)/rxe.odb: $(ROUTE)/inputs.sum
	$(call run_stage,flow/route.tcl)

$(ECO)/inputs.sum: $(ROUTE)/rxe.odb FORCE
	$(call digest,$(ROUTE)/rxe.odb $(SDC) flow/eco.tcl $(FLOW_COMMON))

$(ECO)/rxe.odb: private INPUT_DB = $(ROUTE)/rxe.odb
$(ECO)/rxe.odb: $(ECO)/inputs.sum
	$(call run_stage,flow/eco.tcl)

$(FINAL)/inputs.sum: $(ECO)/rxe.odb FORCE
	$(call digest,$(ECO)/rxe.odb $(SDC) flow/final.tcl $(FLOW_COMMON))

$(FINAL)/rxe.odb: private INPUT_DB = $(ECO)/rxe.odb
$(FINAL)/rxe.odb: $(FINAL)/inputs.sum
	$(call run_stage,flow/final.tcl)

$(FINAL)/rxe.gds: $(FINAL)/rxe.odb flow/gds.py
	DEF=$(FINAL)/rxe.def GDS=$@ $(KLAYOUT) -zz -r flow/gds.py

# views for the chip, from the final build, each mode's and corner's timing model in a session of its own
HANDOFF := $(BUILD)/handoff
CORNERS := SS TT FF
MODES := func shift

handoff: $(addprefix $(HANDOFF)/rxe,.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(HANDOFF)/rxe_dfm.txt \
  doc/pin_order.csv runs/dfm.txt doc/model_compare.rst

$(HANDOFF)/rxe.odb $(HANDOFF)/rxe.gds $(HANDOFF)/rxe.def $(HANDOFF)/rxe.v: $(HANDOFF)/rxe.%: $(FINAL)/rxe.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rxe.lef: $(FINAL)/rxe.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< $(call lay_out,flow/abstract.tcl) \
	  > $(@D)/abstract_log.txt 2>&1 || { tail -40 $(@D)/abstract_log.txt; exit 1; }
	@grep '^abstract:' $(@D)/abstract_log.txt

$(HANDOFF)/rxe_%.sdc: $(FINAL)/rxe.odb constraints/rxe_%.sdc constraints/rxe_common.sdc flow/port_constraints.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< SDC=constraints/rxe_$*.sdc MODE=$* $(call lay_out,flow/port_constraints.tcl) \
	  > $(@D)/ports_$*_log.txt 2>&1 || { tail -40 $(@D)/ports_$*_log.txt; exit 1; }
	@grep '^ports:' $(@D)/ports_$*_log.txt

# $(call timing_view,MODE,CORNER) writes one timing model
define timing_view
STAGE_DIR=$(@D) INPUT_DB=$(FINAL)/rxe.odb SDC=$(HANDOFF)/rxe_$(1).sdc MODE=$(1) CORNER=$(2) $(call lay_out,flow/timing_views.tcl) \
  > $(@D)/views_$(1)_$(2)_log.txt 2>&1 || { tail -40 $(@D)/views_$(1)_$(2)_log.txt; exit 1; }
@grep '^views:' $(@D)/views_$(1)_$(2)_log.txt
endef

# The shift session reads the parasitics that the functional session of the same corner wrote.
$(HANDOFF)/rxe_shift_%.lib: $(FINAL)/rxe.odb $(HANDOFF)/rxe_shift.sdc $(HANDOFF)/rxe_%.lib flow/timing_views.tcl $(FLOW_COMMON)
	$(call timing_view,shift,$*)

$(HANDOFF)/rxe_%.lib: $(FINAL)/rxe.odb $(HANDOFF)/rxe_func.sdc flow/timing_views.tcl $(FLOW_COMMON)
	$(call timing_view,func,$*)

$(HANDOFF)/rxe_%.spef: $(HANDOFF)/rxe_%.lib ;

# the DFM report of the routed layout, for the chip and in the run records
$(HANDOFF)/rxe_dfm.txt: $(FINAL)/rxe.odb scripts/check_floorplan.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def --dfm $@ \
	  --trunks $(HANDOFF)/rxe_trunks.csv $(FINAL)/rxe.def > $(HANDOFF)/check_floorplan.txt || { tail -5 $(HANDOFF)/check_floorplan.txt; exit 1; }

runs/dfm.txt: $(HANDOFF)/rxe_dfm.txt
	cp $< $@

# The pin order is committed for the neighbours, and rewritten only when it changes.
doc/pin_order.csv: $(FINAL)/rxe.odb scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(FINAL)/rxe.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# the timing models against flat timing of the same layout on the port paths, for the integration notes
model-compare: doc/model_compare.rst

doc/model_compare.rst: $(addprefix $(HANDOFF)/rxe,.v _SS.lib _FF.lib _SS.spef _FF.spef) scripts/model_compare.py
	@mkdir -p $(BUILD)/compare
	$(PYTHON) scripts/model_compare.py --handoff $(HANDOFF) --corners SS FF --out $(BUILD)/compare/ports.csv \
	  --summary $@ --work $(BUILD)/compare/work > $(BUILD)/compare/summary.txt || { cat $(BUILD)/compare/summary.txt; exit 1; }
	@cat $(BUILD)/compare/summary.txt

# the key and block distribution of the routed layout: places, distances and slack at SS and FF
distribution: $(HANDOFF)/rxe.def $(HANDOFF)/rxe_SS.spef $(HANDOFF)/rxe_FF.spef scripts/distribution.py scripts/distribution_slack.tcl
	@mkdir -p $(BUILD)/distribution
	$(PYTHON) scripts/distribution.py $(HANDOFF)/rxe.def > $(BUILD)/distribution/places.txt || { cat $(BUILD)/distribution/places.txt; exit 1; }
	@cat $(BUILD)/distribution/places.txt
	for corner in SS FF; do CORNER=$$corner HANDOFF=$(HANDOFF) sta -no_init -exit scripts/distribution_slack.tcl \
	  > $(BUILD)/distribution/slack_$$corner.log 2>&1 || { tail -5 $(BUILD)/distribution/slack_$$corner.log; exit 1; }; \
	  grep '^distribution:' $(BUILD)/distribution/slack_$$corner.log; done

# picture of the placed layout
picture: runs/rxe_placed.png

runs/rxe_placed.png: $(PLACE)/rxe.odb flow/picture.py
	DEF=$(PLACE)/rxe.def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# the same picture of the routed layout
picture-routed: runs/rxe_routed.png

runs/rxe_routed.png: $(FINAL)/rxe.odb flow/picture.py
	DEF=$(FINAL)/rxe.def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# own checks of the floorplan and scan targets
check-floorplan: $(PLACE)/rxe.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def $(PLACE)/rxe.def

# the same targets on the routed layout, with its reserved tracks and clock trunk runs, and the DFM report
check-dfm: $(FINAL)/rxe.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def --dfm $(FINAL)/dfm.txt \
	  --trunks $(FINAL)/trunks.csv $(FINAL)/rxe.def

# A signal wire along a reserved M6 track must fail the DFM report.
check-dfm-bad: $(FINAL)/rxe.odb
	$(PYTHON) tests/dfm/wire_on_track.py flow/settings.tcl $(FINAL)/rxe.def $(FINAL)/planted.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def --dfm $(FINAL)/planted_dfm.txt \
	  $(FINAL)/planted.def > $(FINAL)/planted_check.txt
	grep '^FAIL M6: [1-9]' $(FINAL)/planted_dfm.txt

# Stack pads on M6 and M7 grown to 0.108 um across the tracks, 0.058 um from a reserved one, must fail the DFM report
# on the wide spacing of both layers.
check-dfm-pads-bad: $(FINAL)/rxe.odb
	$(PYTHON) tests/dfm/widen_pads.py $(FINAL)/rxe.def $(FINAL)/wide_pads.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def --dfm $(FINAL)/wide_pads_dfm.txt \
	  $(FINAL)/wide_pads.def > $(FINAL)/wide_pads_check.txt
	grep -E '^FAIL M6: 0 signal and [1-9][0-9]* supply shapes wider' $(FINAL)/wide_pads_dfm.txt
	grep -E '^FAIL M7: 0 signal and [1-9][0-9]* supply shapes wider' $(FINAL)/wide_pads_dfm.txt

# A clock net that feeds clock gates and no register, given a 30 um M3 run, must fail the DFM report's trunk rule.
check-dfm-trunk-bad: $(FINAL)/rxe.odb
	$(PYTHON) tests/dfm/gate_net_low_run.py $(FINAL)/rxe.def $(FINAL)/low_trunk.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def --dfm $(FINAL)/low_trunk_dfm.txt \
	  $(FINAL)/low_trunk.def > $(FINAL)/low_trunk_check.txt
	grep -E '^FAIL [0-9]+ clock trunk nets, 1 with a run of over' $(FINAL)/low_trunk_dfm.txt

# A macro turned so that its pins face away from its channel must fail the check.
check-floorplan-bad: $(PLACE)/rxe.odb
	$(PYTHON) tests/floorplan/turn_macro.py $(PLACE)/rxe.def $(PLACE)/turned.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def $(PLACE)/turned.def

# every own check's planted bad input, each of which must fail its check
bad-inputs: check-floorplan-bad check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad check-flow-bad checks-bad
	@echo "bad-inputs: every own check failed on its planted bad input"

# CI gate on the route and final reports
check-flow: $(FINAL)/rxe.odb
	$(PYTHON) scripts/check_flow.py --route $(ROUTE) --final $(FINAL)

# A final report with a hold miss and a constraint that matches nothing must fail the gate on both.
check-flow-bad: $(FINAL)/rxe.odb
	@mkdir -p $(BUILD)/flow-bad
	cp $(FINAL)/unconstrained.txt $(BUILD)/flow-bad/
	sed -E 's/^(final: FF setup worst [-0-9.]+ ps, hold worst )[-0-9.]+/\1-3.0/' $(FINAL)/log.txt > $(BUILD)/flow-bad/log.txt
	{ cat $(FINAL)/sdc_messages.txt; echo "[WARNING STA-0366] port 'link_spare' not found."; } > $(BUILD)/flow-bad/sdc_messages.txt
	! $(PYTHON) scripts/check_flow.py --route $(ROUTE) --final $(BUILD)/flow-bad > $(BUILD)/flow-bad/check.txt
	grep -E '^FAIL (hold|sdc):' $(BUILD)/flow-bad/check.txt
	test $$(grep -cE '^FAIL (hold|sdc):' $(BUILD)/flow-bad/check.txt) -eq 2

# sign-off's checks before routing
early: $(PLACE)/rxe.odb
	$(SIGNOFF) run signoff/rxe.toml --early $(PLACE)/rxe.def

clean:
	rm -rf $(BUILD)

include tools/equivalence.mk
include eco/eco1.mk
include ci.mk
include scripts/checks.mk

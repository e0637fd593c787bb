# rxe from RTL to GDS
# A stage runs again when the content of its inputs changes, not their dates.

BUILD ?= build/rxe
TOP ?= rxe
SETTINGS ?=
# files that a derivative's floorplan reads, such as a released pin order
FLOORPLAN_INPUTS ?=
PYTHON ?= python3
KLAYOUT ?= klayout
SIGNOFF ?= signoff
DESIGN ?= design.json
ENGINES ?=

include tools/tools.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# the functional mode's constraints; a speed grade names its own, which sets the period and reads the rest
FUNC_SDC ?= constraints/rxe_func.sdc
SDC := $(sort constraints/rxe_func.sdc $(FUNC_SDC)) constraints/rxe_shift.sdc constraints/rxe_common.sdc
# a derivative's own settings file, read over flow/settings.tcl
FLOW_SETTINGS := flow/settings.tcl $(SETTINGS)
SETTINGS_ARGS := $(foreach file,$(FLOW_SETTINGS),--settings $(file))
FLOW_COMMON := flow/kit.tcl $(FLOW_SETTINGS) $(if $(SETTINGS),$(filter-out $(SETTINGS),$(wildcard $(dir $(SETTINGS))*.tcl))) $(TOOL_HOOKS)

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PDN := $(BUILD)/pdn
SCAN := $(BUILD)/scan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final

.PHONY: model-compare distribution bad-inputs picture-routed all synth floorplan pdn scan place cts route eco final gds handoff picture check-floorplan check-dfm check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad check-flow check-flow-bad check-floorplan-bad check-floorplan-group-bad early clean FORCE
.DELETE_ON_ERROR:

all: synth gds picture check-floorplan check-dfm

synth: $(SYNTH)/$(TOP).v $(SYNTH)/units.txt
floorplan: $(FLOORPLAN)/$(TOP).odb
pdn: $(PDN)/$(TOP).odb
scan: $(SCAN)/$(TOP).odb
place: $(PLACE)/$(TOP).odb
cts: $(CTS)/$(TOP).odb
route: $(ROUTE)/$(TOP).odb
eco: $(ECO)/$(TOP).odb
final: $(FINAL)/$(TOP).odb
gds: $(FINAL)/$(TOP).gds

# $(call digest,FILES,WORDS) writes the target only when the files' content or the words change. The new sum goes to a
# file of the shell's own, so that two makes reading one up-to-date build side by side leave it as it is.
define digest
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# $(call run_stage,SCRIPT) runs a layout script with its folder and input in the environment
define run_stage
STAGE_DIR=$(@D) INPUT_DB=$(INPUT_DB) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) TOP=$(TOP) SETTINGS=$(SETTINGS) \
  $(call lay_out,$(1)) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
@grep -h '^[a-z]*:' $(@D)/log.txt | grep -v '^generated-by' || true
endef

# synthesis
$(SYNTH)/inputs.sum: FORCE
	$(call digest,$(DESIGN) $(RTL) $(SDC) tools/synth.tcl,$(ENGINES))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sum
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["files"]))' > $(@D)/files.f
	$(call synthesize,$(@D)/files.f,$(FUNC_SDC),$(@D),$(if $(ENGINES),ENGINES=$(ENGINES))) \
	  > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/log.txt || true

$(SYNTH)/units.txt: $(SYNTH)/$(TOP).v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py $< > $@
	@cat $@

# floorplan, power grid, scan flops, placement
$(FLOORPLAN)/inputs.sum: $(SYNTH)/$(TOP).v FORCE
	$(call digest,$(SYNTH)/$(TOP).v $(SDC) flow/floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_INPUTS))

$(FLOORPLAN)/$(TOP).odb: private NETLIST = $(SYNTH)/$(TOP).v
$(FLOORPLAN)/$(TOP).odb: $(FLOORPLAN)/inputs.sum
	$(call run_stage,flow/floorplan.tcl)

$(PDN)/inputs.sum: $(FLOORPLAN)/$(TOP).odb FORCE
	$(call digest,$(FLOORPLAN)/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON))

$(PDN)/$(TOP).odb: private INPUT_DB = $(FLOORPLAN)/$(TOP).odb
$(PDN)/$(TOP).odb: $(PDN)/inputs.sum
	$(call run_stage,flow/pdn.tcl)

$(SCAN)/inputs.sum: $(PDN)/$(TOP).odb FORCE
	$(call digest,$(PDN)/$(TOP).odb flow/scan_swap.tcl $(FLOW_COMMON))

$(SCAN)/$(TOP).odb: private INPUT_DB = $(PDN)/$(TOP).odb
$(SCAN)/$(TOP).odb: $(SCAN)/inputs.sum
	$(call run_stage,flow/scan_swap.tcl)

$(PLACE)/inputs.sum: $(SCAN)/$(TOP).odb FORCE
	$(call digest,$(SCAN)/$(TOP).odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

$(PLACE)/$(TOP).odb: private INPUT_DB = $(SCAN)/$(TOP).odb
$(PLACE)/$(TOP).odb: $(PLACE)/inputs.sum
	$(call run_stage,flow/place.tcl)

$(CTS)/inputs.sum: $(PLACE)/$(TOP).odb FORCE
	$(call digest,$(PLACE)/$(TOP).odb $(SDC) flow/cts.tcl $(FLOW_COMMON))

$(CTS)/$(TOP).odb: private INPUT_DB = $(PLACE)/$(TOP).odb
$(CTS)/$(TOP).odb: $(CTS)/inputs.sum
	$(call run_stage,flow/cts.tcl)

$(ROUTE)/inputs.sum: $(CTS)/$(TOP).odb FORCE
	$(call digest,$(CTS)/$(TOP).odb $(SDC) flow/route.tcl $(FLOW_COMMON))

$(ROUTE)/$(TOP).odb: private INPUT_DB = $(CTS)/$(TOP).odb
$(ROUTE)/$(TOP).odb: $(ROUTE)/inputs.sum
	$(call run_stage,flow/route.tcl)

$(ECO)/inputs.sum: $(ROUTE)/$(TOP).odb FORCE
	$(call digest,$(ROUTE)/$(TOP).odb $(SDC) flow/eco.tcl $(FLOW_COMMON))

$(ECO)/$(TOP).odb: private INPUT_DB = $(ROUTE)/$(TOP).odb
$(ECO)/$(TOP).odb: $(ECO)/inputs.sum
	$(call run_stage,flow/eco.tcl)

$(FINAL)/inputs.sum: $(ECO)/$(TOP).odb FORCE
	$(call digest,$(ECO)/$(TOP).odb $(SDC) flow/final.tcl $(FLOW_COMMON))

$(FINAL)/$(TOP).odb: private INPUT_DB = $(ECO)/$(TOP).odb
$(FINAL)/$(TOP).odb: $(FINAL)/inputs.sum
	$(call run_stage,flow/final.tcl)

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb flow/gds.py
	DEF=$(FINAL)/$(TOP).def GDS=$@ $(KLAYOUT) -zz -r flow/gds.py

# views for the chip, from the final build, each mode's and corner's timing model in a session of its own
HANDOFF := $(BUILD)/handoff
CORNERS := SS TT FF
MODES := func shift

handoff: $(addprefix $(HANDOFF)/$(TOP),.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(HANDOFF)/$(TOP)_dfm.txt \
  doc/pin_order.csv runs/dfm.txt doc/model_compare.rst

$(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).v: $(HANDOFF)/$(TOP).%: $(FINAL)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< $(call lay_out,flow/abstract.tcl) \
	  > $(@D)/abstract_log.txt 2>&1 || { tail -40 $(@D)/abstract_log.txt; exit 1; }
	@grep '^abstract:' $(@D)/abstract_log.txt

# the functional mode's constraints are the level's own (FUNC_SDC), the shift mode's rxe's
$(HANDOFF)/$(TOP)_%.sdc: $(FINAL)/$(TOP).odb $(SDC) flow/port_constraints.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$< SDC=$(if $(filter func,$*),$(FUNC_SDC),constraints/rxe_$*.sdc) MODE=$* \
	  $(call lay_out,flow/port_constraints.tcl) \
	  > $(@D)/ports_$*_log.txt 2>&1 || { tail -40 $(@D)/ports_$*_log.txt; exit 1; }
	@grep '^ports:' $(@D)/ports_$*_log.txt

# $(call timing_view,MODE,CORNER) writes one timing model
define timing_view
STAGE_DIR=$(@D) INPUT_DB=$(FINAL)/$(TOP).odb SDC=$(HANDOFF)/$(TOP)_$(1).sdc MODE=$(1) CORNER=$(2) $(call lay_out,flow/timing_views.tcl) \
  > $(@D)/views_$(1)_$(2)_log.txt 2>&1 || { tail -40 $(@D)/views_$(1)_$(2)_log.txt; exit 1; }
@grep '^views:' $(@D)/views_$(1)_$(2)_log.txt
endef

# The shift session reads the parasitics that the functional session of the same corner wrote.
$(HANDOFF)/$(TOP)_shift_%.lib: $(FINAL)/$(TOP).odb $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_%.lib flow/timing_views.tcl $(FLOW_COMMON)
	$(call timing_view,shift,$*)

$(HANDOFF)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb $(HANDOFF)/$(TOP)_func.sdc flow/timing_views.tcl $(FLOW_COMMON)
	$(call timing_view,func,$*)

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP)_%.lib ;

# the DFM report of the routed layout, for the chip and in the run records
$(HANDOFF)/$(TOP)_dfm.txt: $(FINAL)/$(TOP).odb scripts/check_floorplan.py $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def --dfm $@ \
	  --trunks $(HANDOFF)/$(TOP)_trunks.csv $(FINAL)/$(TOP).def > $(HANDOFF)/check_floorplan.txt || { tail -5 $(HANDOFF)/check_floorplan.txt; exit 1; }

runs/dfm.txt: $(HANDOFF)/$(TOP)_dfm.txt
	cp $< $@

# The pin order is committed for the neighbours, and rewritten only when it changes.
doc/pin_order.csv: $(FINAL)/$(TOP).odb scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(FINAL)/$(TOP).def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# the timing models against flat timing of the same layout on the port paths, for the integration notes
model-compare: doc/model_compare.rst

doc/model_compare.rst: $(addprefix $(HANDOFF)/$(TOP),.v _SS.lib _FF.lib _SS.spef _FF.spef) scripts/model_compare.py
	@mkdir -p $(BUILD)/compare
	$(PYTHON) scripts/model_compare.py --handoff $(HANDOFF) --corners SS FF --out $(BUILD)/compare/ports.csv \
	  --summary $@ --work $(BUILD)/compare/work > $(BUILD)/compare/summary.txt || { cat $(BUILD)/compare/summary.txt; exit 1; }
	@cat $(BUILD)/compare/summary.txt

# $(call level_generated,VAR,TOP,SUFFIX,EXTRA) gives a level that the flow's own rules lay out (its build folder in
# $(VAR), its views in $(VAR_HANDOFF) by the rule TOP-handoff) its committed generated files: the DFM report
# (runs/dfm_SUFFIX.txt), every signal pin's place (doc/pins_SUFFIX.csv), the models against flat timing in both modes
# with each port figure more than 10 ps apart listed, the bound of the 1.0 comparison (doc/model_compare_SUFFIX.rst),
# and EXTRA, whose rebuilt copies the level's own rules write under $(VAR_GEN). Each is rebuilt under $(VAR_GEN);
# TOP-generated compares the rebuilt copies with the committed ones (make signoff runs it), TOP-generated-update
# copies them in, and TOP-generated-bad passes only if the comparison fails on a committed DFM report with one figure
# changed.
define level_generated
$(1)_GEN := $$($(1))/generated
$(1)_GENERATED := runs/dfm_$(3).txt doc/pins_$(3).csv doc/model_compare_$(3).rst $(4)
$(1)_COMMITTED ?= .

$$($(1)_GEN)/model_compare_$(3).rst: $$(addprefix $$($(1)_HANDOFF)/$(2),.v _SS.lib _FF.lib _shift_SS.lib _shift_FF.lib \
  _SS.spef _FF.spef) scripts/model_compare.py
	@mkdir -p $$($(1))/compare $$(@D)
	$$(PYTHON) scripts/model_compare.py --handoff $$($(1)_HANDOFF) --top $(2) --corners SS FF --modes func shift --bound 10 \
	  --out $$($(1))/compare/ports.csv --summary $$@ --work $$($(1))/compare/work > $$($(1))/compare/summary.txt \
	  || { cat $$($(1))/compare/summary.txt; exit 1; }
	@cat $$($(1))/compare/summary.txt

.PHONY: $(2)-generated-build $(2)-generated $(2)-generated-update $(2)-generated-bad
$(2)-generated-build: $(2)-handoff
	+$$(MAKE) --no-print-directory $$($(1)_GEN)/model_compare_$(3).rst $$(addprefix $$($(1)_GEN)/,$$(notdir $(4)))
	cp $$($(1)_HANDOFF)/$(2)_dfm.txt $$($(1)_GEN)/dfm_$(3).txt
	$$(PYTHON) scripts/pin_order.py --all $$($(1)_HANDOFF)/$(2).def > $$($(1)_GEN)/pins_$(3).csv

$(2)-generated: $(2)-generated-build
	@failed=0; for file in $$($(1)_GENERATED); do \
	  if cmp -s $$($(1)_GEN)/$$$$(basename $$$$file) $$($(1)_COMMITTED)/$$$$file; then echo "generated: PASS $$$$file equals its rebuilt copy"; \
	  else echo "generated: FAIL $$($(1)_COMMITTED)/$$$$file differs from its rebuilt copy $$($(1)_GEN)/$$$$(basename $$$$file)"; failed=1; fi; \
	done; exit $$$$failed

$(2)-generated-update: $(2)-generated-build
	for file in $$($(1)_GENERATED); do cp $$($(1)_GEN)/$$$$(basename $$$$file) $$$$file; done

$(2)-generated-bad: $(2)-generated-build
	rm -rf $$($(1)_GEN)/planted
	for file in $$($(1)_GENERATED); do mkdir -p $$($(1)_GEN)/planted/$$$$(dirname $$$$file); cp $$$$file $$($(1)_GEN)/planted/$$$$file; done
	sed -i '0,/ [0-9][0-9]* /s// 999999 /' $$($(1)_GEN)/planted/runs/dfm_$(3).txt
	! cmp -s runs/dfm_$(3).txt $$($(1)_GEN)/planted/runs/dfm_$(3).txt
	! $$(MAKE) --no-print-directory $(2)-generated $(1)_COMMITTED=$$($(1)_GEN)/planted > $$($(1)_GEN)/planted/compare.txt 2>&1
	grep -q '^generated: FAIL .*runs/dfm_$(3).txt differs' $$($(1)_GEN)/planted/compare.txt
	@echo "$(2)-generated-bad: pass, the comparison failed on a changed DFM report"
endef

# the key and block distribution of the routed layout: places, distances and slack at SS and FF
distribution: $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP)_SS.spef $(HANDOFF)/$(TOP)_FF.spef scripts/distribution.py scripts/distribution_slack.tcl \
  scripts/sta_libraries.tcl
	@mkdir -p $(BUILD)/distribution
	$(PYTHON) scripts/distribution.py $(HANDOFF)/$(TOP).def > $(BUILD)/distribution/places.txt || { cat $(BUILD)/distribution/places.txt; exit 1; }
	@cat $(BUILD)/distribution/places.txt
	for corner in SS FF; do CORNER=$$corner HANDOFF=$(HANDOFF) sta -no_init -exit scripts/distribution_slack.tcl \
	  > $(BUILD)/distribution/slack_$$corner.log 2>&1 || { tail -5 $(BUILD)/distribution/slack_$$corner.log; exit 1; }; \
	  grep '^distribution:' $(BUILD)/distribution/slack_$$corner.log; done

# picture of the placed layout
picture: runs/rxe_placed.png

runs/rxe_placed.png: $(PLACE)/$(TOP).odb flow/picture.py
	DEF=$(PLACE)/$(TOP).def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# the same picture of the routed layout
picture-routed: runs/rxe_routed.png

runs/rxe_routed.png: $(FINAL)/$(TOP).odb flow/picture.py
	DEF=$(FINAL)/$(TOP).def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# own checks of the floorplan and scan targets
check-floorplan: $(PLACE)/$(TOP).odb
	$(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def $(PLACE)/$(TOP).def

# the same targets on the routed layout, with its reserved tracks and clock trunk runs, and the DFM report
check-dfm: $(FINAL)/$(TOP).odb
	$(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def --dfm $(FINAL)/dfm.txt \
	  --trunks $(FINAL)/trunks.csv $(FINAL)/$(TOP).def

# A signal wire along a reserved M6 track must fail the DFM report.
check-dfm-bad: $(FINAL)/$(TOP).odb
	$(PYTHON) tests/dfm/wire_on_track.py flow/settings.tcl $(FINAL)/$(TOP).def $(FINAL)/planted.def
	! $(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def --dfm $(FINAL)/planted_dfm.txt \
	  $(FINAL)/planted.def > $(FINAL)/planted_check.txt
	grep '^FAIL M6: [1-9]' $(FINAL)/planted_dfm.txt

# Stack pads on M6 and M7 grown to 0.108 um across the tracks, 0.058 um from a reserved one, must fail the DFM report
# on the wide spacing of both layers.
check-dfm-pads-bad: $(FINAL)/$(TOP).odb
	$(PYTHON) tests/dfm/widen_pads.py $(FINAL)/$(TOP).def $(FINAL)/wide_pads.def
	! $(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def --dfm $(FINAL)/wide_pads_dfm.txt \
	  $(FINAL)/wide_pads.def > $(FINAL)/wide_pads_check.txt
	grep -E '^FAIL M6: 0 signal and [1-9][0-9]* supply shapes wider' $(FINAL)/wide_pads_dfm.txt
	grep -E '^FAIL M7: 0 signal and [1-9][0-9]* supply shapes wider' $(FINAL)/wide_pads_dfm.txt

# A clock net that feeds clock gates and no register, given a 30 um M3 run, must fail the DFM report's trunk rule.
check-dfm-trunk-bad: $(FINAL)/$(TOP).odb
	$(PYTHON) tests/dfm/gate_net_low_run.py $(FINAL)/$(TOP).def $(FINAL)/low_trunk.def
	! $(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def --dfm $(FINAL)/low_trunk_dfm.txt \
	  $(FINAL)/low_trunk.def > $(FINAL)/low_trunk_check.txt
	grep -E '^FAIL [0-9]+ clock trunk nets, 1 with a run of over' $(FINAL)/low_trunk_dfm.txt

# A macro turned so that its pins face away from its channel must fail the check.
check-floorplan-bad: $(PLACE)/$(TOP).odb
	$(PYTHON) tests/floorplan/turn_macro.py $(PLACE)/$(TOP).def $(PLACE)/turned.def
	! $(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def $(PLACE)/turned.def

# The cells that take a context group's macro read data, moved east of the macro rows, must fail the check on the row
# crossings.
check-floorplan-group-bad: $(PLACE)/$(TOP).odb
	$(PYTHON) tests/floorplan/move_group_east.py $(PLACE)/$(TOP).def $(PLACE)/group_east.def
	! $(PYTHON) scripts/check_floorplan.py $(SETTINGS_ARGS) --start $(SCAN)/$(TOP).def $(PLACE)/group_east.def \
	  > $(PLACE)/group_east_check.txt
	grep -E '^FAIL [0-9]+ signals cross the macro rows' $(PLACE)/group_east_check.txt

# every own check's planted bad input, each of which must fail its check
bad-inputs: check-floorplan-bad check-floorplan-group-bad check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad check-flow-bad checks-bad
	@echo "bad-inputs: every own check failed on its planted bad input"

# CI gate on the route and final reports. A level whose ECO stage closes its last violations is gated on that stage's
# figures and routing in place of the route stage's (FLOW_GATE_ARGS = --route $(ECO) --stage eco).
FLOW_GATE_ARGS ?= --route $(ROUTE)

check-flow: $(FINAL)/$(TOP).odb
	$(PYTHON) scripts/check_flow.py --level $(TOP) $(FLOW_GATE_ARGS) --final $(FINAL)

# A final report with a hold miss and a constraint that matches nothing must fail the gate on both.
check-flow-bad: $(FINAL)/$(TOP).odb
	@mkdir -p $(BUILD)/flow-bad
	cp $(FINAL)/unconstrained.txt $(BUILD)/flow-bad/
	sed -E 's/^(final: FF setup worst [-0-9.]+ ps, hold worst )[-0-9.]+/\1-3.0/' $(FINAL)/log.txt > $(BUILD)/flow-bad/log.txt
	{ cat $(FINAL)/sdc_messages.txt; echo "[WARNING STA-0366] port 'link_spare' not found."; } > $(BUILD)/flow-bad/sdc_messages.txt
	! $(PYTHON) scripts/check_flow.py --level $(TOP) $(FLOW_GATE_ARGS) --final $(BUILD)/flow-bad > $(BUILD)/flow-bad/check.txt
	grep -E '^FAIL (hold|sdc):' $(BUILD)/flow-bad/check.txt
	test $$(grep -cE '^FAIL (hold|sdc):' $(BUILD)/flow-bad/check.txt) -eq 2

# sign-off's checks before routing
early: $(PLACE)/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACE)/$(TOP).def

clean:
	rm -rf $(BUILD)

include tools/equivalence.mk
include fix/fix.mk
include eco/eco1.mk
include derivative/derivative.mk
include speedgrade/grade.mk
include spare/spare.mk
include ci.mk
include signoff.mk
include scripts/checks.mk

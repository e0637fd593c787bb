# ECO 1 (release 1.1): the patched design, its ECO stage on the 1.0 final database, its views and sign-off

ECO1 := build/rxe_eco1
ECO1_DESIGN := eco/design.json
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# patched copies of the released RTL and testbench
.PHONY: eco1-source
eco1-source: $(ECO1)/source.done

$(ECO1)/source.sum: FORCE
	$(call digest,$(RTL) $(wildcard tb/*) $(ECO1_PATCHES))

$(ECO1)/source.done: $(ECO1)/source.sum
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# the patched RTL synthesized whole, which sign-off's equivalence and the register names of the new flops come from
$(ECO1)/synth/inputs.sum: $(ECO1)/source.done FORCE
	$(call digest,$(ECO1_DESIGN) $(ECO1_RTL) $(SDC) tools/synth.tcl)

$(ECO1)/synth/rxe.v: $(ECO1)/synth/inputs.sum
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' > $(@D)/files.f
	$(call synthesize,$(@D)/files.f,constraints/rxe_func.sdc,$(@D),) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/log.txt || true

# the added logic alone, as cells for the ECO stage
$(ECO1)/logic/inputs.sum: FORCE
	$(call digest,eco/rxe_eco1_logic.sv eco/rxe_eco1_logic.sdc tools/synth.tcl)

$(ECO1)/logic/rxe_eco1_logic.v: $(ECO1)/logic/inputs.sum
	echo eco/rxe_eco1_logic.sv > $(@D)/files.f
	$(call synthesize_module,rxe_eco1_logic,$(@D)/files.f,eco/rxe_eco1_logic.sdc,$(@D)) > $(@D)/log.txt 2>&1 \
	  || { tail -40 $(@D)/log.txt; exit 1; }

# the ECO stage on the 1.0 final database, then the final views and GDS as for 1.0
ECO1_STAGE := $(ECO1)/eco
ECO1_FINAL := $(ECO1)/final

$(ECO1)/logic/cells.tcl: $(ECO1)/logic/rxe_eco1_logic.v $(ECO1)/synth/rxe.v eco/logic_cells.py scripts/netlist.py
	$(PYTHON) eco/logic_cells.py $(ECO1)/logic/rxe_eco1_logic.v $(ECO1)/synth/rxe.v > $@

$(ECO1_STAGE)/inputs.sum: $(FINAL)/rxe.odb $(ECO1)/logic/cells.tcl FORCE
	$(call digest,$(FINAL)/rxe.odb $(ECO1)/logic/cells.tcl $(SDC) eco/eco1.tcl $(FLOW_COMMON))

$(ECO1_STAGE)/rxe.odb: $(ECO1_STAGE)/inputs.sum
	STAGE_DIR=$(@D) INPUT_DB=$(FINAL)/rxe.odb LOGIC_CELLS=$(ECO1)/logic/cells.tcl SDC=constraints/rxe_func.sdc \
	  $(call lay_out,eco/eco1.tcl) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -h '^eco1:' $(@D)/log.txt

$(ECO1_FINAL)/inputs.sum: $(ECO1_STAGE)/rxe.odb FORCE
	$(call digest,$(ECO1_STAGE)/rxe.odb $(SDC) flow/final.tcl $(FLOW_COMMON))

$(ECO1_FINAL)/rxe.odb: private INPUT_DB = $(ECO1_STAGE)/rxe.odb
$(ECO1_FINAL)/rxe.odb: $(ECO1_FINAL)/inputs.sum
	$(call run_stage,flow/final.tcl)

$(ECO1_FINAL)/rxe.gds: $(ECO1_FINAL)/rxe.odb flow/gds.py
	DEF=$(ECO1_FINAL)/rxe.def GDS=$@ $(KLAYOUT) -zz -r flow/gds.py

.PHONY: eco1 eco1-gds
eco1: $(ECO1_STAGE)/rxe.odb
eco1-gds: $(ECO1_FINAL)/rxe.gds

# the project's own checks on the ECO layout, as on 1.0 but with the ECO stage in place of routing
ECO1_CHECK_VARS := FINAL=$(ECO1_FINAL) ROUTE=$(ECO1_STAGE) CHECKS=$(ECO1)/checks SCAN_RECORD=$(ECO1_STAGE)/log.txt
# The sub-makes see the ECO's final database through the 1.0 rules, which must not remake it: its digest is held,
# so the database stands as built and everything made from it follows its date.
ECO1_KEEP := -o $(ECO1_FINAL)/inputs.sum

.PHONY: eco1-check-floorplan eco1-check-dfm eco1-check-flow eco1-checks eco1-bad-inputs
eco1-check-floorplan: $(ECO1_FINAL)/rxe.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --start $(SCAN)/rxe.def $(ECO1_FINAL)/rxe.def

eco1-check-dfm: $(ECO1_FINAL)/rxe.odb
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(ECO1_KEEP) check-dfm

eco1-check-flow: $(ECO1_FINAL)/rxe.odb
	$(PYTHON) scripts/check_flow.py --route $(ECO1_STAGE) --final $(ECO1_FINAL) --stage eco1 --level rxe_eco1

eco1-checks: $(ECO1_FINAL)/rxe.odb
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(ECO1_KEEP) checks

# every own check's planted bad input on the ECO layout
eco1-bad-inputs: $(ECO1_FINAL)/rxe.odb
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(ECO1_KEEP) PLACE=$(ECO1_FINAL) BUILD=$(ECO1) SCAN=$(SCAN) \
	  check-floorplan-bad check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad checks-bad
	$(MAKE) --no-print-directory eco1-lef-compare-bad

# The ECO netlist is proved equal to the patched RTL without synthesis hints, since the patched synthesis names
# the changed units' gates otherwise than the 1.0 gates that the ECO netlist keeps, and with a longer budget, under
# which the search takes another course and ends (see tools/README.rst).
.PHONY: eco1-equivalence
$(ECO1_FINAL)/rxe.v: $(ECO1_FINAL)/rxe.odb ;

eco1-equivalence: $(ECO1_FINAL)/rxe.v $(ECO1)/synth/rxe.v
	$(MAKE) --no-print-directory BUILD=$(ECO1) RTL="$(ECO1_RTL)" EQ_STAGES= EQ_BUDGET=3000 -o $(ECO1_FINAL)/rxe.v -o $(ECO1)/synth/rxe.v \
	  equivalence

# views for the chip from the ECO layout, as for 1.0
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_VIEWS := $(addprefix $(ECO1_HANDOFF)/rxe,.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(ECO1_HANDOFF)/rxe_dfm.txt

.PHONY: eco1-handoff
eco1-handoff: $(ECO1_FINAL)/rxe.gds $(ECO1_HANDOFF)/pin_order.csv
	$(MAKE) --no-print-directory BUILD=$(ECO1) SCAN=$(SCAN) $(ECO1_KEEP) $(ECO1_VIEWS)

# The pins stay as in 1.0, so the pin order must equal the committed one.
$(ECO1_HANDOFF)/pin_order.csv: $(ECO1_FINAL)/rxe.odb scripts/pin_order.py doc/pin_order.csv
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(ECO1_FINAL)/rxe.def > $@
	cmp $@ doc/pin_order.csv

# the ECO layout's picture, with the added cells in black
runs/rxe_eco1_placed.png: $(ECO1_FINAL)/rxe.odb flow/picture.py
	DEF=$(ECO1_FINAL)/rxe.def IMAGE=$@ MARKED=$(ECO1_STAGE)/added.txt $(KLAYOUT) -zz -r flow/picture.py

# the ECO layout's DFM report in the run records
runs/dfm_eco1.txt: $(ECO1_HANDOFF)/rxe_dfm.txt
	cp $< $@

# unit testbench of the counters from a forced start value, on the patched RTL: the 32-bit wrap
ECO1_UNIT_RTL := $(addprefix $(ECO1)/rtl/,rxe_reset_sync.sv rxe_sync.sv rxe_clock_gate.sv rxe_ahb.sv rxe_regs.sv)

.PHONY: eco1-unit
eco1-unit: $(ECO1)/source.done
	@mkdir -p $(ECO1)/unit
	verilator --binary --timing -j 4 -Wno-fatal --top-module rxe_regs_counters_tb -Mdir $(ECO1)/unit \
	  $(ECO1_UNIT_RTL) models/ICGx1_ASAP7_75t_R.v eco/unit/rxe_regs_counters_tb.sv > $(ECO1)/unit/build.log 2>&1 \
	  || { tail -20 $(ECO1)/unit/build.log; exit 1; }
	$(ECO1)/unit/Vrxe_regs_counters_tb > $(ECO1)/unit/run.log 2>&1 || { tail -10 $(ECO1)/unit/run.log; echo "unit: rxe_regs_counters_tb failed"; exit 1; }
	@grep -q '^BENCH PASS' $(ECO1)/unit/run.log && ! grep -q 'BENCH FAIL' $(ECO1)/unit/run.log \
	  || { tail -10 $(ECO1)/unit/run.log; echo "unit: rxe_regs_counters_tb failed"; exit 1; }
	@echo "unit: rxe_regs_counters_tb passed"

# 1.1 against 1.0 for the chip: the LEF's pins and outline must be equal, and the timing models' differences are
# listed; and the 1.1 models against flat timing of the 1.1 layout in both modes
ECO1_COMPARE := $(ECO1)/compare
ECO1_LIBS := $(foreach corner,$(CORNERS),rxe_$(corner).lib rxe_shift_$(corner).lib)

.PHONY: eco1-compare eco1-lef-compare-bad
eco1-compare: eco1-handoff handoff
	@mkdir -p $(ECO1_COMPARE)
	$(PYTHON) scripts/lef_compare.py $(HANDOFF)/rxe.lef $(ECO1_HANDOFF)/rxe.lef > $(ECO1_COMPARE)/lef.txt \
	  || { cat $(ECO1_COMPARE)/lef.txt; exit 1; }
	@tail -1 $(ECO1_COMPARE)/lef.txt
	for lib in $(ECO1_LIBS); do echo "== $$lib"; $(PYTHON) scripts/liberty_compare.py $(HANDOFF)/$$lib $(ECO1_HANDOFF)/$$lib \
	  --rows 8 || exit 1; done > $(ECO1_COMPARE)/liberty.txt || { cat $(ECO1_COMPARE)/liberty.txt; exit 1; }
	@grep '^liberty_compare' $(ECO1_COMPARE)/liberty.txt
	$(MAKE) --no-print-directory doc/model_compare_eco1.rst

doc/model_compare_eco1.rst: $(addprefix $(ECO1_HANDOFF)/rxe,.v _SS.lib _FF.lib _shift_SS.lib _shift_FF.lib _SS.spef _FF.spef) \
  scripts/model_compare.py
	@mkdir -p $(ECO1_COMPARE)
	$(PYTHON) scripts/model_compare.py --handoff $(ECO1_HANDOFF) --corners SS FF --modes func shift \
	  --out $(ECO1_COMPARE)/ports.csv --summary $@ --work $(ECO1_COMPARE)/work > $(ECO1_COMPARE)/summary.txt \
	  || { cat $(ECO1_COMPARE)/summary.txt; exit 1; }
	@cat $(ECO1_COMPARE)/summary.txt

# One pin moved by a track in a copy of the 1.1 LEF must fail the comparison.
eco1-lef-compare-bad:
	@mkdir -p $(ECO1_COMPARE)
	$(PYTHON) tests/handoff/move_pin.py $(ECO1_HANDOFF)/rxe.lef $(ECO1_COMPARE)/moved_pin.lef
	! $(PYTHON) scripts/lef_compare.py $(HANDOFF)/rxe.lef $(ECO1_COMPARE)/moved_pin.lef > $(ECO1_COMPARE)/moved_pin.txt
	grep -q 'lef_compare: FAIL' $(ECO1_COMPARE)/moved_pin.txt
	@echo "eco1-lef-compare-bad: pass, the comparison failed on the moved pin"

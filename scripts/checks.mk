# Checks of the routed rxe that sign-off leaves to us: scan shift, X after reset, SLVT share and the clock tree
# Each -bad target feeds its check a broken copy and passes only if the check fails on it.

include tools/sim.mk

CHECKS ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
SCAN_RECORD ?= $(PLACE)/log.txt
# a file of defines read ahead of the testbenches, such as another top's name
CHECK_DEFINES ?=

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS := models/fakeram_256x128.v models/fakeram7_256x256.v
KIT_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_256x256.lef)

.PHONY: checks checks-bad check-scan check-scan-bad check-xprop check-xprop-bad check-slvt check-slvt-bad \
  check-clock check-clock-bad

checks: check-scan check-xprop check-slvt check-clock
checks-bad: check-scan-bad check-xprop-bad check-slvt-bad check-clock-bad

# The kit models RVT cells only, so the LVT and SLVT cells get copies under their own names.
$(CHECKS)/cells.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	{ cat $^; for vt in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $^; done; } > $@

# $(call gate_sim,NETLIST,TESTBENCH,TOP,FOLDER,EXTRA_FILES,CHECK) runs a testbench on a netlist within the time-out
define gate_sim
@mkdir -p $(4)
@printf '%s\n' $(abspath $(CHECK_DEFINES) $(CHECKS)/cells.v $(SRAM_MODELS) $(5) $(2) $(1)) > $(4)/files.f
@start=$$(date +%s); \
if timeout $(CHECK_TIMEOUT) $(call simulate,$(4)/files.f,$(3),$(4)/sim.log); then status=0; else status=$$?; fi; \
grep -E '^[a-z]+:' $(4)/sim.log | grep -v ': warning' || true; \
echo "$(6): simulation took $$(( $$(date +%s) - start )) s"; \
if [ $$status -eq 124 ]; then echo "$(6): FAIL, no end within $(CHECK_TIMEOUT) s ($(4)/sim.log)"; exit 1; fi; \
if [ $$status -ne 0 ]; then tail -5 $(4)/sim.log; echo "$(6): FAIL, the simulation ended with status $$status ($(4)/sim.log)"; exit 1; fi
endef

# scan shift through all 16 chains
check-scan: $(FINAL)/$(TOP).odb $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py $(FINAL)/$(TOP).v --models $(KIT_MODEL_FILES) $(SRAM_MODELS) --record $(SCAN_RECORD) \
	  --json $(CHECKS)/scan/chains.json --package $(CHECKS)/scan/rxe_scan_chains.sv > $(CHECKS)/scan/chains.txt \
	  || { cat $(CHECKS)/scan/chains.txt; exit 1; }
	$(call gate_sim,$(FINAL)/$(TOP).v,tests/scan/rxe_scan_tb.sv,rxe_scan_tb,$(CHECKS)/scan,$(CHECKS)/scan/rxe_scan_chains.sv,check-scan)
	@grep -q '^scan: all 16 chains shift' $(CHECKS)/scan/sim.log || { echo "check-scan: FAIL, the testbench did not finish"; exit 1; }
	@echo "check-scan: pass, $$(grep -o '[0-9]* of [0-9]* scan flops in [0-9]* chains' $(CHECKS)/scan/chains.txt)"

# One SI pin reconnected past its neighbour: the tracing must refuse the copy, and the shift must fail on it against
# the intact chain table.
check-scan-bad: $(FINAL)/$(TOP).odb $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan-bad
	$(PYTHON) scripts/scan_chains.py $(FINAL)/$(TOP).v --models $(KIT_MODEL_FILES) $(SRAM_MODELS) \
	  --json $(CHECKS)/scan-bad/chains.json --package $(CHECKS)/scan-bad/rxe_scan_chains.sv > /dev/null
	$(PYTHON) tests/scan/break_chain.py $(FINAL)/$(TOP).v $(CHECKS)/scan-bad/chains.json $(CHECKS)/scan-bad/broken.v
	! $(PYTHON) scripts/scan_chains.py $(CHECKS)/scan-bad/broken.v --models $(KIT_MODEL_FILES) $(SRAM_MODELS)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk scan-shift-bad
	grep -E '^scan: chain +3 .*FAIL$$' $(CHECKS)/scan-bad/sim.log
	@echo "check-scan-bad: pass, both the tracing and the shift failed on the broken chain"

.PHONY: scan-shift-bad
scan-shift-bad: $(CHECKS)/cells.v
	$(call gate_sim,$(CHECKS)/scan-bad/broken.v,tests/scan/rxe_scan_tb.sv,rxe_scan_tb,$(CHECKS)/scan-bad,$(CHECKS)/scan-bad/rxe_scan_chains.sv,check-scan)

# control outputs known after both resets, idle inputs
check-xprop: $(FINAL)/$(TOP).odb $(CHECKS)/cells.v
	$(call gate_sim,$(FINAL)/$(TOP).v,tests/xprop/rxe_xprop_tb.sv,rxe_xprop_tb,$(CHECKS)/xprop,,check-xprop)
	@grep -q '^xprop: all .* control outputs known' $(CHECKS)/xprop/sim.log || { echo "check-xprop: FAIL, the testbench did not finish"; exit 1; }
	@echo "check-xprop: pass"

# The register behind sts_valid keeps its unknown start value, which the check must report.
check-xprop-bad: $(FINAL)/$(TOP).odb $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xprop-bad
	$(PYTHON) tests/xprop/drop_reset.py $(FINAL)/$(TOP).v $(CHECKS)/xprop-bad/rxe.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk xprop-run-bad
	grep -E '^xprop: sts_valid unknown' $(CHECKS)/xprop-bad/sim.log
	@echo "check-xprop-bad: pass, the check failed on sts_valid"

.PHONY: xprop-run-bad
xprop-run-bad: $(CHECKS)/cells.v
	$(call gate_sim,$(CHECKS)/xprop-bad/rxe.v,tests/xprop/rxe_xprop_tb.sv,rxe_xprop_tb,$(CHECKS)/xprop-bad,,check-xprop)

# SLVT share of the standard cells
check-slvt: $(FINAL)/$(TOP).odb
	$(PYTHON) scripts/slvt_share.py $(FINAL)/$(TOP).v --lefs $(KIT_LEFS) $(MACRO_LEFS)

# The same netlist with every RVT cell turned SLVT must exceed the cap.
check-slvt-bad: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECKS)/slvt-bad
	sed 's/^\( [A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(FINAL)/$(TOP).v > $(CHECKS)/slvt-bad/rxe.v
	! $(PYTHON) scripts/slvt_share.py $(CHECKS)/slvt-bad/rxe.v --lefs $(KIT_LEFS) $(MACRO_LEFS)
	@echo "check-slvt-bad: pass, the check failed on the all-SLVT copy"

# clock tree on the extracted routed layout, both modes, with the plan's limits on core_clk in ps
CLOCK_INSERTION_LIMIT ?= 380
CLOCK_SKEW_LIMIT ?= 60
# A drop-in level names its released block's mean port-register arrivals by edge (edge,clock,mean_ps) and the bound
# in ps that holds each edge to them; CLOCK_ARRIVAL_OUT writes the layout's own figures.
CLOCK_ARRIVAL_REFERENCE ?=
CLOCK_ARRIVAL_BOUND ?= 10
CLOCK_ARRIVAL_OUT ?=

# $(call clock_run,SDC,MODE,LOG) times the final database under one mode's constraints
define clock_run
CHECK_THREADS=4 INPUT_DB=$(FINAL)/$(TOP).odb SDC=$(1) MODE=$(2) INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) ARRIVAL_REFERENCE=$(CLOCK_ARRIVAL_REFERENCE) ARRIVAL_BOUND=$(CLOCK_ARRIVAL_BOUND) \
  ARRIVAL_OUT=$(CLOCK_ARRIVAL_OUT) timeout $(CHECK_TIMEOUT) env $(call lay_out,scripts/clock_tree.tcl) > $(3) 2>&1; \
  status=$$?; grep -E '^(clock|check-clock):' $(3); \
  if [ $$status -eq 124 ]; then echo "check-clock: FAIL, no end within $(CHECK_TIMEOUT) s ($(3))"; fi; \
  if ! grep -q '^check-clock: $(2) pass' $(3); then \
    grep -q '^check-clock: FAIL' $(3) || { tail -5 $(3); echo "check-clock: FAIL, the $(2) run ended with status $$status ($(3))"; }; \
    exit 1; \
  fi
endef

check-clock: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECKS)/clock
	@$(call clock_run,$(FUNC_SDC),func,$(CHECKS)/clock/func.log)
	@$(call clock_run,constraints/rxe_shift.sdc,shift,$(CHECKS)/clock/shift.log)
	@echo "check-clock: pass"

# A 40 ps clock-path slew limit on core_clk, which the tree does not meet at SS, must fail the check.
check-clock-bad: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECKS)/clock-bad
	cp $(FUNC_SDC) constraints/rxe_common.sdc $(CHECKS)/clock-bad/
	echo 'set_max_transition -clock_path 40 [get_clocks core_clk]' >> $(CHECKS)/clock-bad/rxe_common.sdc
	! ( $(call clock_run,$(CHECKS)/clock-bad/$(notdir $(FUNC_SDC)),func,$(CHECKS)/clock-bad/func.log) )
	grep -E '^check-clock: FAIL, core_clk slew over 40 ps' $(CHECKS)/clock-bad/func.log
	@echo "check-clock-bad: pass, the check failed on the clock-path slew limit"

# A source latency of 25 ps on core_clk moves every core_clk register's arrival by as much: with a released block's
# arrivals named, the check must fail on the mean port-register arrivals of the west and east edges.
.PHONY: check-clock-arrival-bad
check-clock-arrival-bad: $(FINAL)/$(TOP).odb
	test -n "$(CLOCK_ARRIVAL_REFERENCE)"
	@mkdir -p $(CHECKS)/arrival-bad
	cp $(FUNC_SDC) constraints/rxe_common.sdc $(CHECKS)/arrival-bad/
	echo 'set_clock_latency -source 25 [get_clocks core_clk]' >> $(CHECKS)/arrival-bad/rxe_common.sdc
	! ( $(call clock_run,$(CHECKS)/arrival-bad/$(notdir $(FUNC_SDC)),func,$(CHECKS)/arrival-bad/func.log) )
	grep -E "^check-clock: FAIL, the west edge's mean port-register arrival is \+[0-9.]+ ps" $(CHECKS)/arrival-bad/func.log
	grep -E "^check-clock: FAIL, the east edge's mean port-register arrival is \+[0-9.]+ ps" $(CHECKS)/arrival-bad/func.log
	@echo "check-clock-arrival-bad: pass, the check failed on the arrivals shifted by 25 ps"

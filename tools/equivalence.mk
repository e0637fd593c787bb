# Equivalence of the flow's last netlist with the RTL, by eqcheck against a reference written by gatesyn

EQ_NETLIST ?= $(FINAL)/$(TOP).v
EQ_STAGES ?= $(SYNTH)/stages
EQ_BUDGET ?= 1800
EQ_DIR = $(BUILD)/equivalence
EQ_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQ_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) $(EQ_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(EQ_NLDM)/fakeram_256x128.lib $(EQ_NLDM)/fakeram7_256x256.lib

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/equivalence_job.py --netlist $(EQ_NETLIST) --folder $(EQ_DIR) --top $(TOP) $(if $(EQ_STAGES),--stages $(EQ_STAGES)) --budget $(EQ_BUDGET) $(EQ_LIBS)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -5 check.log; test $$status -eq 0 || { echo "equivalence: not proved (exit $$status), see $(EQ_DIR)/check.log"; exit 1; }
	@echo "equivalence: $(EQ_NETLIST) equals the RTL"

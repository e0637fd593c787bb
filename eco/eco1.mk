# rxe_eco1 (release 1.1): 1.0 with ECO 1 and the fix, laid out anew by the flow of 1.0 in its outline with its pins

ECO1 := build/rxe_eco1
ECO1_DESIGN := eco/design.json
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_LEVEL_PATCHES := $(ECO1_PATCHES) $(FIX_PATCHES)

# patched copies of the released RTL and testbench: ECO 1, then the fix
.PHONY: eco1-source
eco1-source: $(ECO1)/source.done

$(ECO1)/source.sum: FORCE
	$(call digest,$(RTL) $(wildcard tb/*) $(ECO1_LEVEL_PATCHES) $(FIX_TOP_PATCH))

$(ECO1)/source.done: $(ECO1)/source.sum
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_LEVEL_PATCHES); do patch -d $(ECO1) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(call fix_top,$(ECO1),rxe)
	touch $@

# synthesis and layout by the flow of 1.0, in its outline with its pins
ECO1_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1_DESIGN) SETTINGS=eco/settings.tcl \
  FLOORPLAN_INPUTS=release/rxe_1.0.lef
ECO1_FINAL := $(ECO1)/final

.PHONY: eco1-synth eco1-place eco1-route eco1-gds eco1-early
eco1-synth: $(ECO1)/source.done
	+$(ECO1_MAKE) synth

eco1-place: $(ECO1)/source.done
	+$(ECO1_MAKE) place

eco1-route: $(ECO1)/source.done
	+$(ECO1_MAKE) route

eco1-gds: $(ECO1)/source.done
	+$(ECO1_MAKE) gds

# sign-off's checks before routing, on the placed database
eco1-early: $(ECO1)/source.done
	+$(ECO1_MAKE) place
	$(SIGNOFF) run signoff/rxe_eco1.toml --early $(ECO1)/place/rxe.def --out $(ECO1)/early

# the project's own checks on the 1.1 layout, as on 1.0, and each one's planted bad input
.PHONY: eco1-check-floorplan eco1-check-dfm eco1-check-flow eco1-checks eco1-bad-inputs eco1-ci-checks
eco1-check-floorplan: $(ECO1)/source.done
	+$(ECO1_MAKE) check-floorplan

eco1-check-dfm: $(ECO1)/source.done
	+$(ECO1_MAKE) check-dfm

eco1-check-flow: $(ECO1)/source.done
	+$(ECO1_MAKE) check-flow

eco1-checks: $(ECO1)/source.done
	+$(ECO1_MAKE) check-floorplan check-dfm check-flow checks

eco1-bad-inputs: $(ECO1)/source.done
	+$(ECO1_MAKE) check-floorplan-bad check-floorplan-group-bad check-dfm-bad check-dfm-pads-bad check-dfm-trunk-bad \
	  check-flow-bad checks-bad
	+$(MAKE) --no-print-directory eco1-lef-compare-bad

# the checks that CI runs on the 1.1 layout
eco1-ci-checks: $(ECO1)/source.done
	+$(ECO1_MAKE) check-floorplan check-floorplan-group-bad check-dfm check-flow

# the final netlist against the patched RTL copy
.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1)/source.done
	+$(ECO1_MAKE) equivalence

# views for the chip, as for 1.0
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_VIEWS := $(addprefix $(ECO1_HANDOFF)/rxe,.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(ECO1_HANDOFF)/rxe_dfm.txt

.PHONY: eco1-handoff
eco1-handoff: $(ECO1)/source.done
	+$(ECO1_MAKE) $(ECO1_VIEWS)
	+$(MAKE) --no-print-directory $(ECO1_HANDOFF)/pin_order.csv

# The pins stay as in 1.0, so the pin order must equal the committed one.
$(ECO1_HANDOFF)/pin_order.csv: $(ECO1_FINAL)/rxe.def scripts/pin_order.py doc/pin_order.csv
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(ECO1_FINAL)/rxe.def > $@
	cmp $@ doc/pin_order.csv

# the placed picture, coloured by unit as for rxe
runs/rxe_eco1_placed.png: $(ECO1)/place/rxe.odb flow/picture.py
	DEF=$(ECO1)/place/rxe.def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# the 1.1 layout's DFM report in the run records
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

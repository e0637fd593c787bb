# Checks of revision B's spare cells on its final views
# Each -bad target passes only if its check fails for the planted reason.

# The views are named by their absolute paths, which make takes for files without a rule, so that a check reads the
# views as built and never starts the spare stage or the grade's layout behind them.
G15B_DEF := $(abspath $(G15B)/final/rxe_1g5.def)
G15B_NETLIST := $(abspath $(G15B)/final/rxe_1g5.v)
G15B_CHECKS := $(G15B)/checks

# KIT_LEFS, MACRO_LEFS and the models come from scripts/checks.mk, which is read after this file, so they may only
# appear in recipes.

.PHONY: rxe_1g5b-spare-check rxe_1g5b-spare-check-bad rxe_1g5b-scan-bad

rxe_1g5b-spare-check: $(G15B_DEF)
	@mkdir -p $(G15B_CHECKS)
	@$(PYTHON) scripts/spare_check.py $(G15B_DEF) --lefs $(KIT_LEFS) $(MACRO_LEFS) > $(G15B_CHECKS)/spare.txt; \
	  status=$$?; grep '^spare: FAIL' $(G15B_CHECKS)/spare.txt; tail -1 $(G15B_CHECKS)/spare.txt; exit $$status

# The group nearest the middle of the logic is removed. The intact layout must pass first, so that the distance
# failure can only come from the missing group.
rxe_1g5b-spare-check-bad: rxe_1g5b-spare-check $(G15B_DEF)
	@mkdir -p $(G15B_CHECKS)/spare-bad
	$(PYTHON) tests/spare/remove_group.py $(G15B_DEF) $(G15B_CHECKS)/spare-bad/removed.def
	! $(PYTHON) scripts/spare_check.py $(G15B_CHECKS)/spare-bad/removed.def --lefs $(KIT_LEFS) $(MACRO_LEFS) \
	  > $(G15B_CHECKS)/spare-bad/spare.txt
	grep -E '^spare-check: FAIL, distance \([^;]*\)$$' $(G15B_CHECKS)/spare-bad/spare.txt
	@rm $(G15B_CHECKS)/spare-bad/removed.def
	@echo "rxe_1g5b-spare-check-bad: pass, the check failed on the distance rule alone"

# One spare flop's QN drives a gate of its group: the scan check must name that flop.
rxe_1g5b-scan-bad: $(G15B_NETLIST)
	@mkdir -p $(G15B_CHECKS)/scan-bad
	$(PYTHON) tests/scan/load_spare_flop.py $(G15B_NETLIST) $(G15B_CHECKS)/scan-bad/loaded.v > $(G15B_CHECKS)/scan-bad/loaded.txt
	@cat $(G15B_CHECKS)/scan-bad/loaded.txt
	! $(PYTHON) scripts/scan_chains.py $(G15B_CHECKS)/scan-bad/loaded.v --models $(KIT_MODEL_FILES) $(SRAM_MODELS) \
	  > $(G15B_CHECKS)/scan-bad/chains.txt
	flop=$$(sed -n 's/^scan-bad: \([^ ]*\) now drives .*/\1/p' $(G15B_CHECKS)/scan-bad/loaded.txt); \
	  test -n "$$flop" && grep -F "check-scan: FAIL, $$flop (" $(G15B_CHECKS)/scan-bad/chains.txt
	@echo "rxe_1g5b-scan-bad: pass, the scan check failed on the loaded spare flop"

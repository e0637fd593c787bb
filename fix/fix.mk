# The fix of the realigner's and intake's faults, applied to every level's patched copy after the level's own
# patches, with the testbench's runs of those faults. The top-level hunk goes to the level's own top file, which the
# derivative and the grade rename. The runs stay out of the sign-off bench, which holds twelve runs at most: fix-runs
# runs them on every fixed level and fix-bad on the RTL without the fix.
FIX_PATCHES := fix/rtl.patch fix/tb.patch
FIX_TOP_PATCH := fix/top.patch

# $(call fix_top,FOLDER,TOP) patches the top file of the level's copy in FOLDER
fix_top = patch -s --no-backup-if-mismatch $(1)/rtl/$(2).sv < $(FIX_TOP_PATCH)

# Each run of the fix must fail on ECO 1's RTL without the fix, with the fixed testbench: the copy is made as the
# ECO level's, leaving out the fix's RTL and top-level patches, and the bench runs once for each.
FIX_BAD := build/fix_bad
FIX_RUNS := address_rule,12 turnaround_sector_end,13 turnaround_one_word,14 tweak_key,15 tweak_key_begun,16 \
  turnaround_chain,17 turnaround_new_exchanges,18 turnaround_long_chain,19 turnaround_four_exchanges,20 \
  turnaround_fresh_chain,21 turnaround_new_among_settled,23 turnaround_two_new_exchanges,24 turnaround_random_chains,22 \
  turnaround_random_chains,4 turnaround_random_chains,17 turnaround_random_chains,31 turnaround_five_new_exchanges,25 \
  turnaround_new_exchange_chains,26 turnaround_retire_chain,27

.PHONY: fix-bad
fix-bad:
	rm -rf $(FIX_BAD)
	mkdir -p $(FIX_BAD)
	cp -r rtl tb $(FIX_BAD)/
	for patch in $(ECO1_PATCHES) fix/tb.patch; do patch -d $(FIX_BAD) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON) -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's#^$(ECO1)/#$(FIX_BAD)/#' > $(FIX_BAD)/files.f
	echo '+incdir+$(FIX_BAD)/tb' >> $(FIX_BAD)/files.f
	@failed=0; for run in $(FIX_RUNS); do test=$${run%,*}; seed=$${run#*,}; \
	  $(call simulate_bench,$(FIX_BAD)/files.f,+test=$$test +seed=$$seed,$(FIX_BAD)/$$test.$$seed.log); \
	  if grep -q 'no run named' $(FIX_BAD)/$$test.$$seed.log; then echo "fix-bad: FAIL, the bench has no run $$test"; failed=1; \
	  elif grep -q '^BENCH FAIL' $(FIX_BAD)/$$test.$$seed.log; then echo "fix-bad: $$test seed $$seed failed without the fix, $$(grep -c '^ERROR' $(FIX_BAD)/$$test.$$seed.log) errors"; \
	  else echo "fix-bad: FAIL, $$test seed $$seed did not fail without the fix ($(FIX_BAD)/$$test.$$seed.log)"; failed=1; fi; done; exit $$failed
	@echo "fix-bad: pass, every run of the fix failed on the RTL without it"

# $(call fix_runs,FOLDER,DESIGN,RUNS,LABEL) runs each of RUNS on the level's copy in FOLDER and reports under LABEL
define fix_runs
$(PYTHON) -c 'import json; d = json.load(open("$(2)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(1)/fix_files.f
echo '+incdir+$(1)/tb' >> $(1)/fix_files.f
@mkdir -p $(1)/fix_runs
@failed=0; for run in $(3); do test=$${run%,*}; seed=$${run#*,}; \
  $(call simulate_bench,$(1)/fix_files.f,+test=$$test +seed=$$seed,$(1)/fix_runs/$$test.$$seed.log); \
  if grep -q '^BENCH PASS' $(1)/fix_runs/$$test.$$seed.log && ! grep -q '^BENCH FAIL' $(1)/fix_runs/$$test.$$seed.log; then \
  echo "$(4): $(1) $$test seed $$seed passed"; else echo "$(4): FAIL, $(1) $$test seed $$seed ($(1)/fix_runs/$$test.$$seed.log)"; failed=1; fi; done; \
  exit $$failed
endef

.PHONY: fix-runs
fix-runs: eco1-source rxe_32g-source rxe_1g5-source
	$(call fix_runs,$(ECO1),$(ECO1_DESIGN),$(FIX_RUNS),fix-runs)
	$(call fix_runs,$(D32),$(D32_DESIGN),$(FIX_RUNS),fix-runs)
	$(call fix_runs,$(G15),$(G15_DESIGN),$(FIX_RUNS),fix-runs)

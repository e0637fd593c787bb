# Checks of every landing, in six lanes side by side, each running two steps at a time where its steps allow. The
# first builds the released level 1.0: sign-off's function group of rxe, the 1.0 flow at full size through routing
# with its own checks, then beside each other sign-off's early run on the placed design, the equivalence of the last
# netlist with the RTL, and the final DEF against the release run's digest. The second runs the unit testbenches on
# the released RTL and those of the front and back units on the fixed RTL, the fix's runs on every fixed level and
# on the RTL without the fix, and the function group of 1.1 (rxe_eco1). The third lays out 1.1 anew by the flow of 1.0 and runs its early
# run and equivalence, as the first does for 1.0; the fourth does the same with its function group for the
# derivative rxe_32g and the fifth for the speed grade rxe_1g5. The sixth starts once the grade's flow is done:
# revision B's spare stage on the grade's database, with its gate, spare check and pin order, then its early run and
# equivalence.
# The levels' patched copies are made once before the lanes, since two lanes read each of them.

CI_OUT = $(BUILD)/ci
CI_CORES ?= 5
CI_ECO1_CORES ?= 3
CI_DERIVATIVE_CORES ?= 4
CI_GRADE_CORES ?= 4
CI_RELEASED := ci-function ci-flow ci-early ci-equivalence ci-digests
CI_FUNCTION := ci-unit ci-fix-runs ci-fix-bad ci-eco1-function
CI_ECO1 := ci-eco1-flow ci-eco1-early ci-eco1-equivalence
CI_DERIVATIVE := ci-32g-function ci-32g-flow ci-32g-early ci-32g-equivalence
CI_GRADE := ci-1g5-function ci-1g5-flow ci-1g5-early ci-1g5-equivalence
CI_REVISION_B := ci-1g5b-flow ci-1g5b-early ci-1g5b-equivalence
CI_LANES := ci-released ci-fixed-function ci-eco1 ci-derivative ci-grade ci-revision-b

.PHONY: ci ci-grade-flow $(CI_LANES) $(CI_RELEASED) $(CI_FUNCTION) $(CI_ECO1) $(CI_DERIVATIVE) $(CI_GRADE) \
  $(CI_REVISION_B)

ci:
	$(MAKE) eco1-source rxe_32g-source rxe_1g5-source
	$(MAKE) -j 6 --output-sync=recurse $(CI_LANES)
	@echo "ci: $(words $(CI_RELEASED) $(CI_FUNCTION) $(CI_ECO1) $(CI_DERIVATIVE) $(CI_GRADE) $(CI_REVISION_B)) passed, 0 failed"

# Each lane runs its function group and then its flow; the steps after the flow run two at a time, with the flow
# held as done (-o) so that the second make does not run it again.
ci-released:
	$(MAKE) -j 1 ci-function ci-flow
	$(MAKE) -j 2 --output-sync=recurse -o ci-flow $(filter-out ci-function ci-flow,$(CI_RELEASED))

ci-fixed-function:
	$(MAKE) -j 1 $(CI_FUNCTION)

ci-eco1:
	$(MAKE) -j 1 ci-eco1-flow
	$(MAKE) -j 2 --output-sync=recurse -o ci-eco1-flow ci-eco1-early ci-eco1-equivalence

ci-derivative:
	$(MAKE) -j 1 ci-32g-function ci-32g-flow
	$(MAKE) -j 2 --output-sync=recurse -o ci-32g-flow $(filter-out ci-32g-function ci-32g-flow,$(CI_DERIVATIVE))

# The grade's lane and revision B's both start from the grade's flow, which the top make runs once.
ci-grade-flow:
	$(MAKE) -j 1 ci-1g5-function ci-1g5-flow

ci-grade: ci-grade-flow
	$(MAKE) -j 2 --output-sync=recurse -o ci-1g5-flow $(filter-out ci-1g5-function ci-1g5-flow,$(CI_GRADE))

ci-revision-b: ci-grade-flow
	$(MAKE) -j 1 -o ci-1g5-flow ci-1g5b-flow
	$(MAKE) -j 2 --output-sync=recurse -o ci-1g5-flow -o ci-1g5b-flow ci-1g5b-early ci-1g5b-equivalence

ci-function:
	$(SIGNOFF) run signoff/rxe.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(CI_OUT)/function

ci-unit:
	$(MAKE) unit
	$(MAKE) unit-rxe_front_tb unit-rxe_back_tb DESIGN=$(ECO1_DESIGN) UNIT_OUT=$(ECO1)/units UNIT_ARGS=+fixed

ci-fix-runs:
	$(MAKE) fix-runs

ci-fix-bad:
	$(MAKE) fix-bad

ci-flow:
	$(MAKE) gds
	$(MAKE) check-floorplan check-floorplan-bad check-dfm check-dfm-trunk-bad check-flow

ci-early: ci-flow
	$(SIGNOFF) run signoff/rxe.toml --early $(PLACE)/rxe.def --out $(CI_OUT)/early

ci-equivalence: ci-flow
	$(MAKE) equivalence

ci-eco1-function:
	$(MAKE) eco1-unit
	$(SIGNOFF) run signoff/rxe_eco1.toml --only lock,design,bench,mutants,coverage -j $(CI_ECO1_CORES) \
	  --out $(CI_OUT)/eco1-function

ci-eco1-flow:
	$(MAKE) eco1-gds
	$(MAKE) eco1-ci-checks

ci-eco1-early: ci-eco1-flow
	$(SIGNOFF) run signoff/rxe_eco1.toml --early $(ECO1)/place/rxe.def --out $(CI_OUT)/eco1-early

ci-eco1-equivalence: ci-eco1-flow
	$(MAKE) eco1-equivalence

ci-digests: ci-flow
	$(MAKE) release-digests release-digests-bad

ci-32g-function:
	$(MAKE) rxe_32g-source
	$(SIGNOFF) run signoff/rxe_32g.toml --only lock,design,bench,mutants,coverage -j $(CI_DERIVATIVE_CORES) \
	  --out $(CI_OUT)/32g-function

ci-32g-flow:
	$(MAKE) rxe_32g-gds
	$(MAKE) rxe_32g-ci-checks

ci-32g-early: ci-32g-flow
	$(SIGNOFF) run signoff/rxe_32g.toml --early $(D32)/place/rxe_32g.def --out $(CI_OUT)/32g-early

ci-32g-equivalence: ci-32g-flow
	$(MAKE) rxe_32g-equivalence

ci-1g5-function:
	$(MAKE) rxe_1g5-source
	$(SIGNOFF) run signoff/rxe_1g5.toml --only lock,design,bench,mutants,coverage -j $(CI_GRADE_CORES) \
	  --out $(CI_OUT)/1g5-function

ci-1g5-flow:
	$(MAKE) rxe_1g5-gds
	$(MAKE) rxe_1g5-ci-checks

ci-1g5-early: ci-1g5-flow
	$(SIGNOFF) run signoff/rxe_1g5.toml --early $(G15)/place/rxe_1g5.def --out $(CI_OUT)/1g5-early

ci-1g5-equivalence: ci-1g5-flow
	$(MAKE) rxe_1g5-equivalence

ci-1g5b-flow: ci-1g5-flow
	$(MAKE) rxe_1g5b-gds
	$(MAKE) rxe_1g5b-ci-checks

ci-1g5b-early: ci-1g5b-flow
	$(SIGNOFF) run signoff/rxe_1g5b.toml --early $(G15B)/final/rxe_1g5.def --out $(CI_OUT)/1g5b-early

ci-1g5b-equivalence: ci-1g5b-flow
	$(MAKE) rxe_1g5b-equivalence

# Release 1.0 as released: the rebuilt final DEF against the release run's digest, and the LEF as the chip placed
# it. The LEF writer's header line names the tool and is left out of both copies of the LEF. The digests of releases
# 1.1 to 1.3 in the same file stand for the release commits that build those layouts (doc/status.rst).
RELEASE_LEF := $(BUILD)/release/rxe.lef

.PHONY: release-digests release-digests-bad
release-digests: $(FINAL)/rxe.odb
	@mkdir -p $(BUILD)/release
	grep -E ' build/rxe/final/rxe.def$$' release/def_digests.txt > $(BUILD)/release/digests.txt
	test $$(wc -l < $(BUILD)/release/digests.txt) -eq 1
	sha256sum --strict -c $(BUILD)/release/digests.txt

# The 1.0 DEF with one pin moved by a track must fail the comparison.
release-digests-bad: $(FINAL)/rxe.odb
	@mkdir -p $(BUILD)/release
	$(PYTHON) tests/handoff/move_def_pin.py $(FINAL)/rxe.def $(BUILD)/release/moved.def
	grep -E ' build/rxe/final/rxe.def$$' release/def_digests.txt \
	  | sed 's#  build/rxe/final/rxe.def$$#  $(BUILD)/release/moved.def#' > $(BUILD)/release/moved_digests.txt
	! sha256sum --strict -c $(BUILD)/release/moved_digests.txt > $(BUILD)/release/moved_check.txt 2>&1
	grep -q 'moved.def: FAILED' $(BUILD)/release/moved_check.txt
	@echo "release-digests-bad: the comparison failed on the moved pin"

$(RELEASE_LEF): $(HANDOFF)/rxe.lef
	@mkdir -p $(@D)
	grep -v '^# generated-by:' $< > $@

# Unit testbenches, each built with Verilator and run once; each must end in BENCH PASS.
UNIT_OUT = $(BUILD)/unit
UNIT_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN)"))["files"] if not f.endswith("/rxe.sv")))')
UNIT_MODELS = tb/rxe_crypto_pkg.sv models/fakeram_256x128.v models/fakeram7_256x256.v models/ICGx1_ASAP7_75t_R.v
UNIT_BENCHES = rxe_aes_engine_tb rxe_front_tb rxe_back_tb rxe_regs_tb
UNIT_ARGS ?=

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_OUT)/$*
	verilator --binary --timing -j 4 -Wno-fatal --top-module $* -Mdir $(UNIT_OUT)/$* \
	  $(wildcard tests/unit/rxe_front.vlt) $(UNIT_RTL) $(UNIT_MODELS) tests/unit/$*.sv > $(UNIT_OUT)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_OUT)/$*/build.log; exit 1; }
	$(UNIT_OUT)/$*/V$* $(UNIT_ARGS) > $(UNIT_OUT)/$*/run.log 2>&1 || { tail -10 $(UNIT_OUT)/$*/run.log; echo "unit: $* failed"; exit 1; }
	@grep -q '^BENCH PASS' $(UNIT_OUT)/$*/run.log && ! grep -q 'BENCH FAIL' $(UNIT_OUT)/$*/run.log \
	  || { tail -10 $(UNIT_OUT)/$*/run.log; echo "unit: $* failed"; exit 1; }
	@echo "unit: $* passed"

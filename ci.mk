# Checks of every landing: sign-off's function group, the flow at full size
# through routing with its own checks, sign-off's early run on the placed
# design, and the equivalence of the last netlist with the RTL

CI_OUT = $(BUILD)/ci
CI_CORES ?= 8

.PHONY: ci ci-function ci-flow ci-early ci-equivalence

ci: ci-function ci-flow ci-early ci-equivalence
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/rxe.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(CI_OUT)/function

ci-flow:
	$(MAKE) gds
	$(MAKE) check-floorplan check-floorplan-bad check-dfm check-flow

ci-early: ci-flow
	$(SIGNOFF) run signoff/rxe.toml --early $(PLACE)/rxe.def --out $(CI_OUT)/early

ci-equivalence: ci-flow
	$(MAKE) equivalence

# The whole sign-off: every result rebuilt to GDS and the hand-off views, the
# sign-off command's run, and the project's own checks of the routed layout.
.PHONY: signoff
signoff: gds handoff
	$(SIGNOFF) run signoff/rxe.toml
	$(MAKE) check-floorplan check-dfm check-flow checks

# The whole sign-off of the five levels, in five lanes, SIGNOFF_LANES of them side by side, each with one make job at a
# time inside it: every result rebuilt to GDS and the hand-off views, the sign-off command's run, and the project's
# own checks of each routed layout (and with SIGNOFF_BAD = 1 each own check on its planted bad input). 1.0 is laid out
# first, since the frozen checks of 1.1 and of the grade read its database; the derivative's and the grade's layouts
# start beside it, and revision B of the grade follows the grade's layout. The committed generated files of 1.1, the
# derivative and the grade are compared with their rebuilt copies. The grade's check of 1.0's port-register arrivals
# against the committed copy waits for 1.0's clock check, which writes them; last, every hand-off LEF is held off the
# reserved tracks.
# Memory sets the schedule. One sign-off run of revision B held up to 23.6 GB at 4 cores and up to 29.4 GB at 8
# (runs/26_rxe_1g5b_spares.rst), so two runs side by side could fill the machine's 47 GB, as they did in the release
# 1.3 run. The lanes' layouts, views and own checks take a few GB each, so two lanes run side by side, but their
# sign-off runs take one lock and run one at a time, at 8 cores: about 29 GB and two lanes' other steps beside it.
SIGNOFF_LANES ?= 2
SIGNOFF_CORES ?= 8
SIGNOFF_LOCK ?= build/signoff.lock
SIGNOFF_FLAGS ?=
SIGNOFF_BAD ?=
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
LANE_MAKE = $(MAKE) --no-print-directory -j 1

.PHONY: signoff signoff-lanes signoff-rxe-layout signoff-rxe signoff-eco1 signoff-32g signoff-1g5-layout signoff-1g5 \
  signoff-1g5-arrivals signoff-1g5b
signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_LANES) signoff-lanes

signoff-lanes: signoff-rxe signoff-eco1 signoff-32g signoff-1g5-arrivals signoff-1g5b
	$(LANE_MAKE) lef-tracks

signoff-rxe-layout:
	$(LANE_MAKE) gds handoff $(RELEASE_LEF)

signoff-rxe: signoff-rxe-layout
	$(SIGNOFF_RUN) signoff/rxe.toml
	$(LANE_MAKE) check-floorplan check-dfm check-flow checks CLOCK_ARRIVAL_OUT=build/rxe/checks/clock/arrivals.csv
	$(if $(SIGNOFF_BAD),$(LANE_MAKE) bad-inputs)

signoff-eco1: signoff-rxe-layout
	$(LANE_MAKE) eco1-source eco1-gds eco1-handoff eco1-compare
	$(SIGNOFF_RUN) signoff/rxe_eco1.toml
	$(LANE_MAKE) eco1-checks
	$(if $(SIGNOFF_BAD),$(LANE_MAKE) eco1-bad-inputs)

signoff-32g:
	$(LANE_MAKE) rxe_32g-gds rxe_32g-handoff
	$(SIGNOFF_RUN) signoff/rxe_32g.toml
	$(LANE_MAKE) rxe_32g-checks rxe_32g-generated
	$(if $(SIGNOFF_BAD),$(LANE_MAKE) rxe_32g-bad-inputs)

signoff-1g5-layout:
	$(LANE_MAKE) rxe_1g5-gds rxe_1g5-handoff

signoff-1g5: signoff-1g5-layout signoff-rxe-layout
	$(LANE_MAKE) rxe_1g5-frozen-start
	$(SIGNOFF_RUN) signoff/rxe_1g5.toml
	$(LANE_MAKE) rxe_1g5-checks rxe_1g5-generated
	$(if $(SIGNOFF_BAD),$(LANE_MAKE) rxe_1g5-bad-inputs)

signoff-1g5-arrivals: signoff-rxe signoff-1g5
	$(LANE_MAKE) rxe_1g5-arrivals $(if $(SIGNOFF_BAD),rxe_1g5-arrivals-bad)

signoff-1g5b: signoff-1g5-layout
	$(LANE_MAKE) rxe_1g5b-gds rxe_1g5b-abstract
	$(SIGNOFF_RUN) signoff/rxe_1g5b.toml
	$(LANE_MAKE) rxe_1g5b-checks
	$(if $(SIGNOFF_BAD),$(LANE_MAKE) rxe_1g5b-bad-inputs)

# The hand-off LEF of every level keeps the reserved M6 and M7 tracks free for the chip's other port: no obstruction
# or pin shape covers one or comes within the layer's spacing of the wire on it. 1.0's is the released copy; the other
# levels' are the hand-off views of their new layouts.
LEF_TRACKS := release/rxe_1.0.lef $(ECO1)/handoff/rxe.lef $(D32)/handoff/rxe_32g.lef $(G15)/handoff/rxe_1g5.lef \
  $(G15B)/handoff/rxe_1g5.lef

.PHONY: lef-tracks lef-tracks-bad
lef-tracks:
	@failed=0; for lef in $(LEF_TRACKS); do $(PYTHON) scripts/lef_tracks.py --settings flow/settings.tcl $$lef || failed=1; done; \
	  exit $$failed

# An M6 obstruction laid over a reserved track in a copy of the 1.0 LEF must fail the check.
lef-tracks-bad:
	@mkdir -p $(BUILD)/release
	awk '{ print } /^  OBS/ { obs = 1 } obs && /^    LAYER M6 ;/ && !done { print "     RECT  10.000 100.000 20.000 100.200 ;"; done = 1 }' \
	  release/rxe_1.0.lef > $(BUILD)/release/track_obstructed.lef
	! $(PYTHON) scripts/lef_tracks.py --settings flow/settings.tcl $(BUILD)/release/track_obstructed.lef \
	  > $(BUILD)/release/track_obstructed.txt
	grep -q '^lef_tracks: FAIL rxe M6: 807 reserved tracks, 807 shapes, 1 tracks covered' $(BUILD)/release/track_obstructed.txt
	@echo "lef-tracks-bad: pass, the check failed on the obstruction over a reserved track"

# Release: the whole sign-off with the release bars (nothing may be open), the project's own checks, and each own
# check seen failing on its planted bad input, all on the same build.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_BAD=1
	$(LANE_MAKE) lef-tracks-bad

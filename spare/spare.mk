# rxe_1g5b: revision B of the speed grade, release 1.3 with groups of spare cells, made on 1.3's routed database.
# The macro keeps the grade's name, rxe_1g5, in every view.

G15B := build/rxe_1g5b
G15B_SPARE := $(G15B)/spare
G15B_FINAL := $(G15B)/final
G15B_SETTINGS := speedgrade/settings.tcl
G15B_COMMON := flow/kit.tcl flow/settings.tcl $(G15B_SETTINGS) $(TOOL_HOOKS)

# the rebuilt 1.3 database, whose DEF must equal the released one before the stage reads it
.PHONY: rxe_1g5b-start
rxe_1g5b-start: rxe_1g5-release-digest

# spare stage
$(G15B_SPARE)/inputs.sum: rxe_1g5b-start FORCE
	$(call digest,$(G15)/final/rxe_1g5.odb $(G15_SDC) spare/spares.tcl spare/settings.tcl $(G15B_COMMON))

$(G15B_SPARE)/rxe_1g5.odb: $(G15B_SPARE)/inputs.sum
	STAGE_DIR=$(@D) INPUT_DB=$(G15)/final/rxe_1g5.odb SDC=$(G15_SDC) TOP=rxe_1g5 SETTINGS=$(G15B_SETTINGS) \
	  $(call lay_out,spare/spares.tcl) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -h '^spare:' $(@D)/log.txt

# final views and GDS, as for the grade
$(G15B_FINAL)/inputs.sum: $(G15B_SPARE)/rxe_1g5.odb FORCE
	$(call digest,$(G15B_SPARE)/rxe_1g5.odb $(G15_SDC) flow/final.tcl $(G15B_COMMON))

$(G15B_FINAL)/rxe_1g5.odb: private INPUT_DB = $(G15B_SPARE)/rxe_1g5.odb
$(G15B_FINAL)/rxe_1g5.odb: private FUNC_SDC = $(G15_SDC)
$(G15B_FINAL)/rxe_1g5.odb: private TOP = rxe_1g5
$(G15B_FINAL)/rxe_1g5.odb: private SETTINGS = $(G15B_SETTINGS)
$(G15B_FINAL)/rxe_1g5.odb: $(G15B_FINAL)/inputs.sum
	$(call run_stage,flow/final.tcl)

$(G15B_FINAL)/rxe_1g5.v $(G15B_FINAL)/rxe_1g5.def: $(G15B_FINAL)/rxe_1g5.odb ;

$(G15B_FINAL)/rxe_1g5.gds: $(G15B_FINAL)/rxe_1g5.odb flow/gds.py
	DEF=$(G15B_FINAL)/rxe_1g5.def GDS=$@ $(KLAYOUT) -zz -r flow/gds.py

.PHONY: rxe_1g5b-spare rxe_1g5b-final rxe_1g5b-gds
rxe_1g5b-spare: $(G15B_SPARE)/rxe_1g5.odb
rxe_1g5b-final: $(G15B_FINAL)/rxe_1g5.odb
rxe_1g5b-gds: $(G15B_FINAL)/rxe_1g5.gds

# Setup endpoints under 30 ps at SS in 1.3 and in revision B, each layout timed as its final stage times it, and the
# endpoints that lost more than 2 ps, for the run record
G15B_PATHS := $(G15B)/paths
G15B_PATH_BOUND := 30

define spare_paths
@mkdir -p $(@D)
STAGE_DIR=$(@D) INPUT_DB=$(1) SDC=$(G15_SDC) OUT=$@ ROUTED=1 SLACK_MAX=$(G15B_PATH_BOUND) SETTINGS=$(G15B_SETTINGS) \
  $(call lay_out,flow/paths.tcl) > $(@:.csv=_log.txt) 2>&1 || { tail -20 $(@:.csv=_log.txt); exit 1; }
@grep '^paths:' $(@:.csv=_log.txt)
endef

$(G15B_PATHS)/rxe_1g5.csv: $(G15)/final/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	$(call spare_paths,$<)

$(G15B_PATHS)/rxe_1g5b.csv: $(G15B_FINAL)/rxe_1g5.odb flow/paths.tcl scripts/path_table.tcl
	$(call spare_paths,$<)

.PHONY: rxe_1g5b-paths
rxe_1g5b-paths: $(G15B_PATHS)/rxe_1g5.csv $(G15B_PATHS)/rxe_1g5b.csv spare/path_compare.py
	$(PYTHON) spare/path_compare.py $(G15B_PATHS)/rxe_1g5.csv $(G15B_PATHS)/rxe_1g5b.csv --bound $(G15B_PATH_BOUND) \
	  | tee $(G15B_PATHS)/compare.txt

# the 1.3 nets whose wires the stage changed, by kind
.PHONY: rxe_1g5b-rerouted
rxe_1g5b-rerouted: $(G15B_FINAL)/rxe_1g5.def spare/rerouted.py
	$(PYTHON) spare/rerouted.py $(G15)/final/rxe_1g5.def $(G15B_FINAL)/rxe_1g5.def --list $(G15B)/rerouted.csv \
	  | tee $(G15B)/rerouted.txt

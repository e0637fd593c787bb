# rxe_32g: the 32GFC derivative with three AES engines, laid out in its own outline by the flow of 1.0

D32 := build/rxe_32g
D32_DESIGN := derivative/design.json
D32_SETTINGS := derivative/settings.tcl
D32_PATCHES := $(ECO1_PATCHES) derivative/rtl.patch $(wildcard derivative/tb.patch) $(FIX_PATCHES)

# the flow's own rules, run for this level
D32_MAKE := $(MAKE) --no-print-directory BUILD=$(D32) TOP=rxe_32g DESIGN=$(D32_DESIGN) SETTINGS=$(D32_SETTINGS) \
  FLOORPLAN_INPUTS=release/rxe_32g_1.2.lef

# patched copies of the released RTL and testbench: ECO 1 first, then the derivative's own change
.PHONY: rxe_32g-source
rxe_32g-source: $(D32)/source.done

$(D32)/source.sum: FORCE
	$(call digest,$(wildcard rtl/* tb/*) $(D32_PATCHES) $(FIX_TOP_PATCH))

$(D32)/source.done: $(D32)/source.sum
	rm -rf $(D32)/rtl $(D32)/tb
	cp -r rtl tb $(D32)/
	for patch in $(D32_PATCHES); do patch -d $(D32) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(call fix_top,$(D32),rxe_32g)
	touch $@

# synthesis and layout through the flow's own stages
.PHONY: rxe_32g-synth rxe_32g-place rxe_32g-gds
rxe_32g-synth: $(D32)/source.done
	+$(D32_MAKE) synth

rxe_32g-place: $(D32)/source.done
	+$(D32_MAKE) place

rxe_32g-gds: $(D32)/source.done
	+$(D32_MAKE) gds

# the placed picture, coloured by unit as for rxe
runs/rxe_32g_placed.png: $(D32)/place/rxe_32g.odb flow/picture.py
	DEF=$(D32)/place/rxe_32g.def IMAGE=$@ $(KLAYOUT) -zz -r flow/picture.py

# The gate-level testbenches instantiate the top by the name that this file defines.
D32_CHECK_VARS := CHECK_DEFINES=$(D32)/checks/top.svh

$(D32)/checks/top.svh:
	@mkdir -p $(@D)
	echo '`define RXE_TOP rxe_32g' > $@

# the project's own checks on the derivative's layout, and each one's planted bad input
.PHONY: rxe_32g-checks rxe_32g-bad-inputs rxe_32g-equivalence rxe_32g-early
rxe_32g-checks: $(D32)/source.done $(D32)/checks/top.svh
	+$(D32_MAKE) $(D32_CHECK_VARS) check-floorplan check-dfm check-flow checks
	+$(MAKE) --no-print-directory rxe_32g-pin-order rxe_32g-lef

rxe_32g-bad-inputs: $(D32)/source.done $(D32)/checks/top.svh
	+$(D32_MAKE) $(D32_CHECK_VARS) check-floorplan-bad check-floorplan-group-bad check-dfm-bad check-dfm-pads-bad \
	  check-dfm-trunk-bad check-flow-bad checks-bad
	+$(MAKE) --no-print-directory rxe_32g-pin-order-bad rxe_32g-lef-bad rxe_32g-generated-bad

# the final netlist against the patched RTL copy
rxe_32g-equivalence: $(D32)/source.done
	+$(D32_MAKE) equivalence

# sign-off's checks before routing, on the placed database
rxe_32g-early: $(D32)/source.done
	+$(D32_MAKE) place
	$(SIGNOFF) run signoff/rxe_32g.toml --early $(D32)/place/rxe_32g.def --out $(D32)/early

# views for the chip, as for rxe, each named rxe_32g
D32_HANDOFF := $(D32)/handoff
D32_VIEWS := $(addprefix $(D32_HANDOFF)/rxe_32g,.odb .gds .def .v .lef $(foreach mode,$(MODES),_$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef _shift_$(corner).lib)) $(D32_HANDOFF)/rxe_32g_dfm.txt

.PHONY: rxe_32g-handoff
rxe_32g-handoff: $(D32)/source.done
	+$(D32_MAKE) $(D32_VIEWS)

# the checks that CI runs on the derivative's layout
.PHONY: rxe_32g-ci-checks
rxe_32g-ci-checks: $(D32)/source.done
	+$(D32_MAKE) check-floorplan check-floorplan-group-bad check-dfm check-flow
	+$(MAKE) --no-print-directory rxe_32g-pin-order

# Generated files of the derivative that are committed, as level_generated gives them
$(eval $(call level_generated,D32,rxe_32g,32g,))

# The link edge and the DMA and status edge keep rxe's pin order, and a copy with two pins swapped must fail.
.PHONY: rxe_32g-pin-order rxe_32g-pin-order-bad
rxe_32g-pin-order: $(D32)/source.done
	+$(D32_MAKE) final
	$(PYTHON) scripts/pin_order.py --same-as doc/pin_order.csv $(D32)/final/rxe_32g.def

rxe_32g-pin-order-bad: $(D32)/source.done
	+$(D32_MAKE) final
	sed -e 's/^\(    - \)link_data\[99\] + NET link_data\[99\] /\1SWAP + NET SWAP /' \
	  -e 's/^\(    - \)link_data\[85\] + NET link_data\[85\] /\1link_data[99] + NET link_data[99] /' \
	  -e 's/^\(    - \)SWAP + NET SWAP /\1link_data[85] + NET link_data[85] /' $(D32)/final/rxe_32g.def > $(D32)/final/swapped.def
	! $(PYTHON) scripts/pin_order.py --same-as doc/pin_order.csv $(D32)/final/swapped.def > $(D32)/final/swapped_order.txt
	grep -q '^pin_order: FAIL west edge' $(D32)/final/swapped_order.txt
	@echo "rxe_32g-pin-order-bad: pass, the check failed on two swapped pins"

# The derivative's abstract against the LEF of release 1.2, which the 32GFC chip places: outline and every pin equal.
# The obstructions follow the new layout's own wires and are not compared here; lef-tracks holds them off the
# reserved tracks.
.PHONY: rxe_32g-lef rxe_32g-lef-bad
rxe_32g-lef: $(D32)/source.done
	+$(D32_MAKE) $(D32_HANDOFF)/rxe_32g.lef
	$(PYTHON) scripts/lef_compare.py release/rxe_32g_1.2.lef $(D32_HANDOFF)/rxe_32g.lef

# One pin moved by a track in a copy of the derivative's LEF must fail the comparison.
rxe_32g-lef-bad: $(D32)/source.done
	+$(D32_MAKE) $(D32_HANDOFF)/rxe_32g.lef
	@mkdir -p $(D32)/compare
	$(PYTHON) tests/handoff/move_pin.py $(D32_HANDOFF)/rxe_32g.lef $(D32)/compare/moved_pin.lef
	! $(PYTHON) scripts/lef_compare.py release/rxe_32g_1.2.lef $(D32)/compare/moved_pin.lef > $(D32)/compare/moved_pin.txt
	grep -q 'lef_compare: FAIL' $(D32)/compare/moved_pin.txt
	@echo "rxe_32g-lef-bad: pass, the comparison failed on the moved pin"

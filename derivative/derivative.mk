# rxe_32g: the 32GFC derivative with three AES engines, laid out in its own outline by the flow of 1.0

D32 := build/rxe_32g
D32_DESIGN := derivative/design.json
D32_SETTINGS := derivative/settings.tcl
D32_PATCHES := $(ECO1_PATCHES) derivative/rtl.patch $(wildcard derivative/tb.patch)

# the flow's own rules, run for this level
D32_MAKE := $(MAKE) --no-print-directory BUILD=$(D32) TOP=rxe_32g DESIGN=$(D32_DESIGN) SETTINGS=$(D32_SETTINGS)

# patched copies of the released RTL and testbench: ECO 1 first, then the derivative's own change
.PHONY: rxe_32g-source
rxe_32g-source: $(D32)/source.done

$(D32)/source.sum: FORCE
	$(call digest,$(wildcard rtl/* tb/*) $(D32_PATCHES))

$(D32)/source.done: $(D32)/source.sum
	rm -rf $(D32)/rtl $(D32)/tb
	cp -r rtl tb $(D32)/
	for patch in $(D32_PATCHES); do patch -d $(D32) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# synthesis and layout through the flow's own stages
.PHONY: rxe_32g-synth rxe_32g-place rxe_32g-gds
rxe_32g-synth: $(D32)/source.done
	+$(D32_MAKE) synth

rxe_32g-place: $(D32)/source.done
	+$(D32_MAKE) place

rxe_32g-gds: $(D32)/source.done
	+$(D32_MAKE) gds

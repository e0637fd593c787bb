# ECO 1 (release 1.1): the patched design, its ECO stage on the 1.0 final database, its views and sign-off

ECO1 := build/rxe_eco1
ECO1_DESIGN := eco/design.json
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# patched copies of the released RTL and testbench
.PHONY: eco1-source
eco1-source: $(ECO1)/source.done

$(ECO1)/source.sum: FORCE
	$(call digest,$(RTL) $(wildcard tb/*) $(ECO1_PATCHES))

$(ECO1)/source.done: $(ECO1)/source.sum
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# Tool commands of the flow: synthesis by gatesyn, layout by laypnr, equivalence by eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# $(call synthesize,FILE_LIST,SDC,OUTPUT_FOLDER,PARAMETERS) for the level named by TOP
synthesize = $(GATESYN) tools/synth.tcl $(TOP) $(1) $(2) $(3) "$(4)"

# $(call synthesize_module,TOP,FILE_LIST,SDC,OUTPUT_FOLDER) for a module alone, such as an ECO's added logic
synthesize_module = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) ""

# the hooks that layout stages source, as inputs of those stages
TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)

# $(call lay_out,SCRIPT)
lay_out = FLOW_HOOKS=tools/hooks $(LAYPNR) -exit $(1)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

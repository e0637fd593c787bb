# Simulator commands of the checks: gate-level netlists run in Poppy, four-state, without timing

POPPY ?= poppy
SIM_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,LOG) compiles and runs at once, and exits 1 on $error, $fatal or a failed assertion
simulate = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed 1 > $(3) 2>&1

SIM_VERSION = $(POPPY) --version

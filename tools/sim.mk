# Simulator commands of the checks: gate-level netlists run in Poppy, four-state, without timing

POPPY ?= poppy
SIM_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,LOG) compiles and runs at once, and exits 1 on $error, $fatal or a failed assertion
simulate = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed 1 > $(3) 2>&1

SIM_VERSION = $(POPPY) --version

# $(call simulate_bench,FILE_LIST,PLUSARGS,LOG) runs the RTL testbench rxe_tb once, with the sign-off bench's timescale
simulate_bench = $(POPPY) sim -f $(1) --top rxe_tb --timescale 1ns/1ps --threads 2 --build-threads $(SIM_THREADS) \
  --seed 1 $(2) > $(3) 2>&1

# rxe_1g5 functional mode: rxe's constraints with core_clk at 1.5 GHz. Uncertainty, derates, driver, load and the
# port budgets outside the block are rxe's, as the speed grade's limits keep them.

set core_period 666.7
set fab_period 2000
set scan_level 0

# budgets outside the block, ps
set link_in 300
set link_out 300
set dma_in 300
set dma_out 370
set ahb_in 1000
set ahb_out 900
set core_test 190
set fab_test 500

source [file join [file dirname [info script]] rxe_common.sdc]

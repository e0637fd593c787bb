# rxe scan shift mode

set core_period 4000
set fab_period 4000
set scan_level 1

# every port gets a quarter of the shift period, ps
set link_in 1000
set link_out 1000
set dma_in 1000
set dma_out 1000
set ahb_in 1000
set ahb_out 1000
set core_test 1000
set fab_test 1000

source [file join [file dirname [info script]] rxe_common.sdc]

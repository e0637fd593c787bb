# rxe clocks, interfaces and crossings, shared by the modes (ps, fF)

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# test controls
# The mode holds both test controls: low in functional use, high while the chains shift.
set_case_analysis $scan_level [get_ports {scan_en scan_mode}]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

source /opt/signoff/sdc.tcl

# core_clk ports
set core [at_mean_arrival core_clk]

## link, west
set link_inputs [get_ports {link_valid link_sop link_eop link_data[*] link_last_bytes[*] link_xid[*] link_addr[*] link_carry_addr[*]}]
set_input_delay {*}$core -max $link_in $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_out [get_ports link_ready]
set_output_delay {*}$core -min 0 [get_ports link_ready]

## placement and status, east
set east_inputs [get_ports {dma_ready sts_ready}]
set east_outputs [get_ports {dma_valid dma_addr[*] dma_data[*] dma_strb[*] dma_last dma_xid[*] sts_valid sts_xid[*] sts_dun[*] sts_err[*]}]
set_input_delay {*}$core -max $dma_in $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $dma_out $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

## scan chains 0 to 14 and the test controls, south
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $core_test $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_test $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

## core reset, west
# The reset's bound below ignores clock latency, so its delay counts from the clock's source, not from the registers.
set_input_delay -clock core_clk -max $core_test [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]

# fab_clk ports
set fab [at_mean_arrival fab_clk]

## AHB-Lite slave, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max $ahb_in $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max $ahb_out $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

## scan chain 15, south
set_input_delay {*}$fab -max $fab_test [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max $fab_test [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]

## fabric reset, north
set_input_delay -clock fab_clk -max $fab_test [get_ports fab_rst_n]
set_input_delay -clock fab_clk -min 0 [get_ports fab_rst_n]

# crossings
set crossing [expr {min($core_period, $fab_period)}]

# The command crossing holds its data while two-flop synchronisers pass the request and the acknowledge, so we bound
# the data's flight to the faster period, measured without clock latency, and leave hold unchecked.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The resets are asynchronous to both clocks and enter through two-flop synchronisers (passed straight through in scan
# mode), so they get the same bound and no hold check.
set_max_delay $crossing -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ECO 1 logic alone: its inputs come from 1.0 registers and ports, its outputs go to 1.0 D pins
# The event registers sit at the status port and the counters beside the result registers, so the wire between them
# takes part of the cycle that synthesis does not see. The logic is synthesized for 450 ps to leave it that part.
create_clock -name core_clk -period 450 [get_ports core_clk]
set_input_delay -clock core_clk 150 [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay -clock core_clk 100 [all_outputs]

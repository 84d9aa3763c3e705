# clocks from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.49 [get_clocks clk_link]
set_clock_uncertainty -hold 0.49 [get_clocks clk_link]

# every flop shifts
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets directly, past the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so no removal of a
# bypassed reset is timed against the shift clocks.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n}]

# drivers and loads
set clock_ports [get_ports {clk_core clk_link}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_link}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]

# every port has 10 ns of the shift cycle
set link_inputs [get_ports {rst_link_n scan_in[7] link_data[*] link_tag[*]}]
set link_outputs [get_ports {scan_out[7]}]
set core_inputs {}
foreach port $data_inputs {
    if {$port ni $link_inputs} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $link_outputs} { lappend core_outputs $port }
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$link -max 10.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$link -max 10.0 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# No chain changes clock, so while scan_en is held every path between the two
# clocks ends on a functional data pin that the scan mux deselects (the link
# FIFO's synchronizers and head word). Their hold is cut to keep delay cells
# off them. Setup stays timed at the shift period.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

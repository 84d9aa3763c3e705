# clocks
create_clock -name clk_core -period 8.680 [get_ports clk_core]
create_clock -name clk_link -period 16.276 [get_ports clk_link]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.49 [get_clocks clk_link]
set_clock_uncertainty -hold 0.49 [get_clocks clk_link]

# scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports scan_mode]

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

# link from the front end, across the die
set_input_delay {*}$link -max 7.3 [get_ports {link_data[*] link_tag[*]}]
set_input_delay {*}$link -min 0.0 [get_ports {link_data[*] link_tag[*]}]

# report stream, l1 processor adjacent
set_input_delay {*}$core -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 3.5 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# resets, scan controls and chains by their domain
set core_inputs [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set link_inputs [get_ports {rst_link_n scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set link_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 3.5 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$link -max 3.5 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.5 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$link -max 3.5 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# link fifo registers by domain; the first flop of each synchronizer takes the other domain
set fifo_link {}
foreach cell [all_registers -cells -clock clk_link] {
    if {[string match u_lfifo/* [get_full_name $cell]]} { lappend fifo_link [get_full_name $cell] }
}
set into_core {}
set into_link {}
foreach cell [all_registers -cells -clock clk_core] {
    set name [get_full_name $cell]
    if {![string match u_lfifo/* $name]} continue
    if {[regexp {_sync[./]first} $name]} { lappend into_core $name }
}
foreach name $fifo_link {
    if {[regexp {_sync[./]first} $name]} { lappend into_link $name }
}

# storage words of the link fifo
set storage {}
foreach name $fifo_link {
    if {[string match u_lfifo/storage* $name]} { lappend storage $name }
}
set into_core [get_cells $into_core]
set into_link [get_cells $into_link]
set storage [get_cells [lsort -unique $storage]]

# The Gray write pointer and the run flag change one bit at a time and are taken
# by two-flop synchronizers, so their paths are bounded to one core period and
# carry no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_link] -to $into_core
set_false_path -hold -from [get_clocks clk_link] -to $into_core

# The Gray read pointer and the ready flag cross the same way into the link side.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to $into_link
set_false_path -hold -from [get_clocks clk_core] -to $into_link

# Storage words are read only behind the synchronized write pointer, which
# arrives two core cycles after the word was written, so one core period bounds them.
set_max_delay 8.68 -ignore_clock_latency -from $storage -to [get_clocks clk_core]
set_false_path -hold -from $storage -to [get_clocks clk_core]

# The reset inputs are asynchronous to both clocks. They reach only the first
# two flops of each reset synchronizer, which asserts and releases the resets
# of the registers at an edge of its own clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

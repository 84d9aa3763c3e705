# clocks from the tester at 25 mhz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.49 [get_clocks clk_link]
set_clock_uncertainty -hold 0.49 [get_clocks clk_link]

# the tester drives the resets directly, past the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive through the whole scan test, capture
# cycles included, so no removal of a bypassed reset is timed against the test
# clocks.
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

# Every port has 10 ns of the capture cycle. scan_en is left free and timed as
# a core input, so its tree to the scan enables and to the clock gates' test
# enables has setup and hold checks.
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

# link fifo registers by domain; the first flop of each synchronizer takes the other domain
set fifo_link {}
foreach cell [all_registers -cells -clock clk_link] {
    if {[string match u_lfifo/* [get_full_name $cell]]} { lappend fifo_link [get_full_name $cell] }
}
set into_core {}
foreach cell [all_registers -cells -clock clk_core] {
    set name [get_full_name $cell]
    if {[string match u_lfifo/* $name] && [regexp {_sync[./]first} $name]} { lappend into_core $name }
}
set into_link {}
set storage {}
foreach name $fifo_link {
    if {[regexp {_sync[./]first} $name]} { lappend into_link $name }
    if {[string match u_lfifo/storage* $name]} { lappend storage $name }
}
set storage [get_cells [lsort -unique $storage]]

# Only the data pins of the first stages are named, because scan_en, timed to
# clk_core, also reaches the scan enables of the clk_link stages and must keep
# its hold check there.
set into_core [get_pins -of_objects [get_cells $into_core] -filter "lib_pin_name == D"]
set into_link [get_pins -of_objects [get_cells $into_link] -filter "lib_pin_name == D"]

# The tester pulses one clock in each capture cycle, so a crossing is launched
# and captured in different cycles and has no hold race. The Gray pointers and
# the run and ready flags keep the functional bound of one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_link] -to $into_core
set_false_path -hold -from [get_clocks clk_link] -to $into_core
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to $into_link
set_false_path -hold -from [get_clocks clk_core] -to $into_link

# A storage word is written in a link capture cycle and read in a later core
# one, so it has no hold race either and keeps the functional bound.
set_max_delay 8.68 -ignore_clock_latency -from $storage -to [get_clocks clk_core]
set_false_path -hold -from $storage -to [get_clocks clk_core]

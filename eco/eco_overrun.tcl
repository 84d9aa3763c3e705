source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1

# start: the final database of release 1.2.1, fill included
read_db $::env(ECO_START)
read_sdc $::env(SDC)
setup_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal [join $settings(route_layers) -] -clock [join $settings(route_layers) -]
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every net whose pins change loses its wires and is routed again, the tie
# nets of the spares included.
set touched {}

proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc pin_of {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $instance has no pin $pin" }
    return $iterm
}

# connect instance/pin to a net, taking it off the net it had; a spare that
# is used gives up its dont_touch
proc join_pin {instance pin name} {
    global touched block
    set inst [$block findInst $instance]
    if {[string match spare_* $instance] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set iterm [pin_of $instance $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect [net_of $name]
    lappend touched $name
}

global_route -start_incremental

# overrun flag in clk_link, beside the link FIFO (spare group r05c02): a
# register that holds refused = in_valid & run & run_held & full for one link
# cycle, on the pointer reset that either reset asserts
join_pin spare_r05c02_inv_0 A u_lfifo/_0020_
join_pin spare_r05c02_inv_0 Y eco_full
join_pin spare_r05c02_nand2_0 A u_lfifo/net10627
join_pin spare_r05c02_nand2_0 B u_lfifo/net10977
join_pin spare_r05c02_nand2_0 Y eco_valid_held_n
join_pin spare_r05c02_nand2_1 A u_lfifo/net11033
join_pin spare_r05c02_nand2_1 B eco_full
join_pin spare_r05c02_nand2_1 Y eco_run_full_n
join_pin spare_r05c02_nor2_0 A eco_valid_held_n
join_pin spare_r05c02_nor2_0 B eco_run_full_n
join_pin spare_r05c02_nor2_0 Y eco_refused
join_pin spare_r05c02_flop_0 D eco_refused
join_pin spare_r05c02_flop_0 Q eco_overrun_link
join_pin spare_r05c02_flop_0 CLK clknet_leaf_8_clk_link_trunk
join_pin spare_r05c02_flop_0 RESET_B net4262

# two-flop synchronizer into clk_core (groups r05c03 and r05c04), on the
# pointer reset of both resets together
join_pin spare_r05c03_flop_0 D eco_overrun_link
join_pin spare_r05c03_flop_0 Q eco_overrun_first
join_pin spare_r05c03_flop_0 CLK clknet_leaf_108_clk_core_trunk
join_pin spare_r05c03_flop_0 RESET_B net4260
join_pin spare_r05c04_flop_0 D eco_overrun_first
join_pin spare_r05c04_flop_0 Q eco_overrun_core
join_pin spare_r05c04_flop_0 CLK clknet_leaf_74_clk_core_trunk
join_pin spare_r05c04_flop_0 RESET_B net4261

# overrun_held (group r05c06), on the core reset and cleared while the core
# does not accept (u_lfifo/_0010_ is accept = ready & run_core):
#   held <= accept & (held | overrun_core)
join_pin spare_r05c06_mux2_0 A0 eco_overrun_core
join_pin spare_r05c06_mux2_0 A1 eco_overrun
join_pin spare_r05c06_mux2_0 S eco_overrun
join_pin spare_r05c06_mux2_0 X eco_overrun_or
join_pin spare_r05c06_and2_0 A u_lfifo/_0010_
join_pin spare_r05c06_and2_0 B eco_overrun_or
join_pin spare_r05c06_and2_0 X eco_overrun_next
join_pin spare_r05c06_flop_0 D eco_overrun_next
join_pin spare_r05c06_flop_0 Q eco_overrun
join_pin spare_r05c06_flop_0 CLK clknet_leaf_71_clk_core_trunk
join_pin spare_r05c06_flop_0 RESET_B net5701

# overrun_sent and the slot request (group r05c07, and r05c08 beside the
# slot), on the core reset:
#   waiting_n = ~(global_valid & global_overrun)
#   take = overrun & ~sent & ~waiting & ~mark_error & ~swap_error
#   mark_slot = mark_error | take, in place of mark_error at the global slot
#   sent <= overrun & (sent | (global_leave & global_overrun))
join_pin spare_r05c08_nand2_0 A net4146
join_pin spare_r05c08_nand2_0 B eco_global_overrun
join_pin spare_r05c08_nand2_0 Y eco_waiting_n
join_pin spare_r05c08_inv_1 A eco_waiting_n
join_pin spare_r05c08_inv_1 Y eco_waiting
join_pin spare_r05c08_nor2_1 A eco_waiting_n
join_pin spare_r05c08_nor2_1 B {u_rpt/fifo_used[3]}
join_pin spare_r05c08_nor2_1 Y eco_leave
join_pin spare_r05c08_mux2_0 A0 eco_leave
join_pin spare_r05c08_mux2_0 A1 eco_overrun_sent
join_pin spare_r05c08_mux2_0 S eco_overrun_sent
join_pin spare_r05c08_mux2_0 X eco_sent_or
join_pin spare_r05c07_and2_0 A eco_overrun
join_pin spare_r05c07_and2_0 B eco_sent_or
join_pin spare_r05c07_and2_0 X eco_sent_next
join_pin spare_r05c07_inv_0 A eco_overrun_sent
join_pin spare_r05c07_inv_0 Y eco_sent_n
join_pin spare_r05c07_nand2_0 A eco_overrun
join_pin spare_r05c07_nand2_0 B eco_sent_n
join_pin spare_r05c07_nand2_0 Y eco_unsent_n
join_pin spare_r05c07_nor2_0 A eco_unsent_n
join_pin spare_r05c07_nor2_0 B eco_waiting
join_pin spare_r05c07_nor2_0 Y eco_due
join_pin spare_r05c07_nor2_1 A _0812_
join_pin spare_r05c07_nor2_1 B _0813_
join_pin spare_r05c07_nor2_1 Y eco_errors_n
join_pin spare_r05c07_nand2_1 A eco_due
join_pin spare_r05c07_nand2_1 B eco_errors_n
join_pin spare_r05c07_nand2_1 Y eco_take_n
join_pin spare_r05c07_inv_1 A eco_take_n
join_pin spare_r05c07_inv_1 Y eco_overrun_take
join_pin spare_r05c07_mux2_0 A0 eco_overrun_take
join_pin spare_r05c07_mux2_0 A1 _0812_
join_pin spare_r05c07_mux2_0 S _0812_
join_pin spare_r05c07_mux2_0 X eco_mark_slot
join_pin spare_r05c07_flop_0 D eco_sent_next
join_pin spare_r05c07_flop_0 Q eco_overrun_sent
join_pin spare_r05c07_flop_0 CLK clknet_leaf_77_clk_core_trunk
join_pin spare_r05c07_flop_0 RESET_B net5736

# The global slot's readers of mark_error (net _0812_, the register
# u_cfg/mark_error_q) move to mark_slot; its scan path stays.
join_pin _0960_ A eco_mark_slot
join_pin rebuffer6415 A eco_mark_slot
join_pin u_rpt/_1697_ A eco_mark_slot
join_pin u_rpt/_2131_ A1 eco_mark_slot

# global_overrun on the global slot's gated clock, and code bit 0 of the slot
# word, ~(global_valid & global_mark) | global_overrun (group r05c08)
join_pin spare_r05c08_flop_0 D eco_overrun_take
join_pin spare_r05c08_flop_0 Q eco_global_overrun
join_pin spare_r05c08_flop_0 CLK clknet_0_u_rpt__0002_
join_pin spare_r05c08_flop_0 RESET_B net5612
join_pin spare_r05c08_nor2_0 A u_rpt/_0409_
join_pin spare_r05c08_nor2_0 B eco_global_overrun
join_pin spare_r05c08_nor2_0 Y eco_code_low_n
join_pin spare_r05c08_inv_0 A eco_code_low_n
join_pin spare_r05c08_inv_0 Y eco_code_low
join_pin u_rpt/_2192_ B1 eco_code_low

save_stage eco_1_logic

# Scan: each flip-flop goes into a chain of its own clock, ahead of a register
# on the same clock leaf, and takes over that register's scan input.
proc scan_insert {spare enable next} {
    set scan_net [[pin_of $next SCD] getNet]
    join_pin $spare SCE $enable
    join_pin $spare SCD [$scan_net getName]
    join_pin $next SCD [[[pin_of $spare Q] getNet] getName]
}
scan_insert spare_r05c03_flop_0 net6381 {u_chan/stage_last[2]$_DFF_P_}
scan_insert spare_r05c04_flop_0 net2416 {u_cfg/mark_error_q$_DFF_PN0_}
scan_insert spare_r05c06_flop_0 net6227 {u_shift/operand_last$_DFF_PN0_}
scan_insert spare_r05c07_flop_0 net2689 {u_hop/u_schedule.work_valid$_DFF_PN0_}
scan_insert spare_r05c08_flop_0 net6245 {u_rpt/global_low[14]$_DFF_PN0_}

# The link clock's hold uncertainty of 0.49 ns asks for about 0.3 ns of delay
# on each scan step in clk_link. The flag goes between the two delay cells
# ahead of u_link/valid_q, each step with spare gates of its group added.
join_pin spare_r05c02_flop_0 SCE net3412
join_pin spare_r05c02_and2_0 A net10828
join_pin spare_r05c02_and2_0 B net10828
join_pin spare_r05c02_and2_0 X eco_scan_delay_1
join_pin spare_r05c02_mux2_0 A0 eco_scan_delay_1
join_pin spare_r05c02_mux2_0 A1 eco_scan_delay_1
join_pin spare_r05c02_mux2_0 X eco_scan_delay_2
join_pin spare_r05c02_flop_0 SCD eco_scan_delay_2
join_pin spare_r05c02_inv_1 A eco_overrun_link
join_pin spare_r05c02_inv_1 Y eco_scan_delay_3
join_pin spare_r05c02_nor2_1 A eco_scan_delay_3
join_pin spare_r05c02_nor2_1 B eco_scan_delay_3
join_pin spare_r05c02_nor2_1 Y eco_scan_delay_4
join_pin spare_r05c02_buf_0 A eco_scan_delay_4
join_pin spare_r05c02_buf_0 X eco_scan_delay_5
join_pin hold12052 A eco_scan_delay_5

save_stage eco_2_scan

# incremental routing of the touched nets
set touched [lsort -unique $touched]
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [llength $touched] nets touched, $destroyed had wires"
puts "eco: touched nets: $touched"
global_route -end_incremental -congestion_report_file [file join $flow_dir eco_congestion.rpt]
save_stage eco_3_global_route

detailed_route -output_drc [file join $flow_dir eco_drc.rpt] \
    -bottom_routing_layer [lindex $settings(route_layers) 0] -top_routing_layer [lindex $settings(route_layers) end] \
    -droute_end_iter $settings(route_iterations)
check_antennas -report_file [file join $flow_dir eco_antenna.rpt]

# timing on extracted wires, each corner scaled as the sign-off scales it
extract_parasitics -ext_model_file $settings(rcx_rules)
set nominal [file join $flow_dir eco_nominal.spef]
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} $settings(rc_scale) {
    set path [file join $flow_dir eco_$corner.spef]
    set channel [open $path w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $path
}
report_worst_slack -max
report_tns
report_worst_slack -min
foreach name {eco_overrun_link eco_overrun eco_mark_slot eco_overrun_take eco_code_low _0812_} {
    report_net -digits 3 $name
    report_checks -through [get_nets $name] -path_delay max -digits 3
    report_checks -through [get_nets $name] -path_delay min -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 12_eco

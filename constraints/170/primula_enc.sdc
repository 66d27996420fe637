set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
# with no mode set (the flow), func is timed with scan_en and scan_mode free, so that shift paths get hold repair
# and scan_en gets a tree
set flow_mode [expr {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE]}]
set shift [expr {$mode eq "shift"}]

# clk_core
set core_period [expr {$shift ? 40.0 : 5.88}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_reg
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {!$flow_mode} {
    # scan_mode is static in each mode: 0 in func, 1 in shift
    set_case_analysis $shift [get_ports scan_mode]
    # scan_en is held at 0 in func; in shift it stays free, because the tester switches it between shift and
    # capture under the 40 ns clock, so its tree is timed to every scan flop and clock gate from its port budget
    if {!$shift} { set_case_analysis 0 [get_ports scan_en] }
} else {
    # scan_mode only bypasses reset synchronizers and is static in every mode, so the flow holds it at 0
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# adc inputs
set adc [get_ports {adc_valid adc_sin*[*] adc_cos*[*]}]
set_input_delay {*}$core_outside -max [expr {$shift ? 18.0 : 2.6}] $adc
set_input_delay {*}$core_outside -min 0.0 $adc

# position outputs
set position [get_ports {pos_valid pos_position[*] pos_velocity[*] pos_status[*]}]
set_output_delay {*}$core_outside -max [expr {$shift ? 18.0 : 3.2}] $position
set_output_delay {*}$core_outside -min 0.0 $position

# register port, on clk_reg
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports; chain 10 shifts on clk_reg, the others on clk_core
set scan_delay [expr {$shift ? 18.0 : 2.0}]
set core_scan_in [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_delay [get_ports {scan_in[10]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$reg_outside -max $scan_delay [get_ports {scan_out[10]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[10]}]
if {$flow_mode && ![info exists ::env(TIMING_VIEW)]} {
    # scan_en is static in func and switches only under the 40 ns shift clock, where sign-off times it, so the
    # flow builds its tree to two core periods rather than to one
    set_max_delay 11.76 -from [get_ports scan_en]
}

# scan_en in shift is timed against one clock at a time, since either launch into the other clock's registers is
# a crossing, which the 5.88 ns bound on crossings cannot hold with an 18 ns budget. Sign-off times it against
# clk_core, and flat timing also against clk_reg (SCAN_EN_CLOCK).
set scan_en_clock clk_core
if {[info exists ::env(SCAN_EN_CLOCK)]} { set scan_en_clock $::env(SCAN_EN_CLOCK) }
set scan_en_outside [expr {$scan_en_clock eq "clk_reg" ? $reg_outside : $core_outside}]
set_input_delay {*}$scan_en_outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$scan_en_outside -min 0.0 [get_ports scan_en]
if {$shift} {
    # the other clock's registers' scan enables are left untimed
    set other_clock [expr {$scan_en_clock eq "clk_reg" ? "clk_core" : "clk_reg"}]
    set scan_flops [get_cells -of_objects [get_pins -of_objects [all_registers -clock $other_clock] -filter "lib_pin_name == SCE"]]
    set_disable_timing -from CLK -to SCE $scan_flops
}

# resets
if {$shift} {
    # in scan mode the resets bypass the synchronizers and the tester drives them like any other input
    set_input_delay {*}$core_outside -max 18.0 [get_ports rst_core_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
    set_input_delay {*}$reg_outside -max 18.0 [get_ports rst_reg_n]
    set_input_delay {*}$reg_outside -min 0.0 [get_ports rst_reg_n]
} else {
    # rst_core_n and rst_reg_n are asserted asynchronously and released through reset_sync, so they are bounded to one core period
    set_max_delay -ignore_clock_latency 5.88 -from [get_ports {rst_core_n rst_reg_n}]
    # an asynchronous reset has no hold relation to either clock
    set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
}

# clock domain crossings
# clk_reg and clk_core are asynchronous and meet only at synchronizers and held words, so each crossing is bounded to one core period
set_max_delay -ignore_clock_latency 5.88 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the request side back to clk_reg (acknowledge toggle, held read data), bounded the same way
set_max_delay -ignore_clock_latency 5.88 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

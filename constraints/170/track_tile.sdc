set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
# with no mode set (the flow), func is timed with scan_en and scan_mode free, so that shift paths get hold repair
# and scan_en gets a tree
set flow_mode [expr {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE]}]

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 5.88}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {!$flow_mode} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # scan_mode is static in each mode: 0 in func, 1 in shift
    set_case_analysis $test_level [get_ports scan_mode]
    # scan_en is held at 0 in func; in shift it stays free, because the tester switches it between shift and
    # capture under the 40 ns clock, so its tree is timed to every scan flop and clock gate from its port budget
    if {!$test_level} { set_case_analysis 0 [get_ports scan_en] }
} else {
    # scan_mode only bypasses reset synchronizers and is static in every mode, so the flow holds it at 0
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
# timing views are written without drivers, so that the clock port's driver is not counted into every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ports fed by top registers: cor_*, cfg_*, proj_cycles, rst_core_n (already synchronized)
set from_top [get_ports {cor_valid cor_angle[*] cfg_write cfg_addr[*] cfg_wdata[*] proj_cycles[*] rst_core_n}]
set_input_delay {*}$outside -max 1.8 $from_top
set_input_delay {*}$outside -min 0.1 $from_top

# adc_* come from top ports through the south margin buffers
set adc [get_ports {adc_valid adc_sin[*] adc_cos[*]}]
set_input_delay {*}$outside -max 3.1 $adc
set_input_delay {*}$outside -min 0.1 $adc

# trk_* and cfg_rdata go to top registers
set to_top [get_ports {trk_valid trk_angle[*] trk_velocity[*] trk_residual[*] trk_status[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 3.6 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_delay [expr {$mode eq "shift" ? 24.0 : 2.0}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$flow_mode && ![info exists ::env(TIMING_VIEW)]} {
    # scan_en is static in func and switches only under the 40 ns shift clock, where sign-off times it, so the
    # flow builds its tree to two core periods rather than to one; the timing views carry its plain arcs
    set_max_delay 11.76 -from [get_ports scan_en]
}

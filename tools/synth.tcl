# gatesyn script; run as: gatesyn tools/synth.tcl
# environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_BLACKBOX (optional), SYNTH_THREADS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
file mkdir $out

# libraries, standard cells first for the units, macros last
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells kept out of mapping: scan flops come from the swap after the floorplan,
# clock gates only where the RTL instantiates them
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_IOPad*}

# registers pair by name with the RTL, in their own polarity, for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
    foreach box $::env(SYNTH_BLACKBOX) { lappend options -blackbox $box }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTH_OPTIONS adds synthesize options for a grade of its own, such as its effort
set synth_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} { set synth_options $::env(SYNTH_OPTIONS) }
synthesize {*}$synth_options
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v

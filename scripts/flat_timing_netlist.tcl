set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach path [list $::env(DEF) {*}$::env(BLOCK_LEFS) {*}$::env(BLOCK_LIBS)] {
    if {![file readable $path]} {
        puts "FLAT TIMING FAIL: cannot read $path"
        exit 1
    }
}

read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams { read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $sram_dir/lef/$sram.lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

write_verilog $::env(OUT).v

# placement estimate: wires follow the Steiner trees of the placed pins
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT).spef
puts "wrote $::env(OUT).v and $::env(OUT).spef (estimated from placement)"

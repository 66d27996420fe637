# libraries and level settings, read by every stage
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set blocks {}
set sram_masters {}
source flow/$level.tcl

# corners: setup at slow, hold at fast; a timing view is written with its own corner alone
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} { set corners [list $::env(VIEW_CORNER)] }
set stdcell_lib(slow) $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(fast) $::env(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
set stdcell_lib(typ) $::env(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $stdcell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }
foreach block $blocks { read_lef $::env(BLOCK_VIEWS)/$block.lef }

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# the netlist or the previous stage's checkpoint, then constraints and wire values
proc load_design {stage} {
    global build design
    if {$stage eq "synth"} {
        read_verilog $::env(NETLIST)
        link_design $design
    } else {
        read_db $build/$stage.odb
    }
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

# setRC lowers the via resistances to 2 ohm, which leaves estimates of clock and long data wires fast against
# extraction, so estimates from the clock tree on and every extraction take the technology LEF's own
proc set_lef_via_resistance {} {
    global platform
    set file [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
    close $file
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# each plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ============================================================================
# setup.tcl : libraries, dont-use list and parasitics for OpenROAD
# ============================================================================

source [file dirname [info script]]/settings.tcl

set flow_dir $::env(FLOW_DIR)
set cell_dir $::env(CELL_DIR)
# Trials outside make may take fewer threads (FLOW_THREADS)
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Stages up to placement time the slow corner alone. From the clock tree on,
# a stage sets flow_corners to {SS FF} ahead of this file, so that hold is
# repaired at the fast corner. The SRAM has one view, read for both.
source $platform_dir/liberty_suppressions.tcl
if {![info exists flow_corners]} { set flow_corners [list $lib_corner] }
if {[llength $flow_corners] > 1} { define_corners {*}$flow_corners }
foreach corner $flow_corners {
    set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_order {
        foreach group $lib_groups {
            # The kit has two dates of SIMPLE_RVT_FF, and the earlier one
            # matches the other groups and the sign-off's own reading.
            set path [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            read_liberty {*}$corner_option $path
        }
    }
    read_liberty {*}$corner_option $lib_dir/$macro_master.lib
}

# ----------------------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------------------
# Every cell outside the approved list is barred from repair, the tree and
# hold fixing, and so are the flow's own exclusions. The resizer takes the
# list only once a design is linked.
proc apply_dont_use {} {
    global cell_dir flow_dont_use
    set names {}
    set handle [open $cell_dir/dont_use.txt]
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} { lappend names $line }
    }
    close $handle
    lappend names {*}$flow_dont_use
    set cells [get_lib_cells -quiet $names]
    if {[llength $cells] < 100} { error "setup: only [llength $cells] Liberty cells barred from $cell_dir/dont_use.txt" }
    set_dont_use $cells
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
proc load_parasitics {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads the block's SDC in one mode: flow (scan_en and test_mode free), func
# or shift.
proc load_constraints {mode} {
    set ::sdc_mode $mode
    read_sdc constraints/hawkbit_pqe.sdc
}

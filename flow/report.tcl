# ============================================================================
# report.tcl : timing of a placed database in one mode
# ============================================================================
#
#   openroad -exit flow/report.tcl   (ODB, MODE, REPORT, FLOW_DIR, CELL_DIR)

# PARASITICS is placement (ideal clocks), global_routing, or the folder of
# SPEF written by flow/final.tcl (propagated clocks).
source [file dirname [info script]]/settings.tcl
set parasitics placement
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }
if {$parasitics ne "placement"} { set flow_corners $cts_corners }
source [file dirname [info script]]/setup.tcl

read_db $::env(ODB)
apply_dont_use
load_parasitics
if {$parasitics ne "placement"} { set ::clock_tree_built 1 }
load_constraints $::env(MODE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -resistance_aware
    estimate_parasitics -global_routing
} else {
    foreach corner $flow_corners {
        read_spef -corner $corner $parasitics/$design_name.spef
    }
}

set report $::env(REPORT)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set handle [open $report w]
puts $handle "# [file tail $report] : $::env(MODE) mode timing of $::env(ODB), from flow/report.tcl"
puts $handle "# parasitics: $parasitics, corners: $flow_corners"
puts $handle [format "%-28s %10.1f ps" "worst setup slack" [sta::time_sta_ui $wns]]
puts $handle [format "%-28s %10.1f ps" "total negative slack" [sta::time_sta_ui $tns]]
puts $handle [format "%-28s %10.1f ps" "worst hold slack" [sta::time_sta_ui $hold]]
close $handle

# ----------------------------------------------------------------------------
# Violations by unit
# ----------------------------------------------------------------------------
# Endpoints are counted under the first level of their name (g_eval[0],
# u_bsum), so each unit sees its share of the misses.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first . $pin] > 0 ? [lindex [split $pin .] 0] : "top level"}]
    dict lappend units $unit [get_property $path slack]
}
set handle [open $report a]
puts $handle ""
puts $handle [format "%-28s %8s %12s %12s" unit endpoints "worst (ps)" "total (ps)"]
foreach unit [lsort [dict keys $units]] {
    set slacks [dict get $units $unit]
    puts $handle [format "%-28s %8d %12.1f %12.1f" $unit [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$slacks]]
}
close $handle

# ----------------------------------------------------------------------------
# Worst paths by register bus
# ----------------------------------------------------------------------------
# Paths are grouped by the buses that they start and end on (bit and flop
# suffix dropped), and the worst of each group is spelled out cell by cell.
proc bus_of {name} {
    regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name "" name
    regsub {/[A-Za-z0-9_]+$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [bus_of [get_full_name [get_property $path startpoint]]]
    set end [bus_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$start -> $end"
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack 1 $path]
    } else {
        lassign [dict get $groups $key] worst count first
        dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] [expr {$slack < $worst ? $path : $first}]]
    }
}
set ranked {}
dict for {key entry} $groups { lappend ranked [list [lindex $entry 0] $key {*}[lrange $entry 1 end]] }
set ranked [lsort -real -index 0 $ranked]

set handle [open $report a]
puts $handle ""
puts $handle "Worst paths by start and end bus ([llength $ranked] groups)"
puts $handle ""
foreach entry [lrange $ranked 0 29] {
    lassign $entry slack key count path
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq ""} continue
        lappend cells [regsub {_ASAP7_75t_[A-Z]+$} [get_property $instance ref_name] ""]
    }
    puts $handle [format "%8.1f ps  %4d endpoints  %s" $slack $count $key]
    puts $handle [format "%26s%d cells: %s" "" [llength $cells] [join $cells " "]]
}
close $handle

tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
puts [format "report: %s mode, WNS %.1f ps, TNS %.1f ps (%s)" $::env(MODE) \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $report]

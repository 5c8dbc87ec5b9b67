# ============================================================================
# handoff_compare.tcl : timing model against the block on port paths
# ============================================================================

# SIDE=signoff times the routed block with the sign-off SDC, SIDE=block with
# the hand-off SDC, both with the SPEF, in openroad. SIDE=model times the
# Liberty model (max and min views from MODEL_DIR, by default the hand-off
# folder) in a wrapper with the hand-off SDC, in sta, and writes the report
# of all three to REPORT. DRIVER, if given, drives every input on all three
# sides in place of the SDC's driving cells.
source [file join [file dirname [info script]] .. flow settings.tcl]
set side   $::env(SIDE)
set corner $::env(CORNER)
set report $::env(REPORT)
set flow_dir $::env(FLOW_DIR)
set handoff_dir $flow_dir/handoff
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : $handoff_dir}]
set driver    [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : ""}]
set handoff_sdc $handoff_dir/${design_name}_func_$corner.sdc

# Interfaces and directions that every side must report
set sections {src_t in src_t out rec_t in rec_t out score_t in score_t out apb_p in apb_p out}

# Limits on model minus block slack, in ps
set optimistic_limit   1.0
set pessimistic_limit 10.0

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
if {$side in {signoff block}} {
    set flow_corners [list $corner]
    source [file join [file dirname [info script]] .. flow setup.tcl]
    read_db $flow_dir/final/$design_name.odb
    read_spef $flow_dir/final/$design_name.spef
    if {$side eq "signoff"} {
        set ::clock_tree_built 1
        load_constraints func
    } else {
        read_sdc $handoff_sdc
    }
} elseif {$side eq "model"} {
    foreach vt $vt_order {
        foreach group $lib_groups {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_liberty -max $model_dir/${design_name}_$corner.lib
    read_liberty -min $model_dir/${design_name}_${corner}_min.lib

    # Wrapper written with the model by flow/handoff.tcl
    set wrapper $handoff_dir/model/${design_name}_wrapper.v
    if {![file readable $wrapper]} { error "handoff_compare: no wrapper netlist $wrapper" }
    read_verilog $wrapper
    link_design ${design_name}_wrapper

    # The exceptions name registers inside the block, which the model does
    # not have, and current_design names the block, not the wrapper.
    foreach command {set_max_delay set_false_path current_design} {
        rename $command hidden_$command
        proc $command {args} {}
    }
    suppress_msg 349
    read_sdc $handoff_sdc

    # The model's arcs carry the block's derates already
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$design_name]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */$design_name]
} else {
    error "handoff_compare: unknown SIDE '$side'"
}
if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
}

# ----------------------------------------------------------------------------
# Worst slack at each port and data edge
# ----------------------------------------------------------------------------
proc worst {direction edge port delay} {
    set option [expr {$direction eq "in" ? "-${edge}_from" : "-${edge}_to"}]
    set paths [find_timing_paths $option [get_ports $port] -path_delay $delay]
    if {![llength $paths]} { return - }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set lines [list "# [file tail $report].$side : $side side at $corner, slack in ps"]
foreach {group direction} $sections {
    set ports [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
    lappend lines "section $group $direction"
    foreach port [lsort -dictionary [lmap object $ports { get_full_name $object }]] {
        if {![string match ${group}* $port]} continue
        foreach edge {rise fall} {
            lappend lines "$port $edge [worst $direction $edge $port max] [worst $direction $edge $port min]"
        }
    }
    lappend lines "end $group $direction"
}
set handle [open $report.$side w]
puts $handle [join $lines "\n"]
close $handle
puts "handoff_compare: $side at $corner written to $report.$side"
if {$side ne "model"} { exit }

# ----------------------------------------------------------------------------
# Reading the three sides
# ----------------------------------------------------------------------------
# Every line must parse and every section must be there, closed, and hold
# at least one port. Each fault is listed in the report and fails it.
set errors {}
foreach source {signoff block model} {
    set results($source) {}
    if {![file readable $report.$source]} {
        lappend errors "no results of $source at $corner ($report.$source)"
        continue
    }
    set handle [open $report.$source]
    set text [read $handle]
    close $handle
    set open ""
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^section (\S+) (in|out)$} $line -> group direction]} {
            if {$open ne ""} { lappend errors "$source line $number: section $open not closed" }
            set open "$group $direction"
            dict set results($source) $group $direction {}
        } elseif {[regexp {^end (\S+) (in|out)$} $line -> group direction]} {
            if {$open ne "$group $direction"} { lappend errors "$source line $number: end of $group $direction outside its section" }
            set open ""
        } elseif {$open ne "" && [regexp {^(\S+) (rise|fall) (-|-?\d+\.\d+) (-|-?\d+\.\d+)$} $line -> port edge setup hold]} {
            if {[dict exists $results($source) {*}$open $port $edge]} { lappend errors "$source line $number: $port $edge given twice" }
            dict set results($source) {*}$open $port $edge [list $setup $hold]
        } else {
            lappend errors "$source line $number: cannot parse '$line'"
        }
    }
    if {$open ne ""} { lappend errors "$source: section $open not closed" }
    foreach {group direction} $sections {
        if {![dict exists $results($source) $group $direction]} {
            lappend errors "$source: section $group $direction missing"
        } elseif {![dict size [dict get $results($source) $group $direction]]} {
            lappend errors "$source: section $group $direction holds no port"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict per port, edge and check
# ----------------------------------------------------------------------------
# The difference is model minus block slack, positive where the model is
# optimistic. An arc timed on one side only fails.
proc number {value} {
    if {![string is double -strict $value]} { return $value }
    return [format %.2f $value]
}
proc lookup {source group direction port edge column} {
    global results
    if {![dict exists $results($source) $group $direction $port $edge]} { return missing }
    return [lindex [dict get $results($source) $group $direction $port $edge] $column]
}

set rows {}
set judged 0
set failed 0
set untimed 0
foreach {group direction} $sections {
    set ports {}
    foreach source {block model} {
        if {![dict exists $results($source) $group $direction]} continue
        foreach port [dict keys [dict get $results($source) $group $direction]] {
            if {$port ni $ports} { lappend ports $port }
        }
    }
    foreach port $ports {
        foreach edge {rise fall} {
            foreach check {setup hold} column {0 1} {
                set signoff [lookup signoff $group $direction $port $edge $column]
                set block   [lookup block   $group $direction $port $edge $column]
                set model   [lookup model   $group $direction $port $edge $column]
                set difference -
                if {$block eq "-" && $model eq "-"} {
                    incr untimed
                    continue
                }
                incr judged
                if {$block in {- missing} || $model in {- missing}} {
                    set verdict FAIL
                } else {
                    set difference [expr {$model - $block}]
                    set verdict [expr {$difference > $optimistic_limit || $difference < -$pessimistic_limit ? "FAIL" : "PASS"}]
                }
                if {$verdict eq "FAIL"} { incr failed }
                lappend rows [list $port $direction $edge $check $signoff $block $model $difference $verdict]
            }
        }
    }
}

# Group summary: worst block and model slack, and the extreme differences
set summary_lines {}
foreach {group direction} $sections {
    foreach check {setup hold} column {0 1} {
        set block_values {}
        set model_values {}
        set differences {}
        set fails 0
        foreach row $rows {
            lassign $row port row_direction edge row_check signoff block model difference verdict
            if {![string match ${group}* $port] || $row_direction ne $direction || $row_check ne $check} continue
            if {$block ni {- missing}} { lappend block_values $block }
            if {$model ni {- missing}} { lappend model_values $model }
            if {$difference ne "-"} { lappend differences $difference }
            if {$verdict eq "FAIL"} { incr fails }
        }
        if {![llength $block_values] && ![llength $model_values]} continue
        set differences [lsort -real $differences]
        lappend summary_lines [format "%-9s %-4s %-6s %9s %9s %9s %9s %6d" ${group}* $direction $check \
            [number [expr {[llength $block_values] ? [tcl::mathfunc::min {*}$block_values] : "-"}]] \
            [number [expr {[llength $model_values] ? [tcl::mathfunc::min {*}$model_values] : "-"}]] \
            [number [expr {[llength $differences] ? [lindex $differences 0] : "-"}]] \
            [number [expr {[llength $differences] ? [lindex $differences end] : "-"}]] $fails]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report w]
puts $handle "# [file tail $report] : model against block on port paths, func at $corner"
if {$driver ne ""} { puts $handle "# Every input driven by $driver in place of the SDC's driving cells." }
puts $handle "# Generated by scripts/handoff_compare.tcl on $flow_dir with the model of $model_dir."
puts $handle "# Slack in ps. signoff: block with the sign-off SDC; block: block with the hand-off"
puts $handle "# SDC; model: Liberty model in a wrapper with the hand-off SDC; difference: model"
puts $handle "# minus block, positive where the model is optimistic. An arc fails when the model"
puts $handle "# is optimistic by more than $optimistic_limit ps or pessimistic by more than $pessimistic_limit ps, or"
puts $handle "# is timed on one side only. lowest, highest: extreme differences of a group."
puts $handle ""
puts $handle [format "%-9s %-4s %-6s %9s %9s %9s %9s %6s" group dir check block model lowest highest failed]
puts $handle [join $summary_lines "\n"]
puts $handle ""
foreach message $errors {
    puts $handle "ERROR $message"
}
if {[llength $errors]} { puts $handle "" }
puts $handle [format "%-18s %-4s %-5s %-6s %9s %9s %9s %9s  %s" port dir edge check signoff block model difference verdict]
foreach row $rows {
    lassign $row port direction edge check signoff block model difference verdict
    puts $handle [format "%-18s %-4s %-5s %-6s %9s %9s %9s %9s  %s" $port $direction $edge $check \
        [number $signoff] [number $block] [number $model] [number $difference] $verdict]
}
puts $handle ""
if {[llength $errors] || $failed || !$judged} {
    set final [format "handoff_compare: FAIL at %s, %d of %d arcs outside %+.1f to %+.1f ps, %d read errors" \
        $corner $failed $judged -$pessimistic_limit $optimistic_limit [llength $errors]]
} else {
    set final [format "handoff_compare: PASS at %s, %d arcs within %+.1f to %+.1f ps, %d untimed on both sides" \
        $corner $judged -$pessimistic_limit $optimistic_limit $untimed]
}
puts $handle $final
close $handle
puts $final

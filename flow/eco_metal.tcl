# ============================================================================
# eco_metal.tcl : metal-only ECO on the spare cells of a database
# ============================================================================

source [file dirname [info script]]/settings.tcl
set flow_corners $cts_corners
source [file dirname [info script]]/setup.tcl

set eco_dir   $::env(ECO_DIR)
set eco_name  $::env(ECO_NAME)
set eco_step  $::env(ECO_STEP)
set spare_prefix spare_
file mkdir $eco_dir/flow $eco_dir/reports

# Returns the instance whose name ends a token's tie net: the nearest spare
# tie of the value's kind.
proc nearest_tie {value x y} {
    global block spare_prefix
    set pattern [expr {$value ? "${spare_prefix}*_tiehi" : "${spare_prefix}*_tielo"}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [center [$inst getBBox]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco_metal: no spare tie for a constant $value" }
    foreach iterm [[lindex $best 1] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco_metal: [[lindex $best 1] getName] drives no net"
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a database net is driven: its output pin, else its port
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [center [[$iterm getInst] getBBox]] }
    }
    foreach bterm [$net getBTerms] {
        return [center [$bterm getBBox]]
    }
    error "eco_metal: net [$net getName] has no driver"
}

# Connects an instance pin to a net, lifting dont_touch on both meanwhile
proc reconnect {iterm net} {
    global changed
    set inst [$iterm getInst]
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
        dict set changed [$old getName] 1
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $inst_touch
    dict set changed [$net getName] 1
}

# ============================================================================
# Patch: spare gates take the plan's gates and the rewired pins
# ============================================================================
if {$eco_step eq "patch"} {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # ------------------------------------------------------------------------
    # Free spare gates
    # ------------------------------------------------------------------------
    # A spare is free while its output drives no net. Flops and ties are not
    # taken as gates.
    set free {}
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}* [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isSequential]} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] ne "NULL"} continue
        dict lappend free [$master getName] $inst
    }
    if {[dict size $free] == 0} { error "eco_metal: no free spare gate named ${spare_prefix}*" }

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    set gates {}
    set points {}
    set handle [open $eco_dir/map/plan.txt]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            gate  { dict set gates [lindex $words 1] [lrange $words 2 end] }
            point { lappend points [lrange $words 1 end] }
            ""    {}
            default { error "eco_metal: unread plan line '$line'" }
        }
    }
    close $handle

    # Fixed ends of every patch net: cut drivers and rewired sinks
    set anchors {}
    dict for {gate words} $gates {
        foreach {pin token} [lrange $words 1 end] {
            if {[string match cut:* $token]} {
                set net [$block findNet [string range $token 4 end]]
                if {$net eq "NULL"} { error "eco_metal: cut net $token not in the database" }
                dict lappend anchors $token [driver_point $net]
            }
        }
    }
    foreach point $points {
        lassign $point instance pin token old
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { error "eco_metal: $instance not in the database" }
        dict lappend anchors $token [center [$inst getBBox]]
    }

    # ------------------------------------------------------------------------
    # Spare choice
    # ------------------------------------------------------------------------
    # Each round places the gate with the most known neighbours at the
    # nearest free spare of its master to their mean.
    set placed {}
    set report [open $eco_dir/reports/spares.rpt w]
    puts $report [format "%-6s %-24s %-28s %10s %10s %10s" gate master spare x_um y_um from_target_um]
    while {[dict size $placed] < [dict size $gates]} {
        set best ""
        dict for {gate words} $gates {
            if {[dict exists $placed $gate]} continue
            set known {}
            foreach {pin token} [lrange $words 1 end] {
                if {[dict exists $anchors $token]} { lappend known {*}[dict get $anchors $token] }
            }
            if {$best eq "" || [llength $known] > [llength [lindex $best 1]]} { set best [list $gate $known] }
        }
        lassign $best gate known
        set master [lindex [dict get $gates $gate] 0]
        if {[llength $known] == 0} {
            lassign [center [$block getCoreArea]] tx ty
        } else {
            set tx [expr {round([::tcl::mathop::+ {*}[lmap point $known {lindex $point 0}]] / double([llength $known]))}]
            set ty [expr {round([::tcl::mathop::+ {*}[lmap point $known {lindex $point 1}]] / double([llength $known]))}]
        }
        if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
            error "eco_metal: no free spare $master left for $gate"
        }
        set choice ""
        foreach inst [dict get $free $master] {
            lassign [center [$inst getBBox]] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$choice eq "" || $distance < [lindex $choice 0]} { set choice [list $distance $inst] }
        }
        lassign $choice distance inst
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        dict set placed $gate $inst
        lassign [center [$inst getBBox]] x y
        foreach {pin token} [lrange [dict get $gates $gate] 1 end] {
            if {[string match new:* $token]} { dict lappend anchors $token [list $x $y] }
        }
        puts $report [format "%-6s %-24s %-28s %10.3f %10.3f %10.3f" $gate $master [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
    }

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    set changed {}
    set created 0
    proc token_net {token x y} {
        global block eco_name created
        switch -glob -- $token {
            cut:* { return [$block findNet [string range $token 4 end]] }
            const:* { return [nearest_tie [string range $token 6 end] $x $y] }
            new:* {
                set name eco_${eco_name}_[string range $token 4 end]
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                    incr created
                }
                return $net
            }
        }
        error "eco_metal: unread token $token"
    }

    dict for {gate words} $gates {
        set inst [dict get $placed $gate]
        lassign [center [$inst getBBox]] x y
        foreach {pin token} [lrange $words 1 end] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_metal: [$inst getName] has no pin $pin" }
            reconnect $iterm [token_net $token $x $y]
        }
    }
    set rewired 0
    foreach point $points {
        lassign $point instance pin token old
        set inst [$block findInst $instance]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
            error "eco_metal: $instance/$pin is not on $old as the patch expects"
        }
        lassign [center [$inst getBBox]] x y
        reconnect $iterm [token_net $token $x $y]
        incr rewired
    }

    # ------------------------------------------------------------------------
    # Nets to route
    # ------------------------------------------------------------------------
    # A net left with one pin needs no wire, and its old wire, which still
    # reaches a pin of another net, is removed here.
    set route_names {}
    set dead 0
    foreach name [lsort [dict keys $changed]] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr dead
            continue
        }
        lappend route_names $name
    }
    set handle [open $eco_dir/flow/changed_nets.txt w]
    puts $handle [join $route_names "\n"]
    close $handle

    puts $report ""
    puts $report [format "%-34s %8d" "spare gates used" [dict size $placed]]
    puts $report [format "%-34s %8d" "pins rewired" $rewired]
    puts $report [format "%-34s %8d" "nets created" $created]
    puts $report [format "%-34s %8d" "nets changed" [dict size $changed]]
    puts $report [format "%-34s %8d" "nets left with one pin" $dead]
    puts $report [format "%-34s %8d" "nets to route" [llength $route_names]]
    close $report

    write_db $eco_dir/flow/patched.odb
    write_def $eco_dir/flow/patched.def
    write_verilog $eco_dir/flow/patched.v
    puts "eco_metal: [dict size $placed] spare gates used, $rewired pins rewired, [llength $route_names] nets to route"
    exit
}

# ============================================================================
# Timing: patched database, changed nets estimated, the rest extracted
# ============================================================================
if {$eco_step eq "timing"} {
    set mode $::env(MODE)
    read_db $::env(ECO_ODB)
    set block [ord::get_db_block]
    apply_dont_use
    load_parasitics
    set ::clock_tree_built 1
    load_constraints $mode
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # Nets absent from the SPEF keep their placement estimates
    estimate_parasitics -placement
    foreach corner $flow_corners { read_spef -corner $corner $::env(ECO_SPEF) }

    set names {}
    set handle [open $eco_dir/flow/changed_nets.txt]
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} { lappend names $line }
    }
    close $handle
    set nets [get_nets -quiet $names]

    set report [open $eco_dir/reports/timing_${::env(ECO_TIMING_TAG)}_$mode.rpt w]
    puts $report [format "%-6s %-6s %10s %10s %10s %12s %12s" mode corner setup_ps tns_ps hold_ps \
        patch_setup_ps patch_hold_ps]
    set worst_patch 1e9
    foreach corner $flow_corners {
        set patch_setup ""
        set patch_hold ""
        if {[llength $nets] > 0} {
            foreach path [find_timing_paths -through $nets -path_delay max -corner $corner -group_path_count 1] {
                set patch_setup [expr {[get_property $path slack]}]
            }
            foreach path [find_timing_paths -through $nets -path_delay min -corner $corner -group_path_count 1] {
                set patch_hold [expr {[get_property $path slack]}]
            }
        }
        foreach value [list $patch_setup $patch_hold] {
            if {$value ne ""} { set worst_patch [expr {min($worst_patch, $value)}] }
        }
        puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f %12s %12s" $mode $corner \
            [expr {[worst_slack -max -corner $corner]}] [expr {[total_negative_slack -max -corner $corner]}] \
            [expr {[worst_slack -min -corner $corner]}] \
            [expr {$patch_setup eq "" ? "-" : [format %.1f $patch_setup]}] \
            [expr {$patch_hold eq "" ? "-" : [format %.1f $patch_hold]}]]
    }
    puts $report ""
    if {[llength $nets] > 0} {
        foreach delay {max min} {
            puts $report "Worst $delay path through the changed nets"
            puts $report [report_checks -through $nets -path_delay $delay -fields {slew cap fanout} -digits 1 \
                -format full_clock_expanded]
        }
    }
    close $report
    puts "eco_metal: timing in mode $mode written, worst slack through the changed nets [format %.1f $worst_patch] ps"
    exit
}

# ============================================================================
# Final: routed nets copied in, fill kept, views and parasitics
# ============================================================================
if {$eco_step eq "final"} {
    source $::env(ECO_SPLICE)
    read_db $eco_dir/flow/patched.odb
    set block [ord::get_db_block]
    apply_dont_use
    load_parasitics
    set ::clock_tree_built 1
    load_constraints flow

    set names {}
    set handle [open $eco_dir/flow/changed_nets.txt]
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} { lappend names $line }
    }
    close $handle
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag {L R SL} { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    lappend lefs $platform_dir/lef/$macro_master.lef
    eco_copy_routes $eco_dir/route/spliced.def $names $lefs

    global_connect
    check_placement -verbose

    set final_dir $eco_dir/final
    file mkdir $final_dir
    write_db $final_dir/$design_name.odb
    write_def $final_dir/$design_name.def
    write_verilog $final_dir/$design_name.v
    write_verilog -include_pwr_gnd $final_dir/${design_name}_pg.v

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/$design_name.spef
    foreach corner $flow_corners { read_spef -corner $corner $final_dir/$design_name.spef }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    exit
}

error "eco_metal: unknown ECO_STEP $eco_step"

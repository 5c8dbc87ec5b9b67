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
set eco_repair_rounds 4
set spef_tool [file normalize [file dirname [info script]]/../scripts/eco_metal/spef_drop.py]
file mkdir $eco_dir/flow $eco_dir/reports

# Net of the spare tie cell of a value nearest to a point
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
            if {[string match cut:* $token] && ![dict exists $anchors $token]} {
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

    set eco_loads {}
    dict for {gate words} $gates {
        set inst [dict get $placed $gate]
        lassign [center [$inst getBBox]] x y
        foreach {pin token} [lrange $words 1 end] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_metal: [$inst getName] has no pin $pin" }
            set net [token_net $token $x $y]
            reconnect $iterm $net
            if {[string match cut:* $token] && [$iterm getIoType] eq "INPUT"} {
                lappend eco_loads "[$net getName] [$inst getName] $pin"
            }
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
        set net [token_net $token $x $y]
        reconnect $iterm $net
        if {![string match new:* $token]} { lappend eco_loads "[$net getName] $instance $pin" }
        incr rewired
    }
    set handle [open $eco_dir/flow/eco_loads.txt w]
    puts $handle [join $eco_loads "\n"]
    close $handle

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
    set handle [open $eco_dir/flow/touched_nets.txt w]
    puts $handle [join [lsort [dict keys $changed]] "\n"]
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
# Repair: timing misses through the changed nets closed with spare buffers
# ============================================================================
# A setup miss takes the free spare buffer (BUF*, strongest first) nearest
# to the middle of the failing sink's net, a hold miss the spare delay cell
# (HB*, longest first) nearest to the sink. Every other cell stays as it is.
proc read_net_list {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} { lappend names $line }
    }
    close $handle
    return $names
}

# Parasitics for timing before routing: the base's SPEF for every net that
# keeps its pins, placement estimates for the touched nets. read_spef
# clears the parasitics of every net that it lacks, so the estimates of the
# touched nets are merged into a copy of the base's SPEF and read with it.
proc load_timing {spef touched} {
    global flow_corners eco_dir spef_tool
    if {$spef eq ""} {
        estimate_parasitics -placement
        return
    }
    if {[llength $touched] == 0} {
        foreach corner $flow_corners { read_spef -corner $corner $spef }
        return
    }
    set names $eco_dir/flow/touched_now.txt
    set handle [open $names w]
    puts $handle [join $touched "\n"]
    close $handle
    # The estimate is written once for each corner, as estimate_CORNER.spef
    estimate_parasitics -placement -spef_file $eco_dir/flow/estimate.spef
    foreach corner $flow_corners {
        set estimate $eco_dir/flow/estimate_$corner.spef
        set merged $eco_dir/flow/merged_$corner.spef
        puts [exec python3 $spef_tool $spef $names $merged --add $estimate]
        read_spef -corner $corner $merged
    }
}

proc free_spares {pattern} {
    global block spare_prefix
    set result {}
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}* [$inst getName]]} continue
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { lappend result $inst }
    }
    return $result
}

# Puts a spare of one of the masters (in order of preference) between sink
# pins and their net, nearest to the point at the given fraction of the way
# from the net's driver to the first sink. Returns the spare or "".
proc insert_spare {sinks patterns tag fraction} {
    global block eco_name spare_report dbu
    set sink_iterm [lindex $sinks 0]
    lassign [center [[$sink_iterm getInst] getBBox]] tx ty
    lassign [driver_point [$sink_iterm getNet]] dx dy
    set sx [expr {round($dx + $fraction * ($tx - $dx))}]
    set sy [expr {round($dy + $fraction * ($ty - $dy))}]
    foreach pattern $patterns {
        set best ""
        foreach inst [free_spares $pattern] {
            lassign [center [$inst getBBox]] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
        if {$best eq ""} continue
        lassign $best distance spare
        set old [$sink_iterm getNet]
        set net [odb::dbNet_create $block eco_${eco_name}_${tag}]
        set input ""
        set output ""
        foreach iterm [$spare getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set output $iterm }
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set input $iterm }
        }
        reconnect $input $old
        reconnect $output $net
        foreach sink $sinks { reconnect $sink $net }
        lassign [center [$spare getBBox]] x y
        puts $spare_report [format "%-6s %-24s %-28s %10.3f %10.3f %10.3f" $tag [[$spare getMaster] getName] \
            [$spare getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
        return $spare
    }
    return ""
}

if {$eco_step eq "repair"} {
    # A base without parasitics is a placed one without a clock tree, whose
    # slack says nothing about the patch
    if {$::env(ECO_SPEF) eq ""} {
        puts "eco_metal: the base has no parasitics, so timing is not repaired"
        exit
    }
    read_db $eco_dir/flow/patched.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    apply_dont_use
    load_parasitics
    set ::clock_tree_built 1
    load_constraints func
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set spef $::env(ECO_SPEF)
    set changed {}
    foreach name [read_net_list $eco_dir/flow/changed_nets.txt] { dict set changed $name 1 }
    set touched {}
    foreach name [read_net_list $eco_dir/flow/touched_nets.txt] { dict set touched $name 1 }
    load_timing $spef [dict keys $touched]
    set spare_report [open $eco_dir/reports/spares.rpt a]
    puts $spare_report ""
    puts $spare_report "Timing repair with spare buffers"
    set inserted 0
    # Trials may ask for a margin (ECO_REPAIR_MARGIN, ps)
    set margin [expr {[info exists ::env(ECO_REPAIR_MARGIN)] ? $::env(ECO_REPAIR_MARGIN) : 0}]
    set slow_corner [lindex $flow_corners 0]
    set fast_corner [lindex $flow_corners end]

    # Pins that the patch added to nets of the release
    set eco_loads {}
    foreach line [read_net_list $eco_dir/flow/eco_loads.txt] {
        lassign [regexp -all -inline {\S+} $line] net instance pin
        dict lappend eco_loads $net [list $instance $pin]
    }

    # Failing paths through the changed nets, read at once, since a path
    # object lives only until the next search: {delay slack endpoint stage},
    # where stage is the changed net of a setup path with the longest stage
    # (from the input before its driver to its sink) and that sink.
    proc failing_paths {} {
        global changed slow_corner fast_corner margin
        set nets [get_nets -quiet [dict keys $changed]]
        set result {}
        foreach {delay corner} [list max $slow_corner min $fast_corner] {
            foreach path [find_timing_paths -through $nets -path_delay $delay -corner $corner \
                              -group_path_count 10 -endpoint_path_count 1 -slack_max $margin] {
                set best ""
                set previous ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "input"} continue
                    set arrival [get_property $point arrival]
                    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                    if {$previous ne "" && $net ne "NULL" && [dict exists $changed [$net getName]]} {
                        set stage [expr {$arrival - $previous}]
                        if {$best eq "" || $stage > [lindex $best 0]} {
                            set best [list $stage $net [sta::sta_to_db_pin $pin]]
                        }
                    }
                    set previous $arrival
                }
                lappend result [list $delay [get_property $path slack] \
                    [sta::sta_to_db_pin [get_property $path endpoint]] $best]
            }
        }
        return $result
    }

    for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
        set failing [failing_paths]
        if {[llength $failing] == 0} break
        set done {}
        foreach item $failing {
            lassign $item delay slack iterm stage
            if {$delay eq "min"} {
                set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {[dict exists $done $key]} continue
                dict set done $key 1
                puts "eco_metal: hold slack [format %.1f $slack] ps at $key"
                if {[insert_spare [list $iterm] {HB3* HB2* HB1*} delay_[incr inserted] 1.0] eq ""} {
                    error "eco_metal: no free spare delay cell left for $key"
                }
                continue
            }
            if {$stage eq ""} continue
            lassign $stage length net iterm
            set name [$net getName]
            if {[dict exists $done $name]} continue
            dict set done $name 1
            puts "eco_metal: setup slack [format %.1f $slack] ps, slowest changed stage [format %.1f $length] ps on $name"
            if {[dict exists $eco_loads $name]} {
                # A net of the release that the patch loads: the patch's pins
                # go behind a buffer beside the driver
                set sinks {}
                foreach load [dict get $eco_loads $name] {
                    lassign $load instance pin
                    set sink [[$block findInst $instance] findITerm $pin]
                    if {[$sink getNet] eq $net} { lappend sinks $sink }
                }
                set fraction 0.0
            } else {
                set sinks [list $iterm]
                set fraction 0.5
            }
            if {[llength $sinks] == 0} continue
            if {[insert_spare $sinks {BUFx4* BUFx3* BUFx2*} buffer_[incr inserted] $fraction] eq ""} {
                error "eco_metal: no free spare buffer left for $name"
            }
        }
        set touched [dict merge $touched $changed]
        load_timing $spef [dict keys $touched]
    }
    set failing [failing_paths]
    if {[llength $failing] > 0} {
        error "eco_metal: [llength $failing] paths through the changed nets still miss after $eco_repair_rounds rounds"
    }
    puts $spare_report [format "%-34s %8d" "spare buffers inserted" $inserted]
    close $spare_report

    if {$inserted > 0} {
        set handle [open $eco_dir/flow/changed_nets.txt w]
        puts $handle [join [lsort [dict keys $changed]] "\n"]
        close $handle
        set handle [open $eco_dir/flow/touched_nets.txt w]
        puts $handle [join [lsort [dict keys $touched]] "\n"]
        close $handle
        write_db $eco_dir/flow/patched.odb
        write_def $eco_dir/flow/patched.def
        write_verilog $eco_dir/flow/patched.v
    }
    puts "eco_metal: $inserted spare buffers inserted for timing"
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
    if {$::env(ECO_SPEF) ne ""} { set ::clock_tree_built 1 }
    load_constraints $mode
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    set touched {}
    if {$::env(ECO_TIMING_TAG) ne "final"} { set touched [read_net_list $eco_dir/flow/touched_nets.txt] }
    load_timing $::env(ECO_SPEF) $touched

    set nets [get_nets -quiet [read_net_list $eco_dir/flow/changed_nets.txt]]

    set report_path $eco_dir/reports/timing_${::env(ECO_TIMING_TAG)}_$mode.rpt
    set report [open $report_path w]
    if {$::env(ECO_SPEF) eq ""} {
        puts $report "No parasitics of the base database: every net is estimated from placement, clocks are ideal."
    }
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
    close $report
    if {[llength $nets] > 0} {
        foreach delay {max min} {
            report_checks -through $nets -path_delay $delay -fields {slew cap fanout} -digits 1 \
                -format full_clock_expanded >> $report_path
        }
    }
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

    set names [read_net_list $eco_dir/flow/changed_nets.txt]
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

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
set eco_setup_margin_ps 20
set spef_tool [file normalize [file dirname [info script]]/../scripts/eco_metal/spef_drop.py]
set journal {}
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

# Pin places of a net: its instances' centres and its ports
proc net_points {net} {
    set result {}
    foreach iterm [$net getITerms] { lappend result [center [[$iterm getInst] getBBox]] }
    foreach bterm [$net getBTerms] { lappend result [center [$bterm getBBox]] }
    return $result
}

proc points_box {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
}

# Half-perimeters of boxes, each widened to take a point
proc boxes_cost {boxes x y} {
    set cost 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        incr cost [expr {max($x2, $x) - min($x1, $x) + max($y2, $y) - min($y1, $y)}]
    }
    return $cost
}

# Connects an instance pin to a net, lifting dont_touch on both meanwhile
proc reconnect {iterm net} {
    global changed journal
    set inst [$iterm getInst]
    lappend journal [list pin $iterm [$iterm getNet]]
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

    # Fixed ends of every patch net: every pin of a cut net, the rewired sinks
    set anchors {}
    dict for {gate words} $gates {
        foreach {pin token} [lrange $words 1 end] {
            if {[string match cut:* $token] && ![dict exists $anchors $token]} {
                set net [$block findNet [string range $token 4 end]]
                if {$net eq "NULL"} { error "eco_metal: cut net $token not in the database" }
                dict set anchors $token [net_points $net]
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
    # Each round takes the gate with the most known neighbours and gives it
    # the free spare of its master that adds the least wire: the sum of the
    # half-perimeters of the nets that the spare's pins would join.
    set placed {}
    set report [open $eco_dir/reports/spares.rpt w]
    puts $report [format "%-6s %-24s %-28s %10s %10s %10s" gate master spare x_um y_um net_hpwl_um]
    while {[dict size $placed] < [dict size $gates]} {
        set best ""
        dict for {gate words} $gates {
            if {[dict exists $placed $gate]} continue
            set known 0
            foreach {pin token} [lrange $words 1 end] {
                if {[dict exists $anchors $token]} { incr known [llength [dict get $anchors $token]] }
            }
            if {$best eq "" || $known > [lindex $best 1]} { set best [list $gate $known] }
        }
        set gate [lindex $best 0]
        set master [lindex [dict get $gates $gate] 0]
        if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
            error "eco_metal: no free spare $master left for $gate"
        }
        set boxes {}
        foreach {pin token} [lrange [dict get $gates $gate] 1 end] {
            if {[dict exists $anchors $token]} { lappend boxes [points_box [dict get $anchors $token]] }
        }
        set choice ""
        foreach inst [dict get $free $master] {
            lassign [center [$inst getBBox]] x y
            set cost [boxes_cost $boxes $x $y]
            if {$choice eq "" || $cost < [lindex $choice 0]} { set choice [list $cost $inst] }
        }
        lassign $choice cost inst
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        dict set placed $gate $inst
        lassign [center [$inst getBBox]] x y
        foreach {pin token} [lrange [dict get $gates $gate] 1 end] {
            if {![string match const:* $token]} { dict lappend anchors $token [list $x $y] }
        }
        puts $report [format "%-6s %-24s %-28s %10.3f %10.3f %10.3f" $gate $master [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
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
# pins and their net. The spare that adds the least wire is taken: the
# half-perimeter of the old net, the moved sinks left out and the spare's
# input added, plus that of the new net from the spare to the moved sinks.
# Returns the spare or "".
proc insert_spare {sinks patterns tag} {
    global block eco_name spare_report dbu journal
    set old [[lindex $sinks 0] getNet]
    set moved {}
    foreach sink $sinks { dict set moved $sink 1 }
    set kept {}
    foreach iterm [$old getITerms] {
        if {![dict exists $moved $iterm]} { lappend kept [center [[$iterm getInst] getBBox]] }
    }
    foreach bterm [$old getBTerms] { lappend kept [center [$bterm getBBox]] }
    set boxes [list [points_box $kept] [points_box [lmap sink $sinks {center [[$sink getInst] getBBox]}]]]
    foreach pattern $patterns {
        set best ""
        foreach inst [free_spares $pattern] {
            lassign [center [$inst getBBox]] x y
            set cost [boxes_cost $boxes $x $y]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
        }
        if {$best eq ""} continue
        lassign $best cost spare
        set net [odb::dbNet_create $block eco_${eco_name}_${tag}]
        lappend journal [list net $net]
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
        puts $spare_report [format "%-6s %-24s %-28s %10.3f %10.3f %10.3f %4d" $tag [[$spare getMaster] getName] \
            [$spare getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] \
            [llength $sinks]]
        return $spare
    }
    return ""
}

# Takes back every connection and net of the journal, latest first
proc undo_journal {} {
    global journal
    foreach entry [lreverse $journal] {
        lassign $entry kind object old
        if {$kind eq "net"} {
            odb::dbNet_destroy $object
            continue
        }
        set inst [$object getInst]
        set inst_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {[$object getNet] ne "NULL"} { $object disconnect }
        if {$old ne "NULL"} {
            set old_touch [$old isDoNotTouch]
            $old setDoNotTouch 0
            $object connect $old
            $old setDoNotTouch $old_touch
        }
        $inst setDoNotTouch $inst_touch
    }
    set journal {}
}

proc sta_pin {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------
# Before routing it reads the patched database with the base's SPEF and
# estimates for the touched nets. After routing it reads the ECO's final
# database and its own extraction, and estimates only the nets that it
# changes itself. ECO_REPAIR_FROM, ECO_REPAIR_TO and ECO_ESTIMATED name the
# database, the output folder and the list of estimated nets.
if {$eco_step eq "repair"} {
    # A base without parasitics is a placed one without a clock tree, whose
    # slack says nothing about the patch
    if {$::env(ECO_SPEF) eq ""} {
        puts "eco_metal: the base has no parasitics, so timing is not repaired"
        exit
    }
    set repair_from [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : "$eco_dir/flow/patched.odb"}]
    set repair_to   [expr {[info exists ::env(ECO_REPAIR_TO)] ? $::env(ECO_REPAIR_TO) : "$eco_dir/flow"}]
    set estimated   [expr {[info exists ::env(ECO_ESTIMATED)] ? $::env(ECO_ESTIMATED) : "$eco_dir/flow/touched_nets.txt"}]
    set eco_nets    [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "$eco_dir/flow/changed_nets.txt"}]
    file mkdir $repair_to
    read_db $repair_from
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    apply_dont_use
    load_parasitics
    set ::clock_tree_built 1
    load_constraints func
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set spef $::env(ECO_SPEF)
    set changed {}
    foreach name [read_net_list $eco_nets] { dict set changed $name 1 }
    set touched {}
    if {$estimated ne ""} {
        foreach name [read_net_list $estimated] { dict set touched $name 1 }
    }
    set session_nets {}
    load_timing $spef [dict keys $touched]
    set spare_report [open $repair_to/repair.rpt w]
    puts $spare_report [format "%-6s %-24s %-28s %10s %10s %10s %4s" tag master spare x_um y_um net_hpwl_um sinks]
    set inserted 0
    # Before routing, setup is repaired to a margin, since the estimates of
    # the touched nets read 15 ps better than their routed wires on one
    # rehearsal path. Hold keeps none, so that only real misses take delay
    # cells.
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin_ps}]
    set slow_corner [lindex $flow_corners 0]
    set fast_corner [lindex $flow_corners end]
    # A sink moves behind a relief buffer only with this much setup slack
    set relief_slack_ps [expr {$setup_margin + 60.0}]

    # Pins that the patch added to nets of the release
    set eco_loads {}
    foreach line [read_net_list $eco_dir/flow/eco_loads.txt] {
        lassign [regexp -all -inline {\S+} $line] net instance pin
        dict lappend eco_loads $net [list $instance $pin]
    }

    # Failing paths through the changed nets, read at once, since a path
    # object lives only until the next search: {delay slack endpoint stages},
    # where stages lists {length net sink} for each data net of a setup
    # path, longest first.
    proc failing_paths {} {
        global changed slow_corner fast_corner setup_margin eco_loads
        set nets [get_nets -quiet [dict keys $changed]]
        set result {}
        foreach {delay corner margin} [list max $slow_corner $setup_margin min $fast_corner 0] {
            foreach path [find_timing_paths -through $nets -path_delay $delay -corner $corner \
                              -group_path_count 10 -endpoint_path_count 1 -slack_max $margin] {
                set stages {}
                set previous ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "input"} continue
                    set arrival [get_property $point arrival]
                    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                    if {$previous ne "" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && \
                        [$net getNonDefaultRule] eq "NULL"} {
                        lappend stages [list [expr {$arrival - $previous}] $net [sta::sta_to_db_pin $pin]]
                    }
                    set previous $arrival
                }
                lappend result [list $delay [get_property $path slack] \
                    [sta::sta_to_db_pin [get_property $path endpoint]] [lsort -real -decreasing -index 0 $stages]]
            }
        }
        return $result
    }

    # Worst slack of one kind among the paths through the changed nets,
    # the margin when none is below it
    proc worst_of {failing kind floor} {
        set worst $floor
        foreach item $failing {
            lassign $item delay slack
            if {$delay eq $kind && $slack < $worst} { set worst $slack }
        }
        return $worst
    }

    # Sinks of a net that can take a buffer's delay: every sink but the
    # path's own with enough setup slack
    proc relievable {net critical} {
        global relief_slack_ps
        set result {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || $iterm eq $critical} continue
            set pin [sta_pin $iterm]
            if {[llength $pin] == 0} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack >= $relief_slack_ps} { lappend result $iterm }
        }
        return $result
    }

    set failing [failing_paths]
    set worst_setup [worst_of $failing max $setup_margin]
    set worst_hold [worst_of $failing min 0]
    for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
        if {[llength $failing] == 0} break
        set journal {}
        set saved [list $changed $touched $session_nets $inserted]
        set done {}
        foreach item $failing {
            lassign $item delay slack iterm stages
            if {$delay eq "min"} {
                set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {[dict exists $done $key]} continue
                dict set done $key 1
                puts "eco_metal: round $round, hold slack [format %.1f $slack] ps at $key"
                if {[insert_spare [list $iterm] {HB3* HB2* HB1*} delay_[incr inserted]] eq ""} {
                    error "eco_metal: no free spare delay cell left for $key"
                }
                continue
            }
            if {[llength $stages] == 0} continue

            # The longest stage whose driver can shed sinks off the path,
            # on any net of the path, takes a relief buffer for them, so the
            # driver sees less load on the critical branch. Otherwise the
            # longest stage of a changed net is split.
            set action ""
            foreach stage $stages {
                lassign $stage length net sink
                if {[dict exists $done [$net getName]]} continue
                set sinks [relievable $net $sink]
                if {[llength $sinks] > 0} {
                    set action [list relief $length $net $sinks]
                    break
                }
            }
            if {$action eq ""} {
                foreach stage $stages {
                    lassign $stage length net sink
                    if {[dict exists $done [$net getName]] || [dict exists $eco_loads [$net getName]] || \
                        ![dict exists $changed [$net getName]]} continue
                    set action [list split $length $net [list $sink]]
                    break
                }
            }
            if {$action eq ""} continue
            lassign $action kind length net sinks
            dict set done [$net getName] 1
            puts "eco_metal: round $round, setup slack [format %.1f $slack] ps, $kind of [$net getName]\
                (stage [format %.1f $length] ps, [llength $sinks] sinks moved)"
            if {[insert_spare $sinks {BUFx4* BUFx3* BUFx2*} buffer_[incr inserted]] eq ""} {
                error "eco_metal: no free spare buffer left for [$net getName]"
            }
        }
        foreach entry $journal {
            lassign $entry kind object old
            if {$kind eq "net"} {
                dict set session_nets [$object getName] 1
                continue
            }
            dict set session_nets [[$object getNet] getName] 1
            if {$old ne "NULL"} { dict set session_nets [$old getName] 1 }
        }
        set touched [dict merge $touched $session_nets]
        load_timing $spef [dict keys $touched]

        # A round that makes setup or hold worse is taken back whole
        set after [failing_paths]
        set after_setup [worst_of $after max $setup_margin]
        set after_hold [worst_of $after min 0]
        if {$after_setup < $worst_setup - 1.0 || $after_hold < $worst_hold - 1.0} {
            puts "eco_metal: round $round undone, setup [format %.1f $worst_setup] to [format %.1f $after_setup] ps,\
                hold [format %.1f $worst_hold] to [format %.1f $after_hold] ps"
            puts $spare_report "round $round undone"
            undo_journal
            lassign $saved changed touched session_nets inserted
            load_timing $spef [dict keys $touched]
            set failing [failing_paths]
            break
        }
        puts "eco_metal: round $round, setup [format %.1f $worst_setup] to [format %.1f $after_setup] ps,\
            hold [format %.1f $worst_hold] to [format %.1f $after_hold] ps"
        set failing $after
        set worst_setup $after_setup
        set worst_hold $after_hold
    }

    # Only a real miss stops the session; one inside the margin is reported
    set margin_left [worst_of $failing max $setup_margin]
    set repair_margin $setup_margin
    set setup_margin 0
    set failing [failing_paths]
    puts $spare_report [format "%-34s %8d" "spare cells inserted" $inserted]
    close $spare_report
    if {[llength $failing] > 0} {
        foreach item $failing {
            lassign $item delay slack iterm
            puts "eco_metal: $delay slack [format %.1f $slack] ps at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        # After routing the best database is kept, and sign-off judges it
        if {$repair_to eq "$eco_dir/flow"} {
            error "eco_metal: [llength $failing] paths through the changed nets still miss after the repair"
        }
        puts "eco_metal: [llength $failing] paths through the changed nets still miss after the repair"
    }
    if {[llength $failing] == 0 && $margin_left < $repair_margin} {
        puts "eco_metal: setup through the changed nets [format %.1f $margin_left] ps, inside the margin"
    }

    # Nets of this session, for the route; the list of every ECO net grows
    set names {}
    foreach name [lsort [dict keys $session_nets]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend names $name }
    }
    if {$inserted > 0} {
        # Before routing the patch's own nets are routed with them
        if {$repair_to eq "$eco_dir/flow"} {
            set routed {}
            foreach name [lsort [dict keys [dict merge $changed $session_nets]]] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $name }
            }
            set handle [open $repair_to/changed_nets.txt w]
            puts $handle [join $routed "\n"]
            close $handle
        }
        set handle [open $repair_to/round_nets.txt w]
        puts $handle [join $names "\n"]
        close $handle
        set handle [open $repair_to/eco_nets.txt w]
        puts $handle [join [lsort [dict keys [dict merge $changed $session_nets]]] "\n"]
        close $handle
        set handle [open $repair_to/touched_nets.txt w]
        puts $handle [join [lsort [dict keys $touched]] "\n"]
        close $handle
        write_db $repair_to/patched.odb
        write_def $repair_to/patched.def
        write_verilog $repair_to/patched.v
    } else {
        file delete $repair_to/round_nets.txt
    }
    puts "eco_metal: $inserted spare cells inserted for timing"
    exit
}

# ============================================================================
# Flops: a free spare flop for each new register
# ============================================================================
# A spare flop is free while its D sits on its cluster's tie. Each register,
# the one with the most known cells first, takes the free flop that adds the
# least wire: the half-perimeters of the box around the cells that its next
# state reads and of the box around its readers and the chain link that the
# flop's QN already drives, each box widened to the flop. SI, SE, CLK and
# the link stay as they are.
if {$eco_step eq "flops"} {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set free {}
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}*_flop [$inst getName]]} continue
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || ![string match ${spare_prefix}*_zero [$data getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} continue
        lappend free $inst
    }

    proc anchor_point {name} {
        global block
        if {[string match port:* $name]} {
            set bterm [$block findBTerm [string range $name 5 end]]
            if {$bterm eq "NULL"} { return "" }
            return [center [$bterm getBBox]]
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { return "" }
        return [center [$inst getBBox]]
    }

    set registers {}
    set unknown 0
    foreach line [read_net_list $eco_dir/diff/registers.txt] {
        set words [regexp -all -inline {\S+} $line]
        set sources {}
        set sinks {}
        foreach word [lrange $words 1 end] {
            set point [anchor_point [string range $word 2 end]]
            if {$point eq ""} { incr unknown; continue }
            if {[string match d:* $word]} { lappend sources $point } else { lappend sinks $point }
        }
        lappend registers [list [expr {[llength $sources] + [llength $sinks]}] [lindex $words 0] $sources $sinks]
    }

    set report [open $eco_dir/reports/flops.rpt w]
    puts $report [format "%-40s %-20s %10s %10s %10s %6s %6s" register spare x_um y_um net_hpwl_um reads readers]
    set chosen {}
    foreach entry [lsort -integer -decreasing -index 0 $registers] {
        lassign $entry known register sources sinks
        set best ""
        foreach inst $free {
            set link [net_points [[$inst findITerm QN] getNet]]
            set boxes {}
            if {[llength $sources]} { lappend boxes [points_box $sources] }
            lappend boxes [points_box [concat $sinks $link]]
            lassign [center [$inst getBBox]] x y
            set cost [boxes_cost $boxes $x $y]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
        }
        if {$best eq ""} { error "eco_metal: no free spare flop left for $register" }
        lassign $best cost inst
        set free [lsearch -all -inline -not -exact $free $inst]
        lassign [center [$inst getBBox]] x y
        lappend chosen "$register [$inst getName]"
        puts $report [format "%-40s %-20s %10.3f %10.3f %10.3f %6d %6d" $register [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] \
            [llength $sources] [llength $sinks]]
    }
    close $report
    set handle [open $eco_dir/diff/flops.txt w]
    puts $handle [join $chosen "\n"]
    close $handle
    puts "eco_metal: [llength $chosen] new registers on spare flops, [llength $free] spare flops left free,\
        $unknown anchors not in the database"
    exit
}

# ============================================================================
# Rank: rectification candidates ordered by the timing of the database
# ============================================================================
# A candidate pin takes one spare gate (an XOR of its old net, or a NAND2
# or NOR2 of that net's inverse) and the AND of its cover nets. Its score is
# the setup slack that it would leave: the pin's own slack less the gate
# and its wire, or the pin's required time less the latest cover net's
# arrival, the AND and the gate.
if {$eco_step eq "rank"} {
    set gate_ps {xor 65.0 nand 35.0 nor 40.0}
    set gate_masters {xor {XOR2* XNOR2*} nand {NAND2*} nor {NOR2*}}
    set and_ps 35.0
    set wire_ps_per_um 0.8
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    apply_dont_use
    load_parasitics
    if {$::env(ECO_SPEF) ne ""} { set ::clock_tree_built 1 }
    load_constraints func
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    load_timing $::env(ECO_SPEF) {}

    proc latest {pin} {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        return [expr {max($rise, $fall)}]
    }

    set ranked {}
    foreach line [read_net_list $eco_dir/diff/candidates.txt] {
        set words [regexp -all -inline {\S+} $line]
        lassign $words id instance pin kind
        set pin_object [get_pins -quiet $instance/$pin]
        if {[llength $pin_object] == 0} { error "eco_metal: candidate pin $instance/$pin not in the database" }
        set slack [get_property $pin_object slack_max]
        set required [expr {[latest $pin_object] + $slack}]

        # Nearest free spare of the gate to the pin, there and back
        lassign [center [[$block findInst $instance] getBBox]] px py
        set nearest ""
        set spares {}
        foreach pattern [dict get $gate_masters $kind] { lappend spares {*}[free_spares $pattern] }
        foreach spare $spares {
            lassign [center [$spare getBBox]] x y
            set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest eq ""} { error "eco_metal: no free spare for a $kind rectification" }
        set gate [expr {[dict get $gate_ps $kind] + 2 * $wire_ps_per_um * $nearest}]

        set cover_arrival 0.0
        foreach name [lrange $words 4 end] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco_metal: cover net $name not in the database" }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set cover_arrival [expr {max($cover_arrival, [latest $driver])}]
            }
        }
        set cover_levels [expr {[llength $words] > 5 ? $and_ps : 0.0}]
        set score [expr {min($slack - $gate, $required - $cover_arrival - $cover_levels - $gate)}]
        lappend ranked [list $score $id $kind $slack $cover_arrival $nearest]
    }
    set handle [open $eco_dir/diff/ranked.txt w]
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        lassign $item score id kind slack cover_arrival nearest
        puts $handle [format "%8.1f %s %s slack %.1f cover_arrival %.1f spare_um %.1f" $score $id $kind $slack \
            $cover_arrival $nearest]
    }
    close $handle
    puts "eco_metal: [llength $ranked] rectification candidates ranked"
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

    set net_list $eco_dir/flow/changed_nets.txt
    if {$::env(ECO_TIMING_TAG) eq "final" && [file exists $eco_dir/final/eco_nets.txt]} {
        set net_list $eco_dir/final/eco_nets.txt
    }
    set nets [get_nets -quiet [read_net_list $net_list]]

    set report_path $eco_dir/reports/timing_${::env(ECO_TIMING_TAG)}_$mode.rpt
    set report [open $report_path w]
    if {$::env(ECO_SPEF) eq ""} {
        puts $report "No parasitics of the base database: every net is estimated from placement, clocks are ideal."
    }
    puts $report [format "%-6s %-6s %10s %10s %10s %12s %12s" mode corner setup_ps tns_ps hold_ps \
        patch_setup_ps patch_hold_ps]
    set worst_patch 1e9
    set worst_all 1e9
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
        set worst_all [expr {min($worst_all, [worst_slack -max -corner $corner], [worst_slack -min -corner $corner])}]
        puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f %12s %12s" $mode $corner \
            [expr {[worst_slack -max -corner $corner]}] [expr {[total_negative_slack -max -corner $corner]}] \
            [expr {[worst_slack -min -corner $corner]}] \
            [expr {$patch_setup eq "" ? "-" : [format %.1f $patch_setup]}] \
            [expr {$patch_hold eq "" ? "-" : [format %.1f $patch_hold]}]]
    }
    puts $report ""
    close $report
    # Worst slack through the ECO's nets, then of the whole block
    set summary [open [file rootname $report_path].sum w]
    puts $summary [format "%.1f %.1f" $worst_patch $worst_all]
    close $summary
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
    # A repair round after routing names its own database, nets and route
    set from_dir [expr {[info exists ::env(ECO_FINAL_FROM)] ? $::env(ECO_FINAL_FROM) : "$eco_dir/flow"}]
    set net_file [expr {[info exists ::env(ECO_FINAL_FROM)] ? "$from_dir/round_nets.txt" : "$from_dir/changed_nets.txt"}]
    set all_file [expr {[info exists ::env(ECO_FINAL_FROM)] ? "$from_dir/eco_nets.txt" : "$from_dir/changed_nets.txt"}]
    set spliced [expr {[info exists ::env(ECO_FINAL_FROM)] ? "$from_dir/route/spliced.def" : "$eco_dir/route/spliced.def"}]
    read_db $from_dir/patched.odb
    set block [ord::get_db_block]
    apply_dont_use
    load_parasitics
    set ::clock_tree_built 1
    load_constraints flow

    set names [read_net_list $net_file]
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag {L R SL} { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    lappend lefs $platform_dir/lef/$macro_master.lef
    eco_copy_routes $spliced $names $lefs

    global_connect
    check_placement -verbose

    set final_dir $eco_dir/final
    file mkdir $final_dir
    file copy -force $all_file $final_dir/eco_nets.txt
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

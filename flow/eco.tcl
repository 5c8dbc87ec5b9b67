# ============================================================================
# eco.tcl : repairs on the routed database, rerouted in place
# ============================================================================

source [file dirname [info script]]/settings.tcl
set flow_corners $cts_corners
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_splice.tcl

# A last session (ECO_SWAP set) reads the stage's own eco.odb with the SPEF
# of its wires and takes any setup that rerouting lost by threshold swaps
# alone, which keep every wire.
set eco_swap [info exists ::env(ECO_SWAP)]
if {$eco_swap} {
    read_db $flow_dir/eco.odb
    set spef $flow_dir/eco.spef
    set eco_repairs [expr {"vt_swap" in $eco_repairs ? {vt_swap} : {}}]
} else {
    read_db $flow_dir/route.odb
    set spef $flow_dir/eco_route.spef
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------------
# Extraction rewrites every wire in memory and drops the router's patches
# (9.97 M wire entries fall to 4.56 M), so the routed database is extracted
# in a session of its own (ECO_EXTRACT set), and the repair session reads
# its SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# DEF of route.odb, against which the held nets are compared
if {!$eco_swap} {
    file delete -force $flow_dir/eco
    file mkdir $flow_dir/eco
    write_def $flow_dir/eco/route.def
}

apply_dont_use
load_parasitics
set ::clock_tree_built 1
load_constraints flow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Nets that a repair changes fall back to placement estimates, the rest keep
# their extracted values.
estimate_parasitics -placement
foreach corner $flow_corners { read_spef -corner $corner $spef }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
if {$eco_swap} {
    set report [open $flow_dir/reports/eco.rpt a]
    puts $report ""
    puts $report "Swap session on eco.odb and its SPEF"
    puts $report ""
} else {
    set report [open $flow_dir/reports/eco.rpt w]
    puts $report "# eco.rpt : ECO stage on route.odb, written by flow/eco.tcl"
    puts $report ""
}

# Returns {count worst} of the pins over a limit at one corner
proc limit_misses {check corner} {
    global flow_dir
    set path $flow_dir/reports/eco_limits.tmp
    report_check_types -$check -violators -corner $corner -digits 2 > $path
    set handle [open $path]
    set count 0
    set worst 0.0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\S+\s+\S+\s+\S+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} continue
        incr count
        set worst [expr {min($worst, $slack)}]
    }
    close $handle
    file delete $path
    return [list $count $worst]
}

proc write_figures {title} {
    global report flow_corners
    puts $report [format "%-8s %-6s %9s %9s %9s %6s %11s %6s %6s" \
        $title corner setup_ps tns_ps hold_ps slew slew_slack cap fanout]
    foreach corner $flow_corners {
        lassign [limit_misses max_slew $corner] slews worst_slew
        lassign [limit_misses max_capacitance $corner] caps worst_cap
        lassign [limit_misses max_fanout $corner] fanouts worst_fanout
        puts $report [format "%-8s %-6s %9.1f %9.1f %9.1f %6d %11.1f %6d %6d" "" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] $slews $worst_slew $caps $fanouts]
    }
    puts $report ""
    flush $report
}

write_figures before

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# Returns the pins of a net as a sorted list of names
proc net_pins {net} {
    set pins [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
    foreach port [$net getBTerms] { lappend pins [list PIN [$port getName]] }
    return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set net_pins [$net getName] [net_pins $net] }
}

# Global routing tracks the nets that the repairs and legalisation change
global_route -start_incremental

if {"design" in $eco_repairs} {
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct -verbose
}
if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -verbose
}

# The HB delay cells are freed for hold alone
if {"hold" in $eco_repairs} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
    set_dont_use [get_lib_cells $hold_cells]
}

# ----------------------------------------------------------------------------
# Capture registers one buffer late
# ----------------------------------------------------------------------------
# A register that ends a setup miss, with setup to give on its outputs and
# hold to give on its inputs at FF, moves below a clock buffer of its own
# beside it, fed by its leaf net, as the tree stage does for
# late_clock_registers. Registers on one leaf share a buffer. The resizer
# runs before this step, since it stops with EST-0104 on nets that it did not
# change itself.
proc pin_slack {delay corner pins} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1]
    if {![llength $paths]} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}
proc output_slack {cell} {
    set paths [find_timing_paths -path_delay max -corner SS -from $cell -group_path_count 1]
    if {![llength $paths]} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

set late_count 0
set late_groups [dict create]
if {"late_clock" in $eco_repairs} {
    set clock_master [[ord::get_db] findMaster $clock_root]

    # Each search frees the path ends of the one before, so the endpoints'
    # cells are taken first.
    set missed {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        lappend missed [get_cells -of_objects [get_property $path_end endpoint]]
    }
    foreach cell $missed {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set leaf_driver [[$clock_pin getNet] getFirstOutput]
        if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} continue
        set data_pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match */CLK [get_full_name $pin]]} { lappend data_pins $pin }
        }
        set hold [pin_slack min FF $data_pins]
        set setup [output_slack $cell]
        set name [$inst getName]
        if {$hold < $eco_late_hold_ps || $setup < $eco_late_setup_ps} {
            puts [format "eco: %s stays on its leaf, hold %.1f ps at FF, output setup %.1f ps" $name $hold $setup]
            continue
        }
        puts [format "eco: %s one buffer late, hold %.1f ps at FF, output setup %.1f ps" $name $hold $setup]
        dict lappend late_groups [[$clock_pin getNet] getName] $clock_pin
    }
    dict for {source pins} $late_groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set location [[$pin getInst] getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
        }
        set name eco_late_[incr late_count]
        set buffer [odb::dbInst_create $block $clock_master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $source]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
    }
}

set inserted {}
set resized {}
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend inserted $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

# ----------------------------------------------------------------------------
# Legalisation of the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only inserted and resized cells move.
set moved {}
set changed_nets {}
set wires_changed [expr {[llength $inserted] + [llength $resized] + $removed > 0}]
if {$wires_changed} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {$inst in $inserted || $inst in $resized} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left $detail_padding -right $detail_padding
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    foreach inst $resized {
        if {[$inst getLocation] ne [dict get $locations [$inst getName]]} { lappend moved $inst }
    }
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# Every net on an inserted or resized cell, and every net whose pins
# changed, loses its wires, so that the router connects its new pins.
if {$wires_changed} {
    foreach inst [concat $inserted $resized] {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed_nets $name]} continue
        if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [net_pins $net]} continue
        dict set changed_nets $name $net
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Global routing of the changed nets
global_route -end_incremental

# ----------------------------------------------------------------------------
# Threshold swap on setup paths
# ----------------------------------------------------------------------------
# Cells on failing setup paths take the SLVT master of the same footprint,
# so that no wire changes. The swaps come after the resizer's repairs, which
# stop with EST-0104 once a master has been swapped under them, and after
# the incremental global route, which removes the wires of every net on a
# cell swapped while it runs (48 nets in run eco_held). Sequential cells
# stay, since the list bars SLVT flops, and so does any master that the
# list bars.
proc slvt_master {master} {
    global barred
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} fast]} { return "" }
    if {[dict exists $barred $fast]} { return "" }
    set db [ord::get_db]
    set new [$db findMaster $fast]
    if {$new eq "NULL"} { return "" }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} { return "" }
    return $new
}

set barred {}
set handle [open $cell_dir/dont_use.txt]
foreach line [split [read $handle] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} { dict set barred $line 1 }
}
close $handle

set swaps {}
if {"vt_swap" in $eco_repairs} {
    for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin_ps] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {[llength $cell] == 0} continue
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                set new [slvt_master $master]
                if {$new eq ""} continue
                dict set swaps [$inst getName] [list [$master getName] [$new getName]]
                $inst swapMaster $new
                incr changed
            }
        }
        puts "eco: threshold swap pass $pass, $changed cells, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
        if {$changed == 0} break
    }

    # The driver of a pin over its slew limit at SS takes the SLVT master of
    # the same footprint, whose stronger output keeps the wires as routed.
    set path $flow_dir/reports/eco_slew.tmp
    report_check_types -max_slew -violators -corner SS -digits 2 > $path
    set handle [open $path]
    set slew_pins [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+-[0-9.]+\s+\(VIOLATED\))} [read $handle]]
    close $handle
    file delete $path
    set changed 0
    foreach name $slew_pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set new [slvt_master $master]
            if {$new eq ""} continue
            dict set swaps [$inst getName] [list [$master getName] [$new getName]]
            $inst swapMaster $new
            incr changed
        }
    }
    puts "eco: slew swap, [llength $slew_pins] pins over their limit at SS, $changed drivers swapped"
}

if {$eco_swap && [dict size $swaps] == 0} {
    puts $report "No setup path below the margin that a swap can serve: eco.odb stays as written."
    close $report
    puts "eco: swap session found nothing to swap"
    exit
}

puts $report [format "%-34s %8s" "repairs run" [expr {[llength $eco_repairs] ? [join $eco_repairs ,] : "none"}]]
puts $report [format "%-34s %8d" "cells inserted" [llength $inserted]]
puts $report [format "%-34s %8d" "cells resized" [llength $resized]]
puts $report [format "%-34s %8d" "cells removed" $removed]
puts $report [format "%-34s %8d" "cells swapped to SLVT" [dict size $swaps]]
dict for {name change} $swaps {
    puts $report [format "  %-50s %s -> %s" $name {*}$change]
}
puts $report [format "%-34s %8d" "late clock buffers" $late_count]
dict for {source pins} $late_groups {
    foreach pin $pins { puts $report [format "  %-50s below %s" [[$pin getInst] getName] $source] }
}
set added_masters {}
foreach inst $inserted { dict incr added_masters [[$inst getMaster] getName] }
foreach master [lsort [dict keys $added_masters]] {
    puts $report [format "  %-32s %8d" $master [dict get $added_masters $master]]
}

# ----------------------------------------------------------------------------
# Nothing left
# ----------------------------------------------------------------------------
# The routed database passes on unchanged, so that its wires stay exactly
# as routed.
if {[llength $inserted] + [llength $resized] + $removed == 0 && [dict size $swaps] == 0} {
    puts $report [format "%-34s %s" "route method" none]
    puts $report [format "%-34s %8d" "nets rerouted" 0]
    puts $report ""
    puts $report "Nothing left to repair: eco.odb is route.odb unchanged, not rerouted."
    close $report
    puts "eco: nothing left to repair, route.odb passed on unchanged"
    close [open $flow_dir/eco/nets.txt w]
    write_verilog $flow_dir/eco.v
    file copy -force $flow_dir/route.odb $flow_dir/eco.odb
    file copy -force $spef $flow_dir/eco.spef
    file mtime $flow_dir/eco.odb [clock seconds]
    exit
}

# ----------------------------------------------------------------------------
# Threshold swaps alone
# ----------------------------------------------------------------------------
# A swapped master keeps its footprint and pins, so the wires and the
# extracted parasitics stay valid and nothing is rerouted.
if {[llength $inserted] + [llength $resized] + $removed == 0} {
    puts $report [format "%-34s %s" "route method" none]
    puts $report [format "%-34s %8d" "nets rerouted" 0]
    puts $report ""
    write_figures after
    puts $report "Threshold swaps alone: eco.odb keeps the wires of the database read."
    close $report
    puts "eco: [dict size $swaps] cells swapped to SLVT, nothing rerouted"
    if {!$eco_swap} { close [open $flow_dir/eco/nets.txt w] }
    write_db $flow_dir/eco.odb
    write_verilog $flow_dir/eco.v
    if {!$eco_swap} { file copy -force $spef $flow_dir/eco.spef }
    exit
}

puts $report [format "%-34s %8d" "resized cells moved" [llength $moved]]
puts $report [format "%-34s %8d" "nets changed" [dict size $changed_nets]]
flush $report

# ----------------------------------------------------------------------------
# Routing with every other net held
# ----------------------------------------------------------------------------
# The changed nets are routed in a session of their own (flow/eco_route.tcl)
# in which every other net is a fixed special net, and their new wires are
# copied back from its spliced DEF. A failed route of any kind (router
# stop, crash, time limit, violations) falls back to the full reroute below,
# or stops the stage when eco_route_fallback is none.
if {$eco_route_fallback ni {full none}} { error "eco: eco_route_fallback must be full or none, not $eco_route_fallback" }
set eco_dir $flow_dir/eco
set route_threads_used [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $route_threads}]
set rerouted [lsort [dict keys $changed_nets]]
set method ""
set held_failure ""
if {$eco_reroute eq "held"} {
    set handle [open $eco_dir/nets.txt w]
    puts $handle [join $rerouted "\n"]
    close $handle
    global_connect
    write_def $eco_dir/patched.def

    set ::env(ECO_ROUTE_DEF)  $eco_dir/patched.def
    set ::env(ECO_ROUTE_NETS) $eco_dir/nets.txt
    set ::env(ECO_ROUTE_DIR)  $eco_dir/route
    set ::env(FLOW_THREADS)   $route_threads_used
    set script [file join [file dirname [info script]] eco_route.tcl]
    set log $flow_dir/logs/eco_route.log
    set start [clock seconds]
    if {[catch {exec timeout [expr {$eco_route_limit_min * 60}] openroad -no_init -exit $script >& $log} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            set held_failure "no end within $eco_route_limit_min min (logs/eco_route.log)"
        } elseif {[lindex $code 0] eq "CHILDSTATUS"} {
            set held_failure "exit status [lindex $code 2] (logs/eco_route.log)"
        } else {
            set held_failure "[lindex [split $message \n] 0] (logs/eco_route.log)"
        }
        if {[file exists $eco_dir/route/route.rpt]} {
            set handle [open $eco_dir/route/route.rpt]
            regexp {router violations\s+([0-9]+)} [read $handle] -> held_violations
            close $handle
            if {[info exists held_violations] && $held_violations > 0} {
                set held_failure "$held_violations router violations (eco/route/drc.rpt)"
            }
        }
        puts "eco: held-net route failed: $held_failure"
    } else {
        set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
        foreach tag {L R SL} { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
        lappend lefs $platform_dir/lef/$macro_master.lef
        if {[catch {eco_copy_routes $eco_dir/route/spliced.def $rerouted $lefs} message]} {
            set held_failure "copy from spliced.def: $message"
            puts "eco: held-net route failed: $held_failure"
        } else {
            set handle [open $eco_dir/route/route.rpt]
            set route_report [read $handle]
            close $handle
            regexp {routing time \(s\)\s+([0-9.]+)} $route_report -> route_seconds
            regexp {rule obstructions\s+([0-9]+)} $route_report -> rule_obstructions
            set violations 0
            set method "held nets"
        }
    }
    set session_seconds [expr {[clock seconds] - $start}]
}

# A failed held-net route stops the stage when the fallback is off
if {$method eq "" && $eco_reroute eq "held" && $eco_route_fallback eq "none"} {
    puts $report [format "%-34s %s" "route method" "held nets, failed"]
    puts $report "  held-net route failed: $held_failure"
    puts $report "  full reroute not run (eco_route_fallback none)"
    close $report
    error "eco: held-net route failed and the full reroute is off: $held_failure"
}

# ----------------------------------------------------------------------------
# Full reroute on the stored guides
# ----------------------------------------------------------------------------
# Every signal wire is removed and the block is routed again on the guides
# of route.odb and of the incremental global route above.
if {$method eq ""} {
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        lappend rerouted [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_thread_count $route_threads_used
    set start [clock seconds]
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt \
        -droute_end_iter $route_iterations -verbose 1
    set route_seconds [expr {[clock seconds] - $start}]
    set violations [detailed_route_num_drvs]
    set method "full reroute"
    set handle [open $eco_dir/nets.txt w]
    puts $handle [join $rerouted "\n"]
    close $handle
}

puts $report [format "%-34s %s" "route method" $method]
if {$held_failure ne ""} {
    puts $report "  held-net route failed: $held_failure"
}
puts $report [format "%-34s %8d" "nets rerouted" [llength $rerouted]]
if {[llength $rerouted] <= 10} {
    foreach name $rerouted { puts $report "  $name" }
}
puts $report [format "%-34s %8d" "router violations" $violations]
puts $report [format "%-34s %8.1f" "routing time (s)" $route_seconds]
if {$method eq "held nets"} {
    puts $report [format "%-34s %8d" "held-net session (s)" $session_seconds]
    puts $report [format "%-34s %8d" "rule obstructions" $rule_obstructions]
}
flush $report

check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
global_connect
check_placement -verbose

# Written ahead of extraction, which drops the router's patches
write_db $flow_dir/eco.odb
write_verilog $flow_dir/eco.v

# ----------------------------------------------------------------------------
# Held nets unchanged
# ----------------------------------------------------------------------------
# Every net outside the rerouted list, and every special net, must read in
# eco.odb's DEF exactly as in route.odb's.
if {$method eq "held nets"} {
    write_def $eco_dir/eco.def
    set held [eco_compare $eco_dir/route.def $eco_dir/eco.def $eco_dir/nets.txt]
    set held_bad [concat [dict get $held differ] [dict get $held missing] [dict get $held added]]
    puts $report [format "%-34s %8d" "held nets compared" [dict get $held held]]
    puts $report [format "%-34s %8d" "held nets differing" [llength $held_bad]]
    foreach item [lrange $held_bad 0 9] { puts $report "  $item" }
} else {
    set held_bad {}
    puts $report "Held nets not compared: every signal net was rerouted."
}
flush $report

# ----------------------------------------------------------------------------
# Figures on the new wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner $flow_corners { read_spef -corner $corner $flow_dir/eco.spef }
puts $report ""
write_figures after
close $report

if {$violations > 0} {
    file delete $flow_dir/eco.odb
    error "eco: $violations router violations left (reports/eco_drc.rpt)"
}
if {[llength $held_bad] > 0} {
    file delete $flow_dir/eco.odb
    error "eco: [llength $held_bad] held nets differ from route.odb (reports/eco.rpt)"
}

# ============================================================================
# spares.tcl : spare cell clusters spread over the units
# ============================================================================
# Every cell takes the unit of the nearest named register over small nets.
# A unit gets clusters in proportion to its cells, weighted where fixes are
# likeliest, at the centres of a k-means split of its cells. Each cluster
# stands in two rows and is legalised with the rest. Gate inputs and the
# flop's D sit on the cluster's low tie, and the flop joins a chain.

proc unit_of_name {name} {
    if {![regexp {^([^.]+)\.} $name -> unit]} { return "" }
    return [string map {\\ ""} $unit]
}

# Unit of every standard cell, by breadth-first search from named registers
proc label_units {block max_pins} {
    set labels {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
        set unit [unit_of_name [$inst getName]]
        if {$unit eq ""} continue
        dict set labels $inst $unit
        lappend queue $inst
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set unit [dict get $labels $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > $max_pins} continue
            foreach pin $pins {
                set other [$pin getInst]
                if {[dict exists $labels $other] || [[$other getMaster] getType] ne "CORE"} continue
                dict set labels $other $unit
                lappend queue $other
            }
        }
    }
    return $labels
}

# Centres of a k-means split of points {x y}, seeded by strips along x
proc kmeans {points count} {
    set points [lsort -integer -index 0 $points]
    set total [llength $points]
    set centres {}
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $points [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set sx 0.0
        set sy 0.0
        foreach point $strip { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
        lappend centres [list [expr {$sx / [llength $strip]}] [expr {$sy / [llength $strip]}]]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} { lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]] }
            incr index
        }
    }
    return $centres
}

# Clusters per unit, largest remainder, at least one for a unit of min_cells
proc cluster_shares {counts weights clusters min_cells} {
    set total 0.0
    dict for {unit count} $counts {
        if {$count < $min_cells} continue
        set weight 1.0
        dict for {pattern value} $weights { if {[string match $pattern $unit]} { set weight $value } }
        dict set weighted $unit [expr {$count * $weight}]
        set total [expr {$total + $count * $weight}]
    }
    set shares {}
    set rests {}
    set given 0
    dict for {unit value} $weighted {
        set exact [expr {$clusters * $value / $total}]
        set whole [expr {max(1, int($exact))}]
        dict set shares $unit $whole
        lappend rests [list $unit [expr {$exact - $whole}]]
        incr given $whole
    }
    foreach rest [lsort -real -decreasing -index 1 $rests] {
        if {$given >= $clusters} break
        dict incr shares [lindex $rest 0]
        incr given
    }
    return $shares
}

proc box_clear {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 0 }
    }
    return 1
}

# Row that holds the span x1..x2 at y, or NULL
proc row_at {rows y x1 x2} {
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} { return $row }
    }
    return NULL
}

# Places one cluster's masters in two rows from (x, y); returns the
# instances' {master x y orient} or {} where the rows don't hold it.
proc cluster_slots {rows masters x y site_width row_height origin} {
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set half [expr {$width / 2}]
    set slots {}
    set cursor [expr {$x - $half / 2}]
    set cursor [expr {$cursor - ($cursor - $origin) % $site_width}]
    set start $cursor
    set line 0
    foreach master $masters {
        if {$line == 0 && $cursor - $start + [$master getWidth] > $half + $site_width * 8} {
            set line 1
            set cursor $start
        }
        set row_y [expr {$y + $line * $row_height}]
        set row [row_at $rows $row_y $cursor [expr {$cursor + [$master getWidth]}]]
        if {$row eq "NULL"} { return {} }
        set origin_x [lindex [$row getOrigin] 0]
        if {($cursor - $origin_x) % $site_width} { return {} }
        lappend slots [list $master $cursor $row_y [$row getOrient]]
        incr cursor [$master getWidth]
    }
    return $slots
}

proc create_spares {} {
    global spare_prefix spare_gates spare_flop spare_tie_high spare_tie_low spare_share_pct \
        spare_weights spare_min_unit_cells spare_label_pins macro_halo_um flow_dir
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Masters of one cluster, gates first
    set masters {}
    set kinds {}
    foreach {kind name count} $spare_gates {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
            lappend kinds ${kind}_$index
        }
    }
    foreach {kind name} [list flop $spare_flop tiehi $spare_tie_high tielo $spare_tie_low] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        lappend masters $master
        lappend kinds $kind
    }

    # Count from the logic cells
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr logic
    }
    set clusters [expr {int(round($logic * $spare_share_pct / 100.0 / [llength $masters]))}]

    # Units and their cells
    set labels [label_units $block $spare_label_pins]
    set counts {}
    set points {}
    dict for {inst unit} $labels {
        dict incr counts $unit
        dict lappend points $unit [$inst getLocation]
    }
    set shares [cluster_shares $counts $spare_weights $clusters $spare_min_unit_cells]

    # Areas to keep clear: macros with their halos
    set halo [expr {round($macro_halo_um * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_base 1e12
    foreach row $rows { set row_base [expr {min($row_base, [[$row getBBox] yMin])}] }
    set origin [lindex [[lindex $rows 0] getOrigin] 0]

    # Supplies are joined here, since global_connect skips dont_touch cells
    set power [$block findNet VDD]
    set ground [$block findNet VSS]
    if {$power eq "NULL" || $ground eq "NULL"} { error "spares: no VDD or VSS net" }

    set core_clock [[$block findBTerm core_clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set report [open $flow_dir/reports/spares.rpt w]
    puts $report [format "# spares.rpt : spare clusters, written by flow/spares.tcl"]
    puts $report [format "%-6s %-12s %10s %10s" cluster unit x_um y_um]

    set number 0
    foreach unit [lsort [dict keys $shares]] {
        set centres [kmeans [dict get $points $unit] [dict get $shares $unit]]
        foreach centre $centres {
            # Unit cells nearest the centre, until a clear two-row footprint fits
            set candidates {}
            foreach point [dict get $points $unit] {
                lappend candidates [list {*}$point [expr {([lindex $point 0] - [lindex $centre 0]) ** 2 \
                                                        + ([lindex $point 1] - [lindex $centre 1]) ** 2}]]
            }
            set slots {}
            foreach candidate [lrange [lsort -real -index 2 $candidates] 0 400] {
                lassign $candidate x y
                set y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
                set slots [cluster_slots $rows $masters $x $y $site_width $row_height $origin]
                if {![llength $slots]} continue
                set x1 1e12; set x2 -1e12
                foreach slot $slots {
                    set x1 [expr {min($x1, [lindex $slot 1])}]
                    set x2 [expr {max($x2, [lindex $slot 1] + [[lindex $slot 0] getWidth])}]
                }
                set box [list $x1 $y $x2 [expr {$y + 2 * $row_height}]]
                if {[box_clear $box $taken]} break
                set slots {}
            }
            if {![llength $slots]} { error "spares: no clear place for a cluster of $unit near $centre" }
            lappend taken $box

            set prefix [format "%s%03d" $spare_prefix $number]
            set low [odb::dbNet_create $block ${prefix}_zero]
            set high [odb::dbNet_create $block ${prefix}_one]
            foreach slot $slots kind $kinds {
                lassign $slot master x y orient
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                [$inst findITerm VDD] connect $power
                [$inst findITerm VSS] connect $ground
                switch -- $kind {
                    tiehi { [$inst findITerm H] connect $high }
                    tielo { [$inst findITerm L] connect $low }
                    flop {
                        [$inst findITerm CLK] connect $core_clock
                        [$inst findITerm D] connect $low
                        [$inst findITerm SE] connect $scan_enable
                    }
                    default {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} { $iterm connect $low }
                        }
                    }
                }
                if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            }
            $low setDoNotTouch 1
            $high setDoNotTouch 1
            puts $report [format "%-6s %-12s %10.2f %10.2f" [format %03d $number] $unit \
                [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
            incr number
        }
    }
    close $report
    puts "spares: $number clusters of [llength $masters] cells for $logic logic cells"
}

# Scan input or scan_out port that a link net reaches, through any buffers
# and inverters that repair put on it
proc link_end {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return ""
}

# Flops of each chain from its scan_in port, in shift order
proc trace_chains {block chains} {
    set traced {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [link_end [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]]
        set flops {}
        while {$end ne "" && [string match *dbITerm* $end]} {
            set flop [$end getInst]
            lappend flops $flop
            if {[llength $flops] > 100000} { error "spares: chain $chain does not end" }
            set end [link_end [[$flop findITerm QN] getNet]]
        }
        if {$end eq ""} { error "spares: chain $chain ends without a scan_out port" }
        dict set traced $chain $flops
    }
    return $traced
}
# Each spare flop joins the core_clk chain link nearest to it, between a
# flop and its successor, so the links stitched before global placement stay
# as they are. Chains take spares up to equal lengths, nearest pairs first.
proc splice_spare_flops {chains apb_chain} {
    global spare_prefix
    set block [ord::get_db_block]
    set traced [trace_chains $block $chains]

    set spares {}
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}*_flop [$inst getName]]} { lappend spares $inst }
    }
    set total [llength $spares]
    set lengths {}
    dict for {chain flops} $traced {
        if {$chain != $apb_chain} {
            lappend lengths [list $chain [llength $flops]]
            incr total [llength $flops]
        }
    }
    set count [llength $lengths]
    set quota {}
    set index 0
    foreach entry [lsort -integer -decreasing -index 1 $lengths] {
        lassign $entry chain length
        set target [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        if {$target < $length} { error "spares: chain $chain holds $length flops, more than $target" }
        dict set quota $chain [expr {$target - $length}]
        incr index
    }

    # Nearest flop of every chain for every spare
    set pairs {}
    foreach spare $spares {
        lassign [$spare getLocation] sx sy
        dict for {chain flops} $traced {
            if {$chain == $apb_chain} continue
            set best ""
            set best_distance 1e30
            foreach flop $flops {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best_distance} { set best $flop; set best_distance $distance }
            }
            lappend pairs [list $spare $chain $best $best_distance]
        }
    }

    # Nearest pairs first, then pairwise exchanges while they shorten the
    # links, so that a strip with few spares draws them from its neighbours
    set nearest {}
    foreach pair $pairs {
        lassign $pair spare chain flop distance
        dict set nearest $spare,$chain [list $flop $distance]
    }
    set joined {}
    foreach pair [lsort -real -index 3 $pairs] {
        lassign $pair spare chain flop distance
        if {[dict exists $joined $spare] || [dict get $quota $chain] == 0} continue
        dict set joined $spare $chain
        dict incr quota $chain -1
    }
    for {set pass 0} {$pass < 100} {incr pass} {
        set changed 0
        foreach first $spares {
            foreach second $spares {
                set a [dict get $joined $first]
                set b [dict get $joined $second]
                if {$a == $b} continue
                set now [expr {[lindex [dict get $nearest $first,$a] 1] + [lindex [dict get $nearest $second,$b] 1]}]
                set swapped [expr {[lindex [dict get $nearest $first,$b] 1] + [lindex [dict get $nearest $second,$a] 1]}]
                if {$swapped < $now} {
                    dict set joined $first $b
                    dict set joined $second $a
                    incr changed
                }
            }
        }
        if {!$changed} break
    }

    set longest 0
    foreach spare $spares {
        set chain [dict get $joined $spare]
        lassign [dict get $nearest $spare,$chain] flop distance
        set longest [expr {max($longest, $distance)}]

        # The spare takes the net that fed the flop's successor
        set end [link_end [[$flop findITerm QN] getNet]]
        if {$end eq ""} { error "spares: [$flop getName] has no successor in chain $chain" }
        set link [$end getNet]
        [$spare findITerm SI] connect $link
        set output [odb::dbNet_create $block "[$spare getName].scan_qn"]
        [$spare findITerm QN] connect $output
        $end disconnect
        $end connect $output
    }
    if {[dict size $joined] != [llength $spares]} { error "spares: [dict size $joined] of [llength $spares] spare flops have a chain" }
    dict for {chain left} $quota {
        if {$left} { error "spares: chain $chain left $left places" }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "spares: %d spare flops joined chains %s, the farthest %.1f um from its link" \
        [llength $spares] [lsort -integer -unique [dict values $joined]] [expr {$longest / double($dbu)}]]
}

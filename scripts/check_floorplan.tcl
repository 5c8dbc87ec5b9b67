# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
#   openroad -exit scripts/check_floorplan.tcl   (ODB, REPORT, FLOW_DIR, CELL_DIR)

source flow/setup.tcl
source flow/geometry.tcl
source flow/pins.tcl
source flow/stitch.tcl

set odb    $::env(ODB)
set report $::env(REPORT)
read_db $odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc um {value} { return [expr {$value / double($::dbu)}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    set slack 0.002
    return [expr {$ox1 <= $ix1 + $slack && $oy1 <= $iy1 + $slack && $ox2 >= $ix2 - $slack && $oy2 >= $iy2 - $slack}]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}]
}
proc verdict {item passed detail} {
    global failures lines
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { incr failures }
    lappend lines [format "%-4s %-26s %s" $word $item $detail]
}

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set shape [outline $die_y2]
set ratio [expr {$die_x2 / $die_y2}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.005 && [covers [dict get $shape die] [list $die_x1 $die_y1 $die_x2 $die_y2]]}] \
    [format "die %.2f x %.2f um, W/H %.3f" $die_x2 $die_y2 $ratio]

set notch [dict get $shape notch]
set notch_keepout [dict get $shape notch_keepout]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [box_um [$blockage getBBox]] $notch_keepout]} { set placement_blocked 1 }
}
set layers_open {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set closed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_um $box] $notch]} { set closed 1 }
    }
    if {!$closed} { lappend layers_open [$layer getName] }
}
set notch_rows 0
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch_keepout]} { incr notch_rows }
}
verdict notch [expr {$placement_blocked && ![llength $layers_open] && $notch_rows == 0}] \
    [format "%.2f x %.2f um, placement blocked %s, open layers {%s}, rows %d" \
        [expr {[lindex $notch 2] - [lindex $notch 0]}] [expr {[lindex $notch 3] - [lindex $notch 1]}] \
        [expr {$placement_blocked ? "yes" : "no"}] [join $layers_open] $notch_rows]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_master {}
set bad_orient {}
set bad_status {}
set bad_grid {}
set outside {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    if {[[$inst getMaster] getName] ne $macro_master} { lappend bad_master $name }
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "$name [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad_status "$name [$inst getPlacementStatus]" }
    lassign [$inst getLocation] x y
    if {$y % [expr {round(0.048 * $dbu)}] != 0} { lappend bad_grid $name }
    if {![covers [dict get $shape core] $box] || [overlaps $box $notch_keepout]} { lappend outside $name }
}
verdict macro_count [expr {[llength $macros] == 12 && ![llength $bad_master]}] "[llength $macros] macros, other masters {$bad_master}"
verdict macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "R0 and MY only"}]
verdict macro_fixed [expr {![llength $bad_status]}] [expr {[llength $bad_status] ? [join $bad_status ", "] : "every macro fixed"}]
verdict macro_track [expr {![llength $bad_grid]}] [expr {[llength $bad_grid] ? "off the M4 pin tracks: $bad_grid" : "pins on M4 tracks"}]
verdict macro_inside [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the west arm: $outside" : "inside the west arm"}]

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} { lappend overlapping "[$a getName]/[$b getName]" }
    }
}
verdict macro_overlap [expr {![llength $overlapping]}] [expr {[llength $overlapping] ? $overlapping : "none"}]

# Pin edge (west in R0, east in MY) faces a channel; the back abuts the next
# pair or faces the core edge.
set channel_faults {}
set narrowest 1e9
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set facing [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
        if {$oy2 <= $y1 || $oy1 >= $y2} continue
        if {$facing eq "west" && $ox2 <= $x1 + 0.001} { set gap [expr {min($gap, $x1 - $ox2)}] }
        if {$facing eq "east" && $ox1 >= $x2 - 0.001} { set gap [expr {min($gap, $ox1 - $x2)}] }
    }
    if {$gap < 1e9} { set narrowest [expr {min($narrowest, $gap)}] }
    if {$gap < $channel_um - 0.001} { lappend channel_faults [format "%s %.2f um" [$inst getName] $gap] }
}
verdict macro_channels [expr {![llength $channel_faults]}] \
    [expr {[llength $channel_faults] ? [join $channel_faults ", "] : [format "narrowest pin channel %.2f um" $narrowest]}]

# Column order west to east: line window and pyramid lines, then the
# full-resolution sums, then the coarse sums.
set order {}
foreach inst $macros { lappend order [list [lindex [box_um [$inst getBBox]] 0] [$inst getName]] }
set groups {}
foreach entry [lsort -real -index 0 $order] {
    set name [lindex $entry 1]
    if {[regexp {^u_(upv|pyr)\.u_line_ram} $name]} {
        lappend groups lines
    } elseif {[string match u_bsum.u_full_ram* $name]} {
        lappend groups full
    } elseif {[string match u_bsum.u_coarse_ram* $name]} {
        lappend groups coarse
    } else {
        lappend groups $name
    }
}
set expected {lines lines lines lines full full full full coarse coarse coarse coarse}
set runs {}
foreach group $groups {
    if {[llength $runs] && [lindex $runs end 0] eq $group} {
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
        lappend runs [list $group 1]
    }
}
verdict macro_groups [expr {$groups eq $expected}] \
    "west to east: [join [lmap run $runs { format "%s x%d" {*}$run }] ", "]"

# ----------------------------------------------------------------------------
# Keep-outs and utilisation
# ----------------------------------------------------------------------------
set keepouts {}
set uncovered {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo_um}] [expr {$y1 - $macro_halo_um}] [expr {$x2 + $macro_halo_um}] [expr {$y2 + $macro_halo_um}]]
    lappend keepouts $halo
    set clipped [list [expr {max([lindex $halo 0], [lindex [dict get $shape core] 0])}] [lindex $halo 1] \
                      [lindex $halo 2] [expr {min([lindex $halo 3], [lindex [dict get $shape core] 3])}]]
    set pieces {}
    foreach blockage [$block getBlockages] { lappend pieces [box_um [$blockage getBBox]] }
    if {abs([union_area $pieces $clipped] - [box_area $clipped]) > 0.01} { lappend uncovered [$inst getName] }
}
set intruders 0
set rows_in_halo 0
foreach row [$block getRows] {
    foreach halo $keepouts { if {[overlaps [box_um [$row getBBox]] $halo]} { incr rows_in_halo; break } }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [box_um [$inst getBBox]]
    if {[$inst isPlaced]} {
        foreach halo [concat $keepouts [list $notch_keepout]] { if {[overlaps $box $halo]} { incr intruders; break } }
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
verdict keepouts [expr {![llength $uncovered] && $intruders == 0 && $rows_in_halo == 0}] \
    [format "halo %.1f um, uncovered {%s}, cells inside %d, rows inside %d" $macro_halo_um $uncovered $intruders $rows_in_halo]

# The target holds the cells of the scan netlist, as the floorplan stage
# recorded them, against the free area of this outline. The area with repair
# buffers is given as well.
set free [free_area $shape $keepouts]
set property [odb::dbDoubleProperty_find $block starting_cell_area_um2]
if {$property eq "NULL"} {
    verdict utilisation 0 "the database records no starting cell area"
} else {
    set start [$property getValue]
    set used [expr {$start / $free}]
    verdict utilisation [expr {abs($used - $utilisation) <= $utilisation_tol}] \
        [format "%.1f%% of %.0f um2 free (target %.0f%%, tolerance %.0f points), starting cells %.0f um2" \
            [expr {100 * $used}] $free [expr {100 * $utilisation}] [expr {100 * $utilisation_tol}] $start]
}
lappend lines [format "%-4s %-26s %.1f%% with the %.0f um2 of cells now placed" INFO utilisation_now \
    [expr {100 * $cell_area / $free}] $cell_area]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set arm [lindex $notch 0]
set width $die_x2
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    foreach pin $pins {
        incr pin_count
        lassign [box_um [$pin getBBox]] x1 y1 x2 y2
        set edge other
        if {$x1 <= $die_x1 + 0.001} { set edge west }
        if {$y1 <= $die_y1 + 0.001} { set edge south }
        set x [expr {($x1 + $x2) / 2}]
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > 7} { lappend misplaced "$name on [$layer getName]" }
        if {[string match src_t* $name] || [string match rec_t* $name]} {
            if {$edge ne "west"} { lappend misplaced "$name $edge" }
        } elseif {$edge ne "south"} {
            lappend misplaced "$name $edge"
        } elseif {[string match apb_* $name] && $x >= $arm} {
            lappend misplaced "$name east of the west arm"
        } elseif {[string match score_t* $name] && $x < $arm} {
            lappend misplaced "$name west of the south-east arm"
        } elseif {$name eq "core_clk" && abs($x - $clock_pin_x * $width) > 0.02 * $width} {
            lappend misplaced [format "core_clk at %.2f W" [expr {$x / $width}]]
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$pin_count pins on their edges, none north or on the notch"}]

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------
set top_signal [lindex $signal_layers end]
set top_clock [lindex $clock_layers end]
set level_signal [[[$db getTech] findLayer $top_signal] getRoutingLevel]
set level_clock [[[$db getTech] findLayer $top_clock] getRoutingLevel]
verdict routing_layers [expr {$level_signal <= 7 && $level_clock <= 7 && [lindex $signal_layers 0] eq "M2"}] \
    "signals $signal_layers, clocks $clock_layers"

set supply_faults {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend supply_faults "no net $name"; continue }
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {[lsort -unique $layers] ne "M9"} { lappend supply_faults "$name pins on {[lsort -unique $layers]}" }
}
# Every macro's M4 supply pins need V4 cuts up to the M5 straps.
set macro_vias {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            set point [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            foreach inst $macros {
                if {[covers [box_um [$inst getBBox]] $point]} { dict incr macro_vias "[$inst getName] $name" }
            }
        }
    }
}
foreach inst $macros {
    foreach name {VDD VSS} {
        if {![dict exists $macro_vias "[$inst getName] $name"]} { lappend supply_faults "[$inst getName] $name not reached" }
    }
}

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr open_supply }
    }
}
if {$open_supply} { lappend supply_faults "$open_supply supply pins off their net" }
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} { lappend supply_faults "$name: $message" }
}
verdict supplies [expr {![llength $supply_faults]}] [expr {[llength $supply_faults] ? [join $supply_faults ", "] : "VDD and VSS pins on M9, every supply pin connected, macros reached, grids in one piece"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domains [$inst getName] [clock_root [$inst findITerm CLK]]
        dict set flops [$inst getName] 0
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
# Repair may have put buffers or inverters on any link, so each link is
# followed through them.
proc link_ends {net} {
    set sinks {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $inst
            }
        }
    }
    return [list $sinks $ports]
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set wanted [expr {$chain == $scan_apb_chain ? "apb_clk" : "core_clk"}]
    set port_in [format {scan_in[%d]} $chain]
    set port_out [format {scan_out[%d]} $chain]
    set bterm [$block findBTerm $port_in]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        lassign [link_ends $net] sinks ports
        set reached [expr {$port_out in $ports}]
        if {[llength $sinks] != 1} {
            if {[llength $sinks] > 1} { lappend chain_faults "chain $chain forks after [expr {$last eq "" ? $port_in : [$last getName]}]" }
            break
        }
        set next [lindex $sinks 0]
        set name [$next getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} { lappend chain_faults "chain $chain loops at $name"; break }
        dict set flops $name 1
        if {[dict get $domains $name] ne $wanted} { lappend chain_faults "chain $chain holds $name on [dict get $domains $name]" }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$last eq "" || !$reached} {
        lappend chain_faults "chain $chain does not reach $port_out"
    } elseif {[first_stage $last $wanted $domains]} {
        lappend chain_faults "chain $chain ends on the synchroniser stage [$last getName]"
    }
    lappend lengths $length
}
set missed 0
dict for {name seen} $flops { if {!$seen} { incr missed } }
set core_lengths [lreplace $lengths $scan_apb_chain $scan_apb_chain]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$missed} { lappend chain_faults "$missed scan flops in no chain" }
if {$plain} { lappend chain_faults "$plain flops without scan" }
if {$spread > 1} { lappend chain_faults "core chains differ by $spread flops" }
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] : "$scan_chains chains of {$lengths} flops"}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report w]
puts $handle "# [file tail $report] : floorplan and scan check of $odb, from scripts/check_floorplan.tcl"
foreach line $lines { puts $handle $line }
puts $handle [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
close $handle
foreach line $lines { puts $line }
if {$failures} {
    puts "check_floorplan: FAIL, $failures items (report $report)"
    exit 1
}
puts "check_floorplan: PASS (report $report)"

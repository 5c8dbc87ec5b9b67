# ============================================================================
# check_ndr_spacing.tcl : new ECO wires against held rule spacing
# ============================================================================
#
#   ODB=final.odb NETS=nets.txt openroad -no_init -exit scripts/check_ndr_spacing.tcl
#
# NETS lists the nets that the ECO rerouted, one odb name a line. Every
# shape of those nets is measured against every ruled shape (not tapered)
# of the other nets that carry a non-default rule, on the same layer, and a
# shape closer than that rule's spacing is a miss.

source [file dirname [info script]]/../flow/eco_splice.tcl

foreach name {ODB NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "ndr_spacing: $name is not set" }
    if {![file exists $::env($name)]} { error "ndr_spacing: $name $::env($name) does not exist" }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set names [eco_read_names $::env(NETS)]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ndr_spacing: net $name of $::env(NETS) is not in $::env(ODB)" }
    set listed($name) 1
}

# Returns the metal boxes of one decoded shape: LAYER X1 Y1 X2 Y2 each
proc shape_boxes {shape} {
    if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        return [eco_via_boxes $via $x $y]
    }
    return [list [lrange $shape 1 5]]
}

# ----------------------------------------------------------------------------
# Ruled shapes of held nets
# ----------------------------------------------------------------------------
# Shapes are binned on a 2 um grid per layer. A tapered path keeps the
# default rule, as the router drew it.
set bin 2000
set rule_nets 0
set held_nets 0
set ruled_shapes 0
set tapered_shapes 0
set reach 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL"} continue
    incr rule_nets
    if {[info exists listed([$net getName])] || [$net getWire] eq "NULL"} continue
    incr held_nets
    foreach shape [eco_wire_shapes [$net getWire]] {
        if {![lindex $shape end]} {
            incr tapered_shapes
            continue
        }
        foreach box [shape_boxes $shape] {
            lassign $box layer x1 y1 x2 y2
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set spacing [$layer_rule getSpacing]
            set reach [expr {max($reach, $spacing)}]
            set item [list [$net getName] [$rule getName] $spacing $x1 $y1 $x2 $y2]
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                    lappend held([$layer getName],$i,$j) $item
                }
            }
            incr ruled_shapes
        }
    }
}
if {$rule_nets == 0} { error "ndr_spacing: no net in $::env(ODB) has a non-default rule, so nothing can be measured" }

# ----------------------------------------------------------------------------
# New wires
# ----------------------------------------------------------------------------
set new_shapes 0
set misses {}
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "ndr_spacing: listed net $name has no wire"
        }
        continue
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
        foreach box [shape_boxes $shape] {
            lassign $box layer x1 y1 x2 y2
            incr new_shapes
            set seen {}
            for {set i [expr {($x1 - $reach) / $bin}]} {$i <= ($x2 + $reach) / $bin} {incr i} {
                for {set j [expr {($y1 - $reach) / $bin}]} {$j <= ($y2 + $reach) / $bin} {incr j} {
                    if {![info exists held([$layer getName],$i,$j)]} continue
                    foreach item $held([$layer getName],$i,$j) {
                        if {[dict exists $seen $item]} continue
                        dict set seen $item 1
                        lassign $item held_name rule_name spacing hx1 hy1 hx2 hy2
                        set gap_x [expr {max(0, $hx1 - $x2, $x1 - $hx2)}]
                        set gap_y [expr {max(0, $hy1 - $y2, $y1 - $hy2)}]
                        set distance [expr {hypot($gap_x, $gap_y)}]
                        if {$distance >= $spacing} continue
                        set mid_x [expr {(max($x1, $hx1) + min($x2, $hx2)) / 2.0 / $unit}]
                        set mid_y [expr {(max($y1, $hy1) + min($y2, $hy2)) / 2.0 / $unit}]
                        lappend misses [format "%-4s %-24s %-28s at %9.3f %9.3f um  %5.1f nm, %s needs %d" \
                            [$layer getName] $name $held_name $mid_x $mid_y \
                            [expr {$distance * 1000.0 / $unit}] $rule_name [expr {$spacing * 1000 / $unit}]]
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "ndr_spacing: %d rerouted nets, %d shapes of new wiring" [llength $names] $new_shapes]
puts [format "ndr_spacing: %d nets with a non-default rule, %d held, %d ruled shapes measured, %d tapered shapes at the default rule" \
    $rule_nets $held_nets $ruled_shapes $tapered_shapes]
if {[llength $names] > 0 && $held_nets == 0} {
    puts "ndr_spacing: every net with a non-default rule was rerouted, so the router applied its rule"
}
foreach miss $misses { puts "  MISS $miss" }
if {[llength $misses] > 0} {
    puts "ndr_spacing: FAIL [llength $misses] shapes closer than their rule's spacing"
    exit 1
}
puts "ndr_spacing: PASS"

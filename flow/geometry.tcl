# ============================================================================
# geometry.tcl : outline, macro columns and keep-out arithmetic
# ============================================================================
# Shared by the floorplan stage and the floorplan check, so both derive the
# same outline from the same settings. Lengths in um.

proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

proc snap_down {value grid} {
    return [expr {$grid * floor($value / $grid + 1e-9)}]
}

# Area of the union of rectangles {x1 y1 x2 y2}, clipped to a box.
proc union_area {rects box} {
    lassign $box bx1 by1 bx2 by2
    set clipped {}
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        set x2 [expr {min($x2, $bx2)}]
        set y2 [expr {min($y2, $by2)}]
        if {$x2 <= $x1 || $y2 <= $y1} continue
        lappend clipped [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $clipped {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is a W x H box with W = 2H. The northeast notch (notch_width W by
# notch_height H) belongs to the neighbouring partition. The core is inset by
# core_margin_um from the die and from the notch, and ends on the row grid.
proc outline {height} {
    global aspect_ratio notch_width notch_height core_margin_um
    set site 0.054
    set row 0.27
    set width [snap_up [expr {$aspect_ratio * $height}] $site]
    set margin $core_margin_um
    set core_x2 [expr {$margin + [snap_down [expr {$width - 2 * $margin}] $site]}]
    set core_y2 [expr {$margin + [snap_down [expr {$height - 2 * $margin}] $row]}]
    set notch_x [snap_down [expr {(1.0 - $notch_width) * $width}] [expr {10 * $site}]]
    set notch_y [snap_down [expr {(1.0 - $notch_height) * $height}] [expr {2 * $row}]]
    dict set shape die   [list 0.0 0.0 $width $height]
    dict set shape core  [list $margin $margin $core_x2 $core_y2]
    dict set shape notch [list $notch_x $notch_y $width $height]
    dict set shape notch_keepout [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $width $height]
    return $shape
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
# Six columns of two stacked macros stand against the north edge of the core,
# as three facing pairs: the western column of each pair is mirrored (MY) so
# that its pins, on the left edge in R0, face the channel. Backs of
# neighbouring pairs abut. Returns {column x orientation} and the y of each
# row of macros, top row first.
proc macro_columns {shape macro_width macro_height} {
    global macro_halo_um channel_um macro_grid_um stack_gap_um
    set site 0.054
    lassign [dict get $shape core] cx1 cy1 cx2 cy2
    set x [snap_up [expr {$cx1 + $macro_halo_um}] $site]
    set columns {}
    for {set column 0} {$column < 6} {incr column} {
        set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
        lappend columns [list $column $x $orientation]
        set gap [expr {$column % 2 == 0 ? $channel_um : 0.0}]
        set x [snap_up [expr {$x + $macro_width + $gap}] $site]
    }
    set top [snap_down [expr {$cy2 - $macro_height}] $macro_grid_um]
    set bottom [snap_down [expr {$top - $macro_height - $stack_gap_um}] $macro_grid_um]
    return [list $columns [list $top $bottom]]
}

proc macro_keepouts {columns rows macro_width macro_height} {
    global macro_halo_um
    set rects {}
    foreach entry $columns {
        lassign $entry column x orientation
        foreach y $rows {
            lappend rects [list [expr {$x - $macro_halo_um}] [expr {$y - $macro_halo_um}] \
                               [expr {$x + $macro_width + $macro_halo_um}] [expr {$y + $macro_height + $macro_halo_um}]]
        }
    }
    return $rects
}

# Placeable core area: the core box less the notch and its margin.
proc free_area {shape keepouts} {
    set core [dict get $shape core]
    set blocked [concat [list [dict get $shape notch_keepout]] $keepouts]
    return [expr {[box_area $core] - [union_area $blocked $core]}]
}

# ============================================================================
# floorplan.tcl : L outline, macros, keep-outs, pins and taps
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/geometry.tcl
source [file dirname [info script]]/pins.tcl

read_db $flow_dir/scan.odb
apply_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Cell area and macros
# ----------------------------------------------------------------------------
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $macros] != 12} { error "floorplan: [llength $macros] instances of $macro_master, 12 expected" }
set macro_view [$db findMaster $macro_master]
set macro_width  [expr {[$macro_view getWidth] / double($dbu)}]
set macro_height [expr {[$macro_view getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline from the utilisation rule
# ----------------------------------------------------------------------------
# The free area is the L core less the union of the macros and their halos.
# The smallest height on the macro grid that keeps the cells within the
# target utilisation of it is taken, unless the outline is frozen.
if {$die_height_um ne ""} {
    set height $die_height_um
} else {
    set height [expr {34.83 + $macro_grid_um * 20}]
    while 1 {
        set shape [outline $height]
        lassign [macro_columns $shape $macro_width $macro_height] columns rows
        set free [free_area $shape [macro_keepouts $columns $rows $macro_width $macro_height]]
        if {$cell_area <= $utilisation * $free} break
        set height [expr {$height + $macro_grid_um}]
    }
}
set shape [outline $height]
lassign [macro_columns $shape $macro_width $macro_height] columns rows
set keepouts [macro_keepouts $columns $rows $macro_width $macro_height]
set free [free_area $shape $keepouts]
set keepout_area [union_area $keepouts [dict get $shape core]]

lassign [dict get $shape die] die_x1 die_y1 die_x2 die_y2
lassign [dict get $shape core] core_x1 core_y1 core_x2 core_y2
lassign [dict get $shape notch] notch_x1 notch_y1 notch_x2 notch_y2
set last_column [lindex $columns end]
set arm_east [expr {[lindex $last_column 1] + $macro_width + $macro_halo_um}]
if {$arm_east > $notch_x1 - $core_margin_um} {
    error "floorplan: the macro columns end at x = $arm_east um, east of the west arm"
}

initialize_floorplan -site $site_name \
    -die_area  [list $die_x1 $die_y1 $die_x2 $die_y2] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# Rows are shortened west of the notch, and the notch itself is closed by a
# placement blockage and by routing obstructions on every metal layer.
lassign [dict get $shape notch_keepout] keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $keep_y1] || [$box xMax] <= [dbu $keep_x1]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {([dbu $keep_x1] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    }
}

odb::dbBlockage_create $block [dbu $keep_x1] [dbu $keep_y1] [dbu $keep_x2] [dbu $keep_y2]
set tech [$db getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [dbu $notch_x1] [dbu $notch_y1] [dbu $notch_x2] [dbu $notch_y2]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Columns west to east: line window, pyramid lines, two columns of
# full-resolution sums, two of coarse sums. The first name of a column stands
# in the top row.
set column_patterns {
    {u_upv.u_line_ram_*}
    {u_pyr.u_line_ram_*}
    {u_bsum.u_full_ram_0.* u_bsum.u_full_ram_1.*}
    {u_bsum.u_full_ram_2.* u_bsum.u_full_ram_3.*}
    {u_bsum.u_coarse_ram_0.* u_bsum.u_coarse_ram_1.*}
    {u_bsum.u_coarse_ram_2.* u_bsum.u_coarse_ram_3.*}
}
set placed {}
foreach entry $columns patterns $column_patterns {
    lassign $entry column x orientation
    set members {}
    foreach inst $macros {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend members [$inst getName] }
        }
    }
    set members [lsort -dictionary $members]
    if {[llength $members] != 2} { error "floorplan: column $column ($patterns) holds [llength $members] macros" }
    foreach name $members y $rows {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        lappend placed $name
    }
}
if {[llength [lsort -unique $placed]] != 12} { error "floorplan: a macro matches two columns" }

foreach rect $keepouts {
    lassign $rect x1 y1 x2 y2
    odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set west_top [expr {[lindex $rows 1] - $macro_halo_um}]
place_block_pins $shape $west_top

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------
set handle [open $flow_dir/floorplan.rpt w]
puts $handle "# floorplan.rpt : outline of $design_name, from flow/floorplan.tcl"
puts $handle [format "%-32s %10.2f x %.2f" "die (um)" $die_x2 $die_y2]
puts $handle [format "%-32s %10.2f x %.2f" "notch (um)" [expr {$notch_x2 - $notch_x1}] [expr {$notch_y2 - $notch_y1}]]
puts $handle [format "%-32s %10.1f" "core box (um2)" [box_area [dict get $shape core]]]
puts $handle [format "%-32s %10.1f" "notch and margin (um2)" [union_area [list [dict get $shape notch_keepout]] [dict get $shape core]]]
puts $handle [format "%-32s %10.1f" "macro keep-out union (um2)" $keepout_area]
puts $handle [format "%-32s %10.1f" "free area (um2)" $free]
puts $handle [format "%-32s %10.1f" "cell area (um2)" $cell_area]
puts $handle [format "%-32s %10.1f" "utilisation (%)" [expr {100.0 * $cell_area / $free}]]
close $handle
puts [format "floorplan: die %.2f x %.2f um, utilisation %.1f%% of %.0f um2" $die_x2 $die_y2 [expr {100.0 * $cell_area / $free}] $free]

# The check of the placed design compares this starting area, before any
# repair buffer, with the free area of the outline.
odb::dbDoubleProperty_create $block starting_cell_area_um2 $cell_area

write_db $flow_dir/floorplan.odb

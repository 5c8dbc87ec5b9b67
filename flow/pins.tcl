# ============================================================================
# pins.tcl : pin edges and pin placement
# ============================================================================
# Stream inputs sit on the west edge below the macros. The south edge holds
# APB under the west arm, core_clk near the centroid of the L, the test and
# reset pins beside it, and the score port under the south-east arm. No pin
# stands on the north edge or on the notch.

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return [lsort -dictionary $names]
}

# Returns {group edge from to patterns} in um along the edge.
proc pin_groups {shape west_top} {
    global core_margin_um
    lassign [dict get $shape die] x1 y1 width height
    set arm [lindex [dict get $shape notch] 0]
    set margin [expr {2 * $core_margin_um}]
    return [list \
        stream  left   $margin $west_top {src_t* rec_t*} \
        apb     bottom [expr {0.05 * $width}] [expr {0.38 * $width}] {apb_*} \
        test    bottom [expr {0.38 * $width}] [expr {0.58 * $width}] {core_rst_n scan_* test_mode} \
        score   bottom [expr {$arm + $margin}] [expr {$width - $margin}] {score_t*}]
}

proc place_block_pins {shape west_top} {
    global pin_layer_we pin_layer_ns clock_pin_x
    set block [ord::get_db_block]
    lassign [dict get $shape die] x1 y1 width height

    # core_clk is fixed below the centroid of the L. The location is the
    # pin's centre, so it stands half its length above the edge.
    set clock_x [expr {0.012 + 0.048 * round(($clock_pin_x * $width - 0.012) / 0.048)}]
    set clock_length 0.288
    place_pin -pin_name core_clk -layer $pin_layer_ns -location [list $clock_x [expr {$clock_length / 2}]] \
        -pin_size [list 0.024 $clock_length]

    # The pin placer takes patterns, and misreads a list of bus bit names.
    foreach {group edge from to patterns} [pin_groups $shape $west_top] {
        port_names $block $patterns
        set_io_pin_constraint -pin_names $patterns -region [format "%s:%.3f-%.3f" $edge $from $to]
    }
    place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -corner_avoidance 2 -min_distance 0.096
}

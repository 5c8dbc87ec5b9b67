# ============================================================================
# cts.tcl : clock trees, SRAM clock pins, setup and hold repair
# ============================================================================

source [file dirname [info script]]/settings.tcl
set flow_corners $cts_corners
source [file dirname [info script]]/setup.tcl

read_db $flow_dir/place.odb
apply_dont_use
load_parasitics
load_constraints flow
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops that they talk to. Their pins are taken off here and
# hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {wclk rclk} {
        set pin [$inst findITerm $name]
        if {[[$pin getNet] getName] ne "core_clk"} {
            error "cts: [$inst getName]/$name is not on core_clk"
        }
        $pin disconnect
        lappend sram_pins $pin
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM branch on the register tree
# ----------------------------------------------------------------------------
# The macro columns hold no flops, so no tree buffer stands near an SRAM.
# The SRAMs get a branch of their own: a buffer beside each SRAM's clock
# pins (50 fF), all fed by one driver at their centre, which taps the
# register tree sram_tap_levels above its leaves. The branch then has the
# leaves' depth and the SRAMs are clocked with the flops. The walk follows
# tree buffers only, so no SRAM lands behind a scale's clock gate.
proc tree_levels {root} {
    set levels [dict create [$root getName] 0]
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set level [dict get $levels [$net getName]]
        set flops 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$sink getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    dict set levels [[$output getNet] getName] [expr {$level + 1}]
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops > 0} { lappend leaves $net }
    }
    return [list $levels $leaves]
}

proc add_clock_buffer {name input x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

lassign [tree_levels [$block findNet core_clk]] levels leaves
set leaf_level 0
foreach leaf $leaves { set leaf_level [expr {max($leaf_level, [dict get $levels [$leaf getName]])}] }
puts "cts: [llength $leaves] ungated core_clk leaves, $leaf_level levels"

# SRAM clock pins and their centre
set buffer_master [[ord::get_db] findMaster $clock_root]
set srams {}
set centre_x 0.0
set centre_y 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [[$inst findITerm rclk] getAvgXY] found px py
    lappend srams [list $inst $px $py]
    set centre_x [expr {$centre_x + $px}]
    set centre_y [expr {$centre_y + $py}]
}
set centre_x [expr {$centre_x / [llength $srams]}]
set centre_y [expr {$centre_y / [llength $srams]}]

# Tap: the tree buffer nearest the centre at the tap level
set tap_level [expr {$leaf_level - $sram_tap_levels}]
set tap ""
set tap_distance 1e18
dict for {name level} $levels {
    if {$level != $tap_level} continue
    foreach sink [[$block findNet $name] getITerms] {
        if {![$sink isInputSignal] || ![string match BUF* [[[$sink getInst] getMaster] getName]]} continue
        lassign [$sink getAvgXY] found tx ty
        set distance [expr {abs($tx - $centre_x) + abs($ty - $centre_y)}]
        if {$distance < $tap_distance} {
            set tap [$sink getNet]
            set tap_distance $distance
        }
    }
}
if {$tap eq ""} { error "cts: no tree buffer at level $tap_level" }
puts [format "cts: SRAM branch on %s (level %d), %.1f um from its centre" \
    [$tap getName] $tap_level [expr {$tap_distance / double($dbu)}]]

set branch [add_clock_buffer clkbuf_sram_branch $tap $centre_x $centre_y]
foreach entry $srams {
    lassign $entry inst px py
    set name "clkbuf_sram_[string map {. _} [$inst getName]]"
    set net [add_clock_buffer $name $branch [expr {$px - [$buffer_master getWidth] - 2 * $dbu}] $py]
    [$inst findITerm wclk] connect $net
    [$inst findITerm rclk] connect $net
}

# Clock pins of the registers whose names match PATTERNS, each checked to
# hang on a tree buffer. Names are matched without the netlist's escapes
# before brackets.
proc matching_clock_pins {patterns} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        set clock_pin [$inst findITerm CLK]
        set leaf_driver [[$clock_pin getNet] getFirstOutput]
        if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            error "cts: $name is not clocked by a tree buffer"
        }
        lappend pins $clock_pin
    }
    if {![llength $pins]} { error "cts: no register matches $patterns" }
    return $pins
}

# Hangs each group of clock pins on a buffer of its own at their centre, fed
# by the net that names the group. Returns {pins buffers}.
proc hang_on_own_buffers {prefix groups} {
    global block
    set count 0
    set index 0
    dict for {source pins} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [$pin getAvgXY] found px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
        }
        set net [add_clock_buffer ${prefix}_[incr index] [$block findNet $source] \
            [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        incr count [llength $pins]
    }
    return [list $count $index]
}

# ----------------------------------------------------------------------------
# Evaluator result registers one buffer early
# ----------------------------------------------------------------------------
# The evaluator's result registers steer all 1,000 accumulators of the pool,
# which spread over eight subtrees of the register tree. Such a path shares
# only the top of the tree, so derates on the rest put its capture some 50 ps
# ahead of its launch at sign-off. These registers get a buffer of their own
# beside them, fed from two levels above their leaf, which clocks them about
# one buffer earlier. Hung on the net that feeds their leaf instead, two of
# them saw a 68 ps clock slew at TT through that net's long wire (limit
# 60 ps). Their own inputs have over 250 ps of setup slack, and hold repair
# below covers their short paths.
set early_pins [dict create]
foreach clock_pin [matching_clock_pins $early_clock_registers] {
    set leaf_driver [[$clock_pin getNet] getFirstOutput]
    set feed_driver [[[[$leaf_driver getInst] findITerm A] getNet] getFirstOutput]
    if {$feed_driver eq "NULL" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
        error "cts: the leaf of [[$clock_pin getInst] getName] is not fed by a tree buffer"
    }
    dict lappend early_pins [[[[$feed_driver getInst] findITerm A] getNet] getName] $clock_pin
}
lassign [hang_on_own_buffers clkbuf_early $early_pins] early_count early_index
puts "cts: $early_count evaluator result registers on $early_index early buffers"

# ----------------------------------------------------------------------------
# Weight factor and score storage one buffer late
# ----------------------------------------------------------------------------
# The pool's shared divider ends in a 45-bit sum of four partial products,
# which feeds the weight factor through its step multiplexer. That path is
# SLVT from end to end and missed setup by 15.7 ps at sign-off in run
# closure, while the paths out of the weight factor into the weight
# multiplier had 50.4 ps and the paths into the partial products 20.5 ps
# (extracted, SS). The region score's 40-bit sum of the weight products
# runs on into the score FIFO's storage, some 100 um away at the score
# port, and missed by 27.8 ps at global route in run flush, SLVT from end
# to end, while the paths out of the storage had 373 ps. These registers
# are hung on a buffer of their own below their leaf, which clocks them one
# buffer later. Hold repair below covers the paths into them.
set late_pins [dict create]
foreach clock_pin [matching_clock_pins $late_clock_registers] {
    dict lappend late_pins [[$clock_pin getNet] getName] $clock_pin
}
lassign [hang_on_own_buffers clkbuf_late $late_pins] late_count late_index
puts "cts: $late_count weight factor and score storage registers moved below $late_index late buffers"

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which is
# known only now, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
load_constraints flow
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branch tap by arrival
# ----------------------------------------------------------------------------
# The tap above is found by level and place, and the branch's own two
# stages carry the load of twelve macros. Where the tree's shape puts the
# tap far from the SRAMs, their clocks come late: 298 ps against capture
# registers at 263 ps in the first run of this tap, which cost the SRAM reads
# 36 ps at global route. While the latest SRAM clock arrives later than
# sram_lead_ps before the mean register arrival (SS, late), the branch
# moves one tree buffer up.
set sram_target [expr {[mean_clock_arrival core_clk SS] - $sram_lead_ps}]
proc latest_sram_clock {} {
    global srams
    set latest 0.0
    foreach entry $srams {
        set pin [get_pins "[[lindex $entry 0] getName]/rclk"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
# A move that makes them later (the branch then takes the slow edge of the
# port itself) is undone, and the walk stops there.
set branch_input [[$block findInst clkbuf_sram_branch] findITerm A]
set tap_moves 0
set sram_latest [latest_sram_clock]
while {$sram_latest > $sram_target} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
    $branch_input disconnect
    $branch_input connect $parent
    estimate_parasitics -placement
    set moved [latest_sram_clock]
    puts [format "cts: SRAM clocks at %.1f ps on %s, %.1f ps on %s, target %.1f ps" \
        $sram_latest [$tap getName] $moved [$parent getName] $sram_target]
    if {$moved >= $sram_latest} {
        $branch_input disconnect
        $branch_input connect $tap
        estimate_parasitics -placement
        break
    }
    set tap $parent
    set sram_latest $moved
    incr tap_moves
}
puts [format "cts: SRAM branch on %s after %d moves, latest SRAM clock %.1f ps, target %.1f ps" \
    [$tap getName] $tap_moves $sram_latest $sram_target]
if {$tap_moves > 0} {
    load_constraints flow
    estimate_parasitics -placement
}
report_clock_skew -digits 1
report_clock_min_period
write_db $flow_dir/cts_tree.odb

set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# The HB delay cells are freed for hold alone
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area

# New buffers join the supply nets
global_connect

write_db $flow_dir/cts.odb

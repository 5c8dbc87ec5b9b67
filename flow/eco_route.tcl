# ============================================================================
# eco_route.tcl : routes changed nets, every other net held
# ============================================================================
#
#   ECO_ROUTE_DEF=patched.def ECO_ROUTE_NETS=nets.txt ECO_ROUTE_DIR=out \
#       openroad -no_init -exit flow/eco_route.tcl
#
# ECO_ROUTE_DEF is the patched design: cells placed, every net that keeps
# its wires routed. ECO_ROUTE_NETS lists the nets to route, one odb name a
# line. Their wires, if any, are dropped. The session writes into
# ECO_ROUTE_DIR the router's own DEF (routed.def), the patched DEF with the
# listed nets' new wiring spliced in (spliced.def), the router's markers
# (drc.rpt) and route.rpt, and exits with an error on any router violation.
# FLOW_THREADS sets the thread count. The caller reads spliced.def (for
# example with eco_copy_routes of flow/eco_splice.tcl) and compares the
# held nets (tclsh flow/eco_splice.tcl compare).

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_splice.tcl

set def_in   $::env(ECO_ROUTE_DEF)
set net_file $::env(ECO_ROUTE_NETS)
set out_dir  $::env(ECO_ROUTE_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $route_threads}]

# The router crashes on a database read from the routed .odb, so the
# session is built from DEF.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $def_in
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set names [eco_read_names $net_file]
if {[llength $names] == 0} { error "eco_route: no nets listed in $net_file" }
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: net $name not in $def_in" }
    if {[$net isSpecial]} { error "eco_route: net $name is special" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set changed($name) 1
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every other signal net becomes special, its wire redrawn as special
# shapes of the same geometry, so that the router treats it as fixed and
# neither rips it up nor needs access points on its pins. Wire boxes are
# typed STRIPE, because the router extends a box of type NONE by half its
# width at both ends, which hid corner-spacing misses against held wire
# ends (runs/eco_held.rst section 8).
# The router holds fixed shapes to the LEF's spacing alone, so each ruled
# shape of a held net with a non-default rule gets a routing obstruction
# grown by the rule's extra spacing.
proc rule_obstruction {rule layer x1 y1 x2 y2} {
    global block
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { return 0 }
    set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$margin <= 0} { return 0 }
    odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    return 1
}

proc hold_net {net} {
    global obstructions
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} { return 0 }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [eco_wire_shapes $wire]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y ruled
            odb::dbSBox_create $swire $via $x $y NONE
            set boxes [eco_via_boxes $via $x $y]
        } else {
            lassign $shape kind layer x1 y1 x2 y2 ruled
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            set boxes [list [list $layer $x1 $y1 $x2 $y2]]
        }
        if {$rule eq "NULL" || !$ruled} continue
        foreach box $boxes { incr obstructions [rule_obstruction $rule {*}$box] }
    }
    odb::dbWire_destroy $wire
    return [llength $shapes]
}

set held_nets 0
set held_shapes 0
set obstructions 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} continue
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "eco_route: $held_nets nets held as $held_shapes special shapes, $obstructions rule obstructions, [llength $names] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock milliseconds]
global_route -allow_congestion -verbose
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set violations [detailed_route_num_drvs]

# A net with fewer than two pins needs no wire
set unrouted {}
foreach name $names {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
write_def $out_dir/routed.def

set report [open $out_dir/route.rpt w]
puts $report [format "%-24s %s" "patched DEF" $def_in]
puts $report [format "%-24s %8d" "nets held" $held_nets]
puts $report [format "%-24s %8d" "held shapes" $held_shapes]
puts $report [format "%-24s %8d" "rule obstructions" $obstructions]
puts $report [format "%-24s %8d" "nets routed" [llength $names]]
puts $report [format "%-24s %8d" "nets left unrouted" [llength $unrouted]]
puts $report [format "%-24s %8d" "router violations" $violations]
puts $report [format "%-24s %8.1f" "routing time (s)" $seconds]
close $report

if {$violations > 0} { error "eco_route: $violations router violations ($out_dir/drc.rpt)" }
if {[llength $unrouted] > 0} { error "eco_route: nets left without wires: $unrouted" }

set vias [eco_splice $def_in $out_dir/routed.def $net_file $out_dir/spliced.def]
puts "eco_route: [llength $names] nets routed in $seconds s, 0 violations, $vias vias added, $out_dir/spliced.def"

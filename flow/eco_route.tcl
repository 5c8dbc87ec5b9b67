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
# neither rips it up nor needs access points on its pins. Segment ends
# follow the odb wire rules: an explicit extension, else half the width.
# Nets with a non-default rule keep their width but not their wider
# spacing, which the router does not apply to special shapes.
proc segment_box {layer half ruled prev_x prev_y prev_ext x y ext} {
    set wrong_half $half
    if {!$ruled && ([$layer getDirection] eq "VERTICAL" && $x != $prev_x || \
                    [$layer getDirection] eq "HORIZONTAL" && $y != $prev_y)} {
        set wrong_half [expr {[$layer getWrongWayWidth] / 2}]
    }
    if {$prev_ext eq ""} { set prev_ext $half }
    if {$ext eq ""} { set ext $half }
    if {$x == $prev_x && $y == $prev_y} {
        return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    if {$x == $prev_x} {
        if {$y > $prev_y} {
            return [list [expr {$x - $wrong_half}] [expr {$prev_y - $prev_ext}] [expr {$x + $wrong_half}] [expr {$y + $ext}]]
        }
        return [list [expr {$x - $wrong_half}] [expr {$y - $ext}] [expr {$x + $wrong_half}] [expr {$prev_y + $prev_ext}]]
    }
    if {$y != $prev_y} { error "eco_route: diagonal segment ($prev_x $prev_y) ($x $y)" }
    if {$x > $prev_x} {
        return [list [expr {$prev_x - $prev_ext}] [expr {$y - $wrong_half}] [expr {$x + $ext}] [expr {$y + $wrong_half}]]
    }
    return [list [expr {$x - $ext}] [expr {$y - $wrong_half}] [expr {$prev_x + $prev_ext}] [expr {$y + $wrong_half}]]
}

proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set rects [eco_wire_rects $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes 0
    set layer NULL
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set ext ""
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set ruled 0
                set points 0
            } \
            $odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
                set ruled 1
            } \
            $odb::dbWireDecoder_POINT_EXT - \
            $odb::dbWireDecoder_POINT {
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                }
                if {[incr points] > 1} {
                    # A repeated point with an extension only sets the
                    # extension, and one after an extension cancels it.
                    if {$x == $prev_x && $y == $prev_y && ($ext ne "" || $prev_ext ne "")} {
                        set prev_ext $ext
                        continue
                    }
                    odb::dbSBox_create $swire $layer \
                        {*}[segment_box $layer $half $ruled $prev_x $prev_y $prev_ext $x $y $ext] NONE
                    incr shapes
                }
                set prev_x $x
                set prev_y $y
                set prev_ext $ext
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via $prev_x $prev_y NONE
                incr shapes
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                if {!$ruled} { set half [expr {[$layer getWidth] / 2}] }
                set prev_ext ""
            } \
            $odb::dbWireDecoder_RECT {
                lassign [lindex $rects 0] x1 y1 x2 y2
                set rects [lrange $rects 1 end]
                odb::dbSBox_create $swire $layer [expr {$prev_x + $x1}] [expr {$prev_y + $y1}] \
                    [expr {$prev_x + $x2}] [expr {$prev_y + $y2}] NONE
                incr shapes
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {
            } \
            default {
                error "eco_route: net [$net getName] has wire opcode $op, which cannot be held"
            }
    }
    if {[llength $rects] > 0} { error "eco_route: net [$net getName] has patches the decoder did not show" }
    odb::dbWire_destroy $wire
    return $shapes
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} continue
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "eco_route: $held_nets nets held as $held_shapes special shapes, [llength $names] nets to route"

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
puts $report [format "%-24s %8d" "nets routed" [llength $names]]
puts $report [format "%-24s %8d" "nets left unrouted" [llength $unrouted]]
puts $report [format "%-24s %8d" "router violations" $violations]
puts $report [format "%-24s %8.1f" "routing time (s)" $seconds]
close $report

if {$violations > 0} { error "eco_route: $violations router violations ($out_dir/drc.rpt)" }
if {[llength $unrouted] > 0} { error "eco_route: nets left without wires: $unrouted" }

set vias [eco_splice $def_in $out_dir/routed.def $net_file $out_dir/spliced.def]
puts "eco_route: [llength $names] nets routed in $seconds s, 0 violations, $vias vias added, $out_dir/spliced.def"

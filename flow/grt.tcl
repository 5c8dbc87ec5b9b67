# ============================================================================
# grt.tcl : global routing and repair on routed parasitics
# ============================================================================

source [file dirname [info script]]/settings.tcl
set flow_corners $cts_corners
source [file dirname [info script]]/setup.tcl

read_db $flow_dir/cts.odb
apply_dont_use
load_parasitics
set ::clock_tree_built 1
load_constraints flow
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The band between the core's keep-out and the notch holds no cell, so the
# router used it as a free channel along the notch edge, and a line end
# there stood 0.061 um from the notch blockage, which as wide metal needs
# 0.072 um on M4 (run closure). The band, 1.08 um wide, gets no routing
# capacity on any signal layer, so no guide runs beside the notch.
source [file dirname [info script]]/geometry.tcl
set notch_shape [outline $die_height_um]
lassign [dict get $notch_shape notch] notch_x1 notch_y1 notch_x2 notch_y2
lassign [dict get $notch_shape notch_keepout] keep_x1 keep_y1
set notch_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set notch_found 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == round($notch_x1 * $notch_dbu) && [$box yMin] == round($notch_y1 * $notch_dbu)} {
        set notch_found 1
    }
}
if {!$notch_found} { error "grt: no notch obstruction at ($notch_x1, $notch_y1)" }
# Global routing adjusts only the gcells that a region covers whole, so each
# band reaches 1.2 um into the notch, which is blocked anyway.
set notch_bands [list [list $keep_x1 $keep_y1 [expr {$notch_x1 + 1.2}] $notch_y2] \
                      [list $keep_x1 $keep_y1 $notch_x2 [expr {$notch_y1 + 1.2}]]]
set first_layer [[[ord::get_db] getTech] findLayer [lindex $signal_layers 0]]
set last_layer  [[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < [$first_layer getRoutingLevel] || [$layer getRoutingLevel] > [$last_layer getRoutingLevel]} continue
    foreach band $notch_bands {
        set_global_routing_region_adjustment $band -layer [$layer getName] -adjustment 1.0
    }
}
puts "grt: no routing capacity in the notch bands $notch_bands"
pin_access
global_route -congestion_iterations 100 -resistance_aware -verbose \
    -congestion_report_file $flow_dir/reports/grt_congestion.rpt

estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Extracted parasitics put some 50-sink nets 4% over the 320 ps slew limit
# that global-route parasitics had met, so design repair keeps a margin.
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $flow_dir/reports/grt_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "grt: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# New buffers join the supply nets
global_connect

write_guides $flow_dir/grt.guide
write_db $flow_dir/grt.odb

# ============================================================================
# route.tcl : detailed routing on M1 to M7
# ============================================================================

source [file dirname [info script]]/settings.tcl
set flow_corners $cts_corners
source [file dirname [info script]]/setup.tcl
set_thread_count $route_threads

read_db $flow_dir/grt.odb
read_guides $flow_dir/grt.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $flow_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $flow_dir/reports/route_antennas.rpt
report_design_area

write_db $flow_dir/route.odb

# ============================================================================
# handoff.tcl : abstract, timing model and constraints of one corner
# ============================================================================

# One corner a session (CORNER), since with both loaded the fast model takes
# the slow clock-to-output and would hide hold misses at the chip level.
source [file dirname [info script]]/settings.tcl
set flow_corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl

set final_dir $flow_dir/final
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

read_db $final_dir/$design_name.odb
read_spef $final_dir/$design_name.spef
set ::clock_tree_built 1
load_constraints func

# The model carries the tree's insertion delay, not a source latency, and
# the clock ports' transition in place of the driving cell, which would
# otherwise be counted into every arc.
set_clock_latency -source 0 [all_clocks]
set_input_transition 10 [get_ports {core_clk apb_clk}]

write_timing_model -library_name ${design_name}_$::env(CORNER) $handoff_dir/${design_name}_$::env(CORNER).lib

if {$::env(CORNER) eq $lib_corner} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    write_sdc -no_timestamp $handoff_dir/$design_name.sdc
}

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

if {$::env(CORNER) ne $lib_corner} { exit }
write_sdc -no_timestamp $handoff_dir/$design_name.sdc

# ----------------------------------------------------------------------------
# Abstract with the L outline
# ----------------------------------------------------------------------------
# The abstract's obstructions cover the whole bounding box. The notch holds
# no cell or wire, so each such rectangle is cut down to the two of the L,
# which leaves the notch to the neighbouring partition.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {min($notch_x, [$box xMin])}]
        set notch_y [expr {min($notch_y, [$box yMin])}]
    }
}
if {$notch_x == [$die xMax]} { error "handoff: no notch blockage at the north-east corner" }

proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
set south "RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns $notch_y] ;"
set west "RECT  [microns [$die xMin]] [microns $notch_y] [microns $notch_x] [microns [$die yMax]] ;"

set handle [open $handoff_dir/$design_name.lef]
set text [read $handle]
close $handle
set pattern [format {RECT\s+%s\s+%s\s+%s\s+%s\s*;} {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { regsub {\.?0+$} [microns $value] "" }]]
set count [regsub -all $pattern $text "$south\n     $west" text]
if {$count == 0} { error "handoff: no full-die obstruction in the abstract to cut" }
set handle [open $handoff_dir/$design_name.lef w]
puts -nonewline $handle $text
close $handle
puts "handoff: $count obstructions cut to the L, notch from ([microns $notch_x], [microns $notch_y])"

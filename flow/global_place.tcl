# ============================================================================
# global_place.tcl : pins, scan chains and global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/geometry.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/stitch.tcl
source [file dirname [info script]]/spares.tcl

read_db $flow_dir/pdn.odb
apply_dont_use
load_parasitics
load_constraints flow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins and chains from a first placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

set shape [outline [expr {[[$block getDieArea] yMax] / double($dbu)}]]
set west_top 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_top [expr {min($west_top, [[$inst getBBox] yMin] / double($dbu) - $macro_halo_um)}]
    }
}
place_block_pins $shape $west_top

stitch_chains [expr {$scan_chains - 1}] $scan_apb_chain

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Placement is timing-driven only. The routability mode spent three quarters
# of its iterations chasing a congestion estimate that global routing of the
# same placement did not confirm (no overflow, 22% of the tracks used).
global_placement -timing_driven -density $place_density \
    -pad_left $global_padding -pad_right $global_padding

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Spare clusters go in once the logic is placed, so that they leave its
# global placement as it was, and each spare flop joins the chain link
# nearest to it. Created ahead of the chains, they cost 28 ps of setup at
# global route; stitched again with them, 1,100 more hold buffers at the
# tree (runs/spares.rst).
create_spares
splice_spare_flops $scan_chains $scan_apb_chain

# Legal cells sit on their rails, so the checks that CI runs on this
# database see the supplies and keep-outs as placement will leave them.
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

write_db $flow_dir/global_place.odb

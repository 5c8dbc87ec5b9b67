# ============================================================================
# map_spares.tcl : Yosys mapping of an ECO patch onto spare masters
# ============================================================================

yosys -import

set eco_dir $::env(ECO_DIR)
set library $eco_dir/map/spares.lib
read_liberty -lib $library

read_verilog $eco_dir/diff/patch.v
hierarchy -check -top eco_patch
synth -flatten -top eco_patch -run :fine
techmap
opt -full

# Area mapping, since every gate is a spare taken from a cluster
abc -liberty $library -script "+strash;ifraig;dch,-f;map,-a;topo"
opt_clean -purge

tee -o $eco_dir/map/mapped_stat.rpt stat -liberty $library
write_verilog -noattr -noexpr -nohex -nodec $eco_dir/map/mapped.v

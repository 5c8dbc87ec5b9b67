# ============================================================================
# scan.tcl : swap of plain flops for scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $flow_dir/synth/$design_name.v
link_design $design_name
apply_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name with its connections, and SE joins scan_en. SI stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {^(DFF\w+|SDF\w+)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} continue
    if {![dict exists $scan_swap $base]} {
        error "scan: [$inst getName] is a $name, which has no scan twin on the approved list"
    }
    set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: no view of [dict get $scan_swap $base]_ASAP7_75t_$vt" }

    set instance_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $pins {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} { error "scan: $instance_name has no pin $pin on [$twin getName]" }
        $iterm connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {$swapped == 0} { error "scan: the netlist holds no flop" }
puts "scan: $swapped flops swapped to scan flops"

write_db $flow_dir/scan.odb

# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================
# Chains 0 to 6 take the core_clk flops in seven strips of equal count from
# west to east, chain 7 takes the apb_clk flops. Each chain climbs the west
# half of its strip and comes down the east half, so it starts and ends near
# the south edge. A chain never ends on the first stage of a synchroniser.

# Clock port that a clock pin traces back to, through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A flop whose D traces back, through buffers and inverters, to a flop of
# another clock or to a reset pin is the first stage of a synchroniser.
proc first_stage {flop domain domains} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {core_rst_n apb_rst_n}}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[dict exists $domains [$inst getName]]} {
            return [expr {[dict get $domains [$inst getName]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Flops of one strip in chain order.
proc chain_order {flops} {
    set points {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend points [list $flop $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set band 5400
    set order {}
    foreach side [list $west $east] direction {up down} {
        set rows {}
        foreach point $side {
            dict lappend rows [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            set flip [expr {!$flip}]
            foreach point $row { lappend order [lindex $point 0] }
        }
    }
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_chains {core_chains apb_chain} {
    set block [ord::get_db_block]

    # Flops by clock
    set domains {}
    set core {}
    set apb {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        switch -- $root {
            core_clk { lappend core $inst }
            apb_clk  { lappend apb $inst }
            default  { error "stitch: [$inst getName] is clocked by '$root', not by a clock port" }
        }
        dict set domains [$inst getName] $root
    }
    if {![llength $core] || ![llength $apb]} { error "stitch: [llength $core] core_clk and [llength $apb] apb_clk scan flops" }

    # Chains by strip
    set chains {}
    set core [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core]
    set count [llength $core]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set from [expr {$chain * $count / $core_chains}]
        set to [expr {($chain + 1) * $count / $core_chains - 1}]
        dict set chains $chain [list core_clk [chain_order [lrange $core $from $to]]]
    }
    dict set chains $apb_chain [list apb_clk [chain_order $apb]]

    # Links
    set stale {}
    dict for {chain entry} $chains {
        lassign $entry domain flops
        for {set turn 0} {[first_stage [lindex $flops end] $domain $domains]} {incr turn} {
            if {$turn >= [llength $flops]} { error "stitch: every flop of chain $chain is a synchroniser's first stage" }
            set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        }
        set previous [port_net $block [format {scan_in[%d]} $chain]]
        foreach flop $flops {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName].scan_qn"]
                [$flop findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm [format {scan_out[%d]} $chain]]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL"} { lappend stale [$old getName] }
        puts "stitch: chain $chain on $domain, [llength $flops] flops"
    }

    # The tied-off scan outputs leave their drivers without loads. Nets are
    # kept by name, since one net can be reached twice.
    while {[llength $stale]} {
        set net [$block findNet [lindex $stale 0]]
        set stale [lrange $stale 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal]} { lappend stale [$input getName] }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

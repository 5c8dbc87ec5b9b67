#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl : scan shift simulation of a gate netlist
# ============================================================================
#
#   tclsh scripts/scan_shift/scan_shift.tcl [NETLIST]

set here    [file dirname [file normalize [info script]]]
set root    [file dirname [file dirname $here]]
set chains  8
set macros  {fakeregfile_128x64}
set started [clock seconds]

proc fail {message} {
    puts "scan_shift: FAIL, $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set handle [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $handle }
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Runs a command under a time limit with its output in a log, and returns
# its exit status (124 on a time-out).
proc run {log limit args} {
    if {[catch {exec timeout $limit {*}$args >& $log} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
        fail "[lindex $args 0] did not run: $message"
    }
    return 0
}

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}

# Icarus 12 stops on an internal assertion in this netlist
foreach tool {iverilog vvp} {
    if {[catch {exec $tool -V 2>@1} banner] && ![regexp {version \d} $banner]} { fail "$tool -V failed: $banner" }
    if {![regexp {version (\d+)\.} $banner -> major] || $major < 13} {
        fail "$tool is [lindex [split $banner \n] 0], Icarus 13 or later is needed"
    }
}
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists env($name)]} { fail "$name is not set" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {[llength $argv] > 1} { fail "usage: scan_shift.tcl \[NETLIST\]" }
set netlist [expr {[llength $argv] ? [lindex $argv 0] : ([info exists env(SCAN_NETLIST)] ? $env(SCAN_NETLIST) : "")}]
if {$netlist eq ""} { fail "no netlist given" }
set netlist [file normalize $netlist]
set out     [file normalize [expr {[info exists env(SCAN_SHIFT_DIR)] ? $env(SCAN_SHIFT_DIR) : "$root/build/scan_shift"}]]
set limit   [expr {[info exists env(SCAN_SHIFT_TIMEOUT)] ? $env(SCAN_SHIFT_TIMEOUT) : 3600}]
set seed    [expr {[info exists env(SCAN_SHIFT_SEED)] ? $env(SCAN_SHIFT_SEED) : 1}]
set bench   $here/scan_shift_tb.sv
set sram    $root/macros/fakeregfile_128x64.sv
foreach path [list $netlist $bench $sram] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out
puts "scan_shift: netlist $netlist"

# ----------------------------------------------------------------------------
# Netlist instances and ports
# ----------------------------------------------------------------------------
set text [read_text $netlist]
set masters {}
set keywords {module input output inout wire assign endmodule}
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master in $keywords} continue
    dict incr masters $master
}

set ports {}
foreach {-> direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);} $text] {
    foreach name [split $names ,] {
        set name [string trim $name]
        if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
        lappend ports [list $direction [string trim $range] $name]
    }
}
unset text

set scan_flops 0
set plain_flops 0
dict for {master count} $masters {
    if {[string match SDFH* $master]} {
        incr scan_flops $count
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        incr plain_flops $count
    }
}
if {$scan_flops == 0} { fail "the netlist holds no SDFH scan flop" }
if {$plain_flops} { fail "the netlist holds $plain_flops flops without scan" }
puts "scan_shift: [llength $ports] ports, [dict size $masters] cell types, $scan_flops SDFH scan flops"

# ----------------------------------------------------------------------------
# Port connections
# ----------------------------------------------------------------------------
set driven {core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode scan_in scan_out}
set found {}
set connections {}
foreach port $ports {
    lassign $port direction range name
    set base [regsub {\[\d+\]$} $name ""]
    if {$base in $driven} {
        dict set found $name 1
        if {$range ne ""} {
            for {set bit 0} {$bit < $chains} {incr bit} { dict set found "$base\[$bit\]" 1 }
        }
        set signal $name
    } elseif {$direction eq "input"} {
        set signal "'0"
    } else {
        set signal ""
    }
    set pin [expr {[string match {*\[*} $name] ? "\\$name " : $name}]
    lappend connections "    .$pin ($signal)"
}
foreach name {core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode} {
    if {![dict exists $found $name]} { fail "the netlist has no port $name" }
}
for {set bit 0} {$bit < $chains} {incr bit} {
    foreach base {scan_in scan_out} {
        if {![dict exists $found "$base\[$bit\]"]} { fail "the netlist has no port $base\[$bit\]" }
    }
}
write_text $out/dut_ports.svh "// Generated by scripts/scan_shift/scan_shift.tcl from [file tail $netlist]\n[join $connections ,\n]\n"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Only the RVT cells have simulation models in the kit. The other threshold
# flavours get a wrapper of their RVT twin, after the Liberty functions of
# the two are found to agree pin by pin.
set platform $env(FLOW_HOME)/platforms/asap7
set pdk      $env(PDK_ROOT)/asap7

foreach folder [list $platform $pdk] {
    if {![file isdirectory $folder]} { fail "no kit folder $folder" }
}
set model_files [lsort [split [exec find $platform $pdk -name *.v] \n]]
set model_files [concat [lsearch -all -inline $model_files */asap7sc7p5t_*] \
                        [lsearch -all -inline -not $model_files */asap7sc7p5t_*]]
set models {}
foreach path $model_files {
    set text [read_text $path]
    foreach {header name} [regexp -all -inline -line {^\s*module\s+(\w+_ASAP7_75t_\w+)\s*(?:\([^;]*)?;} $text] {
        if {[dict exists $models $name]} continue
        set body [string range $text [string first $header $text] end]
        set body [string range $body 0 [string first endmodule $body]]
        set order ""
        regexp {\(([^)]*)\)} $header -> order
        set directions {}
        foreach {-> direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
            foreach pin [split $names ,] { dict set directions [string trim $pin] $direction }
        }
        set pins {}
        foreach pin [split $order ,] {
            set pin [string trim $pin]
            if {$pin eq ""} continue
            if {![dict exists $directions $pin]} { fail "no direction for $name/$pin in $path" }
            lappend pins [list [dict get $directions $pin] $pin]
        }
        dict set models $name [list $path $pins]
    }
}

proc liberty_functions {flavour names} {
    global platform
    set signatures {}
    set pattern {^\s*(?:cell|pin|ff|latch|statetable)\s*\(.*$|^\s*(?:direction|function|next_state|clocked_on|state_function|enable|data_in|clear|preset|clock_gating_integrated_cell)\s*:.*$}
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set paths [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {[llength $paths] != 1} { fail "expected one $group $flavour TT Liberty file, found [llength $paths]" }
        set cell ""
        foreach line [regexp -all -inline -line $pattern [read_text [lindex $paths 0]]] {
            if {[regexp {^\s*cell\s*\(} $line]} {
                set cell ""
                regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9]+)_ASAP7_75t_} $line -> cell
                continue
            }
            if {$cell in $names} { dict lappend signatures $cell [string trim $line] }
        }
    }
    return $signatures
}

set files {}
set twins {}
dict for {master count} $masters {
    if {$master in $macros} continue
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} { fail "no model for cell $master" }
    set twin ${base}_ASAP7_75t_R
    if {![dict exists $models $twin]} { fail "no model for cell $twin" }
    dict set files [lindex [dict get $models $twin] 0] 1
    if {$flavour ne "R"} { dict lappend twins $flavour $base }
}

set wrappers "// Generated by scripts/scan_shift/scan_shift.tcl: threshold flavours of the RVT models\n"
set reference [liberty_functions RVT [lsort -unique [concat {*}[dict values $twins]]]]
dict for {flavour bases} $twins {
    set library [liberty_functions [dict get {L LVT SL SLVT} $flavour] $bases]
    foreach base $bases {
        set mine [expr {[dict exists $library $base] ? [dict get $library $base] : ""}]
        set theirs [expr {[dict exists $reference $base] ? [dict get $reference $base] : ""}]
        lassign [dict get $models ${base}_ASAP7_75t_R] path pins
        if {$mine ne $theirs} { fail "${base}_ASAP7_75t_$flavour differs from its RVT twin in Liberty" }
        if {$mine eq "" && [llength $pins]} { fail "no Liberty function for ${base}_ASAP7_75t_$flavour" }

        set names [lmap pin $pins {lindex $pin 1}]
        set header [expr {[llength $names] ? " ([join $names {, }])" : ""}]
        set links [lmap name $names {string cat . $name ( $name )}]
        append wrappers "\nmodule ${base}_ASAP7_75t_$flavour$header;\n"
        foreach pin $pins { append wrappers "  [lindex $pin 0] [lindex $pin 1];\n" }
        append wrappers "  ${base}_ASAP7_75t_R twin ([join $links {, }]);\nendmodule\n"
    }
}
write_text $out/threshold_twins.v $wrappers
set files [lsort [dict keys $files]]
puts "scan_shift: models from [join [lmap path $files {file tail $path}] {, }]"
puts "scan_shift: [llength [concat {*}[dict values $twins]]] LVT and SLVT cell types wrapped on their RVT model"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Icarus, because with Verilator's translation of the kit's sequential UDP
# tables a flop can take the value that its predecessor took at the same
# edge, and every chain looks about half as long.
set build_start [clock seconds]
set status [run $out/iverilog.log $limit iverilog -g2012 -s scan_shift_tb -I$out -o $out/scan_shift.vvp \
    $bench $netlist $sram $out/threshold_twins.v {*}$files]
if {$status == 124} { fail "Icarus build timed out after $limit s" }
if {$status} { fail "Icarus build failed, see $out/iverilog.log" }
set build_time [expr {[clock seconds] - $build_start}]

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
set run_start [clock seconds]
set status [run $out/simulation.log $limit vvp -n $out/scan_shift.vvp +bound=$scan_flops +seed=$seed]
set run_time [expr {[clock seconds] - $run_start}]
if {$status == 124} { fail "simulation timed out after $limit s" }
if {$status} { fail "simulation ended with status $status, see $out/simulation.log" }
set log [read_text $out/simulation.log]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set faults {}
set total 0
puts [format "%-6s %-9s %7s  %-10s %s" chain clock length inversion result]
for {set chain 0} {$chain < $chains} {incr chain} {
    set pattern "^chain $chain (\\w+) length (\\d+) inverting (\[01\]) lost (\[01\]) errors (\\d+) unknown (\\d+)\$"
    if {![regexp -line $pattern $log -> clock length inverting lost errors unknown]} {
        lappend faults "chain $chain not reported"
        continue
    }
    set result {}
    if {$lost} { lappend result "marker lost" }
    if {!$lost && $length == 0} { lappend result "no flop" }
    if {$errors} { lappend result "$errors bits wrong" }
    if {$unknown} { lappend result "$unknown samples X or Z" }
    if {[llength $result]} {
        lappend faults "chain $chain [join $result {, }]"
        set result "FAIL [join $result {, }]"
    } else {
        set result PASS
    }
    incr total $length
    puts [format "%-6d %-9s %7s  %-10s %s" $chain $clock [expr {$lost ? "-" : $length}] \
              [expr {$lost ? "-" : ($inverting ? "inverting" : "none")}] $result]
}
if {![regexp -line {^scan_shift_tb: done} $log]} { lappend faults "the testbench did not finish" }
if {$total != $scan_flops} { lappend faults "chains hold $total flops, the netlist $scan_flops" }

# Random data in the address and enable flops makes the SRAM model report
# read-write collisions. The macros take no part in shift, so these are only
# counted. Any other line is a fault.
set collisions 0
set unexpected {}
foreach line [split $log \n] {
    if {$line eq "" || [regexp {^(chain \d+ |scan_shift_tb: done)} $line]} continue
    if {[regexp {\$finish called at \d+} $line]} continue
    if {[regexp {fakeregfile_128x64: read and write of word \d+ in one cycle$} $line]} {
        incr collisions
        continue
    }
    if {[regexp {^\s+Time: \d+\s+Scope: \S+\.u_macro$} $line]} continue
    lappend unexpected $line
}
if {[llength $unexpected]} {
    lappend faults "[llength $unexpected] unexpected lines from the simulation, first: [lindex $unexpected 0]"
}
if {$collisions} { puts "scan_shift: $collisions SRAM collision reports during shift, not counted as faults" }

set elapsed [expr {[clock seconds] - $started}]
puts "scan_shift: build $build_time s, shift $run_time s, total $elapsed s"
if {[llength $faults]} { fail [join $faults {; }] }
puts "scan_shift: PASS, $chains chains hold all $scan_flops scan flops"

# ============================================================================
# handoff.tcl : hand-off constraints, timing model and abstract
# ============================================================================

# VIEW is sdc (MODE, CORNER), lib (CORNER, DRIVER) or lef. Each corner is timed in a
# session of its own, since with both loaded the fast model takes the slow
# clock-to-output and would hide hold misses at the chip level. VIEW=pins
# runs in sta, started by the lib session.
source [file dirname [info script]]/settings.tcl
set view $::env(VIEW)
if {$view ne "lef"} {
    set corner $::env(CORNER)
    set flow_corners [list $corner]
}

# ----------------------------------------------------------------------------
# Pin arrivals of the model at chip level
# ----------------------------------------------------------------------------
# Times the nominal model in a wrapper with the hand-off SDC, as chip-level
# analysis will, and writes to PINS the arrival at each pin of the model: at
# the inputs the SDC's driving cell (or DRIVER on every input) into the
# pin's lumped capacitance, derated early and late, and nominal at the clock
# pins, at the outputs the nominal clock-to-output at the SDC's load.
if {$view eq "pins"} {
    set flow_dir    $::env(FLOW_DIR)
    set handoff_dir $flow_dir/handoff
    set model_dir   $handoff_dir/model

    foreach vt $vt_order {
        foreach group $lib_groups {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_liberty $model_dir/${design_name}_$corner.nominal.lib

    # Wrapper with the block's own port declarations
    set handle [open $flow_dir/final/$design_name.v]
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $handle
    if {[llength $names] < 20} { error "handoff: only [llength $names] ports read from $design_name.v" }
    set wrapper $model_dir/${design_name}_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle " $design_name u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design_name}_wrapper

    # The exceptions name registers inside the block, which the model does
    # not have, and current_design names the block, not the wrapper. The
    # input delays are set to 0, so that each input pin's arrival is the
    # delay of its driving cell alone.
    foreach command {set_max_delay set_false_path current_design} {
        rename $command hidden_$command
        proc $command {args} {}
    }
    suppress_msg 349
    set handle [open $handoff_dir/${design_name}_func_$corner.sdc]
    set text [read $handle]
    close $handle
    if {![regsub -all -line {^set_input_delay .*$} $text "" text]} { error "handoff: no input delay in the SDC of func at $corner" }
    set probe_sdc $model_dir/${design_name}_func_$corner.pins.sdc
    set handle [open $probe_sdc w]
    puts -nonewline $handle $text
    close $handle
    read_sdc $probe_sdc
    if {$::env(DRIVER) ne ""} {
        set_driving_cell -lib_cell $::env(DRIVER) -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
    }
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set data_ports {}
    foreach object [all_inputs] {
        set port [get_full_name $object]
        if {$port ni $clock_ports} { lappend data_ports $port }
    }
    set_input_delay 0.0 -clock [lindex [all_clocks] 0] [get_ports $data_ports]
    sta::find_timing 1

    proc arrival {pin limit edge} {
        set value [get_property [get_pins u_block/$pin] arrival_${limit}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
        return $value
    }
    set arrivals {}
    foreach derate {derated nominal} {
        if {$derate eq "nominal"} { unset_timing_derate }
        foreach clock [all_clocks] {
            set port [get_full_name [lindex [get_property $clock sources] 0]]
            foreach edge {rise fall} time [$clock waveform] {
                foreach limit {min max} {
                    set value [arrival $port $limit $edge]
                    if {$value eq ""} { error "handoff: no $limit $edge arrival at u_block/$port" }
                    dict set arrivals $port $derate $limit $edge [expr {$value - [sta::time_sta_ui $time]}]
                }
            }
        }
        set ports [expr {$derate eq "derated" ? $data_ports : [lmap object [all_outputs] { get_full_name $object }]}]
        foreach port $ports {
            foreach edge {rise fall} {
                foreach limit {min max} {
                    set value [arrival $port $limit $edge]
                    if {$value ne ""} { dict set arrivals $port $derate $limit $edge $value }
                }
            }
        }
    }
    set handle [open $::env(PINS) w]
    puts $handle $arrivals
    close $handle
    puts "handoff: pin arrivals of the model at $corner written for [dict size $arrivals] pins"
    exit
}

source [file dirname [info script]]/setup.tcl

set final_dir   $flow_dir/final
set handoff_dir $flow_dir/handoff
set model_dir   $handoff_dir/model
file mkdir $handoff_dir $model_dir

read_db $final_dir/$design_name.odb

# ----------------------------------------------------------------------------
# Stand-alone SDC of one mode and corner
# ----------------------------------------------------------------------------
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_spef $final_dir/$design_name.spef
    set ::clock_tree_built 1
    load_constraints $mode

    set means {}
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        dict set means $clock [mean_clock_arrival $clock]
    }

    set written $model_dir/${design_name}_${mode}_$corner.written.sdc
    write_sdc -no_timestamp -digits 2 $written
    set handle [open $written]
    set text [read $handle]
    close $handle

    # The sign-off SDC times each port from the clock arrival at a register
    # near the mean (at_mean_arrival), derated late or early as the check
    # needs. Integration has no such pin, so that arrival is folded into the
    # delay as a number: added on inputs, taken off outputs.
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    set references {}
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line -> command direction value clock before limit after pin ports]} {
            set late  [get_property [get_pins $pin] arrival_max_rise]
            set early [get_property [get_pins $pin] arrival_min_rise]
            if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $pin} {
                error "handoff: $clock has two reference pins in the SDC of $mode"
            }
            dict set references $clock [list $pin $early $late]
            set arrival [expr {$limit eq "max" ? $late : $early}]
            set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            set line [format "%s %.2f -clock \[get_clocks {%s}\] %s-%s %s%s" $command $value $clock $before $limit $after $ports]
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
    if {![dict size $references]} { error "handoff: no port delay with a reference pin in $written" }
    if {[string first -reference_pin $text] >= 0} { error "handoff: a reference pin is left in the SDC of $mode at $corner" }
    if {[string first /opt/ $text] >= 0} { error "handoff: the SDC of $mode at $corner names the sign-off installation" }

    # Group labels, since write_sdc drops the source's comments
    set labels {
        create_clock       "Clocks"
        set_input_delay    "Port delays, with the reference clock arrival folded in"
        set_max_delay      "Reset pins, reset indications and register-access crossings, each\n# taken by a two-stage synchroniser or read after a synchronised toggle,\n# so each is bounded by one core_clk period and has no hold check"
        set_load           "Loads and drivers"
        set_case_analysis  "Test pins held for the mode"
        set_timing_derate  "On-chip variation, doubled on the SRAM, which has a typical view only"
    }
    foreach {command label} $labels {
        regsub -line "^${command} " $text "\n# $label\n&" text
    }

    set header "# [string repeat = 76]\n"
    append header "# ${design_name}_${mode}_$corner.sdc : $mode mode constraints at $corner for integration\n"
    append header "# [string repeat = 76]\n"
    append header "# Generated by flow/handoff.tcl from constraints/hawkbit_pqe.sdc on\n"
    append header "# $final_dir/$design_name.odb with its SPEF. Do not edit.\n"
    append header "# Times in ps, capacitances in fF.\n#\n"
    append header "# Port delays count from the mean clock arrival at the block's registers.\n"
    append header "# The sign-off SDC takes the arrival at the register nearest that mean, late\n"
    append header "# for -max and early for -min. Those arrivals at $corner, from the routed\n"
    append header "# database with its SPEF, are folded into the delays below:\n#\n"
    append header [format "#   %-9s %9s %9s %9s  %s\n" clock "mean" "early" "late" "register pin"]
    dict for {clock reference} $references {
        lassign $reference pin early late
        append header [format "#   %-9s %9.2f %9.2f %9.2f  %s\n" $clock [dict get $means $clock] $early $late $pin]
    }
    append header "#\n# Exceptions carry the reasons given in constraints/hawkbit_pqe.sdc.\n"

    set handle [open $handoff_dir/${design_name}_${mode}_$corner.sdc w]
    puts -nonewline $handle "$header\n$text"
    close $handle
    puts "handoff: reference arrivals folded into the $mode SDC at $corner: $references"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The model is written from the hand-off SDC of the func mode, driving cells
# included, and write_timing_model counts each input's driving cell into
# that input's arcs. Chip-level analysis then times its own driver in front
# of the model's pin, into the pin's lumped capacitance, so the arrival that
# it puts on each pin is taken off each arc again below. Written without
# driving cells, with the driver's transition as an ideal ramp at each port,
# the model gave the core_clk tree 5.5 ps more latency at SS than the block
# has behind its driver, since the ramp meets the resistance of the port net
# (0.57 kohm to the first tree buffer) differently.
#
# The check arcs are scalar and hold for one clock transition at the pin. A
# strong chip clock driver gives the block less clock latency than the
# SDC's BUFx2, and a model worked out for the BUFx2 alone was optimistic by
# up to 4.1 ps for input setup and 4.9 ps for output hold at SS with a
# BUFx12f on every input. Every arc is therefore worked out for both drivers
# and takes the more pessimistic value.

if {$view eq "lib"} {
    read_spef $final_dir/$design_name.spef
    read_sdc $handoff_dir/${design_name}_func_$corner.sdc
    set clock_ports [lmap object [all_clocks] { get_full_name [lindex [get_property $object sources] 0] }]

    # write_timing_model leaves out the derates, and gives each output only
    # its latest clock-to-output, which hides hold misses behind it. The
    # block's worst slack at each input and arrival at each output are
    # therefore measured with the SDC's derates, for both drivers, and
    # without them.
    proc worst {args} {
        set paths [find_timing_paths {*}$args]
        if {![llength $paths]} { return "" }
        return [lindex $paths 0]
    }
    proc measure {} {
        global clock_ports
        set result {}
        foreach object [all_inputs] {
            set port [get_full_name $object]
            if {$port in $clock_ports} continue
            foreach edge {rise fall} {
                foreach delay {max min} {
                    set path [worst -${edge}_from $object -path_delay $delay]
                    if {$path ne ""} { dict set result $port $delay $edge [sta::time_sta_ui [$path slack]] }
                }
            }
        }
        foreach object [all_outputs] {
            set port [get_full_name $object]
            foreach edge {rise fall} {
                foreach delay {max min} {
                    set path [worst -${edge}_to $object -path_delay $delay]
                    if {$path ne ""} { dict set result $port $delay $edge [sta::time_sta_ui [$path data_arrival_time]] }
                }
            }
        }
        return $result
    }
    set strong_driver $::env(DRIVER)
    set drivers [list sdc $strong_driver]
    set derated [dict create sdc [measure]]
    set_driving_cell -lib_cell $strong_driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
    dict set derated $strong_driver [measure]

    # SDC's driving cells back for the nominal model
    set handle [open $handoff_dir/${design_name}_func_$corner.sdc]
    set driving_lines [regexp -all -inline -line {^set_driving_cell .*$} [read $handle]]
    close $handle
    if {![llength $driving_lines]} { error "handoff: no driving cell in the SDC of func at $corner" }
    foreach line $driving_lines { eval $line }
    unset_timing_derate
    set plain [measure]

    # Measured ahead of the model, since the session times the output nets
    # without their loads after write_timing_model (1.9 ps early on
    # score_tvalid at SS)
    set nominal $model_dir/${design_name}_$corner.nominal.lib
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $nominal

    # Pin arrivals of the nominal model at chip level, for each driver, in
    # sessions of sta
    set arrivals {}
    foreach driver $drivers {
        set pins $model_dir/${design_name}_${corner}_$driver.pins
        set ::env(VIEW)   pins
        set ::env(PINS)   $pins
        set ::env(DRIVER) [expr {$driver eq "sdc" ? "" : $driver}]
        if {[catch { exec sta -no_init -exit [info script] > $pins.log 2>@1 } message]} {
            error "handoff: pin arrivals at $corner with the $driver driver failed ($message), see $pins.log"
        }
        set handle [open $pins]
        dict set arrivals $driver [read $handle]
        close $handle
    }
    set ::env(VIEW) lib

    # Move of one table of an arc, for the max or the min view and one
    # driver. Each check takes the block's derated slack, less the pin
    # arrivals that the chip adds: the data pin's late and the clock pin's
    # early arrival for setup, the other way round for hold. Each output
    # table is moved so that, at the SDC's load, it gives the block's latest
    # (max view) or earliest (min view) derated arrival after the clock
    # pin's late or early arrival. The level of write_timing_model's output
    # tables depends on what the session timed before (up to 28 ps at SS), so
    # only their slope over the load is kept. The clock tree arcs lose the
    # nominal clock pin arrival of the SDC's driver and stay otherwise
    # nominal.
    proc pin_arrival {driver pin derate limit edge} {
        global arrivals
        if {![dict exists $arrivals $driver $pin $derate $limit $edge]} {
            error "handoff: no $derate $limit $edge arrival at model pin $pin with the $driver driver"
        }
        return [dict get $arrivals $driver $pin $derate $limit $edge]
    }
    proc shift {driver pin related type table view} {
        global derated plain
        set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
        switch -- $type {
            setup_rising { set delay max }
            hold_rising  { set delay min }
            rising_edge  { set delay $view }
            min_clock_tree_path -
            max_clock_tree_path { return [expr {-[pin_arrival sdc $pin nominal [string range $type 0 2] $edge]}] }
            default      { error "handoff: $type arc at $pin, which the model moves do not cover" }
        }
        set plain_delay [expr {$type eq "rising_edge" ? "max" : $delay}]
        if {![dict exists $derated $driver $pin $delay $edge] || ![dict exists $plain $pin $plain_delay $edge]} {
            error "handoff: no $delay path at $pin ($edge) for its $type arc with the $driver driver"
        }
        set block [dict get $derated $driver $pin $delay $edge]
        switch -- $type {
            setup_rising {
                return [expr {[dict get $plain $pin max $edge] - $block \
                    - [pin_arrival $driver $pin derated max $edge] + [pin_arrival $driver $related derated min rise]}]
            }
            hold_rising {
                return [expr {[dict get $plain $pin min $edge] - $block \
                    + [pin_arrival $driver $pin derated min $edge] - [pin_arrival $driver $related derated max rise]}]
            }
            rising_edge {
                set table_value [expr {[pin_arrival sdc $pin nominal max $edge] - [pin_arrival sdc $related nominal max rise]}]
                return [expr {$block - $table_value - [pin_arrival $driver $related derated $view rise]}]
            }
        }
    }

    # The more pessimistic move of the two drivers: the larger for checks and
    # for the max view's clock-to-output, the smaller for the min view's
    proc envelope {pin related type table view} {
        global drivers
        set amounts [lmap driver $drivers { shift $driver $pin $related $type $table $view }]
        if {$type eq "rising_edge" && $view eq "min"} { return [tcl::mathfunc::min {*}$amounts] }
        return [tcl::mathfunc::max {*}$amounts]
    }

    set handle [open $nominal]
    set lines [split [read $handle] "\n"]
    close $handle
    set moves {}
    foreach view {max min} {
        set name [expr {$view eq "max" ? "${design_name}_$corner" : "${design_name}_${corner}_min"}]
        set output {}
        set shifted 0
        set related ""
        foreach line $lines {
            if {[regexp {^\s*library\s*\(} $line]} {
                set line "library ($name) \{"
            } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set type ""
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set related ""
                set type ""
            } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
            } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
                set table ""
            } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail] && $table ne ""} {
                set amount [envelope $pin $related $type $table $view]
                set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $amount}] }] ,]
                set line "$head$numbers$tail"
                incr shifted
                dict lappend moves "$view view $type" $amount
                set table ""
            }
            lappend output $line
        }
        set handle [open $handoff_dir/$name.lib w]
        puts -nonewline $handle [join $output "\n"]
        close $handle
        puts [format "handoff: %s view at %s, %d tables moved" $view $corner $shifted]
    }
    foreach {key amounts} $moves {
        set amounts [lsort -real $amounts]
        puts [format "handoff: %-28s %4d tables moved by %8.2f to %8.2f ps" $key [llength $amounts] [lindex $amounts 0] [lindex $amounts end]]
    }
    exit
}

# ----------------------------------------------------------------------------
# Abstract with the L outline
# ----------------------------------------------------------------------------
# The abstract's obstructions cover the whole bounding box. The notch holds
# no cell or wire, so each such rectangle is cut down to the two of the L,
# which leaves the notch to the neighbouring partition.
if {$view ne "lef"} { error "handoff: unknown VIEW '$view'" }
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

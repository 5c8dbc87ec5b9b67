# ============================================================================
# eco_splice.tcl : DEF net splicing, comparison, wire shapes and copy
# ============================================================================
#
#   tclsh flow/eco_splice.tcl splice PATCHED_DEF ROUTED_DEF NET_FILE OUT_DEF
#   tclsh flow/eco_splice.tcl compare REFERENCE_DEF RESULT_DEF NET_FILE
#
# NET_FILE lists the rerouted nets, one name a line, as odb names them.
# splice writes PATCHED_DEF with the NETS entries of those nets, and any via
# that their new wiring needs, taken from ROUTED_DEF. compare fails when a
# net outside the list, or a special net, differs between the two DEFs.
# Sourced by OpenROAD, the file also gives eco_copy_routes, which reads a
# spliced DEF into a second database and copies the listed nets' wires into
# the current block, and eco_wire_shapes, the drawn shapes of a wire.

# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
proc eco_read_names {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne ""} { lappend names $line }
    }
    close $handle
    return $names
}

# Returns a dict of entry name to entry text for each named section. NETS
# keeps only the entries named in nets, unless nets is "*".
proc eco_def_entries {path sections {nets *}} {
    set handle [open $path]
    fconfigure $handle -buffersize 1048576
    set result {}
    foreach section $sections { dict set result $section {} }
    set keep_all [expr {$nets eq "*"}]
    foreach name [expr {$keep_all ? {} : $nets}] { set want($name) 1 }
    set section ""
    set name ""
    set done 0
    while {$done < [llength $sections] && [gets $handle line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^([A-Z]+) [0-9]+ ;} $line -> title] && $title in $sections} {
                set section $title
            }
            continue
        }
        if {$name eq ""} {
            if {[string match "END *" $line]} {
                set section ""
                incr done
                continue
            }
            if {![regexp {^\s*- (\S+)} $line -> name]} {
                close $handle
                error "eco_splice: unparsed line in $section of $path: $line"
            }
            set text $line
        } else {
            append text "\n" $line
        }
        if {[regexp {;\s*$} $line]} {
            if {$keep_all || $section ne "NETS" || [info exists want($name)]} {
                dict set result $section $name $text
            }
            set name ""
        }
    }
    close $handle
    if {$section ne "" || $name ne ""} { error "eco_splice: $path ends inside $section" }
    return $result
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
proc eco_splice {patched routed net_file out} {
    set names [eco_read_names $net_file]
    set new [eco_def_entries $routed {VIAS NETS} $names]
    set old_vias [dict get [eco_def_entries $patched {VIAS}] VIAS]

    # Vias of the new wiring that the patched DEF lacks
    set added {}
    dict for {via text} [dict get $new VIAS] {
        if {![dict exists $old_vias $via]} {
            lappend added $text
        } elseif {[dict get $old_vias $via] ne $text} {
            error "eco_splice: via $via differs between $patched and $routed"
        }
    }
    foreach name $names {
        if {![dict exists $new NETS $name]} { error "eco_splice: net $name missing from $routed" }
    }

    set input [open $patched]
    set output [open $out w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    foreach name $names { set pending($name) 1 }
    set section ""
    set skipping 0
    set has_vias 0
    while {[gets $input line] >= 0} {
        if {[regexp {^([A-Z]+) ([0-9]+) ;} $line -> title count]} {
            set section $title
            if {$title eq "VIAS"} {
                set has_vias 1
                set line "VIAS [expr {$count + [llength $added]}] ;"
            }
        } elseif {[string match "END *" $line]} {
            if {$section eq "VIAS"} {
                foreach text $added { puts $output $text }
            }
            set section ""
        } elseif {$section eq "NETS"} {
            if {!$skipping && [regexp {^\s*- (\S+)} $line -> name] && [info exists pending($name)]} {
                puts $output [dict get $new NETS $name]
                unset pending($name)
                set skipping 1
            }
            if {$skipping} {
                if {[regexp {;\s*$} $line]} { set skipping 0 }
                continue
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {[llength $added] > 0 && !$has_vias} { error "eco_splice: $patched has no VIAS section" }
    if {[array size pending] > 0} {
        error "eco_splice: nets missing from $patched: [lsort [array names pending]]"
    }
    return [llength $added]
}

# ----------------------------------------------------------------------------
# Comparison of held nets
# ----------------------------------------------------------------------------
# Returns a dict: held (nets compared), rerouted, differ, missing and added
# (lists of names).
proc eco_compare {reference result net_file} {
    foreach name [eco_read_names $net_file] { set rerouted($name) 1 }
    set before [eco_def_entries $reference {SPECIALNETS NETS}]
    set after  [eco_def_entries $result {SPECIALNETS NETS}]
    set figures [dict create held 0 rerouted 0 differ {} missing {} added {}]
    foreach section {SPECIALNETS NETS} {
        set old [dict get $before $section]
        set new [dict get $after $section]
        dict for {name text} $old {
            if {$section eq "NETS" && [info exists rerouted($name)]} continue
            dict incr figures held
            if {![dict exists $new $name]} {
                dict lappend figures missing "$section $name"
            } elseif {[dict get $new $name] ne $text} {
                dict lappend figures differ "$section $name"
            }
        }
        dict for {name text} $new {
            if {![dict exists $old $name] && !($section eq "NETS" && [info exists rerouted($name)])} {
                dict lappend figures added "$section $name"
            }
        }
    }
    foreach name [array names rerouted] {
        if {[dict exists $before NETS $name] || [dict exists $after NETS $name]} { dict incr figures rerouted }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Wire copy into the current block (OpenROAD)
# ----------------------------------------------------------------------------
# Reads DEF into a database of its own, so that the current block keeps
# every object the DEF cannot carry, and copies the wires of the listed
# nets. The DEF reader encodes paths, points, vias and patches alone, and
# anything else stops the copy.
proc eco_copy_routes {def_path names lef_paths} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set source_db [odb::dbDatabase_create]
    foreach lef $lef_paths { odb::read_lef $source_db $lef }
    if {[odb::read_def [$source_db getTech] $def_path] eq "NULL"} {
        error "eco_splice: $def_path could not be read"
    }
    set source_block [[$source_db getChip] getBlock]

    foreach name $names {
        set source_net [$source_block findNet $name]
        set net [$block findNet $name]
        if {$source_net eq "NULL" || $net eq "NULL"} { error "eco_splice: net $name missing" }
        set source_wire [$source_net getWire]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$source_wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco_splice: net $name has no wire in $def_path"
            }
            continue
        }

        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        set decoder [odb::dbWireDecoder]
        $encoder begin $wire
        $decoder begin $source_wire
        set rects [eco_wire_rects $source_wire]
        set layer NULL
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $odb::dbWireDecoder_PATH {
                    set layer [$tech findLayer [[$decoder getLayer] getName]]
                    set type [$decoder getWireType]
                    if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                        $decoder next
                        set rule [$decoder getRule]
                        set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
                        if {$ndr eq "NULL"} { error "eco_splice: net $name uses a rule the block lacks" }
                        $encoder newPath $layer $type [$ndr getLayerRule $layer]
                    } else {
                        $encoder newPath $layer $type
                    }
                } \
                $odb::dbWireDecoder_POINT {
                    $encoder addPoint {*}[$decoder getPoint]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    $encoder addPoint {*}[$decoder getPoint_ext]
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
                } \
                $odb::dbWireDecoder_VIA {
                    set source_via [$decoder getVia]
                    set via [$block findVia [$source_via getName]]
                    if {$via eq "NULL"} { set via [odb::dbVia_copy $block $source_via] }
                    $encoder addVia $via
                } \
                $odb::dbWireDecoder_RECT {
                    $encoder addRect {*}[lindex $rects 0]
                    set rects [lrange $rects 1 end]
                } \
                default {
                    error "eco_splice: net $name has wire opcode $op, which the copy does not handle"
                }
        }
        $encoder end
        if {[llength $rects] > 0} { error "eco_splice: net $name has patches the decoder did not show" }
    }
    odb::dbDatabase_destroy $source_db
}

# ----------------------------------------------------------------------------
# Wire shapes (OpenROAD)
# ----------------------------------------------------------------------------
# Segment ends follow the odb wire rules: an explicit extension, else half
# the width.
proc eco_segment_box {layer half ruled prev_x prev_y prev_ext x y ext} {
    set wrong_half $half
    if {!$ruled && ([$layer getDirection] eq "VERTICAL" && $x != $prev_x || \
                    [$layer getDirection] eq "HORIZONTAL" && $y != $prev_y)} {
        set wrong_half [expr {[$layer getWrongWayWidth] / 2}]
    }
    if {$prev_ext eq ""} { set prev_ext $half }
    if {$ext eq ""} { set ext $half }
    if {$x == $prev_x && $y == $prev_y} {
        return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    if {$x == $prev_x} {
        if {$y > $prev_y} {
            return [list [expr {$x - $wrong_half}] [expr {$prev_y - $prev_ext}] [expr {$x + $wrong_half}] [expr {$y + $ext}]]
        }
        return [list [expr {$x - $wrong_half}] [expr {$y - $ext}] [expr {$x + $wrong_half}] [expr {$prev_y + $prev_ext}]]
    }
    if {$y != $prev_y} { error "eco_splice: diagonal segment ($prev_x $prev_y) ($x $y)" }
    if {$x > $prev_x} {
        return [list [expr {$prev_x - $prev_ext}] [expr {$y - $wrong_half}] [expr {$x + $ext}] [expr {$y + $wrong_half}]]
    }
    return [list [expr {$x - $ext}] [expr {$y - $wrong_half}] [expr {$prev_x + $prev_ext}] [expr {$y + $wrong_half}]]
}

# Returns the drawn shapes of a wire in order, one list each:
#   wire LAYER X1 Y1 X2 Y2 RULED   a segment or a patch
#   via  VIA X Y RULED             a via
# RULED is 1 in a path that carries the net's non-default rule, and 0 in a
# tapered one.
proc eco_wire_shapes {wire} {
    set rects [eco_wire_rects $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer NULL
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set ext ""
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set ruled 0
                set points 0
            } \
            $odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
                set ruled 1
            } \
            $odb::dbWireDecoder_POINT_EXT - \
            $odb::dbWireDecoder_POINT {
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                }
                if {[incr points] > 1} {
                    # A repeated point with an extension only sets the
                    # extension, and one after an extension cancels it.
                    if {$x == $prev_x && $y == $prev_y && ($ext ne "" || $prev_ext ne "")} {
                        set prev_ext $ext
                        continue
                    }
                    lappend shapes [list wire $layer \
                        {*}[eco_segment_box $layer $half $ruled $prev_x $prev_y $prev_ext $x $y $ext] $ruled]
                }
                set prev_x $x
                set prev_y $y
                set prev_ext $ext
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list via $via $prev_x $prev_y $ruled]
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                if {!$ruled} { set half [expr {[$layer getWidth] / 2}] }
                set prev_ext ""
            } \
            $odb::dbWireDecoder_RECT {
                lassign [lindex $rects 0] x1 y1 x2 y2
                set rects [lrange $rects 1 end]
                lappend shapes [list wire $layer [expr {$prev_x + $x1}] [expr {$prev_y + $y1}] \
                    [expr {$prev_x + $x2}] [expr {$prev_y + $y2}] $ruled]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {
            } \
            default {
                error "eco_splice: net [[$wire getNet] getName] has wire opcode $op, which is not decoded"
            }
    }
    if {[llength $rects] > 0} { error "eco_splice: net [[$wire getNet] getName] has patches the decoder did not show" }
    return $shapes
}

# Returns the metal boxes of a via placed at X Y: LAYER X1 Y1 X2 Y2 each
proc eco_via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Patches of a wire in order, as offsets from their point. The decoder
# cannot return them in Tcl, so they are read from the raw opcodes (RECT is
# opcode 14, followed by three operands).
proc eco_wire_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        incr index 3
    }
    return $rects
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
if {[info exists argv0] && [file tail $argv0] eq "eco_splice.tcl"} {
    lassign $argv command
    switch -- $command {
        splice {
            if {[llength $argv] != 5} { puts stderr "usage: eco_splice.tcl splice PATCHED ROUTED NETS OUT"; exit 2 }
            set added [eco_splice {*}[lrange $argv 1 end]]
            puts "eco_splice: [llength [eco_read_names [lindex $argv 3]]] nets spliced, $added vias added"
        }
        compare {
            if {[llength $argv] != 4} { puts stderr "usage: eco_splice.tcl compare REFERENCE RESULT NETS"; exit 2 }
            set figures [eco_compare {*}[lrange $argv 1 end]]
            set bad [concat [dict get $figures differ] [dict get $figures missing] [dict get $figures added]]
            puts [format "eco_splice: %d held nets compared, %d rerouted, %d differ, %d missing, %d added" \
                [dict get $figures held] [dict get $figures rerouted] [llength [dict get $figures differ]] \
                [llength [dict get $figures missing]] [llength [dict get $figures added]]]
            foreach item [lrange $bad 0 19] { puts "  $item" }
            if {[llength $bad] > 0} { puts "eco_splice: FAIL"; exit 1 }
            puts "eco_splice: PASS"
        }
        default {
            puts stderr "usage: eco_splice.tcl splice|compare ..."
            exit 2
        }
    }
}

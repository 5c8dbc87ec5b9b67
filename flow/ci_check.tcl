# ============================================================================
# ci_check.tcl : constraints read cleanly and reach every endpoint
# ============================================================================
#
#   openroad -exit flow/ci_check.tcl   (ODB, MODE, FLOW_DIR, CELL_DIR)

source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
read_db $::env(ODB)
apply_dont_use
load_parasitics
set failures {}

# ----------------------------------------------------------------------------
# SDC read
# ----------------------------------------------------------------------------
# Every warning while the SDC is read counts, since a name that matches
# nothing only warns.
tee -variable messages -quiet [list load_constraints $mode]
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} { lappend failures "sdc: [string trim $line]" }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and inputs
# ----------------------------------------------------------------------------
# check_setup lists an input port and its first register as unconstrained
# when only a set_max_delay times them, so each listed item is tried for a
# timed path before it counts. Only the flow mode, with scan_en and
# test_mode free, times every pin.
proc timed {kind name} {
    if {$kind eq "port"} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    } else {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    }
    return [llength $paths]
}

if {$mode eq "flow"} {
    tee -variable setup -quiet {check_setup -verbose}
    set kind ""
    foreach line [split $setup "\n"] {
        if {[regexp {^Warning: There (?:are|is) \d+ (\w[^.]*)\.} $line -> heading]} {
            set kind [expr {[string match *endpoint* $heading] ? "pin" : [string match *port* $heading] ? "port" : "other"}]
            if {$kind eq "other"} { lappend failures "check_setup: [string trim $line]" }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind eq ""} { set kind ""; continue }
        if {$kind eq "other"} { lappend failures "check_setup: $name"; continue }
        if {![timed $kind $name]} { lappend failures "unconstrained $kind: $name" }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 49] { puts "ci_check: FAIL $failure" }
if {[llength $failures]} {
    puts "ci_check: FAIL, [llength $failures] items in $mode mode"
    exit 1
}
puts "ci_check: PASS in $mode mode"

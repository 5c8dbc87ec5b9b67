# ============================================================================
# handoff_fault.tcl : model comparison against planted faults
# ============================================================================

# Usage: tclsh tests/handoff_fault/handoff_fault.tcl FLOW_DIR CORNER
# Needs make handoff-compare at CORNER first, for the model views and the
# block's side files.
lassign $argv flow_dir corner
set report   $flow_dir/reports/handoff_compare_$corner.rpt
set work_dir $flow_dir/handoff_fault
set design   hawkbit_pqe

# Planted fault: setup of one input made optimistic by 3 ps in the max view
set fault_port  {src_tdata[3]}
set fault_type  setup_rising
set fault_table rise_constraint
set fault_ps    3.0

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Inputs of each case
# ----------------------------------------------------------------------------
file delete -force $work_dir
foreach case {control optimistic missing garbled twice} {
    file mkdir $work_dir/$case
    foreach view [list ${design}_$corner.lib ${design}_${corner}_min.lib] {
        file copy $flow_dir/handoff/$view $work_dir/$case/$view
    }
    foreach side {signoff block} {
        if {![file readable $report.$side]} { error "handoff_fault: no $report.$side, run make handoff-compare first" }
        file copy $report.$side $work_dir/$case/[file tail $report].$side
    }
}

# One arc lowered by what it holds over the block now, and 3 ps more
set pattern "^[string map {[ \\[ ] \\]} $fault_port] +in +rise +setup +\\S+ +\\S+ +\\S+ +(\\S+) +PASS$"
if {![regexp -line -- $pattern [read_file $report] -> margin]} { error "handoff_fault: no passing $fault_port rise setup line in $report" }
set lowering [expr {$fault_ps - $margin}]
set lines {}
set pin ""
set type ""
set table ""
set lowered 0
foreach line [split [read_file $work_dir/optimistic/${design}_$corner.lib] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
    } elseif {$pin eq $fault_port && $type eq $fault_type && $table eq $fault_table
              && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
        set line $head[format %.5f [expr {$value - $lowering}]]$tail
        puts "handoff_fault: $fault_port $fault_type $fault_table lowered from $value to [format %.5f [expr {$value - $lowering}]] ps"
        incr lowered
    }
    lappend lines $line
}
if {$lowered != 1} { error "handoff_fault: $lowered tables of $fault_port $fault_type $fault_table found" }
write_file $work_dir/optimistic/${design}_$corner.lib [join $lines "\n"]

# Block side without the score_t outputs
set text [read_file $work_dir/missing/[file tail $report].block]
if {![regsub {section score_t out\n.*?end score_t out\n} $text "" text]} { error "handoff_fault: no score_t out section to remove" }
write_file $work_dir/missing/[file tail $report].block $text

# Block side with one value that does not parse
set text [read_file $work_dir/garbled/[file tail $report].block]
if {![regsub -line {^(apb_pready rise) (\S+)} $text {\1 2475,82} text]} { error "handoff_fault: no apb_pready line to garble" }
write_file $work_dir/garbled/[file tail $report].block $text

# Block side with one port given twice
set text [read_file $work_dir/twice/[file tail $report].block]
if {![regsub -line {^src_tdata\[0\] rise .*$} $text "&\n&" text]} { error "handoff_fault: no src_tdata\[0\] line to repeat" }
write_file $work_dir/twice/[file tail $report].block $text

# ----------------------------------------------------------------------------
# Comparison of each case
# ----------------------------------------------------------------------------
set expected {
    control    {PASS {}}
    optimistic {FAIL {src_tdata\[3\] +in +rise +setup .* (?:2\.99|3\.00|3\.01)  FAIL$}}
    missing    {FAIL {^ERROR block: section score_t out missing$}}
    garbled    {FAIL {^ERROR block line \d+: cannot parse 'apb_pready rise 2475,82 }}
    twice      {FAIL {^ERROR block line \d+: src_tdata\[0\] rise given twice$}}
}
set wrong 0
foreach {case expectation} $expected {
    lassign $expectation verdict pattern
    set case_report $work_dir/$case/[file tail $report]
    set ::env(SIDE)      model
    set ::env(CORNER)    $corner
    set ::env(REPORT)    $case_report
    set ::env(FLOW_DIR)  $flow_dir
    set ::env(MODEL_DIR) $work_dir/$case
    if {[catch { exec sta -no_init -exit [file join [file dirname [info script]] .. .. scripts handoff_compare.tcl] \
                     > $work_dir/$case/compare.log 2>@1 } message]} {
        puts "handoff_fault: $case: the comparison stopped ($message)"
        incr wrong
        continue
    }
    set text [read_file $case_report]
    set final [lindex [split [string trimright $text] "\n"] end]
    set found [expr {$pattern eq "" || [regexp -line -- $pattern $text]}]
    set result [expr {[string match "handoff_compare: $verdict *" $final] && $found ? "as expected" : "NOT as expected"}]
    if {$result ne "as expected"} { incr wrong }
    puts "handoff_fault: $case, $result"
    if {$pattern ne ""} {
        foreach line [regexp -all -inline -line -- "^.*(?:$pattern).*\$" $text] { puts "  $line" }
    }
    puts "  $final"
}

if {$wrong} {
    puts "handoff_fault: FAIL, $wrong of [dict size $expected] cases not as expected"
    exit 1
}
puts "handoff_fault: PASS, [dict size $expected] cases as expected"

# Timing report of one mode and corner

source flow/views_load.tcl
set started [clock seconds]
set mode $::env(REPORT_MODE)
set corner [string toupper $::env(REPORT_CORNER)]
set database $::env(REPORT_DATABASE)
set spef $::env(REPORT_SPEF)
set output $::env(REPORT_OUTPUT)
file delete -force $output $output.tmp $output.liberty

proc progress {text} {
  puts "timing_reports: $::mode $::corner: $text"
  flush stdout
}

# Run a report command and return its text
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "timing_reports: $args: $message"
  }
  return $text
}

# Check the mode, the corner and the inputs
set scan_enable_held {func 0 shift 1}
if {![dict exists $scan_enable_held $mode]} {
  error "timing_reports: unknown mode '$mode', expected func or shift"
}
if {$corner ni {SS TT FF}} {
  error "timing_reports: unknown corner '$::env(REPORT_CORNER)', expected ss, tt or ff"
}
set sdc constraints/chukar_$mode.sdc
views_require $database $spef $sdc constraints/grade.tcl

# Load the corner's libraries
set libraries [views_libraries $corner]
progress "reading [llength $libraries] Liberty files"
suppress_message STA 1212

# Drop the condition on the clock gates' falling CLK to GCLK arc, as sign-off does in its copies of the
# SEQ libraries. With scan_en held at 1 the condition also disables the gate's unconditional arc, and
# shift mode would lose the paths of the gated registers.
set mended 0
file mkdir $output.liberty
foreach library $libraries {
  if {[file extension $library] eq ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      set library $output.liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
      incr mended $count
    }
  }
  read_liberty $library
}
file delete -force $output.liberty
progress "read the clock gates with $mended conditions dropped"

# Load the routed design
progress "reading $database"
read_db $database
views_check_models
progress "reading $spef"
views_read_spef $spef

# Read the mode with scan_en under its own case analysis. flow/config.mk exports SCAN_ENABLE_FREE for
# the implementation flow, and the func SDC would then leave scan_en free.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
progress "reading $sdc"
views_read_sdc $sdc
set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$scan_enable ne [dict get $scan_enable_held $mode]} {
  error "timing_reports: $sdc leaves scan_en at '$scan_enable', expected [dict get $scan_enable_held $mode]"
}
if {![info exists grade_late_cell] || ![info exists grade_late_memory]} {
  error "timing_reports: $sdc did not apply the end-of-life derates of constraints/grade.tcl"
}
progress "derates: grade_late_cell $grade_late_cell, grade_late_memory $grade_late_memory"

# Design totals
progress "updating timing"
set totals {}
foreach min_max {max min} {
  set text [capture report_worst_slack -$min_max -digits 1]
  if {![regexp "^worst slack $min_max (-?\[0-9.\]+)\\s*$" $text -> worst]} {
    error "timing_reports: can't read the $min_max worst slack from '[string trim $text]'"
  }
  set text [capture report_tns -$min_max -digits 1]
  if {![regexp "^tns $min_max (-?\[0-9.\]+)\\s*$" $text -> total]} {
    error "timing_reports: can't read the $min_max TNS from '[string trim $text]'"
  }
  dict set totals $min_max [list $worst $total [sta::endpoint_violation_count $min_max]]
}

# Sum each path group over the endpoints. An endpoint that a group does not time has the timer's
# infinite slack (1e30 s), so anything above 1e20 ps is skipped.
set endpoints [sta::endpoints]
progress "summarizing [llength $endpoints] endpoints by path group"
set groups {}
set timed_pins {max {} min {}}
set failing_pins {max {} min {}}
foreach group [sta::path_group_names] {
  foreach min_max {max min} {
    set timed 0
    set worst 0.0
    set total 0.0
    set failing 0
    foreach pin $endpoints {
      set slack [sta::endpoint_slack $pin $group $min_max]
      if {$slack > 1e20} {
        continue
      }
      if {!$timed || $slack < $worst} {
        set worst $slack
      }
      incr timed
      dict set timed_pins $min_max $pin 1
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
        dict set failing_pins $min_max $pin 1
      }
    }
    if {$timed} {
      dict set groups $group $min_max [list $timed $worst $total $failing]
    }
  }
}
if {![dict size $groups]} {
  error "timing_reports: no path group has a timed endpoint"
}

# Check the groups against the design totals
set design {}
foreach min_max {max min} {
  lassign [dict get $totals $min_max] worst total failing
  set group_worst {}
  dict for {group checks} $groups {
    if {[dict exists $checks $min_max]} {
      lappend group_worst [lindex [dict get $checks $min_max] 1]
    }
  }
  if {![llength $group_worst]} {
    error "timing_reports: no path group has a $min_max check"
  }
  if {abs([tcl::mathfunc::min {*}$group_worst] - $worst) > 0.06} {
    error "timing_reports: the path groups' $min_max worst slack [tcl::mathfunc::min {*}$group_worst] is not the design's $worst"
  }
  set counted [dict size [dict get $failing_pins $min_max]]
  if {$counted != $failing} {
    error "timing_reports: $counted endpoints fail $min_max in the path groups, the timer counts $failing"
  }
  dict set design $min_max [list [dict size [dict get $timed_pins $min_max]] $worst $total $failing]
}

# Write the summary table
set summary [format "%-14s %-6s %9s %10s %10s %8s\n" Group Check Endpoints WNS TNS Failing]
dict for {group checks} [dict merge $groups [dict create design $design]] {
  foreach {min_max check} {max setup min hold} {
    if {[dict exists $checks $min_max]} {
      lassign [dict get $checks $min_max] timed worst total failing
      append summary [format "%-14s %-6s %9d %10.1f %10.1f %8d\n" [string map {" " _} $group] $check \
                        $timed $worst $total $failing]
    }
  }
}

# Report the worst paths of each group
foreach {min_max check} {max setup min hold} {
  progress "reporting the worst $check paths"
  set text [capture report_checks -path_delay $min_max -group_path_count 10 -sort_by_slack \
              -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  set starts [regexp -all -line {^Startpoint: } $text]
  if {![llength $slacks] || [llength $slacks] != 2 * $starts} {
    error "timing_reports: the $check path report holds $starts startpoints and [expr {[llength $slacks] / 2}] slacks"
  }
  if {abs([lindex $slacks 1] - [lindex [dict get $totals $min_max] 0]) > 0.06} {
    error "timing_reports: the worst $check path has slack [lindex $slacks 1], the design [lindex [dict get $totals $min_max] 0]"
  }
  set paths($check) $text
  set path_count($check) $starts
}

# Report slew and capacitance limits
progress "checking slew and capacitance limits"
set slew_violators [sta::max_slew_violation_count]
set capacitance_violators [sta::max_capacitance_violation_count]
set limits [capture report_check_types -max_slew -max_capacitance -digits 1]
set split [string first "max capacitance\n" $limits]
foreach {check text} [list "max slew" [string range $limits 0 $split-1] "max capacitance" [string range $limits $split end]] {
  if {$split < 0 || [string first "$check\n" $text] < 0 ||
      ![regexp {\n\S+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text]} {
    error "timing_reports: no worst pin for $check in '[string trim $limits]'"
  }
}
set violators [capture report_check_types -max_slew -max_capacitance -violators -digits 1]
if {$slew_violators + $capacitance_violators > 0 && ![regexp {VIOLATED} $violators]} {
  error "timing_reports: $slew_violators slew and $capacitance_violators capacitance violators, but none listed"
}
if {[string trim $violators] eq ""} {
  set violators "No pin exceeds its max slew or max capacitance.\n"
}

# Write the report
progress "writing $output"
set handle [open $output.tmp w]
puts $handle "chukar timing report"
puts $handle ""
puts $handle "Mode       $mode (scan_en held at $scan_enable)"
puts $handle "Corner     $corner"
puts $handle "Database   [file normalize $database]"
puts $handle "SPEF       [file normalize $spef]"
puts $handle "SDC        $sdc"
puts $handle "Derates    grade_late_cell $grade_late_cell, grade_late_memory $grade_late_memory"
puts $handle "Units      ps, fF"
puts $handle ""
puts $handle "== Summary"
puts $handle ""
puts -nonewline $handle $summary
puts $handle ""
foreach min_max {max min} {
  lassign [dict get $totals $min_max] worst total failing
  puts $handle "worst slack $min_max $worst"
  puts $handle "tns $min_max $total"
  puts $handle "failing endpoints $min_max $failing"
}
puts $handle ""
puts $handle "== Setup paths, 10 worst of each path group ($path_count(setup) in all)"
puts $handle ""
puts -nonewline $handle $paths(setup)
puts $handle ""
puts $handle "== Hold paths, 10 worst of each path group ($path_count(hold) in all)"
puts $handle ""
puts -nonewline $handle $paths(hold)
puts $handle ""
puts $handle "== Slew and capacitance limits"
puts $handle ""
puts $handle "$slew_violators max slew violators, $capacitance_violators max capacitance violators"
puts $handle ""
puts $handle "-- Worst pin of each limit"
puts -nonewline $handle $limits
puts $handle ""
puts $handle "-- Violators"
puts -nonewline $handle $violators
close $handle
file rename -force $output.tmp $output

# Report the run
set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak_kb
close $handle
lassign [dict get $totals max] setup_worst
lassign [dict get $totals min] hold_worst
progress [format "setup %s ps, hold %s ps, done in %d s, peak memory %.1f GB" $setup_worst $hold_worst \
            [expr {[clock seconds] - $started}] [expr {$peak_kb / 1048576.0}]]

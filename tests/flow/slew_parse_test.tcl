# Check of the violator report parser in flow/eco_slew.tcl: it must return every pin of a report in the
# timer's format, and fail when it finds fewer pins than the timer counts (a line it cannot read).
# Run with: openroad -no_init -exit tests/flow/slew_parse_test.tcl

source [file join [file dirname [info script]] .. .. flow eco_slew.tcl]

set failed 0
proc expect_pins {name want text count} {
  if {[catch {eco_slew_parse $text $count 56} got]} {
    puts "FAIL $name: $got"
    incr ::failed
  } elseif {$got eq $want} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: got {$got}, expected {$want}"
    incr ::failed
  }
}
proc expect_error {name text count} {
  if {[catch {eco_slew_parse $text $count 56} got]} {
    puts "PASS $name ($got)"
  } else {
    puts "FAIL $name: parsed {$got} without an error"
    incr ::failed
  }
}

set report {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_231709_/A                             56.00   82.60  -26.60 (VIOLATED)
u_tracker.g_ring[1].row[46]$_DFF_P_/QN 56.00   56.30   -0.30 (VIOLATED)
}

puts "slew_parse_test: violator reports"
expect_pins "a report of two pins" {{_231709_/A 82.60} {{u_tracker.g_ring[1].row[46]$_DFF_P_/QN} 56.30}} $report 2
expect_pins "an empty report" {} "" 0
# Bad inputs
expect_error "a report with a column more than the parser reads" \
  [string map {"(VIOLATED)" "slow (VIOLATED)"} $report] 2
expect_error "a report that lists fewer pins than the timer counts" $report 3

if {$failed} {
  puts "slew_parse_test: $failed checks failed"
  exit 1
}
puts "slew_parse_test: all checks passed"

# End-of-life timing grade

# Find the corner of the loaded cell libraries
set grade_corners {}
foreach library [get_libs *] {
  set file_name [file tail [get_property $library filename]]
  if {[regexp {_(SS|TT|FF)_} $file_name -> corner]} {
    lappend grade_corners $corner
  }
}
if {![llength $grade_corners]} {
  error "grade.tcl: no SS, TT or FF cell library is loaded"
}

# Add aging to the 5% of variation: 6% at SS, 3% at FF. TT takes the slow corner's share, and a session
# that holds several corners takes the slowest one loaded, since a derate applies to every corner.
if {"SS" in $grade_corners || "TT" in $grade_corners} {
  set grade_late_cell 1.11
  set grade_late_memory 1.16
} else {
  set grade_late_cell 1.08
  set grade_late_memory 1.13
}

# Derate cells and nets
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Derate the SRAMs. Their Liberty is a typical view only, so they take 10% of variation instead of 5%.
set_timing_derate -late -cell_delay $grade_late_memory [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]

# Limit transitions: 70 ps on data nets and 45 ps on clock nets at SS. OpenSTA looks the clock-path
# limit up only at ideal clock pins, which it does not check, so once the clocks are propagated it holds
# no pin to 45 ps. The flow's clock split holds every clock net pin to it on the routed wires instead, and
# make report-physical checks it.
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

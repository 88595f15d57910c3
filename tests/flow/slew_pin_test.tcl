# Check of the pin lookup in flow/eco_slew.tcl (eco_slew_pin): a pin named as the timer's violator report
# names it must be found, both a register pin whose instance name holds brackets and a bit of a memory's
# bus pin, and a pin that does not exist must give an empty list (which the callers stop on).
# Run with: openroad -no_init -exit tests/flow/slew_pin_test.tcl

set here [file dirname [info script]]
source [file join $here .. .. flow eco_slew.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog [file join $here slew_pin_test.v]
link_design slew_pin_test

set failed 0
proc expect_pin {name} {
  set pin [eco_slew_pin $name]
  if {[llength $pin] == 1 && [get_full_name $pin] eq $name} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: got {[llength $pin] pins}"
    incr ::failed
  }
}
proc expect_none {name} {
  set pin [eco_slew_pin $name]
  if {[llength $pin] == 0} {
    puts "PASS no pin $name"
  } else {
    puts "FAIL $name: found [get_full_name $pin], which does not exist"
    incr ::failed
  }
}

puts "slew_pin_test: pin names of a violator report"
expect_pin {u_tracker.g_ring[1].row[46]$_DFF_P_/QN}
expect_pin {u_inv_ram.u_macro/wd_in[30]}
expect_pin {u_inv_ram.u_macro/clk}
# Bad inputs
expect_none {u_inv_ram.u_macro/wd_in[40]}
expect_none {u_tracker.g_ring[2].row[46]$_DFF_P_/QN}

if {$failed} {
  puts "slew_pin_test: $failed checks failed"
  exit 1
}
puts "slew_pin_test: all checks passed"

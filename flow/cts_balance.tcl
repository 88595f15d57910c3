# Clock gate balancing after the tree

# The tree builder balances the gated branches coarsely: each clock gate's registers arrive within a
# few picoseconds of each other, but the gates themselves spread over 200 ps. Delay the early gates
# with buffers in front of their clock pins, so that every gated branch lands near the median arrival
# of the ungated registers. Hanging a late gate higher up the tree was tried and made the spread wider,
# since the longer wire and the extra load on the upper net cost more than the level saved.
set block [ord::get_db_block]
set balance_buffer BUFx2_ASAP7_75t_L
set balance_window 20.0
set ::clock_balance_count 0

# Find the clock gate or port above a register's clock pin
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 40} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net NULL
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set net [$other getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the slow-corner arrival at every register and memory clock pin of clk, by clock gate
proc gated_arrivals {} {
  upvar block block
  set ungated {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|fakeram)} $master]} {
      continue
    }
    set pin_name [expr {[string match fakeram* $master] ? "clk" : "CLK"}]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [clock_gate_above $iterm]
    set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
    if {$gate eq "clk"} {
      lappend ungated $arrival
    } elseif {$gate ne "" && $gate ne "pclk"} {
      dict lappend gated [$gate getName] $arrival
    }
  }
  return [list $ungated $gated]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Measure, then move the gates in up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  lassign [gated_arrivals] ungated gated
  set target [median $ungated]
  set all $ungated
  foreach name [dict keys $gated] {
    lappend all {*}[dict get $gated $name]
  }
  set sorted [lsort -real $all]
  puts [format "cts_balance: round %d, ungated median %.1f ps, all sinks %.1f to %.1f ps" $round $target \
    [lindex $sorted 0] [lindex $sorted end]]
  set delayed 0
  foreach name [dict keys $gated] {
    set arrivals [lsort -real [dict get $gated $name]]
    set center [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set gate_x [lindex [$gate getLocation] 0]
    set gate_y [lindex [$gate getLocation] 1]

    # Delay an early gate by a chain of buffers on its clock pin, about 20 ps each
    if {$center < $target - $balance_window} {
      set count [expr {max(1, int(round(($target - $center) / 20.0)))}]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] \
          "clkbal_[incr ::clock_balance_count]"]
        set new_net [odb::dbNet_create $block "clkbal_net_$::clock_balance_count"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $new_net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
      }
      incr delayed
    }
  }
  puts "cts_balance: round $round delayed $delayed gates"
  if {$delayed == 0} {
    break
  }
}

# Connect the new buffers' supplies
global_connect

# Report the spread left
estimate_parasitics -placement
lassign [gated_arrivals] ungated gated
set all $ungated
foreach name [dict keys $gated] {
  lappend all {*}[dict get $gated $name]
}
set sorted [lsort -real $all]
puts [format "cts_balance: clk sinks arrive from %.1f to %.1f ps at the slow corner" [lindex $sorted 0] \
  [lindex $sorted end]]

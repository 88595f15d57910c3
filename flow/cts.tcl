# After the clock tree: memories on the register tree, constraints again, timing repair

set block [ord::get_db_block]

# Trace a clock net up to its port. Returns the port's name if only buffers and inverters lie between,
# and an empty string behind a clock gate or any other cell.
proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Give each memory clock pin a driver of its own, fed from the net one level above the nearest leaf
# of the ungated register tree. A memory pin is 25 fF, about fifty register clock pins, and on a shared
# leaf it made that leaf late. One level up and with a light load, the memory lands at the early edge of
# the register arrivals, so that the 50 ps hold of its inputs needs few buffers.
set memory_driver_cell BUFx6f_ASAP7_75t_SL
set ::memory_clock_drivers {}
if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins]} {
  set leaves {}
  foreach net [$block getNets] {
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDFH|DFFH|DFFL|ASYNC)} [[[$iterm getInst] getMaster] getName]] &&
                [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set root [clock_root $net]
    if {$root eq ""} {
      continue
    }
    set upper NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upper [$iterm getNet]
      }
    }
    if {$upper ne "NULL"} {
      lappend leaves [list $upper $root {*}[$driver getLocation]]
    }
  }
  set count 0
  foreach entry $::memory_clock_pins {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set port [clock_root [$block findNet $old_net]]
    if {$port eq ""} {
      set port clk
    }
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net root lx ly
      if {$root ne $port} {
        continue
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "cts: no leaf net of $port for memory $name"
    }

    # Place the driver just outside the halo, level with the pin
    set box [$inst getBBox]
    set room [expr {3 * [$block getDbUnitsPerMicron]}]
    set driver_x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $room : [$box xMin] - $room}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_driver_cell] "memory_clock_[incr count]"]
    set net [odb::dbNet_create $block "memory_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $driver_x $y
    $buffer setPlacementStatus PLACED
    lappend ::memory_clock_drivers [$buffer getName]
    puts [format "cts: memory %s clock on driver %s from net %s of %s, %.1f um from the leaf driver" $name \
      [$buffer getName] [$best getName] $port [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  global_connect
}

# Read the constraints again with the tree built, so that the port budgets count from the mean clock
# arrival at the registers. ORFS has dropped SDC_FILE by this stage, hence a name of the flow's own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cts_balance.tcl

# Move each memory driver up the tree until the memory lands at the early edge of the register arrivals,
# within 10 ps of the earliest register. A late memory clock turns each memory input's 50 ps hold into a
# chain of hold buffers. A level takes 20 to 25 ps, so a move that would clock the memory before the
# earliest register is not made: in full-04 such moves put the memories 6 to 20 ps ahead of every
# register, and the routed skew over all sinks reached 87 ps with 67 ps among the registers. The delay
# from a net's source to the memory pin is taken as it is now.
if {[llength $::memory_clock_drivers]} {
  estimate_parasitics -placement
  set earliest inf
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] && [clock_gate_above [$inst findITerm CLK]] ni {pclk {}}} {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
  }
  set early_edge [expr {$earliest + 10.0}]
  set moves {}
  foreach name $::memory_clock_drivers {
    set driver [$block findInst $name]
    set memory_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    set arrival [get_property $memory_pin arrival_max_rise]
    set net [[$driver findITerm A] getNet]
    set source [$net getFirstOutput]
    set offset [expr {$arrival - [get_property [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"] arrival_max_rise]}]
    set levels 0
    while {$arrival > $early_edge} {
      set source [$net getFirstOutput]
      if {$source eq "NULL" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$source getInst] findITerm A] getNet]
      set upper_source [$upper getFirstOutput]
      if {$upper_source eq "NULL"} {
        break
      }
      set upper_arrival [expr {[get_property [get_pins "[[$upper_source getInst] getName]/[[$upper_source getMTerm] getName]"] arrival_max_rise] + $offset}]
      if {$upper_arrival < $earliest} {
        break
      }
      set net $upper
      set arrival $upper_arrival
      incr levels
    }
    if {$levels} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
    }
    lappend moves $name $levels
  }
  estimate_parasitics -placement
  foreach {name levels} $moves {
    set memory_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    puts [format "cts: %s drives its memory at %.1f ps, %d levels up; registers from %.1f ps" $name \
      [get_property $memory_pin arrival_max_rise] $levels $earliest]
  }
}
report_clock_skew -setup

# Restitch the scan chains by clock leaf before the hold repair
source flow/scan_reorder.tcl

# Legalize the balancing buffers and the moved scan buffers. The repairs run at the start of the global
# route stage (flow/cts_repair.tcl), in a session of their own: run here, after the edits above,
# repair_design stopped on a stale pin (ORD-2018, or a crash in RepairDesign::repairDriver), while the
# same database passed it once written and read again.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

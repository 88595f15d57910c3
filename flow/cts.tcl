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

# Hang each memory's clock pin on the nearest leaf net of the ungated register tree of its own clock:
# a net that drives registers and is reached from the port through buffers only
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
    if {$root ne ""} {
      lappend leaves [list $net $root {*}[$driver getLocation]]
    }
  }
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
    $iterm connect $best
    puts [format "cts: memory %s clock on leaf net %s of %s, driver %.1f um away" $name [$best getName] \
      $port [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# Read the constraints again with the tree built, so that the port budgets count from the mean clock
# arrival at the registers. ORFS has dropped SDC_FILE by this stage, hence a name of the flow's own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cts_balance.tcl
report_clock_skew -setup

# Repair setup on the worst 5% of the failing endpoints, then every hold miss, and legalize the new
# cells. Repairing every setup endpoint took over an hour on 2,000 endpoints without closing them. Hold
# repair stopped at its default 10,000 passes with 24 ns of TNS left on 13,000 failing scan links.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup -repair_tns 5 -skip_last_gasp
}
repair_timing_helper -hold -max_passes 40000
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

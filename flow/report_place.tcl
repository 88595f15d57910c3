# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set counts {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^TAPCELL|^FILLER|^DECAP} $cell]} {
    set kind physical
  } elseif {[regexp {^(SDFH|DFFHQN)} $cell]} {
    set kind flop
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $cell]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr counts $kind
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[dict exists $area $kind]} {
    set cell_area [expr {$cell_area + [dict get $area $kind]}]
  }
  dict set area $kind $cell_area
  if {$kind ni {macro physical}} {
    dict incr counts all
    regexp {_ASAP7_75t_(\w+)$} $cell -> flavor
    dict incr counts "vt_$flavor"
  }
}
puts "Cells:"
foreach kind {all flop clock_gate logic buffer inverter macro physical} {
  set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set used [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts [format "  %-10s %7d %10.1f um2" $kind $number $used]
}
foreach flavor {L R SL} {
  set number [expr {[dict exists $counts vt_$flavor] ? [dict get $counts vt_$flavor] : 0}]
  puts [format "  VT %-3s %7d %5.1f%%" $flavor $number [expr {100.0 * $number / [dict get $counts all]}]]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set placed_area [expr {[tcl::mathop::+ {*}[dict values $area]]}]
puts [format "Core %.2f x %.2f um, %.1f%% used after placement" [expr {double([$core dx]) / $micron}] \
  [expr {double([$core dy]) / $micron}] [expr {100.0 * $placed_area / $core_area}]]

# Report setup and hold at each corner
foreach corner {slow fast} {
  foreach {check delay} {Setup max Hold min} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts [format "%s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $corner $worst $total $failing]
  }
}

# List the worst setup paths at SS with their logic depth
puts "Worst setup paths at SS (slack ps, cells, start -> end):"
set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  regsub {/[A-Z]+$} $start {} start_register
  regsub {\[[0-9]+\]} $start_register {[*]} start_key
  regsub {/[A-Z]+$} $end {} end_register
  regsub {\[[0-9]+\]} $end_register {[*]} end_key
  if {[dict exists $seen "$start_key $end_key"]} {
    continue
  }
  dict set seen "$start_key $end_key" 1
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_register_clock]} {
      incr depth
    }
  }
  puts [format "  %7.1f %3d  %s -> %s" [get_property $path_end slack] $depth $start $end]
  if {[dict size $seen] >= 25} {
    break
  }
}

# Measure how far the stream registers sit from their pins
proc register_distance {ports direction} {
  upvar micron micron
  set worst 0.0
  set count 0
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    set registers {}
    for {set hops 0} {$hops < 12 && $net ne "NULL"} {incr hops} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {$direction eq "in" && [$iterm isInputSignal]} {
          if {[regexp {^(SDFH|DFFHQN)} $cell]} {
            lappend registers $inst
          } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} { set next [$output getNet] }
            }
          }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
          if {[regexp {^(SDFH|DFFHQN)} $cell]} {
            lappend registers $inst
          } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal]} { set next [$input getNet] }
            }
          }
        }
      }
      set net $next
    }
    foreach register $registers {
      set box [$register getBBox]
      set distance [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)) / $micron}]
      set worst [expr {max($worst, $distance)}]
      incr count
    }
  }
  return [list $count $worst]
}
set beam_ports [lmap bterm [$block getBTerms] {expr {[string match beam_* [$bterm getName]] ? [$bterm getName] : [continue]}}]
set symbol_ports [lmap bterm [$block getBTerms] {expr {[string match sym_* [$bterm getName]] ? [$bterm getName] : [continue]}}]
lassign [register_distance $beam_ports in] count worst
puts [format "Input registers: %d, farthest %.1f um from the west pins" $count $worst]
lassign [register_distance $symbol_ports out] count worst
puts [format "Output registers: %d, farthest %.1f um from the east pins" $count $worst]

# Estimate congestion with a global route that is not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# Physical targets

set started [clock seconds]
set passed 0
set failed 0

# Print progress with the time since the start
proc step {text} {
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::started}] $text]
}

# Report one target. A figure that is not a number fails, with the reason in place of the figure.
proc check {name figure relation target unit {note ""}} {
  if {![string is double -strict $target]} {
    set met 0
    set text "the target '$target' is not a number"
  } elseif {[string is double -strict $figure]} {
    set met [expr "$figure $relation $target"]
    set text [format "%.1f %s (target %s %s %s)" $figure $unit $relation $target $unit]
  } else {
    set met 0
    set text "[expr {$note eq "" ? "no figure" : $note}] (target $relation $target $unit)"
    set note ""
  }
  if {$note ne ""} {
    append text ", $note"
  }
  if {$met} {
    puts "PASS $name: $text"
    incr ::passed
  } else {
    puts "FAIL $name: $text"
    incr ::failed
  }
}

# Print the summary and exit, with 1 on any failure
proc finish {} {
  puts "Physical: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Read one input. An input that can't be read fails every target, so stop there.
proc read_input {args} {
  if {[catch {uplevel #0 $args} message]} {
    puts "FAIL inputs: $args: $message"
    incr ::failed
    finish
  }
}

# Take a setting from the environment. Each target can be tightened there.
proc setting {name default} {
  expr {[info exists ::env(PHYSICAL_$name)] ? $::env(PHYSICAL_$name) : $default}
}
set skew_limit [setting SKEW_LIMIT 80]
set insertion_limit [setting INSERTION_LIMIT 350]
set trunk_minimum [setting TRUNK_MINIMUM 90]
set slvt_limit [setting SLVT_LIMIT 25]
set hold_limit [setting HOLD_LIMIT 8]
set clock_slew_limit [setting CLOCK_SLEW_LIMIT 45]
set utilization_limit [setting UTILIZATION_LIMIT 70]

# Find the inputs
set database [setting DATABASE ""]
set sdc_file [setting SDC constraints/chukar_func.sdc]
if {![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "(FLOW_HOME unset)"}]
set library_dir $platform_dir/lib/NLDM
set libraries {}
foreach {corner grade} {slow SS fast FF} {
  set files {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${grade}_nldm_211120.lib.gz INVBUF_${vt}VT_${grade}_nldm_220122.lib.gz \
                    OA_${vt}VT_${grade}_nldm_211120.lib.gz SIMPLE_${vt}VT_${grade}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${grade}_nldm_220123.lib] {
      lappend files $library_dir/asap7sc7p5t_$name
    }
  }
  lappend files $library_dir/fakeram7_64x256.lib $library_dir/fakeram7_256x32.lib
  dict set libraries $corner [setting [string toupper $corner]_LIBS $files]
}

# Stop on a missing input, since no target can be measured without it
set missing 0
foreach file [list $database $sdc_file flow/parasitics.tcl {*}[dict get $libraries slow] {*}[dict get $libraries fast]] {
  if {![file isfile $file]} {
    puts "FAIL inputs: '$file' is missing"
    incr missing
  }
}
if {$missing} {
  incr failed
  finish
}

# Read the libraries of both corners and the database
step "Reading [llength [dict get $libraries slow]] Liberty files at SS and [llength [dict get $libraries fast]] at FF"
suppress_message STA 1212
define_corners slow fast
dict for {corner files} $libraries {
  foreach file $files {
    read_input read_liberty -corner $corner $file
  }
}
step "Reading $database"
read_input read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Check that every cell has a model at both corners
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
set unmodelled {}
foreach master [dict keys $masters] {
  set cell [$master getName]
  if {[$master isBlock]} {
    set models [llength [get_lib_cells -quiet */$cell]]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  } else {
    set models [expr {[llength [get_lib_cells -quiet *_SS_*/$cell]] && [llength [get_lib_cells -quiet *_FF_*/$cell]]}]
  }
  if {!$models} {
    lappend unmodelled $cell
  }
}
if {[llength $unmodelled]} {
  puts "FAIL inputs: no Liberty model at both corners for [llength $unmodelled] cells ([lrange $unmodelled 0 5])"
  incr failed
  finish
}

# Walk a clock from its port. A net that reaches a register or memory clock pin is a leaf, as the router
# and the parasitics estimate take it, and the nets above the leaves drive only buffers, inverters and
# clock gates.
proc clock_network {net} {
  set network [dict create upper {} leaves {} buffers 0 gates 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
        set leaf 1
        continue
      }
      dict incr network [expr {[string match ICG* $cell] ? "gates" : "buffers"}]
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [llength [$next getITerms]] > 1} {
          lappend queue $next
        }
      }
    }
    dict lappend network [expr {$leaf ? "leaves" : "upper"}] $net
  }
  return $network
}

# Add up a net's routed wire length by layer, in database units. Vias and patches add none.
proc wire_by_layer {net totals_name} {
  upvar $totals_name totals
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set layer [[$decoder getLayer] getName]
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
      }
      set last $point
    }
  }
}

# Trace the clock networks
set clocks {clk pclk}
set upper_nets {}
set leaf_nets {}
set tree_buffers 0
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL clock $clock: no port $clock with a net"
    incr failed
    continue
  }
  set network [clock_network [$port getNet]]
  step [format "Clock %s: %d nets above the leaves, %d leaf nets, %d buffers and inverters, %d clock gates" \
    $clock [llength [dict get $network upper]] [llength [dict get $network leaves]] \
    [dict get $network buffers] [dict get $network gates]]
  lappend upper_nets {*}[dict get $network upper]
  lappend leaf_nets {*}[dict get $network leaves]
  incr tree_buffers [dict get $network buffers]
}

# Measure the clock wires by layer
set upper_wire {}
set leaf_wire {}
set unrouted 0
foreach {nets totals} [list $upper_nets upper_wire $leaf_nets leaf_wire] {
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      wire_by_layer $net $totals
    }
  }
}
set upper_total [tcl::mathop::+ 0 {*}[dict values $upper_wire]]

# Name the nets above the leaves that put the most wire below the trunk layers
set below_trunk {}
set below_only 0
foreach net $upper_nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set layers {}
  wire_by_layer $net layers
  set low 0
  set high 0
  dict for {layer length} $layers {
    if {$layer in {M6 M7}} {
      incr high $length
    } else {
      incr low $length
    }
  }
  if {$low > 0} {
    lappend below_trunk [list $low $high [llength [$net getITerms]] [$net getName]]
    if {$high == 0} {
      incr below_only
    }
  }
}
if {[llength $below_trunk]} {
  set low_sum [tcl::mathop::+ 0 {*}[lmap item $below_trunk {lindex $item 0}]]
  puts [format "Nets above the leaves with wire below M6: %d of %d, %.1f um; %d of them have no wire on M6 or M7" \
    [llength $below_trunk] [llength $upper_nets] [expr {double($low_sum) / $micron}] $below_only]
  puts [format "  %10s %10s %5s  %s" "below M6" "M6, M7" pins net]
  foreach item [lrange [lsort -integer -decreasing -index 0 $below_trunk] 0 9] {
    lassign $item low high pins name
    puts [format "  %10.1f %10.1f %5d  %s" [expr {double($low) / $micron}] [expr {double($high) / $micron}] $pins $name]
  }
}
set leaf_total [tcl::mathop::+ 0 {*}[dict values $leaf_wire]]
if {$upper_total + $leaf_total > 0} {
  puts "Clock wire length by layer (um):"
  puts [format "  %-6s %13s %10s %10s" layer "above leaves" leaves all]
  foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $upper_wire] [dict keys $leaf_wire]]]] {
    set above [expr {[dict exists $upper_wire $layer] ? double([dict get $upper_wire $layer]) / $micron : 0.0}]
    set below [expr {[dict exists $leaf_wire $layer] ? double([dict get $leaf_wire $layer]) / $micron : 0.0}]
    puts [format "  %-6s %13.1f %10.1f %10.1f" $layer $above $below [expr {$above + $below}]]
  }
  puts [format "  %-6s %13.1f %10.1f %10.1f" total [expr {double($upper_total) / $micron}] \
    [expr {double($leaf_total) / $micron}] [expr {double($upper_total + $leaf_total) / $micron}]]
}

# Check the trunk layers: the share of the wire above the leaves on M6 and M7
set trunk 0
foreach layer {M6 M7} {
  if {[dict exists $upper_wire $layer]} {
    incr trunk [dict get $upper_wire $layer]
  }
}
if {!$upper_total} {
  check "trunk layers" "" >= $trunk_minimum % "no routed clock wires above the leaves"
} elseif {$unrouted} {
  check "trunk layers" "" >= $trunk_minimum % "$unrouted clock nets have no routed wires"
} else {
  check "trunk layers" [expr {100.0 * $trunk / $upper_total}] >= $trunk_minimum % \
    [format "%.1f of %.1f um above the leaves on M6 and M7" [expr {double($trunk) / $micron}] \
      [expr {double($upper_total) / $micron}]]
}

# Count cells and area. Taps, fillers and decaps are physical only and left out of the logic.
set logic 0
set logic_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set hold_list {}
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $cell]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $cell]} {
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL $cell]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $cell]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
      lappend hold_list $inst $area
    }
  }
}

# Check the SLVT share of the logic cells
check "SLVT share" [expr {$logic ? 100.0 * $slvt / $logic : ""}] <= $slvt_limit % \
  "$slvt of $logic cells without taps and fill"

# Check the area of the hold buffers, which repair_timing names hold<n>
check "hold buffer area" [expr {$logic_area > 0 ? 100.0 * $hold_area / $logic_area : ""}] < $hold_limit % \
  [format "%d buffers, %.1f of %.1f um2 of logic cells" $hold_buffers $hold_area $logic_area]

# Find the single input and output nets of a buffer or inverter
proc buffer_nets {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  list $input $output
}

# Tell whether a net comes from a flop's QN through buffers and inverters
proc from_flop {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(SDFH|DFFH|DFFL)} $cell]} {
      return [expr {[[$driver getMTerm] getName] eq "QN"}]
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return 0
    }
    set net [lindex [buffer_nets [$driver getInst]] 0]
  }
  return 0
}

# Tell whether a net reaches a scan input or scan_out port through buffers and inverters (scan), or a
# memory input through hold buffers alone (memory). Answers are kept, since hold buffers share paths.
proc reaches {net kind} {
  global reached
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $reached $kind $net]} {
    return [dict get $reached $kind $net]
  }
  dict set reached $kind $net 0
  set found 0
  if {$kind eq "scan"} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set found 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {$found || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {$kind eq "scan" && [regexp {^SDFH} $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      set found 1
    } elseif {$kind eq "memory" && [$master isBlock]} {
      set found 1
    } elseif {$kind eq "scan" && [regexp {^(BUF|HB|INV)} $cell] ||
              $kind eq "memory" && [regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $cell]} {
      set found [reaches [lindex [buffer_nets $inst] 1] $kind]
    }
  }
  dict set reached $kind $net $found
  return $found
}

# Sort the hold buffers by cause: a scan link from a flop's QN to a scan input or scan_out port, a
# memory input driven through hold buffers, or any other path
set reached [dict create scan {} memory {}]
set causes [dict create "scan link" {0 0.0} "SRAM input" {0 0.0} other {0 0.0}]
foreach {inst area} $hold_list {
  lassign [buffer_nets $inst] input output
  if {[reaches $output scan] && [from_flop $input]} {
    set cause "scan link"
  } elseif {[reaches $output memory]} {
    set cause "SRAM input"
  } else {
    set cause other
  }
  lassign [dict get $causes $cause] count sum
  dict set causes $cause [list [incr count] [expr {$sum + $area}]]
}
puts "Hold buffers by cause:"
dict for {cause figures} $causes {
  lassign $figures count sum
  puts [format "  %-11s %7d buffers %9.1f um2 %6.2f%% of logic cell area" $cause $count $sum \
    [expr {$logic_area > 0 ? 100.0 * $sum / $logic_area : 0.0}]]
}

# Check utilization: logic cells, taps and memories over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
check "utilization" [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}] <= $utilization_limit % \
  [format "%.1f um2 of cells, %.1f um2 of taps and %.1f um2 of memories in %.1f um2 of core" $logic_area \
    $tap_area $macro_area $core_area]

# Read the constraints, with the clock arrivals measured on the tree when there is one
set ::clock_tree_built [expr {$tree_buffers > 0}]
step "Reading $sdc_file ([expr {$::clock_tree_built ? "clock tree built" : "no clock tree"}])"
read_input read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

# Take parasitics from the routed wires where there are any, else from the global route or the placement
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr routed [expr {[$net getWire] ne "NULL"}]
    incr guided [expr {[llength [$net getGuides]] > 0}]
  }
}
if {$routed} {
  set rules $platform_dir/rcx_patterns.rules
  step "Extracting $routed routed nets with [file tail $rules]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef /tmp/report_physical.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires, the same at both corners"
} elseif {$guided} {
  step "Estimating parasitics from the global route of $guided nets"
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  step "Estimating parasitics from the placement"
  estimate_parasitics -placement
  set parasitics "estimated from the placement, clock nets on M6 and M7"
}
puts "Parasitics: $parasitics"

# Collect the latest arrival of the rising clock at every register and memory clock pin, at each corner.
# Clock gates are not sinks. Arrivals come from the late analysis and include the derates of the
# constraints.
step "Timing the clock arrivals"
sta::find_timing
set memory_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend memory_cells [$master getName]
    }
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[[[$pin instance] cell] name] in $memory_cells ? "memory" : "register"}]
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {![dict exists $latest "$clock $corner"] || $time > [dict get $latest "$clock $corner"]} {
        dict set latest "$clock $corner" $time
      }
    }
  }
  $paths finish
  dict for {key time} $latest {
    dict lappend arrivals "$key $kind" $time
  }
}

# Check the skew of each clock at each corner and its insertion delay at SS: the spread and the largest
# of the sink arrivals, memories included
puts "Sink arrivals: latest rising clock at register and memory clock pins, late analysis with derates"
foreach clock $clocks {
  foreach corner {slow fast} {
    set key "$clock $corner"
    set registers [expr {[dict exists $arrivals "$key register"] ? [dict get $arrivals "$key register"] : {}}]
    set memories [expr {[dict exists $arrivals "$key memory"] ? [dict get $arrivals "$key memory"] : {}}]
    set all [concat $registers $memories]
    if {![llength $all]} {
      check "skew $clock $corner" "" <= $skew_limit ps "no propagated clock arrives at a sink"
      if {$corner eq "slow"} {
        check "insertion delay $clock $corner" "" <= $insertion_limit ps "no propagated clock arrives at a sink"
      }
      continue
    }
    set earliest [tcl::mathfunc::min {*}$all]
    set latest [tcl::mathfunc::max {*}$all]
    set line [format "Clock %s at %s: %d registers" $clock $corner [llength $registers]]
    if {[llength $registers]} {
      append line [format " %.1f to %.1f ps (mean %.1f)" [tcl::mathfunc::min {*}$registers] \
        [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    }
    if {[llength $memories]} {
      append line [format ", %d memories %.1f to %.1f ps" [llength $memories] [tcl::mathfunc::min {*}$memories] \
        [tcl::mathfunc::max {*}$memories]]
    }
    puts $line
    check "skew $clock $corner" [expr {$latest - $earliest}] <= $skew_limit ps \
      [format "%d sinks, %.1f to %.1f ps" [llength $all] $earliest $latest]
    if {$corner eq "slow"} {
      check "insertion delay $clock $corner" $latest <= $insertion_limit ps
    } else {
      puts [format "Insertion delay %s at %s: %.1f ps" $clock $corner $latest]
    }
  }
}

# Check the slew at every pin of the clock nets at SS: tree buffers and inverters, clock gates, memory
# and register clock pins. OpenSTA applies the SDC's clock-path transition limit to no pin once clocks
# are propagated, so neither the flow's repairs nor sign-off's electrical check hold these pins to it.
# The SS slew is the larger of the two corners' at every pin.
step "Timing the slew at the pins of [expr {[llength $upper_nets] + [llength $leaf_nets]}] clock nets at SS"
set ps [sta::time_sta_ui 1e-12]
set clock_pins 0
set clock_over {}
set worst_clock_slew ""
set worst_clock_pin ""
set untimed {}
foreach net [concat $upper_nets $leaf_nets] {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend untimed $name
      continue
    }
    set slew [expr {[get_property $pin slew_max] / $ps}]
    incr clock_pins
    if {$worst_clock_slew eq "" || $slew > $worst_clock_slew} {
      set worst_clock_slew $slew
      set worst_clock_pin $name
    }
    if {$slew > $clock_slew_limit} {
      lappend clock_over [list $slew $name]
    }
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $clock_over] 0 9] {
  puts [format "  clock pin over the limit: %.1f ps %s" {*}$item]
}
if {[llength $untimed]} {
  check "clock net slew SS" "" <= $clock_slew_limit ps \
    "[llength $untimed] clock net pins not found by the timer ([lrange $untimed 0 2])"
} elseif {!$clock_pins} {
  check "clock net slew SS" "" <= $clock_slew_limit ps "no clock net pin"
} else {
  check "clock net slew SS" $worst_clock_slew <= $clock_slew_limit ps \
    [format "%s; %d of %d pins over, %s" $worst_clock_pin [llength $clock_over] $clock_pins $parasitics]
}

finish

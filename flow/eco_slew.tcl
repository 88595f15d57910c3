# Slew repair on routed wires, for the pins that repair_design leaves over a target
#
# repair_design sizes its buffers and drivers on a Steiner estimate of each net, so a net that the route
# took two or three times its half-perimeter can stay over the limit after it: after the second ECO pass
# of full-05, _231709_/A at 82.6 ps on net133888 (49.2 um of half-perimeter, 111.1 um of wire), which
# repair_design left as it was. On a long detour the wire's own resistance sets most of the slew at the
# far loads, so a larger driver alone may not reach it.
#
# eco_slew_repair takes every data pin whose slew, as timed (routed parasitics on unchanged nets), is over
# the target (the design's limit less ECO_SLEW_MARGIN ps, or less repair_design's margin: 56 ps with the
# flow's 20%), and per net:
#   1. tries the driver's larger variants of the same function and pins (every threshold voltage, cells
#      on the dont-use list left out), smallest first, and keeps the first one that brings every load of
#      the net and every load of the driver's input nets under the target;
#   2. failing that, keeps the driver and puts a buffer (ECO_SLEW_BUFFER) halfway between the driver and
#      each pin still over the target, driving that pin alone, so that each wire is about half as long.
# It reports every change and the pins over the target and over the limit after it. Clock nets are left
# to the clock split (flow/clock_split.tcl) and only reported. The caller legalizes and routes again.

proc eco_slew_log {text} {
  puts "eco_slew: $text"
  flush stdout
}

# Pins over a slew limit (ps) as {pin slew_ps} pairs, from the timer's own violator report
proc eco_slew_pins_over {limit_ps design_limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -digits 2} message]
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set_max_transition $design_limit_ps [current_design]
  if {$failed} {
    error "eco_slew: report_check_types: $message"
  }
  return [eco_slew_parse $text $count $limit_ps]
}

# The {pin slew} pairs of a violator report; an error unless there are as many as the timer counts
proc eco_slew_parse {text count limit_ps} {
  set pins {}
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      if {![dict exists $seen $pin]} {
        dict set seen $pin 1
        lappend pins [list $pin $slew]
      }
    }
  }
  if {[llength $pins] != $count} {
    error "eco_slew: parsed [llength $pins] pins over $limit_ps ps, the timer counts $count"
  }
  return $pins
}

# The timer's pin for a pin name as the timer reports it, or an empty list. The brackets in an instance
# name (u_tracker.g_ring[1].row[46]$_DFF_P_/QN) are escaped for the pattern; those of a macro's bus pin
# (u_inv_ram.u_macro/wd_in[100]) index the bus, so there only the instance part is escaped. Run full-09
# stopped in its second ECO pass on such a memory input pin.
proc eco_slew_pin {name} {
  set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  if {[llength $pin] == 1} {
    return $pin
  }
  set slash [string last "/" $name]
  if {$slash <= 0} {
    return $pin
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  return [get_pins -quiet "[string map {"[" "\\[" "]" "\\]"} $inst]/$term"]
}

proc eco_slew_ps {pin} {
  return [expr {[get_property $pin slew_max] / [sta::time_sta_ui 1e-12]}]
}

# Whether a name in the timer's violator report is a port of the block (the report lists a port by its
# bare name, such as pclk, which names no instance pin)
proc eco_slew_is_port {name} {
  # A bit of a bus port (scan_out[3]) as written, or a port whose name holds brackets, escaped
  if {[llength [get_ports -quiet $name]] == 1} {
    return 1
  }
  return [expr {[llength [get_ports -quiet [string map {"[" "\\[" "]" "\\]"} $name]]] == 1}]
}

# The loads and the driver of the timer's net
proc eco_slew_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc eco_slew_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Worst slew (ps) over the loads of the timer's net
proc eco_slew_net_worst {net} {
  set worst 0.0
  foreach pin [eco_slew_loads $net] {
    set slew [eco_slew_ps $pin]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Worst slew (ps) over the loads of the nets that feed an instance's inputs
proc eco_slew_fanin {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew [eco_slew_net_worst $net]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc eco_slew_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_slew_signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# Larger variants of a master: the same function name and signal pins, no narrower, smallest first
proc eco_slew_larger {master} {
  set name [$master getName]
  set pattern {^([A-Za-z0-9]+?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern $name -> function]} {
    return {}
  }
  set pins [eco_slew_signal_pins $master]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set cname [$candidate getName]
      if {$cname eq $name || [eco_slew_dont_use $cname]} {
        continue
      }
      if {![regexp $pattern $cname -> cfunction]} {
        continue
      }
      if {$cfunction ne $function || [eco_slew_signal_pins $candidate] ne $pins} {
        continue
      }
      if {[$candidate getWidth] < [$master getWidth]} {
        continue
      }
      lappend found [list $candidate [$candidate getWidth] $cname]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -index 2 $found]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# The centre of an instance's outline, in database units
proc eco_slew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_slew_repair {block} {
  # The grade's data slew limit (constraints/grade.tcl) and the target under it
  set limit 70.0
  if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    set limit $::env(ECO_SLEW_LIMIT)
  }
  # The margin: ECO_SLEW_MARGIN ps, or repair_design's (SLEW_MARGIN percent of the limit), so that this
  # step takes only what repair_design left
  if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set margin $::env(ECO_SLEW_MARGIN)
  } else {
    set margin [expr {$limit * $::env(SLEW_MARGIN) / 100.0}]
  }
  set buffer_name BUFx4f_ASAP7_75t_L
  if {[info exists ::env(ECO_SLEW_BUFFER)] && $::env(ECO_SLEW_BUFFER) ne ""} {
    set buffer_name $::env(ECO_SLEW_BUFFER)
  }
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "eco_slew: no buffer cell $buffer_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {$limit - $margin}]
  set pins [eco_slew_pins_over $target $limit]
  eco_slew_log [format "%d pins over the %.1f ps target (limit %.1f ps less %.1f ps)" \
    [llength $pins] $target $limit $margin]

  # The data nets to repair, by the timer's net name, each with its net object
  set nets [dict create]
  foreach item $pins {
    lassign $item pin_name slew
    # A port's own slew comes from the driver that the constraints give it outside the block: no cell of
    # the block drives it. The make signoff run of commit 1ee5905 stopped here on the port pclk, whose
    # new port buffer (flow/eco.tcl) the timer still saw on its placement estimate.
    if {[eco_slew_is_port $pin_name]} {
      eco_slew_log [format "  %s %.1f ps: a port of the block, left alone" $pin_name $slew]
      continue
    }
    set pin [eco_slew_pin $pin_name]
    if {[llength $pin] != 1} {
      error "eco_slew: pin $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      eco_slew_log [format "  %s %.1f ps: on no net, left alone" $pin_name $slew]
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      eco_slew_log [format "  %s %.1f ps: clock net %s, left to the clock split" $pin_name $slew \
        [get_full_name $net]]
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  eco_slew_log "[dict size $nets] data nets to repair"

  set resized 0
  set buffered 0
  set index 0
  dict for {net_name net} $nets {
    set driver [eco_slew_driver $net]
    if {$driver eq "" || [sta::sta_to_db_pin $driver] eq "NULL"} {
      eco_slew_log "  $net_name: no instance driver, left alone"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set before [eco_slew_net_worst $net]
    set fanin_before [eco_slew_fanin $cell]
    set fanin_limit [expr {max($target, $fanin_before)}]
    set chosen ""
    foreach candidate [eco_slew_larger $master] {
      $inst swapMaster $candidate
      if {[eco_slew_net_worst $net] <= $target && [eco_slew_fanin $cell] <= $fanin_limit} {
        set chosen $candidate
        break
      }
    }
    if {$chosen ne ""} {
      incr resized
      eco_slew_log [format "  %s: driver %s %s -> %s, worst load %.1f -> %.1f ps, worst input %.1f -> %.1f ps" \
        $net_name [$inst getName] [$master getName] [$chosen getName] $before [eco_slew_net_worst $net] \
        $fanin_before [eco_slew_fanin $cell]]
      continue
    }
    $inst swapMaster $master
    # A buffer halfway to each load still over the target, driving that load alone
    lassign [eco_slew_centre $inst] dx dy
    set db_net [sta::sta_to_db_net $net]
    foreach load [eco_slew_loads $net] {
      set slew [eco_slew_ps $load]
      if {$slew <= $target} {
        continue
      }
      set load_name [get_full_name $load]
      set iterm [sta::sta_to_db_pin $load]
      lassign [eco_slew_centre [$iterm getInst]] lx ly
      set x [expr {($dx + $lx) / 2}]
      set y [expr {($dy + $ly) / 2}]
      incr index
      while {[$block findInst "eco_slew_buf_$index"] ne "NULL" || [$block findNet "eco_slew_net_$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master "eco_slew_buf_$index"]
      set new_net [odb::dbNet_create $block "eco_slew_net_$index"]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr buffered
      eco_slew_log [format "  %s: eco_slew_buf_$index (%s) at (%.1f, %.1f) um before %s (%.1f ps, driver %s %s)" \
        $net_name $buffer_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $load_name $slew \
        [$inst getName] [$master getName]]
    }
  }
  set after [eco_slew_pins_over $target $limit]
  set over [eco_slew_pins_over $limit $limit]
  eco_slew_log [format "%d drivers resized, %d buffers inserted; as now timed (changed nets on their estimate), %d pins over the target and %d over the limit" \
    $resized $buffered [llength $after] [llength $over]]
  foreach item $over {
    eco_slew_log [format "  over the limit: %s %.1f ps" {*}$item]
  }
}

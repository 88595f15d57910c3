# Clock net splitting on the routed database
#
# Sign-off of the third full-05 ECO left 36 register clock pins over the 45 ps clock slew limit at TT and
# 25 pins over the 70 ps slew limit at SS, every one on a clock net: leaf nets of the update engine's
# tap entry clocks (8 registers over about 33 um, routed in up to 140 um of M2 to M5 around the global
# route's overflow at those gates) and trunk nets that drive 12 or 13 leaf buffers over 60 to 160 um.
# The ECO's repairs do not touch clock nets, so this step splits each clock net whose load pins are slow:
# the net's sinks are clustered by place (k-means), the cluster nearest the driver stays on it, and each
# other cluster gets a copy of the driver (same cell, same inputs) placed at the cluster's centre. The
# copies stand at the driver's own level of the tree, so no sink gets another stage, and the logic is
# unchanged: each copy is the same buffer or clock gate on the same inputs.
#
# The split net is renamed (suffix _split), so that the SPEF read afterwards, which holds its old wire
# to every sink, leaves it with the placement estimate of its remaining pins. The net that feeds the
# driver keeps its name and its extracted wire, which lacks only the short branch to each copy; renamed,
# it would be timed from a Steiner tree on M6 and M7 without its vias and detours, and with it every
# register below it.

# How far a copy may stand from the driver, in um. Placing each copy at its cluster's centre on the
# third full-05 ECO's base database put up to 93 um of wire on the net above (clknet_3_2_0 of the
# register tree), whose estimate then rose to 81.8 ps at its buffer inputs at SS.
if {![info exists ::clock_split_max_shift]} {
  set ::clock_split_max_shift 25
}

proc clock_split_log {text} {
  puts "clock_split: $text"
  flush stdout
}

# Split points into clusters by k-means on their locations, starting from an even cut along the longer
# side of their bounding box. Each point is {item x y}; returns a list of clusters, each a list of points.
proc clock_split_cluster {points count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $sorted [expr {$k * [llength $sorted] / $count}] \
                 [expr {($k + 1) * [llength $sorted] / $count - 1}]]
    lappend centers [clock_split_center $slice]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centers] {}]
    foreach point $points {
      lassign $point item px py
      set best 0
      set best_distance inf
      set k 0
      foreach center $centers {
        set distance [expr {abs($px - [lindex $center 0]) + abs($py - [lindex $center 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set kept [lmap group $members {if {![llength $group]} continue; set group}]
    set moved [lmap group $kept {clock_split_center $group}]
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return $kept
}

proc clock_split_center {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc clock_split_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer or inverter of the tree, whose input the slew limit of data pins covers, or a clock pin
proc clock_split_is_buffer {master} {
  return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

# The clock nets to split: those with a buffer input slower than buffer_limit ps, or another load pin
# (register, clock gate or memory clock pin) slower than sink_limit ps, at the timer's slowest corner.
# Returns a list of {net worst_ps limit_ps}.
proc clock_split_select {block sink_limit buffer_limit} {
  set ps [sta::time_sta_ui 1e-12]
  set selected {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set limit 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      incr loads
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_split: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [expr {[get_property $pin slew_max] / $ps}]
      set pin_limit [expr {[clock_split_is_buffer [$inst getMaster]] ? $buffer_limit : $sink_limit}]
      if {$slew - $pin_limit > $worst - $limit} {
        set worst $slew
        set limit $pin_limit
      }
    }
    if {$loads >= 2 && $worst > $limit} {
      lappend selected [list $net $worst $limit]
    }
  }
  return $selected
}

# Split one net into count clusters; returns the number of driver copies placed. max_shift is how far a
# copy may stand from the driver, in um.
proc clock_split_net {block net count {max_shift_um ""}} {
  if {$max_shift_um eq ""} {
    set max_shift_um $::clock_split_max_shift
  }
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set points {}
  set stay {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      # the tree stage's dummy loads stand beside their driver and stay on it
      lappend stay $iterm
      continue
    }
    lappend points [list $iterm {*}[clock_split_inst_center [$iterm getInst]]]
  }
  set count [expr {min($count, [llength $points])}]
  if {$count < 2} {
    return 0
  }
  set clusters [clock_split_cluster $points $count]
  # The cluster nearest the driver stays on it
  lassign [clock_split_inst_center $driver_inst] dx dy
  set nearest 0
  set nearest_distance inf
  set k 0
  foreach cluster $clusters {
    lassign [clock_split_center $cluster] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $nearest_distance} {
      set nearest $k
      set nearest_distance $distance
    }
    incr k
  }
  # Rename the split net (see above)
  set name [regsub {_split$} [$net getName] {}]
  if {[$net getName] ne "${name}_split"} {
    $net rename "${name}_split"
  }
  set feeds {}
  foreach iterm [$driver_inst getITerms] {
    set feed [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $feed eq "NULL" || [$feed isSpecial]} {
      continue
    }
    lappend feeds [$iterm getMTerm] $feed
  }
  set copies 0
  set k 0
  set suffix 0
  foreach cluster $clusters {
    if {$k == $nearest} {
      incr k
      continue
    }
    # Number the copy past those of an earlier pass on the same net
    while {[$block findInst "[$driver_inst getName]_split$suffix"] ne "NULL" ||
           [$block findNet "${name}_split$suffix"] ne "NULL"} {
      incr suffix
    }
    set copy_name "[$driver_inst getName]_split$suffix"
    set copy [odb::dbInst_create $block $master $copy_name]
    if {$copy eq "NULL"} {
      error "clock_split: cannot create $copy_name"
    }
    foreach {mterm feed} $feeds {
      [$copy findITerm [$mterm getName]] connect $feed
    }
    set copy_net [odb::dbNet_create $block "${name}_split$suffix"]
    if {$copy_net eq "NULL"} {
      error "clock_split: cannot create net ${name}_split$suffix"
    }
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    # The copy stands at the cluster's centre, or max_shift um from the driver toward it: the wire from
    # the driver's own input net to the copy adds to the net above, which drives the copy's branch alone
    lassign [clock_split_center $cluster] cx cy
    set shift [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set max_shift [expr {$max_shift_um * [$block getDbUnitsPerMicron]}]
    if {$shift > $max_shift} {
      set cx [expr {$dx + ($cx - $dx) * $max_shift / $shift}]
      set cy [expr {$dy + ($cy - $dy) * $max_shift / $shift}]
    }
    set width [[$copy getMaster] getWidth]
    set height [[$copy getMaster] getHeight]
    $copy setOrient R0
    $copy setLocation [expr {int($cx - $width / 2)}] [expr {int($cy - $height / 2)}]
    $copy setPlacementStatus PLACED
    clock_split_log [format "%s: %d sinks to %s at (%.1f, %.1f) um" $name [llength $cluster] $copy_name \
      [expr {$cx / double([$block getDbUnitsPerMicron])}] [expr {$cy / double([$block getDbUnitsPerMicron])}]]
    incr copies
    incr k
  }
  return $copies
}

# Whether a cell is fed from a port within the given number of nets upstream
proc clock_split_near_port {inst depth} {
  foreach iterm [$inst getITerms] {
    set feed [$iterm getNet]
    if {![$iterm isInputSignal] || $feed eq "NULL"} {
      continue
    }
    if {[llength [$feed getBTerms]]} {
      return 1
    }
    if {$depth > 1 && [$feed getFirstOutput] ne "NULL" &&
        [clock_split_near_port [[$feed getFirstOutput] getInst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Select and split. Each net gets one cluster for every limit its worst slew reaches, at most
# max_clusters. Returns the number of driver copies placed.
proc clock_split {block sink_limit buffer_limit max_clusters} {
  set selected [clock_split_select $block $sink_limit $buffer_limit]
  clock_split_log "[llength $selected] clock nets have a load pin over the split limits \
    ($sink_limit ps at clock pins, $buffer_limit ps at buffer inputs)"
  set copies 0
  foreach item [lsort -real -decreasing -index 1 $selected] {
    lassign $item net worst limit
    # Leave the top of the tree alone: the three nets below each clock port. A copy of a net's driver
    # loads the net that feeds it, so the splits climb the tree pass by pass, and a port's net cannot be
    # split in turn (on the full-06 tree database the top nets then took 63 to 77 ps). Copies standing
    # beside a driver fed from a top net, split only once, were tried in full-08's first ECO: the root net
    # of the register tree was split so, its copies' nets then reached across the die with the copies of
    # the level below on them, and the inputs of those copies came to 105 to 113 ps at SS.
    if {[clock_split_near_port [[$net getFirstOutput] getInst] 3]} {
      clock_split_log [format "%s: worst load pin %.1f ps (limit %.1f), left alone, its driver is fed from the port" \
        [$net getName] $worst $limit]
      continue
    }
    set count [expr {min($max_clusters, max(2, int(ceil($worst / $limit))))}]
    clock_split_log [format "%s: worst load pin %.1f ps (limit %.1f), %d clusters" [$net getName] $worst \
      $limit $count]
    incr copies [clock_split_net $block $net $count]
  }
  clock_split_log "$copies driver copies placed"
  return $copies
}

# Upsize the buffer that drives a single load pin, which no split can serve (a memory's own clock
# driver), where its output or the load pin is slow: a buffer under BUFx16f becomes the BUFx16f of its
# threshold voltage. Returns the number resized.
proc clock_upsize {block sink_limit buffer_limit} {
  set ps [sta::time_sta_ui 1e-12]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set driver_inst [[$net getFirstOutput] getInst]
    set name [[$driver_inst getMaster] getName]
    if {![regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} $name -> size vt] || $size >= 16} {
      continue
    }
    set slew 0.0
    foreach iterm [list $load [$net getFirstOutput]] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_upsize: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [expr {max($slew, [get_property $pin slew_max] / $ps)}]
    }
    set limit [expr {[clock_split_is_buffer [[$load getInst] getMaster]] ? $buffer_limit : $sink_limit}]
    if {$slew <= $limit} {
      continue
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    if {$master eq "NULL" || ![$driver_inst swapMaster $master]} {
      error "clock_upsize: cannot make [$driver_inst getName] a BUFx16f_ASAP7_75t_$vt"
    }
    clock_split_log [format "%s: %.1f ps to %s/%s (limit %.1f), %s becomes BUFx16f_ASAP7_75t_%s" [$net getName] \
      $slew [[$load getInst] getName] [[$load getMTerm] getName] $limit [$driver_inst getName] $vt]
    incr resized
  }
  clock_split_log "$resized single-load clock drivers resized"
  return $resized
}

# Upsize the clock gate that drives a single load pin (the root buffer of its gated subtree), which no
# split serves, where its output or that pin is slow: an ICG under x8 becomes the ICGx8DC of its threshold
# voltage, the same function on the same pins. In full-07 eleven of the twenty clock net pins over 45 ps
# at SS were such nets of the update engine's gates (ICGx4, up to 57.3 ps at the buffer's input); on its
# routed wires the x8 brought every one under 45 ps, the x5 only to 51.8 ps. Returns the number resized.
proc clock_gate_upsize {block limit} {
  set ps [sta::time_sta_ui 1e-12]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver_inst [[$net getFirstOutput] getInst]
    if {![regexp {^ICGx(\d+)[a-z0-9]*_ASAP7_75t_(\w+)$} [[$driver_inst getMaster] getName] -> size vt] ||
        $size >= 8} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set slew 0.0
    foreach iterm [list [lindex $loads 0] [$net getFirstOutput]] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_gate_upsize: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [expr {max($slew, [get_property $pin slew_max] / $ps)}]
    }
    if {$slew <= $limit} {
      continue
    }
    set master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$vt]
    if {$master eq "NULL" || ![$driver_inst swapMaster $master]} {
      error "clock_gate_upsize: cannot make [$driver_inst getName] an ICGx8DC_ASAP7_75t_$vt"
    }
    clock_split_log [format "%s: %.1f ps (limit %.1f), %s becomes ICGx8DC_ASAP7_75t_%s" [$net getName] $slew \
      $limit [$driver_inst getName] $vt]
    incr resized
  }
  clock_split_log "$resized single-load clock gates resized"
  return $resized
}

# Worst slew (ps) over the load pins of a clock net, the tree stage's dummy loads left out
proc clock_net_worst_load {net} {
  set ps [sta::time_sta_ui 1e-12]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "clock_top_relocate: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max] / $ps)}]
  }
  return $worst
}

# Put a cell on the row whose origin lies nearest its own, at the nearest site of that row, in the row's
# orientation
proc clock_snap_to_row {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} {
      continue
    }
    if {abs($ry - $y) < $best_distance} {
      set best $row
      set best_distance [expr {abs($ry - $y)}]
    }
  }
  if {$best eq ""} {
    error "clock_snap_to_row: no row holds [$inst getName] at ($x, $y)"
  }
  lassign [$best getOrigin] rx ry
  set pitch [$best getSpacing]
  set x [expr {$rx + int(round(double($x - $rx) / $pitch)) * $pitch}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x $ry
  $inst setPlacementStatus PLACED
}

# Move the driver of a top net toward its loads. The split leaves the three nets below each clock port
# alone (clock_split above), so a top net whose loads lie far from its driver keeps its slow pins: after
# full-08's first ECO route, clknet_2_2_0_clock_port_net ran from its BUFx24 at (224, 91) um to five
# BUFx24 inputs at y 38 to 53 um over 85 um of x, up to 83.7 ps at SS against the 70 ps limit. For each
# such net with a load pin over limit ps whose driver is a buffer fed from a net without ports, the
# driver is tried at a quarter, half, three quarters and all of the way to the centre of its loads'
# bounding box, each position timed with the placement estimate of every net; it stays where the worse
# of the two nets it joins (the one it drives and the one that feeds it) has its slowest load pin, if
# that is better than where it stood. Both nets are renamed (suffix _moved), so that a SPEF read
# afterwards, which holds their old wires, leaves them with the placement estimate. The caller
# legalizes the moved cell and routes both nets again. Returns the number of drivers moved.
proc clock_top_relocate {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set selected [clock_split_select $block $limit $limit]
  clock_split_log "[llength $selected] clock nets have a load pin over $limit ps"
  foreach item [lsort -real -decreasing -index 1 $selected] {
    lassign $item net worst
    set driver_inst [[$net getFirstOutput] getInst]
    if {![clock_split_near_port $driver_inst 3] || ![clock_split_is_buffer [$driver_inst getMaster]]} {
      continue
    }
    set feed ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
      }
    }
    if {$feed eq "" || [llength [$feed getBTerms]] || [$feed getFirstOutput] eq "NULL"} {
      clock_split_log [format "%s: %.1f ps, its driver is fed from a port, left alone" [$net getName] $worst]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [clock_split_inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set tx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set ty [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    lassign [$driver_inst getLocation] x0 y0
    lassign [clock_split_inst_center $driver_inst] cx cy
    estimate_parasitics -placement
    set best_out [clock_net_worst_load $net]
    set best_in [clock_net_worst_load $feed]
    set best_score [expr {max($best_out, $best_in)}]
    set best_location [list $x0 $y0]
    clock_split_log [format "%s: driver %s at (%.1f, %.1f) um, loads' centre (%.1f, %.1f) um; estimated %.1f ps on it, %.1f ps on %s" \
      [$net getName] [$driver_inst getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [expr {$tx / $dbu}] [expr {$ty / $dbu}] $best_out $best_in [$feed getName]]
    foreach fraction {0.25 0.5 0.75 1.0} {
      set x [expr {int($x0 + ($tx - $cx) * $fraction)}]
      set y [expr {int($y0 + ($ty - $cy) * $fraction)}]
      $driver_inst setLocation $x $y
      estimate_parasitics -placement
      set out [clock_net_worst_load $net]
      set in [clock_net_worst_load $feed]
      clock_split_log [format "  %.2f of the way: %.1f ps on it, %.1f ps on the net that feeds it" $fraction $out $in]
      if {max($out, $in) < $best_score} {
        set best_score [expr {max($out, $in)}]
        set best_location [list $x $y]
      }
    }
    $driver_inst setLocation {*}$best_location
    if {$best_location eq [list $x0 $y0]} {
      clock_split_log "  no position is better; the driver stays"
      continue
    }
    # On the row nearest its new place, aligned to the row's sites and in the row's orientation, so that
    # the caller's legalization has only overlaps to mend
    clock_snap_to_row $block $driver_inst
    foreach renamed [list $net $feed] {
      set name [$renamed getName]
      if {![string match *_moved $name]} {
        $renamed rename "${name}_moved"
      }
    }
    clock_split_log [format "  the driver moves to (%.1f, %.1f) um: %.1f ps at worst on the two nets" \
      [expr {[lindex $best_location 0] / double($dbu)}] [expr {[lindex $best_location 1] / double($dbu)}] $best_score]
    incr moved
  }
  clock_split_log "$moved top net drivers moved"
  return $moved
}

# Cells off the site grid: each placed cell whose origin is not the origin of a row that holds it, or
# not on one of that row's sites. Returns their instances.
proc placement_off_grid {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set box [$row getBBox]
    dict lappend rows $ry [list [$box xMin] [$box xMax] $rx [$row getSpacing]]
  }
  set off {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set aligned 0
    if {[dict exists $rows $y]} {
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 rx pitch
        if {$x >= $x0 && $x < $x1 && ($x - $rx) % $pitch == 0} {
          set aligned 1
          break
        }
      }
    }
    if {!$aligned} {
      lappend off $inst
    }
  }
  return $off
}

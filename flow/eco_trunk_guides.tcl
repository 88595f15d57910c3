# Trunk-layer guides for the clock nets above the leaves
#
# The flow's global route gives clock nets M6 and M7 (set_routing_layers -clock), but after the fourth
# full-05 ECO 161 of the 867 nets above the leaves had no wire on M6 or M7 and 2,102 um of their wire lay
# on M2 to M5: the global route had put whole segments of them on M4 and M5 around its overflow at the
# update engine's tap entry clock gates (up to 50.6 um for one root net), and the detailed route follows
# the guides. That left 89.6% of the wire above the leaves on M6 and M7 against at least 90%.
#
# This step rewrites the guides of each such net before the ECO's detailed route, which routes every net
# from its guides (flow/eco_route.tcl). A guide on M2 to M5 that spans more than one global route cell
# moves to the trunk layer of its direction: M6 when it runs along x, M7 along y. A guide within one cell
# (a pin's via stack or a bend) stays, and the same cell gets guides up to M7, so that the stack reaches
# the moved segments. The net's guides must then still join every one of its pins: each pin's box meets
# an M1 guide, and the guides form one group when guides on one layer that touch, and guides on adjacent
# layers that overlap, are joined. A net whose new guides fail that test keeps its old ones and is
# reported.
#
# Wire inside the pins' cells stays on the lower layers, where the pins are.

proc eco_trunk_log {text} {
  puts "eco_trunk_guides: $text"
  flush stdout
}

# The clock nets above the leaves: every load a buffer, an inverter or a clock gate (the definition
# that make report-physical measures the trunk share with)
proc eco_trunk_upper_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set upper 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set upper 0
        break
      }
    }
    if {$upper && $loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Routing level of a layer name (M1 is 1), or 0 for any other layer
proc eco_trunk_level {name} {
  if {[regexp {^M([0-9]+)$} $name -> level]} {
    return $level
  }
  return 0
}

# Whether the guides {level x0 y0 x1 y1} join every pin {x0 y0 x1 y1} (each pin's box meeting an M1 guide)
proc eco_trunk_connected {guides pins} {
  set count [llength $guides]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  set find {{parent i} {
    while {[lindex $parent $i] != $i} {
      set i [lindex $parent $i]
    }
    return $i
  }}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $guides $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $guides $j] lj bx0 by0 bx1 by1
      set join 0
      if {$li == $lj} {
        set join [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
      } elseif {abs($li - $lj) == 1} {
        set join [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
      }
      if {$join} {
        set ri [apply $find $parent $i]
        set rj [apply $find $parent $j]
        if {$ri != $rj} {
          lset parent $ri $rj
        }
      }
    }
  }
  set root ""
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set found ""
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $guides $i] level x0 y0 x1 y1
      if {$level == 1 && $px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
        set found [apply $find $parent $i]
        break
      }
    }
    if {$found eq ""} {
      return 0
    }
    if {$root eq ""} {
      set root $found
    } elseif {$found != $root} {
      return 0
    }
  }
  return 1
}

# Rewrite the guides of the nets above the leaves. Returns the number of nets rewritten.
proc eco_trunk_guides {block} {
  set tech [ord::get_db_tech]
  set layers {}
  for {set level 1} {$level <= 7} {incr level} {
    dict set layers $level [$tech findLayer M$level]
  }
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set rewritten 0
  set kept 0
  set moved_um 0.0
  set micron [$block getDbUnitsPerMicron]
  set upper [eco_trunk_upper_nets $block]
  foreach net $upper {
    set old {}
    set new {}
    set moved 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set level [eco_trunk_level [[$guide getLayer] getName]]
      set via [eco_trunk_level [[$guide getViaLayer] getName]]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend old [list $level $via {*}$rect]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set long [expr {$width > 1.5 * $step_x || $height > 1.5 * $step_y}]
      if {$level >= 2 && $level <= 5 && $long} {
        set to [expr {$width >= $height ? 6 : 7}]
        lappend new [list $to $to {*}$rect]
        set moved [expr {$moved + max($width, $height)}]
      } else {
        lappend new [list $level $via {*}$rect]
        if {$level >= 1 && $level <= 5 && !$long} {
          for {set up [expr {$level + 1}]} {$up <= 7} {incr up} {
            lappend new [list $up [expr {min($up + 1, 7)}] {*}$rect]
          }
        }
      }
    }
    if {$moved == 0} {
      continue
    }
    set new [lsort -unique $new]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set check [lmap item $new {lreplace $item 1 1}]
    if {![eco_trunk_connected $check $pins]} {
      incr kept
      eco_trunk_log "[$net getName]: the new guides would not join its pins; kept its old guides"
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach item $new {
      lassign $item level via x0 y0 x1 y1
      odb::dbGuide_create $net [dict get $layers $level] [dict get $layers $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr rewritten
    set moved_um [expr {$moved_um + double($moved) / $micron}]
  }
  eco_trunk_log [format "%d of %d nets above the leaves moved %.1f um of guides to M6 and M7; %d kept their guides" \
    $rewritten [llength $upper] $moved_um $kept]
  return $rewritten
}

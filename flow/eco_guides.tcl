# Global route guides for ECO nets that the incremental global route left without any.
#
# In full-05's third ECO the incremental global route gave no guide to one new net of the slew repair
# (net157822, from wire157827/Y to place108855/A, 8 um long), and the detailed route that reads only
# guides left it unrouted after 1 h 24 min. This procedure finds every signal net with two or more
# terminals and no guide and touches each one (its first pin is disconnected and connected again) so that
# an incremental global route routes it. That did not give net157822 a guide either, with an access
# point on each of its two pins, so each net still without one then gets guides of its own: M1 in the
# global route cells that hold its pins, M2 and M3 over the cells of its pins' bounding box. The procedure
# fails if a net is still left without guides.
#
# Argument: the block. Returns the number of nets that had no guide. Called outside an incremental
# global route.

proc eco_unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

# The global route cell [x0 y0 x1 y1] that holds a point
proc eco_gcell_of {xs ys x y} {
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  foreach line $xs {
    if {$line <= $x} { set x0 $line } elseif {$line < $x1} { set x1 $line; break }
  }
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  foreach line $ys {
    if {$line <= $y} { set y0 $line } elseif {$line < $y1} { set y1 $line; break }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc eco_box_guides {block net} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend cells [eco_gcell_of $xs $ys [expr {([$box xMin] + [$box xMax]) / 2}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $cells] < 2} {
    error "eco_guides: net [$net getName] has fewer than two instance pins"
  }
  set x0 [lindex $cells 0 0]; set y0 [lindex $cells 0 1]
  set x1 [lindex $cells 0 2]; set y1 [lindex $cells 0 3]
  foreach cell $cells {
    odb::dbGuide_create $net $m1 $m2 [odb::new_Rect {*}$cell] 0
    set x0 [expr {min($x0, [lindex $cell 0])}]
    set y0 [expr {min($y0, [lindex $cell 1])}]
    set x1 [expr {max($x1, [lindex $cell 2])}]
    set y1 [expr {max($y1, [lindex $cell 3])}]
  }
  odb::dbGuide_create $net $m2 $m3 [odb::new_Rect $x0 $y0 $x1 $y1] 0
  odb::dbGuide_create $net $m3 $m2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
  puts "eco_guides: [$net getName]: guides on M1 at [llength $cells] pins, M2 and M3 over $x0 $y0 $x1 $y1"
}

proc eco_guide_unguided_nets {block} {
  set unguided [eco_unguided_nets $block]
  set count [llength $unguided]
  if {$count == 0} {
    puts "eco_guides: every net has guides"
    return 0
  }
  set names {}
  foreach net $unguided {
    lappend names [$net getName]
  }
  puts "eco_guides: $count nets without guides, routed again: [join [lrange $names 0 19] {, }]"
  global_route -start_incremental
  foreach net $unguided {
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  set left [eco_unguided_nets $block]
  foreach net $left {
    eco_box_guides $block $net
  }
  set left [eco_unguided_nets $block]
  if {[llength $left] > 0} {
    set names {}
    foreach net $left {
      lappend names [$net getName]
    }
    error "eco_guides: [llength $left] nets still without guides: [join [lrange $names 0 19] {, }]"
  }
  puts "eco_guides: every net has guides"
  return $count
}

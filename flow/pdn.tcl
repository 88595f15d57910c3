# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Build horizontal M8 straps midway between two rails. They are narrow enough to let the via stacks of
# both nets pass beside them, since a strap over a rail would cut that rail off from the M9 pair above.
# The offset is the strap's center: at 2.525 um each strap lay 40 nm below the middle and 35 nm from the
# M8 pads of the other net's stacks, which broke the 40 nm M8 spacing 268 times (full-04).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 5.59 -pitch 11.34 -offset 2.565

# Build one VDD and VSS pair of vertical M9 straps every PDN_STRAP_PITCH, and a second pair midway
# between every two. Every via stack crosses M3 to M7, so the spacing of the pairs sets both the rails'
# drop between stacks and the tracks that the grid takes. The macro placement follows the first set of
# pairs, so each macro lies under a whole pair of it.
set strap_width 0.8
set strap_spacing 1.2
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(PDN_STRAP_PITCH) -offset [expr {$::env(PDN_STRAP_OFFSET) + $::env(PDN_STRAP_PITCH) / 2}]

# Give every end of a rail a stack of each net close by. A rail ends at the core's sides and at each
# memory's halo; beyond the last stack it is fed from one side only, so its drop grows with the square of
# that length. In full-07 the pairs left such ends up to 7.6 um long, and every one of the worst pins of
# both nets sat on one (VSS 10.0 mV at 66.3 um beside a memory). Where a net's nearest strap lies more
# than PDN_END_REACH from an end, one strap of that net is added as near to the end as the 1.2 um gap to
# the other straps allows.
proc pdn_strap_centers {} {
  set pitch $::env(PDN_STRAP_PITCH)
  set offset $::env(PDN_STRAP_OFFSET)
  set pair [expr {$::pdn_strap_width + $::pdn_strap_spacing}]
  set core [ord::get_db_core]
  set width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
  set centers {}
  foreach start [list $offset [expr {$offset + $pitch / 2.0}]] {
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
      lappend centers [list VSS $x] [list VDD [expr {$x + $pair}]]
    }
  }
  return $centers
}

proc pdn_rail_ends {} {
  set core [ord::get_db_core]
  set x0 [expr {[$core xMin] / 1000.0}]
  set ends [list [list 0.0 1] [list [expr {([$core xMax] - [$core xMin]) / 1000.0}] -1]]
  set halo $::env(MACRO_ROWS_HALO_X)
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend ends [list [expr {[$box xMin] / 1000.0 - $x0 - $halo}] -1]
    lappend ends [list [expr {[$box xMax] / 1000.0 - $x0 + $halo}] 1]
  }
  return $ends
}

proc pdn_clear {x centers} {
  foreach strap $centers {
    if {abs($x - [lindex $strap 1]) < $::pdn_strap_width + $::pdn_strap_spacing - 0.001} { return 0 }
  }
  return 1
}

proc pdn_end_straps {} {
  set reach $::env(PDN_END_REACH)
  set half [expr {$::pdn_strap_width / 2.0}]
  set centers [pdn_strap_centers]
  set added {}
  foreach end [pdn_rail_ends] {
    lassign $end edge dir
    foreach net {VSS VDD} {
      # a strap feeds the rail when it lies wholly on it, its inner side at most reach from the end
      set nearest 1e9
      foreach strap $centers {
        lassign $strap other x
        if {$other ne $net} { continue }
        set d [expr {($x - $edge) * $dir}]
        if {$d >= $half + 0.05 && $d < $nearest} { set nearest $d }
      }
      if {$nearest <= $reach + $half} { continue }
      # otherwise the nearest place with the gap, if it is at least 1 um nearer than that strap
      for {set d [expr {$half + 0.1}]} {$d <= $nearest - 1.0} {set d [expr {$d + 0.054}]} {
        set x [expr {$edge + $dir * $d}]
        if {[pdn_clear $x $centers]} {
          lappend centers [list $net $x]
          lappend added [list $net $x]
          break
        }
      }
    }
  }
  foreach strap $added {
    lassign $strap net x
    puts [format "pdn: %s strap added at %.3f um from the core's left side" $net $x]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $::pdn_strap_width \
      -pitch $::env(PDN_STRAP_PITCH) -offset [format %.3f $x] -number_of_straps 1
  }
  puts "pdn: [llength $added] straps added at rail ends"
}
set ::pdn_strap_width $strap_width
set ::pdn_strap_spacing $strap_spacing
pdn_end_straps

# Stack vias from the M9 straps down to the rails. Two columns of cuts keep most of the vertical tracks
# under each strap free, and the cut pitch keeps V6 and V8 apart as the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the memories' M4 supply pins from the M9 pair above them. The macro placement puts a whole pair
# over every memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} \
  -orient {R0 MY R180 MX} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

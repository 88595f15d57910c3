# Rebuild the repeaters between each scan chain's last flop and its scan_out port.
#
# The global route stage's slew repair filled the way from each chain's last flop to the output buffer
# beside its port with BUFx2 repeaters about 7 um apart (35 of them on scan_out[10] over 246 um in
# full-05), 22 ps each, which left scan_out[10] 273 ps short of its 625 ps output budget at SS. This
# procedure removes the repeaters that serve one such way alone and puts strong ones back at an even
# spacing along the straight run from the last flop to the output buffer. The caller legalizes the new
# cells and routes their nets.
#
# Arguments: the scan_out port names, the largest spacing in um, the repeater master, and a prefix for
# the new instance and net names. Returns the number of repeaters removed and placed.

proc scan_out_repeaters {ports spacing_um master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_out_repeaters: no master $master_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {int($spacing_um * $dbu)}]
  set removed_total 0
  set placed_total 0
  foreach port_name $ports {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_out_repeaters: no port $port_name"
    }
    # The output buffer that drives the port stays where it is
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "scan_out_repeaters: $port_name is not driven by a buffer"
    }
    set output_buffer [$driver getInst]
    set tail_net [[$output_buffer findITerm A] getNet]

    # Walk back through the buffers that drive one load each
    set repeaters {}
    set net $tail_net
    while 1 {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        error "scan_out_repeaters: net [$net getName] toward $port_name has no driver"
      }
      set inst [$source getInst]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || $loads != 1} {
        break
      }
      lappend repeaters $inst
      set net [[$inst findITerm A] getNet]
    }
    set head_net $net
    set head [[$head_net getFirstOutput] getInst]
    if {[llength $repeaters] == 0} {
      puts "scan_out_repeaters: $port_name: no repeater after [$head getName], left as it is"
      continue
    }

    # The straight run from the last flop to the output buffer
    set from [$head getLocation]
    set to [$output_buffer getLocation]
    set dx [expr {[lindex $to 0] - [lindex $from 0]}]
    set dy [expr {[lindex $to 1] - [lindex $from 1]}]
    set length [expr {abs($dx) + abs($dy)}]
    set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]

    # Remove the old repeaters and the nets between them. The first one's input (the flop's net) and
    # the last one's output (the output buffer's input) stay.
    set first [lindex $repeaters end]
    set old_nets {}
    foreach inst $repeaters {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne $tail_net} {
        lappend old_nets $output_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach old $old_nets {
      odb::dbNet_destroy $old
    }

    # Place one repeater beside the flop and one more at each spacing along the run, x first, then y
    set previous $head_net
    for {set i 0} {$i < $segments} {incr i} {
      set step [expr {double($i) * $length / $segments}]
      if {$step <= abs($dx)} {
        set x [expr {[lindex $from 0] + ($dx < 0 ? -1 : 1) * int($step)}]
        set y [lindex $from 1]
      } else {
        set x [lindex $to 0]
        set y [expr {[lindex $from 1] + ($dy < 0 ? -1 : 1) * int($step - abs($dx))}]
      }
      set name "${prefix}_[string map {[ _ ] {}} $port_name]_$i"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $previous
      if {$i == $segments - 1} {
        set next $tail_net
      } else {
        set next [odb::dbNet_create $block "${name}_net"]
      }
      [$inst findITerm Y] connect $next
      set previous $next
    }
    puts "scan_out_repeaters: $port_name: [expr {$length / $dbu}] um from [$head getName], removed [llength $repeaters] repeaters, placed $segments $master_name"
    incr removed_total [llength $repeaters]
    incr placed_total $segments
  }
  return [list $removed_total $placed_total]
}

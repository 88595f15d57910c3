# Threshold-voltage ECO on the routed database: choose the swaps
#
# The ECO times the nets it changes from their placement until they are routed, so sign-off on its
# routed result can still find a few setup misses: after the fourth full-05 ECO, 10 endpoints at SS, worst
# -24.4 ps, all launched below clknet_3_2_0_clock_port_net_regs, whose two new driver copies the ECO had
# timed without their wire. This step extracts the routed wires as the ECO does, and chooses the cells of
# each setup path under ECO_VT_MARGIN ps (5 unless set) to move from the LVT or RVT to the SLVT variant
# of the same cell, worst path first. The variants share their footprint and pins, so every wire stays as
# routed. Registers, clock gates and clock tree cells are left alone. Hold is reported after the swaps at
# both corners; the step fails if the swaps leave a hold miss that was not there before.
#
# The extraction changes how the database stores its wires: a database written after it lost M2 patches
# and 15 wires in the GDS (47,677 V1 enclosure markers at sign-off). So this session writes no database,
# only the list of swaps (6_1_fill_vt.swaps, one "instance old_cell new_cell" per line), and
# flow/eco_vt_apply.tcl applies it to the routed database in a session of its own.
#
# Input: 6_1_fill.odb and 6_1_fill.sdc in the ECO variant's results (the routed, filled database).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc eco_vt_log {text} {
  puts "eco_vt: $text"
  flush stdout
}

source flow/eco_extract.tcl
eco_extract $::env(RESULTS_DIR)/6_1_fill_vt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill_vt.spef
}

if {![info exists ::env(ECO_VT_MARGIN)] || $::env(ECO_VT_MARGIN) eq ""} {
  set ::env(ECO_VT_MARGIN) 5
}
# Times in the timer's user unit
set ps [sta::time_sta_ui 1e-12]
set margin [expr {$::env(ECO_VT_MARGIN) * $ps}]

proc eco_vt_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc eco_vt_slacks {} {
  set ps [sta::time_sta_ui 1e-12]
  return [format "setup %.1f ps, hold %.1f ps" [expr {[eco_vt_worst max] / $ps}] [expr {[eco_vt_worst min] / $ps}]]
}

eco_vt_log "before the swaps: [eco_vt_slacks]"
report_tns -digits 1
set hold_before [eco_vt_worst min]

# The SLVT variant of a cell, or nothing
proc eco_vt_faster {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster "${stem}SL"]
  if {$faster eq "NULL"} {
    return ""
  }
  # Not to a cell that the flow's repairs may not use
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern "${stem}SL"]} {
      return ""
    }
  }
  return "${stem}SL"
}

set swapped 0
set swaps {}
for {set round 1} {$round <= 20} {incr round} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$pin is_top_level_port]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      set name [$master getName]
      if {[string match {*DFF*} $name] || [string match {SDF*} $name] || [string match {ICG*} $name] \
            || [string match {clkbuf*} [$db_inst getName]] || [$db_inst isBlock]} {
        continue
      }
      set faster [eco_vt_faster $name]
      if {$faster eq ""} {
        continue
      }
      lappend swaps [list [$db_inst getName] $name $faster]
      $db_inst swapMaster [[ord::get_db] findMaster $faster]
      incr swapped
      incr changed
    }
  }
  eco_vt_log "round $round: [llength $paths] endpoints under the margin, $changed cells to SLVT; [eco_vt_slacks]"
  if {!$changed} {
    break
  }
}

eco_vt_log "after the setup swaps: $swapped cells to SLVT; [eco_vt_slacks]"

# Slew on the routed wires. The release run routes the ECO once (flow/flow.mk), so a net that its route
# detours has no later pass to buffer it: the driver of each data pin over ECO_VT_SLEW ps (the 70 ps
# limit less 4 ps unless set; sign-off's extraction read the worst pin 1 to 3 ps apart from this one in
# full-05) moves to its SLVT variant, which drives the same wire harder with the same footprint. Clock
# nets, registers and clock gates are left alone, as above. Pins still over the limit are reported below.
if {![info exists ::env(ECO_VT_SLEW)] || $::env(ECO_VT_SLEW) eq ""} {
  set ::env(ECO_VT_SLEW) 66
}
source flow/eco_slew.tcl
set slew_swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set over [eco_slew_pins_over $::env(ECO_VT_SLEW) 70.0]
  set changed 0
  foreach item $over {
    lassign $item pin_name slew
    if {[eco_slew_is_port $pin_name]} {
      eco_vt_log [format "slew: %s %.1f ps, a port of the block, left alone" $pin_name $slew]
      continue
    }
    set pin [eco_slew_pin $pin_name]
    if {[llength $pin] != 1} {
      error "eco_vt: pin $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [eco_slew_driver $net]
    if {$driver eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    if {[$db_inst isBlock]} {
      continue
    }
    set name [[$db_inst getMaster] getName]
    if {[string match {*DFF*} $name] || [string match {SDF*} $name] || [string match {ICG*} $name] \
          || [string match {clkbuf*} [$db_inst getName]]} {
      continue
    }
    set faster [eco_vt_faster $name]
    if {$faster eq ""} {
      continue
    }
    lappend swaps [list [$db_inst getName] $name $faster]
    $db_inst swapMaster [[ord::get_db] findMaster $faster]
    incr slew_swapped
    incr changed
    eco_vt_log [format "slew: %s %.1f ps, driver %s to %s" $pin_name $slew [$db_inst getName] $faster]
  }
  eco_vt_log "slew round $round: [llength $over] pins over $::env(ECO_VT_SLEW) ps, $changed drivers to SLVT"
  if {!$changed} {
    break
  }
}
set swapped [expr {$swapped + $slew_swapped}]
eco_vt_log "after the swaps: $swapped cells to SLVT ($slew_swapped for slew); [eco_vt_slacks]"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_after [eco_vt_worst min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "eco_vt: the swaps left a hold miss ([eco_vt_slacks])"
}
if {[eco_vt_worst max] < 0} {
  eco_vt_log "setup still misses after the swaps"
}

# Slew, capacitance and fanout on the routed wires, for the record: the swaps change no wire, and the
# first ECO pass's route left 17 pins over the slew limit that its own timing had not seen
eco_vt_log "pins over the slew, capacitance and fanout limits on the routed wires:"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The list of swaps, for flow/eco_vt_apply.tcl
set channel [open $::env(RESULTS_DIR)/6_1_fill_vt.swaps w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
eco_vt_log "[llength $swaps] swaps written to $::env(RESULTS_DIR)/6_1_fill_vt.swaps"

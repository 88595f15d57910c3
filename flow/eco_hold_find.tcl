# Threshold-voltage swaps for the last hold and setup misses of a routed ECO database
#
# Sign-off on a routed result can still find a few hold misses at FF, or a setup miss at SS on a path
# whose cells the threshold-voltage step has already made SLVT (it leaves registers alone). This session
# extracts the routed wires as that step does, times both corners, and chooses swaps to variants with
# the same footprint and pins, so that no wire changes:
#   - for each setup path under 0 ps: the launching register to its SLVT variant, if every hold path
#     through the register's outputs keeps ECO_FIND_HOLD_KEEP ps (15 unless set) at FF; failing that,
#     the capturing register to its SLVT variant (a shorter setup time), if every hold path through its
#     outputs and into its data and scan inputs keeps the same;
#   - for each hold path under ECO_FIND_HOLD_MARGIN ps (2 unless set): one cell of the path, the
#     launching register first, to the next slower variant (SLVT to LVT, LVT to RVT), if every setup path
#     through the cell's outputs keeps ECO_FIND_SETUP_KEEP ps (30 unless set) at SS.
# One session is one round: it applies the swaps of the rounds before (ECO_FIND_ROUND above 1) before
# any timing, times the routed wires, and adds one swap for each path still under its bar. Swapping cells
# within a timed session and timing again made OpenSTA abort (full-07) or crash (full-08), so 'make
# eco-hold-find' runs up to four sessions, each from the database as routed. The list is
# 6_hold_find.swaps in the ECO variant's results, one "instance old_cell new_cell" per line, which 'make
# eco-vt' applies (flow/eco_vt_apply.tcl). No session writes a database. The routed wires are extracted
# once, in the first round.
#
# Input: ECO_FIND_INPUT.odb and .sdc in the ECO variant's results (6_1_fill, the routed database after
# the threshold-voltage step's swaps, unless set).

source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ECO_FIND_INPUT)] || $::env(ECO_FIND_INPUT) eq ""} {
  set ::env(ECO_FIND_INPUT) 6_1_fill
}
load_design $::env(ECO_FIND_INPUT).odb $::env(ECO_FIND_INPUT).sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc find_log {text} {
  puts "eco_hold_find: $text"
  flush stdout
}

# The swaps of the rounds before, applied before any timing
set round [expr {[info exists ::env(ECO_FIND_ROUND)] ? $::env(ECO_FIND_ROUND) : 1}]
set list_file $::env(RESULTS_DIR)/6_hold_find.swaps
set swaps {}
set chosen [dict create]
if {$round > 1} {
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      continue
    }
    lassign $fields name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || ![$inst swapMaster [[ord::get_db] findMaster $new]]} {
      error "eco_hold_find: cannot apply '$line'"
    }
    lappend swaps $fields
    dict set chosen $name 1
  }
  close $channel
}
puts "eco_hold_find: round $round, [llength $swaps] swaps of earlier rounds applied"

set spef $::env(RESULTS_DIR)/6_hold_find.spef
if {$round == 1} {
  source flow/eco_extract.tcl
  eco_extract $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set ps [sta::time_sta_ui 1e-12]
set hold_margin [expr {[setting ECO_FIND_HOLD_MARGIN 2] * $ps}]
set setup_keep [expr {[setting ECO_FIND_SETUP_KEEP 30] * $ps}]
set hold_keep [expr {[setting ECO_FIND_HOLD_KEEP 15] * $ps}]

proc worst {side} {
  return [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]] / $::ps}]
}
proc slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
}

# The variant of a cell with the given threshold voltage, or nothing
proc variant {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster "${stem}$vt"] eq "NULL"} {
    return ""
  }
  return "${stem}$vt"
}
proc slower {master_name} {
  if {[regexp {_SL$} $master_name]} {
    return [variant $master_name L]
  }
  if {[regexp {_L$} $master_name]} {
    return [variant $master_name R]
  }
  return ""
}

# The worst slack of the given side over a cell's output pins, or over its signal inputs but the clock
proc output_slack {db_inst side {direction output}} {
  set worst inf
  foreach iterm [$db_inst getITerms] {
    if {$direction eq "output" ? ![$iterm isOutputSignal] : (![$iterm isInputSignal] || [$iterm isClocked])} {
      continue
    }
    set pin [get_pins -quiet "[$db_inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc is_clock_cell {db_inst} {
  set name [[$db_inst getMaster] getName]
  return [expr {[string match {ICG*} $name] || [string match {clkbuf*} [$db_inst getName]] ||
                [string match {clkload*} [$db_inst getName]] || [$db_inst isBlock]}]
}

proc is_register {db_inst} {
  set name [[$db_inst getMaster] getName]
  return [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
}

find_log "round $round: [slacks]"

# Each path as its slack and its pins from the clock port to the endpoint. A later query (a pin's
# slack) may free the timer's path objects, so nothing else is kept of them.
proc collect {args} {
  set items {}
  foreach path_end [sta::find_timing_paths {*}$args] {
    lappend items [list [$path_end slack] [lreverse [[$path_end path] pins]]]
  }
  return $items
}

# The pins of a path from its launching register's output to its endpoint, the register's pins first
proc data_pins {pins} {
  set k 0
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![$pin is_top_level_port] && [is_register [sta::sta_to_db_inst $inst]]} {
      return [lrange $pins $k end]
    }
    incr k
  }
  return {}
}

set added 0
# Setup: the launching register of each path under 0 ps to SLVT, or else its capturing register
proc setup_swap {db_inst} {
  set name [[$db_inst getMaster] getName]
  set faster [variant $name SL]
  if {[dict exists $::chosen [$db_inst getName]] || $faster eq "" || $faster eq $name} {
    return ""
  }
  return $faster
}
foreach item [collect -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  lassign $item slack all_pins
  set pins [data_pins $all_pins]
  if {![llength $pins]} {
    continue
  }
  set end [get_full_name [lindex $pins end]]
  set launch [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  set end_pin [lindex $pins end]
  set capture ""
  if {![$end_pin is_top_level_port] && [$end_pin instance] ne "NULL"} {
    set capture [sta::sta_to_db_inst [$end_pin instance]]
  }
  set swapped ""
  set faster [setup_swap $launch]
  if {$faster ne "" && [output_slack $launch min] >= $hold_keep} {
    set swapped $launch
  } elseif {$capture ne "" && [is_register $capture]} {
    set faster [setup_swap $capture]
    if {$faster ne "" && [output_slack $capture min] >= $hold_keep &&
        [output_slack $capture min input] >= $hold_keep} {
      set swapped $capture
    }
  }
  if {$swapped eq ""} {
    find_log [format "setup %.1f ps at %s: no swap of %s or %s" [expr {[sta::time_sta_ui $slack] / $ps}] \
      $end [$launch getName] [expr {$capture eq "" ? "a port" : [$capture getName]}]]
    continue
  }
  set name [[$swapped getMaster] getName]
  lappend swaps [list [$swapped getName] $name $faster]
  dict set chosen [$swapped getName] 1
  find_log [format "setup %.1f ps at %s: %s %s to %s" [expr {[sta::time_sta_ui $slack] / $ps}] $end \
    [$swapped getName] $name $faster]
  incr added
}
# Hold: one cell of each path under the margin, the launching register first, to its slower variant
foreach item [collect -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin \
                -sort_by_slack] {
  lassign $item slack all_pins
  set pins [data_pins $all_pins]
  set end [expr {[llength $pins] ? [get_full_name [lindex $pins end]] : "(no register)"}]
  set done 0
  foreach pin $pins {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_clock_cell $db_inst] || [dict exists $chosen [$db_inst getName]]} {
      continue
    }
    set name [[$db_inst getMaster] getName]
    set slow [slower $name]
    if {$slow eq "" || [output_slack $db_inst max] < $setup_keep} {
      continue
    }
    lappend swaps [list [$db_inst getName] $name $slow]
    dict set chosen [$db_inst getName] 1
    find_log [format "hold %.1f ps at %s: %s %s to %s" [expr {[sta::time_sta_ui $slack] / $ps}] $end \
      [$db_inst getName] $name $slow]
    incr added
    set done 1
    break
  }
  if {!$done} {
    find_log [format "hold %.1f ps at %s: no cell to swap" [expr {[sta::time_sta_ui $slack] / $ps}] $end]
  }
}
report_tns -digits 1
set channel [open $list_file w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
find_log "round $round: $added new swaps, [llength $swaps] in all written to $list_file"

# Second ECO pass on the routed ECO database: repair what the first ECO's route left
#
# The first ECO (flow/eco.tcl) times every net that it creates or changes from its placement until the
# route, so its routed result can hold misses that it never saw. After the fourth full-05 ECO and its
# threshold-voltage step, sign-off found 17 pins over the 70 ps slew limit at SS: data nets around
# x 157 to 191 um, y 129 to 140 um that the route took 2 to 3.5 times their bounding box (worst 102.1 ps
# at wire158021/A), and the leaf buffer inputs on clknet_3_2_0_clock_port_net_regs (up to 75.7 ps), which
# drives 12 BUFx24 over 50 by 100 um since the first ECO gave it two driver copies. And 89.6% of the
# clock wire above the leaves lay on M6 and M7, against at least 90%.
#
# This pass reads the routed database with its own extraction of the routed wires, so every net is
# timed as routed: it splits the clock nets still over the split limits and moves the drivers of slow
# top nets toward their loads (flow/clock_split.tcl), repairs slew, capacitance, setup and hold with the
# first ECO's cells and margins, resizes the driver of or buffers each data net over the slew target
# on its routed wires, before repair_design and again for what it leaves
# (flow/eco_slew.tcl; after the second pass, _231709_/A stayed at 82.6 ps on a net the route had
# detoured), moves the long lower-layer guides of the clock nets above the leaves to M6 and M7
# (flow/eco_trunk_guides.tcl), and saves the database for the ECO's detailed route (flow/eco_route.tcl
# with ECO_ROUTE_INPUT=6_2_fix_repaired). 'make eco' runs this pass ECO_FIX_PASSES times (1), each on
# the routed result of the one before.
#
# Input: 6_2_fix_in.odb and 6_2_fix_in.sdc in the ECO variant's results (copies of the ECO's latest
# 6_final.odb and 6_final.sdc, made by 'make eco-fix'). Output: 6_2_fix_repaired.odb and .sdc there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_fix_in.odb 6_2_fix_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_log {text} {
  puts "eco_fix: $text"
  flush stdout
}

# Extraction of the routed wires, the same for both corners (flow/eco_extract.tcl). The extraction
# changes how the database stores its wires (flow/eco_vt.tcl), which does not matter here: the ECO's
# detailed route destroys every signal wire and routes each net again from its guides.
source flow/eco_extract.tcl
set spef $::env(RESULTS_DIR)/6_2_fix_in.spef
eco_extract $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Clock nets over the split limits, with the first ECO's limits and passes (flow/eco.tcl)
source flow/clock_split.tcl
set clock_split_sink_limit 40
set clock_split_buffer_limit 40
for {set pass 1} {$pass <= 4} {incr pass} {
  if {$pass == 1} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  eco_log "clock split pass $pass"
  if {$pass == 1} {
    foreach name {clk pclk} {
      report_clock_latency -clock $name -digits 1
    }
    report_clock_skew -setup -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  if {![clock_split $block $clock_split_sink_limit $clock_split_buffer_limit 3]} {
    break
  }
}

# Upsize the drivers of single slow clock pins, which no split serves, timed as the last pass left them
if {$pass > 1} {
  estimate_parasitics -placement
}
clock_upsize $block $clock_split_sink_limit $clock_split_buffer_limit

# Move the driver of each top net with a load pin over 60 ps toward its loads (clock_top_relocate in
# flow/clock_split.tcl): the split leaves those nets alone, and the 70 ps limit binds at their buffer
# inputs
clock_top_relocate $block 60

# Parasitics: the placement estimate for every net, then the extraction over each routed net, so that
# only the nets that a repair changes keep an estimate (flow/eco.tcl)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

eco_log "before the repair"
foreach name {clk pclk} {
  report_clock_latency -clock $name -digits 1
}
report_clock_skew -setup -digits 1
set remaining [clock_split_select $block $clock_split_sink_limit $clock_split_buffer_limit]
eco_log "[llength $remaining] clock nets are still over the split limits"
foreach item $remaining {
  eco_log [format "  %s %.1f ps (limit %.1f)" [[lindex $item 0] getName] [lindex $item 1] [lindex $item 2]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The first ECO's repairs and margins (flow/eco.tcl)
if {![info exists ::env(ECO_SETUP_MARGIN)] || $::env(ECO_SETUP_MARGIN) eq ""} {
  set ::env(ECO_SETUP_MARGIN) 10
}
# The data pins over the slew target on their routed wires first (flow/eco_slew.tcl), while every net
# is timed as routed: repair_design times a net whose driver it resizes on its placement estimate again.
# In full-08's second pass it resized the driver of net136863 (_201835_/A at 81.0 ps, 15.4 fF of wire
# where its half-perimeter is 35 um) from BUFx3 to BUFx4 on that estimate, and the pin came back at
# 70.5 ps on the routed wires. Then repair_design, and the same step again for what it leaves.
source flow/eco_slew.tcl
eco_slew_repair $block
# The new nets on their placement estimate, every other net on its routed wires again: repair_design
# stops on the parasitics left by cells and nets made outside the resizer (EST-0104)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
repair_design -slew_margin $::env(SLEW_MARGIN)
eco_slew_repair $block
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100 \
  -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 10000

eco_log "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalize only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set was [dict get $before $name]
  # The same cell where it stood (a driver that clock_top_relocate moved is legalized too)
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$was eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set off_grid [placement_off_grid $block]
foreach inst $off_grid {
  eco_log "off the site grid: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
check_placement

# Nets whose pins are new, resized or moved lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_log "$changed new, resized or moved cells; [dict size $touched] nets to route again"

global_route -end_incremental

source flow/eco_guides.tcl
eco_guide_unguided_nets $block

# The clock nets above the leaves on the trunk layers (flow/eco_trunk_guides.tcl)
source flow/eco_trunk_guides.tcl
eco_trunk_guides $block

orfs_write_db $::env(RESULTS_DIR)/6_2_fix_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_2_fix_repaired.sdc

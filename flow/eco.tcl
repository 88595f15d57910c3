# ECO on the routed database: repair slew, setup and hold with the parasitics of the routed wires, then
# route again and fill. The flow repairs nothing on the global route's parasitics (flow/config.mk), so
# this is the first repair after the tree's own, and it holds every step of the later pass
# (flow/eco_fix.tcl): the clock split, repair_design, the slew step on routed wires, setup and hold, and
# the trunk-layer guides.
#
# Input: 5_eco_in.odb and 5_eco_in.sdc in the ECO variant's results (copies of the base flow's
# 6_final.odb and 6_final.sdc, made by 'make eco'). Output: 6_1_fill.odb and 6_1_fill.sdc there, from
# which the flow's own final report and GDS steps run.
#
# Environment: ECO_SPEF_SLOW and ECO_SPEF_FAST name SPEF files for the slow and fast corners (for
# example sign-off's own extraction); without them the routed wires are extracted here with the
# platform's OpenRCX rules, the same for both corners.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The repairs may use only the cells that the flow's own repairs use. Without this the first ECO of
# full-05 buffered long wires with HB1xp67 hold cells (slew 0.2 ns at SS), which left register setup at
# -260.5 ps and 443 pins over the slew limit at sign-off after its route.
set_dont_use $::env(DONT_USE_CELLS)

proc eco_log {text} {
  puts "eco: $text"
  flush stdout
}

# Extraction with the cuts' resistances (flow/eco_extract.tcl)
source flow/eco_extract.tcl

# Parasitics of the routed wires, read after the cell changes below
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  set eco_spef [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
  dict for {corner file} $eco_spef {
    if {![file exists $file]} {
      error "eco: no SPEF file $file for corner $corner"
    }
  }
} else {
  eco_extract $::env(RESULTS_DIR)/5_eco_in.spef
  # The same extraction for each corner, as sign-off does
  set eco_spef [dict create slow $::env(RESULTS_DIR)/5_eco_in.spef fast $::env(RESULTS_DIR)/5_eco_in.spef]
}

# Remember each instance's master and place, so that the nets of every new, resized or moved cell can
# lose their wires afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Rebuild the repeaters from each chain's last flop to its scan_out port (flow/scan_out_repeaters.tcl):
# BUFx8 at most 60 um apart instead of the BUFx2 run about 7 um apart that the global route stage's
# slew repair left, which missed the func mode's 625 ps output budget by up to 273 ps at SS in full-05.
# At 60 um the slowest port had 278 ps of slack at SS with placement parasitics on that database, and
# the repeaters' outputs rose in 21 ps.
set scan_out_spacing 60
source flow/scan_out_repeaters.tcl
set scan_out_ports {}
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]]} {
    lappend scan_out_ports [$port getName]
  }
}
if {[llength $scan_out_ports] != 12} {
  error "eco: expected 12 scan_out ports, found [llength $scan_out_ports]"
}
lassign [scan_out_repeaters $scan_out_ports $scan_out_spacing BUFx8_ASAP7_75t_SL \
           eco_scan_out] removed placed
eco_log "scan_out: removed $removed repeaters, placed $placed"

# A buffer beside the pclk port. The port's wire ran 72 um to the root buffer of pclk's tree, which
# left 91 ps of slew at the port and 93 ps at the root buffer's input at SS in full-05 (limit 70 ps);
# clk has such a port buffer from the clock tree stage. The buffer adds the same delay to every pclk
# sink, and pclk's port timing has 0.5 ns of room.
set pclk_port [$block findBTerm pclk]
set pclk_root [$block findInst clkbuf_0_pclk]
if {$pclk_port eq "NULL" || $pclk_root eq "NULL" || [[$pclk_root findITerm A] getNet] ne [$pclk_port getNet]} {
  error "eco: pclk does not drive clkbuf_0_pclk directly"
}
set pin_box [[lindex [$pclk_port getBPins] 0] getBBox]
set pclk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] pclk_port_buffer]
set pclk_net [odb::dbNet_create $block pclk_port_net]
$pclk_net setSigType CLOCK
[$pclk_root findITerm A] disconnect
[$pclk_root findITerm A] connect $pclk_net
[$pclk_buffer findITerm A] connect [$pclk_port getNet]
[$pclk_buffer findITerm Y] connect $pclk_net
$pclk_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [$block getDbUnitsPerMicron]}]
$pclk_buffer setPlacementStatus PLACED
eco_log "pclk: port buffer placed at [$pclk_buffer getLocation]"

# Split the clock nets whose load pins are slow (flow/clock_split.tcl). Every pin of a clock net must
# stay within 45 ps at SS, and each limit here leaves 5 ps for the ECO's own route: 40 ps at clock pins
# and at tree buffer inputs alike, at the timer's slowest corner. The first pass reads the extraction of
# the routed wires. The later ones time every net from its placement estimate: a net that feeds new copies
# keeps its name, and its extraction holds no wire to them, so with the extraction read its copies' inputs
# were timed as if they sat at its driver (full-06 routed one of them at 67.6 ps after an estimate under
# 55 ps). Each split loads the net above it, so the passes climb the tree, and the three nets below each
# clock port are left alone (flow/clock_split.tcl). A memory's own clock driver has one load, which no
# split serves, so it is upsized after the passes.
source flow/clock_split.tcl
set clock_split_sink_limit 40
set clock_split_buffer_limit 40
for {set pass 1} {$pass <= 4} {incr pass} {
  if {$pass == 1} {
    dict for {corner file} $eco_spef {
      read_spef -corner $corner $file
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
    # The single-load clock gates, timed on the routed wires (flow/clock_split.tcl)
    clock_gate_upsize $block $clock_split_buffer_limit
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

# Parasitics. Every net that a repair creates or changes loses its extracted parasitics; with nothing
# behind the extraction the timer fell back to wire load models for them (EST-0027), so that the second
# ECO of full-05 saw setup at +0.04 ps where sign-off on its routed result found -65.7 ps through its new
# slew-repair buffers, and 58 pins stayed over the slew limit. So every net is first estimated from its
# placement, then the extraction replaces the estimate on each routed net, and each net that a repair
# changes is estimated again from its new pins. The cell changes above come first, since the estimator
# refuses to repair with changes made after its estimate (EST-0104). Their new nets keep the estimate;
# the few nets that they shortened keep their old, longer extracted wire.
estimate_parasitics -placement
dict for {corner file} $eco_spef {
  eco_log "reading $file for corner $corner"
  read_spef -corner $corner $file
}

# Two nets that no repair touches, reported before and after the repairs: their parasitics must stay
# the extracted ones
set eco_probe_nets {}
foreach name {clknet_0_clock_port_net_regs clknet_0_pclk} {
  if {[get_nets -quiet $name] ne ""} {
    lappend eco_probe_nets $name
  }
}
foreach name $eco_probe_nets {
  report_net -digits 4 $name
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

# Repair slew, capacitance and fanout against the SDC's limits first, then setup, then hold. The slew
# and hold margins follow the flow's own (config.mk). Setup keeps ECO_SETUP_MARGIN ps (10 unless set):
# the repair times each new net from its placement estimate, not from the wire that the route will give
# it, and sign-off times the routed result with its own extraction.
if {![info exists ::env(ECO_SETUP_MARGIN)] || $::env(ECO_SETUP_MARGIN) eq ""} {
  set ::env(ECO_SETUP_MARGIN) 10
}
repair_design -slew_margin $::env(SLEW_MARGIN)
# The pins that repair_design leaves over its slew target on their routed wires (flow/eco_slew.tcl)
source flow/eco_slew.tcl
eco_slew_repair $block
# No buffer removal: removing a buffer merges its two nets, and the incremental global route merges
# their routes at the buffer's pin. In the fourth full-05 ECO the setup repair stopped in its first
# pass with GRT-0703 (no segment of the route at the pin position); the third had removed 5 buffers.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100 \
  -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 10000

eco_log "after the repair"
foreach name $eco_probe_nets {
  report_net -digits 4 $name
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalize only what the repair added or resized: every other cell stays where it was routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set was [dict get $before $name]
  if {[lindex $was 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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

# Every net the detailed route is to route needs a guide (flow/eco_guides.tcl)
source flow/eco_guides.tcl
eco_guide_unguided_nets $block

# The clock nets above the leaves on the trunk layers (flow/eco_trunk_guides.tcl)
source flow/eco_trunk_guides.tcl
eco_trunk_guides $block

# Save the repaired database with its guides. The detailed route runs in a session of its own
# (flow/eco_route.tcl): with the extraction and the timer still loaded it was stopped for want of memory
# at 43 GB in its first iteration (full-04).
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_repaired.sdc

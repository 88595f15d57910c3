# ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl

# The router assigns tracks to every net's guide and routes every net again in its first iteration,
# whether or not the net kept its wires: from the repaired database of full-05 it read 1,824,651 guides
# (1,824,089 in that run's own detailed route) and counted 1,988,472 violations at 30% of iteration 0,
# where the full detailed route had 8,763, because each kept wire stood in the way of the nets routed
# again around it. With the kept wires it also stopped once on a pin without access point (DRT-1231).
# So every signal wire is destroyed here and the nets are routed from their guides: the untouched nets
# keep the guides of the flow's global route, and the nets that the ECO changed have the guides of its
# incremental global route.
# ECO_ROUTE_INPUT names the repaired database: 5_eco_repaired (flow/eco.tcl) unless set, or
# 6_2_fix_repaired (flow/eco_fix.tcl)
if {![info exists ::env(ECO_ROUTE_INPUT)] || $::env(ECO_ROUTE_INPUT) eq ""} {
  set ::env(ECO_ROUTE_INPUT) 5_eco_repaired
}
puts "eco: routing $::env(ECO_ROUTE_INPUT).odb"
load_design $::env(ECO_ROUTE_INPUT).odb $::env(ECO_ROUTE_INPUT).sdc
set block [ord::get_db_block]

# A repair that changed no net leaves every net routed: nothing to route again
if {[design_is_routed]} {
  puts "eco: every net is routed, nothing to route again"
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: destroyed the wires of $destroyed nets; routing every net from its guides"

  # Detailed routing with the flow's own arguments (no iteration cap)
  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_INPUT)_drc.rpt -verbose 1 -drc_report_iter_step 5]
  if {[env_var_exists_and_non_empty DB_PROCESS_NODE]} {
    lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
  }
  detailed_route {*}$route_args
  # Saved before antenna repair and fill, so that a later stop needs no second route
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_INPUT)_route.odb
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_ROUTE_INPUT)_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and reconnect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's final report extracts the new wires and times the result
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc

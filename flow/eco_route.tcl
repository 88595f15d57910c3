# ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repaired.odb 5_eco_repaired.sdc

# Detailed routing with the flow's own arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DB_PROCESS_NODE]} {
  lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
}
# Skip the router when the repair changed no net, since it would still take the whole design's memory
if {[design_is_routed]} {
  puts "eco: every net is routed, nothing to route again"
} else {
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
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

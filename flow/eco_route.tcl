# ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl

# The router can stop with DRT-1231 on a pin that has no access point, on a net whose wires were kept
# (full-05). This session then destroys the wires of every net on that pin's instance, saves the
# database as 5_eco_released.odb and stops; 'make eco' runs the session again, which starts from that
# database. A second router call in the same session saw every kept wire twice (about 2 million
# violations at 30% of iteration 0 in full-05), so each attempt has a session of its own.
set released_db $::env(RESULTS_DIR)/5_eco_released.odb
if {[file exists $released_db]} {
  puts "eco: starting from 5_eco_released.odb"
  load_design 5_eco_released.odb 5_eco_repaired.sdc
} else {
  load_design 5_eco_repaired.odb 5_eco_repaired.sdc
}
set block [ord::get_db_block]

# Detailed routing with the flow's own arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DB_PROCESS_NODE]} {
  lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
}

# Skip the router when the repair changed no net, since it would still take the whole design's memory
if {[design_is_routed]} {
  puts "eco: every net is routed, nothing to route again"
} else {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set pin
    }]]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    set released 0
    foreach pin $pins {
      # The router prints the name as the database holds it, brackets escaped
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
    }
    if {$released == 0} {
      error "eco: DRT-1231 on [llength $pins] pins ([lrange $pins 0 4]) whose nets have no wires left"
    }
    orfs_write_db $released_db
    puts "eco: released: DRT-1231 on [llength $pins] pins ([lrange $pins 0 4]); destroyed the wires of $released nets on their instances and saved 5_eco_released.odb for the next attempt"
    exit 3
  }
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

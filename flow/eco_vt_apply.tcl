# Threshold-voltage ECO on the routed database: apply the swaps that flow/eco_vt.tcl chose
#
# Reads the routed, filled database (6_1_fill.odb) untouched by any extraction, swaps each listed
# instance from its old cell to the new one (the same footprint and pins), and writes the database
# back. The list of flow/eco_vt.tcl comes first, then the committed list that ECO_HOLD_SWAPS names
# (flow/eco_hold.swaps after the first ECO's route, flow/eco_hold_fix.swaps after a pass of
# flow/eco_fix.tcl), which mends the last misses found on that routed layout. Fails if an instance is missing or no longer has
# the listed cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

set lines {}
if {![info exists ::env(ECO_HOLD_SWAPS)] || $::env(ECO_HOLD_SWAPS) eq ""} {
  error "eco_vt_apply: ECO_HOLD_SWAPS names no committed swap list"
}
puts "eco_vt_apply: lists $::env(RESULTS_DIR)/6_1_fill_vt.swaps and $::env(ECO_HOLD_SWAPS)"
foreach file [list $::env(RESULTS_DIR)/6_1_fill_vt.swaps $::env(ECO_HOLD_SWAPS)] {
  if {![file exists $file]} {
    error "eco_vt_apply: no swap list $file"
  }
  set channel [open $file]
  lappend lines {*}[split [string trim [read $channel]] \n]
  close $channel
}
set applied 0
foreach line $lines {
  if {[string trim $line] eq "" || [string match {#*} [string trim $line]]} {
    continue
  }
  # Split on blanks, not as a Tcl list: instance names hold backslashes that list parsing would eat
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_vt_apply: cannot read the line '$line'"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_vt_apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_vt_apply: cannot swap $name to $new"
  }
  incr applied
}
puts "eco_vt_apply: $applied cells swapped"
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

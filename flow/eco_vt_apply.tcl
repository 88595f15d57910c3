# Threshold-voltage ECO on the routed database: apply chosen swaps
#
# Reads the routed, filled database (6_1_fill.odb) untouched by any extraction, swaps each listed
# instance from its old cell to the new one (the same footprint and pins), and writes the database
# back. ECO_APPLY_LISTS names the lists, applied in turn: the list of flow/eco_vt.tcl in one session, then
# that of flow/eco_hold_find.tcl, chosen on the database the first session wrote, in another. Fails if a
# list is missing, or an instance is missing or no longer has the listed cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

set lines {}
if {![info exists ::env(ECO_APPLY_LISTS)] || [string trim $::env(ECO_APPLY_LISTS)] eq ""} {
  error "eco_vt_apply: ECO_APPLY_LISTS names no swap list"
}
puts "eco_vt_apply: lists $::env(ECO_APPLY_LISTS)"
foreach file $::env(ECO_APPLY_LISTS) {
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

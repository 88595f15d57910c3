# Before the clock tree: take the memories off the clock net

# The tree builder gives macros a tree of their own, which clocks them well before the registers that
# talk to them. Each memory's clock pin leaves the net here, and flow/cts.tcl hangs it on the register
# tree once the tree is built. ORFS sources hooks inside a procedure, hence the global list.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: memory [$inst getName] has no connected clock pin"
  }
  lappend ::memory_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::memory_clock_pins] memory clock pins taken off their clock nets"

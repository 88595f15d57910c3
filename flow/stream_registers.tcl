# Stream registers beside their pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the registers that capture an input port or drive an output port, and the buffers and inverters
# between them and the port
proc stream_cells {bterm direction} {
  set cells {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[regexp {^(SDFH|DFFHQN)} $cell]} {
        lappend cells $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend cells $inst
        foreach other [$inst getITerms] {
          set next [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$next && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Move each stream register next to its pin after global placement, one micron inside the core edge,
# with the buffers and inverters between them, so that no wire runs back into the core. Legalization
# then settles them within a few rows, well inside 20 um of the pins.
proc place_beside_pin {pattern direction} {
  upvar block block core core micron micron
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach cell [stream_cells $bterm $direction] {
      set width [[$cell getMaster] getWidth]
      if {$direction eq "input"} {
        set x [expr {[$core xMin] + $micron}]
      } else {
        set x [expr {[$core xMax] - $micron - $width}]
      }
      $cell setLocation $x $y
      if {[regexp {^(SDFH|DFFHQN)} [[$cell getMaster] getName]]} {
        incr moved
      }
    }
  }
  return $moved
}
puts "Stream registers: [place_beside_pin beam_* input] beam inputs moved to the west edge"
puts "Stream registers: [place_beside_pin sym_* output] symbol outputs moved to the east edge"

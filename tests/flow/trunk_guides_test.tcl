# Check of the guide connectivity test in flow/eco_trunk_guides.tcl, on made-up guides: it must accept
# guides that join every pin and reject guides with a missing layer in a via stack, a gap along a layer,
# or a pin outside every M1 guide. Run with: openroad -no_init -exit tests/flow/trunk_guides_test.tcl

source [file join [file dirname [info script]] .. .. flow eco_trunk_guides.tcl]

set failed 0
proc expect {name want guides pins} {
  set got [eco_trunk_connected $guides $pins]
  if {$got == $want} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: connectivity $got, expected $want"
    incr ::failed
  }
}

# Two pins 10 cells apart (cells 10 units wide); stacks M1 to M7 at both pins, one M6 segment between
set stack_a {}
set stack_b {}
for {set level 1} {$level <= 7} {incr level} {
  lappend stack_a [list $level 0 0 10 10]
  lappend stack_b [list $level 100 0 110 10]
}
set segment {{6 0 0 110 10}}
set pins {{2 2 4 4} {102 2 104 4}}

puts "trunk_guides_test: connectivity of made-up guides"
expect "stacks joined by an M6 segment" 1 [concat $stack_a $stack_b $segment] $pins

# A bend: M6 along x, then M7 along y to a third pin
set stack_c {}
for {set level 1} {$level <= 7} {incr level} {
  lappend stack_c [list $level 100 100 110 110]
}
expect "an M6 and an M7 segment meeting in one cell" 1 \
  [concat $stack_a $stack_b $stack_c $segment {{7 100 0 110 110}}] [concat $pins {{102 102 104 104}}]

# Bad inputs
expect "a stack without its M5 guide" 0 \
  [concat [lreplace $stack_a 4 4] $stack_b $segment] $pins
expect "a gap along the M6 segment" 0 \
  [concat $stack_a $stack_b {{6 0 0 50 10} {6 60 0 110 10}}] $pins
expect "a pin outside every M1 guide" 0 \
  [concat $stack_a $stack_b $segment] [concat $pins {{202 2 204 4}}]
expect "stacks up to M4 and an M6 segment, two layers apart" 0 \
  [concat [lrange $stack_a 0 3] [lrange $stack_b 0 3] $segment] $pins

if {$failed} {
  puts "trunk_guides_test: $failed checks failed"
  exit 1
}
puts "trunk_guides_test: all checks passed"

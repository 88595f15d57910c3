# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Build horizontal M8 straps midway between two rails. They are narrow enough to let the via stacks of
# both nets pass beside them, since a strap over a rail would cut that rail off from the M9 pair above.
# The offset is the strap's center: at 2.525 um each strap lay 40 nm below the middle and 35 nm from the
# M8 pads of the other net's stacks, which broke the 40 nm M8 spacing 268 times (full-04).
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 5.59 -pitch 11.34 -offset 2.565

# Build one VDD and VSS pair of vertical M9 straps every PDN_STRAP_PITCH, and a second pair midway
# between every two. Every via stack crosses M3 to M7, so the spacing of the pairs sets both the rails'
# drop between stacks and the tracks that the grid takes. The macro placement follows the first set of
# pairs, so each macro lies under a whole pair of it.
set strap_width 0.8
set strap_spacing 1.2
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(PDN_STRAP_PITCH) -offset [expr {$::env(PDN_STRAP_OFFSET) + $::env(PDN_STRAP_PITCH) / 2}]

# Stack vias from the M9 straps down to the rails. Two columns of cuts keep most of the vertical tracks
# under each strap free, and the cut pitch keeps V6 and V8 apart as the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the memories' M4 supply pins from the M9 pair above them. The macro placement puts a whole pair
# over every memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} \
  -orient {R0 MY R180 MX} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

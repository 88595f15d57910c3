# Timing repair after the clock tree

# Load the settings that the clock tree stage had
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, capacitance and fanout again. The copies of a split clock gate share its enable and test
# enable, whose nets now reach across the gate's registers, and the tree moved cells since placement.
# The slew margin is the flow's (flow/config.mk).
repair_design -slew_margin $::env(SLEW_MARGIN)

# Repair setup on the worst 5% of the failing endpoints, then every hold miss, and legalize the new
# cells. Repairing every setup endpoint took over an hour on 2,000 endpoints without closing them. Hold
# repair stopped at its default 10,000 passes with 24 ns of TNS left on 13,000 failing scan links.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup -repair_tns 5 -skip_last_gasp
}
repair_timing_helper -hold -max_passes 40000
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair after placement

# Repair the worst setup paths at SS before legalization, so that the placed timing shows what the RTL
# leaves and not what buffering alone gives. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 10 -setup_margin 0
estimate_parasitics -placement

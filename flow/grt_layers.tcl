# Global-route layer adjustments for the routing stages only; placement keeps those of flow/fastroute.tcl
#
# After global routing with 0.25 on every layer, M2 carried 49% of its resources and M3 35%, against 4.6%
# on M5, 10% on M6 and 2.7% on M7, and the detailed route of full-02 left most of its violations on M2
# and M3 (M3 shorts and spacing, M2 end-of-line rules). Less room on M2 and M3 and more above moves wires
# up, where the router has space.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Before global routing

source flow/cts_repair.tcl
source flow/grt_layers.tcl

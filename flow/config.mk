# Chukar on ASAP7

# Design
export DESIGN_NAME     = chukar
export DESIGN_NICKNAME = chukar
export PLATFORM        = asap7
RTL_DIR               ?= rtl
export VERILOG_FILES   = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE        = constraints/chukar_func.sdc

# Leave scan_en free in the flow's SDC, so that shift paths get hold repair
export SCAN_ENABLE_FREE = 1

# Libraries. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# Synthesis. Array multipliers: Booth encoding made the detection lanes' small products slower by about
# 80 ps and the setup repair too slow to finish (place-03).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Allow the update engine's 64-entry step table, a case statement that Yosys reads as a ROM and maps to
# logic, past the limit meant for register files
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export CORE_TARGET_UTILIZATION = 52
export CORE_TARGET_ASPECT      = 1.6
export PRE_FLOORPLAN_TCL       = flow/core_size.tcl
export POST_FLOORPLAN_TCL      = flow/scan_swap.tcl
export IO_CONSTRAINTS          = flow/pins.tcl
export MACRO_PLACEMENT_TCL     = flow/macros.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = flow/pdn.tcl
export FASTROUTE_TCL           = flow/fastroute.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M6
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/stream_registers.tcl
export PRE_RESIZE_TCL        = flow/scan_stitch.tcl

# Repair setup after resizing. CI sets PLACE_SETUP_REPAIR = 0, since it checks the placed structure and
# not its timing. The repair took 2 minutes on place-04 and did not finish its first round in 70 on the
# Booth netlist of place-03.
PLACE_SETUP_REPAIR          ?= 1
export POST_RESIZE_TCL       = $(if $(filter 1,$(PLACE_SETUP_REPAIR)),flow/place_repair.tcl)

# Let the legalizer move a buffer off a pair of abutted memories, 66 um wide
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 60}

# Clock tree. The memories' clock pins leave the net before the tree and join the register tree after
# it (flow/cts_pre.tcl, flow/cts.tcl), and the clock gates are balanced (flow/cts_balance.tcl). Timing
# repair moves into the hook, after the constraints are read again.
export PRE_CTS_TCL            = flow/cts_pre.tcl

# Build the tree of strong buffers 100 um apart. On the place-02 database this gave 424 to 488 ps at the
# registers after balancing, against 396 to 560 ps with the stock spacing and BUFx12.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
                                -distance_between_buffers 100
export SKIP_CTS_REPAIR_TIMING = 1
CTS_SETUP_REPAIR             ?= 1
export CTS_SETUP_REPAIR
export POST_CTS_TCL           = flow/cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# Global route. The repair after global routing is left out until the clock tree stage closes setup.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = flow/grt_layers.tcl

# Detailed route: the router stops after its iteration 2, the third. On this die an iteration takes about
# an hour and holds up to 48 GB (more than the machine's memory in full-02, the rest in swap), so the first
# full pass stops there and carries the remaining violations into sign-off as listed misses (full-03).
export DETAILED_ROUTE_END_ITERATION ?= 2
# Antennas are repaired at global route (diodes, up to five rounds). Each repair after the detailed route
# reruns the router over the whole die, which this pass cannot afford; violations that remain are reported
# by the flow's check_antennas and by sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# Final report: sign-off analyses the supply drop from its own extraction and the real supply points, so
# the flow's own drop analysis of the whole grid is left out of the final report.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The stock metric reports time every path again at each stage: the flow's own reports stand instead
export SKIP_REPORT_METRICS    = 1

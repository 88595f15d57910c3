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

# Floorplan. The outline is fixed since RTL freeze: 52% of the frozen scan netlist and its macros,
# 1.6 times as wide as high, on whole sites and pairs of rows, with four rows around the core.
export DIE_AREA                = 0 0 303.264 189.540
export CORE_AREA               = 1.728 1.080 301.536 188.460
export POST_FLOORPLAN_TCL      = flow/scan_swap.tcl
export IO_CONSTRAINTS          = flow/pins.tcl
export MACRO_PLACEMENT_TCL     = flow/macros.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = flow/pdn.tcl
export POST_PDN_TCL            = flow/pdn_check.tcl
# One VDD and VSS pair of M9 straps every 14.4 um, the pairs centered on the core, so that every memory
# and every channel or bay between memories has a pair, and a second pair midway between every two for
# the drop (the specification, Power grid)
export PDN_STRAP_PITCH         = 14.4
export PDN_STRAP_OFFSET        = 4.5
export PDN_END_REACH           = 1.5
export FASTROUTE_TCL           = flow/fastroute.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLK_ROUTING_LAYER   = M6
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0
# Every repair_design (placement, after the tree, global route) aims 20% under the 70 ps slew limit.
# In full-04, the design repaired to the limit at global-route parasitics had 356 pins over it with the
# routed wires at SS, most of them within 20% of it.
export SLEW_MARGIN             = 20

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
export CTS_GATE_GROUP         = 32
# Every clock gate becomes an ICGx4 in SLVT. In full-04 the 30 latest sinks (up to 350.8 ps, routed)
# hung under one ICGx2 whose output rose in 80 ps into its two-level subtree; the x4 has the same 2.2 fF
# clock pin and 0.03 um2 more area.
export CTS_GATE_CELL          = ICGx4_ASAP7_75t_SL
export CTS_PORT_BUFFER        = 1

# Build the tree of SLVT buffers 70 um apart from a buffer at the clock pin, after the large clock gates
# are split into gates of at most 32 registers each (flow/clock_gate_split.tcl). On the place-05 database
# this brought the latest register from 488 ps (LVT buffers 100 um apart) to 337 ps (cts-01).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
                                -distance_between_buffers 70
export SKIP_CTS_REPAIR_TIMING = 1
CTS_SETUP_REPAIR             ?= 1
export CTS_SETUP_REPAIR
export POST_CTS_TCL           = flow/cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# Global route without the flow's repair on the global route's parasitics. In full-05 that repair took
# 65 of the stage's 156 minutes (repair_design 40, repair_timing 25, much of it on the scan_out ports
# that only the ECO's repeaters mend), and the ECO on the routed database repaired slew, setup and hold
# again on the routed wires anyway: 'make eco' now makes every repair after the tree on routed wires.
# TNS_END_PERCENT and SKIP_LAST_GASP serve the repair after the tree (flow/cts_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export TNS_END_PERCENT         = 20
export SKIP_LAST_GASP          = 1
export PRE_GLOBAL_ROUTE_TCL    = flow/grt_pre.tcl

# The flow's detailed route stops after its first iteration. Its wires serve only the ECO's timing on
# routed parasitics: the ECO's own detailed route (flow/eco_route.tcl) destroys every signal wire and
# routes all nets again from their guides, with no iteration cap, and that route is the final one. In
# full-05 the first iteration took 23 of the route's 89 minutes and left 44,880 violations, short local
# conflicts that the later iterations mend with small detours.
export DETAILED_ROUTE_END_ITERATION = 0

# The platform's technology LEF has no antenna rules, so a repair after the detailed route would only
# rerun the router over the whole die
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# Final report: sign-off analyses the supply drop from its own extraction and the real supply points, so
# the flow's own drop analysis of the whole grid is left out of the final report.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The stock metric reports time every path again at each stage: the flow's own reports stand instead
export SKIP_REPORT_METRICS    = 1

# Physical flow on OpenROAD-flow-scripts

FLOW_WORK_HOME ?= build/chukar
FLOW_THREADS   ?= 8
FLOW_RESULTS    = $(FLOW_WORK_HOME)/results/asap7/chukar/base

ifndef FLOW_IN_ORFS

# DONT_USE_CELLS goes on the command line, since the platform overwrites it. DFFHQx4 has no scan twin.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/flow.mk FLOW_IN_ORFS=1 \
            DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK_HOME) NUM_CORES=$(FLOW_THREADS) \
            DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: synth floorplan place cts grt route finish place-report check-floorplan place-image \
        report-physical eco eco-run eco-route eco-vt eco-fix eco-hold-find

# Run the flow up to a stage
synth floorplan place cts grt:
	$(ORFS_MAKE) $@

# Detailed route and the stages after it run with the jemalloc allocator, with swap added on the scratch
# disk where the machine has less than ROUTE_MEMORY_GB, and with ROUTE_THREADS threads. Run the router
# alone on the machine. The stages up to global route run first with the C library's allocator (and the
# same thread count): under jemalloc the clock tree stage stopped twice on signal 11 inside the
# allocator, once in write_db and once in report_clock_skew, where the second hung in the signal handler.
ROUTE_THREADS   ?= 14
ROUTE_MEMORY_GB ?= 64
route finish:
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) grt
	allocator=$$(ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) ROUTE_SWAP_FILE=$(abspath $(FLOW_WORK_HOME))/../swap/route.swap \
	  scripts/route_setup.sh) && \
	LD_PRELOAD=$$allocator $(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) $@

# Report, check and draw what the last run left, without running the flow again
place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS_MAKE) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

check-floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb
	CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb \
	  CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/check_floorplan.tcl

# Clock tree, SLVT share, hold buffers and utilization on a saved database, 6_final unless
# PHYSICAL_STAGE names another
PHYSICAL_STAGE ?= 6_final
PHYSICAL_RESULTS ?= $(FLOW_RESULTS)
report-physical: $(PHYSICAL_RESULTS)/$(PHYSICAL_STAGE).odb
	PHYSICAL_DATABASE=$< openroad -no_init -exit -threads $(FLOW_THREADS) flow/report_physical.tcl

# ECO on the routed database (flow/eco.tcl): timing repair with the routed parasitics, the changed nets
# routed again, then the flow's final report and GDS, all under the variant eco. ECO_SPEF_SLOW and
# ECO_SPEF_FAST may name sign-off's extraction.
ECO_RESULTS = $(FLOW_WORK_HOME)/results/asap7/chukar/eco
# Passes of flow/eco_fix.tcl after the first ECO's route, each on the previous pass's routed database: a
# route can detour a few nets that the pass before it repaired, and the next pass times them as routed.
# full-08's single ECO route left 13 data nets with SLVT drivers and the top clock net clknet_2_2_0 over
# the 70 ps slew limit at SS, which no threshold-voltage swap can mend; the release run makes one such
# pass (a second detailed route of the whole die, 45 min in full-08).
ECO_FIX_PASSES ?= 1
ECO_INPUTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_guides.tcl flow/scan_out_repeaters.tcl \
             flow/clock_split.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_hold_find.tcl flow/eco_fix.tcl \
             flow/eco_trunk_guides.tcl flow/eco_slew.tcl
# The whole ECO redoes only when the content of its inputs changes: the flow's routed database, its
# scripts and ECO_FIX_PASSES. eco.inputs in the ECO results holds them as the last whole ECO ran; it is
# written when that ECO has ended, and removed when one starts.
ECO_STAMP = $(ECO_RESULTS)/eco.inputs
eco: finish $(ECO_INPUTS)
	@mkdir -p $(ECO_RESULTS)
	@{ echo 'ECO_FIX_PASSES=$(ECO_FIX_PASSES)'; sha1sum $(FLOW_RESULTS)/6_final.odb $(ECO_INPUTS); } > $(ECO_STAMP).new
	@if test -s $(ECO_RESULTS)/6_final.odb && cmp -s $(ECO_STAMP).new $(ECO_STAMP); then \
	  rm $(ECO_STAMP).new; echo "eco: up to date, its inputs are those of $(ECO_STAMP)"; \
	else \
	  rm -f $(ECO_STAMP); $(MAKE) --no-print-directory eco-run && mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# The whole ECO, whatever its inputs
eco-run:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	allocator=$$(ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) ROUTE_SWAP_FILE=$(abspath $(FLOW_WORK_HOME))/../swap/route.swap \
	  scripts/route_setup.sh) && \
	LD_PRELOAD=$$allocator $(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-route
	for pass in $$(seq $(ECO_FIX_PASSES)); do \
	  echo "eco: ECO pass $$((pass + 1)) on the routed ECO database (flow/eco_fix.tcl)"; \
	  $(MAKE) --no-print-directory eco-fix || exit 1; \
	done

# The ECO's detailed route from a repaired database (every net from its guides, flow/eco_route.tcl):
# ECO_ROUTE_INPUT is 5_eco_repaired after flow/eco.tcl, 6_2_fix_repaired after flow/eco_fix.tcl. Then
# the threshold-voltage step, the final report and GDS.
ECO_ROUTE_INPUT ?= 5_eco_repaired
eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/$(ECO_ROUTE_INPUT)_route.odb
	allocator=$$(ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) ROUTE_SWAP_FILE=$(abspath $(FLOW_WORK_HOME))/../swap/route.swap \
	  scripts/route_setup.sh) && \
	ECO_ROUTE_INPUT=$(ECO_ROUTE_INPUT) LD_PRELOAD=$$allocator $(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) \
	  FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_$(ECO_ROUTE_INPUT)_route
	test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-route: no routed database"; exit 1; }
	$(MAKE) --no-print-directory eco-vt

# Threshold-voltage swaps on the routed, filled database (no wire changes): the cells of the setup paths
# left under the margin and the drivers of slow data pins (flow/eco_vt.tcl), then the registers and cells
# of the last setup and hold misses (make eco-hold-find), then the final report and GDS
eco-vt: flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_hold_find.tcl flow/eco_extract.tcl
	test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-vt: no routed database"; exit 1; }
	rm -f $(ECO_RESULTS)/6_1_fill_vt.swaps
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt
	ECO_APPLY_LISTS=$(abspath $(ECO_RESULTS))/6_1_fill_vt.swaps $(ORFS_MAKE) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply
	$(MAKE) --no-print-directory eco-hold-find ECO_FIND_INPUT=6_1_fill
	ECO_APPLY_LISTS=$(abspath $(ECO_RESULTS))/6_hold_find.swaps $(ORFS_MAKE) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply_find
	$(ORFS_MAKE) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Threshold-voltage swaps for the last hold and setup misses of a routed ECO database
# (flow/eco_hold_find.tcl) on ECO_FIND_INPUT (6_1_fill unless set): up to four rounds, each a session of
# its own, until a round adds none. The list is 6_hold_find.swaps in the ECO variant's results.
ECO_FIND_INPUT ?= 6_1_fill
ECO_FIND_SCRIPT ?= flow/eco_hold_find.tcl
eco-hold-find: flow/eco_hold_find.tcl flow/eco_extract.tcl
	test -s $(ECO_RESULTS)/$(ECO_FIND_INPUT).odb || { echo "eco-hold-find: no routed database $(ECO_FIND_INPUT)"; exit 1; }
	rm -f $(ECO_RESULTS)/6_hold_find.swaps $(ECO_RESULTS)/6_hold_find.spef
	for round in 1 2 3 4; do \
	  ECO_FIND_INPUT=$(ECO_FIND_INPUT) ECO_FIND_ROUND=$$round $(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) \
	    FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FIND_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_hold_find_$$round || exit 1; \
	  grep -q "round $$round: 0 new swaps" $(FLOW_WORK_HOME)/logs/asap7/chukar/eco/6_0_eco_hold_find_$$round.log && break; \
	done; \
	test -f $(ECO_RESULTS)/6_hold_find.swaps || { echo "eco-hold-find: no list written"; exit 1; }; \
	echo "eco-hold-find: $$(wc -l < $(ECO_RESULTS)/6_hold_find.swaps) swaps in $(ECO_RESULTS)/6_hold_find.swaps"; \
	cat $(ECO_RESULTS)/6_hold_find.swaps

# Second ECO pass on the routed ECO database (flow/eco_fix.tcl): the misses that the first pass's route
# left, timed on its routed wires, and the clock nets above the leaves moved to the trunk layers; then
# its detailed route, the threshold-voltage step, the final report and GDS
eco-fix: flow/eco_fix.tcl flow/eco_trunk_guides.tcl flow/eco_extract.tcl flow/clock_split.tcl flow/eco_guides.tcl \
         flow/eco_slew.tcl
	test -s $(ECO_RESULTS)/6_final.odb || { echo "eco-fix: no routed ECO database"; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_2_fix_in.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_2_fix_in.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_2_fix_repaired.odb
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_fix.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_fix
	test -s $(ECO_RESULTS)/6_2_fix_repaired.odb || { echo "eco-fix: no repaired database"; exit 1; }
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_INPUT=6_2_fix_repaired

# Pictures of a saved database (IMAGE_STAGE, 3_place unless named): the layout, and the estimated
# congestion, each also reduced to 900 pixels wide for the documents
IMAGE_STAGE ?= 3_place
place-image: $(FLOW_RESULTS)/$(IMAGE_STAGE).odb
	IMAGE_DATABASE=$< IMAGE_FILE=$(FLOW_WORK_HOME)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/place_image.tcl
	IMAGE_DATABASE=$< IMAGE_FILE=$(FLOW_WORK_HOME)/$(IMAGE_STAGE)_congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/congestion_image.tcl
	convert $(FLOW_WORK_HOME)/$(IMAGE_STAGE).png -resize 900x -colors 64 $(FLOW_WORK_HOME)/$(IMAGE_STAGE)_small.png
	convert $(FLOW_WORK_HOME)/$(IMAGE_STAGE)_congestion.png -resize 900x -colors 64 \
	  $(FLOW_WORK_HOME)/$(IMAGE_STAGE)_congestion_small.png

else

# Rerun a stage when the content of its settings or of its own scripts changes. Each settings file holds
# the stage's variables and the checksums of its scripts, and is rewritten only when that text changes.
define stage_settings
$(OBJECTS_DIR)/$(1).settings: FORCE_SETTINGS
	@mkdir -p $$(@D)
	@{ echo '$(foreach name,$(2),$(name)=$($(name)))'; $(if $(3),sha1sum $(3);) true; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE_SETTINGS
FORCE_SETTINGS:

$(eval $(call stage_settings,synth,VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_ARGS \
  SYNTH_MEMORY_MAX_BITS ADDER_MAP_FILE ASAP7_USE_VT CORNER DONT_USE_CELLS ABC_AREA ADDITIONAL_LIBS, \
  $(VERILOG_FILES) $(SDC_FILE) constraints/grade.tcl))
$(eval $(call stage_settings,floorplan,DIE_AREA CORE_AREA MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SCAN_ENABLE_FREE PDN_STRAP_PITCH PDN_STRAP_OFFSET, \
  flow/scan_swap.tcl flow/parasitics.tcl flow/fastroute.tcl flow/pins.tcl \
  flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl))
$(eval $(call stage_settings,place,PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAIL_PLACEMENT_ARGS))
$(eval $(call stage_settings,global_place,,flow/stream_registers.tcl))
$(eval $(call stage_settings,resize,POST_RESIZE_TCL SLEW_MARGIN,flow/scan_stitch.tcl flow/place_repair.tcl))
$(eval $(call stage_settings,cts,CTS_ARGS SKIP_CTS_REPAIR_TIMING CTS_SETUP_REPAIR HOLD_SLACK_MARGIN \
  SETUP_SLACK_MARGIN SLEW_MARGIN CTS_GATE_GROUP CTS_GATE_CELL CTS_PORT_BUFFER SCAN_REORDER_WINDOW,flow/cts_pre.tcl flow/cts.tcl \
  flow/cts_balance.tcl flow/clock_gate_split.tcl flow/scan_reorder.tcl $(FLOW_SDC_FILE) \
  constraints/grade.tcl))
$(eval $(call stage_settings,grt,GLOBAL_ROUTE_ARGS SLEW_MARGIN SKIP_INCREMENTAL_REPAIR TNS_END_PERCENT SKIP_LAST_GASP \
  MAX_REPAIR_ANTENNAS_ITER_GRT CTS_SETUP_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN, \
  flow/fastroute.tcl flow/grt_pre.tcl flow/cts_repair.tcl flow/grt_layers.tcl))
$(eval $(call stage_settings,route,DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS))

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(OBJECTS_DIR)/synth.settings
$(RESULTS_DIR)/2_1_floorplan.odb: $(OBJECTS_DIR)/floorplan.settings
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(OBJECTS_DIR)/place.settings
$(RESULTS_DIR)/3_3_place_gp.odb: $(OBJECTS_DIR)/global_place.settings
$(RESULTS_DIR)/3_4_place_resized.odb: $(OBJECTS_DIR)/resize.settings
$(RESULTS_DIR)/4_1_cts.odb: $(OBJECTS_DIR)/cts.settings
$(RESULTS_DIR)/5_1_grt.odb: $(OBJECTS_DIR)/grt.settings
$(RESULTS_DIR)/5_2_route.odb: $(OBJECTS_DIR)/route.settings

endif

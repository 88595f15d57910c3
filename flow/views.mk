# Hand-off views

VIEWS_DATABASE ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(basename $(VIEWS_DATABASE)).gds
VIEWS_DIR      ?= $(FLOW_WORK_HOME)/views
VIEWS_RULES    ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_SPEF     ?= $(VIEWS_DIR)/chukar.spef
VIEWS_CORNERS   = ss tt ff
VIEWS_MODES     = func shift

VIEWS_LIBERTY   = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/chukar_%.lib)
VIEWS_SDC       = $(VIEWS_MODES:%=$(VIEWS_DIR)/chukar_%.sdc)
VIEWS_SETTINGS  = $(VIEWS_DIR)/views.settings
VIEWS_SCRIPTS   = flow/views_load.tcl
VIEWS_OPENROAD  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUTPUT=$@ \
                  openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: views views-gds views-lef views-verilog views-spef views-liberty views-sdc views-force views-commit

views: views-gds views-lef views-verilog views-spef views-liberty views-sdc
	@echo "views: done, from $(VIEWS_DATABASE)"
	@ls -l $(VIEWS_DIR)/chukar*

views-gds: $(VIEWS_DIR)/chukar.gds
views-lef: $(VIEWS_DIR)/chukar.lef
views-verilog: $(VIEWS_DIR)/chukar.v
views-spef: $(VIEWS_SPEF)
views-liberty: $(VIEWS_LIBERTY)
views-sdc: $(VIEWS_SDC)

# Rebuild every view when the database's path or content changes, whatever its date
$(VIEWS_SETTINGS): views-force
	@mkdir -p $(@D)
	@test -s $(VIEWS_DATABASE) || { echo "views: $(VIEWS_DATABASE) is missing"; exit 1; }
	@{ echo 'VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_RULES=$(VIEWS_RULES)'; sha1sum $(VIEWS_DATABASE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: database $(VIEWS_DATABASE) is new"; fi

views-force:

# Copy the GDS on every run, since it is not read into the settings
$(VIEWS_DIR)/chukar.gds: views-force
	@test -s $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	@echo "views: copying $(VIEWS_GDS)"
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/chukar.lef: $(VIEWS_SETTINGS) flow/views_lef.tcl
	@echo "views: abstract LEF"
	$(VIEWS_OPENROAD) flow/views_lef.tcl

$(VIEWS_DIR)/chukar.v: $(VIEWS_SETTINGS) flow/views_verilog.tcl
	@echo "views: netlist without supply pins"
	$(VIEWS_OPENROAD) flow/views_verilog.tcl

$(VIEWS_DIR)/chukar.spef: $(VIEWS_SETTINGS) flow/views_spef.tcl $(VIEWS_RULES)
	@echo "views: extracting the routed wires"
	VIEWS_RULES=$(VIEWS_RULES) $(VIEWS_OPENROAD) flow/views_spef.tcl

# Write each corner's model in a session of its own
$(VIEWS_DIR)/chukar_%.lib: $(VIEWS_SPEF) $(VIEWS_SETTINGS) flow/views_liberty.tcl $(VIEWS_SCRIPTS) \
                           constraints/chukar_func.sdc constraints/grade.tcl
	@echo "views: timing model at $*"
	VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=constraints/chukar_func.sdc \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl

$(VIEWS_DIR)/chukar_%.sdc: constraints/chukar_%.sdc $(VIEWS_SPEF) $(VIEWS_SETTINGS) flow/views_sdc.tcl \
                           $(VIEWS_SCRIPTS) constraints/grade.tcl
	@echo "views: constraints of mode $*"
	VIEWS_CORNER=ss VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$< $(VIEWS_OPENROAD) flow/views_sdc.tcl

# Copy the abstract and the timing models into views/, where sign-off holds them equal to freshly built
# ones. Run it on the database that was signed off.
VIEWS_COMMITTED = views
views-commit: views-lef views-liberty
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/chukar.lef $(VIEWS_LIBERTY) $(VIEWS_COMMITTED)/
	@echo "views: copied the LEF and $(words $(VIEWS_LIBERTY)) timing models from $(VIEWS_DATABASE) to $(VIEWS_COMMITTED)/"

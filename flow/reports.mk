# Timing reports

REPORT_DATABASE ?= $(VIEWS_DATABASE)
REPORT_SPEF     ?= $(VIEWS_SPEF)
REPORT_DIR      ?= $(FLOW_WORK_HOME)/reports
REPORT_THREADS  ?= 1
REPORT_MODES     = func shift
REPORT_CORNERS   = ss tt ff
REPORT_FILES     = $(foreach mode,$(REPORT_MODES),$(REPORT_CORNERS:%=$(REPORT_DIR)/timing_$(mode)_%.rpt))
REPORT_SCRIPTS   = flow/timing_reports.tcl flow/views_load.tcl constraints/grade.tcl /opt/signoff/sdc.tcl
REPORT_OPENROAD  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_DATABASE=$(REPORT_DATABASE) \
                   REPORT_SPEF=$(REPORT_SPEF) REPORT_OUTPUT=$@ openroad -no_init -exit -threads $(REPORT_THREADS)

.PHONY: timing-reports reports-force

timing-reports: $(REPORT_DIR)/timing_summary.txt
	@cat $<

reports-force:

# Build the SPEF only when it is the views' own. A SPEF named on the command line is taken as it is.
REPORT_SPEF_RULE = $(filter $(VIEWS_SPEF),$(REPORT_SPEF))

# Rerun a report when the paths or the content of its inputs change, whatever their dates
define timing_report
$(REPORT_DIR)/timing_$(1)_$(2).settings: reports-force $(REPORT_SPEF_RULE)
	@mkdir -p $$(@D)
	@for file in $(REPORT_DATABASE) $(REPORT_SPEF) constraints/chukar_$(1).sdc $(REPORT_SCRIPTS); do \
	  test -s $$$$file || { echo "timing_reports: $$$$file is missing"; exit 1; }; \
	done
	@{ echo 'REPORT_DATABASE=$(REPORT_DATABASE) REPORT_SPEF=$(REPORT_SPEF)'; \
	  sha1sum $(REPORT_DATABASE) $(REPORT_SPEF) constraints/chukar_$(1).sdc $(REPORT_SCRIPTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REPORT_DIR)/timing_$(1)_$(2).rpt: $(REPORT_DIR)/timing_$(1)_$(2).settings
	@echo "timing_reports: mode $(1) at $(2)"
	REPORT_MODE=$(1) REPORT_CORNER=$(2) $$(REPORT_OPENROAD) flow/timing_reports.tcl
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

$(REPORT_DIR)/timing_summary.txt: $(REPORT_FILES) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py --output $@ $(REPORT_FILES)

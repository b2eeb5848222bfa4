# Hand-off views for chip integration, built from the final database.
# Included at the end of the Makefile, whose ROOT, BUILD, FLOW_HOME, ORFS
# and NUM_CORES it uses.

HANDOFF_ODB ?= $(BUILD)/6_final.odb
HANDOFF_SPEF ?= $(patsubst %.odb,%.spef,$(HANDOFF_ODB))
HANDOFF_NETLIST ?= $(patsubst %.odb,%.v,$(HANDOFF_ODB))
HANDOFF_GDS ?= $(patsubst %.odb,%.gds,$(HANDOFF_ODB))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Each session runs on one thread, so the three corners can run side by
# side within NUM_CORES.
HANDOFF_THREADS ?= 1
HANDOFF_RUN = $(ORFS) NUM_CORES=$(HANDOFF_THREADS) run BUILD_DIR=$(BUILD)
HANDOFF_TCL = openroad -exit -no_splash -threads $(HANDOFF_THREADS)

# Views that are committed under handoff/, and the large ones that are not
HANDOFF_SMALL = jocote_nce.lef \
  $(foreach corner,$(HANDOFF_CORNERS),jocote_nce_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),jocote_nce_$(mode).sdc) \
  pins.csv insertion_delay_SS.txt
HANDOFF_LARGE = jocote_nce.odb jocote_nce.gds jocote_nce.v jocote_nce.spef
HANDOFF_REPORTS = model_vs_flat.txt mirror.txt \
  insertion_delay_TT.txt insertion_delay_FF.txt

.PHONY: handoff handoff-update test-handoff release-views test-release-views
.PRECIOUS: $(HANDOFF_DIR)/work/flat_%.txt $(HANDOFF_DIR)/work/view_%.txt $(HANDOFF_DIR)/work/compare_%.txt
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL) $(HANDOFF_LARGE) $(HANDOFF_REPORTS))

# Copies the small views into handoff/ for a commit
handoff-update: handoff
	mkdir -p $(ROOT)/handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL)) $(ROOT)/handoff/

# Sizes and SHA-256 sums of the large views, the table of the release
# notes (Jocote-NCE release 1.1, Views)
release-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LARGE))
	$(ROOT)/scripts/release_views.sh $(HANDOFF_DIR)

# The table must not be written from a folder without the views
test-release-views:
	@mkdir -p $(BUILD)/test_release_views
	@if $(ROOT)/scripts/release_views.sh $(BUILD)/test_release_views >/dev/null 2>&1; then \
	  echo "release_views: passed on a folder without views"; exit 1; \
	else echo "release_views: fails on a folder without views, as it must"; fi

# Routed database, layout, netlist and parasitics as the final stage wrote
# them
$(HANDOFF_DIR)/jocote_nce.odb: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/jocote_nce.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/jocote_nce.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/jocote_nce.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/jocote_nce.lef: $(HANDOFF_ODB) $(ROOT)/scripts/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF_OUT=$@ $(HANDOFF_TCL) $(ROOT)/scripts/handoff_lef.tcl

# Pin table, generated into the build and copied into handoff/ with the rest
$(HANDOFF_DIR)/pins.csv: $(HANDOFF_ODB) $(ROOT)/scripts/handoff_pins.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PINS_OUT=$@ $(HANDOFF_TCL) $(ROOT)/scripts/handoff_pins.tcl

# SDC by mode, standing alone, and read back against the constraints
$(HANDOFF_DIR)/jocote_nce_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(ROOT)/constraints/jocote_nce_%.sdc \
  $(ROOT)/constraints/jocote_nce_common.sdc $(ROOT)/scripts/handoff_sdc.tcl $(ROOT)/scripts/handoff_sdc_check.tcl
	@mkdir -p $(@D)/work
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_MODE=$* \
	  HANDOFF_SDC_OUT=$(@D)/work/jocote_nce_$*.sdc HANDOFF_SDC_RESOLVED=$(@D)/work/resolved_$*.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_$* \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC_OUT=$(@D)/work/jocote_nce_$*.sdc HANDOFF_SDC_RESOLVED=$(@D)/work/resolved_$*.sdc
	cp $(@D)/work/jocote_nce_$*.sdc $@

# Liberty by corner, functional mode, each in a session of its own, then
# set to the arrivals that a top sees at the pins
$(HANDOFF_DIR)/jocote_nce_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_DIR)/jocote_nce_func.sdc \
  $(HANDOFF_DIR)/jocote_nce.lef $(ROOT)/scripts/handoff_model.tcl $(ROOT)/scripts/handoff_view.tcl
	@mkdir -p $(@D)/work
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$* \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/jocote_nce_func.sdc HANDOFF_RAW_LIB=$(@D)/work/jocote_nce_$*_raw.lib \
	  HANDOFF_FIGURES=$(@D)/work/figures_$*.txt HANDOFF_WRAPPER=$(@D)/work/wrapper_$*.v
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_view.tcl RUN_LOG_NAME_STEM=handoff_view_lib_$* \
	  HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/jocote_nce_func.sdc HANDOFF_LEF=$(HANDOFF_DIR)/jocote_nce.lef \
	  HANDOFF_RAW_LIB=$(@D)/work/jocote_nce_$*_raw.lib HANDOFF_FIGURES=$(@D)/work/figures_$*.txt \
	  HANDOFF_WRAPPER=$(@D)/work/wrapper_$*.v HANDOFF_LIB_OUT=$(@D)/work/jocote_nce_$*.lib
	cp $(@D)/work/jocote_nce_$*.lib $@

# Models against flat timing of the extracted block, port by port
HANDOFF_COMPARE = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/compare_$(corner).txt)
$(HANDOFF_DIR)/model_vs_flat.txt: $(HANDOFF_COMPARE) $(ROOT)/scripts/handoff_table.tcl
	tclsh $(ROOT)/scripts/handoff_table.tcl $@ $(HANDOFF_COMPARE)

$(HANDOFF_DIR)/work/flat_%.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_DIR)/jocote_nce_func.sdc \
  $(ROOT)/scripts/handoff_compare.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_compare.tcl RUN_LOG_NAME_STEM=handoff_flat_$* \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=$* HANDOFF_SIDE=flat \
	  HANDOFF_SDC=$(HANDOFF_DIR)/jocote_nce_func.sdc HANDOFF_OUT=$@

$(HANDOFF_DIR)/work/view_%.txt: $(HANDOFF_DIR)/jocote_nce_%.lib $(HANDOFF_DIR)/work/flat_%.txt \
  $(HANDOFF_DIR)/jocote_nce.lef $(ROOT)/scripts/handoff_compare.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_compare.tcl RUN_LOG_NAME_STEM=handoff_view_$* \
	  HANDOFF_CORNER=$* HANDOFF_SIDE=view HANDOFF_LIB=$< HANDOFF_LEF=$(HANDOFF_DIR)/jocote_nce.lef \
	  HANDOFF_WRAPPER=$(HANDOFF_DIR)/work/wrapper_$*.v HANDOFF_SDC=$(HANDOFF_DIR)/jocote_nce_func.sdc HANDOFF_OUT=$@

$(HANDOFF_DIR)/work/compare_%.txt: $(HANDOFF_DIR)/work/flat_%.txt $(HANDOFF_DIR)/work/view_%.txt \
  $(ROOT)/scripts/handoff_compare_ports.tcl
	tclsh $(ROOT)/scripts/handoff_compare_ports.tcl $* $(HANDOFF_DIR)/work/flat_$*.txt $(HANDOFF_DIR)/work/view_$*.txt $@

# Placement grid of every orientation that the tile may use. The report is
# written into work/ and copied only when every orientation has one, so
# that a failed check is not taken as up to date.
HANDOFF_ORIENTATIONS = R0 MX MY R180
HANDOFF_TRACKS = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
$(HANDOFF_DIR)/mirror.txt: $(HANDOFF_DIR)/jocote_nce.lef $(ROOT)/scripts/handoff_mirror.tcl
	@mkdir -p $(@D)/work
	tclsh $(ROOT)/scripts/handoff_mirror.tcl $< $(HANDOFF_TRACKS) $(@D)/work/mirror.txt $(HANDOFF_ORIENTATIONS)
	cp $(@D)/work/mirror.txt $@

# Insertion delay by endpoint group on the extracted database. The report
# judges SS against the window with the 5% derate and gives TT and FF for
# information. It is handed over whatever its verdict, which make signoff
# judges; a report without a verdict line fails here.
$(HANDOFF_DIR)/insertion_delay_%.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(ROOT)/scripts/clock_report.tcl
	@mkdir -p $(@D)/work
	rm -f $(@D)/work/insertion_delay_$*.txt
	-$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=handoff_clock_report_$* \
	  CLOCK_REPORT_ODB=$(HANDOFF_ODB) CLOCK_REPORT_SPEF=$(HANDOFF_SPEF) CLOCK_REPORT_CORNER=$* \
	  CLOCK_REPORT_OUT=$(@D)/work/insertion_delay_$*.txt
	@grep -q "^Insertion delay at $*," $(@D)/work/insertion_delay_$*.txt || \
	  { echo "scripts/clock_report.tcl wrote no report for $*"; exit 1; }
	@grep -q "^RESULT " $(@D)/work/insertion_delay_$*.txt || \
	  { echo "the $* insertion report has no RESULT line"; exit 1; }
	@grep "^RESULT " $(@D)/work/insertion_delay_$*.txt
	cp $(@D)/work/insertion_delay_$*.txt $@

# Each hand-off check must fail on a planted fault in a copy of its input:
# a pin 8 nm off its track, a cut port budget and a setup check made 20 ps
# kinder than the view's own.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
HANDOFF_LOGS = $(BUILD)/orfs/logs/asap7/jocote_nce/base
test-handoff: $(HANDOFF_DIR)/jocote_nce.lef $(HANDOFF_DIR)/mirror.txt $(HANDOFF_DIR)/jocote_nce_func.sdc \
  $(HANDOFF_DIR)/work/compare_SS.txt
	@mkdir -p $(HANDOFF_BAD)
	tclsh $(ROOT)/tests/cases/bad_handoff_lef.tcl $(HANDOFF_DIR)/jocote_nce.lef $(HANDOFF_BAD)/jocote_nce.lef core_clk
	if tclsh $(ROOT)/scripts/handoff_mirror.tcl $(HANDOFF_BAD)/jocote_nce.lef $(HANDOFF_TRACKS) $(HANDOFF_BAD)/mirror.txt \
	  $(HANDOFF_ORIENTATIONS); then \
	  echo "handoff_mirror passed an abstract with a pin off its track"; exit 1; fi
	grep -q "^R0 *none no x0 puts every pin on track, best x0 = [0-9]* nm leaves 1 of [0-9]* off: core_clk M5 8 nm;" \
	  $(HANDOFF_BAD)/mirror.txt
	grep -q "^RESULT FAIL for the required orientations: $(HANDOFF_ORIENTATIONS)$$" $(HANDOFF_BAD)/mirror.txt
	tclsh $(ROOT)/tests/cases/bad_handoff_sdc.tcl $(HANDOFF_DIR)/jocote_nce_func.sdc $(HANDOFF_BAD)/jocote_nce_func.sdc
	cp $(HANDOFF_DIR)/work/resolved_func.sdc $(HANDOFF_BAD)/resolved_func.sdc
	if $(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_bad \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC_OUT=$(HANDOFF_BAD)/jocote_nce_func.sdc \
	  HANDOFF_SDC_RESOLVED=$(HANDOFF_BAD)/resolved_func.sdc; then \
	  echo "handoff_sdc_check passed an SDC with a cut budget"; exit 1; fi
	grep -q "^FAIL missing from the hand-off SDC: set_input_delay 450.0000 -clock \[get_clocks {core_clk}\] -max" \
	  $(HANDOFF_LOGS)/handoff_sdc_check_bad.log
	tclsh $(ROOT)/tests/cases/bad_handoff_view.tcl $(HANDOFF_DIR)/jocote_nce_SS.lib $(HANDOFF_BAD)/jocote_nce_SS.lib sq_valid
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_compare.tcl RUN_LOG_NAME_STEM=handoff_view_bad \
	  HANDOFF_CORNER=SS HANDOFF_SIDE=view HANDOFF_LIB=$(HANDOFF_BAD)/jocote_nce_SS.lib HANDOFF_LEF=$(HANDOFF_DIR)/jocote_nce.lef \
	  HANDOFF_WRAPPER=$(HANDOFF_DIR)/work/wrapper_SS.v HANDOFF_SDC=$(HANDOFF_DIR)/jocote_nce_func.sdc HANDOFF_OUT=$(HANDOFF_BAD)/view_SS.txt
	if tclsh $(ROOT)/scripts/handoff_compare_ports.tcl SS $(HANDOFF_DIR)/work/flat_SS.txt $(HANDOFF_BAD)/view_SS.txt \
	  $(HANDOFF_BAD)/compare_SS.txt; then \
	  echo "handoff_compare_ports passed a view with a kinder setup check"; exit 1; fi
	grep -q "^FAIL sq_valid input setup rise" $(HANDOFF_BAD)/compare_SS.txt
	@echo "the hand-off checks failed on the planted faults, as they must"

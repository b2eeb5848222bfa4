# Jocote-NCE build: ORFS synthesis, then the project's own layout stages.
# Each stage writes a database under $(BUILD) and reruns when the content
# of its inputs changes.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/jocote_nce
# Detailed routing repeats exactly only at one thread count, and releases
# are built at this one.
NUM_CORES ?= 14
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the scan
# swap and the wrappers.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  PROJECT_ROOT=$(ROOT) \
  WORK_HOME=$(BUILD)/orfs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/jocote_nce/base

# Stage inputs
RTL = $(ROOT)/rtl/nce_pkg.sv $(filter-out $(ROOT)/rtl/nce_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SDC = $(wildcard $(ROOT)/constraints/*.sdc)
SETUP = $(ROOT)/flow/config.mk $(ROOT)/flow/setup.tcl $(SDC)
synth_INPUTS = $(RTL) $(ROOT)/flow/config.mk
floorplan_INPUTS = $(SETUP) $(ROOT)/flow/floorplan.tcl $(BUILD)/1_synth.odb
pins_INPUTS = $(SETUP) $(ROOT)/flow/pins.tcl $(ROOT)/flow/pin_constraints.tcl $(BUILD)/2_1_floorplan.odb
taps_INPUTS = $(SETUP) $(ROOT)/flow/taps.tcl $(BUILD)/2_2_pins.odb
pdn_INPUTS = $(SETUP) $(ROOT)/flow/pdn.tcl $(BUILD)/2_3_taps.odb
scan_swap_INPUTS = $(SETUP) $(ROOT)/flow/scan_swap.tcl $(BUILD)/2_4_pdn.odb
global_place_INPUTS = $(SETUP) $(ROOT)/flow/global_place.tcl $(ROOT)/flow/pin_constraints.tcl $(BUILD)/3_1_scan_swap.odb
scan_stitch_INPUTS = $(SETUP) $(ROOT)/flow/scan_stitch.tcl $(BUILD)/3_2_global_place.odb
detail_place_INPUTS = $(SETUP) $(ROOT)/flow/detail_place.tcl $(BUILD)/3_3_scan_stitch.odb
place_report_INPUTS = $(SETUP) $(ROOT)/flow/place_report.tcl $(BUILD)/3_4_detail_place.odb
congestion_INPUTS = $(SETUP) $(ROOT)/flow/congestion.tcl $(BUILD)/3_4_detail_place.odb
cts_INPUTS = $(SETUP) $(ROOT)/flow/cts.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/clock_wire.tcl $(BUILD)/3_4_detail_place.odb
global_route_INPUTS = $(SETUP) $(ROOT)/flow/global_route.tcl $(ROOT)/flow/corners.tcl $(ROOT)/flow/clock_wire.tcl $(BUILD)/4_1_cts.odb
detail_route_INPUTS = $(SETUP) $(ROOT)/flow/detail_route.tcl $(BUILD)/5_1_global_route.odb
route_eco_INPUTS = $(SETUP) $(ROOT)/flow/route_eco.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_route.tcl $(BUILD)/5_2_detail_route.odb
clock_trim_INPUTS = $(SETUP) $(ROOT)/flow/clock_trim.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_route.tcl \
  $(ROOT)/flow/extract.tcl $(ROOT)/flow/corners.tcl $(BUILD)/5_3_route_eco.odb
clock_slew_INPUTS = $(SETUP) $(ROOT)/flow/clock_slew.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/extract.tcl \
  $(BUILD)/5_4_clock_trim.odb
timing_eco_INPUTS = $(SETUP) $(ROOT)/flow/timing_eco.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/extract.tcl \
  $(ROOT)/flow/corners.tcl $(BUILD)/5_4_clock_slew.odb
route_spacing_INPUTS = $(SETUP) $(ROOT)/flow/route_spacing.tcl $(ROOT)/scripts/wide_spacing.py $(ROOT)/flow/eco.tcl \
  $(ROOT)/flow/eco_route.tcl $(BUILD)/5_5_timing_eco.odb
finish_INPUTS = $(SETUP) $(ROOT)/flow/finish.tcl $(ROOT)/flow/corners.tcl $(BUILD)/5_6_route_spacing.odb

.PHONY: all synth floorplan pins taps pdn place check-floorplan test-check-floorplan clean FORCE
all: place check-floorplan

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
pins: $(BUILD)/2_2_pins.odb
taps: $(BUILD)/2_3_taps.odb
pdn: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_4_detail_place.odb $(BUILD)/reports/place_timing.txt

FORCE:

# Content stamps: rewritten only when an input's content differs
$(BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $($*_INPUTS) | cmp -s - $@ || md5sum $($*_INPUTS) > $@

$(BUILD)/floorplan.md5: $(BUILD)/1_synth.odb
$(BUILD)/pins.md5: $(BUILD)/2_1_floorplan.odb
$(BUILD)/taps.md5: $(BUILD)/2_2_pins.odb
$(BUILD)/pdn.md5: $(BUILD)/2_3_taps.odb
$(BUILD)/scan_swap.md5: $(BUILD)/2_4_pdn.odb
$(BUILD)/global_place.md5: $(BUILD)/3_1_scan_swap.odb
$(BUILD)/scan_stitch.md5: $(BUILD)/3_2_global_place.odb
$(BUILD)/detail_place.md5: $(BUILD)/3_3_scan_stitch.odb
$(BUILD)/place_report.md5: $(BUILD)/3_4_detail_place.odb
$(BUILD)/congestion.md5: $(BUILD)/3_4_detail_place.odb
$(BUILD)/cts.md5: $(BUILD)/3_4_detail_place.odb
$(BUILD)/global_route.md5: $(BUILD)/4_1_cts.odb
$(BUILD)/detail_route.md5: $(BUILD)/5_1_global_route.odb
$(BUILD)/route_eco.md5: $(BUILD)/5_2_detail_route.odb
$(BUILD)/clock_trim.md5: $(BUILD)/5_3_route_eco.odb
$(BUILD)/clock_slew.md5: $(BUILD)/5_4_clock_trim.odb
$(BUILD)/timing_eco.md5: $(BUILD)/5_4_clock_slew.odb
$(BUILD)/route_spacing.md5: $(BUILD)/5_5_timing_eco.odb
$(BUILD)/finish.md5: $(BUILD)/5_6_route_spacing.odb

# Synthesis
$(BUILD)/1_synth.odb: $(BUILD)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/reports
	cp $(BUILD)/orfs/reports/asap7/jocote_nce/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Layout stages, each an openroad session in the flow's environment
STAGE = $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.md5
	$(call STAGE,floorplan)

$(BUILD)/2_2_pins.odb: $(BUILD)/pins.md5
	$(call STAGE,pins)

$(BUILD)/2_3_taps.odb: $(BUILD)/taps.md5
	$(call STAGE,taps)

$(BUILD)/2_4_pdn.odb: $(BUILD)/pdn.md5
	$(call STAGE,pdn)

$(BUILD)/3_1_scan_swap.odb: $(BUILD)/scan_swap.md5
	$(call STAGE,scan_swap)

$(BUILD)/3_2_global_place.odb: $(BUILD)/global_place.md5
	$(call STAGE,global_place)

$(BUILD)/3_3_scan_stitch.odb: $(BUILD)/scan_stitch.md5
	$(call STAGE,scan_stitch)

$(BUILD)/3_4_detail_place.odb: $(BUILD)/detail_place.md5
	$(call STAGE,detail_place)

$(BUILD)/reports/place_timing.txt: $(BUILD)/place_report.md5
	$(call STAGE,place_report)

# Clock trees, routing and the final database
.PHONY: cts global-route detail-route route clock-trim clock-slew timing-eco route-spacing final
cts: $(BUILD)/4_1_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
detail-route: $(BUILD)/5_2_detail_route.odb
route: $(BUILD)/5_3_route_eco.odb
clock-trim: $(BUILD)/5_4_clock_trim.odb
clock-slew: $(BUILD)/5_4_clock_slew.odb
timing-eco: $(BUILD)/5_5_timing_eco.odb
route-spacing: $(BUILD)/5_6_route_spacing.odb
final: $(BUILD)/6_final.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/cts.md5
	$(call STAGE,cts)

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.md5
	$(call STAGE,global_route)

$(BUILD)/5_2_detail_route.odb: $(BUILD)/detail_route.md5
	$(call STAGE,detail_route)

# An ECO route runs in a session of its own, since a second detailed route
# in one session does not see wires destroyed or cells moved after the
# first. A route that stops in pin access (DRT-1231) on a net outside its
# list adds that net and runs again in a new session.
ECO_ROUTE = (for attempt in 1 2 3 4 5 6 7 8; do \
    rm -f $(BUILD)/$(1).retry; \
    if $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl \
      RUN_LOG_NAME_STEM=$(subst /,_,$(1))_route$${attempt} ECO_STEM=$(1) $(2); then exit 0; fi; \
    test -f $(BUILD)/$(1).retry || exit 1; \
  done; exit 1)

# Rounds of an ECO stage, one session each, with the route of each round's
# changes between them. A round that finds nothing to change, or the last,
# which only measures, writes the stage's database.
ECO_ROUNDS = rm -rf $@ $(BUILD)/$(1); \
  for round in 1 2 3 4 5; do \
    $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/flow/$(1).tcl \
      RUN_LOG_NAME_STEM=$(1)_round$$round ECO_ROUND=$$round || exit 1; \
    if [ -f $@ ]; then break; fi; \
    if [ ! -f $(BUILD)/$(1)/round$${round}_routed.odb ]; then \
      $(call ECO_ROUTE,$(1)/round$${round}) || exit 1; \
    fi; \
  done; \
  test -f $@

$(BUILD)/5_3_route_eco.odb: $(BUILD)/route_eco.md5
	rm -rf $@ $(BUILD)/route_eco
	$(call STAGE,route_eco)
	test -f $@ || $(call ECO_ROUTE,route_eco/round1,ECO_OUT=5_3_route_eco)

# Clock trim and timing ECO on extracted parasitics: new cells only into
# free row space, and only their nets routed again
$(BUILD)/5_4_clock_trim.odb: $(BUILD)/clock_trim.md5
	$(call ECO_ROUNDS,clock_trim)

# Leaf drivers over the clock slew bound at TT, by flavour alone
$(BUILD)/5_4_clock_slew.odb: $(BUILD)/clock_slew.md5
	$(call STAGE,clock_slew)

$(BUILD)/5_5_timing_eco.odb: $(BUILD)/timing_eco.md5
	$(call ECO_ROUNDS,timing_eco)

# Signal wires too close to the clock rule's wide wires, routed again
$(BUILD)/5_6_route_spacing.odb: $(BUILD)/route_spacing.md5
	rm -rf $@ $(BUILD)/route_spacing
	$(call STAGE,route_spacing)
	test -f $@ || $(call ECO_ROUTE,route_spacing/round1,ECO_OUT=5_6_route_spacing)

$(BUILD)/6_final.odb: $(BUILD)/finish.md5
	$(call STAGE,finish)

# Insertion delay by endpoint group, window and skew; it must fail on a
# copy with one flop's clock made late.
.PHONY: clock-report test-clock-report
clock-report: $(BUILD)/4_1_cts.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report CLOCK_REPORT_ODB=$< CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report.txt

# The same report on the final database with its extracted parasitics; TT
# and FF for the integration notes
.PHONY: clock-report-final clock-report-corners clock-correlation
clock-report-final: $(BUILD)/6_final.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_final CLOCK_REPORT_ODB=$< CLOCK_REPORT_SPEF=$(BUILD)/6_final.spef \
	  CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report_final.txt CLOCK_REPORT_DUMP=$(BUILD)/reports/clock_pins_final.txt

clock-report-corners: $(BUILD)/6_final.odb
	for corner in TT FF; do \
	  $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_final_$$corner CLOCK_REPORT_ODB=$< CLOCK_REPORT_SPEF=$(BUILD)/6_final.spef \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report_final_$$corner.txt || exit 1; \
	done

# The tree stage's estimate against extraction of the routed tree, before
# the clock trim changes it
clock-correlation: $(BUILD)/4_1_cts.odb $(BUILD)/5_4_clock_trim.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report CLOCK_REPORT_ODB=$(BUILD)/4_1_cts.odb \
	  CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report.txt CLOCK_REPORT_DUMP=$(BUILD)/reports/clock_pins_cts.txt || true
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_routed CLOCK_REPORT_ODB=$(BUILD)/5_3_route_eco.odb \
	  CLOCK_REPORT_SPEF=$(BUILD)/clock_trim/before.spef CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report_routed.txt \
	  CLOCK_REPORT_DUMP=$(BUILD)/reports/clock_pins_routed.txt || true
	tclsh $(ROOT)/scripts/clock_correlation.tcl $(BUILD)/reports/clock_pins_cts.txt \
	  $(BUILD)/reports/clock_pins_routed.txt $(BUILD)/reports/clock_correlation.txt

test-clock-report: $(BUILD)/4_1_cts.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/tests/cases/late_clock_pin.tcl \
	  RUN_LOG_NAME_STEM=late_clock_pin CLOCK_REPORT_GOOD_ODB=$< CLOCK_REPORT_ODB=$(BUILD)/late_clock_pin.odb
	if $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_bad \
	  CLOCK_REPORT_ODB=$(BUILD)/late_clock_pin.odb CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report_bad.txt; then \
	  echo "clock_report passed a database with a late flop"; exit 1; fi
	grep -q "^FAIL u_bridge.busy_count.*late 4" $(BUILD)/reports/clock_report_bad.txt

# Congestion map of the placed design (global route, ideal clocks)
.PHONY: congestion
congestion: $(BUILD)/reports/congestion.rpt
$(BUILD)/reports/congestion.rpt: $(BUILD)/congestion.md5
	$(call STAGE,congestion)

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_4_detail_place.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(BUILD)/3_4_detail_place.odb

# The same check on the final database, at sign-off
.PHONY: check-floorplan-final area-report
check-floorplan-final: $(BUILD)/6_final.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(BUILD)/6_final.odb CHECK_DEF=$(BUILD)/6_final.def

# It must fail when the DEF beside the final database has signal wiring on M8
.PHONY: test-check-floorplan-final
test-check-floorplan-final: $(BUILD)/6_final.odb
	if $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final_bad CHECK_ODB=$(BUILD)/6_final.odb \
	  CHECK_DEF=$(ROOT)/tests/cases/bad_routing.def; then \
	  echo "check_floorplan passed a DEF with wiring on M8"; exit 1; fi
	grep -q "^FAIL 1 signal wiring statements on M8 or M9" $(BUILD)/orfs/logs/asap7/jocote_nce/base/check_floorplan_final_bad.log
	@echo "check_floorplan failed on the planted M8 wire, as it must"

# Measured areas by kind and the outline that 53% at 1.4:1 gives them
area-report: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	AREA_ODB=$< AREA_REPORT=$(BUILD)/reports/area_report.txt $(CHECK_TCL) $(ROOT)/scripts/area_report.tcl

# The check must fail on a database with known misses: it has to exit with
# an error and name the three planted faults, so a crash does not pass.
BAD_LOG = $(BUILD)/orfs/logs/asap7/jocote_nce/base/check_floorplan_bad.log
test-check-floorplan: $(BUILD)/3_4_detail_place.odb
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/tests/cases/bad_floorplan.tcl \
	  RUN_LOG_NAME_STEM=bad_floorplan CHECK_ODB=$< BAD_ODB=$(BUILD)/bad_floorplan.odb
	if $(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_ODB=$(BUILD)/bad_floorplan.odb; then \
	  echo "check_floorplan passed a database with planted misses"; exit 1; fi
	grep -q "^FAIL macro .* is R180" $(BAD_LOG)
	grep -q "^FAIL port hm_arvalid is on" $(BAD_LOG)
	grep -q "^FAIL chain 15 spans clocks" $(BAD_LOG)
	@echo "check_floorplan failed on the planted misses, as it must"

# Picture of the placed layout for the README (a generated file, committed)
PICTURE_BOXES = $(BUILD)/reports/picture_boxes.txt
.PHONY: picture
picture: $(BUILD)/3_4_detail_place.odb
	PICTURE_ODB=$< PICTURE_BOXES=$(PICTURE_BOXES) openroad -exit -no_splash -threads 1 $(ROOT)/scripts/layout_picture.tcl
	mkdir -p $(ROOT)/runs/place
	klayout -zz -r $(ROOT)/scripts/layout_picture.py -rd boxes=$(PICTURE_BOXES) -rd out=$(ROOT)/runs/place/layout.png

# Picture of the routed GDS
.PHONY: picture-final
PICTURE_FINAL ?= $(ROOT)/runs/release_1_1/layout.png
picture-final: $(BUILD)/6_final.odb
	mkdir -p $(dir $(PICTURE_FINAL))
	klayout -zz -r $(ROOT)/scripts/gds_picture.py -rd gds=$(BUILD)/6_final.gds -rd out=$(PICTURE_FINAL)

# CI: the function checks and the flow through placement side by side
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = $(ROOT)/build/signoff

.PHONY: ci ci-function ci-layout signoff
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	signoff run signoff/jocote_nce.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_function

ci-layout: place
	signoff run signoff/jocote_nce.toml --early $(BUILD)/3_4_detail_place.odb \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_early
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan

# Full sign-off of the final database, with the project's own checks.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# The project's checks run first and may miss: each miss stands in
# signoff/pending under its own key, so the sign-off run still follows and
# gives the verdict. Their reports are in $(CHECKS_REPORTS) and
# $(BUILD)/reports/clock_report*.txt.
signoff: final
	@mkdir -p $(BUILD)/reports
	$(MAKE) --no-print-directory -k own-checks clock-report-final check-floorplan-final area-report; \
	  echo $$? > $(BUILD)/reports/own_checks.status
	@# The tree stage's report is an estimate before routing and the trim, for
	@# information; the window is judged on the final database above.
	-$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory -j3 handoff
	signoff run signoff/jocote_nce.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/jocote_nce $(SIGNOFF_ARGS)
	@if [ "$$(cat $(BUILD)/reports/own_checks.status)" != 0 ]; then \
	  echo "Project checks: at least one miss; see $(CHECKS_REPORTS) and the clock reports"; exit 1; fi

clean:
	rm -rf $(BUILD)

# Project checks of the targets that signoff does not measure. Each writes
# its figure to $(CHECKS_REPORTS) and has a test-NAME that must see it fail.
CHECK_DB ?= $(BUILD)/6_final.odb
RESET_NETLIST ?= $(BUILD)/1_synth.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECKS_REPORTS = $(BUILD)/reports/checks
CHECKS_WORK = $(BUILD)/checks
CHECK_TCL = openroad -exit -no_splash -threads 1

.PHONY: own-checks hold-buffers vt-mix scan-shift reset-xcheck
.PHONY: test-own-checks test-hold-buffers test-vt-mix test-scan-shift test-reset-xcheck
own-checks:
	$(MAKE) --no-print-directory -k hold-buffers vt-mix scan-shift reset-xcheck

hold-buffers:
	@mkdir -p $(CHECKS_REPORTS)
	CHECK_ODB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_REPORTS)/hold_buffers.txt $(CHECK_TCL) $(ROOT)/scripts/hold_buffers.tcl

vt-mix:
	@mkdir -p $(CHECKS_REPORTS)
	CHECK_ODB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_REPORTS)/vt_mix.txt $(CHECK_TCL) $(ROOT)/scripts/vt_mix.tcl

scan-shift:
	@mkdir -p $(CHECKS_REPORTS)
	CHECK_ODB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) CHECK_REPORT=$(CHECKS_REPORTS)/scan_shift.txt \
	  WORK_DIR=$(CHECKS_WORK)/scan_shift FLOW_HOME=$(FLOW_HOME) $(ROOT)/scripts/scan_shift.sh

reset-xcheck:
	@mkdir -p $(CHECKS_REPORTS)
	RESET_NETLIST=$(RESET_NETLIST) CHECK_REPORT=$(CHECKS_REPORTS)/reset_xcheck.txt \
	  WORK_DIR=$(CHECKS_WORK)/reset_xcheck FLOW_HOME=$(FLOW_HOME) $(ROOT)/scripts/reset_xcheck.sh

# Each self-test plants a miss in a copy of the same database or netlist,
# and passes only if the check exits with an error and names that miss.
BAD = $(CHECKS_WORK)/bad
test-own-checks:
	$(MAKE) --no-print-directory -k test-hold-buffers test-vt-mix test-scan-shift test-reset-xcheck

# The route-spacing stage's finder on a small DEF: a signal wire 64 nm from
# a clock rule wire on M6 and one 46 nm away on M7 must be named, one 72 nm
# away must not, and a file without nets must fail
.PHONY: test-wide-spacing
test-wide-spacing:
	@mkdir -p $(BUILD)/test_wide_spacing
	python3 $(ROOT)/scripts/wide_spacing.py $(ROOT)/tests/cases/wide_spacing.def $(BUILD)/test_wide_spacing/nets.txt
	printf 'close_64\nclose_m7\n' | cmp - $(BUILD)/test_wide_spacing/nets.txt
	@if python3 $(ROOT)/scripts/wide_spacing.py $(ROOT)/Makefile $(BUILD)/test_wide_spacing/none.txt 2>/dev/null; then \
	  echo "wide_spacing passed a file without nets"; exit 1; fi
	@echo "wide_spacing named the two close nets and failed on a file without nets, as it must"

# The ECO stages' wire check, on the stage database that it guards
.PHONY: test-require-wires
test-require-wires: $(BUILD)/5_4_clock_trim.odb
	FLOW_DIR=$(ROOT)/flow CHECK_ODB=$< $(CHECK_TCL) $(ROOT)/tests/cases/bad_wires.tcl

test-hold-buffers:
	@mkdir -p $(BAD)
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(BAD)/hold_buffers.odb $(CHECK_TCL) $(ROOT)/tests/cases/bad_hold_buffers.tcl
	if CHECK_ODB=$(BAD)/hold_buffers.odb CHECK_REPORT=$(BAD)/hold_buffers.txt \
	  $(CHECK_TCL) $(ROOT)/scripts/hold_buffers.tcl > $(BAD)/hold_buffers.log 2>&1; then \
	  echo "hold_buffers passed a database with 12% hold buffers"; exit 1; fi
	grep "^FAIL hold buffers are" $(BAD)/hold_buffers.log
	@echo "hold_buffers failed on the planted miss, as it must"

test-vt-mix:
	@mkdir -p $(BAD)
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(BAD)/vt_mix.odb $(CHECK_TCL) $(ROOT)/tests/cases/bad_vt_mix.tcl
	if CHECK_ODB=$(BAD)/vt_mix.odb CHECK_REPORT=$(BAD)/vt_mix.txt \
	  $(CHECK_TCL) $(ROOT)/scripts/vt_mix.tcl > $(BAD)/vt_mix.log 2>&1; then \
	  echo "vt_mix passed a database with every RVT cell made SLVT"; exit 1; fi
	grep "^FAIL SLVT cells are" $(BAD)/vt_mix.log
	@echo "vt_mix failed on the planted miss, as it must"

test-scan-shift:
	@mkdir -p $(BAD)
	CHECK_ODB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_ODB=$(BAD)/scan_shift.odb \
	  $(CHECK_TCL) $(ROOT)/tests/cases/bad_scan_shift.tcl
	if CHECK_ODB=$(BAD)/scan_shift.odb SCAN_CHAINS=$(SCAN_CHAINS) CHECK_REPORT=$(BAD)/scan_shift.txt \
	  WORK_DIR=$(BAD)/scan_shift FLOW_HOME=$(FLOW_HOME) $(ROOT)/scripts/scan_shift.sh; then \
	  echo "scan_shift passed a database with two broken chains"; exit 1; fi
	grep "^chain  3: .* wrong" $(BAD)/scan_shift.txt
	grep "^chain 15: .* wrong" $(BAD)/scan_shift.txt
	grep "^FIGURE scan_chains_passed 14$$" $(BAD)/scan_shift.txt
	@echo "scan_shift failed on the planted misses, as it must"

test-reset-xcheck:
	@mkdir -p $(BAD)
	tclsh $(ROOT)/tests/cases/bad_reset_xcheck.tcl $(RESET_NETLIST) $(BAD)/reset_xcheck.v
	if RESET_NETLIST=$(BAD)/reset_xcheck.v CHECK_REPORT=$(BAD)/reset_xcheck.txt \
	  WORK_DIR=$(BAD)/reset_xcheck FLOW_HOME=$(FLOW_HOME) $(ROOT)/scripts/reset_xcheck.sh; then \
	  echo "reset_xcheck passed a netlist with a flop that ignores reset"; exit 1; fi
	grep "^unknown hm_arvalid " $(BAD)/reset_xcheck.txt
	grep "^FIGURE reset_unknown_outputs 1$$" $(BAD)/reset_xcheck.txt
	@echo "reset_xcheck failed on the planted miss, as it must"

# Sign-off faults (signoff/jocote_nce.toml, [[fault]]). Each plant-NAME
# writes one planted miss over the database, DEF or netlist that its check
# reads, in place, so it runs only in the copy that signoff makes. The
# *-db checks take their inputs from variables and have no stage database
# as a prerequisite, so a copy of the build is never rebuilt.
FLOORPLAN_DB ?= $(BUILD)/3_4_detail_place.odb
FINAL_DB ?= $(BUILD)/6_final.odb
FINAL_DEF ?= $(BUILD)/6_final.def
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_SPEF ?= $(BUILD)/6_final.spef

.PHONY: plant-hold-buffers plant-vt-mix plant-scan-shift plant-reset-xcheck
.PHONY: plant-floorplan plant-routing-def plant-late-clock
.PHONY: check-floorplan-db check-floorplan-final-db clock-report-db
plant-hold-buffers:
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(CHECK_DB) $(CHECK_TCL) $(ROOT)/tests/cases/bad_hold_buffers.tcl

plant-vt-mix:
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(CHECK_DB) $(CHECK_TCL) $(ROOT)/tests/cases/bad_vt_mix.tcl

plant-scan-shift:
	CHECK_ODB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_ODB=$(CHECK_DB) \
	  $(CHECK_TCL) $(ROOT)/tests/cases/bad_scan_shift.tcl

plant-reset-xcheck:
	tclsh $(ROOT)/tests/cases/bad_reset_xcheck.tcl $(RESET_NETLIST) $(RESET_NETLIST)

plant-floorplan:
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/tests/cases/bad_floorplan.tcl \
	  RUN_LOG_NAME_STEM=bad_floorplan CHECK_ODB=$(FLOORPLAN_DB) BAD_ODB=$(FLOORPLAN_DB)

plant-routing-def:
	cp $(ROOT)/tests/cases/bad_routing.def $(FINAL_DEF)

plant-late-clock:
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/tests/cases/late_clock_pin.tcl \
	  RUN_LOG_NAME_STEM=late_clock_pin CLOCK_REPORT_GOOD_ODB=$(CLOCK_DB) CLOCK_REPORT_ODB=$(CLOCK_DB)

check-floorplan-db:
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOORPLAN_DB)

check-floorplan-final-db:
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(FINAL_DB) CHECK_DEF=$(FINAL_DEF)

clock-report-db:
	@mkdir -p $(BUILD)/reports
	$(ORFS) run BUILD_DIR=$(BUILD) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_final CLOCK_REPORT_ODB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT_OUT=$(BUILD)/reports/clock_report_final.txt

# Ring write properties of the range fetch (formal/fetch_ring.sv), proved
# with abc pdr on the fetch alone with its inputs free
FORMAL_WORK ?= $(ROOT)/build/formal
.PHONY: prove-fetch-ring
prove-fetch-ring:
	@mkdir -p $(FORMAL_WORK)
	yosys -q -l $(FORMAL_WORK)/fetch_probe.log -p "script $(ROOT)/formal/fetch_probe.ys; write_rtlil $(FORMAL_WORK)/fetch_probe.il"
	cp $(ROOT)/formal/fetch_ring.sby $(ROOT)/formal/fetch_ring.sv $(ROOT)/formal/models_sby.v $(FORMAL_WORK)/
	cd $(FORMAL_WORK) && sby -f fetch_ring.sby

# Hand-off views
include $(ROOT)/flow/handoff.mk

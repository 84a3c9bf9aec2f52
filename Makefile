BUILD_DIR ?= build
include flow/config.mk

FLOW_DIR := $(BUILD_DIR)/flow
RESULTS  := $(FLOW_DIR)/results
REPORTS  := $(FLOW_DIR)/reports
LOGS     := $(FLOW_DIR)/logs
STAMPS   := $(FLOW_DIR)/stamps

RTL_LIST  ?= rtl/files.f
RTL_FILES ?= $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)

SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_SCRIPTS := $(CURDIR)/flow
export TMPDIR := /tmp
export SDC := $(CURDIR)/$(SDC_FUNC)
export SHIFT_SDC := $(CURDIR)/$(SDC_SHIFT)
export DESIGN PLATFORM_DIR NUM_CORES STREAMS VT_ORDER RTL_FILES RESULTS REPORTS
export SYNTH_CORNER DONT_USE_CELLS ABC_SCRIPT ABC_PERIOD_PS CLOCK_GATE_CELL CLOCK_GATE_MIN
export UTILIZATION DIE_ASPECT CORE_MARGIN PLACE_SITE TAP_DISTANCE MACRO_HALO
export PLACE_DENSITY PLACE_OPTIONS ROUTING_LAYERS CLOCK_LAYERS SCAN_CHAINS LOCKUP_CELL CLOCK_PORTS TEST_CLOCK HOLD_MARGIN
export SHIFT_HOLD_MARGIN GRT_HOLD_MARGIN SCAN_LINK_SPAN SCAN_LINK_UNCERTAINTY GIVE_BACK_MARGIN
export CLOCK_VT CLOCK_GATE_SINKS CLOCK_GATE_SPAN CLOCK_GATE_SIZE CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_LEAF_SINKS CLOCK_LEAF_SPAN
export CLOCK_BRANCH_LEVELS CLOCK_REPEATER_DISTANCE CLOCK_DELAY_CELL CLOCK_DELAY_STEP CLOCK_BALANCE_QUANTILE
export ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ROUTE_ITERATIONS MAX_WIRE_LENGTH GRT_MAX_TRANSITION FILL_CELLS ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SKEW_MARGIN CLOCK_INSERTION_LIMIT ECO_REPEATER_SPAN ECO_REPEATER_CELL ECO_HOLD_SETUP_ROOM ECO_NEW_CELLS ECO_SHIFT_HOLD_CELL ECO_SHIFT_HOLD_LIMIT ECO_SHIFT_SETUP_ROOM
export ECO_SETUP_MARGIN ECO_SETUP_CELLS ECO_SETUP_HOLD_ROOM

STAMP    := flow/stamp.sh
# Each tool run appends its target, elapsed seconds and peak resident memory to the logs' times.txt.
TIMED     = /usr/bin/time -a -o $(LOGS)/times.txt -f "$(notdir $@) %e s %M kB"
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
YOSYS    := yosys -q -l

FLOOR_TCL := flow/setup.tcl flow/platform.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
PLACE_TCL := flow/setup.tcl flow/platform.tcl flow/place.tcl flow/scan.tcl
CTS_TCL   := flow/setup.tcl flow/platform.tcl flow/clock.tcl flow/scan.tcl flow/scan_order.tcl flow/shift_hold.tcl
GRT_TCL   := flow/setup.tcl flow/platform.tcl flow/grt.tcl
DROUTE_TCL := flow/setup.tcl flow/platform.tcl flow/droute.tcl
ECO_TCL   := flow/setup.tcl flow/platform.tcl flow/eco_procs.tcl flow/eco.tcl flow/eco_shift.tcl flow/eco_apply.tcl
ECO_SETUP_TCL := flow/setup.tcl flow/platform.tcl flow/eco_procs.tcl flow/eco_setup.tcl
FINISH_TCL := flow/setup.tcl flow/platform.tcl flow/finish.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route eco finish handoff check-floorplan check-floorplan-bad early ci-place picture area-breakdown clean-flow FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_4_eco_setup.odb
finish: $(RESULTS)/6_final.gds

# SYNTHESIS
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ "$(DESIGN) $(STREAMS) $(VT_ORDER) $(SYNTH_CORNER) $(DONT_USE_CELLS) $(ABC_PERIOD_PS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN)" \
	  $(RTL_FILES) flow/synth.tcl flow/platform.tcl $(ABC_SCRIPT)

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(TIMED) $(YOSYS) $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
$(STAMPS)/floorplan: $(RESULTS)/1_synth.v FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(UTILIZATION) $(DIE_ASPECT) $(CORE_MARGIN) $(PLACE_SITE) $(TAP_DISTANCE) $(MACRO_HALO) $(CLOCK_PORTS) $(TEST_CLOCK)" \
	  $< $(FLOOR_TCL)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(TIMED) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

# PLACEMENT
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(PLACE_DENSITY) $(PLACE_OPTIONS) $(ROUTING_LAYERS) $(SCAN_CHAINS) $(LOCKUP_CELL)" \
	  $< $(PLACE_TCL) $(SDC_FUNC)

# A constraint that names a missing object is only a warning in the timer, so the log is searched for one.
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(TIMED) $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl
	@! grep -E "STA-03[0-9]+.*not found" $(LOGS)/3_place.log

# CLOCK TREE
$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(HOLD_MARGIN) $(CLOCK_LAYERS) $(CLOCK_VT) $(CLOCK_GATE_SINKS) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_SIZE) \
	  $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(CLOCK_LEAF_SINKS) $(CLOCK_LEAF_SPAN) $(CLOCK_BRANCH_LEVELS) \
	  $(CLOCK_REPEATER_DISTANCE) $(CLOCK_DELAY_CELL) $(CLOCK_DELAY_STEP) $(CLOCK_BALANCE_QUANTILE) $(SHIFT_HOLD_MARGIN)" \
	  $< $(CTS_TCL) $(SDC_FUNC) $(SDC_SHIFT)

# The tree is built and repaired in functional mode; a second session repairs hold in shift mode.
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(TIMED) $(OPENROAD) -log $(LOGS)/4_cts.log flow/clock.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/4_shift_hold.log flow/shift_hold.tcl

# GLOBAL ROUTE, REPAIR AND FILL
$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(GRT_HOLD_MARGIN) $(SCAN_LINK_SPAN) $(SCAN_LINK_UNCERTAINTY) $(ROUTING_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) $(ROUTE_ADJUST_UPPER) $(MAX_WIRE_LENGTH) $(GRT_MAX_TRANSITION) $(GIVE_BACK_MARGIN) $(FILL_CELLS)" \
	  $< $(GRT_TCL) $(SDC_FUNC)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/grt.tcl

# DETAILED ROUTE
# A stage of its own, so that a run stopped in detailed routing starts again from the global-route database.
$(STAMPS)/droute: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(ROUTE_ITERATIONS)" $< $(DROUTE_TCL)

$(RESULTS)/5_2_route.odb: $(STAMPS)/droute
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_2_route.log flow/droute.tcl

# ECO ON THE ROUTED DATABASE
$(STAMPS)/eco: $(RESULTS)/5_2_route.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SKEW_MARGIN) $(CLOCK_INSERTION_LIMIT) $(ECO_REPEATER_SPAN) $(ECO_REPEATER_CELL) $(ECO_HOLD_SETUP_ROOM) $(ECO_NEW_CELLS) $(ECO_SHIFT_HOLD_CELL) $(ECO_SHIFT_HOLD_LIMIT) $(ECO_SHIFT_SETUP_ROOM) $(CLOCK_DELAY_CELL) $(CLOCK_DELAY_STEP) $(ROUTE_ITERATIONS) $(FILL_CELLS)" $< $(ECO_TCL) $(SDC_FUNC) $(SDC_SHIFT)

$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco
	rm -f $(RESULTS)/5_3_eco.unroute
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_3_eco_shift.log flow/eco_shift.tcl
	for attempt in 1 2 3; do \
	  $(TIMED) $(OPENROAD) -log $(LOGS)/5_3_eco_apply_$$attempt.log flow/eco_apply.tcl && break; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/5_3_eco_apply_$$attempt.log \
	    >> $(RESULTS)/5_3_eco.unroute; \
	  [ $$attempt -lt 3 ] && [ -s $(RESULTS)/5_3_eco.unroute ] || exit 1; \
	done

# SETUP AND HOLD BY FLAVOR AFTER THE NEW CELLS
# Times the ECO database on the parasitics of the ECO's own extraction after its route, and swaps flavors only.
$(STAMPS)/eco_setup: $(RESULTS)/5_3_eco.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES) $(ECO_SETUP_MARGIN) $(ECO_SETUP_CELLS) $(ECO_SETUP_HOLD_ROOM) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_ROOM)" $< $(RESULTS)/5_3_eco_cells.spef $(ECO_SETUP_TCL) $(SDC_FUNC)

$(RESULTS)/5_4_eco_setup.odb: $(STAMPS)/eco_setup
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_4_eco_setup.log flow/eco_setup.tcl

# FINAL DATABASE, PARASITICS AND GDS
$(STAMPS)/finish: $(RESULTS)/5_4_eco_setup.odb FORCE
	@$(STAMP) $@ "$(NUM_CORES)" $< $(FINISH_TCL) $(SDC_FUNC)

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(TIMED) $(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# The layout streams with the cells kept as instances. The fakeram macros have no layout and stay empty.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS = $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RESULTS)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(RESULTS)/6_final.tmp.gds -rd tech_file=$(RESULTS)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	mv $(RESULTS)/6_final.tmp.gds $@

# HAND-OFF VIEWS
include flow/handoff.mk

# TESTBENCH COPY
# The locked testbench and case folders stay as they are. Sign-off and the unit benches read a copy with the test
# patches applied, in build/source.
SOURCE_DIR   := $(BUILD_DIR)/source
TEST_PATCHES := tests/patches/tracker_bench.patch tests/patches/bench.patch tests/patches/frontend.patch \
  tests/patches/ring_reset.patch tests/patches/cancel.patch tests/patches/ring_cut.patch

.PHONY: source tracker-bench tracker-bench-base cases-check-copy

source: $(SOURCE_DIR)/design.json

$(STAMPS)/source: FORCE
	@$(STAMP) $@ "$(TEST_PATCHES)" $(shell find tb tests -type f | sort) design.json scripts/bench_copy.py

$(SOURCE_DIR)/design.json: $(STAMPS)/source
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r tb tests $(SOURCE_DIR)/
	for patch in $(TEST_PATCHES); do patch -s -p1 -d $(SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/bench_copy.py design.json $(SOURCE_DIR) > $@.tmp
	mv $@.tmp $@

# The case data in the patches is the reference model's output with the tracker's finishing order
# (make_cases.py --eco).
cases-check-copy: $(SOURCE_DIR)/design.json
	rm -rf $(BUILD_DIR)/cases
	python3 model/make_cases.py --eco --out $(BUILD_DIR)/cases
	for case in $$(ls $(BUILD_DIR)/cases); do diff -r $(BUILD_DIR)/cases/$$case $(SOURCE_DIR)/tests/cases/$$case || exit 1; done

# TRACKER BENCH
# Ring writes of timing, integrator and frequency aimed at every count of the finishing steps. It must pass on the
# tracker and fail on release 1.1's, which is made by taking eco/tracker.patch back out of a copy.
TRACKER_BENCH_FILES := rtl/crsic_sram_64x256.sv rtl/crsic_sram_64x256_model.sv
TRACKER_BASE := $(BUILD_DIR)/unit/tracker-base/crsic_tracker.sv

define tracker_bench
	mkdir -p $(BUILD_DIR)/unit/$(1)
	iverilog -g2012 -s tb_tracker_finish -o $(BUILD_DIR)/unit/$(1)/sim.vvp $(SOURCE_DIR)/tests/unit/tb_tracker_finish.sv \
	  $(2) $(TRACKER_BENCH_FILES)
	vvp -n $(BUILD_DIR)/unit/$(1)/sim.vvp > $(BUILD_DIR)/unit/$(1)/sim.log; cat $(BUILD_DIR)/unit/$(1)/sim.log
endef

tracker-bench: $(SOURCE_DIR)/design.json
	$(call tracker_bench,tracker,rtl/crsic_tracker.sv); \
	  test $$? -eq 0 && grep -q "^PASS tb_tracker_finish" $(BUILD_DIR)/unit/tracker/sim.log

$(TRACKER_BASE): rtl/crsic_tracker.sv eco/tracker.patch
	mkdir -p $(@D)
	cp rtl/crsic_tracker.sv $@.tmp
	patch -s -R $@.tmp < eco/tracker.patch
	mv $@.tmp $@

# Passes only where the bench ran every case and reported failed ones.
tracker-bench-base: $(SOURCE_DIR)/design.json $(TRACKER_BASE)
	$(call tracker_bench,tracker-base,$(TRACKER_BASE)); \
	  grep -q "^FAIL tb_tracker_finish [1-9][0-9]* of 110 cases" $(BUILD_DIR)/unit/tracker-base/sim.log

# SCAN AND RESET CHECKS
.PHONY: scan-check scan-check-bad scan-check-bad-link reset-check reset-check-final reset-check-bad

scan-check: $(RESULTS)/6_final.odb
	scripts/scan_shift.sh $< $(BUILD_DIR)/checks/scan

# Hand-made netlists that break a chain; the check must fail on each.
scan-check-bad:
	scripts/scan_shift.sh tests/cases/scan_tied_enable.v $(BUILD_DIR)/checks/scan-bad

scan-check-bad-link:
	scripts/scan_shift.sh tests/cases/scan_swapped_link.v $(BUILD_DIR)/checks/scan-bad-link

reset-check: $(RESULTS)/1_synth.v
	scripts/reset_x.sh $< $(BUILD_DIR)/checks/reset

reset-check-final: $(RESULTS)/6_final.odb
	scripts/reset_x.sh $< $(BUILD_DIR)/checks/reset-final

# A hand-made netlist whose smp_valid flop has no reset; the check must fail on it.
reset-check-bad:
	scripts/reset_x.sh tests/cases/reset_unreset_valid.v $(BUILD_DIR)/checks/reset-bad

# HAND-OFF REPORTS
# The Gray-bus and clock reports read one corner a session from the final database and its SPEF.
REPORT_RUN := openroad -no_init -no_splash -threads 2 -exit
REPORT_DIR := $(BUILD_DIR)/reports
.PHONY: gray-report clock-report report-cases gray-report-bad-spread gray-report-bad-delay \
  gray-report-bad-bit gray-report-bad-unbounded clock-report-bad-sinkless clock-report-bad-late-sink

gray-report: $(RESULTS)/6_final.odb
	@status=0; for corner in slow fast; do \
	  REPORT_DATABASE=$< REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	  REPORT_FILE=$(REPORTS)/gray_report_$$corner.txt $(REPORT_RUN) scripts/gray_report.tcl || status=1; \
	done; exit $$status

clock-report: $(RESULTS)/6_final.odb
	@status=0; for corner in slow fast; do \
	  REPORT_DATABASE=$< REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	  REPORT_FILE=$(REPORTS)/clock_report_$$corner.txt $(REPORT_RUN) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Bad databases made from the built tree; making them must succeed.
$(REPORT_DIR)/gray_spread.odb: $(RESULTS)/4_cts.odb
	mkdir -p $(REPORT_DIR)
	DETOUR_INPUT=$< DETOUR_OUTPUT=$@ DETOUR_BUFFERS=20 $(REPORT_RUN) tests/cases/gray_detour.tcl
$(REPORT_DIR)/gray_delay.odb: $(RESULTS)/4_cts.odb
	mkdir -p $(REPORT_DIR)
	DETOUR_INPUT=$< DETOUR_OUTPUT=$@ DETOUR_BITS="0 1 2 3" DETOUR_BUFFERS=50 $(REPORT_RUN) tests/cases/gray_detour.tcl
$(REPORT_DIR)/gray_cut.odb: $(RESULTS)/4_cts.odb
	mkdir -p $(REPORT_DIR)
	CUT_INPUT=$< CUT_OUTPUT=$@ $(REPORT_RUN) tests/cases/gray_cut.tcl
$(REPORT_DIR)/clock_late_sink.odb: $(RESULTS)/4_cts.odb
	mkdir -p $(REPORT_DIR)
	LATE_INPUT=$< LATE_OUTPUT=$@ $(REPORT_RUN) tests/cases/clock_late_sink.tcl
report-cases: $(addprefix $(REPORT_DIR)/,gray_spread.odb gray_delay.odb gray_cut.odb clock_late_sink.odb)

# Each of these must fail.
gray-report-bad-spread: $(REPORT_DIR)/gray_spread.odb
	REPORT_DATABASE=$< $(REPORT_RUN) scripts/gray_report.tcl
gray-report-bad-delay: $(REPORT_DIR)/gray_delay.odb
	REPORT_DATABASE=$< $(REPORT_RUN) scripts/gray_report.tcl
gray-report-bad-bit: $(REPORT_DIR)/gray_cut.odb
	REPORT_DATABASE=$< $(REPORT_RUN) scripts/gray_report.tcl
gray-report-bad-unbounded: $(RESULTS)/4_cts.odb
	REPORT_DATABASE=$< REPORT_SDC=tests/cases/gray_unbounded.sdc $(REPORT_RUN) scripts/gray_report.tcl
clock-report-bad-sinkless: $(RESULTS)/4_cts.odb
	REPORT_DATABASE=$< REPORT_SDC=tests/cases/clock_sinkless.sdc $(REPORT_RUN) scripts/clock_report.tcl
clock-report-bad-late-sink: $(REPORT_DIR)/clock_late_sink.odb
	REPORT_DATABASE=$< $(REPORT_RUN) scripts/clock_report.tcl

# CHECKS
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan, utilization, SLVT and scan targets on the final database
check-floorplan-final: $(RESULTS)/6_final.odb
	CHECK_DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# A hand-made floorplan that breaks the targets; the check must fail on it.
check-floorplan-bad:
	CHECK_DATABASE=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb $(SOURCE_DIR)/design.json
	signoff run signoff/crsic.toml --early $<

ci-place: place early check-floorplan

# Where the cell area of the final database comes from, stage by stage, and how each stage's hold estimate
# compares with the final block at FF
AREA_RUN = AREA_BUILD=$(abspath $(BUILD_DIR)) $(OPENROAD) scripts/area_breakdown.tcl

area-breakdown: $(RESULTS)/6_final.odb
	mkdir -p $(REPORTS)/area
	AREA_STEP=area AREA_OUTPUT=$(REPORTS)/area/area.txt $(AREA_RUN) > $(LOGS)/area_area.log
	AREA_STEP=setup AREA_OUTPUT=$(REPORTS)/area/setup.txt $(AREA_RUN) > $(LOGS)/area_setup.log
	AREA_STEP=balance AREA_OUTPUT=$(REPORTS)/area/balance.txt $(AREA_RUN) > $(LOGS)/area_balance.log
	AREA_STEP=hold AREA_OUTPUT=$(REPORTS)/area/hold.txt $(AREA_RUN) > $(LOGS)/area_hold.log
	AREA_STEP=hold AREA_MODE=shift SDC=$(SHIFT_SDC) AREA_OUTPUT=$(REPORTS)/area/hold_shift.txt $(AREA_RUN) > $(LOGS)/area_hold_shift.log
	AREA_STEP=estimate AREA_STAGE=4_cts AREA_OUTPUT=$(REPORTS)/area/estimate_4_cts.txt $(AREA_RUN) > $(LOGS)/area_estimate_cts.log
	AREA_STEP=estimate AREA_STAGE=5_1_grt AREA_OUTPUT=$(REPORTS)/area/estimate_5_1_grt.txt $(AREA_RUN) > $(LOGS)/area_estimate_grt.log
	AREA_STEP=summary AREA_OUTPUT=$(REPORTS)/area/summary.txt $(AREA_RUN) > $(LOGS)/area_summary.log

PICTURE_STAGE ?= 6_final

picture: $(RESULTS)/$(PICTURE_STAGE).odb
	STAGE=$(PICTURE_STAGE) $(OPENROAD) -log $(LOGS)/picture.log flow/write_boxes.tcl
	klayout -zz -rd boxes_file=$(RESULTS)/$(PICTURE_STAGE).boxes -rd png_file=$(REPORTS)/$(PICTURE_STAGE).png \
	  -rd width=800 -rd height=640 -r flow/picture.py

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(FLOW_DIR)/stamps

# VERIFICATION
.PHONY: cases cases-check bench bench-bad mutants ci signoff check-floorplan-final

# The case folders under tests/cases are generated by the reference model and committed.
cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

bench: $(SOURCE_DIR)/design.json
	signoff run signoff/crsic.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

mutants: $(SOURCE_DIR)/design.json
	signoff run signoff/crsic.toml --only mutants,coverage --out $(BUILD_DIR)/signoff/mutants

# Case folders that break the specification; the bench built by the CI's sign-off run must report a failure on each.
BENCH_BIN ?= $(BUILD_DIR)/signoff/ci-function/bench/obj/bench
BAD_CASES := bad_cut bad_cut_write bad_unmapped bad_frame

bench-bad:
	@test -x $(BENCH_BIN) || { echo "no bench at $(BENCH_BIN)"; exit 1; }
	@for case in $(BAD_CASES); do \
	  $(BENCH_BIN) +test=$$case +period_ns=0.941176 > $(BUILD_DIR)/bench-$$case.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(BUILD_DIR)/bench-$$case.log; then echo "$$case: $$(grep -m1 '^BENCH FAIL' $(BUILD_DIR)/bench-$$case.log)"; \
	  else echo "$$case: the bench did not fail"; exit 1; fi; \
	done

ci:
	scripts/ci.sh

# From a clean checkout to GDS, then the sign-off command and the own checks (hours)
signoff:
	scripts/signoff.sh

# UNIT BENCHES
# The lane side alone, over outages that span markers, for the subframe number (slow: 21 ms simulated a scenario).
UNIT_FRONTEND := rtl/crsic_sync.sv rtl/crsic_reset_sync.sv rtl/crsic_lane_rx.sv rtl/crsic_elastic_buffer.sv rtl/crsic_deskew.sv
UNIT_RING := rtl/crsic_sync.sv rtl/crsic_reset_sync.sv rtl/crsic_regs.sv rtl/crsic_ring_node.sv

.PHONY: unit-frontend unit-ring-reset

unit-frontend: $(SOURCE_DIR)/design.json
	mkdir -p $(BUILD_DIR)/unit/frontend
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module tb_frontend \
	  --Mdir $(BUILD_DIR)/unit/frontend -o sim $(SOURCE_DIR)/tests/unit/tb_code.sv $(UNIT_FRONTEND) \
	  $(SOURCE_DIR)/tests/unit/tb_frontend.sv
	for scenario in 0 1; do \
	  $(BUILD_DIR)/unit/frontend/sim +scenario=$$scenario | tee $(BUILD_DIR)/unit/frontend/scenario$$scenario.log; \
	  grep -q "^PASS tb_frontend scenario $$scenario" $(BUILD_DIR)/unit/frontend/scenario$$scenario.log || exit 1; \
	done

# Ring and core resets at every quarter cycle of an access, on the register-ring node and the register file
unit-ring-reset: $(SOURCE_DIR)/design.json
	mkdir -p $(BUILD_DIR)/unit/ring_reset
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module tb_ring_reset \
	  --Mdir $(BUILD_DIR)/unit/ring_reset -o sim $(UNIT_RING) $(SOURCE_DIR)/tests/unit/tb_ring_reset.sv
	$(BUILD_DIR)/unit/ring_reset/sim | tee $(BUILD_DIR)/unit/ring_reset/sim.log
	grep -q "^PASS tb_ring_reset" $(BUILD_DIR)/unit/ring_reset/sim.log

# ----------------------------------------------------------------------------
# Makefile : Dorsten-ACQ implementation flow and checks
# ----------------------------------------------------------------------------

DESIGN       := dorsten_acq
BUILD        := build/$(DESIGN)
SCRATCH      := build/flowtmp
NUM_THREADS  ?= 8
# Detailed routing runs alone and takes most of the flow's time.
ROUTE_THREADS ?= 12
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
CONFIG       := signoff/$(DESIGN).toml

# RTL list, kept once in design.json
RTL_FILES    := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

export DESIGN NUM_THREADS FLOW_HOME PLATFORM_DIR RTL_FILES RTL_INCLUDES
export BUILD_DIR := $(BUILD)

SDC_FILES    := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
OPENROAD_RUN  = $(OPENROAD) -no_init -threads $(NUM_THREADS) -exit

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes. Each stamp
# holds the checksums of a stage's inputs and is rewritten only when they
# differ, so its date moves with the content and not with the files' dates.
define stamp
	@mkdir -p $(BUILD)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan pdn scan place cts grt route eco eco2 macro-clocks fill

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
grt:       $(BUILD)/7_grt.odb
route:     $(BUILD)/8_route.odb
eco:       $(BUILD)/9_eco.odb
eco2:      $(BUILD)/9_eco2.odb
macro-clocks: $(BUILD)/9_macro_clocks.odb
fill:      $(BUILD)/final.odb

$(BUILD)/synth.md5: design.json $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(shell $(YOSYS) -V))

$(BUILD)/1_synth.v: $(BUILD)/synth.md5
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD)/synth_stat.rpt

$(BUILD)/floorplan.md5: $(BUILD)/1_synth.v flow/load.tcl flow/floorplan.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	$(OPENROAD_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/pdn.md5: $(BUILD)/2_floorplan.odb flow/load.tcl flow/pdn.tcl FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.md5
	$(OPENROAD_RUN) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/scan.md5: $(BUILD)/3_pdn.odb flow/load.tcl flow/scan.tcl flow/scan_trace.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/4_scan.odb: $(BUILD)/scan.md5
	$(OPENROAD_RUN) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	@cat $(BUILD)/scan_chains.rpt

$(BUILD)/place.md5: $(BUILD)/4_scan.odb flow/load.tcl flow/place_global.tcl flow/place.tcl flow/scan_order.tcl flow/scan_trace.tcl constraints/skew_schedule.csv $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

# Global placement, the scan order by placed location and the repair run in
# three sessions, so that no session edits what another one's resizer holds.
$(BUILD)/5_place.odb: $(BUILD)/place.md5
	$(OPENROAD_RUN) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || { tail -20 $(BUILD)/place_global.log; exit 1; }
	ORDER_IN=$(BUILD)/5_1_global.odb ORDER_OUT=$(BUILD)/5_2_order.odb $(OPENROAD_RUN) flow/scan_order.tcl > $(BUILD)/scan_order.log 2>&1 \
	    || { tail -20 $(BUILD)/scan_order.log; exit 1; }
	$(OPENROAD_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/place_summary.rpt

$(BUILD)/cts.md5: $(BUILD)/5_place.odb flow/load.tcl flow/scan_trace.tcl flow/clock_arrivals.tcl flow/cts.tcl flow/report_stage.tcl constraints/skew_schedule.csv $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/6_cts.odb: $(BUILD)/cts.md5
	$(OPENROAD_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@tail -8 $(BUILD)/cts.log

$(BUILD)/grt.md5: $(BUILD)/6_cts.odb flow/load.tcl flow/grt.tcl flow/report_stage.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/7_grt.odb: $(BUILD)/grt.md5
	$(OPENROAD_RUN) flow/grt.tcl > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }
	@cat $(BUILD)/grt_summary.rpt

$(BUILD)/route.md5: $(BUILD)/7_grt.odb flow/load.tcl flow/route.tcl flow/report_stage.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/8_route.odb: $(BUILD)/route.md5
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl > $(BUILD)/route.log 2>&1 \
	    || { tail -20 $(BUILD)/route.log; exit 1; }
	@cat $(BUILD)/route_summary.rpt

$(BUILD)/8_route.spef: $(BUILD)/8_route.odb
	@test -f $@

$(BUILD)/eco.md5: $(BUILD)/8_route.odb $(BUILD)/8_route.spef flow/load.tcl flow/eco.tcl flow/report_stage.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/9_eco.odb: $(BUILD)/eco.md5
	ECO_FROM=8_route ECO_TO=9_eco $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@cat $(BUILD)/eco_summary.rpt

$(BUILD)/9_eco.spef: $(BUILD)/9_eco.odb
	@test -f $@

# A second round repairs what the first round's routing left.
$(BUILD)/eco2.md5: $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef flow/load.tcl flow/eco.tcl flow/report_stage.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/9_eco2.odb: $(BUILD)/eco2.md5
	ECO_FROM=9_eco ECO_TO=9_eco2 $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/eco2.log 2>&1 || { tail -20 $(BUILD)/eco2.log; exit 1; }
	@cat $(BUILD)/eco2_summary.rpt

$(BUILD)/9_eco2.spef: $(BUILD)/9_eco2.odb
	@test -f $@

$(BUILD)/macro_clocks.md5: $(BUILD)/9_eco2.odb $(BUILD)/9_eco2.spef flow/load.tcl flow/clock_arrivals.tcl flow/macro_clocks.tcl constraints/skew_schedule.csv $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/9_macro_clocks.odb: $(BUILD)/macro_clocks.md5
	$(OPENROAD_RUN) flow/macro_clocks.tcl > $(BUILD)/macro_clocks.log 2>&1 || { tail -20 $(BUILD)/macro_clocks.log; exit 1; }
	@grep "macro clocks:" $(BUILD)/macro_clocks.log

# The final database is filled from the macro clock check, or from routing
# with FILL_FROM=8_route.
FILL_FROM ?= 9_macro_clocks

$(BUILD)/fill.md5: $(BUILD)/$(FILL_FROM).odb flow/load.tcl flow/fill.tcl flow/report_stage.tcl $(SDC_FILES) FORCE
	$(call stamp,$(FILL_FROM) $(shell $(OPENROAD) -version))

$(BUILD)/final.odb: $(BUILD)/fill.md5
	FILL_INPUT=$(FILL_FROM).odb $(OPENROAD_RUN) flow/fill.tcl > $(BUILD)/fill.log 2>&1 || { tail -20 $(BUILD)/fill.log; exit 1; }
	@cat $(BUILD)/final_summary.rpt

# ============================================================================
# GDS
# ============================================================================

.PHONY: gds
gds: $(BUILD)/final.gds

$(BUILD)/final.md5: $(BUILD)/final.odb flow/final.tcl FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/final.def: $(BUILD)/final.md5
	$(OPENROAD_RUN) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }

$(BUILD)/gds.md5: $(BUILD)/final.def flow/gds.py FORCE
	$(call stamp,$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print("klayout", db.__version__)'))

$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "INFO GDS" $(BUILD)/gds.log | tail -3

# ============================================================================
# Hand-off views
# ============================================================================

# One OpenROAD session for each corner and mode. The functional session
# extracts the corner's SPEF, which the shift session reads.
VIEWS     := $(BUILD)/views
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEW_LIBS)

$(BUILD)/views.md5: $(BUILD)/final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(VIEWS)/$(DESIGN)_func_%.lib: $(BUILD)/views.md5
	VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD_RUN) flow/views.tcl > $(BUILD)/views_func_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/views_func_$*.log; exit 1; }

$(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_func_%.lib
	VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD_RUN) flow/views.tcl > $(BUILD)/views_shift_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/views_shift_$*.log; exit 1; }

# Global placement alone, with the constraint, macro and supply checks (CI)
.PHONY: gplace
gplace: $(BUILD)/5_1_gplace.odb

$(BUILD)/gplace.md5: $(BUILD)/4_scan.odb flow/load.tcl flow/gplace.tcl $(SDC_FILES) FORCE
	$(call stamp,$(shell $(OPENROAD) -version))

$(BUILD)/5_1_gplace.odb: $(BUILD)/gplace.md5
	$(OPENROAD_RUN) flow/gplace.tcl > $(BUILD)/gplace.log 2>&1 || { tail -20 $(BUILD)/gplace.log; exit 1; }
	@grep "gplace checks" $(BUILD)/gplace.log

# Slack of the loop, divider and east port paths on the final database
.PHONY: loops
loops:
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD_RUN) flow/report_loops.tcl
	@cat $(BUILD)/loops.rpt

# smp_clk latency of the median and the latest register, stage by stage
.PHONY: clock-path
clock-path:
	CHECK_DB=$(FINAL_DB) $(OPENROAD_RUN) flow/report_clock_path.tcl
	@head -1 $(BUILD)/clock_path.rpt

# Layout pictures of the placed block (KLayout) and of the final block
# (OpenROAD, drawn off screen)
.PHONY: image image-final
image: $(BUILD)/5_place.png

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(BUILD)/5_place.def $@ 1600

image-final: $(BUILD)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl

# Placement density and routing congestion maps with their column and row
# profile, of this build or of another (MAPS_BUILD=...), written to
# MAPS_DIR. The clock tree database is routed in the session when there is
# no globally routed one.
MAPS_BUILD    ?= $(BUILD)
MAPS_DIR      ?= $(BUILD)
MAPS_ROUTE_DB  = $(firstword $(wildcard $(MAPS_BUILD)/7_grt.odb) $(MAPS_BUILD)/6_cts.odb)
MAPS_ENV       = QT_QPA_PLATFORM=offscreen MAPS_PLACE_DB=$(MAPS_BUILD)/5_place.odb \
                 MAPS_ROUTE_DB=$(MAPS_ROUTE_DB) MAPS_OUT=$(MAPS_DIR)/maps MAPS_RUN="$(RUN_NAME)"

.PHONY: maps
maps: flow/image_maps.tcl
	@test -n "$(RUN_NAME)" || { echo "name the run that made $(MAPS_BUILD): RUN_NAME=..."; exit 1; }
	@mkdir -p $(MAPS_DIR)
	$(MAPS_ENV) MAPS_MAP=density $(OPENROAD_RUN) flow/image_maps.tcl
	$(MAPS_ENV) MAPS_MAP=congestion $(OPENROAD_RUN) flow/image_maps.tcl
	@cat $(MAPS_DIR)/maps_profile.rpt

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-targets check-targets-fault early ci

# Floorplan and scan targets on the latest placed database
CHECK_DB ?= $(BUILD)/5_place.odb

check-targets:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) flow/check_targets.tcl

# The same check must fail on a copy with one pin moved to the wrong edge,
# and on one whose tb_clk run is split in two.
TARGET_FAULTS := misplaced_pin split_run

check-targets-fault: $(BUILD)/4_scan.odb
	@mkdir -p $(SCRATCH)
	@for fault in $(TARGET_FAULTS); do \
	    FAULT_IN=$(BUILD)/4_scan.odb FAULT_OUT=$(SCRATCH)/$$fault.odb \
	        $(OPENROAD_RUN) tests/faults/$$fault.tcl > $(SCRATCH)/$$fault.log 2>&1 \
	        || { tail -5 $(SCRATCH)/$$fault.log; echo "check-targets-fault: $$fault not built"; exit 1; }; \
	    if CHECK_DB=$(SCRATCH)/$$fault.odb $(OPENROAD_RUN) flow/check_targets.tcl >> $(SCRATCH)/$$fault.log 2>&1; then \
	        echo "check-targets-fault: the $$fault copy passed"; exit 1; \
	    fi; \
	    grep "^FAIL" $(SCRATCH)/$$fault.log; \
	    echo "check-targets-fault: the $$fault copy failed, as it must"; \
	done

.PHONY: check-clocks check-area check-clocks-fault check-area-fault

# smp_clk tree and cell-area targets on the routed database. With
# CHECK_ESTIMATE=1, check-clocks judges an unrouted one on estimates.
FINAL_DB       ?= $(BUILD)/final.odb
CHECK_ESTIMATE ?= 0

check-clocks:
	CHECK_DB=$(FINAL_DB) CHECK_ESTIMATE=$(CHECK_ESTIMATE) $(OPENROAD_RUN) flow/check_clocks.tcl

check-area:
	CHECK_DB=$(FINAL_DB) $(OPENROAD_RUN) flow/check_area.tcl

# A copy with one smp_clk leaf slowed must fail on skew, one with the write
# clock of coefficient set 1 slowed on write_late, one with it moved off its
# gate on write_gates (these read no pending
# list), the database itself with a pending row for skew, which passes, on
# that row, and copies with hold
# buffers over their share or cells swapped to SLVT on those targets.
check-clocks-fault: $(FINAL_DB)
	@mkdir -p $(SCRATCH)
	@for fault in slow_clock_leaf:skew late_write_clock:write_late ungated_write_clock:write_gates; do \
	    name=$${fault%%:*}; item=$${fault##*:}; \
	    FAULT_IN=$(FINAL_DB) FAULT_OUT=$(SCRATCH)/$$name.odb \
	        $(OPENROAD_RUN) tests/faults/$$name.tcl > $(SCRATCH)/$$name.log 2>&1 || \
	        { tail -5 $(SCRATCH)/$$name.log; exit 1; }; \
	    if CHECK_DB=$(SCRATCH)/$$name.odb CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_PENDING=/dev/null \
	        $(OPENROAD_RUN) flow/check_clocks.tcl >> $(SCRATCH)/$$name.log 2>&1; then \
	        echo "check-clocks-fault: $$name passed"; exit 1; \
	    fi; \
	    grep "^FAIL" $(SCRATCH)/$$name.log; \
	    grep -q "^FAIL  $$item" $(SCRATCH)/$$name.log || \
	        { echo "check-clocks-fault: $$name failed, but not on $$item"; exit 1; }; \
	    echo "check-clocks-fault: $$name failed on $$item, as it must"; \
	done
	@echo "check_clocks.skew a pending row for an item that passes" > $(SCRATCH)/pending_row
	@if CHECK_DB=$(FINAL_DB) CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_PENDING=$(SCRATCH)/pending_row \
	    $(OPENROAD_RUN) flow/check_clocks.tcl > $(SCRATCH)/pending_row.log 2>&1; then \
	    echo "check-clocks-fault: pending_row passed"; exit 1; \
	fi; \
	grep -q "^FAIL  skew .*passes under a pending row" $(SCRATCH)/pending_row.log || \
	    { echo "check-clocks-fault: pending_row failed, but not on its row"; exit 1; }; \
	echo "check-clocks-fault: pending_row failed on skew's row, as it must"

check-area-fault: $(FINAL_DB)
	@mkdir -p $(SCRATCH)
	@for fault in hold_bloat:hold_buffers slvt_swap:slvt_share; do \
	    name=$${fault%%:*}; item=$${fault##*:}; \
	    FAULT_IN=$(FINAL_DB) FAULT_OUT=$(SCRATCH)/$$name.odb \
	        $(OPENROAD_RUN) tests/faults/$$name.tcl > $(SCRATCH)/$$name.log 2>&1 || \
	        { tail -5 $(SCRATCH)/$$name.log; exit 1; }; \
	    if CHECK_DB=$(SCRATCH)/$$name.odb $(OPENROAD_RUN) flow/check_area.tcl >> $(SCRATCH)/$$name.log 2>&1; then \
	        echo "check-area-fault: $$name passed"; exit 1; \
	    fi; \
	    grep "^FAIL" $(SCRATCH)/$$name.log; \
	    grep -q "^FAIL  $$item" $(SCRATCH)/$$name.log || \
	        { echo "check-area-fault: $$name failed, but not on $$item"; exit 1; }; \
	    echo "check-area-fault: $$name failed on $$item, as it must"; \
	done

.PHONY: xprop scan-shift

# Four-state reset simulation of the synthesized netlist in Icarus
xprop: $(BUILD)/1_synth.v
	bash tests/xprop/run.sh $(BUILD)/1_synth.v

# Scan shift through every chain of the placed netlist
scan-shift: $(BUILD)/5_place.odb
	bash tests/scan/run.sh

early: $(BUILD)/4_scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/4_scan.odb

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
	$(MAKE) gplace
	$(MAKE) check-targets CHECK_DB=$(BUILD)/5_1_gplace.odb
	$(MAKE) check-targets-fault
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/5_1_gplace.odb --out build/ci/early
	@echo "ci: 5 passed, 0 failed"

# ============================================================================
# Sign-off
# ============================================================================

# The whole flow to GDS and the hand-off views, then the sign-off command and
# the project's own checks on the final database. Every check runs even when
# an earlier one fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff own-checks
signoff: gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 > build/signoff.log 2>&1 || status=1; \
	tail -1 build/signoff.log; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(BUILD)/final.odb $(BUILD)/final.v
	@status=0; \
	bash tests/xprop/run.sh $(BUILD)/final.v > $(BUILD)/own_xprop.log 2>&1 || status=1; \
	tail -1 $(BUILD)/own_xprop.log; \
	SCAN_DB=$(BUILD)/final.odb bash tests/scan/run.sh > $(BUILD)/own_scan.log 2>&1 || status=1; \
	tail -1 $(BUILD)/own_scan.log; \
	for check in check_targets check_clocks check_area; do \
	    CHECK_DB=$(BUILD)/final.odb $(OPENROAD_RUN) flow/$$check.tcl > $(BUILD)/own_$$check.log 2>&1 || status=1; \
	    tail -1 $(BUILD)/own_$$check.log; \
	done; \
	exit $$status

$(BUILD)/final.v: $(BUILD)/final.def
	@test -f $@

.PHONY: clean
clean:
	rm -rf $(BUILD) $(SCRATCH)

# ============================================================================
# Skew schedule, hold buffers and unit picture
# ============================================================================

# Reports of the final database into doc/ and runs/, each naming its run:
# make schedule holdbuffers RUN_NAME=route-2. RUN_NOTE adds a sentence.
RUN_NAME   ?=
RUN_NOTE   ?=
FINAL_SPEF ?= $(basename $(FINAL_DB)).spef
PLACE_DEF  ?= $(BUILD)/5_place.def

.PHONY: schedule holdbuffers place-units run-name
run-name:
	@test -n "$(RUN_NAME)" || { echo "name the run that made $(FINAL_DB): RUN_NAME=..."; exit 1; }

schedule: run-name
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) RUN_NAME="$(RUN_NAME)" RUN_NOTE="$(RUN_NOTE)" \
	    $(OPENROAD_RUN) flow/report_schedule.tcl

holdbuffers: run-name
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) RUN_NAME="$(RUN_NAME)" RUN_NOTE="$(RUN_NOTE)" \
	    $(OPENROAD_RUN) flow/report_holdbuffers.tcl

place-units: run-name
	$(PYTHON_EXE) flow/image_units.py $(PLACE_DEF) runs/place_units.png "$(RUN_NAME)"

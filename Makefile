# mdet implementation

THREADS ?= 4
ROUTE_THREADS ?= 8
SIGNOFF_JOBS ?= 5
# Flags of the two whole sign-off runs in 'make signoff'. The release run gives --release alone,
# since a release compares its figures with runs/signoff.csv and may not write it
SIGNOFF_FLAGS ?= --record
BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
LAYOUT_DIR := $(BUILD)/layout

include tools/tools.mk
include tools/checks.mk

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
HEADERS := $(sort $(wildcard rtl/*.vh rtl/*.svh))
FUNC_SDC := flow/constraints/mdet_func.sdc
SHIFT_SDC := flow/constraints/mdet_shift.sdc
NETLIST := $(BUILD)/synth/mdet.v
PINS := flow/mdet.pins
SYNTH_CELL_LIBS = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)))
SLVT_LIBS = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*)))
# Synthesis maps to LVT alone; timing repair in the layout may also take SLVT cells
CELL_LIBS = $(SYNTH_CELL_LIBS) $(SLVT_LIBS)
MACRO_LIBS = $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*
SYNTH_EFFORT ?= high
SYNTH_PERIOD_MARGIN ?= 0
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_UNGATED ?=
SYNTH_UNITS_IN_PLACE ?=
LAYOUT_COMMON := flow/common.tcl flow/config.tcl tools/layout_options.tcl $(FUNC_SDC)

export PLATFORM_DIR
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_ROUTE_THREADS := $(ROUTE_THREADS)
export SYNTH_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_PINS := $(PINS)

.PHONY: all synth floorplan place tree cts clock-paths route final handoff eco-1160 equivalence-1160 equivalence-rtl equivalence-rtl-placed equivalence-rtl-fails handoff-1160 check-final-1160 ci-flow check check-fails check-final check-final-fails equivalence equivalence-layout early signoff pins power-sources recode-proof recode-proof-fails clean FORCE

all: place

# Run a stage when the hash of its command and inputs differs from its stamp
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$({ echo '$(3)'; cat $(2); } | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "make: $(1) is up to date"; \
	else \
		echo "make: running $(1), log in $(LOGS)/$(1).log"; \
		rm -f $(STAMPS)/$(1); \
		started=$$(date +%s); \
		$(3) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "make: $(1) failed"; exit 1; }; \
		grep -h '^\(synth\|floorplan\|flow\|scan\|grid\|place\|repair\|clock\|route\):' $(LOGS)/$(1).log || true; \
		echo "make: $(1) took $$(( $$(date +%s) - started )) s"; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Write the pin order from the top's ports
pins:
	python3 flow/make_pins.py rtl/mdet.v $(PINS)

# Synthesize
synth: $(STAMPS)/synth
$(STAMPS)/synth: FORCE
	$(call stage,synth,$(RTL) $(HEADERS) $(FUNC_SDC) tools/synth.tcl,env SYNTH_RTL='$(RTL)' SYNTH_HEADERS='$(HEADERS)' SYNTH_OUT=$(BUILD)/synth SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_PERIOD_MARGIN=$(SYNTH_PERIOD_MARGIN) SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_UNGATED='$(SYNTH_UNGATED)' SYNTH_UNITS_IN_PLACE='$(SYNTH_UNITS_IN_PLACE)' $(SYNTHESIS))
	@mkdir -p $(BUILD)/reports
	@python3 flow/unit_cells.py $(NETLIST) $(BUILD)/reports/units.txt $(SYNTH_CELL_LIBS)

# Lay out, stage by stage
floorplan: $(STAMPS)/1_floorplan
$(STAMPS)/1_floorplan: $(STAMPS)/synth FORCE
	$(call stage,1_floorplan,$(NETLIST) $(PINS) $(LAYOUT_COMMON) flow/1_floorplan.tcl,$(LAYOUT) flow/1_floorplan.tcl)

$(STAMPS)/2_power_grid: $(STAMPS)/1_floorplan FORCE
	$(call stage,2_power_grid,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) flow/2_power_grid.tcl,$(LAYOUT) flow/2_power_grid.tcl)

$(STAMPS)/3_scan_swap: $(STAMPS)/2_power_grid FORCE
	$(call stage,3_scan_swap,$(LAYOUT_DIR)/2_power_grid.odb $(LAYOUT_COMMON) flow/3_scan_swap.tcl,$(LAYOUT) flow/3_scan_swap.tcl)

$(STAMPS)/4_global_place: $(STAMPS)/3_scan_swap FORCE
	$(call stage,4_global_place,$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_COMMON) flow/4_global_place.tcl,$(LAYOUT) flow/4_global_place.tcl)
	@python3 flow/unit_paths.py $(BUILD)/reports/4_global_place.ends.txt $(BUILD)/reports/4_global_place.units.txt > /dev/null

$(STAMPS)/5_scan_stitch: $(STAMPS)/4_global_place FORCE
	$(call stage,5_scan_stitch,$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_COMMON) flow/scan_common.tcl flow/5_scan_stitch.tcl,$(LAYOUT) flow/5_scan_stitch.tcl)

$(STAMPS)/6_detail_place: $(STAMPS)/5_scan_stitch FORCE
	$(call stage,6_detail_place,$(LAYOUT_DIR)/5_scan_stitch.odb $(LAYOUT_COMMON) flow/6_detail_place.tcl,$(LAYOUT) flow/6_detail_place.tcl)
	@python3 flow/unit_paths.py $(BUILD)/reports/6_detail_place.ends.txt $(BUILD)/reports/6_detail_place.units.txt > /dev/null

place: $(STAMPS)/6_detail_place

# Build the clock trees, then repair at both corners
$(STAMPS)/7_tree: $(STAMPS)/6_detail_place FORCE
	$(call stage,7_tree,$(LAYOUT_DIR)/6_detail_place.odb $(LAYOUT_COMMON) flow/clock_common.tcl flow/7_tree.tcl,$(LAYOUT) flow/7_tree.tcl)

$(STAMPS)/7_clock_tree: $(STAMPS)/7_tree FORCE
	$(call stage,7_clock_tree,$(LAYOUT_DIR)/7_tree.odb $(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_COMMON) flow/clock_common.tcl flow/scan_common.tcl flow/scan_restitch.tcl flow/7_clock_tree.tcl,$(LAYOUT) flow/7_clock_tree.tcl)

tree: $(STAMPS)/7_tree
cts: $(STAMPS)/7_clock_tree

# Route globally, then in detail
$(STAMPS)/8_global_route: $(STAMPS)/7_clock_tree FORCE
	$(call stage,8_global_route,$(LAYOUT_DIR)/7_clock_tree.odb $(LAYOUT_COMMON) flow/8_global_route.tcl,$(LAYOUT) flow/8_global_route.tcl)

$(STAMPS)/9_detail_route: $(STAMPS)/8_global_route FORCE
	$(call stage,9_detail_route,$(LAYOUT_DIR)/8_global_route.odb $(LAYOUT_COMMON) flow/9_detail_route.tcl,$(LAYOUT) flow/9_detail_route.tcl)

route: $(STAMPS)/9_detail_route

# Fill, check and write the final DEF, netlist and GDS
$(STAMPS)/10_finish: $(STAMPS)/9_detail_route FORCE
	$(call stage,10_finish,$(LAYOUT_DIR)/9_detail_route.odb $(LAYOUT_COMMON) flow/10_finish.tcl flow/final_views.tcl flow/stream_gds.py,$(LAYOUT) flow/10_finish.tcl)

# Repair the last misses on the routed layout and write the final views again
$(STAMPS)/11_eco: $(STAMPS)/10_finish FORCE
	$(call stage,11_eco,$(LAYOUT_DIR)/10_finish.odb $(LAYOUT_COMMON) flow/11_eco.tcl flow/eco_common.tcl flow/final_views.tcl flow/stream_gds.py,$(LAYOUT) flow/11_eco.tcl)

final: $(STAMPS)/11_eco

# Measure the clock paths, scan hops and hold misses of a saved stage
CLOCK_PATHS_STAGE ?= 7_tree
clock-paths: $(STAMPS)/$(CLOCK_PATHS_STAGE)
	env STAGE=$(CLOCK_PATHS_STAGE) OUT=$(BUILD)/reports/clock_paths_$(CLOCK_PATHS_STAGE) $(LAYOUT) flow/report_clock_paths.tcl
	python3 flow/clock_paths.py $(BUILD)/reports/clock_paths_$(CLOCK_PATHS_STAGE)

# Write the views for chip integration
$(STAMPS)/12_handoff: $(STAMPS)/11_eco FORCE
	$(call stage,12_handoff,$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_COMMON) $(SHIFT_SDC) $(PINS) flow/12_handoff.tcl flow/12_handoff_corner.tcl flow/12_handoff_budget.tcl flow/12_handoff_check.tcl flow/handoff_common.tcl flow/final_views.tcl flow/stream_gds.py flow/scan_chains.py,env FLOW_SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/12_handoff.tcl)

handoff: $(STAMPS)/12_handoff

# 1,160 MHz revision: timing ECO rounds on the routed base layout
ECO_PERIOD := 862.0
ECO_BUILD := build/eco1160
ECO_ROUND := $(ECO_BUILD)/round1
ECO_INPUTS := $(LAYOUT_COMMON) flow/eco_common.tcl flow/final_views.tcl flow/stream_gds.py

$(ECO_ROUND)/stamps/round1: private STAMPS := $(ECO_ROUND)/stamps
$(ECO_ROUND)/stamps/round1: private LOGS := $(ECO_ROUND)/logs
$(ECO_ROUND)/stamps/round1: $(STAMPS)/11_eco FORCE
	$(call stage,round1,$(LAYOUT_DIR)/11_eco.odb $(ECO_INPUTS) eco/1160_round1.tcl,env FLOW_BUILD=$(ECO_ROUND) CORE_PERIOD=$(ECO_PERIOD) ECO_START=$(LAYOUT_DIR)/11_eco.odb $(LAYOUT) eco/1160_round1.tcl)

eco-1160: $(ECO_ROUND)/stamps/round1

# Write the revision's views for chip integration
$(ECO_ROUND)/stamps/12_handoff: private STAMPS := $(ECO_ROUND)/stamps
$(ECO_ROUND)/stamps/12_handoff: private LOGS := $(ECO_ROUND)/logs
$(ECO_ROUND)/stamps/12_handoff: $(ECO_ROUND)/stamps/round1 FORCE
	$(call stage,12_handoff,$(ECO_ROUND)/layout/round1.odb $(LAYOUT_COMMON) $(SHIFT_SDC) $(PINS) flow/12_handoff.tcl flow/12_handoff_corner.tcl flow/12_handoff_budget.tcl flow/12_handoff_check.tcl flow/handoff_common.tcl flow/final_views.tcl flow/stream_gds.py flow/scan_chains.py $(wildcard eco/*.tcl) flow/eco_common.tcl,env FLOW_BUILD=$(ECO_ROUND) FLOW_HANDOFF_STAGE=round1 CORE_PERIOD=$(ECO_PERIOD) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HANDOFF_SCRIPTS='$(wildcard eco/*.tcl) flow/eco_common.tcl' $(LAYOUT) flow/12_handoff.tcl)

handoff-1160: $(ECO_ROUND)/stamps/12_handoff

# Check the revision's layout against the targets that the sign-off does not measure
check-final-1160: $(ECO_ROUND)/stamps/round1
	env FLOW_BUILD=$(ECO_ROUND) FLOW_CHECK_STAGE=round1 FLOW_SCAN_RECORD=$(LAYOUT_DIR)/scan_chains_tree.tsv CORE_PERIOD=$(ECO_PERIOD) $(LAYOUT) flow/check_final.tcl > $(ECO_ROUND)/logs/check_final.log 2>&1 || { grep 'check:' $(ECO_ROUND)/logs/check_final.log; tail -5 $(ECO_ROUND)/logs/check_final.log; exit 1; }
	@grep 'check:' $(ECO_ROUND)/logs/check_final.log

# Prove the last round's netlist equal to the frozen netlist of the base layout
equivalence-1160: $(ECO_ROUND)/stamps/round1
	env LIBERTY_FILES='$(CELL_LIBS) $(MACRO_LIBS)' THREADS=$(THREADS) EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT)' EQUIVALENCE_SCOPE=eco EQUIVALENCE_FROZEN=$(BUILD)/mdet_final.v $(EQUIVALENCE) $(BUILD) $(ECO_ROUND)/mdet_final.v

# Check the placed design against the floorplan and scan targets
check: $(STAMPS)/6_detail_place
	$(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check.log 2>&1 || { grep 'check:' $(LOGS)/check.log; tail -5 $(LOGS)/check.log; exit 1; }
	@grep 'check:' $(LOGS)/check.log

# Check the finished layout against the targets that the sign-off does not measure
check-final: $(STAMPS)/11_eco
	$(LAYOUT) flow/check_final.tcl > $(LOGS)/check_final.log 2>&1 || { grep 'check:' $(LOGS)/check_final.log; tail -5 $(LOGS)/check_final.log; exit 1; }
	@grep 'check:' $(LOGS)/check_final.log

# Show that the final check fails on a broken layout, on the broken findings
check-final-fails: $(STAMPS)/11_eco
	@if FLOW_CHECK_BREAK=1 $(LAYOUT) flow/check_final.tcl > $(LOGS)/check_final_fails.log 2>&1; then \
		cat $(LOGS)/check_final_fails.log; echo "make: the final check passed a broken layout"; exit 1; \
	elif grep -q 'FAILED  SLVT' $(LOGS)/check_final_fails.log && grep -q 'FAILED  pins west to east' $(LOGS)/check_final_fails.log && grep -q 'FAILED  SRAM clock pins' $(LOGS)/check_final_fails.log && grep -q 'FAILED  .* clk skew against' $(LOGS)/check_final_fails.log && grep -q 'FAILED  chains on their clocks' $(LOGS)/check_final_fails.log; then \
		grep 'check:' $(LOGS)/check_final_fails.log; echo "make: the final check failed on the broken layout, as it should"; \
	else \
		grep 'check:' $(LOGS)/check_final_fails.log; tail -5 $(LOGS)/check_final_fails.log; echo "make: the final check failed, but not on the broken findings"; exit 1; \
	fi

# Write the bump feed points for the drop analysis
power-sources: $(STAMPS)/2_power_grid
	$(LAYOUT) flow/power_sources.tcl

# Show that the check fails on a broken placement
check-fails: $(STAMPS)/6_detail_place
	@if FLOW_CHECK_BREAK=1 $(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_fails.log 2>&1; then \
		cat $(LOGS)/check_fails.log; echo "make: the check passed a broken placement"; exit 1; \
	else \
		grep 'check:' $(LOGS)/check_fails.log; echo "make: the check failed on the broken placement, as it should"; \
	fi

# Prove the placed netlist equal to the RTL
equivalence: $(STAMPS)/6_detail_place
	env LIBERTY_FILES='$(CELL_LIBS) $(MACRO_LIBS)' THREADS=$(THREADS) EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT)' EQUIVALENCE_UNITS='$(SYNTH_UNITS_IN_PLACE)' $(EQUIVALENCE) $(BUILD)

# Prove the final netlist equal to the RTL, cut at the registers into one proof per group
equivalence-rtl: $(STAMPS)/11_eco
	env LIBERTY_FILES='$(CELL_LIBS) $(MACRO_LIBS)' THREADS=$(THREADS) EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT)' EQUIVALENCE_SCOPE=rtl $(EQUIVALENCE) $(BUILD) $(BUILD)/mdet_final.v

# Prove the placed netlist equal to the RTL the same way, for CI, whose flow ends at placement
equivalence-rtl-placed: $(STAMPS)/6_detail_place
	env LIBERTY_FILES='$(CELL_LIBS) $(MACRO_LIBS)' THREADS=$(THREADS) EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT)' EQUIVALENCE_SCOPE=rtl $(EQUIVALENCE) $(BUILD) $(BUILD)/mdet_placed.v

# Show that the proof fails on a final netlist with one gate of the rotation unit changed
equivalence-rtl-fails: $(STAMPS)/11_eco
	@! $(MAKE) --no-print-directory equivalence-rtl BUILD=$(BUILD) THREADS=$(THREADS) EQUIVALENCE_FAULT=1 > $(LOGS)/equivalence_rtl_fails.log 2>&1 || { tail -5 $(LOGS)/equivalence_rtl_fails.log; echo "equivalence-rtl-fails: the changed gate went unseen"; exit 1; }
	@grep 'FAILED on.* u_rotation[^ ]* (exit 1)' $(LOGS)/equivalence_rtl_fails.log

# Prove the placed netlist equal to the synthesized one alone
equivalence-layout: $(STAMPS)/6_detail_place
	env LIBERTY_FILES='$(CELL_LIBS) $(MACRO_LIBS)' THREADS=$(THREADS) EQUIVALENCE_FAULT='$(EQUIVALENCE_FAULT)' EQUIVALENCE_SCOPE=layout $(EQUIVALENCE) $(BUILD)

# Run the whole sign-off on both revisions, then the project's own checks, and fail if any failed
signoff: $(STAMPS)/11_eco $(ECO_ROUND)/stamps/round1
	@status=0; \
	signoff run signoff/mdet.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mdet_1160.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) recode-proof recode-proof-fails || status=1; \
	$(MAKE) equivalence-rtl equivalence-rtl-fails BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(MAKE) equivalence-1160 check-final-1160 BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(MAKE) check-final check-final-fails BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(MAKE) xcheck-rtl xcheck-fails xcheck-netlist scan-sim scan-fails BUILD=$(BUILD) THREADS=$(THREADS) STITCHED_NETLIST=$(BUILD)/mdet_final.v || status=1; \
	$(MAKE) bench-netlist bench-netlist-fails BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(MAKE) scan-sim bench-netlist BUILD=$(BUILD) THREADS=$(THREADS) STITCHED_NETLIST=$(ECO_ROUND)/mdet_final.v BENCH_NETLIST=$(ECO_ROUND)/mdet_final.v CHECKS=$(ECO_BUILD)/checks || status=1; \
	exit $$status

# Hold the constraints and taps to the limits on the placed layout
early: $(STAMPS)/6_detail_place
	signoff run signoff/mdet.toml --early $(BUILD)/mdet_placed.def --out $(BUILD)/early

# Prove the recoded RTL arrays equal to their older code, and show the proof fails on a broken index
recode-proof:
	bash tests/recode_proof.sh
recode-proof-fails:
	env RECODE_FAULT=1 RECODE_BUILD=build/recode_fault bash tests/recode_proof.sh

# Run the flow through placement and check it, for CI
ci-flow: place check

clean:
	rm -rf $(BUILD)

FORCE:

# Simulation checks of the RTL and the netlists

BUILD ?= build/flow
THREADS ?= 4
CHECKS ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SYNTH_NETLIST ?= $(BUILD)/synth/mdet.v
STITCHED_NETLIST ?= $(BUILD)/mdet_placed.v
BENCH_NETLIST ?= $(BUILD)/mdet_final.v
BENCH_RUNS ?= workload tracked_config
BENCH_PERIOD ?= 0.8928
BROKEN_UNIT ?= u_rotation.rotator
CHECK_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
BROKEN_CHAIN ?= 3
SRAM_MODELS := rtl/sim/fakeram_256x128.v rtl/sim/fakeram_256x64.v rtl/sim/fakeram7_256x32.v
CHECK_RUN := SIM_THREADS=$(THREADS) bash tools/checks.sh run
CHECK_MODELS := bash tools/checks.sh models
CHECK_CHANGE := bash tools/checks.sh change
BROKEN_OUTPUT := $(CHECKS)/broken/mdet_output.v
BROKEN_SOURCES = $(filter-out rtl/mdet_output.v,$(CHECK_RTL)) $(BROKEN_OUTPUT)
BROKEN_NETLIST := $(CHECKS)/broken/mdet_placed.v
BROKEN_FINAL := $(CHECKS)/broken/mdet_final.v
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: xcheck-rtl xcheck-netlist xcheck-stitched xcheck-fails scan-chains scan-sim scan-fails bench-netlist bench-netlist-fails

# Release both resets from an unknown state and require known control outputs
xcheck-rtl:
	$(CHECK_RUN) reset_x $(CHECKS)/xcheck_rtl reset_x_tb $(CHECK_RTL) rtl/sim/*.v tb/reset_x_tb.sv

# Run the same on the synthesized netlist with the kit's cell models
xcheck-netlist:
	$(CHECK_MODELS) $(CHECKS)/xcheck_netlist/models $(CELL_MODELS) $(SYNTH_NETLIST)
	$(CHECK_RUN) reset_x $(CHECKS)/xcheck_netlist reset_x_tb $(SYNTH_NETLIST) $(CHECKS)/xcheck_netlist/models/cells_*.v $(SRAM_MODELS) tb/reset_x_tb.sv

# Check the stitched netlist without its scan outputs. Each shows the last register of its chain,
# which need not have a reset.
xcheck-stitched:
	$(CHECK_MODELS) $(CHECKS)/xcheck_stitched/models $(CELL_MODELS) $(STITCHED_NETLIST)
	SIM_OPTIONS=+scan_out_unchecked $(CHECK_RUN) reset_x $(CHECKS)/xcheck_stitched reset_x_tb $(STITCHED_NETLIST) $(CHECKS)/xcheck_stitched/models/cells_*.v $(SRAM_MODELS) tb/reset_x_tb.sv

# Show that the check fails without the reset of the output stage's valid register
xcheck-fails:
	@mkdir -p $(dir $(BROKEN_OUTPUT))
	sed '/head_valid <= 1.b0;/d' rtl/mdet_output.v > $(BROKEN_OUTPUT)
	@! cmp -s rtl/mdet_output.v $(BROKEN_OUTPUT) || { echo "xcheck-fails: the reset line was not found"; exit 1; }
	@if $(CHECK_RUN) reset_x $(CHECKS)/xcheck_fails reset_x_tb $(BROKEN_SOURCES) rtl/sim/*.v tb/reset_x_tb.sv; then \
		echo "xcheck-fails: the check passed a broken design"; exit 1; \
	elif ! grep -q '^reset_x: FAIL' $(CHECKS)/xcheck_fails/sim.log; then \
		echo "xcheck-fails: the check stopped without a verdict"; exit 1; \
	else \
		echo "xcheck-fails: the check failed on the broken design, as it should"; \
	fi

# Trace the chains of the stitched netlist
scan-chains:
	@mkdir -p $(CHECKS)/scan_sim
	python3 flow/scan_chains.py $(STITCHED_NETLIST) --table $(CHECKS)/scan_sim/chains.hex --flops $(CHECKS)/scan_sim/flops.tsv

# Shift a pattern through every chain and require it at each scan_out after the traced length
scan-sim: scan-chains
	$(CHECK_MODELS) $(CHECKS)/scan_sim/models $(CELL_MODELS) $(STITCHED_NETLIST)
	SIM_OPTIONS=+chains=$(CHECKS)/scan_sim/chains.hex $(CHECK_RUN) scan_shift $(CHECKS)/scan_sim scan_shift_tb $(STITCHED_NETLIST) $(CHECKS)/scan_sim/models/cells_*.v $(SRAM_MODELS) tb/scan_shift_tb.sv

# Show that the trace and the shift fail with one scan input tied low
scan-fails:
	@mkdir -p $(CHECKS)/scan_fails $(dir $(BROKEN_NETLIST))
	python3 flow/scan_chains.py $(STITCHED_NETLIST) --table $(CHECKS)/scan_fails/chains.hex --break-chain $(BROKEN_CHAIN) $(BROKEN_NETLIST)
	@if python3 flow/scan_chains.py $(BROKEN_NETLIST); then \
		echo "scan-fails: the trace passed a broken chain"; exit 1; \
	else \
		echo "scan-fails: the trace failed on the broken chain, as it should"; \
	fi
	$(CHECK_MODELS) $(CHECKS)/scan_fails/models $(CELL_MODELS) $(BROKEN_NETLIST)
	@if SIM_OPTIONS=+chains=$(CHECKS)/scan_fails/chains.hex $(CHECK_RUN) scan_shift $(CHECKS)/scan_fails scan_shift_tb $(BROKEN_NETLIST) $(CHECKS)/scan_fails/models/cells_*.v $(SRAM_MODELS) tb/scan_shift_tb.sv; then \
		echo "scan-fails: the shift passed a broken chain"; exit 1; \
	elif ! grep -q '^scan_shift: FAIL' $(CHECKS)/scan_fails/sim.log; then \
		echo "scan-fails: the shift stopped without a verdict"; exit 1; \
	else \
		echo "scan-fails: the shift failed on the broken chain, as it should"; \
	fi

# Run the top-level bench on the final netlist, each case of BENCH_RUNS in its own folder
bench-netlist:
	$(CHECK_MODELS) $(CHECKS)/bench_netlist/models $(CELL_MODELS) $(BENCH_NETLIST)
	@failed=; for run in $(BENCH_RUNS); do \
		SIM_VERDICT=BENCH SIM_OPTIONS="+test=$$run +period_ns=$(BENCH_PERIOD)" $(CHECK_RUN) $$run $(CHECKS)/bench_netlist/$$run mdet_tb $(BENCH_NETLIST) $(CHECKS)/bench_netlist/models/cells_*.v $(SRAM_MODELS) tb/mdet_tb.sv || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-netlist: failed runs:$$failed"; exit 1; fi; \
	echo "bench-netlist: $(words $(BENCH_RUNS)) runs passed"

# Show that bench-netlist fails with one XOR2 gate of the rotator inverted: each run of BENCH_RUNS goes on the
# broken netlist, every run must end with a verdict, and at least one must fail
bench-netlist-fails:
	$(CHECK_CHANGE) $(BENCH_NETLIST) $(BROKEN_UNIT) $(BROKEN_FINAL)
	$(CHECK_MODELS) $(CHECKS)/bench_fails/models $(CELL_MODELS) $(BROKEN_FINAL)
	@failed=; passed=; for run in $(BENCH_RUNS); do \
		if SIM_VERDICT=BENCH SIM_OPTIONS="+test=$$run +period_ns=$(BENCH_PERIOD)" $(CHECK_RUN) $$run $(CHECKS)/bench_fails/$$run mdet_tb $(BROKEN_FINAL) $(CHECKS)/bench_fails/models/cells_*.v $(SRAM_MODELS) tb/mdet_tb.sv; then \
			passed="$$passed $$run"; \
		elif grep -q '^BENCH FAIL' $(CHECKS)/bench_fails/$$run/sim.log; then \
			failed="$$failed $$run"; \
		else \
			echo "bench-netlist-fails: the $$run run stopped without a verdict"; exit 1; \
		fi; \
	done; \
	echo "bench-netlist-fails: runs failed on the broken netlist:$${failed:- none}; runs passed:$${passed:- none}"; \
	if [ -z "$$failed" ]; then echo "bench-netlist-fails: the bench passed a broken netlist"; exit 1; fi; \
	echo "bench-netlist-fails: the bench failed on the broken netlist, as it should"

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)

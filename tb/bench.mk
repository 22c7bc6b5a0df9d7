# Build the testbench with Verilator and run every bench run
BENCH_BUILD ?= build/tb
BENCH_RTL ?= $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_RTL_PKG ?= $(wildcard rtl/*_pkg.sv)
BENCH_MODELS ?= tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES = model/xpt_model_pkg.sv tb/xpt_tb_pkg.sv tb/xpt_ahb_master.sv tb/xpt_tb.sv
BENCH_PERIOD ?= 0.941
BENCH_JOBS ?= 8
BENCH_RUNS ?= basic offset fade creset workload overflow stamp old_sets ecc_order fade_step window_merge old_age

# Runs too long for the signoff bench's 40 seconds, which make signoff runs
BENCH_LONG_RUNS ?= line

.PHONY: bench bench-long bench-build

bench-build: $(BENCH_BUILD)/obj/Vxpt_tb

$(BENCH_BUILD)/obj/Vxpt_tb: $(BENCH_RTL_PKG) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard model/*.svh tb/*.svh)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_JOBS) --output-split 20000 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --top-module xpt_tb \
		-Imodel -Itb --Mdir $(BENCH_BUILD)/obj -o Vxpt_tb \
		$(BENCH_RTL_PKG) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)

# Run each test and report its verdict from the last line of its log
# Verilator's own report lines follow $finish and start with a dash, so they are skipped.
define run_bench
	@status=0; \
	for run in $(1); do \
		start=$$(date +%s%N); \
		$(BENCH_BUILD)/obj/Vxpt_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; \
		code=$$?; \
		tenths=$$(( ($$(date +%s%N) - $$start) / 100000000 )); \
		verdict=$$(grep -v "^- " $(BENCH_BUILD)/$$run.log | tail -n 1); \
		if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.log; then \
			status=1; \
			printf '%-10s FAIL %4d.%d s  %s\n' $$run $$((tenths / 10)) $$((tenths % 10)) "$$(grep -m1 'BENCH FAIL' $(BENCH_BUILD)/$$run.log)"; \
		else \
			printf '%-10s PASS %4d.%d s\n' $$run $$((tenths / 10)) $$((tenths % 10)); \
		fi; \
	done; \
	exit $$status
endef

bench: bench-build
	$(call run_bench,$(BENCH_RUNS))

bench-long: bench-build
	$(call run_bench,$(BENCH_LONG_RUNS))

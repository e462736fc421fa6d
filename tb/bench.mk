# TESTBENCH

BENCH_BUILD   ?= /var/cache/rangpur/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 7.1428

BENCH_TOP     := rangpur_pfb_tb
BENCH_FILES   := tb/rangpur_pfb_tb.sv
BENCH_INCLUDE := tb/tb_driver.svh tb/tb_checker.svh tb/tb_csr.svh tb/tb_tests.svh
BENCH_RUNS    := workload gaps framing clk_reset reg_reset min_reset collisions solver fft sums config
BENCH_CASES   := $(wildcard tests/cases/*.hex)

KIT_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS  := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_CELLS)/sg13g2_stdcell.v \
                 $(KIT_CELLS)/sg13g2_udp.v
BENCH_RTL     ?= $(wildcard rtl/*.sv)
BENCH_BINARY  := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

.PHONY: cases sim sim-build

cases:
	python3 model/gen_cases.py

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_INCLUDE) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(dir $(firstword $(BENCH_FILES))) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/obj -o V$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; false)

sim-build: $(BENCH_BINARY)

# Every run goes on when one fails. The last line that Verilator itself did not print counts.
sim: $(BENCH_BINARY) $(BENCH_CASES)
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v "^- " $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  printf '%-12s %6d ms  %s\n' $$run $$milliseconds "$$last"; \
	  if grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.log || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 5 "BENCH FAIL" $(BENCH_BUILD)/$$run.log; failed=1; \
	  fi; \
	done; exit $$failed

HERE      := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../../..)
BUILD     ?= $(ROOT)/build/unit/csr
THREADS   ?= 2
VERILATOR ?= verilator
SEEDS     ?= 1 2 3 4 5 6 7 8
TEST      ?= all

PDK_ROOT  ?= /opt/pdk
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RTL := $(KIT_CELLS)/sg13g2_stdcell.v \
       $(KIT_CELLS)/sg13g2_udp.v \
       $(ROOT)/rtl/pfb_clock_gate.sv \
       $(ROOT)/rtl/pfb_sync.sv \
       $(ROOT)/rtl/pfb_reset_sync.sv \
       $(ROOT)/rtl/pfb_csr_reg_side.sv \
       $(ROOT)/rtl/pfb_csr_clk_side.sv \
       $(ROOT)/rtl/pfb_csr.sv

VFLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1fs \
          --x-assign unique --x-initial unique

BIN      := $(BUILD)/Vtb_pfb_csr
RUNFLAGS := +verilator+rand+reset+2 +test=$(TEST)

.PHONY: all run seeds ratios clean

all: seeds ratios

$(BIN): $(RTL) $(HERE)tb_pfb_csr.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_pfb_csr -Mdir $(BUILD) -o Vtb_pfb_csr \
	  $(RTL) $(HERE)tb_pfb_csr.sv > $(BUILD)/build.log

run: $(BIN)
	$(BIN) +verilator+seed+1 $(RUNFLAGS)

# random start states, clock phases and reset points
seeds: $(BIN)
	for seed in $(SEEDS); do \
	  $(BIN) +verilator+seed+$$seed $(RUNFLAGS) > $(BUILD)/seed_$$seed.log 2>&1 \
	    && echo "seed $$seed: $$(grep -E '^(PASS|FAIL)' $(BUILD)/seed_$$seed.log)" \
	    || { echo "seed $$seed failed, see $(BUILD)/seed_$$seed.log"; exit 1; }; \
	done

# the handshakes must not rely on the clock ratio, so they also run with a slower clk
ratios: $(BIN)
	for period in 25 40 60 113.7; do \
	  $(BIN) +verilator+seed+1 $(RUNFLAGS) +clk_period=$$period > $(BUILD)/clk_$$period.log 2>&1 \
	    && echo "clk $$period ns: $$(grep -E '^(PASS|FAIL)' $(BUILD)/clk_$$period.log)" \
	    || { echo "clk $$period ns failed, see $(BUILD)/clk_$$period.log"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)

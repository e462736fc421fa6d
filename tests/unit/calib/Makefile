BUILD     ?= /var/cache/rangpur/calib/unit
THREADS   ?= 4
PYTHON    ?= python3
VERILATOR ?= verilator
SEED      ?= 1

RTL  ?= ../../../rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

JONES_RTL := $(RTL)/pfb_reset_sync.sv $(RTL)/pfb_jones.sv $(RTL)/pfb_jones_dot.sv $(RTL)/pfb_jones_sum.sv \
             $(RTL)/pfb_output.sv $(RTL)/pfb_sram_1p64x64.sv
JONES_SRAM := $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CORR_RTL := $(RTL)/pfb_reset_sync.sv $(RTL)/pfb_corr.sv $(RTL)/pfb_corr_sequencer.sv \
            $(RTL)/pfb_corr_requant.sv $(RTL)/pfb_corr_products.sv $(RTL)/pfb_sram_2p256x32.sv
CORR_SRAM := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VFLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
          +define+FUNCTIONAL --x-initial unique

.PHONY: all jones corr icarus clean

all: jones corr icarus

$(BUILD)/jones/Vtb_jones: tb_jones.sv $(JONES_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_jones --Mdir $(BUILD)/jones $(JONES_SRAM) $(JONES_RTL) tb_jones.sv > $(BUILD)/jones.build.log

$(BUILD)/corr/Vtb_corr: tb_corr.sv $(CORR_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_corr --Mdir $(BUILD)/corr $(CORR_SRAM) $(CORR_RTL) tb_corr.sv > $(BUILD)/corr.build.log

# random banks through the register port, swaps, swaps held through a solve, row reads at the full rate, resets
jones: $(BUILD)/jones/Vtb_jones
	$(PYTHON) vectors.py generate --unit jones --seed $(SEED) --out $(BUILD)/run_jones
	$< +dir=$(BUILD)/run_jones > $(BUILD)/run_jones/sim.log
	$(PYTHON) vectors.py check --unit jones --out $(BUILD)/run_jones

# diode periods, HOLD, CORR_EN, restart and register swaps, sums through both read ports
corr: $(BUILD)/corr/Vtb_corr
	$(PYTHON) vectors.py generate --unit corr --seed $(SEED) --out $(BUILD)/run_corr
	$< +dir=$(BUILD)/run_corr > $(BUILD)/run_corr/sim.log
	$(PYTHON) vectors.py check --unit corr --out $(BUILD)/run_corr

# four-state runs of both testbenches
$(BUILD)/icarus/jones.vvp: tb_jones.sv $(JONES_RTL)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -s tb_jones -o $@ $(JONES_SRAM) $(JONES_RTL) tb_jones.sv 2> $(BUILD)/icarus.jones.build.log

$(BUILD)/icarus/corr.vvp: tb_corr.sv $(CORR_RTL)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -s tb_corr -o $@ $(CORR_SRAM) $(CORR_RTL) tb_corr.sv 2> $(BUILD)/icarus.corr.build.log

icarus: $(BUILD)/icarus/jones.vvp $(BUILD)/icarus/corr.vvp
	$(PYTHON) vectors.py generate --unit jones --seed $(SEED) --out $(BUILD)/run_icarus_jones
	vvp -n $(BUILD)/icarus/jones.vvp +dir=$(BUILD)/run_icarus_jones > $(BUILD)/run_icarus_jones/sim.log
	$(PYTHON) vectors.py check --unit jones --out $(BUILD)/run_icarus_jones
	$(PYTHON) vectors.py generate --unit corr --seed $(SEED) --out $(BUILD)/run_icarus_corr
	vvp -n $(BUILD)/icarus/corr.vvp +dir=$(BUILD)/run_icarus_corr > $(BUILD)/run_icarus_corr/sim.log
	$(PYTHON) vectors.py check --unit corr --out $(BUILD)/run_icarus_corr

clean:
	rm -rf $(BUILD)

BUILD     ?= $(abspath ../../../build/unit/sample)
THREADS   ?= 4
PYTHON    ?= python3
VERILATOR ?= verilator

RTL  ?= ../../../rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SRAM_MODELS := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

FFT_RTL := $(RTL)/pfb_fft.sv $(RTL)/pfb_fft_butterfly.sv $(RTL)/pfb_fft_delay.sv \
           $(RTL)/pfb_fft_stage.sv $(RTL)/pfb_fft_position.sv $(RTL)/pfb_fft_twiddle.sv \
           $(RTL)/pfb_fft_twiddle64_rom.sv \
           $(RTL)/pfb_fft_twiddle16_rom.sv $(RTL)/pfb_sram_2p256x32.sv $(RTL)/pfb_clock_gate.sv \
           sg13g2_slgcp_1.sv
CHAIN_RTL := $(RTL)/pfb_input.sv $(RTL)/pfb_fir.sv $(RTL)/pfb_fir_window.sv \
             $(RTL)/pfb_sram_2p256x16.sv $(FFT_RTL)

CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ICARUS_RTL := $(filter-out sg13g2_slgcp_1.sv,$(CHAIN_RTL)) $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

VFLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
          +define+FUNCTIONAL --x-initial unique

RATE_CHAIN ?= 0.7
RATE_FFT   ?= 0.8
SEED       ?= 1

.PHONY: all chain chain4 chain_full fft icarus clean

all: chain chain4 chain_full fft icarus

$(BUILD)/chain3/Vtb_chain: tb_chain.sv $(CHAIN_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GTAPS=3 --top-module tb_chain --Mdir $(BUILD)/chain3 $(SRAM_MODELS) $(CHAIN_RTL) tb_chain.sv > $(BUILD)/chain3.build.log

$(BUILD)/chain4/Vtb_chain: tb_chain.sv $(CHAIN_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GTAPS=4 --top-module tb_chain --Mdir $(BUILD)/chain4 $(SRAM_MODELS) $(CHAIN_RTL) tb_chain.sv > $(BUILD)/chain4.build.log

$(BUILD)/fft/Vtb_fft: tb_fft.sv $(FFT_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_fft --Mdir $(BUILD)/fft $(SRAM_MODELS) $(FFT_RTL) tb_fft.sv > $(BUILD)/fft.build.log

# gaps, misplaced and missing strobes, three taps as built
chain: $(BUILD)/chain3/Vtb_chain
	$(PYTHON) vectors.py generate --unit chain --taps 3 --seed $(SEED) --rate $(RATE_CHAIN) --out $(BUILD)/run_chain
	$< +dir=$(BUILD)/run_chain > $(BUILD)/run_chain/sim.log
	$(PYTHON) vectors.py check --require --out $(BUILD)/run_chain smp err fir fft collide

# the same with four taps
chain4: $(BUILD)/chain4/Vtb_chain
	$(PYTHON) vectors.py generate --unit chain --taps 4 --seed $(SEED) --rate $(RATE_CHAIN) --out $(BUILD)/run_chain4
	$< +dir=$(BUILD)/run_chain4 > $(BUILD)/run_chain4/sim.log
	$(PYTHON) vectors.py check --require --out $(BUILD)/run_chain4 smp err fir fft collide

# full input rate, three taps
chain_full: $(BUILD)/chain3/Vtb_chain
	$(PYTHON) vectors.py generate --unit chain --taps 3 --seed $(SEED) --rate 1.0 --out $(BUILD)/run_chain_full
	$< +dir=$(BUILD)/run_chain_full > $(BUILD)/run_chain_full/sim.log
	$(PYTHON) vectors.py check --require --out $(BUILD)/run_chain_full smp err fir fft collide

# full-scale words into the FFT alone
fft: $(BUILD)/fft/Vtb_fft
	$(PYTHON) vectors.py generate --unit fft --seed $(SEED) --rate $(RATE_FFT) --out $(BUILD)/run_fft
	$< +dir=$(BUILD)/run_fft > $(BUILD)/run_fft/sim.log
	$(PYTHON) vectors.py check --require --out $(BUILD)/run_fft fft

# four-state simulation with the kit's clock gate model, which Verilator does not take
$(BUILD)/icarus/chain.vvp: tb_chain.sv $(CHAIN_RTL)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -Ptb_chain.TAPS=3 -s tb_chain -o $@ $(SRAM_MODELS) $(ICARUS_RTL) tb_chain.sv 2> $(BUILD)/icarus.build.log

icarus: $(BUILD)/icarus/chain.vvp
	$(PYTHON) vectors.py generate --unit chain --taps 3 --seed $(SEED) --rate $(RATE_CHAIN) --out $(BUILD)/run_icarus
	vvp -n $< +dir=$(BUILD)/run_icarus > $(BUILD)/run_icarus/sim.log
	$(PYTHON) vectors.py check --require --out $(BUILD)/run_icarus smp err fir fft collide

clean:
	rm -rf $(BUILD)

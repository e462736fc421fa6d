METAL_OUT ?= build/rangpur_pfb_metal
METAL_SRC ?= $(METAL_OUT)/src
METAL_BENCH_BUILD ?= $(abspath $(METAL_OUT))/bench
METAL_CASES ?= flags ignore

.PHONY: metal-src metal-synth metal-sim

metal-src: $(METAL_SRC)/design.json
metal-synth: $(METAL_OUT)/1_synth.v

# PATCHED COPY
# The metal-only revision is the ECO revision's copy with the patches in
# eco/metal/ applied after the ECO's, again in a fixed order. The copy's model
# generates the cases in METAL_CASES, which the committed cases do not hold.
METAL_PATCHES := $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)
METAL_PATCHES += $(filter-out $(METAL_PATCHES),$(sort $(wildcard eco/metal/*.patch)))

$(METAL_OUT)/hash/src: FORCE
	$(call content_hash,eco/metal.mk eco/copy_design.py $(ECO_BASE) $(ECO_PATCHES) $(METAL_PATCHES),$(abspath $(METAL_SRC)) $(METAL_CASES))

$(METAL_SRC)/design.json: $(METAL_OUT)/hash/src
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp --parents $(filter-out design.json,$(ECO_BASE)) $(METAL_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	sed -i 's#"tests/cases/", name#"$(abspath $(METAL_SRC))/tests/cases/", name#' $(METAL_SRC)/tb/rangpur_pfb_tb.sv
	grep -q '"$(abspath $(METAL_SRC))/tests/cases/", name' $(METAL_SRC)/tb/rangpur_pfb_tb.sv
	cd $(METAL_SRC) && python3 model/gen_cases.py $(METAL_CASES) > /dev/null
	python3 eco/copy_design.py design.json $(METAL_SRC) $@.new
	mv $@.new $@

# SYNTHESIS
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(ECO_RTL_BASE))

$(METAL_OUT)/hash/1_synth $(METAL_OUT)/1_synth.v: FLOW_OUT := $(METAL_OUT)
$(METAL_OUT)/hash/1_synth $(METAL_OUT)/1_synth.v: RTL_FILES := $(METAL_RTL_FILES)

$(METAL_OUT)/hash/1_synth: $(METAL_SRC)/design.json FORCE
	$(call content_hash,flow/kit.tcl flow/synth.tcl flow/abc.script $(METAL_RTL_FILES),$(ECO_RTL_BASE) $(THREADS))

$(METAL_OUT)/1_synth.v: $(METAL_OUT)/hash/1_synth
	$(call timed,yosys -c flow/synth.tcl > $(METAL_OUT)/logs/1_synth.log 2>&1,1_synth)

# TESTBENCH
metal-sim: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f tb/bench.mk sim BENCH_BUILD=$(METAL_BENCH_BUILD)

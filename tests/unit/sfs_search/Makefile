export PYTHONDONTWRITEBYTECODE := 1
ROOT := ../../..
TAPS ?= 64
BUILD := $(ROOT)/build/rtl_search/sfs_search/taps$(TAPS)
MACROS := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := $(filter-out $(ROOT)/rtl/sfs_pkg.sv,$(wildcard $(ROOT)/rtl/sfs_*.v))
MEMORIES := $(MACROS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(MACROS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(MACROS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(MACROS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Other sizes run from a copy of the package with TAPS changed
run: $(BUILD)/expected.hex
	sed 's/TAPS = [0-9]*;/TAPS = $(TAPS);/' $(ROOT)/rtl/sfs_pkg.sv > $(BUILD)/sfs_pkg.sv
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sfs_search \
	  -Mdir $(BUILD)/obj +define+DATA=\"$(abspath $(BUILD))\" $(BUILD)/sfs_pkg.sv $(RTL) $(MEMORIES) \
	  tb_sfs_search.sv -o sim > $(BUILD)/build.log
	$(BUILD)/obj/sim +scenario=searches
	$(BUILD)/obj/sim +scenario=control
	$(BUILD)/obj/sim +scenario=reset
	$(BUILD)/obj/sim +scenario=late

sizes:
	$(MAKE) run TAPS=64
	$(MAKE) run TAPS=96
	$(MAKE) run TAPS=86
	$(MAKE) run TAPS=66

$(BUILD)/expected.hex: stimulus.py ../golden.py
	mkdir -p $(BUILD)
	python3 stimulus.py $(BUILD) $(TAPS)

clean:
	rm -rf $(ROOT)/build/rtl_search/sfs_search

.PHONY: run sizes clean

export PYTHONDONTWRITEBYTECODE := 1
ROOT := ../../..
TAPS ?= 64
BUILD := $(ROOT)/build/rtl_search/sfs_correlator/taps$(TAPS)

run: $(BUILD)/sums.hex
	sed 's/TAPS = [0-9]*;/TAPS = $(TAPS);/' $(ROOT)/rtl/sfs_pkg.sv > $(BUILD)/sfs_pkg.sv
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sfs_correlator \
	  -Mdir $(BUILD)/obj +define+DATA=\"$(abspath $(BUILD))\" $(BUILD)/sfs_pkg.sv \
	  $(ROOT)/rtl/sfs_correlator.v tb_sfs_correlator.sv -o sim > $(BUILD)/build.log
	$(BUILD)/obj/sim

sizes:
	$(MAKE) run TAPS=64
	$(MAKE) run TAPS=96
	$(MAKE) run TAPS=86

$(BUILD)/sums.hex: vectors.py ../golden.py
	mkdir -p $(BUILD)
	python3 vectors.py $(BUILD) $(TAPS)

clean:
	rm -rf $(ROOT)/build/rtl_search/sfs_correlator

.PHONY: run sizes clean

export PYTHONDONTWRITEBYTECODE := 1
ROOT := ../../..
BUILD := $(ROOT)/build/rtl_search/sfs_derotator

run: $(BUILD)/inputs.hex
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sfs_derotator \
	  -Mdir $(BUILD)/obj +define+DATA=\"$(abspath $(BUILD))\" $(ROOT)/rtl/sfs_derotator.v \
	  $(ROOT)/rtl/sfs_sine_table.v $(ROOT)/rtl/sfs_diff_product.v tb_sfs_derotator.sv -o sim > $(BUILD)/build.log
	$(BUILD)/obj/sim

$(BUILD)/inputs.hex: vectors.py ../golden.py
	mkdir -p $(BUILD)
	python3 vectors.py $(BUILD)

clean:
	rm -rf $(BUILD)

.PHONY: run clean

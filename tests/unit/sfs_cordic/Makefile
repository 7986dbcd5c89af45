export PYTHONDONTWRITEBYTECODE := 1
RTL := ../../../rtl
BUILD := ../../../build/rtl_search/sfs_cordic

run: $(BUILD)/vectors.hex
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_sfs_cordic -Mdir $(BUILD)/obj +define+VECTORS=\"$(abspath $(BUILD))/vectors.hex\" \
	  $(RTL)/sfs_cordic.v tb_sfs_cordic.sv -o sim
	$(BUILD)/obj/sim

$(BUILD)/vectors.hex: vectors.py ../golden.py
	mkdir -p $(BUILD)
	python3 vectors.py $@

clean:
	rm -rf $(BUILD)

.PHONY: run clean

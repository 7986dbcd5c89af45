RTL := ../../../rtl
BUILD := ../../../build/rtl_top/sfs_fht

run: $(BUILD)/vectors.hex
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_sfs_fht -Mdir $(BUILD)/obj \
	  +define+VECTORS=\"$(abspath $(BUILD))/vectors.hex\" \
	  $(RTL)/sfs_fht_stage.v $(RTL)/sfs_fht.v tb_sfs_fht.sv -o sim
	$(BUILD)/obj/sim

$(BUILD)/vectors.hex: vectors.py
	mkdir -p $(BUILD)
	python3 vectors.py $@

clean:
	rm -rf $(BUILD)

.PHONY: run clean

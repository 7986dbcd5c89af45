RTL := ../../../rtl
MODELS := ../kit_models
BUILD := ../../../build/rtl_top/sfs_ring

run:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_sfs_ring -Mdir $(BUILD)/obj \
	  $(RTL)/sfs_clock_gate.v $(RTL)/sfs_clock_mux.v $(RTL)/sfs_clock_divider.v $(RTL)/sfs_clock_ctrl.v \
	  $(RTL)/sfs_sync.v $(RTL)/sfs_reset_sync.v $(RTL)/sfs_ring.v \
	  $(MODELS)/sg13g2_slgcp_1.v $(MODELS)/sg13g2_mux2_2.v \
	  tb_sfs_ring.sv -o sim
	$(BUILD)/obj/sim

clean:
	rm -rf $(BUILD)

.PHONY: run clean

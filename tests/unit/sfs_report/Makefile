RTL := ../../../rtl
MODELS := ../kit_models
BUILD := ../../../build/rtl_top/sfs_report

run:
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module tb_sfs_report -Mdir $(BUILD)/obj \
	  $(RTL)/sfs_clock_gate.v $(RTL)/sfs_clock_mux.v $(RTL)/sfs_clock_divider.v $(RTL)/sfs_clock_ctrl.v \
	  $(RTL)/sfs_sram_sp256x64.v $(RTL)/sfs_memory_port.v $(RTL)/sfs_report.v \
	  $(MODELS)/sg13g2_slgcp_1.v $(MODELS)/sg13g2_mux2_2.v $(MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  tb_sfs_report.sv -o sim
	$(BUILD)/obj/sim

clean:
	rm -rf $(BUILD)

.PHONY: run clean

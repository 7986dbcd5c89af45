# Unit benches, lint and the elaboration check of the search partition
export PYTHONDONTWRITEBYTECODE := 1
ROOT := ../..
BUILD := $(ROOT)/build/rtl_search
MACROS := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
RTL := $(ROOT)/rtl/sfs_pkg.sv $(ROOT)/rtl/sfs_search.v $(ROOT)/rtl/sfs_packer.v $(ROOT)/rtl/sfs_dwell_buffer.v \
       $(ROOT)/rtl/sfs_replay.v $(ROOT)/rtl/sfs_derotator.v $(ROOT)/rtl/sfs_sine_table.v \
       $(ROOT)/rtl/sfs_diff_product.v $(ROOT)/rtl/sfs_correlator.v $(ROOT)/rtl/sfs_accumulator.v \
       $(ROOT)/rtl/sfs_search_ctl.v $(ROOT)/rtl/sfs_cordic.v $(ROOT)/rtl/sfs_reset_sync.v \
       $(ROOT)/rtl/sfs_sram_sp512x32.v $(ROOT)/rtl/sfs_sram_tp512x32.v
LIBERTY := $(MACROS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
           $(MACROS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

all: lint elaborate
	$(MAKE) -C sfs_cordic
	$(MAKE) -C sfs_correlator sizes
	$(MAKE) -C sfs_derotator
	$(MAKE) -C sfs_search sizes

# The memories are port-only stand-ins here
lint:
	verilator --lint-only -Wall lint.vlt $(RTL) stubs/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  stubs/RM_IHPSG13_2P_512x32_c2_bm_bist.v --top-module sfs_search

elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "read_liberty -lib $(LIBERTY); \
	  read_slang $(RTL) --top sfs_search; hierarchy -check -top sfs_search"

.PHONY: all lint elaborate

# Layout of the top level firenzo_sfs, included by the Makefile after the partition's stages

TOP_DIR        := flow/top
TOP_BUILD      := $(BUILD)/firenzo_sfs
TOP_REPORTS    := $(TOP_BUILD)/reports
TOP_SETTINGS   := $(TOP_DIR)/settings.tcl
TOP_SDC        := constraints/firenzo_sfs.sdc
TOP_MEMORY     := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_RTL        := $(SEARCH_RTL)
TOP_NETLIST    := $(TOP_BUILD)/synth.v

# The placed partition's abstract and slow view stand for all four copies
PARTITION_LEF  := $(SEARCH_VIEWS)/sfs_search.lef
PARTITION_LIBS := $(SEARCH_VIEWS)/sfs_search_slow_1p08V_125C.lib

TOP_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(PARTITION_LIBS)
TOP_COMMON     := $(TOP_SETTINGS) $(TOP_DIR)/common.tcl $(PARTITION_LEF) $(PARTITION_LIBS) $(PLATFORM_STAMP)

TOP_ENV = TOP_SETTINGS=$(TOP_SETTINGS) TOP_SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_NETLIST) TOP_LIBS="$(TOP_LIBS)" \
          PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) RESULTS=$(TOP_BUILD) \
          MEMORY_LEF=$(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef

.PHONY: top-synth top-floorplan top-grid top-place top-budget top-early top-clean

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-place: $(TOP_BUILD)/placed.odb
top-budget: $(TOP_REPORTS)/track_budget.rst
	tclsh $(TOP_DIR)/insert_budget.tcl $< doc/floorplan.rst

# Synthesis keeps sfs_search a black box with its RTL's ports. The synchronizer list elaborates the
# partition too, so it needs the partition's memories as well.
$(TOP_BUILD)/synth.key: $(TOP_RTL) $(TOP_SDC) tools/synth_firenzo_sfs.tcl tools/synchronizers.tcl $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(TOP_NETLIST): $(TOP_BUILD)/synth.key
	@mkdir -p $(TOP_REPORTS)
	$(call synthesize,firenzo_sfs,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD),$(TOP_MEMORY) $(SEARCH_MACROS),tools/synth_firenzo_sfs.tcl)

$(TOP_BUILD)/synchronizers.txt: $(TOP_NETLIST)

$(TOP_BUILD)/floorplan.key: $(TOP_NETLIST) $(TOP_COMMON) $(TOP_DIR)/floorplan.tcl flow/common/scan.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ENV) $(call layout_stage,$(TOP_DIR)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/grid.key: $(TOP_BUILD)/floorplan.odb $(TOP_COMMON) $(TOP_DIR)/pdn.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.key
	$(TOP_ENV) $(call layout_stage,$(TOP_DIR)/pdn.tcl,$(TOP_BUILD)/grid.log)

$(TOP_BUILD)/place.key: $(TOP_BUILD)/grid.odb $(TOP_BUILD)/synchronizers.txt $(TOP_COMMON) $(TOP_SDC) \
                        $(TOP_DIR)/place.tcl flow/common/scan.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.key
	$(TOP_ENV) SYNCHRONIZERS=$(TOP_BUILD)/synchronizers.txt \
	  $(call layout_stage,$(TOP_DIR)/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb ;

# Track budget of the band, from the floorplan with its grid
$(TOP_BUILD)/budget.key: $(TOP_BUILD)/grid.odb $(TOP_COMMON) $(TOP_DIR)/budget.tcl FORCE
	$(call content_key,$^)

$(TOP_REPORTS)/track_budget.rst: $(TOP_BUILD)/budget.key
	$(TOP_ENV) $(call layout_stage,$(TOP_DIR)/budget.tcl,$(TOP_BUILD)/budget.log)

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/firenzo_sfs.toml --early $(TOP_BUILD)/placed.def --out $(BUILD)/signoff/firenzo_sfs.early

top-clean:
	rm -rf $(TOP_BUILD)

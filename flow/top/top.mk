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
# A speed grade (flow/grade.mk) names its settings file in TOP_GRADE, which settings.tcl sources last,
# and the release's pins in TOP_PINS
TOP_GRADE      ?=
TOP_PINS       ?=
TOP_COMMON     := $(TOP_SETTINGS) $(TOP_DIR)/common.tcl tools/layout_hooks.tcl $(PARTITION_LEF) $(PARTITION_LIBS) $(PLATFORM_STAMP) \
                  $(TOP_GRADE)

TOP_ENV = TOP_SETTINGS=$(TOP_SETTINGS) TOP_SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_NETLIST) TOP_LIBS="$(TOP_LIBS)" \
          PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) RESULTS=$(TOP_BUILD) \
          MEMORY_LEF=$(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(if $(TOP_GRADE),TOP_GRADE=$(TOP_GRADE)) \
          $(if $(TOP_PINS),GIVEN_PINS=$(TOP_PINS)) $(if $(TOP_SPARES),SPARES=1)

.PHONY: top-synth top-floorplan top-grid top-place top-budget check-top-floorplan check-top-floorplan-fault top-early top-cts top-shift top-groute top-route top-gds \
        top-final top-clean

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

$(TOP_BUILD)/floorplan.key: $(TOP_NETLIST) $(TOP_COMMON) $(TOP_DIR)/floorplan.tcl flow/common/scan.tcl $(TOP_PINS) FORCE
	$(call content_key,$^)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ENV) $(call layout_stage,$(TOP_DIR)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/grid.key: $(TOP_BUILD)/floorplan.odb $(TOP_COMMON) $(TOP_DIR)/pdn.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.key
	$(TOP_ENV) $(call layout_stage,$(TOP_DIR)/pdn.tcl,$(TOP_BUILD)/grid.log)

$(TOP_BUILD)/place.key: $(TOP_BUILD)/grid.odb $(TOP_BUILD)/synchronizers.txt $(TOP_COMMON) $(TOP_SDC) \
                        $(TOP_DIR)/place.tcl flow/common/scan.tcl $(if $(TOP_SPARES),flow/common/spares.tcl) FORCE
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

# Floorplan targets, and a copy with u_search1 moved 1 um east, whose west channel is too wide
TOP_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_SETTINGS=$(TOP_SETTINGS) PARTITION_LEF=$(PARTITION_LEF) \
                MEMORY_LEF=$(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef
CHECK_TOP_FLOORPLAN = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/check_top_floorplan.tcl

check-top-floorplan: $(TOP_BUILD)/floorplan.odb
	$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_BUILD)/floorplan.def $(CHECK_TOP_FLOORPLAN) > $(TOP_BUILD)/check_floorplan.log 2>&1 \
	  || { cat $(TOP_BUILD)/check_floorplan.log; exit 1; }
	@grep "^top floorplan" $(TOP_BUILD)/check_floorplan.log

check-top-floorplan-fault: $(TOP_BUILD)/floorplan.odb
	awk '$$2 == "u_search1" && $$3 == "sfs_search" { $$7 = $$7 + 1000; moved = 1 } { print } END { if (!moved) exit 1 }' \
	  $(TOP_BUILD)/floorplan.def > $(TOP_BUILD)/fault_wide_channel.def
	@if $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_BUILD)/fault_wide_channel.def $(CHECK_TOP_FLOORPLAN) \
	    > $(TOP_BUILD)/check_floorplan_fault.log 2>&1; then \
	  echo "check_top_floorplan passed a channel over the limit"; exit 1; fi
	@grep -q "^FAIL: channel between u_search0 and u_search1 is 40.84 um" $(TOP_BUILD)/check_floorplan_fault.log \
	  || { cat $(TOP_BUILD)/check_floorplan_fault.log; exit 1; }
	@echo "check_top_floorplan failed the 40.84 um channel, as it must"

TOP_SIGNOFF ?= firenzo_sfs

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP_BUILD)/placed.def --out $(BUILD)/signoff/$(TOP_SIGNOFF).early

# Stages after placement, at the slow and the fast corner
TOP_FAST_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PLATFORM_DIR)/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(SEARCH_VIEWS)/sfs_search_fast_1p32V_m40C.lib
TOP_LATE       := $(TOP_COMMON) $(TOP_SDC) $(TOP_DIR)/load.tcl $(SEARCH_VIEWS)/sfs_search_fast_1p32V_m40C.lib \
                  flow/common/reports.tcl flow/common/clocks.tcl
TOP_LATE_ENV    = $(TOP_ENV) TOP_FAST_LIBS="$(TOP_FAST_LIBS)" BUILD_DIR=$(TOP_REPORTS)

top-cts: $(TOP_BUILD)/cts.odb
top-shift: $(TOP_BUILD)/shift.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-gds: $(TOP_BUILD)/final.gds
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

$(TOP_BUILD)/cts.key: $(TOP_BUILD)/placed.odb $(TOP_LATE) $(TOP_DIR)/cts.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.key
	$(TOP_LATE_ENV) INPUT_DB=$(TOP_BUILD)/placed.odb \
	  $(call layout_stage,$(TOP_DIR)/cts.tcl,$(TOP_BUILD)/cts.log)

# Shift-mode balance of the ring's clock and hold repair in shift, with the constraints of that mode
$(TOP_BUILD)/shift.key: $(TOP_BUILD)/cts.odb $(TOP_LATE) $(TOP_DIR)/shift_balance.tcl flow/common/scan.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/shift.odb: $(TOP_BUILD)/shift.key
	$(TOP_LATE_ENV) SIGNOFF_MODE=shift INPUT_DB=$(TOP_BUILD)/cts.odb \
	  $(call layout_stage,$(TOP_DIR)/shift_balance.tcl,$(TOP_BUILD)/shift.log)

$(TOP_BUILD)/groute.key: $(TOP_BUILD)/shift.odb $(TOP_LATE) $(TOP_DIR)/global_route.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.key
	$(TOP_LATE_ENV) INPUT_DB=$(TOP_BUILD)/shift.odb \
	  $(call layout_stage,$(TOP_DIR)/global_route.tcl,$(TOP_BUILD)/groute.log)

$(TOP_BUILD)/route.key: $(TOP_BUILD)/groute.odb $(TOP_LATE) $(TOP_DIR)/route.tcl flow/common/checks.tcl \
                        $(if $(TOP_SPARES),flow/common/spares.tcl) FORCE
	$(call content_key,$^)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.key
	$(TOP_LATE_ENV) INPUT_DB=$(TOP_BUILD)/groute.odb \
	  $(call layout_stage,$(TOP_DIR)/route.tcl,$(TOP_BUILD)/route.log)

# A level with an ECO stage after routing names that stage's database in TOP_FINAL_FROM
TOP_FINAL_FROM ?= route

$(TOP_BUILD)/final.key: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_LATE) $(TOP_DIR)/final.tcl FORCE
	$(call content_key,$^)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.key
	$(TOP_LATE_ENV) INPUT_DB=$(TOP_BUILD)/$(TOP_FINAL_FROM).odb \
	  $(call layout_stage,$(TOP_DIR)/final.tcl,$(TOP_BUILD)/final.log)

# GDS: the routed DEF with the kit's cells and memories and the routed partition
TOP_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(PARTITION_LEF)
TOP_LAYOUTS    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_MEMORY).gds \
                  $(foreach macro,$(SEARCH_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds) $(SEARCH)/final.gds

$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.odb $(SEARCH)/final.gds flow/common/merge_gds.py $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	klayout -zz -r flow/common/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd input=$(TOP_BUILD)/final.def -rd top=firenzo_sfs $(GDS_FLAGS) \
	  -rd out=$@.tmp > $(TOP_BUILD)/gds.log 2>&1 || { cat $(TOP_BUILD)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@cat $(TOP_BUILD)/gds.log

top-clean:
	rm -rf $(TOP_BUILD)

# Layout of the top level firenzo_sfs

TOP_DIR        := flow/top
TOP_BUILD      ?= build/firenzo_sfs
TOP_REPORTS    := $(TOP_BUILD)/reports
TOP_SETTINGS   := $(TOP_DIR)/settings.tcl
TOP_SDC        ?= constraints/firenzo_sfs.sdc
TOP_MEMORY     := RM_IHPSG13_1P_256x64_c2_bm_bist

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD_EXE   ?= openroad
NUM_CORES      ?= 4

# Partition views: the provisional abstract until the partition flow writes its own
TOP_ABSTRACT   := $(TOP_BUILD)/abstract/sfs_search.lef
PARTITION_LEF  ?= $(TOP_ABSTRACT)
PARTITION_LIBS ?=

TOP_NETLIST    ?= $(TOP_BUILD)/synth.v
TOP_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(PARTITION_LIBS)
TOP_VIEWS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(PARTITION_LEF) $(TOP_LIBS)

# Until the partition's RTL exists, synthesis reads its port stub
TOP_STUB       := $(TOP_BUILD)/abstract/sfs_search_stub.v
TOP_RTL        ?= rtl/sfs_pkg.sv $(filter-out rtl/sfs_pkg.sv,$(wildcard rtl/*.v rtl/*.sv)) \
                  $(if $(wildcard rtl/sfs_search.v),,$(TOP_STUB))

export TOP_SETTINGS TOP_SDC TOP_NETLIST TOP_LIBS PLATFORM_DIR PARTITION_LEF
export MEMORY_LEF = $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef
export RESULTS = $(TOP_BUILD)

# A layout step fails on a tool error and on constraints that match nothing
define top_run
	$(OPENROAD_EXE) -threads $(NUM_CORES) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@! grep -E "\[(WARNING|ERROR) STA-(0363|0364|0366|0367|0471)\]|\[ERROR " $(2)
endef

.PHONY: top-abstract top-synth top-floorplan top-grid top-place top-budget top-clean FORCE

top-abstract: $(TOP_ABSTRACT)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-place: $(TOP_BUILD)/placed.odb
top-budget: $(TOP_REPORTS)/track_budget.rst
	tclsh $(TOP_DIR)/insert_budget.tcl $< doc/floorplan.rst

# The run-time platform copy, where the including makefile makes one
.SECONDEXPANSION:
TOP_PLATFORM = $$(PLATFORM_STAMP)

# A stage reruns only when the content of its inputs changes. Its key file is
# rewritten only then, so make sees a new date only then.
define top_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/abstract.key: $(TOP_SETTINGS) $(TOP_DIR)/make_abstract.tcl rtl/sfs_pkg.sv FORCE
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_ABSTRACT): $(TOP_BUILD)/abstract.key
	@mkdir -p $(@D)
	tclsh $(TOP_DIR)/make_abstract.tcl $(TOP_SETTINGS) rtl/sfs_pkg.sv $@ $(TOP_STUB)

$(TOP_STUB): $(TOP_ABSTRACT)

$(TOP_BUILD)/synth.key: $(TOP_RTL) $(TOP_SDC) tools/synth_firenzo_sfs.tcl FORCE | $(TOP_PLATFORM)
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	$(if $(SYNTH_EXE),,$(error SYNTH_EXE is not set: the tool settings in tools/ give it))
	@mkdir -p $(TOP_REPORTS)
	SYNTH_OUT=$(TOP_BUILD) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS=$(TOP_MEMORY) \
	SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH_EXE) tools/synth_firenzo_sfs.tcl > $(TOP_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }

$(TOP_BUILD)/floorplan.key: $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SETTINGS) $(TOP_DIR)/floorplan.tcl \
                            $(TOP_DIR)/common.tcl FORCE | $(TOP_PLATFORM)
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key
	@mkdir -p $(TOP_REPORTS)
	$(call top_run,$(TOP_DIR)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/grid.key: $(TOP_BUILD)/floorplan.def $(TOP_DIR)/pdn.tcl $(TOP_DIR)/common.tcl \
                       $(TOP_SETTINGS) FORCE
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.key
	$(call top_run,$(TOP_DIR)/pdn.tcl,$(TOP_BUILD)/grid.log)

$(TOP_BUILD)/place.key: $(TOP_BUILD)/grid.def $(TOP_SDC) $(TOP_DIR)/place.tcl $(TOP_DIR)/common.tcl \
                        $(TOP_SETTINGS) FORCE
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.key
	$(call top_run,$(TOP_DIR)/place.tcl,$(TOP_BUILD)/place.log)

$(filter $(PLATFORM_DIR)/%,$(TOP_VIEWS)): $(TOP_PLATFORM)

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/grid.def: $(TOP_BUILD)/grid.odb

# Track budget of the band, from the floorplan with its grid
$(TOP_BUILD)/budget.key: $(TOP_BUILD)/grid.def $(TOP_DIR)/budget.tcl $(TOP_DIR)/common.tcl \
                         $(TOP_SETTINGS) FORCE
	$(call top_key,$(filter-out FORCE,$^))

$(TOP_REPORTS)/track_budget.rst: $(TOP_BUILD)/budget.key
	$(call top_run,$(TOP_DIR)/budget.tcl,$(TOP_BUILD)/budget.log)

top-clean:
	rm -rf $(TOP_BUILD)

FORCE:

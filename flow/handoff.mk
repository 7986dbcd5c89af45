# Hand-off views of both levels, included by the Makefile after the top's stages

HANDOFF     := $(BUILD)/handoff
TOP_VIEWS   := $(TOP_BUILD)/views
TOP_LIBS_ALL := $(foreach corner,$(SEARCH_CORNERS),$(TOP_VIEWS)/firenzo_sfs_$(corner).lib)
MODES       := func shift

.PHONY: top-views handoff-sdc handoff

# Abstract and timing views of the top, one corner a session
top-views: $(TOP_LIBS_ALL) $(TOP_VIEWS)/firenzo_sfs.lef

$(TOP_BUILD)/views.key: $(TOP_BUILD)/final.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_DIR)/views.tcl $(SEARCH_LIBS) FORCE
	$(call content_key,$^)

$(TOP_VIEWS)/firenzo_sfs_%.lib: $(TOP_BUILD)/views.key
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/final.odb VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) PARTITION_VIEWS=$(SEARCH_VIEWS) \
	  $(call layout_stage,$(TOP_DIR)/views.tcl,$(TOP_BUILD)/views_$*.log)

# The slow corner's session also writes the abstract
$(TOP_VIEWS)/firenzo_sfs.lef: $(TOP_VIEWS)/firenzo_sfs_slow_1p08V_125C.lib ;

# Constraints of each mode as the timer holds them, with the reference pins resolved and without
# the sign-off helper that the committed files source
handoff-sdc: $(foreach mode,$(MODES),$(HANDOFF)/sfs_search/sfs_search_$(mode).sdc $(HANDOFF)/firenzo_sfs/firenzo_sfs_$(mode).sdc)

$(HANDOFF)/sfs_search/sfs_search_%.sdc: $(SEARCH)/final.odb constraints/sfs_search_%.sdc $(SEARCH_SDC) \
                                        $(SEARCH_FLOW)/mode_sdc.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(SEARCH) SDC=constraints/sfs_search_$*.sdc INPUT_DB=$(SEARCH)/final.odb \
	SDC_OUT=$@ $(call layout_stage,$(SEARCH_FLOW)/mode_sdc.tcl,$(SEARCH)/mode_sdc_$*.log)

$(HANDOFF)/firenzo_sfs/firenzo_sfs_%.sdc: $(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_DIR)/mode_sdc.tcl
	@mkdir -p $(@D)
	$(TOP_LATE_ENV) SIGNOFF_MODE=$* INPUT_DB=$(TOP_BUILD)/final.odb SDC_OUT=$@ \
	  $(call layout_stage,$(TOP_DIR)/mode_sdc.tcl,$(TOP_BUILD)/mode_sdc_$*.log)

# Everything an integrator takes, with a list of checksums
handoff: search-final search-views top-final top-views handoff-sdc spef $(CHECKS)/clock_checks_func_slow.rpt \
         $(CHECKS)/clock_checks_func_fast.rpt
	@mkdir -p $(HANDOFF)/sfs_search $(HANDOFF)/firenzo_sfs
	cp $(SEARCH)/final.gds $(HANDOFF)/sfs_search/sfs_search.gds
	cp $(SEARCH)/final.v $(HANDOFF)/sfs_search/sfs_search.v
	cp $(SEARCH_VIEWS)/sfs_search.lef $(SEARCH_LIBS) $(HANDOFF)/sfs_search/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/firenzo_sfs/firenzo_sfs.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/firenzo_sfs/firenzo_sfs.v
	cp $(TOP_VIEWS)/firenzo_sfs.lef $(TOP_LIBS_ALL) $(HANDOFF)/firenzo_sfs/
	cp $(SEARCH_SPEF) $(HANDOFF)/sfs_search/
	cp $(TOP_SPEF) $(HANDOFF)/firenzo_sfs/
	cp $(CHECKS)/crossings_slow.rpt $(CHECKS)/crossings_fast.rpt $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# Hand-off views of both levels, included by the Makefile after the top's stages

HANDOFF     := $(BUILD)/handoff
MODES       := func shift
top_libs     = $(foreach corner,$(SEARCH_CORNERS),$(1)/views/firenzo_sfs_$(corner).lib)

# The top is handed off as the overrun ECO's database; the released top's views can still be made
HANDOFF_TOP := $(ECO_LAYOUT)
HANDOFF_CHECKS := $(ECO_CHECKS)

.PHONY: top-views eco-views handoff-sdc handoff

# Abstract and timing views of a top layout folder, one corner a session
define top_view_rules
$(1)/views.key: $(1)/final.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_DIR)/views.tcl $(SEARCH_LIBS) FORCE
	$$(call content_key,$$^)

$(1)/views/firenzo_sfs_%.lib: $(1)/views.key
	$$(TOP_ENV) INPUT_DB=$(1)/final.odb VIEW_CORNER=$$* VIEW_DIR=$(1)/views PARTITION_VIEWS=$(SEARCH_VIEWS) \
	  $$(call layout_stage,$(TOP_DIR)/views.tcl,$(1)/views_$$*.log)

# The slow corner's session also writes the abstract
$(1)/views/firenzo_sfs.lef: $(1)/views/firenzo_sfs_slow_1p08V_125C.lib ;
endef
$(eval $(call top_view_rules,$(TOP_BUILD)))
$(eval $(call top_view_rules,$(ECO_LAYOUT)))

top-views: $(call top_libs,$(TOP_BUILD)) $(TOP_BUILD)/views/firenzo_sfs.lef
eco-views: $(call top_libs,$(ECO_LAYOUT)) $(ECO_LAYOUT)/views/firenzo_sfs.lef

# Constraints of each mode as the timer holds them, with the reference pins resolved and without
# the sign-off helper that the committed files source
handoff-sdc: $(foreach mode,$(MODES),$(HANDOFF)/sfs_search/sfs_search_$(mode).sdc $(HANDOFF)/firenzo_sfs/firenzo_sfs_$(mode).sdc)

$(HANDOFF)/sfs_search/sfs_search_%.sdc: $(SEARCH)/final.odb constraints/sfs_search_%.sdc $(SEARCH_SDC) \
                                        $(SEARCH_FLOW)/mode_sdc.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(SEARCH) SDC=constraints/sfs_search_$*.sdc INPUT_DB=$(SEARCH)/final.odb \
	SDC_OUT=$@ $(call layout_stage,$(SEARCH_FLOW)/mode_sdc.tcl,$(SEARCH)/mode_sdc_$*.log)

$(HANDOFF)/firenzo_sfs/firenzo_sfs_%.sdc: $(HANDOFF_TOP)/final.odb $(TOP_SDC) $(TOP_DIR)/mode_sdc.tcl
	@mkdir -p $(@D)
	$(TOP_LATE_ENV) SIGNOFF_MODE=$* INPUT_DB=$(HANDOFF_TOP)/final.odb SDC_OUT=$@ \
	  $(call layout_stage,$(TOP_DIR)/mode_sdc.tcl,$(HANDOFF_TOP)/mode_sdc_$*.log)

# Everything an integrator takes, with a list of checksums: the partition as released, the top as
# the overrun ECO's database with its own SPEF and crossing arrival report. A speed grade runs
# handoff-files with its own folders (flow/grade.mk).
HANDOFF_CHECK_VARS ?= $(ECO_CHECK_VARS)

.PHONY: handoff-files

handoff: search-final search-views eco-final eco-views
	$(MAKE) --no-print-directory handoff-files

handoff-files: handoff-sdc $(SEARCH_SPEF) $(HANDOFF_TOP)/spef/firenzo_sfs.spef $(call top_libs,$(HANDOFF_TOP)) \
               $(HANDOFF_TOP)/views/firenzo_sfs.lef
	$(MAKE) --no-print-directory $(HANDOFF_CHECK_VARS) $(HANDOFF_CHECKS)/clock_checks_func_slow.rpt \
	  $(HANDOFF_CHECKS)/clock_checks_func_fast.rpt
	@mkdir -p $(HANDOFF)/sfs_search $(HANDOFF)/firenzo_sfs
	cp $(SEARCH)/final.gds $(HANDOFF)/sfs_search/sfs_search.gds
	cp $(SEARCH)/final.v $(HANDOFF)/sfs_search/sfs_search.v
	cp $(SEARCH_VIEWS)/sfs_search.lef $(SEARCH_LIBS) $(HANDOFF)/sfs_search/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/firenzo_sfs/firenzo_sfs.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/firenzo_sfs/firenzo_sfs.v
	cp $(HANDOFF_TOP)/views/firenzo_sfs.lef $(call top_libs,$(HANDOFF_TOP)) $(HANDOFF)/firenzo_sfs/
	cp $(SEARCH_SPEF) $(HANDOFF)/sfs_search/
	cp $(HANDOFF_TOP)/spef/firenzo_sfs.spef $(HANDOFF)/firenzo_sfs/
	cp $(HANDOFF_CHECKS)/crossings_slow.rpt $(HANDOFF_CHECKS)/crossings_fast.rpt $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

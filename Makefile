# Firenzo-SFS build

include tools/tools.mk

BUILD        := build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
export PLATFORM_DIR

.PHONY: ci ci-model reset-x scan-shift ci-bench bench-rules ci-flow ci-top ci-layout ci-early search-bench top-bench images platform search-synth search-floorplan search-scan search-pdn \
        search-gplace search-place search-cts search-groute search-route search-gds search-final search-views \
        search-equivalence search-early check-floorplan check-floorplan-fault search-clean FORCE

# A step reruns only when the content of its inputs changes: its key file is rewritten only then,
# so make sees a new date only then. The tool versions are part of every key.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$(1))); echo '$(TOOL_VERSIONS)$(if $(CLK_FAST_PERIOD), clk_fast $(CLK_FAST_PERIOD))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Platform copy
PLATFORM_STAMP := $(PLATFORM_DIR)/.copied

platform: $(PLATFORM_STAMP)

$(BUILD)/platform/copy.key: flow/common/platform.sh FORCE
	$(call content_key,$^)

$(PLATFORM_STAMP): $(BUILD)/platform/copy.key
	flow/common/platform.sh $(PLATFORM_DIR)
	touch $@

# Search partition
# A speed grade (flow/grade.mk) builds the same stages in its own folder, with its clock period in
# CLK_FAST_PERIOD, its settings file in SEARCH_GRADE, the func mode's constraints for synthesis and the
# layout stages, and a hold repair in shift after the tree.
SEARCH         := $(BUILD)/sfs_search
SEARCH_RTL     ?= rtl/sfs_pkg.sv $(filter-out rtl/sfs_pkg.sv,$(wildcard rtl/*.v))
SEARCH_SDC     := constraints/sfs_search.sdc
SEARCH_FLOW_SDC    ?= $(SEARCH_SDC)
SEARCH_SHIFT_SDC   := constraints/sfs_search_shift.sdc
SEARCH_GRADE       ?=
SEARCH_GROUTE_FROM ?= 6_cts
SEARCH_MACROS  := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SEARCH_FLOW    := flow/sfs_search
SEARCH_COMMON  := $(SEARCH_FLOW)/config.tcl flow/common/load.tcl flow/common/save.tcl $(SEARCH_SDC) $(SEARCH_FLOW_SDC) \
                  tools/layout_hooks.tcl $(SEARCH_GRADE) $(PLATFORM_STAMP)

search-synth: $(SEARCH)/synth.v
search-floorplan: $(SEARCH)/1_floorplan.odb
search-scan: $(SEARCH)/2_scan.odb
search-pdn: $(SEARCH)/3_pdn.odb
search-gplace: $(SEARCH)/4_gplace.odb
search-place: $(SEARCH)/5_place.odb

$(SEARCH)/synth.key: $(SEARCH_RTL) $(SEARCH_SDC) $(SEARCH_FLOW_SDC) tools/synth.tcl tools/synchronizers.tcl $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(SEARCH)/synth.v: $(SEARCH)/synth.key
	$(call synthesize,sfs_search,$(SEARCH_RTL),$(SEARCH_FLOW_SDC),$(SEARCH),$(SEARCH_MACROS))

SEARCH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(SEARCH) SDC=$(SEARCH_FLOW_SDC) $(if $(SEARCH_GRADE),FLOW_GRADE=$(SEARCH_GRADE)) \
             $(if $(SEARCH_SPARES),SPARES=1)

$(SEARCH)/1_floorplan.key: $(SEARCH)/synth.v $(SEARCH_COMMON) $(SEARCH_FLOW)/floorplan.tcl flow/common/tracks.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/1_floorplan.odb: $(SEARCH)/1_floorplan.key
	$(SEARCH_ENV) NETLIST=$(SEARCH)/synth.v \
	  $(call layout_stage,$(SEARCH_FLOW)/floorplan.tcl,$(SEARCH)/1_floorplan.log)

$(SEARCH)/2_scan.key: $(SEARCH)/1_floorplan.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/scan_swap.tcl flow/common/scan.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/2_scan.odb: $(SEARCH)/2_scan.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/1_floorplan.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/scan_swap.tcl,$(SEARCH)/2_scan.log)

$(SEARCH)/3_pdn.key: $(SEARCH)/2_scan.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/pdn.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/3_pdn.odb: $(SEARCH)/3_pdn.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/2_scan.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/pdn.tcl,$(SEARCH)/3_pdn.log)

$(SEARCH)/4_gplace.key: $(SEARCH)/3_pdn.odb $(SEARCH)/synchronizers.txt $(SEARCH_COMMON) $(SEARCH_FLOW)/global_place.tcl \
                        flow/common/scan.tcl flow/common/checks.tcl $(if $(SEARCH_SPARES),flow/common/spares.tcl) FORCE
	$(call content_key,$^)

$(SEARCH)/4_gplace.odb: $(SEARCH)/4_gplace.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/3_pdn.odb SYNCHRONIZERS=$(SEARCH)/synchronizers.txt \
	  $(call layout_stage,$(SEARCH_FLOW)/global_place.tcl,$(SEARCH)/4_gplace.log)

$(SEARCH)/5_place.key: $(SEARCH)/4_gplace.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/place.tcl flow/common/reports.tcl \
                       flow/common/checks.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/5_place.odb: $(SEARCH)/5_place.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/4_gplace.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/place.tcl,$(SEARCH)/5_place.log)

$(SEARCH)/6_cts.key: $(SEARCH)/5_place.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/cts.tcl flow/common/clocks.tcl \
                     flow/common/reports.tcl flow/common/checks.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/6_cts.odb: $(SEARCH)/6_cts.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/5_place.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/cts.tcl,$(SEARCH)/6_cts.log)

# Hold repair in shift, for a flow that times func with the test ports held
$(SEARCH)/6_shift.key: $(SEARCH)/6_cts.odb $(SEARCH_COMMON) $(SEARCH_SHIFT_SDC) $(SEARCH_FLOW)/shift_hold.tcl \
                       flow/common/reports.tcl flow/common/checks.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/6_shift.odb: $(SEARCH)/6_shift.key
	$(SEARCH_ENV) SDC=$(SEARCH_SHIFT_SDC) INPUT_DB=$(SEARCH)/6_cts.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/shift_hold.tcl,$(SEARCH)/6_shift.log)

$(SEARCH)/7_groute.key: $(SEARCH)/$(SEARCH_GROUTE_FROM).odb $(SEARCH_COMMON) $(SEARCH_FLOW)/global_route.tcl flow/common/clocks.tcl \
                        flow/common/reports.tcl flow/common/checks.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/7_groute.odb: $(SEARCH)/7_groute.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/$(SEARCH_GROUTE_FROM).odb \
	  $(call layout_stage,$(SEARCH_FLOW)/global_route.tcl,$(SEARCH)/7_groute.log)

$(SEARCH)/8_route.key: $(SEARCH)/7_groute.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/route.tcl flow/common/reports.tcl \
                       flow/common/checks.tcl $(if $(SEARCH_SPARES),flow/common/spares.tcl) FORCE
	$(call content_key,$^)

$(SEARCH)/8_route.odb: $(SEARCH)/8_route.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/7_groute.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/route.tcl,$(SEARCH)/8_route.log)

$(SEARCH)/final.key: $(SEARCH)/8_route.odb $(SEARCH_COMMON) $(SEARCH_FLOW)/final.tcl flow/common/clocks.tcl \
                     flow/common/reports.tcl FORCE
	$(call content_key,$^)

$(SEARCH)/final.odb: $(SEARCH)/final.key
	$(SEARCH_ENV) INPUT_DB=$(SEARCH)/8_route.odb \
	  $(call layout_stage,$(SEARCH_FLOW)/final.tcl,$(SEARCH)/9_final.log)

# GDS: the routed DEF with the kit's cell and memory layouts. GDS_STAMPS=0 writes no time stamp, so
# that a rebuild is the same file byte for byte.
GDS_STAMPS ?= 1
GDS_FLAGS   = $(if $(filter 0,$(GDS_STAMPS)),-rd stamps=0)
SEARCH_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(SEARCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SEARCH_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SEARCH_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

$(SEARCH)/gds.key: $(SEARCH)/final.odb flow/common/merge_gds.py $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(SEARCH)/final.gds: $(SEARCH)/gds.key
	klayout -zz -r flow/common/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(SEARCH_LEFS)" -rd layouts="$(SEARCH_LAYOUTS)" -rd input=$(SEARCH)/final.def -rd top=sfs_search $(GDS_FLAGS) \
	  -rd out=$@.tmp > $(SEARCH)/gds.log 2>&1 || { cat $(SEARCH)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@cat $(SEARCH)/gds.log

search-cts: $(SEARCH)/6_cts.odb
search-groute: $(SEARCH)/7_groute.odb
search-route: $(SEARCH)/8_route.odb
search-gds: $(SEARCH)/final.gds
search-final: $(SEARCH)/final.odb $(SEARCH)/final.gds $(SEARCH)/synth.v

# Abstract and timing views for the top, one corner a session, always from the routed partition.
# Views of a placed partition have no clock tree, and a top balanced to them misses by nanoseconds.
SEARCH_VIEWS   := $(SEARCH)/views
SEARCH_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

SEARCH_LIBS    := $(foreach corner,$(SEARCH_CORNERS),$(SEARCH_VIEWS)/sfs_search_$(corner).lib)

search-views: $(SEARCH_LIBS) $(SEARCH_VIEWS)/sfs_search.lef

SEARCH_VIEW_DB := $(SEARCH)/final.odb

$(SEARCH)/views.key: $(SEARCH_VIEW_DB) $(SEARCH_COMMON) $(SEARCH_FLOW)/views.tcl flow/common/clocks.tcl FORCE
	$(call content_key,$^)

# The views keep the test ports free, timed on clk_fast, so that the top can time its chains through them
$(SEARCH_VIEWS)/sfs_search_%.lib: $(SEARCH)/views.key
	$(SEARCH_ENV) SDC=$(SEARCH_SDC) INPUT_DB=$(SEARCH_VIEW_DB) VIEW_CORNER=$* VIEW_DIR=$(SEARCH_VIEWS) \
	  $(call layout_stage,$(SEARCH_FLOW)/views.tcl,$(SEARCH)/views_$*.log)

# The slow corner's session also writes the abstract
$(SEARCH_VIEWS)/sfs_search.lef: $(SEARCH_VIEWS)/sfs_search_slow_1p08V_125C.lib ;

$(SEARCH)/synchronizers.txt $(SEARCH)/stages: $(SEARCH)/synth.v
$(SEARCH)/%.def $(SEARCH)/%.v $(SEARCH)/%.equivalence.v: $(SEARCH)/%.odb ;

# Checks on the partition
search-equivalence: $(SEARCH)/4_gplace.odb
	$(call equivalence,sfs_search,$(SEARCH_RTL),$(SEARCH)/4_gplace.equivalence.v,$(SEARCH)/stages,$(SEARCH)/equivalence,$(SEARCH_MACROS))

SEARCH_SIGNOFF ?= sfs_search

search-early: $(SEARCH)/5_place.odb
	signoff run signoff/$(SEARCH_SIGNOFF).toml --early $(SEARCH)/5_place.def --out $(BUILD)/signoff/$(SEARCH_SIGNOFF).early

CHECK_FLOORPLAN = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

check-floorplan: $(SEARCH)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SEARCH)/5_place.def CHECK_SETTINGS=$(SEARCH_FLOW)/config.tcl \
	CHECK_SYNCHRONIZERS=$(SEARCH)/synchronizers.txt $(CHECK_FLOORPLAN) > $(SEARCH)/check_floorplan.log 2>&1 \
	  || { cat $(SEARCH)/check_floorplan.log; exit 1; }
	@grep "^floorplan" $(SEARCH)/check_floorplan.log

# The check must fail on a layout with a dwell bank turned to face north
check-floorplan-fault: $(SEARCH)/5_place.odb
	sed -E '/RM_IHPSG13_1P_512x32_c2_bm_bist/ s/\) (N|FN) ;/) S ;/' $(SEARCH)/5_place.def > $(SEARCH)/fault_turned_bank.def
	@if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SEARCH)/fault_turned_bank.def CHECK_SETTINGS=$(SEARCH_FLOW)/config.tcl \
	    CHECK_SYNCHRONIZERS=$(SEARCH)/synchronizers.txt $(CHECK_FLOORPLAN) > $(SEARCH)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a layout with a turned dwell bank"; exit 1; \
	fi
	@grep -q "orientation" $(SEARCH)/check_floorplan_fault.log || { cat $(SEARCH)/check_floorplan_fault.log; exit 1; }
	@echo "check_floorplan failed the turned dwell bank, as it must"

# Top level
include flow/top/top.mk
include flow/top/eco.mk
include flow/grade.mk
include flow/base.mk
include flow/threshold.mk
include flow/threshold_checks.mk
include flow/ring.mk

# The top's synthesis key takes its sources here, once the patched copies' lists that TOP_RTL can name
# are defined, so that a change to a patched copy's RTL synthesizes that top again
$(TOP_BUILD)/synth.key: $(TOP_RTL)

# Layout pictures for the documents
KIT_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# $(call layout_image,LEFS,DEF,PNG,WIDTH)
define layout_image
	@mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(1)" IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_WIDTH=$(4) \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/layout_image.tcl > $(BUILD)/images/$(notdir $(3)).log 2>&1 \
	  || { tail -20 $(BUILD)/images/$(notdir $(3)).log; exit 1; }
endef

images: doc/images/sfs_search_placed.png doc/images/firenzo_sfs_placed.png doc/images/sfs_search_routed.png \
        doc/images/firenzo_sfs_routed.png doc/images/firenzo_sfs_eco_routed.png doc/images/firenzo_sfs_200_routed.png \
        doc/images/firenzo_sfs_base_routed.png

doc/images/sfs_search_placed.png: $(SEARCH)/5_place.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(foreach macro,$(SEARCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef),$(SEARCH)/5_place.def,$@,700)

doc/images/sfs_search_routed.png: export IMAGE_NETS := 1
doc/images/sfs_search_routed.png: $(SEARCH)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(foreach macro,$(SEARCH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef),$(SEARCH)/final.def,$@,700)

doc/images/firenzo_sfs_placed.png: $(TOP_BUILD)/placed.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(PARTITION_LEF),$(TOP_BUILD)/placed.def,$@,1600)

doc/images/firenzo_sfs_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_routed.png: $(TOP_BUILD)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(PARTITION_LEF),$(TOP_BUILD)/final.def,$@,1600)

# The handed-off top: the overrun ECO's routed database
doc/images/firenzo_sfs_eco_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_eco_routed.png: $(ECO_LAYOUT)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(PARTITION_LEF),$(ECO_LAYOUT)/final.def,$@,1600)

# Landing checks
# Every part runs, so that one failure does not hide the others, and each part's time is printed.
CI_PARTS := ci-model reset-x ci-flow ci-top ci-layout ci-early ci-bench

ci:
	@failed=""; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) -k --no-print-directory $$part; then result=passed; else result=FAILED; failed="$$failed $$part"; fi; \
	  echo "ci: $$part $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# Four-state reset check from each start of the divider, and once on a copy of the RTL whose hop
# schedule counters lose their reset, which it must fail
reset-x:
	@mkdir -p $(BUILD)/reset_x
	for seed in 1 2 3 4; do \
	  tools/reset_x.sh $(BUILD)/reset_x/seed$$seed $$seed > $(BUILD)/reset_x/seed$$seed.log 2>&1 \
	    || { tail -5 $(BUILD)/reset_x/seed$$seed.log; exit 1; }; \
	  tail -1 $(BUILD)/reset_x/seed$$seed.log; \
	done
	rm -rf $(BUILD)/reset_x/fault_rtl && mkdir -p $(BUILD)/reset_x/fault_rtl && cp rtl/* $(BUILD)/reset_x/fault_rtl/
	sed -i '/count\[c\] *<= 3.d0;/d' $(BUILD)/reset_x/fault_rtl/sfs_hop_sequencer.v
	@if tools/reset_x.sh $(BUILD)/reset_x/fault 1 $(BUILD)/reset_x/fault_rtl > $(BUILD)/reset_x/fault.log 2>&1; then \
	  echo "reset-x passed RTL with unreset schedule counters"; exit 1; fi
	@grep -q "unknown control output" $(BUILD)/reset_x/fault.log || { tail -5 $(BUILD)/reset_x/fault.log; exit 1; }
	@echo "reset-x failed the RTL with unreset schedule counters, as it must"

# Scan shift through the routed partition's four chains, then through all twenty chains of the routed
# top with its partitions. Each part must also fail on a broken input: the partition on a wrong chain
# length, the top on a netlist copy with three scan faults.
.PHONY: scan-shift-partition scan-shift-top

SHIFT         ?= $(BUILD)/scan_shift
SHIFT_BENCH   := tests/scan_shift/scan_shift_checker.sv
SHIFT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SHIFT_MODELS  := $(SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(foreach macro,$(SEARCH_MACROS) $(TOP_MEMORY),$(SHIFT_KIT)/sg13g2_sram/verilog/$(macro).v)
SHIFT_FANOUT  := $(shell awk '/^set_max_fanout/ {print $$2}' $(TOP_SDC))
SHIFT_NETLIST := python3 tests/scan_shift/scan_netlist.py --models $(SHIFT_MODELS) \
                 --synchronizers $(TOP_BUILD)/synchronizers.txt --fanout-limit $(SHIFT_FANOUT)
shift_top      = tools/scan_shift.sh $(1) top_scan_shift_tb $(SHIFT_BENCH) tests/scan_shift/top_scan_shift_tb.sv

scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(SEARCH)/final.odb
	@mkdir -p $(SHIFT)
	tools/scan_shift.sh $(SHIFT)/final scan_shift_tb $(SHIFT_BENCH) tests/scan_shift/scan_shift_tb.sv $(SEARCH)/final.v \
	  $$(tests/scan_shift/chain_lengths.sh $(SEARCH)/4_gplace.log) > $(SHIFT)/final.log 2>&1 \
	  || { grep "^chain\|scan_shift" $(SHIFT)/final.log; tail -3 $(SHIFT)/final.log; exit 1; }
	@grep "^chain\|^scan_shift" $(SHIFT)/final.log
	sed 's/chain 0 has \([0-9]*\) flops/chain 0 has 1\1 flops/' $(SEARCH)/4_gplace.log > $(SHIFT)/fault_lengths.log
	@if tools/scan_shift.sh $(SHIFT)/fault scan_shift_tb $(SHIFT_BENCH) tests/scan_shift/scan_shift_tb.sv $(SEARCH)/final.v \
	    $$(tests/scan_shift/chain_lengths.sh $(SHIFT)/fault_lengths.log) > $(SHIFT)/fault.log 2>&1; then \
	  echo "scan-shift passed a wrong chain length"; exit 1; fi
	@grep -q "^chain 0: .*FAIL" $(SHIFT)/fault.log || { tail -5 $(SHIFT)/fault.log; exit 1; }
	@echo "scan-shift failed a wrong chain length, as it must"

# The top's netlist and placement log are copied first, because the top may be rebuilt during the run
# SCAN_TOP names the top's layout folder and SCAN_TOP_LOG the log that gives its chains: the released
# top's stitching, or the ECO's traced chains
SCAN_TOP     ?= $(TOP_BUILD)
SCAN_TOP_LOG ?= $(TOP_BUILD)/place.log

scan-shift-top: $(SEARCH)/final.odb $(SCAN_TOP)/final.odb
	@mkdir -p $(SHIFT)
	cp -p $(SCAN_TOP)/final.v $(SHIFT)/top_final.v
	cp -p $(SCAN_TOP_LOG) $(SHIFT)/top_place.log
	@echo "scan-shift: top netlist of $$(date -r $(SHIFT)/top_final.v '+%F %T')"
	tests/scan_shift/chain_lengths.sh $(SEARCH)/4_gplace.log $(SHIFT)/top_place.log > $(SHIFT)/top_lengths
	@start=$$(date +%s); \
	$(call shift_top,$(SHIFT)/top) $(SHIFT)/top_final.v $(SEARCH)/final.v $$(cat $(SHIFT)/top_lengths) > $(SHIFT)/top.log 2>&1 \
	  || { grep "^chain\|scan_shift" $(SHIFT)/top.log; tail -3 $(SHIFT)/top.log; exit 1; }; \
	grep "^chain\|^scan_shift" $(SHIFT)/top.log; \
	echo "scan-shift: top shift in $$(( $$(date +%s) - start )) s"
	$(SHIFT_NETLIST) --netlist $(SHIFT)/top_final.v --netlist $(SEARCH)/final.v --lengths "$$(cat $(SHIFT)/top_lengths)" \
	  --report $(SHIFT)/scan_en_tree.rpt > $(SHIFT)/top_netlist.log 2>&1 || { cat $(SHIFT)/top_netlist.log; exit 1; }
	@cat $(SHIFT)/top_netlist.log
	python3 tests/scan_shift/fault_netlist.py --netlist $(SHIFT)/top_final.v --netlist $(SEARCH)/final.v \
	  --models $(SHIFT_MODELS) --synchronizers $(TOP_BUILD)/synchronizers.txt --output $(SHIFT)/fault_top.v
	@if $(call shift_top,$(SHIFT)/top_fault) $(SHIFT)/fault_top.v $(SEARCH)/final.v $$(cat $(SHIFT)/top_lengths) \
	    > $(SHIFT)/top_fault.log 2>&1; then echo "scan-shift passed a top whose chain 17 skips a flop"; exit 1; fi
	@grep -q "^chain 17: .*FAIL" $(SHIFT)/top_fault.log || { tail -5 $(SHIFT)/top_fault.log; exit 1; }
	@if $(SHIFT_NETLIST) --netlist $(SHIFT)/fault_top.v --netlist $(SEARCH)/final.v --lengths "$$(cat $(SHIFT)/top_lengths)" \
	    --report $(SHIFT)/fault_scan_en_tree.rpt > $(SHIFT)/top_fault_netlist.log 2>&1; then \
	  echo "the scan netlist check passed a top with three scan faults"; exit 1; fi
	@for message in "chain 17: .* flops in the netlist" "chain 18: ends on .*first stage" "net scan_en .*over the limit"; do \
	  grep -q "$$message" $(SHIFT)/top_fault_netlist.log || { cat $(SHIFT)/top_fault_netlist.log; exit 1; }; done
	@echo "scan-shift failed the top with a skipped flop, a chain ending on a synchronizer and no scan_en tree, as it must"

# The model's own tests, and the committed cases of both benches against a fresh generation
ci-model:
	python3 model/test_sfs_model.py
	python3 model/sfs_cases.py --check
	python3 tests/partition/generate.py --check

ci-flow: search-gplace search-equivalence search-place check-floorplan check-floorplan-fault

ci-top: search-views top-place check-top-floorplan check-top-floorplan-fault

# Both levels routed to GDS, the scan shift through every chain and the own checks with their bad inputs
ci-layout: search-final top-final scan-shift checks checks-fault

ci-early: search-early top-early

# The released benches, the overrun ECO's and release 1.6's patched benches and the checks of the 200 MHz
# grade and the base run side by side, then the rules inside the design, both ECOs' loop unit benches and
# the ring's unit bench (with its failures on release 1.5's and 1.4's RTL), and reset_ring on release
# 1.4's RTL, which must fail
ci-bench:
	$(MAKE) --no-print-directory -j 5 search-bench top-bench eco-bench ring-bench ci-grade ci-base
	$(MAKE) --no-print-directory bench-rules
	$(MAKE) --no-print-directory eco-loop-bench
	$(MAKE) --no-print-directory threshold-loop-bench
	$(MAKE) --no-print-directory ring-unit-bench
	$(MAKE) --no-print-directory ring-bench-released

# Both benches with the memory rules, the segment sum entry and the premises of the undecided mutants
# bound inside the design. Then copies of the RTL that must each fail with their own message: an idle
# dwell bank selected (every partition run), and for the premises (the partition's searches run) a
# product valid one element early, a gap in the replay, symbol_seen reset to 1, load_seen inverted while
# the clk_fast domain is in reset, and symbol_toggle reset to 1, and (the partition's late run) a search
# launch held until every announced dwell has its window
bench-rules:
	tools/bench_rules.sh sfs_search $(BUILD)/bench_rules/sfs_search
	tools/bench_rules.sh firenzo_sfs $(BUILD)/bench_rules/firenzo_sfs
	rm -rf $(BUILD)/bench_rules/fault_rtl && mkdir -p $(BUILD)/bench_rules/fault_rtl && cp rtl/* $(BUILD)/bench_rules/fault_rtl/
	sed -i 's/\.enable(writing || reading)/.enable((b == 1) || writing || reading)/' $(BUILD)/bench_rules/fault_rtl/sfs_dwell_buffer.v
	@if tools/bench_rules.sh sfs_search $(BUILD)/bench_rules/fault $(BUILD)/bench_rules/fault_rtl > $(BUILD)/bench_rules/fault.log 2>&1; then \
	  echo "bench-rules passed a dwell bank selected while idle"; exit 1; fi
	@grep -q "read of word .* outside a search or SFFI replay" $(BUILD)/bench_rules/fault.log || { tail -5 $(BUILD)/bench_rules/fault.log; exit 1; }
	@echo "bench-rules failed a dwell bank selected while idle, as it must"
	rm -rf $(BUILD)/bench_rules/premise_rtl && for copy in fill replay symbol load toggle; do mkdir -p $(BUILD)/bench_rules/premise_rtl/$$copy && cp rtl/* $(BUILD)/bench_rules/premise_rtl/$$copy/; done
	sed -i 's/product_valid <= take && !in_first;/product_valid <= take;/' $(BUILD)/bench_rules/premise_rtl/fill/sfs_diff_product.v
	sed -i "s/tag_high <= (word != LAST_WORD);/tag_high <= (word != LAST_WORD) \&\& (word != 12'd100);/" $(BUILD)/bench_rules/premise_rtl/replay/sfs_replay.v
	sed -i "s/symbol_seen <= 1'b0;/symbol_seen <= 1'b1;/; s/symbol_seen <= symbol_toggle;/if (rst_fast_n) symbol_seen <= symbol_toggle;/" \
	  $(BUILD)/bench_rules/premise_rtl/symbol/sfs_search_ctl.v
	sed -i 's/load_seen <= load_toggle;/load_seen <= load_toggle ^ !rst_fast_n;/' $(BUILD)/bench_rules/premise_rtl/load/sfs_search_ctl.v
	sed -i "s/symbol_toggle <= 1'b0;/symbol_toggle <= 1'b1;/" $(BUILD)/bench_rules/premise_rtl/toggle/sfs_search_ctl.v
	@for copy in fill replay symbol load toggle; do \
	  if diff -q rtl $(BUILD)/bench_rules/premise_rtl/$$copy > /dev/null; then echo "bench-rules: the $$copy copy of the RTL is unchanged"; exit 1; fi; \
	  if tools/bench_rules.sh sfs_search $(BUILD)/bench_rules/premise_$$copy $(BUILD)/bench_rules/premise_rtl/$$copy searches \
	    > $(BUILD)/bench_rules/premise_$$copy.log 2>&1; then \
	    echo "bench-rules passed the $$copy copy of the RTL"; exit 1; fi; \
	done
	@grep -q "fill read by a product before a first product has written it since reset" $(BUILD)/bench_rules/premise_fill.log \
	  || { tail -5 $(BUILD)/bench_rules/premise_fill.log; exit 1; }
	@echo "bench-rules failed a product valid one element early on its fill premise, as it must"
	@grep -q "replay stream stalls after element [0-9]* of" $(BUILD)/bench_rules/premise_replay.log \
	  || { tail -5 $(BUILD)/bench_rules/premise_replay.log; exit 1; }
	@echo "bench-rules failed a replay stream with a one-cycle gap on its replay premise, as it must"
	@grep -q "symbol_seen 1, symbol_toggle 0 when the clk_fast domain leaves reset" $(BUILD)/bench_rules/premise_symbol.log \
	  || { tail -5 $(BUILD)/bench_rules/premise_symbol.log; exit 1; }
	@grep -q "symbol_seen 1 where a copy without reset holds 0" $(BUILD)/bench_rules/premise_symbol.log \
	  || { tail -5 $(BUILD)/bench_rules/premise_symbol.log; exit 1; }
	@echo "bench-rules failed symbol_seen reset to 1 on its seen premise, as it must"
	@grep -q "load_seen 1, load_toggle 0 when the clk_fast domain leaves reset" $(BUILD)/bench_rules/premise_load.log \
	  || { tail -5 $(BUILD)/bench_rules/premise_load.log; exit 1; }
	@echo "bench-rules failed load_seen copying the inverse toggle on its seen premise, as it must"
	@grep -q "symbol_seen 0 where a copy without reset holds 1, at a clk_quarter edge out of reset" \
	  $(BUILD)/bench_rules/premise_toggle.log || { tail -5 $(BUILD)/bench_rules/premise_toggle.log; exit 1; }
	@echo "bench-rules failed symbol_toggle reset to 1 on its seen premise, as it must"
	rm -rf $(BUILD)/bench_rules/premise_rtl/pick && mkdir -p $(BUILD)/bench_rules/premise_rtl/pick && cp rtl/* $(BUILD)/bench_rules/premise_rtl/pick/
	sed -i "s/if (eligible != 2'b00) begin/if (eligible != 2'b00 \&\& (announced \& ~windowed) == 2'b00) begin/" \
	  $(BUILD)/bench_rules/premise_rtl/pick/sfs_search_ctl.v
	@if diff -q rtl $(BUILD)/bench_rules/premise_rtl/pick > /dev/null; then echo "bench-rules: the pick copy of the RTL is unchanged"; exit 1; fi
	@if tools/bench_rules.sh sfs_search $(BUILD)/bench_rules/premise_pick $(BUILD)/bench_rules/premise_rtl/pick late \
	    > $(BUILD)/bench_rules/premise_pick.log 2>&1; then echo "bench-rules passed the pick copy of the RTL"; exit 1; fi
	@grep -q "search launched with both banks full and windowed, so pick chooses between them" \
	  $(BUILD)/bench_rules/premise_pick/late.log || { tail -5 $(BUILD)/bench_rules/premise_pick.log; exit 1; }
	@echo "bench-rules failed a launch held until every announced dwell has its window on its pick premise, as it must"

search-bench:
	signoff run signoff/sfs_search.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sfs_search.bench

top-bench:
	signoff run signoff/firenzo_sfs.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/firenzo_sfs.bench

search-clean:
	rm -rf $(SEARCH)

FORCE:

include scripts/checks.mk
include flow/handoff.mk

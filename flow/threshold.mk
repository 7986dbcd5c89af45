# Threshold ECO (Specification, Threshold ECO): a metal-only change on the base's routed top that turns
# hits off while lock_threshold is not positive. The RTL, model, bench and case changes are patches in
# eco/threshold, applied after the overrun ECO's patches to a copy of their own.

THRESHOLD_BUILD   := $(BUILD)/threshold
THRESHOLD_SRC     := $(THRESHOLD_BUILD)/src
THRESHOLD_PATCHES := $(wildcard $(addprefix eco/threshold/,rtl.patch model.patch tb.patch tests.patch))
THRESHOLD_RTL      = $(THRESHOLD_SRC)/rtl/sfs_pkg.sv $(filter-out $(THRESHOLD_SRC)/rtl/sfs_pkg.sv,$(wildcard $(THRESHOLD_SRC)/rtl/*.v))

.PHONY: threshold-src threshold-bench threshold-loop-bench

threshold-src: $(THRESHOLD_SRC)/stamp

$(THRESHOLD_BUILD)/src.key: $(ECO_PATCHES) $(THRESHOLD_PATCHES) $(SEARCH_RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) \
                            designs/firenzo_sfs.json tests/cases/README.rst FORCE
	@mkdir -p $(THRESHOLD_BUILD)
	$(call content_key,$^)

$(THRESHOLD_SRC)/stamp: $(THRESHOLD_BUILD)/src.key
	$(call patched_sources,$(THRESHOLD_SRC),$(ECO_PATCHES) $(THRESHOLD_PATCHES))

# Function checks of the patched design through the ECO's own configuration
threshold-bench: $(THRESHOLD_SRC)/stamp
	signoff run signoff/firenzo_sfs_threshold.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/firenzo_sfs_threshold.bench

# The loop's unit bench on the patched RTL, then on the base's RTL, on which the worked case must fail
threshold-loop-bench: $(THRESHOLD_SRC)/stamp $(ECO_SRC)/stamp
	tools/loop_bench.sh $(THRESHOLD_SRC)/rtl $(THRESHOLD_SRC)/tb/sfs_loop_tb.sv $(THRESHOLD_BUILD)/loop_bench/patched
	@tools/loop_bench.sh $(ECO_SRC)/rtl $(THRESHOLD_SRC)/tb/sfs_loop_tb.sv $(THRESHOLD_BUILD)/loop_bench/base; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "threshold-loop-bench: no failure on the base's RTL (status $$status)"; exit 1; fi; \
	  if ! grep -q "^ERROR worked case, dwell 1: " $(THRESHOLD_BUILD)/loop_bench/base/sfs_loop_tb.log; then \
	    echo "threshold-loop-bench: the base's RTL fails, but not on the worked case"; exit 1; fi; \
	  echo "threshold-loop-bench: the base's RTL fails the worked case, as it must: \
	  $$(grep -m1 '^ERROR worked case' $(THRESHOLD_BUILD)/loop_bench/base/sfs_loop_tb.log)"

# The ECO stage on the base's routed top, with the base's variables: the cell plan's connections, the
# changed nets routed alone and spliced into the base's DEF, then the base's final step and GDS
THRESHOLD_LAYOUT := $(THRESHOLD_BUILD)/layout
THRESHOLD_DIR    := flow/threshold
THRESHOLD_ENV     = $(TOP_LATE_ENV) RESULTS=$(THRESHOLD_LAYOUT) BUILD_DIR=$(THRESHOLD_LAYOUT)/reports
THRESHOLD_FROZEN := signoff/firenzo_sfs_threshold.frozen.toml

.PHONY: threshold-layout threshold-layout-files threshold-layouts

# Everything that the ECO's sign-off reads
threshold-layouts: threshold-layout threshold-synth

threshold-layout: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	SIGNOFF_MODE=func $(MAKE) --no-print-directory $(BASE_TOP_VARS) threshold-layout-files

threshold-layout-files: $(THRESHOLD_LAYOUT)/final.odb $(THRESHOLD_LAYOUT)/final.gds $(THRESHOLD_LAYOUT)/frozen.checked

# The stage reads the base's variables, which only the entry targets above give
$(THRESHOLD_LAYOUT)/connect.key: $(TOP_BUILD)/final.odb $(THRESHOLD_DIR)/cell_plan.txt $(THRESHOLD_DIR)/eco_connect.tcl \
                                 $(TOP_SETTINGS) FORCE
	@if [ "$(TOP_BUILD)" != "$(BASE_TOP)" ]; then \
	  echo "threshold: the ECO stage runs on the base's top; make threshold-layout or threshold-images"; exit 1; fi
	@mkdir -p $(THRESHOLD_LAYOUT)/reports
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/eco_connect.odb: $(THRESHOLD_LAYOUT)/connect.key
	$(THRESHOLD_ENV) INPUT_DB=$(TOP_BUILD)/final.odb CELL_PLAN=$(THRESHOLD_DIR)/cell_plan.txt \
	  $(call layout_stage,$(THRESHOLD_DIR)/eco_connect.tcl,$(THRESHOLD_LAYOUT)/eco_connect.log)

# The probe's log holds the router's error for each shut-in pin, so only its exit status is judged
THRESHOLD_ROUTE_ENV = $(THRESHOLD_ENV) INPUT_DEF=$(THRESHOLD_LAYOUT)/eco_connect.def \
                      CHANGED_NETS=$(THRESHOLD_LAYOUT)/changed_nets.txt BLOCKED_PINS=$(THRESHOLD_LAYOUT)/blocked_pins.txt

$(THRESHOLD_LAYOUT)/route.key: $(THRESHOLD_LAYOUT)/eco_connect.odb $(TOP_BUILD)/final.def $(THRESHOLD_DIR)/eco_route.tcl \
                               $(THRESHOLD_DIR)/splice_nets.py FORCE
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/eco_route.def: $(THRESHOLD_LAYOUT)/route.key
	rm -f $(THRESHOLD_LAYOUT)/blocked_pins.txt
	$(THRESHOLD_ROUTE_ENV) ECO_PROBE=1 $(OPENROAD_EXE) -threads $(NUM_CORES) -exit $(THRESHOLD_DIR)/eco_route.tcl \
	  > $(THRESHOLD_LAYOUT)/eco_probe.log 2>&1 || { tail -20 $(THRESHOLD_LAYOUT)/eco_probe.log; exit 1; }
	@grep "shut in" $(THRESHOLD_LAYOUT)/eco_probe.log
	$(THRESHOLD_ROUTE_ENV) ECO_PROBE=0 $(call layout_stage,$(THRESHOLD_DIR)/eco_route.tcl,$(THRESHOLD_LAYOUT)/eco_route.log)
	python3 $(THRESHOLD_DIR)/splice_nets.py --base $(TOP_BUILD)/final.def --routed $(THRESHOLD_LAYOUT)/eco_route_scratch.def \
	  --changed $(THRESHOLD_LAYOUT)/changed_nets.txt --released $(THRESHOLD_LAYOUT)/released_nets.txt \
	  --out $@ --moved $(THRESHOLD_LAYOUT)/moved_nets.txt

$(THRESHOLD_LAYOUT)/load.key: $(THRESHOLD_LAYOUT)/eco_route.def $(THRESHOLD_LAYOUT)/dont_touch.txt $(THRESHOLD_DIR)/eco_load.tcl \
                              tools/layout_hooks.tcl flow/common/checks.tcl FORCE
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/eco_route.odb: $(THRESHOLD_LAYOUT)/load.key
	$(THRESHOLD_ENV) INPUT_DEF=$(THRESHOLD_LAYOUT)/eco_route.def CHANGED_NETS=$(THRESHOLD_LAYOUT)/changed_nets.txt \
	  DONT_TOUCH=$(THRESHOLD_LAYOUT)/dont_touch.txt \
	  $(call layout_stage,$(THRESHOLD_DIR)/eco_load.tcl,$(THRESHOLD_LAYOUT)/eco_load.log)

# The ECO's sign-off reads the committed copy of the frozen table that the routing step's nets give
# (make fails while the copy differs)
$(THRESHOLD_LAYOUT)/frozen.toml: $(THRESHOLD_LAYOUT)/eco_route.def $(THRESHOLD_DIR)/frozen_table.py
	python3 $(THRESHOLD_DIR)/frozen_table.py --start $(TOP_BUILD)/final.def --changed $(THRESHOLD_LAYOUT)/changed_nets.txt \
	  --moved $(THRESHOLD_LAYOUT)/moved_nets.txt --out $@

$(THRESHOLD_LAYOUT)/frozen.checked: $(THRESHOLD_LAYOUT)/frozen.toml $(THRESHOLD_FROZEN)
	@cmp -s $(THRESHOLD_LAYOUT)/frozen.toml $(THRESHOLD_FROZEN) || { \
	  echo "threshold: $(THRESHOLD_FROZEN) differs from the ECO stage's $(THRESHOLD_LAYOUT)/frozen.toml"; exit 1; }
	touch $@

$(THRESHOLD_LAYOUT)/final.key: $(THRESHOLD_LAYOUT)/eco_route.odb $(TOP_LATE) $(TOP_DIR)/final.tcl FORCE
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/final.odb: $(THRESHOLD_LAYOUT)/final.key
	$(THRESHOLD_ENV) INPUT_DB=$(THRESHOLD_LAYOUT)/eco_route.odb \
	  $(call layout_stage,$(TOP_DIR)/final.tcl,$(THRESHOLD_LAYOUT)/final.log)

$(THRESHOLD_LAYOUT)/final.def $(THRESHOLD_LAYOUT)/final.v: $(THRESHOLD_LAYOUT)/final.odb ;

$(THRESHOLD_LAYOUT)/gds.key: $(THRESHOLD_LAYOUT)/final.odb $(SEARCH)/final.gds flow/common/merge_gds.py $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/final.gds: $(THRESHOLD_LAYOUT)/gds.key
	klayout -zz -r flow/common/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd input=$(THRESHOLD_LAYOUT)/final.def -rd top=firenzo_sfs $(GDS_FLAGS) \
	  -rd out=$@.tmp > $(THRESHOLD_LAYOUT)/gds.log 2>&1 || { cat $(THRESHOLD_LAYOUT)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@cat $(THRESHOLD_LAYOUT)/gds.log

# Synthesis of the patched RTL with the released top's script and constraints, for equivalence only
.PHONY: threshold-synth
threshold-synth: $(THRESHOLD_BUILD)/synth/synth.v

$(THRESHOLD_BUILD)/synth/synth.v: $(THRESHOLD_SRC)/stamp $(TOP_SDC) tools/synth_firenzo_sfs.tcl $(PLATFORM_STAMP)
	@mkdir -p $(THRESHOLD_BUILD)/synth/reports
	$(call synthesize,firenzo_sfs,$(THRESHOLD_RTL),$(TOP_SDC),$(THRESHOLD_BUILD)/synth,$(TOP_MEMORY) $(SEARCH_MACROS),tools/synth_firenzo_sfs.tcl)

# Pictures of the ECO's routed top, whole and around its spares, with only the changed nets drawn
.PHONY: threshold-images
threshold-images: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) doc/images/firenzo_sfs_threshold_routed.png \
	  doc/images/firenzo_sfs_threshold_spares.png

THRESHOLD_IMAGE_DEF := $(THRESHOLD_LAYOUT)/image/changed_nets.def

$(THRESHOLD_IMAGE_DEF): $(THRESHOLD_LAYOUT)/final.odb $(THRESHOLD_DIR)/image_def.py
	@mkdir -p $(@D)
	python3 $(THRESHOLD_DIR)/image_def.py --def $(THRESHOLD_LAYOUT)/final.def --nets $(THRESHOLD_LAYOUT)/changed_nets.txt --out $@

doc/images/firenzo_sfs_threshold_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_threshold_routed.png: $(THRESHOLD_IMAGE_DEF) scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(BUILD)/sfs_search_base/views/sfs_search.lef,$(THRESHOLD_IMAGE_DEF),$@,1600)

doc/images/firenzo_sfs_threshold_spares.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_threshold_spares.png: export IMAGE_AREA := 3050 40 3700 260
doc/images/firenzo_sfs_threshold_spares.png: $(THRESHOLD_IMAGE_DEF) scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(BUILD)/sfs_search_base/views/sfs_search.lef,$(THRESHOLD_IMAGE_DEF),$@,1600)

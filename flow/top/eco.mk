# Overrun ECO on the released top: patched sources, their bench and synthesis, and the changed endpoints

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL      = $(ECO_SRC)/rtl/sfs_pkg.sv $(filter-out $(ECO_SRC)/rtl/sfs_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.v))

.PHONY: eco-src eco-bench eco-synth eco-endpoints

# The frozen RTL, bench, model and cases stay as released; the ECO's copies live under build/eco/src
eco-src: $(ECO_SRC)/stamp

$(ECO_BUILD)/src.key: $(ECO_PATCHES) $(SEARCH_RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) designs/firenzo_sfs.json \
                      tests/cases/README.rst FORCE
	@mkdir -p $(ECO_BUILD)
	$(call content_key,$^)

# $(call patched_sources,FOLDER,PATCHES): the frozen sources in FOLDER with PATCHES applied in order, the
# model's tests, the cases that the patched model writes, and the design file pointed at that folder
define patched_sources
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model designs $(1)/
	mkdir -p $(1)/tests/cases && cp tests/cases/README.rst $(1)/tests/cases/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	python3 $(1)/model/test_sfs_model.py
	python3 $(1)/model/sfs_cases.py --out $(1)/tests/cases --jobs $(NUM_CORES)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [sys.argv[2] + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [arguments + " +cases=" + sys.argv[2] + "tests/cases/" for arguments in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=1)' $(1)/designs/firenzo_sfs.json $(1)/
	touch $(1)/stamp
endef

$(ECO_SRC)/stamp: $(ECO_BUILD)/src.key
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

# Function checks of the patched design through the ECO's own configuration
eco-bench: $(ECO_SRC)/stamp
	signoff run signoff/firenzo_sfs_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/firenzo_sfs_eco.bench

# The loop's unit bench on the patched RTL, then on a copy with the event order within a queue entry
# reversed, on which it must fail its order checks, on a copy whose beam queues wrap at four places,
# on which the eight-beam case must return wrong beams, and on a copy whose event queue is written as if
# it wrapped at 16 entries, on which the 32-entry case must return wrong records
ECO_LOOP := $(ECO_BUILD)/loop_bench
REVERSED := $(ECO_LOOP)/reversed_rtl
WRAPPED  := $(ECO_LOOP)/wrapped_rtl
SHALLOW  := $(ECO_LOOP)/shallow_rtl

.PHONY: eco-loop-bench

eco-loop-bench: $(ECO_SRC)/stamp
	tools/loop_bench.sh $(ECO_SRC)/rtl $(ECO_SRC)/tb/sfs_loop_tb.sv $(ECO_LOOP)/patched
	rm -rf $(REVERSED) && mkdir -p $(REVERSED) && cp $(ECO_SRC)/rtl/*.v $(REVERSED)/
	sed -i 's/for (bit_index = 11; bit_index >= 0; bit_index = bit_index - 1)/for (bit_index = 0; bit_index <= 11; bit_index = bit_index + 1)/' \
	  $(REVERSED)/sfs_loop.v
	@if cmp -s $(ECO_SRC)/rtl/sfs_loop.v $(REVERSED)/sfs_loop.v; then \
	  echo "eco-loop-bench: the token loop of sfs_loop.v was not found, so its order could not be reversed"; exit 1; fi
	@tools/loop_bench.sh $(REVERSED) $(ECO_SRC)/tb/sfs_loop_tb.sv $(ECO_LOOP)/reversed; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-loop-bench: no order failure on the reversed copy (status $$status)"; exit 1; fi; \
	  echo "eco-loop-bench: the reversed copy fails, as it must"
	rm -rf $(WRAPPED) && mkdir -p $(WRAPPED) && cp $(ECO_SRC)/rtl/*.v $(WRAPPED)/
	sed -i 's/cancelled_beam\[cancel_write\] <=/cancelled_beam[cancel_write[1:0]] <=/' $(WRAPPED)/sfs_loop_carrier.v
	@if cmp -s $(ECO_SRC)/rtl/sfs_loop_carrier.v $(WRAPPED)/sfs_loop_carrier.v; then \
	  echo "eco-loop-bench: the beam queue write of sfs_loop_carrier.v was not found, so it could not be made to wrap"; exit 1; fi
	@tools/loop_bench.sh $(WRAPPED) $(ECO_SRC)/tb/sfs_loop_tb.sv $(ECO_LOOP)/wrapped; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-loop-bench: no failure on the wrapped copy (status $$status)"; exit 1; fi; \
	  if ! grep -q "^ERROR eight beams: record " $(ECO_LOOP)/wrapped/sfs_loop_tb.log; then \
	    echo "eco-loop-bench: the wrapped copy fails, but not on the eight-beam case's records"; exit 1; fi; \
	  echo "eco-loop-bench: the copy whose beam queues wrap at four places fails the eight-beam case, as it must"
	rm -rf $(SHALLOW) && mkdir -p $(SHALLOW) && cp $(ECO_SRC)/rtl/*.v $(SHALLOW)/
	sed -i 's/queue\[queue_tail\] <= arriving;/queue[queue_tail[3:0]] <= arriving;/' $(SHALLOW)/sfs_loop.v
	@if cmp -s $(ECO_SRC)/rtl/sfs_loop.v $(SHALLOW)/sfs_loop.v; then \
	  echo "eco-loop-bench: the event queue write of sfs_loop.v was not found, so it could not be made to wrap"; exit 1; fi
	@tools/loop_bench.sh $(SHALLOW) $(ECO_SRC)/tb/sfs_loop_tb.sv $(ECO_LOOP)/shallow; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco-loop-bench: no failure on the shallow copy (status $$status)"; exit 1; fi; \
	  if ! grep -q "^ERROR full event queue: " $(ECO_LOOP)/shallow/sfs_loop_tb.log; then \
	    echo "eco-loop-bench: the shallow copy fails, but not on the 32-entry case"; exit 1; fi; \
	  echo "eco-loop-bench: the copy whose event queue wraps at 16 entries fails the 32-entry case, as it must"

# Synthesis of the patched RTL with the released top's script and constraints
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/stamp $(TOP_SDC) tools/synth_firenzo_sfs.tcl $(PLATFORM_STAMP)
	@mkdir -p $(ECO_BUILD)/synth/reports
	$(call synthesize,firenzo_sfs,$(ECO_RTL),$(TOP_SDC),$(ECO_BUILD)/synth,$(TOP_MEMORY) $(SEARCH_MACROS),tools/synth_firenzo_sfs.tcl)

# Changed endpoints and the cells that bring their new cones into the released database
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,$(TOP_MEMORY) $(SEARCH_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
              $(PARTITION_LIBS)

eco-endpoints: $(ECO_BUILD)/edits.tcl

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/synth/synth.v $(TOP_BUILD)/final.v scripts/eco_cones.py eco/cones_whole.txt
	python3 scripts/eco_cones.py --released $(TOP_BUILD)/final.v --patched $(ECO_BUILD)/synth/synth.v \
	  --liberty $(ECO_LIBERTY) --whole eco/cones_whole.txt --tcl $@ --summary $(ECO_BUILD)/cones.json

# The ECO stage on the released routed database, then the released final step and GDS on its result
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_ENV      = $(TOP_LATE_ENV) RESULTS=$(ECO_LAYOUT) BUILD_DIR=$(ECO_LAYOUT)/reports

.PHONY: eco-route eco-repair eco-final eco-gds

eco-route: $(ECO_LAYOUT)/eco_route.odb
eco-repair: $(ECO_LAYOUT)/eco_repair.odb
eco-final: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/frozen.checked

# The ECO's sign-off reads the committed copy of the frozen table that the ECO stage writes
$(ECO_LAYOUT)/frozen.checked: $(ECO_LAYOUT)/eco_repair.odb signoff/firenzo_sfs_eco.frozen.toml
	@cmp -s $(ECO_LAYOUT)/frozen.toml signoff/firenzo_sfs_eco.frozen.toml || { \
	  echo "eco: signoff/firenzo_sfs_eco.frozen.toml differs from the ECO stage's $(ECO_LAYOUT)/frozen.toml"; exit 1; }
	touch $@

$(ECO_LAYOUT)/first.key: $(TOP_BUILD)/final.odb $(ECO_BUILD)/edits.tcl $(TOP_LATE) $(TOP_DIR)/eco.tcl $(TOP_DIR)/eco_rounds.tcl \
                         flow/common/scan.tcl FORCE
	@mkdir -p $(ECO_LAYOUT)/reports
	$(call content_key,$^)

$(ECO_LAYOUT)/eco_first_route.odb: $(ECO_LAYOUT)/first.key
	$(ECO_ENV) INPUT_DB=$(TOP_BUILD)/final.odb INPUT_DEF=$(TOP_BUILD)/final.def ECO_EDITS=$(ECO_BUILD)/edits.tcl \
	  $(call layout_stage,$(TOP_DIR)/eco.tcl,$(ECO_LAYOUT)/eco.log)

# Rounds of antenna repair and rerouting at the router's markers, fill, checks and the frozen table
$(ECO_LAYOUT)/route.key: $(ECO_LAYOUT)/eco_first_route.odb $(TOP_LATE) $(TOP_DIR)/eco_clean.tcl $(TOP_DIR)/eco_rounds.tcl FORCE
	$(call content_key,$^)

$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/route.key
	$(ECO_ENV) INPUT_DB=$(ECO_LAYOUT)/eco_first_route.odb INPUT_DEF=$(TOP_BUILD)/final.def \
	  ECO_STATE=$(ECO_LAYOUT)/eco_state.tcl \
	  $(call layout_stage,$(TOP_DIR)/eco_clean.tcl,$(ECO_LAYOUT)/eco_clean.log)

# Second round on extracted wires: buffers and sizes for the ECO's nets, rerouted incrementally
$(ECO_LAYOUT)/repair.key: $(ECO_LAYOUT)/eco_route.odb $(TOP_LATE) $(TOP_DIR)/eco_repair.tcl $(TOP_DIR)/eco_rounds.tcl FORCE
	$(call content_key,$^)

$(ECO_LAYOUT)/eco_repair.odb: $(ECO_LAYOUT)/repair.key
	$(ECO_ENV) INPUT_DB=$(ECO_LAYOUT)/eco_route.odb \
	  $(call layout_stage,$(TOP_DIR)/eco_repair.tcl,$(ECO_LAYOUT)/eco_repair.log)

$(ECO_LAYOUT)/final.key: $(ECO_LAYOUT)/eco_repair.odb $(TOP_LATE) $(TOP_DIR)/final.tcl FORCE
	$(call content_key,$^)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.key
	$(ECO_ENV) INPUT_DB=$(ECO_LAYOUT)/eco_repair.odb \
	  $(call layout_stage,$(TOP_DIR)/final.tcl,$(ECO_LAYOUT)/final.log)

$(ECO_LAYOUT)/%.def $(ECO_LAYOUT)/%.v: $(ECO_LAYOUT)/%.odb ;

$(ECO_LAYOUT)/gds.key: $(ECO_LAYOUT)/final.odb $(SEARCH)/final.gds flow/common/merge_gds.py $(PLATFORM_STAMP) FORCE
	$(call content_key,$^)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.key
	klayout -zz -r flow/common/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd input=$(ECO_LAYOUT)/final.def -rd top=firenzo_sfs \
	  -rd out=$@.tmp > $(ECO_LAYOUT)/gds.log 2>&1 || { cat $(ECO_LAYOUT)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# The ECO top's scan chains as traced in its routed database, in the stitcher's words
$(ECO_LAYOUT)/chains.log: $(ECO_LAYOUT)/final.odb $(TOP_DIR)/eco_chains.tcl $(TOP_SETTINGS)
	INPUT_DB=$(ECO_LAYOUT)/final.odb $(call layout_stage,$(TOP_DIR)/eco_chains.tcl,$@.tmp)
	mv $@.tmp $@

# The released top's checks on the ECO layout: scan shift through every chain, then flat timing in both
# modes at both corners, clock trees and the crossing arrival report
ECO_CHECKS     := $(ECO_BUILD)/checks
ECO_CHECK_VARS  = CHECK_TOP=$(ECO_LAYOUT) CHECKS=$(ECO_CHECKS)

.PHONY: eco-scan-shift eco-checks

eco-scan-shift: eco-final $(ECO_LAYOUT)/chains.log
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP=$(ECO_LAYOUT) SCAN_TOP_LOG=$(ECO_LAYOUT)/chains.log \
	  SHIFT=$(ECO_BUILD)/scan_shift

eco-checks: eco-final
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks

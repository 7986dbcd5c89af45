# Ring settings copy (Specification, Ring settings copy). Release 1.5 clears the clk_quarter copy of the
# ring settings through a synchronizer of ring_rst_n, and every copy follows a load toggle (eco/ring).
# Release 1.6 leaves the ring side's register as loaded at ring_rst_n, and the copy takes zeros of its
# own (eco/ring_reset). The patches apply after the overrun and threshold ECOs' patches, and the top is
# laid out afresh from release 1.6 with the base's settings, outline and pins, on the base's partition.

RING_BUILD   := $(BUILD)/ring
RING_SRC     := $(RING_BUILD)/src
RING_PATCHES := $(wildcard $(addprefix eco/ring/,rtl.patch model.patch tb.patch tests.patch)) \
                $(wildcard $(addprefix eco/ring_reset/,rtl.patch tb.patch))
RING_RTL      = $(RING_SRC)/rtl/sfs_pkg.sv $(filter-out $(RING_SRC)/rtl/sfs_pkg.sv,$(wildcard $(RING_SRC)/rtl/*.v))
RING_TOP     := $(BUILD)/firenzo_sfs_ring
RING_CHECKS  := $(RING_BUILD)/checks

.PHONY: ring-src ring-bench ring-bench-released ring-unit-bench ring-layouts ring-checks ring-scan-shift ring-reset-x ring-handoff \
        ring-lef-fault ring-images

ring-src: $(RING_SRC)/stamp

$(RING_BUILD)/src.key: $(ECO_PATCHES) $(THRESHOLD_PATCHES) $(RING_PATCHES) $(SEARCH_RTL) $(wildcard tb/*.sv) \
                       $(wildcard model/*.py) designs/firenzo_sfs.json tests/cases/README.rst FORCE
	@mkdir -p $(RING_BUILD)
	$(call content_key,$^)

$(RING_SRC)/stamp: $(RING_BUILD)/src.key
	$(call patched_sources,$(RING_SRC),$(ECO_PATCHES) $(THRESHOLD_PATCHES) $(RING_PATCHES))

# Function checks of the patched design through the level's own configuration
ring-bench: $(RING_SRC)/stamp
	signoff run signoff/firenzo_sfs_ring.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/firenzo_sfs_ring.bench

# The top bench's reset_ring run with its new cases on release 1.4's RTL, which must fail the update
# under a held ring_rst_n after one load (dwell 33) and the window read just after a release (dwell 34)
RING_RELEASED_BENCH := $(abspath $(RING_BUILD))/bench_released

ring-bench-released: $(RING_SRC)/stamp $(THRESHOLD_SRC)/stamp
	@rm -rf $(RING_RELEASED_BENCH)
	@cd $(RING_SRC) && $(CURDIR)/tools/bench_rules.sh firenzo_sfs $(RING_RELEASED_BENCH) $(abspath $(THRESHOLD_SRC))/rtl \
	  reset_ring > $(RING_RELEASED_BENCH).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "ring-bench-released: no failure on release 1.4's RTL (status $$status)"; exit 1; fi
	@for dwell in 33 34; do \
	  grep -q "^ERROR cycle [0-9]*: dwell $$dwell: " $(RING_RELEASED_BENCH)/reset_ring.log \
	    || { echo "ring-bench-released: release 1.4's RTL does not fail dwell $$dwell"; exit 1; }; \
	done
	@echo "ring-bench-released: release 1.4's RTL fails the held ring_rst_n and the window read, as it must:"
	@grep "^ERROR cycle [0-9]*: dwell 3[34]: " $(RING_RELEASED_BENCH)/reset_ring.log

# Release 1.5's RTL, for the unit bench's case that it must fail
RING_1_5_RTL     := $(RING_BUILD)/release_1_5
RING_1_5_PATCHES := eco/rtl.patch eco/threshold/rtl.patch eco/ring/rtl.patch

$(RING_BUILD)/release_1_5.key: $(RING_1_5_PATCHES) $(wildcard rtl/*) FORCE
	$(call content_key,$^)

$(RING_1_5_RTL)/stamp: $(RING_BUILD)/release_1_5.key
	rm -rf $(RING_1_5_RTL) && mkdir -p $(RING_1_5_RTL) && cp -r rtl $(RING_1_5_RTL)/
	for patch in $(RING_1_5_PATCHES); do patch -s -p1 -d $(RING_1_5_RTL) < $$patch || exit 1; done
	touch $@

# The ring's unit bench across its clock crossing on the patched RTL. Release 1.5's RTL must fail a
# ring_rst_n that falls while a load's copy is on its way, and release 1.4's a load at rst_n's release
# and a held ring_rst_n.
RING_UNIT := $(RING_BUILD)/unit_bench

ring-unit-bench: $(RING_SRC)/stamp $(THRESHOLD_SRC)/stamp $(RING_1_5_RTL)/stamp
	tools/ring_bench.sh $(RING_SRC)/rtl $(RING_SRC)/tb/sfs_ring_tb.sv $(RING_UNIT)/patched
	@tools/ring_bench.sh $(RING_1_5_RTL)/rtl $(RING_SRC)/tb/sfs_ring_tb.sv $(RING_UNIT)/release_1_5; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "ring-unit-bench: no failure on release 1.5's RTL (status $$status)"; exit 1; fi; \
	  grep -q "^ERROR case E, delay split 3/21 ns, load phase [0-9.]* ns, ring_rst_n [0-9]* ns after the load edge: .*(mixed copy)" \
	    $(RING_UNIT)/release_1_5/sfs_ring_tb.log \
	    || { echo "ring-unit-bench: release 1.5's RTL does not fail case E with a mixed copy"; exit 1; }; \
	  echo "ring-unit-bench: release 1.5's RTL fails case E, as it must:"; \
	  grep -m1 "^ERROR case E, " $(RING_UNIT)/release_1_5/sfs_ring_tb.log
	@tools/ring_bench.sh $(THRESHOLD_SRC)/rtl $(RING_SRC)/tb/sfs_ring_tb.sv $(RING_UNIT)/released released; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "ring-unit-bench: no failure on release 1.4's RTL (status $$status)"; exit 1; fi; \
	  for part in A C; do \
	    grep -q "^ERROR case $$part, " $(RING_UNIT)/released/sfs_ring_tb.log \
	      || { echo "ring-unit-bench: release 1.4's RTL does not fail case $$part"; exit 1; }; \
	  done; \
	  echo "ring-unit-bench: release 1.4's RTL fails cases A and C, as it must:"; \
	  grep -m1 "^ERROR case A, " $(RING_UNIT)/released/sfs_ring_tb.log; grep -m1 "^ERROR case C, " $(RING_UNIT)/released/sfs_ring_tb.log

# Layout: the base's top stages on the patched RTL, in a folder of its own
RING_TOP_VARS := $(BASE_SEARCH_VARS) TOP_BUILD=$(RING_TOP) TOP_RTL='$$(RING_RTL)' \
                 TOP_GRADE=flow/base/firenzo_sfs.tcl TOP_SIGNOFF=firenzo_sfs_ring TOP_SPARES=1 \
                 TOP_PINS=$(GRADE_WORK)/firenzo_sfs_pins.tcl

ring-top-%: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl FORCE
	SIGNOFF_MODE=func $(MAKE) --no-print-directory $(RING_TOP_VARS) top-$*

ring-layouts: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory base-search-final base-search-views ring-top-final

# Design checks: flat timing in func, shift and enable at both corners, the clock checks and the
# crossing arrival report, the floorplan against release 1.1's and the spares. Every part runs.
ring-checks: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	@status=0; \
	$(MAKE) --no-print-directory $(RING_TOP_VARS) CHECKS=$(RING_CHECKS) CHECK_MODES="func shift enable" checks || status=1; \
	$(MAKE) --no-print-directory $(RING_TOP_VARS) CHECKS=$(RING_CHECKS) reset-order reset-order-fault || status=1; \
	$(MAKE) --no-print-directory BASE_TOP=$(RING_TOP) BASE_CHECKS=$(RING_CHECKS) base-floorplan || status=1; \
	$(MAKE) --no-print-directory BASE_TOP=$(RING_TOP) BASE_CHECKS=$(RING_CHECKS) base-spares || status=1; \
	exit $$status

ring-scan-shift: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(RING_TOP_VARS) SHIFT=$(RING_CHECKS)/scan_shift scan-shift

ring-reset-x: $(RING_SRC)/stamp
	$(call reset_x_seeds,$(RING_CHECKS)/reset_x,$(RING_SRC)/rtl)

# Hand-off: the base's partition and the new top with its spare lists. The top keeps the base's pins,
# so its abstract must equal the base's pin by pin, all but the pins' antenna areas, which come from the
# new wiring.
RING_HANDOFF := $(BUILD)/handoff_ring

ring-handoff: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory base-handoff
	rm -rf $(RING_HANDOFF)
	$(MAKE) --no-print-directory $(RING_TOP_VARS) HANDOFF=$(RING_HANDOFF) HANDOFF_TOP=$(RING_TOP) \
	  HANDOFF_CHECKS=$(RING_CHECKS) HANDOFF_CHECK_VARS=CHECKS=$(RING_CHECKS) \
	  search-final search-views top-final handoff-files
	$(LEF_COMPARE) --ignore-antenna $(RING_HANDOFF)/firenzo_sfs/firenzo_sfs.lef $(BASE_HANDOFF)/firenzo_sfs/firenzo_sfs.lef
	cp $(BASE_SEARCH)/spares.txt $(RING_HANDOFF)/sfs_search/sfs_search_spares.txt
	cp $(RING_TOP)/spares.txt $(RING_HANDOFF)/firenzo_sfs/firenzo_sfs_spares.txt
	cd $(RING_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# The comparison must fail on a copy of the new top's abstract with the clk_fast pin 10 nm to the right
ring-lef-fault:
	$(MAKE) --no-print-directory LEF_FAULT_TOP=$(RING_TOP) LEF_FAULTS=$(RING_CHECKS)/fault_lef \
	  LEF_FAULT_FLAGS=--ignore-antenna lef-fault

# Layout picture of the new top
ring-images: $(RING_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(RING_TOP_VARS) doc/images/firenzo_sfs_ring_routed.png

doc/images/firenzo_sfs_ring_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_ring_routed.png: $(RING_TOP)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(BASE_SEARCH)/views/sfs_search.lef,$(RING_TOP)/final.def,$@,1600)

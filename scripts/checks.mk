# Own checks of the routed design: SPEF of each level, flat timing, clock trees and utilization,
# included by the Makefile after the top's stages

# CHECK_TOP names the top's layout folder: the released top, or the ECO's with CHECKS elsewhere
CHECK_TOP     ?= $(TOP_BUILD)
CHECKS        ?= $(BUILD)/checks
CHECK_FAULTS  := $(CHECKS)/fault
SEARCH_SPEF   := $(SEARCH)/spef/sfs_search.spef
TOP_SPEF      := $(CHECK_TOP)/spef/firenzo_sfs.spef
CHECK_CORNERS := slow fast
CHECK_MODES   := func shift
CHECK_RUNS    := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_REPORTS := $(foreach run,$(CHECK_RUNS),$(CHECKS)/flat_timing_$(run).rpt $(CHECKS)/clock_checks_$(run).rpt) \
                 $(CHECKS)/utilization.rpt

.PHONY: spef checks checks-fault signoff

# Parasitics
# The kit's extraction rules hold one corner, so one SPEF a level serves the slow and the fast
# corner. The routed databases are read as they stand and never rebuilt from here, so each SPEF
# is keyed on its database's content rather than made to depend on the database's own rule.
define spef_rules
$(1)/spef/$(2).key: FORCE
	$$(call content_key,$(1)/final.odb scripts/write_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(1)/spef/$(2).spef: $(1)/spef/$(2).key
	PLATFORM_DIR=$(PLATFORM_DIR) SPEF_DB=$(1)/final.odb SPEF_OUT=$$@ \
	  $$(call layout_stage,scripts/write_spef.tcl,$(1)/spef/write_spef.log)
endef
$(eval $(call spef_rules,$(SEARCH),sfs_search))
$(eval $(call spef_rules,$(TOP_BUILD),firenzo_sfs))
$(eval $(call spef_rules,$(ECO_LAYOUT),firenzo_sfs))

spef: $(SEARCH_SPEF) $(TOP_SPEF)

# Flat design: the top's netlist and SPEF, and the partition's for each of the four instances
PARTITION_SPEFS = $(foreach index,0 1 2 3,u_search$(index) $(SEARCH_SPEF))
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECKS) CHECK_SDC=$(TOP_SDC) \
           CHECK_TOP_NETLIST=$(CHECK_TOP)/final.v CHECK_TOP_SPEF=$(TOP_SPEF) \
           CHECK_PARTITION_NETLIST=$(SEARCH)/final.v CHECK_PARTITION_SPEFS="$(PARTITION_SPEFS)"
run_mode   = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

# Each report is removed first, so that a session that stops early leaves no verdict of an older run
$(CHECKS)/flat_timing_%.rpt: $(SEARCH_SPEF) $(TOP_SPEF) FORCE
	@mkdir -p $(CHECKS) && rm -f $@
	$(FLAT_ENV) CHECK_MODE=$(call run_mode,$*) CHECK_CORNER=$(call run_corner,$*) \
	  $(call layout_stage,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$*.log)
	@tail -1 $@

$(CHECKS)/clock_checks_%.rpt: $(SEARCH_SPEF) $(TOP_SPEF) FORCE
	@mkdir -p $(CHECKS) && rm -f $@
	$(FLAT_ENV) CHECK_MODE=$(call run_mode,$*) CHECK_CORNER=$(call run_corner,$*) \
	  $(call layout_stage,scripts/clock_checks.tcl,$(CHECKS)/clock_checks_$*.log)
	@tail -1 $@

UTILIZATION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECKS) CHECK_MACROS="$(SEARCH_MACROS)"

$(CHECKS)/utilization.rpt: FORCE
	@mkdir -p $(CHECKS) && rm -f $@
	$(UTILIZATION_ENV) CHECK_DEF=$(SEARCH)/final.def \
	  $(call layout_stage,scripts/utilization.tcl,$(CHECKS)/utilization.log)
	@tail -1 $@

# Two sessions at a time, each on NUM_CORES threads. Every check runs, and each verdict is listed.
checks:
	@status=0; $(MAKE) --no-print-directory -j2 -k $(CHECK_REPORTS) || status=1; \
	echo "checks:"; \
	for report in $(CHECK_REPORTS); do \
	  if [ -s $$report ]; then tail -1 $$report; else echo "$$report: not written"; fi; \
	done; \
	exit $$status

# Order of a ring_rst_n fall at the ring settings copy (review case R6), on a routed top from release
# 1.5 on, at both corners. The fall must reach the clear synchronizer before it can reach
# ring_settings. The check must fail on a copy of the top's SPEF whose net into the clear
# synchronizer has 100000 times its resistance.
ORDER_FAULTS  = $(CHECKS)/fault_order

.PHONY: reset-order reset-order-fault

reset-order: $(SEARCH_SPEF) $(TOP_SPEF)
	@mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  rm -f $(CHECKS)/ring_reset_order_$$corner.rpt; \
	  $(FLAT_ENV) CHECK_MODE=func CHECK_CORNER=$$corner $(CHECK_RUN) scripts/ring_reset_order.tcl \
	    > $(CHECKS)/ring_reset_order_$$corner.log 2>&1 || status=1; \
	  if [ -s $(CHECKS)/ring_reset_order_$$corner.rpt ]; then tail -1 $(CHECKS)/ring_reset_order_$$corner.rpt; \
	  else tail -5 $(CHECKS)/ring_reset_order_$$corner.log; status=1; fi; \
	done; exit $$status

reset-order-fault: $(SEARCH_SPEF) $(TOP_SPEF)
	@rm -rf $(ORDER_FAULTS) && mkdir -p $(ORDER_FAULTS)
	@net=$$(awk '/u_ring\.u_clear_sync\.stage1\$$_DFF_PP0_/ { inside = 1 } \
	  inside && /\.D\(/ { sub(/.*\.D\(/, ""); sub(/\).*/, ""); print; exit }' $(CHECK_TOP)/final.v); \
	  if [ -z "$$net" ]; then echo "reset-order-fault: no net into the clear synchronizer"; exit 1; fi; \
	  echo "reset-order-fault: net $$net into the clear synchronizer made slow"; \
	  awk -v net=$$net -v scale=100000 -f scripts/slow_net.awk $(TOP_SPEF) > $(ORDER_FAULTS)/firenzo_sfs.spef
	@if $(FLAT_ENV) CHECK_DIR=$(ORDER_FAULTS) CHECK_TOP_SPEF=$(ORDER_FAULTS)/firenzo_sfs.spef CHECK_MODE=func \
	    CHECK_CORNER=slow $(CHECK_RUN) scripts/ring_reset_order.tcl > $(ORDER_FAULTS)/ring_reset_order.log 2>&1; then \
	  echo "ring_reset_order passed a top whose clear synchronizer input is slow"; exit 1; fi
	@grep -q "^ring_reset_order slow: .*: FAIL" $(ORDER_FAULTS)/ring_reset_order.log \
	  || { tail -20 $(ORDER_FAULTS)/ring_reset_order.log; exit 1; }
	@grep "^ring_reset_order slow: " $(ORDER_FAULTS)/ring_reset_order.log
	@echo "reset-order-fault: the order check failed the slow clear path, as it must"

# Bad inputs, on which each check must fail
# The SPEF of u_search2 gets 100000 times the resistance on its clk_fast pin net, which delays and
# slows the whole clk_fast tree of that partition. The partition's DEF loses its rows above
# 700 um, which shrinks the core, and in a second copy gets each row again 840 um higher, which
# doubles it. A missing SPEF must stop a session.
FAULT_SPEF = $(CHECK_FAULTS)/sfs_search_slow_clock.spef
FAULT_ENV  = $(FLAT_ENV) CHECK_DIR=$(CHECK_FAULTS) CHECK_MODE=func CHECK_CORNER=slow \
             CHECK_PARTITION_SPEFS="u_search0 $(SEARCH_SPEF) u_search1 $(SEARCH_SPEF) u_search2 $(FAULT_SPEF) u_search3 $(SEARCH_SPEF)"
CHECK_RUN  = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit

checks-fault: $(SEARCH_SPEF) $(TOP_SPEF)
	@rm -rf $(CHECK_FAULTS) && mkdir -p $(CHECK_FAULTS)
	awk -v net=clk_fast -v scale=100000 -f scripts/slow_net.awk $(SEARCH_SPEF) > $(FAULT_SPEF)
	@if $(FAULT_ENV) $(CHECK_RUN) scripts/flat_timing.tcl > $(CHECK_FAULTS)/flat_timing.log 2>&1; then \
	  echo "flat_timing passed a partition with a slow clock pin net"; exit 1; fi
	@grep -q "^flat_timing func slow: .*: FAIL (.*WNS" $(CHECK_FAULTS)/flat_timing.log \
	  || { tail -20 $(CHECK_FAULTS)/flat_timing.log; exit 1; }
	@tail -1 $(CHECK_FAULTS)/flat_timing.log
	@if $(FAULT_ENV) $(CHECK_RUN) scripts/clock_checks.tcl > $(CHECK_FAULTS)/clock_checks.log 2>&1; then \
	  echo "clock_checks passed a partition with a slow clock pin net"; exit 1; fi
	@verdict=$$(grep "^clock_checks func slow: .*: FAIL" $(CHECK_FAULTS)/clock_checks.log); \
	for failure in "insertion clk_fast" "skew clk_fast" "crossing u_search2 clk_fast" "slew u_search2/"; do \
	  case "$$verdict" in *"$$failure"*) ;; *) tail -20 $(CHECK_FAULTS)/clock_checks.log; \
	    echo "clock_checks did not fail on $$failure"; exit 1;; esac; \
	done; echo "$$verdict" | cut -c1-240
	@if $(FAULT_ENV) CHECK_TOP_SPEF=$(CHECK_FAULTS)/absent.spef $(CHECK_RUN) scripts/flat_timing.tcl \
	    > $(CHECK_FAULTS)/missing_input.log 2>&1; then echo "flat_timing passed without the top's SPEF"; exit 1; fi
	@grep -q "missing input: $(CHECK_FAULTS)/absent.spef" $(CHECK_FAULTS)/missing_input.log \
	  || { tail -20 $(CHECK_FAULTS)/missing_input.log; exit 1; }
	@echo "flat_timing stopped on the missing top SPEF"
	awk '$$1 == "ROW" && $$5 > 700000 { dropped++; next } { print } END { if (!dropped) exit 1 }' \
	  $(SEARCH)/final.def > $(CHECK_FAULTS)/sfs_search_shrunk_core.def
	@if $(UTILIZATION_ENV) CHECK_DIR=$(CHECK_FAULTS) CHECK_DEF=$(CHECK_FAULTS)/sfs_search_shrunk_core.def \
	    $(CHECK_RUN) scripts/utilization.tcl > $(CHECK_FAULTS)/utilization.log 2>&1; then \
	  echo "utilization passed a partition with a shrunk core"; exit 1; fi
	@grep -q "^utilization sfs_search: .*: FAIL" $(CHECK_FAULTS)/utilization.log \
	  || { tail -20 $(CHECK_FAULTS)/utilization.log; exit 1; }
	@tail -1 $(CHECK_FAULTS)/utilization.log
	awk '$$1 == "ROW" { line = $$0; $$2 = $$2 "_copy"; $$5 = $$5 + 840000; copy = copy $$0 "\n"; print line; next } \
	  $$1 == "TRACKS" && copy != "" { printf "%s", copy; copy = "" } { print } END { if (copy != "") exit 1 }' \
	  $(SEARCH)/final.def > $(CHECK_FAULTS)/sfs_search_grown_core.def
	@if $(UTILIZATION_ENV) CHECK_DIR=$(CHECK_FAULTS)/grown CHECK_DEF=$(CHECK_FAULTS)/sfs_search_grown_core.def \
	    $(CHECK_RUN) scripts/utilization.tcl > $(CHECK_FAULTS)/utilization_low.log 2>&1; then \
	  echo "utilization passed a partition with a doubled core"; exit 1; fi
	@grep -q "^utilization sfs_search: .*: FAIL" $(CHECK_FAULTS)/utilization_low.log \
	  || { tail -20 $(CHECK_FAULTS)/utilization_low.log; exit 1; }
	@tail -1 $(CHECK_FAULTS)/utilization_low.log
	@echo "checks-fault: every check failed its bad input, as it must"

# Whole sign-off of both levels of the ECO-ready base, of release 1.6's top on its partition, of both
# released levels, of the overrun ECO and of both levels of the 200 MHz grade, then the own checks on the
# released, the ECO, the grade's, the base's and release 1.6's layouts, in this order, on layouts built
# first. The threshold ECO's metal stage and checks (flow/threshold.mk, flow/threshold_checks.mk) are no
# longer part of it, since release 1.5 builds that change from its RTL. SIGNOFF_FLAGS passes --record or
# --release to every run.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# Every run goes ahead whatever the verdict before it, and the target fails unless each run prints
# SIGNOFF PASS and every check passes. A run that ends SIGNOFF OPEN exits with 0, so the verdict
# line decides. Each command stands on a line of its own. make runs a line that holds $(MAKE)
# even under -n, so a sign-off run on that line would start on a dry run.
# $(call signoff_level,CONFIGURATION,NAME): NAME as the verdict line gives it
SIGNOFF_MISSED = $(BUILD)/signoff/not_passed
signoff_level  = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
                 | tee $(BUILD)/signoff/$(1).log; grep -q "^SIGNOFF PASS $(2)[: ]" $(BUILD)/signoff/$(1).log \
                 || echo $(1) >> $(SIGNOFF_MISSED)

signoff: search-final search-views top-final eco-final grade-layouts base-layouts ring-layouts
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_MISSED)
	$(call signoff_level,sfs_search_base,sfs_search_base)
	$(call signoff_level,firenzo_sfs_base,firenzo_sfs_base)
	$(call signoff_level,firenzo_sfs_ring,firenzo_sfs_ring)
	$(call signoff_level,sfs_search,sfs_search)
	$(call signoff_level,firenzo_sfs,firenzo_sfs)
	$(call signoff_level,firenzo_sfs_eco,firenzo_sfs-eco)
	$(call signoff_level,sfs_search_200,sfs_search_200)
	$(call signoff_level,firenzo_sfs_200,firenzo_sfs_200)
	$(MAKE) --no-print-directory checks || echo checks >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory eco-scan-shift || echo eco-scan-shift >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory grade-checks || echo grade-checks >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory grade-scan-shift || echo grade-scan-shift >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory grade-reset-x || echo grade-reset-x >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory base-checks || echo base-checks >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory base-spares-fault || echo base-spares-fault >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory base-floorplan-fault || echo base-floorplan-fault >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory base-scan-shift || echo base-scan-shift >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory base-reset-x || echo base-reset-x >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-checks || echo ring-checks >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-scan-shift || echo ring-scan-shift >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-reset-x || echo ring-reset-x >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-unit-bench || echo ring-unit-bench >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-bench-released || echo ring-bench-released >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-handoff || echo ring-handoff >> $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory ring-lef-fault || echo ring-lef-fault >> $(SIGNOFF_MISSED)
	@if [ -s $(SIGNOFF_MISSED) ]; then echo "signoff: not passed: $$(cat $(SIGNOFF_MISSED) | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every level SIGNOFF PASS, the overrun ECO's, the 200 MHz grade's, the base's and release 1.6's included, and every check passed"

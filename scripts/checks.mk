# Checks of our own, for the targets that signoff does not measure

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 4
CHECK_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/bme/base
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FLOORPLAN_ODB ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_PLACED_ODB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_BASE_ODB ?= $(CHECKS_ROOT)/build/base/6_final.odb
CHECK_BAD = $(CHECKS_ROOT)/build/checks/bad
VIEWS_DIR ?= $(CHECKS_ROOT)/build/views
STACK_WORK ?= $(CHECKS_ROOT)/build/checks/stack

CHECK_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SLOW_LIBS = $(MAKE) --no-print-directory -s -C $(CHECKS_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk WORK_HOME=$(CHECKS_ROOT)/build/flow print-SLOW_LIB_FILES \
	| sed -n 's/^SLOW_LIB_FILES: //p'
CHECK_SPARE_SETTING = $(MAKE) --no-print-directory -s -C $(CHECKS_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk WORK_HOME=$(CHECKS_ROOT)/build/flow print-BME_SPARE_$(1) \
	| sed -n 's/^BME_SPARE_$(1): //p'
CHECK_TECH_LEF = $(MAKE) --no-print-directory -s -C $(CHECKS_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk WORK_HOME=$(CHECKS_ROOT)/build/flow print-TECH_LEF \
	| sed -n 's/^TECH_LEF: //p'

.PHONY: checks checks-bad reset-xcheck slvt-share outline-check ring-pins clock-check stack-check stack-check-bad spare-check \
	spare-check-used-bad scan-chains-base scan-chains-base-bad

checks:
	@status=0; \
	for check in reset-xcheck slvt-share outline-check ring-pins clock-check stack-check spare-check; do \
		$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk $$check || status=1; \
	done; \
	exit $$status

reset-xcheck:
	python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py

slvt-share:
	python3 $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECK_ODB)

outline-check:
	python3 $(CHECKS_ROOT)/scripts/outline_check.py $(CHECK_FLOORPLAN_ODB) $(CHECK_ODB) $(OUTLINE_ARGS)

ring-pins:
	python3 $(CHECKS_ROOT)/scripts/ring_pins.py $(CHECK_ODB)

# Spares on the final database against the floorplan that placed them
# A metal-only change has no floorplan of its own. It is checked against the
# base it was made on, with its list of used spares in SPARE_USED.
SPARE_START_ODB ?= $(CHECK_FLOORPLAN_ODB)
SPARE_USED ?=

spare-check:
	python3 $(CHECKS_ROOT)/scripts/spare_check.py $(CHECK_ODB) $(SPARE_START_ODB) \
		--mix "$$($(call CHECK_SPARE_SETTING,MIX))" --reach "$$($(call CHECK_SPARE_SETTING,REACH))" \
		$(if $(SPARE_USED),--used $(SPARE_USED))

clock-check:
	cd $(CHECKS_ROOT) && SLOW_LIB_FILES="$$($(CHECK_SLOW_LIBS))" CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) \
		$(CHECK_OPENROAD) scripts/clock_check.tcl

# Eight copies in the stack, from the hand-off views: ring pin abutment in the
# LEF, then the ring timing of every hop at SS and FF
stack-check:
	status=0; \
	python3 $(CHECKS_ROOT)/scripts/stack_geometry.py $(VIEWS_DIR)/bme.lef "$$($(CHECK_TECH_LEF))" || status=1; \
	python3 $(CHECKS_ROOT)/scripts/stack_timing.py --views $(VIEWS_DIR) --work $(STACK_WORK) || status=1; \
	exit $$status

# Both stack checks once on a bad input: a south ring pin two tracks off its
# twin, and a forwarded clock with a long wire on hop 3, which must fail that
# hop's hold at both corners and nothing else.
stack-check-bad:
	mkdir -p $(CHECK_BAD)
	python3 $(CHECKS_ROOT)/tests/cases/stack_pin_shifted.py $(VIEWS_DIR)/bme.lef $(CHECK_BAD)/stack_pin_shifted.lef
	python3 $(CHECKS_ROOT)/scripts/stack_geometry.py $(CHECK_BAD)/stack_pin_shifted.lef "$$($(CHECK_TECH_LEF))" \
		> $(CHECK_BAD)/stack_geometry.log 2>&1; test $$? = 1
	grep "FAIL  copy 0 ring_data_out\[7\] to copy 1 ring_data_in\[7\]" $(CHECK_BAD)/stack_geometry.log

	python3 $(CHECKS_ROOT)/scripts/stack_timing.py --views $(VIEWS_DIR) --work $(CHECK_BAD)/stack_timing \
		--extra $(CHECKS_ROOT)/tests/cases/stack_long_hop.tcl > $(CHECK_BAD)/stack_timing.log 2>&1; test $$? = 1
	grep "FAIL  SS: hop 3 .*hold -" $(CHECK_BAD)/stack_timing.log
	grep "FAIL  FF: hop 3 .*hold -" $(CHECK_BAD)/stack_timing.log
	test $$(grep -c "FAIL  .*hop" $(CHECK_BAD)/stack_timing.log) = 2

# Each check once on a bad input from tests/cases. A check must exit with 1
# and print the expected finding. The clock check gets the placed database,
# which has no tree yet.
checks-bad:
	mkdir -p $(CHECK_BAD)
	python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py --out $(CHECK_BAD)/reset_xcheck \
		--swap rtl/bme_reset_sync.sv=$(CHECKS_ROOT)/tests/cases/reset_sync_stuck.sv > $(CHECK_BAD)/reset_xcheck.log 2>&1; test $$? = 1
	grep "first unknown output" $(CHECK_BAD)/reset_xcheck.log

	python3 $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_ROOT)/tests/cases/slvt_heavy.v > $(CHECK_BAD)/slvt_share.log 2>&1; test $$? = 1
	grep "is over" $(CHECK_BAD)/slvt_share.log

	cd $(CHECKS_ROOT) && FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) BAD_ODB=$(CHECK_BAD)/outline_stretched.odb \
		$(CHECK_OPENROAD) tests/cases/outline_stretched.tcl
	python3 $(CHECKS_ROOT)/scripts/outline_check.py $(CHECK_BAD)/outline_stretched.odb > $(CHECK_BAD)/outline_check.log 2>&1; test $$? = 1
	grep "FAIL  die" $(CHECK_BAD)/outline_check.log

	cd $(CHECKS_ROOT) && FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) BAD_ODB=$(CHECK_BAD)/ring_pin_shifted.odb \
		$(CHECK_OPENROAD) tests/cases/ring_pin_shifted.tcl
	python3 $(CHECKS_ROOT)/scripts/ring_pins.py $(CHECK_BAD)/ring_pin_shifted.odb > $(CHECK_BAD)/ring_pins.log 2>&1; test $$? = 1
	grep "FAIL  ring_data_out\[5\]" $(CHECK_BAD)/ring_pins.log

	cd $(CHECKS_ROOT) && SLOW_LIB_FILES="$$($(CHECK_SLOW_LIBS))" CHECK_ODB=$(CHECK_PLACED_ODB) CHECK_SPEF= \
		$(CHECK_OPENROAD) scripts/clock_check.tcl > $(CHECK_BAD)/clock_check.log 2>&1; test $$? = 1
	grep "no clock tree" $(CHECK_BAD)/clock_check.log

	cd $(CHECKS_ROOT) && FINAL_ODB=$(CHECK_ODB) BAD_ODB=$(CHECK_BAD)/spare_cluster_removed.odb \
		$(CHECK_OPENROAD) tests/cases/spare_cluster_removed.tcl
	python3 $(CHECKS_ROOT)/scripts/spare_check.py $(CHECK_BAD)/spare_cluster_removed.odb $(CHECK_FLOORPLAN_ODB) \
		--mix "$$($(call CHECK_SPARE_SETTING,MIX))" --reach "$$($(call CHECK_SPARE_SETTING,REACH))" \
		> $(CHECK_BAD)/spare_check.log 2>&1; test $$? = 1
	grep "FAIL  every function cell within 25 um" $(CHECK_BAD)/spare_check.log
	grep "FAIL  46 of 47 clusters complete" $(CHECK_BAD)/spare_check.log

	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk spare-check-used-bad

# A used spare flop with its SE moved from the tie to the scan enable, on a
# copy of the base. The flop's clock, data and output connections must pass,
# its cluster is reported as no longer complete, and the SE is the only failure.
spare-check-used-bad:
	mkdir -p $(CHECK_BAD)
	cd $(CHECKS_ROOT) && BASE_ODB=$(CHECK_BASE_ODB) BAD_ODB=$(CHECK_BAD)/spare_used_scan_enable.odb \
		$(CHECK_OPENROAD) tests/cases/spare_used_scan_enable.tcl
	python3 $(CHECKS_ROOT)/scripts/spare_check.py $(CHECK_BAD)/spare_used_scan_enable.odb $(CHECK_BASE_ODB) \
		--mix "$$($(call CHECK_SPARE_SETTING,MIX))" --reach "$$($(call CHECK_SPARE_SETTING,REACH))" \
		--used $(CHECKS_ROOT)/tests/cases/spare_used_scan_enable.tsv > $(CHECK_BAD)/spare_check_used.log 2>&1; test $$? = 1
	grep "FAIL  every used flop keeps SE and SI .*: spare_c37_sdfh_1/SE)" $(CHECK_BAD)/spare_check_used.log
	grep "spare_c37 no longer complete" $(CHECK_BAD)/spare_check_used.log
	test $$(grep -c "FAIL  " $(CHECK_BAD)/spare_check_used.log) = 1

# Scan chains of a metal-only change against its base
# Both databases are traced as the stitch step does it. Every chain must keep
# its domain, length, inversion and end flops. The wire figure runs between
# cell centres and only changes with placement, so it is printed, not compared.
SCAN_BASE_ODB ?= $(CHECK_BASE_ODB)
SCAN_PATCHED_ODB ?= $(CHECK_ODB)
SCAN_WORK ?= $(CHECKS_ROOT)/build/checks/scan
SCAN_TRACE = (cd $(CHECKS_ROOT) && OBJECTS_DIR=$(abspath $(SCAN_WORK))/$(1) \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -db $(abspath $(2)) -exit flow/scripts/scan_trace.tcl \
		> $(abspath $(SCAN_WORK))/$(1)/scan_trace.log 2>&1) && grep "scan flops" $(SCAN_WORK)/$(1)/scan_trace.log \
	|| { echo "scan chains: FAIL  trace of $(2)"; tail -n 20 $(SCAN_WORK)/$(1)/scan_trace.log; status=1; }

scan-chains-base:
	test -f $(SCAN_BASE_ODB)
	test -f $(SCAN_PATCHED_ODB)
	rm -f $(SCAN_WORK)/base/scan_chains.tsv $(SCAN_WORK)/patched/scan_chains.tsv
	mkdir -p $(SCAN_WORK)/base $(SCAN_WORK)/patched
	@status=0; \
	$(call SCAN_TRACE,base,$(SCAN_BASE_ODB)); \
	$(call SCAN_TRACE,patched,$(SCAN_PATCHED_ODB)); \
	paste $(SCAN_WORK)/base/scan_chains.tsv $(SCAN_WORK)/patched/scan_chains.tsv | awk -F '\t' ' \
		NR == 1 { \
			for (i = 1; i <= NF; i++) line = line " " $$i; \
			header = " chain domain length inverted wire_um first last"; \
			if (line != header header) { print "scan chains: FAIL  header" line; failed = 1 } \
			next; \
		} \
		NF != 14 { print "scan chains: FAIL  cannot read line " NR; failed = 1; next } \
		{ \
			base = $$2 ", " $$3 " flops, inverted " $$4 ", " $$6 " to " $$7; \
			patched = $$9 ", " $$10 " flops, inverted " $$11 ", " $$13 " to " $$14; \
			if ($$1 == $$8 && base == patched) \
				print "scan chains: PASS  chain " $$1 ", " base ", wire " $$5 " um in the base, " $$12 " um patched"; \
			else { \
				print "scan chains: FAIL  chain " $$1 ": base " base ", wire " $$5 " um"; \
				print "scan chains:       chain " $$8 ": patched " patched ", wire " $$12 " um"; \
				failed = 1; \
			} \
			chains++; \
		} \
		END { if (!chains) { print "scan chains: FAIL  no chain"; failed = 1 } exit failed }' || status=1; \
	test $$status = 0 && echo "scan chains: PASS" || echo "scan chains: FAIL"; \
	exit $$status

# Chain 3 of the base with its first two flops swapped, which the trace's own
# rules allow: only chain 3 may fail, on its first flop.
scan-chains-base-bad:
	mkdir -p $(CHECK_BAD)
	cd $(CHECKS_ROOT) && BASE_ODB=$(SCAN_BASE_ODB) BAD_ODB=$(CHECK_BAD)/scan_chain_reordered.odb \
		$(CHECK_OPENROAD) tests/cases/scan_chain_reordered.tcl
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk scan-chains-base \
		SCAN_PATCHED_ODB=$(CHECK_BAD)/scan_chain_reordered.odb SCAN_WORK=$(CHECK_BAD)/scan \
		> $(CHECK_BAD)/scan_chains.log 2>&1; test $$? = 2
	grep "FAIL  chain 3: base clk, 561 flops" $(CHECK_BAD)/scan_chains.log
	test $$(grep -c "FAIL  " $(CHECK_BAD)/scan_chains.log) = 1

# Physical flow for bme: make -f flow/flow.mk place, or through the top Makefile

BME_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BME_ROOT := $(abspath $(BME_FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BME_WORK = $(BME_ROOT)/build/flow
BME_RESULTS = $(BME_WORK)/results/asap7/bme/base
BME_REPORTS = $(BME_WORK)/reports/asap7/bme/base
BME_OBJECTS = $(BME_WORK)/objects/asap7/bme/base

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, so synthesis must not map flops to it.
BME_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BME_ORFS = $(MAKE) --no-print-directory -C $(BME_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BME_FLOW_DIR)/config.mk WORK_HOME=$(BME_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BME_DONT_USE)'

BME_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route final eco eco-check eco-check-bad eco-hold hold-classes scan-crossings hold-gap place-report clock-image drt-repeat ci-place check-floorplan-bad scan-check scan-check-bad flow-clean

synth:
	$(BME_ORFS) synth
	python3 $(BME_FLOW_DIR)/scripts/synth_cells.py $(BME_REPORTS)/synth_stat.txt $(BME_REPORTS)/synth_cells.txt

floorplan: synth
	cd $(BME_ROOT) && BME_RESULTS=$(BME_RESULTS) BME_OBJECTS=$(BME_OBJECTS) $(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/plan.tcl
	$(BME_ORFS) floorplan

place: floorplan
	$(BME_ORFS) place

cts: place
	$(BME_ORFS) cts

# Global route alone, for comparing two builds stage by stage
grt: cts
	$(BME_ORFS) grt

route: cts
	$(BME_ORFS) route

# Detailed route again from another build's global-route database
# The stock detailed route step runs in a work folder of its own on the global
# route result and objects of DRT_REPEAT_FROM (a build's build/flow), with the
# same thread count. stage_compare.py then compares the two 5_2_route.odb by
# content, and the router's markers and wire after each iteration are printed
# for both logs. Nothing of the source build is written.
DRT_REPEAT_FROM ?= $(BME_WORK)
DRT_REPEAT_WORK ?= $(BME_ROOT)/build/drt_repeat
DRT_REPEAT_BASE = asap7/bme/base

drt-repeat:
	test -f $(DRT_REPEAT_FROM)/results/$(DRT_REPEAT_BASE)/5_1_grt.odb
	rm -rf $(DRT_REPEAT_WORK)
	mkdir -p $(DRT_REPEAT_WORK)/results/$(DRT_REPEAT_BASE) $(DRT_REPEAT_WORK)/objects/asap7/bme $(DRT_REPEAT_WORK)/compare
	cp -a $(DRT_REPEAT_FROM)/objects/$(DRT_REPEAT_BASE) $(DRT_REPEAT_WORK)/objects/asap7/bme/
	cd $(DRT_REPEAT_FROM)/results/$(DRT_REPEAT_BASE) && cp -a 5_1_grt.odb 5_1_grt.sdc route.guide \
		$(DRT_REPEAT_WORK)/results/$(DRT_REPEAT_BASE)/
	$(MAKE) --no-print-directory -C $(BME_ROOT) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(BME_FLOW_DIR)/config.mk WORK_HOME=$(DRT_REPEAT_WORK) \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BME_DONT_USE)' do-5_2_route
	for log in $(DRT_REPEAT_FROM)/logs/$(DRT_REPEAT_BASE)/5_2_route.log $(DRT_REPEAT_WORK)/logs/$(DRT_REPEAT_BASE)/5_2_route.log; do \
		echo "== $$log"; grep -iE "optimization iteration|Number of violations|Total wire length =|elapsed time|peak memory" $$log || exit 1; \
	done > $(DRT_REPEAT_WORK)/compare/iterations.txt
	cat $(DRT_REPEAT_WORK)/compare/iterations.txt
	python3 $(BME_ROOT)/scripts/stage_compare.py $(DRT_REPEAT_FROM)/results/$(DRT_REPEAT_BASE) \
		$(DRT_REPEAT_WORK)/results/$(DRT_REPEAT_BASE) --work $(DRT_REPEAT_WORK)/compare/def

final: route
	$(BME_ORFS) finish
	klayout -zz -rd gds=$(BME_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd out=$(BME_WORK)/route.png -r $(BME_FLOW_DIR)/scripts/final_image.py

# Timing ECO on the routed database, in a variant of its own
# The routed database and its extracted SPEF are copied in, repaired by
# eco_timing.tcl, and the stock finish and GDS steps run on the result.
# eco_timing.tcl reroutes the nets of every swapped cell and writes no
# 5_route.odb while a router marker or an open is left, so an old one is
# removed first.
BME_ECO_RESULTS = $(BME_WORK)/results/asap7/bme/eco

eco: final
	mkdir -p $(BME_ECO_RESULTS)
	rm -f $(BME_ECO_RESULTS)/5_route.odb
	cp $(BME_RESULTS)/5_route.odb $(BME_ECO_RESULTS)/5_0_routed.odb
	cp $(BME_RESULTS)/5_route.sdc $(BME_ECO_RESULTS)/5_0_routed.sdc
	cp $(BME_RESULTS)/6_final.spef $(BME_ECO_RESULTS)/5_0_routed.spef
	cp $(BME_RESULTS)/5_route.sdc $(BME_ECO_RESULTS)/5_route.sdc
	$(BME_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(BME_ORFS) FLOW_VARIANT=eco do-finish
	$(BME_ORFS) FLOW_VARIANT=eco do-gds
	klayout -zz -rd gds=$(BME_ECO_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd out=$(BME_WORK)/route_eco.png -r $(BME_FLOW_DIR)/scripts/final_image.py

# Metal-only patch on the base database, in a variant of its own
# The new RTL is synthesised as the from-RTL flow does it, and patch_cone.py
# takes from that netlist the logic that the base lacks, mapped on the spare
# masters. patch_assign.py gives each cell a free spare, and patch_apply.tcl
# reconnects them on a copy of the base database and reroutes the nets it
# touched. The stock report and GDS steps then run on its 6_1_fill.odb.
BME_BASE = $(BME_ROOT)/build/base
BME_PATCH_RESULTS = $(BME_WORK)/results/asap7/bme/patch
BME_PATCH_DIR = $(BME_PATCH_RESULTS)/patch
BME_SLOW_LIBS = $(BME_ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'

.PHONY: patch-cone patch patch-image patch-bad patch-repeat patch-timing
patch-cone: synth
	test -f $(BME_BASE)/6_final.odb || { echo "patch-cone: no base database, run make base-unpack"; exit 1; }
	rm -rf $(BME_PATCH_DIR)
	mkdir -p $(BME_PATCH_DIR)
	python3 $(BME_FLOW_DIR)/scripts/patch_cone.py $(BME_RESULTS)/1_2_yosys.v $(BME_BASE)/6_final.v \
		--liberty $$($(BME_SLOW_LIBS)) --cells $(BME_FLOW_DIR)/scripts/patch_cells.v --out $(BME_PATCH_DIR)
	cd $(BME_ROOT) && PATCH_DIR=$(BME_PATCH_DIR) PATCH_BASE_ODB=$(BME_BASE)/6_final.odb \
		$(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/patch_sites.tcl

patch: patch-cone
	python3 $(BME_FLOW_DIR)/scripts/patch_assign.py $(BME_PATCH_DIR)
	cp $(BME_BASE)/6_final.odb $(BME_PATCH_RESULTS)/5_0_base.odb
	cp $(BME_BASE)/6_final.sdc $(BME_PATCH_RESULTS)/5_0_base.sdc
	cp $(BME_BASE)/6_final.sdc $(BME_PATCH_RESULTS)/6_1_fill.sdc
	cp $(BME_BASE)/6_final.sdc $(BME_PATCH_RESULTS)/6_final.sdc
	rm -f $(BME_PATCH_RESULTS)/6_1_fill.odb
	BME_PATCH_DIR=$(BME_PATCH_DIR) $(BME_ORFS) FLOW_VARIANT=patch run \
		RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/patch_apply.tcl RUN_LOG_NAME_STEM=5_5_patch
	$(BME_ORFS) FLOW_VARIANT=patch do-6_report
	$(BME_ORFS) FLOW_VARIANT=patch do-gds
	klayout -zz -rd gds=$(BME_PATCH_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd out=$(BME_WORK)/route_patch.png -r $(BME_FLOW_DIR)/scripts/final_image.py
	$(MAKE) --no-print-directory -f $(BME_FLOW_DIR)/flow.mk patch-image BME_WORK=$(BME_WORK)

# The patch a second time from the base database, with its own synthesis, in
# a work folder of its own at the same thread count. The patch tables are
# compared byte for byte, then stage_compare.py compares the synthesis and
# the patch variant's databases in flow order and names the first that
# differs.
PATCH_REPEAT_WORK ?= $(BME_ROOT)/build/patch_repeat

patch-repeat:
	test -f $(BME_PATCH_RESULTS)/6_final.odb
	rm -rf $(PATCH_REPEAT_WORK)
	$(MAKE) --no-print-directory -C $(BME_ROOT) patch BME_WORK=$(PATCH_REPEAT_WORK) NUM_CORES=$(NUM_CORES)
	status=0; \
	for file in cone.v mapped.v boundary.tsv outputs.tsv sites.tsv used_spares.tsv connections.tsv ties_released.tsv nets_rerouted.tsv; do \
		cmp $(BME_PATCH_DIR)/$$file $(PATCH_REPEAT_WORK)/results/asap7/bme/patch/patch/$$file && echo "patch-repeat: $$file same" \
			|| { echo "patch-repeat: $$file differs"; status=1; }; \
	done; \
	python3 $(BME_ROOT)/scripts/stage_compare.py $(BME_RESULTS) $(PATCH_REPEAT_WORK)/results/asap7/bme/base \
		--work $(PATCH_REPEAT_WORK)/compare/synth || status=1; \
	python3 $(BME_ROOT)/scripts/stage_compare.py $(BME_PATCH_RESULTS) $(PATCH_REPEAT_WORK)/results/asap7/bme/patch \
		--work $(PATCH_REPEAT_WORK)/compare/patch || status=1; \
	exit $$status

# The assignment once on a bad input: every OAI21 spare within reach taken
patch-bad:
	rm -rf $(BME_WORK)/bad/patch
	mkdir -p $(BME_WORK)/bad/patch
	cp $(BME_PATCH_DIR)/mapped.json $(BME_PATCH_DIR)/boundary.tsv $(BME_PATCH_DIR)/outputs.tsv $(BME_PATCH_DIR)/sites.tsv \
		$(BME_WORK)/bad/patch/
	! python3 $(BME_FLOW_DIR)/scripts/patch_assign.py $(BME_WORK)/bad/patch \
		--taken $(BME_ROOT)/tests/cases/patch_oai21_taken.txt > $(BME_WORK)/bad/patch/assign.log 2>&1
	grep "no free OAI21x1_ASAP7_75t_L spare within 60 um" $(BME_WORK)/bad/patch/assign.log

# Setup and hold of the patch's paths, at SS and FF in sessions of their own
patch-timing:
	for corner in SS FF; do \
		list=$$([ $$corner = SS ] && echo WC_NLDM_LIB_FILES || echo BC_NLDM_LIB_FILES); \
		cd $(BME_ROOT) && PATCH_ODB=$(BME_PATCH_RESULTS)/6_final.odb PATCH_SPEF=$(BME_PATCH_RESULTS)/6_final.spef \
			PATCH_DIR=$(BME_PATCH_DIR) PATCH_CORNER=$$corner \
			PATCH_LIBS="$$($(BME_ORFS) -s print-$$list | sed -n "s/^$$list: //p") $$($(BME_ORFS) -s print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')" \
			$(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/patch_timing.tcl > $(BME_PATCH_DIR)/timing_$$corner.rpt || exit 1; \
		grep "^patch_timing:" $(BME_PATCH_DIR)/timing_$$corner.rpt || exit 1; \
	done

# The used spares and the rerouted wires on the patched database
patch-image:
	cd $(BME_ROOT) && PATCH_ODB=$(BME_PATCH_RESULTS)/6_final.odb BME_PATCH_DIR=$(BME_PATCH_DIR) \
		PATCH_BOXES=$(BME_PATCH_DIR)/patch_boxes.tsv $(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/patch_image.tcl
	$${PYTHON_EXE:-python3} $(BME_FLOW_DIR)/scripts/place_image.py $(BME_PATCH_DIR)/patch_boxes.tsv $(BME_WORK)/patch.png

# Opens on a routed database, by default the timing ECO's
ECO_CHECK_ODB ?= $(BME_ECO_RESULTS)/5_route.odb

eco-check:
	cd $(BME_ROOT) && ROUTE_CHECK_ODB=$(ECO_CHECK_ODB) $(BME_OPENROAD) scripts/route_open_check.tcl

# The open check fails on the ECO's input with its scan input buffers swapped
# and left unrouted, and with a stray piece added to one net
eco-check-bad:
	mkdir -p $(BME_WORK)/bad
	cd $(BME_ROOT) && ROUTED_ODB=$(BME_ECO_RESULTS)/5_0_routed.odb BAD_ODB=$(BME_WORK)/bad/eco_unrouted_swap.odb \
		$(BME_OPENROAD) tests/cases/eco_unrouted_swap.tcl
	cd $(BME_ROOT) && ! ROUTE_CHECK_ODB=$(BME_WORK)/bad/eco_unrouted_swap.odb \
		$(BME_OPENROAD) scripts/route_open_check.tcl > $(BME_WORK)/bad/eco_check.log 2>&1
	grep "open scan_in_buffered_.*not reached" $(BME_WORK)/bad/eco_check.log
	cd $(BME_ROOT) && ROUTED_ODB=$(BME_ECO_RESULTS)/5_0_routed.odb BAD_ODB=$(BME_WORK)/bad/route_floating_piece.odb \
		$(BME_OPENROAD) tests/cases/route_floating_piece.tcl
	cd $(BME_ROOT) && ! ROUTE_CHECK_ODB=$(BME_WORK)/bad/route_floating_piece.odb \
		$(BME_OPENROAD) scripts/route_open_check.tcl > $(BME_WORK)/bad/route_pieces.log 2>&1
	grep "open scan_in_buffered_3 (2 separate pieces)" $(BME_WORK)/bad/route_pieces.log

# Hold ECO by buffers on the routed database before fill, in a variant of its own
# Not part of make signoff: its detailed route sweeps the whole die and took
# about two hours on route_full. Run it where hold still misses after the flow.
BME_HOLD_RESULTS = $(BME_WORK)/results/asap7/bme/hold

eco-hold: final
	mkdir -p $(BME_HOLD_RESULTS)
	cp $(BME_RESULTS)/5_2_route.odb $(BME_HOLD_RESULTS)/5_0_routed.odb
	cp $(BME_RESULTS)/5_route.sdc $(BME_HOLD_RESULTS)/5_0_routed.sdc
	cp $(BME_RESULTS)/6_final.spef $(BME_HOLD_RESULTS)/5_0_routed.spef
	cp $(BME_RESULTS)/5_route.sdc $(BME_HOLD_RESULTS)/5_route.sdc
	$(BME_ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	$(BME_ORFS) FLOW_VARIANT=hold do-finish
	$(BME_ORFS) FLOW_VARIANT=hold do-gds

# Hold cells by class on the timing ECO's database, beside the repairs' own
# insertion messages, which undercount
hold-classes:
	BME_HOLD_ODB=$(BME_ECO_RESULTS)/6_final.odb BME_HOLD_CTS_ODB=$(BME_RESULTS)/4_cts.odb \
		$(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/hold_buffer_classes.tcl > $(BME_REPORTS)/hold_classes.txt
	grep -v "^\[" $(BME_REPORTS)/hold_classes.txt
	grep -h "^hold repair\|RSZ-0032" $(BME_WORK)/logs/asap7/bme/base/4_1_cts.log $(BME_WORK)/logs/asap7/bme/base/5_1_grt.log

# Shift links into later clocked leaves on the tree database
scan-crossings:
	$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/scan_crossings.tcl RUN_LOG_NAME_STEM=4_scan_crossings

place-report: place
	$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_report
	$${PYTHON_EXE:-python3} $(BME_FLOW_DIR)/scripts/place_image.py $(BME_OBJECTS)/bme_place_boxes.tsv $(BME_WORK)/place.png

# Cells by unit, the SRAMs and the clock tree after the tree is built
clock-image: cts
	$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/clock_image.tcl RUN_LOG_NAME_STEM=4_image
	$${PYTHON_EXE:-python3} $(BME_FLOW_DIR)/scripts/clock_image.py $(BME_OBJECTS)/bme_clock_boxes.tsv $(BME_WORK)/clock.png

# Hold slack estimated by the repairs against sign-off's extraction at FF
# The tree's estimate runs on the base variant's final database, the global
# route estimate on the database of that stage, both with the SDC that the
# repairs timed against, and the extraction on the database that sign-off
# timed, with its FF SPEF. No stage depends on this.
HOLD_GAP_PLACEMENT_ODB ?= $(BME_RESULTS)/6_final.odb
HOLD_GAP_GLOBAL_ROUTE_ODB ?= $(BME_RESULTS)/5_1_grt.odb
HOLD_GAP_FLOW_SDC ?= $(BME_RESULTS)/4_cts.sdc
HOLD_GAP_SIGNOFF_ODB ?= $(BME_ECO_RESULTS)/6_final.odb
HOLD_GAP_SIGNOFF_STA ?= $(BME_ROOT)/build/signoff/bme/timing/func/FF/sta.tcl
HOLD_GAP_SIGNOFF_SDC ?= $(BME_ROOT)/constraints/bme_func.sdc
HOLD_GAP_DIR ?= $(BME_WORK)/hold_gap

$(HOLD_GAP_DIR)/placement.tsv: $(HOLD_GAP_PLACEMENT_ODB)
$(HOLD_GAP_DIR)/global_route.tsv: $(HOLD_GAP_GLOBAL_ROUTE_ODB)
$(HOLD_GAP_DIR)/placement.tsv $(HOLD_GAP_DIR)/global_route.tsv: $(HOLD_GAP_DIR)/%.tsv: $(HOLD_GAP_FLOW_SDC)
	mkdir -p $(HOLD_GAP_DIR)
	HOLD_GAP_SIDE=$* HOLD_GAP_ODB=$(filter %.odb,$^) HOLD_GAP_OUT=$@ HOLD_GAP_FLOW_SDC=$(HOLD_GAP_FLOW_SDC) \
		$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_$*
	test -s $@

$(HOLD_GAP_DIR)/extracted.tsv: $(HOLD_GAP_SIGNOFF_ODB) $(HOLD_GAP_SIGNOFF_STA)
	mkdir -p $(HOLD_GAP_DIR)
	HOLD_GAP_SIDE=extracted HOLD_GAP_ODB=$< HOLD_GAP_OUT=$@ HOLD_GAP_SIGNOFF_STA=$(HOLD_GAP_SIGNOFF_STA) \
		HOLD_GAP_SIGNOFF_SDC=$(HOLD_GAP_SIGNOFF_SDC) \
		$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_extracted
	test -s $@

hold-gap: $(HOLD_GAP_DIR)/placement.tsv $(HOLD_GAP_DIR)/global_route.tsv $(HOLD_GAP_DIR)/extracted.tsv
	python3 $(BME_FLOW_DIR)/scripts/hold_gap.py $(HOLD_GAP_DIR)

# CI stops after global placement.
ci-place: floorplan
	$(BME_ORFS) $(BME_RESULTS)/3_3_place_gp.odb
	$(BME_ORFS) run RUN_SCRIPT=$(BME_FLOW_DIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check_place
	python3 $(BME_ROOT)/scripts/check_floorplan.py $(BME_OBJECTS)/3_3_place_gp_legal.odb $(BME_RESULTS)/1_synth.odb

check-floorplan-bad:
	mkdir -p $(BME_WORK)/bad
	cd $(BME_ROOT) && PLACED_ODB=$(BME_OBJECTS)/3_3_place_gp_legal.odb BAD_ODB=$(BME_WORK)/bad/3_3_place_gp.odb \
		$(BME_OPENROAD) tests/cases/floorplan_bad_orientation.tcl
	! python3 $(BME_ROOT)/scripts/check_floorplan.py $(BME_WORK)/bad/3_3_place_gp.odb $(BME_RESULTS)/1_synth.odb
	mkdir -p $(BME_WORK)/bad/plan
	cd $(BME_ROOT) && SYNTH_ODB=$(BME_RESULTS)/1_synth.odb BAD_ODB=$(BME_WORK)/bad/plan/1_synth.odb \
		$(BME_OPENROAD) tests/cases/plan_overfull.tcl
	cd $(BME_ROOT) && ! BME_RESULTS=$(BME_WORK)/bad/plan BME_OBJECTS=$(BME_WORK)/bad/plan \
		$(BME_OPENROAD) $(BME_FLOW_DIR)/scripts/plan.tcl > $(BME_WORK)/bad/plan/plan.log 2>&1
	grep "more than one point from 54%" $(BME_WORK)/bad/plan/plan.log

# Shift through every chain on the final netlist
SCAN_CHECK_ODB ?= $(BME_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(BME_OBJECTS)/scan_chains.tsv

scan-check:
	python3 $(BME_ROOT)/scripts/scan_shift_check.py $(SCAN_CHECK_ODB) $(SCAN_CHAINS) --work $(BME_WORK)/scan_check

# The swap, the trace and the shift check each fail on a bad input
scan-check-bad:
	mkdir -p $(BME_WORK)/bad
	cd $(BME_ROOT) && ! SYNTH_ODB=$(BME_RESULTS)/1_synth.odb \
		$(BME_OPENROAD) tests/cases/scan_plain_flop.tcl > $(BME_WORK)/bad/scan_swap.log 2>&1
	grep -q "storage cells are not scan flops" $(BME_WORK)/bad/scan_swap.log
	cd $(BME_ROOT) && ! STITCHED_ODB=$(BME_RESULTS)/3_3_place_gp.odb BROKEN_ODB=$(BME_WORK)/bad/scan_broken.odb OBJECTS_DIR=$(BME_WORK)/bad \
		$(BME_OPENROAD) tests/cases/scan_broken_chain.tcl > $(BME_WORK)/bad/scan_trace.log 2>&1
	grep -q "chain 3: 2 scan inputs on one net" $(BME_WORK)/bad/scan_trace.log
	! python3 $(BME_ROOT)/scripts/scan_shift_check.py $(BME_WORK)/bad/scan_broken.odb $(BME_OBJECTS)/scan_chains.tsv \
		--work $(BME_WORK)/bad/scan_check > $(BME_WORK)/bad/scan_shift.log
	grep -q "chain 3 (.*) FAIL" $(BME_WORK)/bad/scan_shift.log

flow-clean:
	rm -rf $(BME_WORK)/results $(BME_WORK)/logs $(BME_WORK)/reports $(BME_WORK)/objects $(BME_WORK)/bad

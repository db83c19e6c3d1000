# Hand-off views of bme and the check of its Liberty models

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VIEWS_THREADS ?= 4

# Final database
# For a database without a tree or wires, set VIEWS_CLOCKS=ideal and an empty
# VIEWS_SPEF: parasitics are then estimated from placement.
VIEWS_RESULTS ?= $(VIEWS_ROOT)/build/flow/results/asap7/bme/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_CLOCKS ?= propagated
VIEWS_DIR ?= $(VIEWS_ROOT)/build/views

VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func ring shift
VIEWS_MODELS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%_early.lib)
VIEWS_FILES = $(VIEWS_DIR)/bme.gds $(VIEWS_DIR)/bme.lef $(VIEWS_DIR)/bme.v \
	$(VIEWS_MODELS) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%.spef) \
	$(VIEWS_MODES:%=$(VIEWS_DIR)/bme_%.sdc) $(VIEWS_DIR)/bme_pin_order.cfg

# Libraries of each corner
# The SRAMs have a typical view only, and it stands in at every corner.
VIEWS_LIB_LIST_SS = WC_NLDM_LIB_FILES
VIEWS_LIB_LIST_TT = TC_NLDM_LIB_FILES
VIEWS_LIB_LIST_FF = BC_NLDM_LIB_FILES
VIEWS_PRINT = $(MAKE) --no-print-directory -s -C $(VIEWS_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk WORK_HOME=$(VIEWS_ROOT)/build/flow print-$(1) | sed -n 's/^$(1): //p'
views_libs = $$(cat $(VIEWS_DIR)/libs_$(1).txt)
VIEWS_LIB_LISTS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/libs_%.txt)

# Make would delete the lists as intermediate files after the models, and the
# check reads them again.
.SECONDARY: $(VIEWS_LIB_LISTS)

VIEWS_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CLOCKS=$(VIEWS_CLOCKS) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_LOG = $(VIEWS_DIR)/logs

LIBERTY_CHECK = cd $(VIEWS_ROOT) && python3 scripts/liberty_check.py --odb $(VIEWS_ODB) --views $(VIEWS_DIR) \
	--clocks $(VIEWS_CLOCKS) --threads $(VIEWS_THREADS)
LIBERTY_CHECK_BAD = $(VIEWS_DIR)/bad

.PHONY: views views-models liberty-check liberty-check-bad

views: $(VIEWS_FILES)

views-models: $(VIEWS_MODELS)

$(VIEWS_DIR)/libs_%.txt: $(VIEWS_ROOT)/flow/config.mk
	mkdir -p $(VIEWS_DIR)
	echo $$($(call VIEWS_PRINT,$(VIEWS_LIB_LIST_$*))) $$($(call VIEWS_PRINT,ADDITIONAL_LIBS)) > $@.tmp
	grep -q "\.lib" $@.tmp
	mv $@.tmp $@

# Layout
$(VIEWS_DIR)/bme.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bme.lef $(VIEWS_DIR)/bme.v &: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/scripts/views_layout.tcl
	mkdir -p $(VIEWS_LOG)
	cd $(VIEWS_ROOT) && $(VIEWS_OPENROAD) flow/scripts/views_layout.tcl > $(VIEWS_LOG)/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/layout.log; exit 1; }
	grep '^views_layout:' $(VIEWS_LOG)/layout.log

$(VIEWS_DIR)/bme_pin_order.cfg: $(VIEWS_ROOT)/flow/pin_order.cfg
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
# Without one, the placed database is estimated in a session of its own.
VIEWS_SPEF_SOURCE = $(if $(VIEWS_SPEF),$(VIEWS_SPEF),$(VIEWS_DIR)/work/bme_estimated.spef)

$(VIEWS_DIR)/work/bme_estimated.spef: $(VIEWS_ODB) $(VIEWS_DIR)/bme_views.sdc $(VIEWS_DIR)/libs_SS.txt \
		$(VIEWS_ROOT)/flow/scripts/views_parasitics.tcl
	mkdir -p $(VIEWS_LOG) $(dir $@)
	cd $(VIEWS_ROOT) && VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SPEF_OUT=$@ \
		$(VIEWS_OPENROAD) flow/scripts/views_parasitics.tcl > $(VIEWS_LOG)/parasitics.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/parasitics.log; exit 1; }
	grep '^views_parasitics:' $(VIEWS_LOG)/parasitics.log

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%.spef): $(VIEWS_SPEF_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Liberty models, one session a corner
$(VIEWS_DIR)/bme_views.sdc: $(VIEWS_ROOT)/constraints/bme_func.sdc $(VIEWS_ROOT)/constraints/bme_common.tcl \
		$(VIEWS_ROOT)/flow/scripts/views_sdc.tcl
	cd $(VIEWS_ROOT) && tclsh flow/scripts/views_sdc.tcl $@

# The late model answers setup and the latest clock-to-output delay, the
# early one (read with read_liberty -min) hold and the earliest. They differ
# only in their clock-to-output tables. The session writes the model, the
# layout's own timing and one model for each slew on the data inputs, and
# views_tables.tcl puts their tables into both.
VIEWS_WORK = $(VIEWS_DIR)/work
views_data_models = $$(ls $(VIEWS_WORK)/bme_$(1)_data_*.lib)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%.lib): $(VIEWS_DIR)/bme_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/bme_%.spef \
		$(VIEWS_DIR)/bme_views.sdc $(VIEWS_DIR)/libs_%.txt $(VIEWS_ROOT)/flow/scripts/views_model.tcl \
		$(VIEWS_ROOT)/flow/scripts/views_forward.tcl $(VIEWS_ROOT)/flow/scripts/views_tables.tcl
	mkdir -p $(VIEWS_LOG) $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/bme_$*_data_*.lib
	cd $(VIEWS_ROOT) && VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
		$(VIEWS_OPENROAD) flow/scripts/views_model.tcl > $(VIEWS_LOG)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/model_$*.log; exit 1; }
	grep '^views_model:\|^worst slack' $(VIEWS_LOG)/model_$*.log
	tclsh $(VIEWS_ROOT)/flow/scripts/views_forward.tcl $(VIEWS_WORK)/bme_$*.lib $(VIEWS_WORK)/bme_$*_forwarded.lib
	tclsh $(VIEWS_ROOT)/flow/scripts/views_tables.tcl $(VIEWS_WORK)/bme_$*_forwarded.lib $(VIEWS_WORK)/bme_$*_timing.tsv \
		max bme_$* $@ $(call views_data_models,$*)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/bme_%_early.lib): $(VIEWS_DIR)/bme_%_early.lib: $(VIEWS_DIR)/bme_%.lib
	tclsh $(VIEWS_ROOT)/flow/scripts/views_tables.tcl $(VIEWS_WORK)/bme_$*_forwarded.lib $(VIEWS_WORK)/bme_$*_timing.tsv \
		min bme_$*_early $@ $(call views_data_models,$*)

# Constraints of each mode as read on the layout, written back flat
$(VIEWS_MODES:%=$(VIEWS_DIR)/bme_%.sdc): $(VIEWS_DIR)/bme_%.sdc: $(VIEWS_ROOT)/constraints/bme_%.sdc \
		$(VIEWS_ROOT)/constraints/bme_common.tcl $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_DIR)/libs_SS.txt \
		$(VIEWS_ROOT)/flow/scripts/views_mode.tcl
	mkdir -p $(VIEWS_LOG)
	cd $(VIEWS_ROOT) && VIEWS_MODE=$* VIEWS_LIBS="$(call views_libs,SS)" \
		$(VIEWS_OPENROAD) flow/scripts/views_mode.tcl > $(VIEWS_LOG)/mode_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/mode_$*.log; exit 1; }
	grep '^views_mode:' $(VIEWS_LOG)/mode_$*.log

# Each model against the layout at its own corner
liberty-check: $(VIEWS_MODELS) $(VIEWS_LIB_LISTS)
	$(LIBERTY_CHECK) --work $(VIEWS_DIR)/liberty_check \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(call views_libs,$(corner))")

# The check once on a bad model, at SS: one arc shifted by 20 ps and one
# removed, in the late and the early model alike. It must exit with 1 and
# name both.
liberty-check-bad: $(VIEWS_DIR)/bme_SS.lib $(VIEWS_DIR)/bme_SS_early.lib $(VIEWS_DIR)/bme_SS.spef $(VIEWS_DIR)/libs_SS.txt
	mkdir -p $(LIBERTY_CHECK_BAD)
	tclsh $(VIEWS_ROOT)/tests/cases/liberty_broken_arcs.tcl $(VIEWS_DIR)/bme_SS.lib $(LIBERTY_CHECK_BAD)/bme_SS.lib
	tclsh $(VIEWS_ROOT)/tests/cases/liberty_broken_arcs.tcl $(VIEWS_DIR)/bme_SS_early.lib $(LIBERTY_CHECK_BAD)/bme_SS_early.lib
	$(LIBERTY_CHECK) --work $(LIBERTY_CHECK_BAD)/check --corner SS "$(call views_libs,SS)" \
		--model SS $(LIBERTY_CHECK_BAD)/bme_SS.lib --early-model SS $(LIBERTY_CHECK_BAD)/bme_SS_early.lib \
		> $(LIBERTY_CHECK_BAD)/liberty_check.log 2>&1; test $$? = 1
	grep 'FAIL  blk_data\[0\] rise, setup to clk rise' $(LIBERTY_CHECK_BAD)/check/arcs_SS.txt
	grep 'FAIL  no arc in the model for blk_data\[1\] rise, hold to clk rise' $(LIBERTY_CHECK_BAD)/liberty_check.log

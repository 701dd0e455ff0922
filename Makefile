# Island-CWB build

FLOW_HOME ?= /opt/orfs/flow
ENTRIES ?= 64
NUM_CORES ?= 8
PYTHON_EXE ?= python3
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

# The platform assigns DONT_USE_CELLS itself, so only the command line can extend it.
# DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	ENTRIES=$(ENTRIES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/island_cwb
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/island_cwb/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/island_cwb/$(FLOW_VARIANT)

.PHONY: synth units floorplan place cts grt route eco final corners views model power-quick power-breakdown signoff ci picture clock-picture congestion clean-flow

# Flow stages
synth floorplan place: | $(FLOW_WORK)
	$(ORFS) $@

# Timing repair after the tree runs one corner and mode a session, once for each
# new tree: fast for hold and then slow for setup and hold in func, fast for hold
# in shift, after the slow session has balanced the crossings, and last slow for
# setup in func with the hold buffers held.
REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl REPAIR_STAGE=4_cts
cts: | $(FLOW_WORK)
	$(ORFS) cts
	if [ ! $(FLOW_LOGS)/4_5_repair_slow_setup.log -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  $(REPAIR) REPAIR_CORNER=fast RUN_LOG_NAME_STEM=4_2_repair_fast && \
	  $(REPAIR) REPAIR_CORNER=slow RUN_LOG_NAME_STEM=4_3_repair_slow && \
	  $(REPAIR) REPAIR_CORNER=fast REPAIR_MODE=shift RUN_LOG_NAME_STEM=4_4_repair_fast_shift && \
	  $(REPAIR) REPAIR_CORNER=slow REPAIR_MODE=setup RUN_LOG_NAME_STEM=4_5_repair_slow_setup; \
	fi

# Global routing alone, to judge overflow and timing before detailed routing
grt: | $(FLOW_WORK)
	$(ORFS) grt

route: grt
	$(ORFS) route

# Threshold-voltage ECO on the filled database, once for each new route: setup
# slack at SS is recorded, hold is mended at FF in both modes and at SS in shift,
# and then setup and hold at SS, with the drivers of nets over the slew limit sped
# up at FF and SS. Its cells keep their place and wires, so the final report and
# the GDS follow from its result.
ECO = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STAGE=6_1_fill
# Leakage recovery after the ECO: cells with setup slack move up one threshold
# voltage at SS in func, the later sessions undo any swap that takes a path under
# its margin (hold at FF in both modes, setup at SS in shift and func), and the
# last writes the database at TT.
LEAKAGE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/leakage_recovery.tcl ECO_STAGE=6_1_fill
eco: | $(FLOW_WORK)
	$(ORFS) $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc
	if [ ! $(FLOW_LOGS)/6_1_eco_7_leakage_6_apply.log -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	  $(ECO) ECO_CORNER=slow ECO_MODE=func ECO_ACTION=record RUN_LOG_NAME_STEM=6_1_eco_1_record && \
	  $(ECO) ECO_CORNER=fast ECO_MODE=func ECO_ACTION=hold RUN_LOG_NAME_STEM=6_1_eco_2_hold && \
	  $(ECO) ECO_CORNER=fast ECO_MODE=shift ECO_ACTION=hold RUN_LOG_NAME_STEM=6_1_eco_3_hold && \
	  $(ECO) ECO_CORNER=slow ECO_MODE=shift ECO_ACTION=hold RUN_LOG_NAME_STEM=6_1_eco_4_hold && \
	  $(ECO) ECO_CORNER=slow ECO_MODE=func ECO_ACTION=setup RUN_LOG_NAME_STEM=6_1_eco_5_setup && \
	  $(ECO) ECO_CORNER=slow ECO_MODE=func ECO_ACTION=apply RUN_LOG_NAME_STEM=6_1_eco_6_apply && \
	  $(LEAKAGE) LEAKAGE_CORNER=slow LEAKAGE_MODE=func LEAKAGE_ACTION=swap RUN_LOG_NAME_STEM=6_1_eco_7_leakage_1_swap && \
	  $(LEAKAGE) LEAKAGE_CORNER=fast LEAKAGE_MODE=func LEAKAGE_ACTION=hold RUN_LOG_NAME_STEM=6_1_eco_7_leakage_2_hold && \
	  $(LEAKAGE) LEAKAGE_CORNER=fast LEAKAGE_MODE=shift LEAKAGE_ACTION=hold RUN_LOG_NAME_STEM=6_1_eco_7_leakage_3_hold && \
	  $(LEAKAGE) LEAKAGE_CORNER=slow LEAKAGE_MODE=shift LEAKAGE_ACTION=setup RUN_LOG_NAME_STEM=6_1_eco_7_leakage_4_setup && \
	  $(LEAKAGE) LEAKAGE_CORNER=slow LEAKAGE_MODE=func LEAKAGE_ACTION=setup RUN_LOG_NAME_STEM=6_1_eco_7_leakage_5_setup && \
	  $(LEAKAGE) LEAKAGE_CORNER=typical LEAKAGE_MODE=func LEAKAGE_ACTION=apply RUN_LOG_NAME_STEM=6_1_eco_7_leakage_6_apply; \
	fi

final: | $(FLOW_WORK)
	$(ORFS) finish

# Timing and clock figures of a stage, one corner a session
REPORT_STAGE ?= 6_final
corners: | $(FLOW_WORK)
	pids=""; \
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/corner_report.tcl REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_$$corner > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do cat $(FLOW_LOGS)/$(REPORT_STAGE)_report_$$corner.log; done; \
	exit $$status

# Quick power estimate of a stage at the typical corner, with a sign-off run's
# workload activity, e.g. make power-quick QUICK_STAGE=4_cts
QUICK_STAGE ?= 4_cts
QUICK_ACTIVITY ?= build/signoff/island_cwb/activity/activity.tcl
power-quick: | $(FLOW_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_quick.tcl QUICK_STAGE=$(QUICK_STAGE) \
	  QUICK_ACTIVITY=$(abspath $(QUICK_ACTIVITY)) RUN_LOG_NAME_STEM=$(QUICK_STAGE)_power_quick

# Power of a sign-off run by group, clock gate and SRAM port, e.g.
# make power-breakdown SIGNOFF_RUN=build/signoff/island_cwb POWER_OUT=build/power/island_cwb
SIGNOFF_RUN ?= build/signoff/island_cwb
POWER_OUT ?= build/power/$(notdir $(SIGNOFF_RUN))
power-breakdown:
	mkdir -p $(dir $(POWER_OUT))
	openroad -no_init -no_splash -python -exit flow/power_breakdown.py $(SIGNOFF_RUN) $(POWER_OUT)

# Cells by unit, from a hierarchical synthesis of its own
units: | $(FLOW_WORK)
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(FLOW_WORK)/results/asap7/island_cwb/units/1_2_yosys.v
	tclsh flow/unit_cells.tcl $(FLOW_REPORTS)/units/synth_stat.txt

# Hand-off and sign-off
# Views for the chip: the block's flat timing, then the models, constraints and
# abstract, each checked, and a doctored file for each check that must fail it.
# Every session runs one mode at one corner; the six mode and corner pairs run
# side by side, each in sessions of its own, and their logs follow in turn.
HANDOFF ?= build/handoff
views: | $(FLOW_WORK)
	@for stem in odb spef gds v; do \
	  test -f $(FLOW_RESULTS)/6_final.$$stem || { echo "views: $(FLOW_RESULTS)/6_final.$$stem is missing, run make final first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/timing $(HANDOFF)/check
	pids=""; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    ( ($(ORFS) run VIEW_DIR=$(CURDIR)/$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/views_flat.tcl VIEW_MODE=$$mode VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_flat_$${mode}_$$corner) && \
	      ($(ORFS) run VIEW_DIR=$(CURDIR)/$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_MODE=$$mode VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$${mode}_$$corner) && \
	      tclsh flow/views_early.tcl $(HANDOFF)/island_cwb_$${mode}_$$corner.lib $(HANDOFF)/timing/model_$${mode}_$$corner.txt \
	        $(HANDOFF)/island_cwb_$${mode}_$${corner}_early.lib ) > $(HANDOFF)/check/views_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do for corner in slow typical fast; do cat $(HANDOFF)/check/views_$${mode}_$$corner.log; done; done; \
	if [ $$status -ne 0 ]; then echo "views: a timing view failed, see $(HANDOFF)/check/views_*.log"; exit 1; fi
	for mode in func shift; do \
	  tclsh flow/views_sdc.tcl $$mode $(HANDOFF)/timing $(HANDOFF) || exit 1; \
	done
	$(ORFS) run VIEW_DIR=$(CURDIR)/$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/island_cwb.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/island_cwb.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/island_cwb.spef
	status=0; \
	export VIEW_LIBS_SLOW="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	export VIEW_LIBS_TYPICAL="$$($(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') $$($(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	export VIEW_LIBS_FAST="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"; \
	for mode in func shift; do \
	  VIEW_DIR=$(HANDOFF) VIEW_MODE=$$mode sta -no_splash -exit flow/views_check.tcl > $(HANDOFF)/check/models_$$mode.log 2>&1 || status=1; \
	  cat $(HANDOFF)/check/models_$$mode.log; \
	  for corner in slow typical fast; do \
	    (cd $(HANDOFF) && VIEW_MODE=$$mode VIEW_CORNER=$$corner sta -no_splash -exit $(CURDIR)/flow/views_sdc_check.tcl) > $(HANDOFF)/check/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v '^Warning 1212' $(HANDOFF)/check/sdc_$${mode}_$$corner.log; \
	    (cd $(HANDOFF) && VIEW_MODE=$$mode VIEW_CORNER=$$corner sta -no_splash -exit $(CURDIR)/flow/views_model_check.tcl) > $(HANDOFF)/check/model_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v '^Warning 1212' $(HANDOFF)/check/model_$${mode}_$$corner.log; \
	  done; \
	done; \
	sed 's/\[get_ports half_phase\]/[get_ports half_phase_out]/' $(HANDOFF)/island_cwb_func.sdc > $(HANDOFF)/check/bad_func.sdc; \
	grep -q half_phase_out $(HANDOFF)/check/bad_func.sdc || status=1; \
	if (cd $(HANDOFF) && VIEW_SDC=check/bad_func.sdc VIEW_MODE=func VIEW_CORNER=slow sta -no_splash -exit $(CURDIR)/flow/views_sdc_check.tcl) > $(HANDOFF)/check/bad_sdc.log 2>&1 \
	   || ! grep -q "port 'half_phase_out' not found" $(HANDOFF)/check/bad_sdc.log; then \
	  echo "views: the constraints with a port that matches nothing were not caught"; status=1; \
	else echo "bad input caught: the sdc check failed on check/bad_func.sdc" >> $(HANDOFF)/check/bad_sdc.log; fi; \
	grep -v '^Warning 1212' $(HANDOFF)/check/bad_sdc.log; \
	grep -v '^set_multicycle_path' $(HANDOFF)/island_cwb_func_top.sdc > $(HANDOFF)/check/bad_func_top.sdc; \
	cmp -s $(HANDOFF)/island_cwb_func_top.sdc $(HANDOFF)/check/bad_func_top.sdc && status=1; \
	if (cd $(HANDOFF) && VIEW_SDC=check/bad_func_top.sdc VIEW_MODE=func VIEW_CORNER=slow sta -no_splash -exit $(CURDIR)/flow/views_model_check.tcl) > $(HANDOFF)/check/bad_model.log 2>&1 \
	   || ! grep -q "^south_in .*FAIL" $(HANDOFF)/check/bad_model.log; then \
	  echo "views: the top level without the South multicycle paths was not caught"; status=1; \
	else echo "bad input caught: the model check failed on check/bad_func_top.sdc" >> $(HANDOFF)/check/bad_model.log; fi; \
	grep -v '^Warning 1212' $(HANDOFF)/check/bad_model.log; \
	tclsh flow/views_manifest.tcl $(HANDOFF) $(FLOW_RESULTS) $(FLOW_VARIANT) || status=1; \
	exit $$status

model:
	$(MAKE) -C model

# Everything from a clean checkout to GDS, the sign-off command and our own checks
signoff:
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) tests/run_signoff.sh

$(FLOW_WORK):
	mkdir -p $@

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) tests/run_ci.sh

# Layout picture of a stage's database, e.g. make picture STAGE=3_place
STAGE ?= 3_place
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_WORK)/results/asap7/island_cwb/$(FLOW_VARIANT)/$(STAGE).odb PICTURE_BOXES=build/picture/$(STAGE).boxes openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py build/picture/$(STAGE).boxes build/picture/$(STAGE).gds runs/$(STAGE).png

# Clock network of a stage's database, e.g. make clock-picture STAGE=6_final
clock-picture:
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_WORK)/results/asap7/island_cwb/$(FLOW_VARIANT)/$(STAGE).odb PICTURE_BOXES=build/picture/$(STAGE)_clock.boxes openroad -no_init -no_splash -exit flow/clock_picture.tcl
	$(PYTHON_EXE) flow/picture.py build/picture/$(STAGE)_clock.boxes build/picture/$(STAGE)_clock.gds runs/$(STAGE)_clock.png

# Routing-demand map of a globally routed stage from its guides, e.g. make congestion
CONGESTION_STAGE ?= 5_1_grt
congestion:
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_WORK)/results/asap7/island_cwb/$(FLOW_VARIANT)/$(CONGESTION_STAGE).odb PICTURE_BOXES=build/picture/$(CONGESTION_STAGE)_congestion.boxes openroad -no_init -no_splash -exit flow/congestion_map.tcl
	$(PYTHON_EXE) flow/picture.py build/picture/$(CONGESTION_STAGE)_congestion.boxes build/picture/$(CONGESTION_STAGE)_congestion.gds runs/$(CONGESTION_STAGE)_congestion.png

# Four-state Icarus run: no control output unknown after the resets
four-state:
	tests/four_state/run.sh

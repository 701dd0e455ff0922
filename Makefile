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

.PHONY: synth units floorplan place cts grt route final corners views model signoff ci picture clean-flow

# Flow stages
synth floorplan place: | $(FLOW_WORK)
	$(ORFS) $@

# Timing repair after the tree runs one corner a session, fast for hold and then
# slow for setup and hold, once for each new tree.
cts: | $(FLOW_WORK)
	$(ORFS) cts
	if [ ! $(FLOW_LOGS)/4_3_repair_slow.log -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl REPAIR_STAGE=4_cts REPAIR_CORNER=fast RUN_LOG_NAME_STEM=4_2_repair_fast && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl REPAIR_STAGE=4_cts REPAIR_CORNER=slow RUN_LOG_NAME_STEM=4_3_repair_slow; \
	fi

# Global routing alone, to judge overflow and timing before detailed routing
grt route: | $(FLOW_WORK)
	$(ORFS) $@

final: | $(FLOW_WORK)
	$(ORFS) finish

# Timing and clock figures of a stage, one corner a session
REPORT_STAGE ?= 6_final
corners: | $(FLOW_WORK)
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/corner_report.tcl REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_$$corner || exit 1; \
	done

# Cells by unit, from a hierarchical synthesis of its own
units: | $(FLOW_WORK)
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(FLOW_WORK)/results/asap7/island_cwb/units/1_2_yosys.v
	tclsh flow/unit_cells.tcl $(FLOW_REPORTS)/units/synth_stat.txt

# Hand-off and sign-off
views: final
	$(ORFS) generate_abstract

model:
	$(MAKE) -C model

signoff: final
	signoff run signoff/island_cwb.toml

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

# Four-state Icarus run: no control output unknown after the resets
four-state:
	tests/four_state/run.sh

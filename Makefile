# Epsomite-MEE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
BUILD := build/mee
RESULTS := $(BUILD)/results/asap7/mee/$(FLOW_VARIANT)
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# DFFHQx4 has no scan twin, and the platform file overwrites DONT_USE_CELLS, so it is given here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ROOT)/$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: fourstate fourstate-fault all synth floorplan place place-timing power-sources report-placed check-placed check-floorplan check-floorplan-fault early ci \
  ci-signoff model clean-flow

all: place

# Flow stages
synth:
	$(ORFS) synth

# ORFS does not track the outline and some hook scripts, so a stage is cleared when one of them is newer
FLOORPLAN_FILES := flow/config.mk flow/outline.mk flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl \
  flow/pdn_check.tcl
PLACE_FILES := flow/scan_stitch.tcl

floorplan: synth
	@for file in $(FLOORPLAN_FILES); do \
	  if [ -f $(RESULTS)/2_1_floorplan.odb ] && [ $$file -nt $(RESULTS)/2_1_floorplan.odb ]; then \
	    echo "floorplan: $$file changed, clearing the floorplan"; rm -f $(RESULTS)/2_* $(RESULTS)/3_*; break; \
	  fi; \
	done
	$(ORFS) floorplan

place: floorplan
	@for file in $(PLACE_FILES); do \
	  if [ -f $(RESULTS)/3_3_place_gp.odb ] && [ $$file -nt $(RESULTS)/3_3_place_gp.odb ]; then \
	    echo "place: $$file changed, clearing the placement"; rm -f $(RESULTS)/3_*; break; \
	  fi; \
	done
	$(ORFS) place

place-timing: place
	$(ORFS) place_repair_timing

# Feed points for the drop analysis, to copy into signoff/mee.toml
power-sources: floorplan
	MEE_CHECK_DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/power_sources.tcl

# Checks on the placed design
check-placed: place
	for mode in func shift; do \
	  MEE_CHECK_DB=$(RESULTS)/3_place.odb MEE_FLOW_HOME=$(FLOW_HOME) MEE_MODE=$$mode $(OPENROAD) flow/check_placed.tcl || exit 1; \
	done

report-placed: place
	MEE_CHECK_DB=$(RESULTS)/3_place.odb MEE_FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/report_placed.tcl

LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))

check-floorplan: place
	MEE_CHECK_DB=$(RESULTS)/2_floorplan.odb MEE_STAGE=floorplan $(LAYER_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl
	MEE_CHECK_DB=$(RESULTS)/3_place.odb MEE_STAGE=placed $(LAYER_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# The rule script must fail on the bad floorplan kept in tests/cases
check-floorplan-fault:
	@if MEE_CHECK_DB=tests/cases/floorplan_bad.def MEE_STAGE=placed FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the rule script passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-fault: the rule script failed the bad floorplan, as it must"; \
	fi

early: place synth
	signoff run signoff/mee.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb
	signoff run signoff/mee_short.toml -j $(NUM_CORES) --early $(RESULTS)/1_2_yosys.v

# Four-state reset check, and its fault, which must fail
fourstate:
	tests/fourstate/run.sh

fourstate-fault:
	@if tests/fourstate/run.sh --fault > build/fourstate_fault.log 2>&1; then \
	  echo "fourstate-fault: the check passed a design with a reset removed"; exit 1; \
	else \
	  echo "fourstate-fault: the check failed the design with a reset removed, as it must"; \
	fi

# Continuous integration
ci-signoff:
	signoff run signoff/mee.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mee.ci

ci: ci-signoff fourstate-fault fourstate check-floorplan-fault check-placed check-floorplan early

# Model checks, outside CI
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)/results/asap7/mee/$(FLOW_VARIANT) $(BUILD)/logs/asap7/mee/$(FLOW_VARIANT) \
	  $(BUILD)/reports/asap7/mee/$(FLOW_VARIANT) $(BUILD)/objects/asap7/mee/$(FLOW_VARIANT)

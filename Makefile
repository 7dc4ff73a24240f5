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

# The trial variants 'band', 'stagger' and 'pad' read flow/band.mk, flow/stagger.mk and flow/pad.mk, which include
# flow/config.mk
TRIAL_VARIANTS := band stagger pad
ifneq ($(filter $(FLOW_VARIANT),$(TRIAL_VARIANTS)),)
DESIGN_CONFIG := $(ROOT)/flow/$(FLOW_VARIANT).mk
else
DESIGN_CONFIG := $(ROOT)/flow/config.mk
endif
ORFS := $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(ROOT)/$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: fourstate fourstate-fault all synth floorplan place cts grt route route-continue finish eco scan-netlist short place-timing power-sources \
  signoff views check-views check-views-fault picture congestion-map drop-map hotspots cut-demand rotated-macro-trial \
  report-placed check-placed check-placed-func check-placed-shift check-reorder check-floorplan check-floorplan-fault early early-mee \
  early-short ci ci-signoff ci-flow ci-checks onehot onehot-fault \
  model clean-flow

all: place

# Flow stages. Each stage is redone when the content of its inputs changes (flow/stamp.sh), and ORFS's own date
# rules are kept from redoing it otherwise.
STAMP := flow/stamp.sh
ifeq ($(FLOW_VARIANT),short)
SYNTH_INPUTS := $(BUILD)/results/asap7/mee/base/3_scan.v flow/config.mk
else
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/config.mk
endif
FLOORPLAN_INPUTS := flow/floorplan.mk flow/outline.mk flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl \
  flow/pdn_check.tcl constraints/mee_func.sdc constraints/mee_flow.sdc
ifeq ($(FLOW_VARIANT),band)
FLOORPLAN_INPUTS += flow/band.mk flow/band_density.tcl
endif
ifeq ($(FLOW_VARIANT),stagger)
FLOORPLAN_INPUTS += flow/stagger.mk flow/macros_stagger.tcl
endif
ifeq ($(FLOW_VARIANT),pad)
FLOORPLAN_INPUTS += flow/pad.mk
endif
PLACE_INPUTS := flow/place.mk flow/scan_stitch.tcl flow/port_bounds.tcl flow/port_bounds_release.tcl
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/clock_gate_split.tcl flow/clock_trunk.tcl flow/cts_post.tcl flow/scan_chains.tcl flow/scan_reorder.tcl \
  flow/vt_swap.tcl flow/repair_again.tcl flow/hold_repair.tcl
GRT_INPUTS := flow/grt.mk flow/route_pre.tcl
ROUTE_INPUTS := flow/route.mk flow/route_snapshots.tcl flow/route_continue.tcl flow/route_strip.py flow/route_strip.tcl

# The short variant copies its netlist in synthesis. A stand-in for the canonical RTLIL, as old as that netlist,
# keeps ORFS from copying it again at every stage.
synth:
	$(STAMP) check $(RESULTS) synth $(SYNTH_INPUTS)
ifeq ($(FLOW_VARIANT),short)
	mkdir -p $(RESULTS)
	touch -r $(word 1,$(SYNTH_INPUTS)) $(RESULTS)/1_1_yosys_canonicalize.rtlil
endif
	$(ORFS) synth
	$(STAMP) write $(RESULTS) synth $(SYNTH_INPUTS)

floorplan: synth
	$(STAMP) check $(RESULTS) floorplan $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan
	$(STAMP) write $(RESULTS) floorplan $(FLOORPLAN_INPUTS)

place: floorplan
	$(STAMP) check $(RESULTS) place $(PLACE_INPUTS)
	$(ORFS) place
	$(STAMP) write $(RESULTS) place $(PLACE_INPUTS)

# Hold is repaired after ORFS's tree stage (flow/hold_repair.tcl): with both corners loaded and ctl_clk's paths left
# out, then at each corner alone, slow before fast. The fast session writes the stage's database.
HOLD_STEPS := 4_2_hold_both:4_1_cts:slow,fast 4_3_hold_slow:4_2_hold_both:slow 4_4_hold_fast:4_3_hold_slow:fast
cts: place
	$(STAMP) check $(RESULTS) cts $(CTS_INPUTS)
	$(ORFS) cts
	$(STAMP) fresh $(RESULTS) cts $(CTS_INPUTS) || for step in $(HOLD_STEPS); do \
	  set -- $$(echo $$step | tr : ' '); \
	  MEE_HOLD_INPUT=$$2.odb MEE_HOLD_OUTPUT=$$1.odb $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold_repair.tcl \
	    CORNERS="$$(echo $$3 | tr , ' ')" RUN_LOG_NAME_STEM=$$1 || exit 1; \
	done
	$(STAMP) fresh $(RESULTS) cts $(CTS_INPUTS) || cp $(RESULTS)/4_4_hold_fast.odb $(RESULTS)/4_cts.odb
	$(STAMP) write $(RESULTS) cts $(CTS_INPUTS)

grt: cts
	$(STAMP) check $(RESULTS) grt $(GRT_INPUTS)
	$(ORFS) grt
	$(STAMP) write $(RESULTS) grt $(GRT_INPUTS)

# The route stage ends at the router's database with fill cells. The eco stage writes 5_route.odb from it.
route: grt
	$(STAMP) check $(RESULTS) route $(ROUTE_INPUTS)
	$(ORFS) 5_3_fillcell
	$(STAMP) write $(RESULTS) route $(ROUTE_INPUTS)

# Continue a detailed route that a session's end stopped, or that ended its passes with violations left, from the
# router's last saved pass (flow/route_continue.tcl), then finish the route stage. Only a route started with the
# current inputs is continued; the eco and finish stages of an ended route are cleared.
MEE_ROUTE_CONTINUE_END ?= 6
route-continue: grt
	$(STAMP) continue $(RESULTS) route $(ROUTE_INPUTS)
	RESULTS_DIR=$(ROOT)/$(RESULTS) openroad -python -no_init -no_splash flow/route_strip.py
	RESULTS_DIR=$(ROOT)/$(RESULTS) REPORTS_DIR=$(ROOT)/$(BUILD)/reports/asap7/mee/$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	  MEE_ROUTE_CONTINUE_END=$(MEE_ROUTE_CONTINUE_END) $(OPENROAD) flow/route_continue.tcl
	$(ORFS) 5_3_fillcell
	$(STAMP) write $(RESULTS) route $(ROUTE_INPUTS)

# Timing ECO on the routed database (flow/eco.tcl): parasitics extracted once, one session a repair step with one
# corner loaded (flow/eco.mk), the result carried over to the routed database, then the changed nets routed again
# (flow/eco_route.tcl). The stamp check clears 5_route.odb, the stage's last result, when an input has changed, and
# each session runs only while that file is missing.
include flow/eco.mk
ECO_INPUTS := flow/eco.mk flow/eco.tcl flow/eco_route.tcl flow/route_strip.py flow/route_strip.tcl \
  constraints/mee_func.sdc constraints/mee_func_case.sdc constraints/mee_shift.sdc constraints/mee_flow.sdc
ECO_DONE := [ -f $(RESULTS)/5_route.odb ] ||
eco: route
	$(STAMP) check $(RESULTS) eco $(ECO_INPUTS)
	$(ECO_DONE) MEE_ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_extract
	$(ECO_DONE) for step in $(MEE_ECO_STEPS); do \
	  set -- $$(echo $$step | tr : ' '); \
	  MEE_ECO_STEP=$$1 $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=$$2 RUN_LOG_NAME_STEM=5_4_$$1 || exit 1; \
	done
	$(ECO_DONE) MEE_ECO_STEP=apply $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_4_apply
	$(ECO_DONE) RESULTS_DIR=$(ROOT)/$(RESULTS) MEE_STRIP_DB=$(ROOT)/$(RESULTS)/5_4_apply.odb \
	  MEE_STRIP_LIST=$(ROOT)/$(RESULTS)/5_4_route_strip.txt openroad -python -no_init -no_splash flow/route_strip.py
	$(ECO_DONE) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_route
	$(STAMP) write $(RESULTS) eco $(ECO_INPUTS)

finish: eco
	$(STAMP) check $(RESULTS) finish $(ROUTE_INPUTS)
	$(ORFS) finish
	$(STAMP) write $(RESULTS) finish $(ROUTE_INPUTS)

# The base's netlist before placement with the chains that its placement stitched, which the shortened outline
# starts from
BASE_RESULTS := $(BUILD)/results/asap7/mee/base
SCAN_ENV := MEE_ROOT=$(ROOT) MEE_SCAN_CHAINS=$(shell sed -n 's/^export MEE_SCAN_CHAINS = //p' flow/floorplan.mk) \
  MEE_SCAN_ORDER=$(BASE_RESULTS)/3_scan_order.txt
scan-netlist:
	$(MAKE) --no-print-directory place FLOW_VARIANT=base
	$(SCAN_ENV) MEE_CHECK_DB=$(BASE_RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/scan_order.tcl
	$(SCAN_ENV) MEE_CHECK_DB=$(BASE_RESULTS)/2_floorplan.odb MEE_NETLIST=$(BASE_RESULTS)/3_scan.v.new \
	  $(OPENROAD) flow/write_netlist.tcl
	if cmp -s $(BASE_RESULTS)/3_scan.v.new $(BASE_RESULTS)/3_scan.v; then \
	  rm $(BASE_RESULTS)/3_scan.v.new; \
	else \
	  mv $(BASE_RESULTS)/3_scan.v.new $(BASE_RESULTS)/3_scan.v; \
	fi

# The shortened outline, to GDS
short: scan-netlist
	$(MAKE) --no-print-directory finish FLOW_VARIANT=short

place-timing: place
	$(ORFS) place_repair_timing

# Feed points for the drop analysis, to copy into signoff/mee.toml
power-sources: floorplan
	MEE_CHECK_DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/power_sources.tcl

# Checks on the placed design
check-placed: check-placed-func check-placed-shift

# The clock tree stage's scan reorder must move no functional load (flow/scan_reorder.tcl)
check-reorder: place
	MEE_CHECK_DB=$(RESULTS)/3_place.odb MEE_SCAN_CHAINS=$(shell sed -n 's/^export MEE_SCAN_CHAINS = //p' flow/floorplan.mk) \
	  MEE_ROOT=$(ROOT) $(OPENROAD) scripts/check_reorder.tcl

check-placed-func check-placed-shift: check-placed-%: place
	MEE_CHECK_DB=$(RESULTS)/3_place.odb MEE_FLOW_HOME=$(FLOW_HOME) MEE_MODE=$* $(OPENROAD) flow/check_placed.tcl

report-placed: place-timing
	MEE_CHECK_DB=$(RESULTS)/3_6_place_repair_timing.odb MEE_FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/report_placed.tcl

LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' flow/floorplan.mk))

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

# The shortened outline's early run reads the synthesized netlist, so it needs no placement
early: early-mee early-short

early-mee: place
	signoff run signoff/mee.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb

early-short: synth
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

# Counter cache one-hot way check, and its two faults, which it must catch
onehot:
	MEE_ONEHOT_JOBS=2 tests/onehot/run.sh

onehot-fault:
	MEE_ONEHOT_JOBS=2 MEE_ONEHOT_BUILD=build/onehot_fault tests/onehot/run.sh --fault

# Bench runs on a copy of the RTL with ROUND_UNITS = 2, a legal count that sign-off's bench cannot set. The keystream
# bound holds at every count, but two units lose the rate, so the workload's cycles a line are printed and not judged.
TWO_UNITS ?= build/two_units
TWO_UNITS_RTL ?= rtl
TWO_UNITS_RUNS := latency workload basic tamper errors random
.PHONY: bench-two-units
bench-two-units:
	@rm -rf $(TWO_UNITS) && mkdir -p $(TWO_UNITS)/rtl && cp $(TWO_UNITS_RTL)/*.sv $(TWO_UNITS)/rtl/
	@sed -i 's/parameter int ROUND_UNITS = 3$$/parameter int ROUND_UNITS = 2/' $(TWO_UNITS)/rtl/mee.sv
	@grep -q 'parameter int ROUND_UNITS = 2$$' $(TWO_UNITS)/rtl/mee.sv || \
	  { echo "bench-two-units: FAIL, no default ROUND_UNITS = 3 in $(TWO_UNITS_RTL)/mee.sv"; exit 1; }
	@echo "bench-two-units: build the bench on $(TWO_UNITS)/rtl with ROUND_UNITS = 2"
	@rtl_files="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"; \
	bench_files="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -DFUNCTIONAL --top-module mee_tb -j 3 --Mdir $(TWO_UNITS)/obj -o bench \
	  $$(for file in $$rtl_files; do echo $(TWO_UNITS)/$$file; done) $$bench_files > $(TWO_UNITS)/build.log 2>&1 || \
	  { tail -n 20 $(TWO_UNITS)/build.log; echo "bench-two-units: FAIL, the bench does not build"; exit 1; }
	@period_ns="$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"; \
	failed=""; \
	for run in $(TWO_UNITS_RUNS); do \
	  log=$(TWO_UNITS)/$$run.log; \
	  $(TWO_UNITS)/obj/bench +test=$$run +period_ns=$$period_ns > $$log 2>&1 || true; \
	  figures="$$(sed -n 's/^FIGURE //p' $$log | paste -sd, - | sed 's/,/, /g')"; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    echo "bench-two-units: test=$$run passes$${figures:+ ($$figures)}"; \
	  else \
	    echo "bench-two-units: test=$$run FAILS$${figures:+ ($$figures)}, see $$log"; \
	    grep -m 3 '^ERROR\|no NoC response\|watchdog\|%Error' $$log || tail -n 3 $$log; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-two-units: FAIL in$$failed"; exit 1; fi; \
	echo "bench-two-units: PASS, $(words $(TWO_UNITS_RUNS)) runs with two round units"

# Continuous integration. The sign-off checks, the flow through placement with its checks, and the short checks run
# side by side, with SIGNOFF_CORES threads for the first and NUM_CORES for the flow.
SIGNOFF_CORES ?= $(NUM_CORES)
ci-signoff:
	signoff run signoff/mee.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mee.ci

ci-flow:
	$(MAKE) --no-print-directory -j6 check-placed check-floorplan check-reorder early

ci-checks:
	$(MAKE) --no-print-directory -j1 fourstate-fault fourstate check-floorplan-fault onehot onehot-fault bench-two-units

ci:
	$(MAKE) --no-print-directory -j3 ci-signoff ci-flow ci-checks

# Hand-off views of both outlines: abstract, Liberty and SPEF at SS and FF, netlist, scan chains, SDC of each mode, GDS
VIEW_VARIANTS := base short
views:
	for variant in $(VIEW_VARIANTS); do \
	  results=$(BUILD)/results/asap7/mee/$$variant; out=$(BUILD)/views/$$variant; \
	  for corner in SS FF; do \
	    MEE_FLOW_HOME=$(FLOW_HOME) MEE_CHECK_DB=$$results/6_final.odb MEE_VIEWS=$$out MEE_CORNER=$$corner \
	      $(OPENROAD) flow/views.tcl || exit 1; \
	  done; \
	  for mode in func shift; do \
	    MEE_FLOW_HOME=$(FLOW_HOME) MEE_CHECK_DB=$$results/6_final.odb MEE_VIEWS=$$out MEE_CORNER=SS MEE_MODE=$$mode \
	      $(OPENROAD) flow/views.tcl || exit 1; \
	  done; \
	  cp $$results/6_final.gds $$out/mee.gds && cp $$results/6_final.v $$out/mee.v || exit 1; \
	done

# The views read back against the final databases
check-views:
	for variant in $(VIEW_VARIANTS); do \
	  for corner in SS FF; do \
	    MEE_FLOW_HOME=$(FLOW_HOME) MEE_CHECK_DB=$(BUILD)/results/asap7/mee/$$variant/6_final.odb \
	      MEE_VIEWS=$(BUILD)/views/$$variant MEE_CORNER=$$corner MEE_OUTPUT_LOAD=5 \
	      MEE_REFERENCE=$(BUILD)/views/$$variant/readback/block_$$corner.txt $(OPENROAD) scripts/check_views.tcl || exit 1; \
	  done; \
	  $${PYTHON_EXE:-python3} scripts/check_views.py $(BUILD)/views/$$variant || exit 1; \
	done

# The readback must fail on a moved pin and a changed arc (reads check-views' figures, so it runs after it)
check-views-fault:
	tests/views/run.sh $(BUILD)/views/base

# Layout picture of a stage, for the README
PICTURE_STAGE ?= 6_final
PICTURE_RUN ?=
picture:
	mkdir -p build/pictures
	MEE_CHECK_DB=$(RESULTS)/$(PICTURE_STAGE).odb MEE_DEF=build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE).def \
	  $(OPENROAD) flow/write_def.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE).def \
	  doc/images/mee_$(FLOW_VARIANT)_$(PICTURE_STAGE).png --title "mee $(FLOW_VARIANT) $(PICTURE_STAGE) $(PICTURE_RUN)"

# Global routing usage per GCell and layer of a stage, with the derating of flow/route_pre.tcl
congestion-map:
	mkdir -p build/pictures
	MEE_DB=$(RESULTS)/$(PICTURE_STAGE).odb MEE_CONGESTION=build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE)_congestion.csv \
	  $(OPENROAD) scripts/congestion_map.tcl
	$${PYTHON_EXE:-python3} scripts/congestion_map.py build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE)_congestion.csv \
	  doc/images/mee_$(FLOW_VARIANT)_$(PICTURE_STAGE)_congestion.png --title "mee $(FLOW_VARIANT) $(PICTURE_STAGE) $(PICTURE_RUN)"

# Static supply drop of the sign-off run over the routed layout, at the SS corner's 0.63 V
SIGNOFF_OUT ?= build/signoff/mee
drop-map:
	mkdir -p build/pictures
	MEE_CHECK_DB=$(RESULTS)/6_final.odb MEE_DEF=build/pictures/$(FLOW_VARIANT)_6_final.def $(OPENROAD) flow/write_def.tcl
	$${PYTHON_EXE:-python3} scripts/drop_map.py $(SIGNOFF_OUT)/ir build/pictures/$(FLOW_VARIANT)_6_final.def \
	  doc/images/mee_$(FLOW_VARIANT)_drop.png --supply 0.63 --limit 3 --title "mee $(FLOW_VARIANT) 6_final $(PICTURE_RUN)"

# East-west demand across vertical cuts of the placed base: nets by class, and tracks from the congestion table
cut-demand:
	MEE_CHECK_DB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/cut_demand.tcl
	$${PYTHON_EXE:-python3} scripts/cut_capacity.py build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE)_congestion.csv

# Pin access of rotated counter macros, in a small design of its own (run r23)
rotated-macro-trial:
	flow/trials/rotated_macro/run.sh build/trials/rotated_macro

# Where the detailed router's markers lie on a routed level, against the cells and pins under them. The final
# database is the ECO's, so the report of the ECO's route is read.
# A stopped route is read from a saved pass and the router's report of that pass, e.g.
# HOTSPOT_DB=$(RESULTS)/route_snapshots/drt_iter1.odb HOTSPOT_REPORT=$(REPORTS)/5_route_drc.rpt-1.rpt
REPORTS := $(BUILD)/reports/asap7/mee/$(FLOW_VARIANT)
HOTSPOT_DB ?= $(RESULTS)/6_final.odb
HOTSPOT_REPORT ?= $(REPORTS)/5_4_route_drc.rpt
hotspots:
	MEE_DB=$(HOTSPOT_DB) MEE_DRC_REPORT=$(HOTSPOT_REPORT) \
	  $(OPENROAD) scripts/route_hotspots.tcl > $(BUILD)/reports/asap7/mee/$(FLOW_VARIANT)/hotspots.txt
	tail -n 11 $(BUILD)/reports/asap7/mee/$(FLOW_VARIANT)/hotspots.txt

# Own checks on both layouts
SHORT_RESULTS := $(BUILD)/results/asap7/mee/short
CHECK_ENV := MEE_FLOW_HOME=$(FLOW_HOME) FLOW_HOME=$(FLOW_HOME)

check-clocks:
	for variant in base short; do \
	  $(CHECK_ENV) MEE_CHECK_DB=$(BUILD)/results/asap7/mee/$$variant/6_final.odb \
	    MEE_SPEF=$(BUILD)/results/asap7/mee/$$variant/6_final.spef \
	    MEE_REPORT=$(BUILD)/reports/asap7/mee/$$variant/clocks.rpt $(OPENROAD) scripts/report_clocks.tcl || exit 1; \
	done

# The clock report must fail on a database without a tree
check-clocks-fault:
	@if $(CHECK_ENV) MEE_CHECK_DB=$(BASE_RESULTS)/3_place.odb $(OPENROAD) scripts/report_clocks.tcl \
	  > build/clocks_fault.log 2>&1; then \
	  echo "check-clocks-fault: the clock report passed a design without a tree"; exit 1; \
	else \
	  echo "check-clocks-fault: the clock report failed the design without a tree, as it must"; \
	fi

check-utilization:
	MEE_CHECK_DB=$(BASE_RESULTS)/2_floorplan.odb MEE_STAGE=floorplan MEE_OUTLINE=base $(LAYER_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	MEE_CHECK_DB=$(SHORT_RESULTS)/2_floorplan.odb MEE_STAGE=floorplan MEE_OUTLINE=short $(LAYER_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-vt-mix:
	for variant in base short; do \
	  MEE_CHECK_DB=$(BUILD)/results/asap7/mee/$$variant/6_final.odb $(OPENROAD) scripts/check_vt_mix.tcl || exit 1; \
	done

check-vt-mix-fault:
	@if MEE_CHECK_DB=$(BASE_RESULTS)/3_place.odb MEE_FORCE_SLVT_PCT=40 $(OPENROAD) scripts/check_vt_mix.tcl \
	  > build/vt_fault.log 2>&1; then \
	  echo "check-vt-mix-fault: the check passed 40% SLVT"; exit 1; \
	elif ! grep -q "VT FAIL" build/vt_fault.log; then \
	  echo "check-vt-mix-fault: the check failed for another reason"; exit 1; \
	else \
	  echo "check-vt-mix-fault: the check failed 40% SLVT, as it must"; \
	fi

compare-pins:
	MEE_BASE_DB=$(BASE_RESULTS)/6_final.odb MEE_SHORT_DB=$(SHORT_RESULTS)/6_final.odb $(OPENROAD) scripts/compare_pins.tcl

compare-pins-fault:
	OPENROAD="$(OPENROAD)" tests/pins/run.sh $(BASE_RESULTS)/3_place.odb

scan-sim:
	tests/scan/run.sh $(BASE_RESULTS)/6_final.v
	tests/scan/run.sh $(SHORT_RESULTS)/6_final.v

scan-sim-fault:
	@if tests/scan/run.sh --fault $(BASE_RESULTS)/6_final.v > build/scan_fault.log 2>&1; then \
	  echo "scan-sim-fault: the scan simulation passed a broken chain"; exit 1; \
	else \
	  echo "scan-sim-fault: the scan simulation failed the broken chain, as it must"; \
	fi

OWN_CHECKS := fourstate fourstate-fault check-floorplan-fault check-utilization check-vt-mix check-vt-mix-fault check-clocks \
  check-clocks-fault compare-pins compare-pins-fault scan-sim scan-sim-fault onehot onehot-fault views check-views \
  check-views-fault
.PHONY: $(OWN_CHECKS)

# Both levels to GDS with their ECOs, the sign-off runs and the own checks. Every check runs, and the target fails
# at the end when any of them failed. The sign-off runs stand on a line without a sub-make, so that 'make -n' lists
# them and does not start them.
SIGNOFF_FAILED := build/signoff_failed.txt
signoff: finish short
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	@for level in mee mee_short; do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) || echo $$level >> $(SIGNOFF_FAILED); \
	done
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every level and own check passed"

# Model checks, outside CI
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)/results/asap7/mee/$(FLOW_VARIANT) $(BUILD)/logs/asap7/mee/$(FLOW_VARIANT) \
	  $(BUILD)/reports/asap7/mee/$(FLOW_VARIANT) $(BUILD)/objects/asap7/mee/$(FLOW_VARIANT)

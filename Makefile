# mimo_det build

DESIGN := mimo_det
BUILD := build/$(DESIGN)
OPENROAD := openroad -exit -no_init
STAMP := scripts/stamp
export QT_QPA_PLATFORM := offscreen

.PHONY: all flow synth floorplan pdn global_place detail_place check-floorplan early clean-flow FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: flow

# Flow stages
# Each stage reruns when the content of its inputs changes. The stamps
# compare hashes, because the checkout is laid anew while build/ survives.
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/setup.tcl flow/lib.tcl constraints/mimo_det_func.sdc

flow: detail_place check-floorplan

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
global_place: $(BUILD)/global_place/$(DESIGN).odb
detail_place: $(BUILD)/detail_place/$(DESIGN).odb

$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/pdn.tcl flow/macro_metal.tcl
$(BUILD)/global_place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/global_place.tcl flow/macro_diodes.tcl flow/scan_stitch.tcl
$(BUILD)/detail_place/inputs.sha: $(BUILD)/global_place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/detail_place.tcl flow/macro_diodes.tcl

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@echo synth
	@start=$$(date +%s); \
	yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" >> $(BUILD)/synth/counts.txt
	@cat $(BUILD)/synth/counts.txt

$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.sha
	@echo "$*"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$*.tcl > $(BUILD)/$*/$*.log 2>&1 || { tail -20 $(BUILD)/$*/$*.log; exit 1; }; \
	echo "runtime_s            $$(( $$(date +%s) - start ))" >> $(BUILD)/$*/figures.txt
	@STAGE=$* $(OPENROAD) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || echo "no picture for $*"
	@cat $(BUILD)/$*/figures.txt

# Checks
check-floorplan: $(BUILD)/detail_place/$(DESIGN).odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/detail_place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff_early

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/detail_place

FORCE:

include flow/route.mk
include scripts/reports.mk
include scripts/netlist_sims.mk
include scripts/power.mk

# Model and vectors
.PHONY: vectors vectors-check
vectors:
	python3 model/check_model.py
	python3 model/gen_vectors.py

# tests/cases/route_gate holds the routing gate's figures and
# tests/cases/antenna the strict antenna check's test layouts, not model vectors
vectors-check:
	python3 model/check_model.py
	rm -rf build/model/cases
	python3 model/gen_vectors.py --out build/model/cases
	diff -r --exclude=route_gate --exclude=antenna build/model/cases tests/cases

# Landing checks, run by .ci/run
.PHONY: ci-function ci-early ci-floorplan
SIGNOFF_RUN := signoff run signoff/$(DESIGN).toml -j 8

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_function

ci-early: $(BUILD)/global_place/$(DESIGN).odb
	$(SIGNOFF_RUN) --early $< --out build/signoff_early

ci-floorplan: $(BUILD)/global_place/$(DESIGN).odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off
# The command judges the routed block while the project's own checks run
# beside it, each after the other. Every check runs even after a failure,
# the summary lists each result, and the target fails if anything failed.
.PHONY: signoff own-checks own-check-faults
SIGNOFF_RESULTS := build/signoff_results
OWN_CHECKS := utilization clock-report views topmetal2 scan-shift reset-xprop power-ratio antenna-strict

signoff: SHELL := /bin/bash
signoff: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(SIGNOFF_RESULTS)
	@rm -f $(SIGNOFF_RESULTS)/summary.txt $(SIGNOFF_RESULTS)/own.txt
	@signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_RESULTS)/signoff.log 2>&1 & command=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RESULTS)/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(SIGNOFF_RESULTS)/own.txt; \
	  else \
	    echo "FAIL $$check" >> $(SIGNOFF_RESULTS)/own.txt; \
	  fi; \
	done; \
	wait $$command; status=$$?; \
	tail -1 $(SIGNOFF_RESULTS)/signoff.log >> $(SIGNOFF_RESULTS)/summary.txt; \
	echo "signoff exit $$status" >> $(SIGNOFF_RESULTS)/summary.txt; \
	cat $(SIGNOFF_RESULTS)/own.txt >> $(SIGNOFF_RESULTS)/summary.txt
	@cat $(SIGNOFF_RESULTS)/summary.txt
	@! grep -q "^FAIL\|signoff exit [^0]\|SIGNOFF \(FAIL\|OPEN\|ERROR\)" $(SIGNOFF_RESULTS)/summary.txt

own-checks: SHELL := /bin/bash
own-checks: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(SIGNOFF_RESULTS)
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RESULTS)/$$check.log 2>&1; then \
	    echo "PASS $$check"; else echo "FAIL $$check"; failed=1; fi; \
	done; exit $$failed

# Each own check is seen to fail on a bad input
own-check-faults: scan-shift-bad reset-xprop-bad topmetal2-bad views-bad antenna-strict-bad

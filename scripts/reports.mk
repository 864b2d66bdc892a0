# mimo_det reports on the routed design and the hand-off views, included by the Makefile

.PHONY: clock-report utilization views view-checks

REPORT_DB ?= $(BUILD)/final/$(DESIGN).odb
REPORT_SPEF ?= $(BUILD)/final/$(DESIGN).spef
REPORT_INPUTS = REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF)
CLOCK_REPORT_DIR := build/clock_report
VIEWS_DIR ?= $(BUILD)/views
HANDOFF_FILES ?= $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v

# finish.tcl writes the SPEF beside the database
$(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# Clock report
# One openroad session for each mode and corner, because the timer mixes the
# clock latencies of corners loaded together. Every session runs, and the
# target fails afterwards if any of them missed.
CLOCK_SESSIONS := func:slow func:fast func:typ shift:slow shift:fast shift:typ

clock-report: $(REPORT_DB) $(REPORT_SPEF)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@failed=0; \
	for session in $(CLOCK_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; log=$(CLOCK_REPORT_DIR)/clocks_$${mode}_$${corner}.log; \
	  start=$$(date +%s); \
	  MODE=$$mode CORNER=$$corner $(REPORT_INPUTS) $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(FAIL|MISS|axi_clk mean|clock slew at|worst)' $$log | sed "s/^/$$mode $$corner  /"; \
	  echo "$$mode $$corner  runtime_s $$(( $$(date +%s) - start ))"; \
	done; \
	exit $$failed

# Utilization
utilization: $(REPORT_DB)
	@REPORT_DB=$(REPORT_DB) $(OPENROAD) scripts/utilization.tcl 2>&1 | grep -v '^\(OpenROAD\|Features\|This program\|Components\)'; \
	exit $${PIPESTATUS[0]}

# Hand-off views
# Each view is written in a session of its own and read back once, so that
# a view that can't be written fails at once and one that reads back wrong
# fails at the end. Each Liberty view gets its own session for the same
# reason as the clock report.
VIEW_CORNERS := slow typ fast
VIEW_WRITES := lef netlist sdc:func sdc:shift $(addprefix liberty:,$(VIEW_CORNERS))
VIEW_CHECKS := lef_check physical_check sdc_check:func sdc_check:shift liberty_check gds
VIEW_SESSION = VIEWS_DIR=$(VIEWS_DIR) $(REPORT_INPUTS)

views: SHELL := /bin/bash
utilization: SHELL := /bin/bash
views: $(REPORT_DB) $(REPORT_SPEF) $(HANDOFF_FILES)
	@mkdir -p $(VIEWS_DIR)/work
	@start=$$(date +%s); \
	cp $(BUILD)/final/$(DESIGN).gds $(VIEWS_DIR)/ && \
	for corner in $(VIEW_CORNERS); do cp $(REPORT_SPEF) $(VIEWS_DIR)/$(DESIGN)_$$corner.spef || exit 1; done; \
	echo "gds spef  runtime_s $$(( $$(date +%s) - start ))"
	@for step in $(VIEW_WRITES); do \
	  view=$${step%%:*}; option=$${step#*:}; log=$(VIEWS_DIR)/work/$${step/:/_}.log; \
	  start=$$(date +%s); \
	  VIEW=$$view CORNER=$$option MODE=$$option $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "FAIL $$step was not written"; exit 1; }; \
	  echo "$$step  runtime_s $$(( $$(date +%s) - start ))"; \
	done
	@$(MAKE) --no-print-directory view-checks

# Read back
# lef_check and physical_check run in openroad, the Liberty, netlist, SPEF
# and SDC in sta, the GDS in KLayout. sdc_check:func writes the netlist's
# ports for liberty_check, so it comes first.
view-checks: SHELL := /bin/bash
view-checks:
	@failed=0; \
	for step in $(VIEW_CHECKS); do \
	  view=$${step%%:*}; option=$${step#*:}; log=$(VIEWS_DIR)/work/$${step/:/_}.log; \
	  start=$$(date +%s); \
	  case $$view in \
	    gds) klayout -b -r scripts/gds_view.py -rd gds=$(VIEWS_DIR)/$(DESIGN).gds -rd lef=$(VIEWS_DIR)/$(DESIGN).lef > $$log 2>&1 ;; \
	    sdc_check|liberty_check) VIEW=$$view MODE=$$option $(VIEW_SESSION) sta -no_init -exit flow/views.tcl > $$log 2>&1 ;; \
	    *) VIEW=$$view $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  grep -E '^(FAIL|MISS|abstract|physical|func|shift|slow|typ|fast|gds)' $$log; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$step (exit $$status, $$log)"; failed=1; fi; \
	  echo "$$step  runtime_s $$(( $$(date +%s) - start ))"; \
	done; \
	exit $$failed

# Read-back faults
# Each check must fail on a copy of the views with one file broken, and for
# that file's fault, so that a crash or a fault of the good views can't
# stand in for it.
VIEW_FAULTS_DIR := build/view_faults
PYTHON_EXE ?= python3

define view_fault
	@$(PYTHON_EXE) scripts/view_faults.py $(1) $(VIEWS_DIR) $(VIEW_FAULTS_DIR)/$(1)
	@if $(MAKE) --no-print-directory view-checks VIEWS_DIR=$(VIEW_FAULTS_DIR)/$(1) VIEW_CHECKS=$(2) \
	  > $(VIEW_FAULTS_DIR)/$(1).log 2>&1; then \
	  cat $(VIEW_FAULTS_DIR)/$(1).log; echo "$(1): a bad view passed"; exit 1; \
	fi
	@grep -E '^(MISS|FAIL)' $(VIEW_FAULTS_DIR)/$(1).log | head -4
	@grep -q '$(3)' $(VIEW_FAULTS_DIR)/$(1).log || { echo "$(1): failed, but not at $(3)"; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: views-bad topmetal2 topmetal2-bad pin-table

views-bad:
	$(call view_fault,lef_pin,lef_check,^MISS port llr_valid has no pin)
	$(call view_fault,lef_edge,lef_check,^MISS pin tx_in\[0\] .* is not on the west edge)
	$(call view_fault,lef_topmetal1,lef_check,^MISS TopMetal1 is open at x = 0)
	$(call view_fault,lef_topmetal2,lef_check,^MISS obstruction on TopMetal2)
	$(call view_fault,physical,physical_check,^MISS .* has [0-9]* instances)
	$(call view_fault,netlist,sdc_check:func,^MISS LEF pin llr_valid is no netlist port)
	$(call view_fault,spef,sdc_check:func,^MISS .* loaded drivers unannotated)
	$(call view_fault,sdc,sdc_check:func,^MISS reading .*sc_vaild)
	$(call view_fault,liberty,liberty_check,^MISS .*mimo_det_slow.lib has no pin llr_ready)
	$(call view_fault,gds,gds,^MISS pin llr_valid has no label)

# TopMetal2
# The chip routes its own TopMetal2 over the block, so the block's GDS must
# hold no shape there. The layer comes from the kit's layer properties.
TOPMETAL2_DIR := build/topmetal2

topmetal2: $(BUILD)/final/$(DESIGN).gds
	klayout -b -r scripts/topmetal2.py -rd gds=$<

topmetal2-bad: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(TOPMETAL2_DIR)
	klayout -b -r scripts/topmetal2.py -rd gds=$< -rd plant=$(TOPMETAL2_DIR)/planted.gds
	@if klayout -b -r scripts/topmetal2.py -rd gds=$(TOPMETAL2_DIR)/planted.gds > $(TOPMETAL2_DIR)/planted.log 2>&1; then \
	  cat $(TOPMETAL2_DIR)/planted.log; echo "topmetal2: a GDS with a TopMetal2 shape passed"; exit 1; \
	fi
	@cat $(TOPMETAL2_DIR)/planted.log
	@grep -q '^FAIL TopMetal2 is drawn' $(TOPMETAL2_DIR)/planted.log || { echo "topmetal2: failed, but not on the planted shape"; exit 1; }
	@rm -f $(TOPMETAL2_DIR)/planted.gds
	@echo "topmetal2: failed as expected"

# Pin table of the integration notes, from the views' LEF
# PIN_TABLE_RUN names the flow run whose LEF it is.
pin-table: $(VIEWS_DIR)/$(DESIGN).lef
	@test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: name the run, e.g. PIN_TABLE_RUN=full-3"; exit 1; }
	python3 scripts/pin_table.py $< doc/integration_pins.inc --run $(PIN_TABLE_RUN)

# Strict antenna check
# The kit's antenna deck, read so that a driver or diode counts only from the
# metal that joins it (scripts/antenna_strict.sh). The fault run builds three
# small layouts (tests/cases/antenna): a gate under a long wire and a gate
# whose diode only Metal3 joins must fail, and the same gate with its diode
# joined on Metal2 must pass.
.PHONY: antenna-strict antenna-strict-bad
ANTENNA_DIR := build/antenna_strict

antenna-strict: $(BUILD)/final/$(DESIGN).gds
	scripts/antenna_strict.sh $< $(DESIGN) $(ANTENNA_DIR)

antenna-strict-bad:
	@rm -rf $(ANTENNA_DIR)_cases
	klayout -b -r tests/cases/antenna/make_cases.py -rd out=$(ANTENNA_DIR)_cases
	@for case in wire late; do \
	  if scripts/antenna_strict.sh $(ANTENNA_DIR)_cases/$$case.gds antenna_case $(ANTENNA_DIR)_cases/$$case > $(ANTENNA_DIR)_cases/$$case.log 2>&1; then \
	    cat $(ANTENNA_DIR)_cases/$$case.log; echo "antenna-strict: case $$case passed"; exit 1; \
	  fi; \
	  grep -q '^MISS gate at .* over 200 from Metal2' $(ANTENNA_DIR)_cases/$$case.log || { cat $(ANTENNA_DIR)_cases/$$case.log; echo "antenna-strict: case $$case failed, but not on its gate's Metal2"; exit 1; }; \
	  echo "antenna-strict: case $$case failed as expected"; \
	done
	@scripts/antenna_strict.sh $(ANTENNA_DIR)_cases/diode.gds antenna_case $(ANTENNA_DIR)_cases/diode > $(ANTENNA_DIR)_cases/diode.log 2>&1 || { cat $(ANTENNA_DIR)_cases/diode.log; echo "antenna-strict: case diode failed"; exit 1; }
	@echo "antenna-strict: case diode passed as expected"

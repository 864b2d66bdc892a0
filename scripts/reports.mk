# mimo_det reports on the routed design and the hand-off views, included by the Makefile

.PHONY: clock-report utilization views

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
.PHONY: view-checks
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

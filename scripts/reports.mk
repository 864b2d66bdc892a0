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
# Each Liberty view is written in a session of its own, for the same reason
# as the clock report. The LEF is read back in openroad, the Liberty in sta.
VIEW_CORNERS := slow typ fast

views: SHELL := /bin/bash
utilization: SHELL := /bin/bash
views: $(REPORT_DB) $(REPORT_SPEF) $(HANDOFF_FILES)
	@mkdir -p $(VIEWS_DIR)/work
	@for view in lef $(addprefix liberty:,$(VIEW_CORNERS)); do \
	  corner=$${view#liberty:}; log=$(VIEWS_DIR)/work/$${view/:/_}.log; \
	  start=$$(date +%s); \
	  VIEW=$${view%%:*} CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(REPORT_INPUTS) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  echo "$$view  runtime_s $$(( $$(date +%s) - start ))"; \
	done
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(REPORT_SPEF) $(HANDOFF_FILES) $(VIEWS_DIR)/
	@VIEW=lef_check VIEWS_DIR=$(VIEWS_DIR) $(REPORT_INPUTS) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/work/lef_check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|MISS|abstract)' $(VIEWS_DIR)/work/lef_check.log; exit $$status
	@VIEW=liberty_check VIEWS_DIR=$(VIEWS_DIR) sta -no_init -exit flow/views.tcl > $(VIEWS_DIR)/work/liberty_check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|MISS|slow|typ|fast)' $(VIEWS_DIR)/work/liberty_check.log; exit $$status

# Scan shift and four-state reset simulations of the routed netlist

NETLIST ?= build/mimo_det/final/mimo_det.v
NETLIST_SIMS_BUILD := build/netlist_sims
NETLIST_SIMS := python3 scripts/netlist_sims.py --netlist $(NETLIST) --build $(NETLIST_SIMS_BUILD)

.PHONY: scan-shift reset-xprop scan-shift-bad reset-xprop-bad

scan-shift: $(NETLIST)
	$(NETLIST_SIMS) scan-shift

reset-xprop: $(NETLIST)
	$(NETLIST_SIMS) reset-xprop

# Bad copies of the netlist
# Each case must fail, and for its own reason, so that a crash or a fault of
# the good netlist can't stand in for it.
define expect_failure
	@mkdir -p $(NETLIST_SIMS_BUILD)
	@if $(NETLIST_SIMS) $(1) > $(NETLIST_SIMS_BUILD)/$(2).log 2>&1; then \
	  cat $(NETLIST_SIMS_BUILD)/$(2).log; echo "$(2): a bad netlist passed"; exit 1; \
	fi
	@cat $(NETLIST_SIMS_BUILD)/$(2).log
	@grep -q '$(3)' $(NETLIST_SIMS_BUILD)/$(2).log || { echo "$(2): failed, but not at $(3)"; exit 1; }
	@echo "$(2): failed as expected"
endef

scan-shift-bad: $(NETLIST)
	$(call expect_failure,scan-shift --cut 2,scan_shift_cut,scan_shift FAIL chain 2 does not reach)
	$(call expect_failure,scan-shift --sce-low 2,scan_shift_sce_low,^chain 2 shifted: .* FAIL)

reset-xprop-bad: $(NETLIST)
	$(call expect_failure,reset-xprop --unreset u_table_ctrl.table_valid,reset_xprop_unreset,^judged sc_ready: .* FAIL)

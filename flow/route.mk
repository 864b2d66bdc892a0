# mimo_det stages after placement, included by the Makefile

.PHONY: cts global_route detail_route eco final gds clean-route

cts: $(BUILD)/cts/$(DESIGN).odb
global_route: $(BUILD)/global_route/$(DESIGN).odb
detail_route: $(BUILD)/detail_route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/cts/inputs.sha: $(BUILD)/detail_place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/clock.tcl flow/clock_tree.tcl flow/clock_split.tcl flow/clock_ports.tcl flow/repair.tcl
$(BUILD)/global_route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/global_route.tcl flow/macro_diodes.tcl flow/macro_diode_room.tcl flow/clock_trim.tcl flow/merge_spef.py flow/repair.tcl flow/eco_drivers.tcl
# Thread count of detailed routing and the ECO. The routed result repeats
# only at one count, so the count is stamped and a change routes again.
# Stages up to global routing run at the fixed count of flow/setup.tcl.
THREADS ?= 8
export ROUTE_THREADS := $(THREADS)
$(BUILD)/route_threads.txt: FORCE
	@mkdir -p $(@D)
	@echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

$(BUILD)/detail_route/inputs.sha: $(BUILD)/global_route/$(DESIGN).odb $(BUILD)/route_threads.txt FORCE
	@$(STAMP) $@ $< $(BUILD)/route_threads.txt $(FLOW_COMMON) flow/detail_route.tcl flow/route_gate.tcl
# The ECO reads the routing stage's extraction, which is written with its database
$(BUILD)/eco/inputs.sha: $(BUILD)/detail_route/$(DESIGN).odb $(BUILD)/route_threads.txt FORCE
	@$(STAMP) $@ $< $(BUILD)/detail_route/$(DESIGN).spef $(BUILD)/route_threads.txt $(FLOW_COMMON) flow/eco.tcl flow/macro_diodes.tcl flow/macro_diode_room.tcl flow/eco_open.tcl flow/eco_report.tcl flow/eco_drivers.tcl flow/clock_split.tcl flow/eco_clock.tcl flow/eco_clock_slew.tcl flow/clock_trim.tcl flow/macro_metal.tcl
# ECO=0 fills and streams the routed database without the timing ECO, for a
# run whose ECO cannot finish. The stamp names the source stage, so that
# switching between the two rebuilds the final stage.
ECO ?= 1
FINAL_SOURCE := $(if $(filter 0,$(ECO)),detail_route,eco)
export FINAL_SOURCE
$(BUILD)/final/inputs.sha: $(BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb FORCE
	@echo $(FINAL_SOURCE) > $(BUILD)/final_source.txt
	@$(STAMP) $@ $< $(BUILD)/final_source.txt $(FLOW_COMMON) flow/finish.tcl flow/stream_gds.py

# The clock and final stages are named apart from their scripts, so they get
# their own rules. global_route, detail_route and eco use the Makefile's pattern.
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	@echo cts
	@start=$$(date +%s); \
	$(OPENROAD) flow/clock.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -20 $(BUILD)/cts/cts.log; exit 1; }; \
	echo "runtime_s            $$(( $$(date +%s) - start ))" >> $(BUILD)/cts/figures.txt
	@STAGE=cts $(OPENROAD) flow/picture.tcl > $(BUILD)/cts/picture.log 2>&1 || echo "no picture for cts"
	@cat $(BUILD)/cts/figures.txt

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@echo final
	@start=$$(date +%s); \
	$(OPENROAD) flow/finish.tcl > $(BUILD)/final/final.log 2>&1 || { tail -20 $(BUILD)/final/final.log; exit 1; }; \
	echo "runtime_s            $$(( $$(date +%s) - start ))" >> $(BUILD)/final/figures.txt
	@STAGE=final $(OPENROAD) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 || echo "no picture for final"
	@cat $(BUILD)/final/figures.txt

# finish.tcl streams the GDS after it has written the database
$(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

clean-route:
	rm -rf $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detail_route $(BUILD)/eco $(BUILD)/final

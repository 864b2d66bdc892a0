# mimo_det power ratios on the routed design, included by the Makefile

DESIGN ?= mimo_det
BUILD ?= build/$(DESIGN)
OPENROAD ?= openroad -exit -no_init
STAMP ?= scripts/stamp
RTL ?= $(sort $(wildcard rtl/*.sv))

NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_DB ?= $(BUILD)/final/$(DESIGN).odb
POWER_SPEF ?= $(BUILD)/final/$(DESIGN).spef
POWER_FLOW := build/power_flow
POWER_RUNS := idle half workload

.PHONY: power-ratio FORCE
.DELETE_ON_ERROR:

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAM_MODELS := $(addprefix $(POWER_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_VERILATOR := verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL
POWER_TB := tb/power/power_inputs_pkg.sv tb/power/power_transfers.sv

power-ratio: $(foreach run,$(POWER_RUNS),$(POWER_FLOW)/$(run).vcd) $(POWER_DB) $(POWER_SPEF)
	@echo power-ratio
	@start=$$(date +%s); \
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=power_replay/gates \
	POWER_IDLE_VCD=$(POWER_FLOW)/idle.vcd POWER_HALF_VCD=$(POWER_FLOW)/half.vcd \
	POWER_FULL_VCD=$(POWER_FLOW)/workload.vcd \
	$(OPENROAD) scripts/power_ratio.tcl > $(POWER_FLOW)/power_ratio.log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(POWER_FLOW)/power_ratio.log; \
	echo "runtime_s $$(( $$(date +%s) - start ))"; \
	exit $$status

# Power window
# The workload's window in the sign-off configuration holds for all three runs,
# because the bench starts every symbol period on the same edge.
$(POWER_FLOW)/window.txt: signoff/$(DESIGN).toml
	@mkdir -p $(@D)
	python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
	  print(float(power["from_ns"]), float(power["to_ns"]))' $< > $@

# Record on the RTL
$(POWER_FLOW)/record/power_record: $(RTL) tb/mimo_det_tb.sv tb/models/sg13g2_slgcp_1.sv $(POWER_TB) tb/power/power_record.sv
	@echo "power record build"
	@mkdir -p $(@D)
	@$(POWER_VERILATOR) -Mdir $(@D) --top-module power_record -o power_record $(POWER_TB) tb/power/power_record.sv \
	  tb/mimo_det_tb.sv tb/models/sg13g2_slgcp_1.sv $(RTL) $(POWER_SRAM_MODELS) > $(POWER_FLOW)/record_build.log 2>&1 \
	  || { tail -20 $(POWER_FLOW)/record_build.log; exit 1; }

# The bench must pass on the RTL for its record to count
$(POWER_FLOW)/%.inputs $(POWER_FLOW)/%.rtl.txt: $(POWER_FLOW)/record/power_record $(POWER_FLOW)/window.txt
	@echo "power record $*"
	@read from_ns to_ns < $(POWER_FLOW)/window.txt; \
	$(POWER_FLOW)/record/power_record +test=$* +record=$(POWER_FLOW)/$*.inputs +transfers=$(POWER_FLOW)/$*.rtl.txt \
	  +window_to_ns=$$to_ns > $(POWER_FLOW)/record_$*.log 2>&1; \
	grep -q '^BENCH PASS$$' $(POWER_FLOW)/record_$*.log && ! grep -q 'BENCH FAIL' $(POWER_FLOW)/record_$*.log \
	  || { tail -5 $(POWER_FLOW)/record_$*.log; rm -f $(POWER_FLOW)/$*.inputs $(POWER_FLOW)/$*.rtl.txt; exit 1; }

# Netlist and its cell models
$(POWER_FLOW)/netlist.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST)

$(POWER_FLOW)/cells.v: $(POWER_FLOW)/netlist.sha scripts/power/liberty_models.py
	python3 scripts/power/liberty_models.py $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(NETLIST) $@

# Replay on the netlist
$(POWER_FLOW)/replay/power_replay: $(POWER_FLOW)/netlist.sha $(POWER_FLOW)/cells.v $(POWER_TB) tb/power/power_replay.sv \
  tb/power/trace.vlt
	@echo "power replay build"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POWER_VERILATOR) --trace --trace-underscore -Mdir $(@D) --top-module power_replay -o power_replay tb/power/trace.vlt \
	  $(POWER_TB) tb/power/power_replay.sv $(NETLIST) $(POWER_FLOW)/cells.v $(POWER_SRAM_MODELS) \
	  > $(POWER_FLOW)/replay_build.log 2>&1 || { tail -20 $(POWER_FLOW)/replay_build.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))"

# Each replay must make the same transfers at the same times as its RTL run
$(POWER_FLOW)/%.vcd: $(POWER_FLOW)/replay/power_replay $(POWER_FLOW)/%.inputs $(POWER_FLOW)/%.rtl.txt \
  $(POWER_FLOW)/window.txt scripts/power/vcd_pins.py
	@echo "power replay $*"
	@read from_ns to_ns < $(POWER_FLOW)/window.txt; \
	$(POWER_FLOW)/replay/power_replay +record=$(POWER_FLOW)/$*.inputs +transfers=$(POWER_FLOW)/$*.gates.txt \
	  +vcd=$(POWER_FLOW)/$*.nets.vcd +window_from_ns=$$from_ns +window_to_ns=$$to_ns > $(POWER_FLOW)/replay_$*.log 2>&1 \
	  && grep -q '^replay reached' $(POWER_FLOW)/replay_$*.log \
	  || { tail -5 $(POWER_FLOW)/replay_$*.log; exit 1; }
	@cmp -s $(POWER_FLOW)/$*.rtl.txt $(POWER_FLOW)/$*.gates.txt \
	  || { echo "$*: the netlist's transfers differ from the RTL's"; \
	       diff $(POWER_FLOW)/$*.rtl.txt $(POWER_FLOW)/$*.gates.txt | head -10; exit 1; }
	@echo "$*: $$(grep -c ' llr ' $(POWER_FLOW)/$*.rtl.txt) LLR transfers, $$(grep -c ' accept ' $(POWER_FLOW)/$*.rtl.txt) accepts," \
	  "$$(grep -c ' read \| write ' $(POWER_FLOW)/$*.rtl.txt) register responses, same on the netlist"
	@python3 scripts/power/vcd_pins.py $(NETLIST) $(POWER_FLOW)/$*.nets.vcd $@ power_replay/gates
	@rm -f $(POWER_FLOW)/$*.nets.vcd

# Power on the clock stage
# The same three runs replayed on the clock stage's netlist, with wires
# estimated from placement, so that a tree is judged before it is routed.
POWER_CTS_FLOW := build/power_cts

.PHONY: power-cts
power-cts: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(POWER_CTS_FLOW)
	@POWER_DB=$< POWER_NETLIST=$(POWER_CTS_FLOW)/cts.v $(OPENROAD) scripts/power/write_netlist.tcl \
	  > $(POWER_CTS_FLOW)/write_netlist.log 2>&1 || { tail -5 $(POWER_CTS_FLOW)/write_netlist.log; exit 1; }
	@$(MAKE) --no-print-directory power-ratio POWER_FLOW=$(POWER_CTS_FLOW) NETLIST=$(POWER_CTS_FLOW)/cts.v \
	  POWER_DB=$< POWER_SPEF=

FORCE:

# Port activity of the sustained workload, for power-driven synthesis and layout
#
# The dumps cover the window that the bench measures and sign-off's power
# check counts. A run writes one dump, so the workload runs once a level.

WORKLOAD_OUT = $(BUILD_ROOT)/workload
WORKLOAD_RUN = $(WORKLOAD_OUT)/run
WORKLOAD_OUTPUTS = $(WORKLOAD_OUT)/chibaite_lse.vcd $(WORKLOAD_OUT)/lse_partition.vcd $(WORKLOAD_OUT)/window.txt

WORKLOAD_BENCH = tb/lse_model_pkg.sv tb/lse_pins.sv tb/lse_bench_pkg.sv tb/chibaite_lse_tb.sv
WORKLOAD_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
  $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
WORKLOAD_FILES = $(CHIP_RTL) $(WORKLOAD_MODELS) $(WORKLOAD_BENCH) flow/workload_dump.sv

# The run as sign-off starts it, with the first clock's period last
WORKLOAD_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
WORKLOAD_PLUSARGS = +test=workload +period_ns=$(WORKLOAD_PERIOD_NS)

.PHONY: workload-vcd test-workload-vcd
workload-vcd: $(WORKLOAD_OUTPUTS)

$(WORKLOAD_OUTPUTS) &: $(WORKLOAD_FILES) design.json scripts/check_workload_vcd.py
	rm -rf $(WORKLOAD_OUT)
	mkdir -p $(WORKLOAD_RUN)
	@printf '%s\n' $(abspath $(WORKLOAD_FILES)) > $(WORKLOAD_RUN)/files.f
	for level in chibaite_lse lse_partition; do \
	  $(call SIMULATE_TOPS,$(WORKLOAD_RUN)/files.f,chibaite_lse_tb workload_dump) $(WORKLOAD_PLUSARGS) \
	    +dump_level=$$level +dump_file=$(WORKLOAD_RUN)/$$level.vcd > $(WORKLOAD_RUN)/$$level.log 2>&1 \
	    || { tail -20 $(WORKLOAD_RUN)/$$level.log; echo "workload run for $$level failed"; exit 1; }; \
	done
	python3 scripts/check_workload_vcd.py --run $(WORKLOAD_RUN) --out $(WORKLOAD_OUT) \
	  --level chibaite_lse rtl/chibaite_lse.sv chibaite_lse_tb.dut \
	  --level lse_partition rtl/lse_partition.sv chibaite_lse_tb.dut.u_part0

test-workload-vcd:
	python3 -m unittest -v tests.test_check_workload_vcd

# Power of a saved stage of a level (STAGE) at the workload, at the
# typical corner, for judging a change before the layout is finished
POWER_SCOPE_lse_partition = chibaite_lse_tb/dut/u_part0
POWER_SCOPE_chibaite_lse = chibaite_lse_tb/dut
.PHONY: power-lse_partition power-chibaite_lse
power-lse_partition power-chibaite_lse: power-%: $(BUILD_ROOT)/%/$(STAGE).odb $(WORKLOAD_OUT)/window.txt $(ACTIVITY_HOOK)
	DESIGN=$* REPORT_STAGE=$(STAGE) CORNERS=TT WORKLOAD_VCD=$(WORKLOAD_OUT)/$*.vcd WORKLOAD_SCOPE=$(POWER_SCOPE_$*) \
	  $(ROUTER) flow/lib/power.tcl > $(BUILD_ROOT)/$*/reports/$(STAGE)_power.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/$*/reports/$(STAGE)_power.log; exit 1; }
	@grep -A12 "^Group" $(BUILD_ROOT)/$*/reports/$(STAGE)_power.rpt
